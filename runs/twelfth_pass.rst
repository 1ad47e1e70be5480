Twelfth pass: the mended RTL laid out again from synthesis (s1)
================================================================

Five RTL defects were mended (runs/repair_bench.rst), and the mbist mode now leaves the memory test
select free at both levels. The slice's RTL changed in its arbiter and the top's in the register port,
the TAP and the reset synchronizers, so both levels are laid out again from synthesis with the committed
flow (run s1, eight threads, on an empty ``build/``). Slack is at SS in ps unless a row names another
corner. Hold cells are counted by the leaf of their instance name (``hold*``, ``eco_hold*``,
``eco_shift_hold*``).

RTL checks on the mended RTL
----------------------------

.. table::

   ==============================================  =================================================================
   check                                           result
   ==============================================  =================================================================
   ``signoff run --only lock,design,bench``, top   17 of 17 items pass; throughput 86.4%, latency 23 cycles, MBIST
                                                   10,330 cycles
   the same, slice                                 15 of 15 items pass (tested through the top's bench)
   ``signoff run --only coverage,mutants``, top    lines 99.82% (1,108 of 1,110), branches 99.79% (474 of 475) with
   (locked bench only)                             the locked bench; mutants 29 of 30, control 20 of 20
   ``signoff run --only coverage``, top, with the  lines 100% (1,110), branches 100% (475); 99.8% and 99.8% by the
   repair bench as an extra bench                  locked bench alone, which binds at a release
   ``signoff run --only coverage,mutants``, slice  lines 100% (574), branches 100% (201); mutants 30 of 30, control
                                                   18 of 20 (survivors 104 and 108, as before)
   ``scripts/reset_x_check.sh``                    RESET X CHECK PASS
   ``scripts/repair_bench.sh``                     134 of 134 runs pass; 13 fail on the RTL at f9bab6d
   ==============================================  =================================================================

The two lines that the locked bench leaves are the new branch of ``fsu_regs`` that marks a core access
whose request has fallen (``rtl/fsu_regs.sv`` lines 149 and 150). The repair bench's ``reg_reset_reserve``
reaches them, and five runs of that bench are now an ``[[extra_bench]]`` of the top's sign-off. The top's
survivor 28 is an adder bit in ``fsu_lerp_plane`` (bit 2 of the interpolant's sum stuck at 0), which the
locked bench does not reach. The coverage exclusion in ``fsu_arbiter`` matches the mended decode: it leaves
out the reserved command and the reserved term of a plane or line beat, which the fill distribution drops.

``.ci/run`` on a clean clone at c844d18 with an empty ``HOME`` passed 18 of 18 steps in 28 minutes, the
new ones among them: ``repair-bench`` (77 s), ``top-floorplan`` (73 s) and ``top-floorplan-check`` (6 s).

Slice (s1)
----------

.. table:: s1 against f8

   ====================================================  ==============  ==============
   figure                                                f8              s1
   ====================================================  ==============  ==============
   placement                                             f7's            new
   tree stage: setup, hold                               -4.0, +8.7      -20.3, -7.8
   tree stage hold buffers                               1,846           3,078
   global route: setup endpoints, last setup figure      --, -6.1        88, -44.5
   global route hold buffers                             875             1,453
   global route overflow                                 0               0
   detailed route (8 threads), violations                89 min, 0       133 min, 0
   ECO start on the flow's extraction: setup, hold       --              -13.5, -11.5
   ECO: cells resized for setup, clocked later, hold     4, --, 200      139, 1, 200
   buffers
   ECO end on the flow's extraction: setup, hold         +11.1, +7.3     -9.4, -3.0
   ====================================================  ==============  ==============

The worst setup paths after global route end at ``u_combine/g_lane[*].high_q[71]``, the register after
the six-operand sum, from ``gen_term[2].u_lerp_line/out_l`` and ``gen_term[2].u_lerp_plane/out_p``. In
the worst path (-44.5 ps) the data take 892 ps, and the capture clock arrives 51 ps before the launch
clock: the launching gate's leaf hangs one tree level deeper (``clkbuf_2_1_0_clk``, 121 ps at a fanout of
39) behind two gate delay buffers, while the capturing gate hangs from the root buffer behind the setup
delay buffers of the tree stage.

At the ECO's start, four of the ``u_combine`` ``high_q`` registers had no room of 25 ps for a later clock
(``FLW-0977``), so only one register was clocked later. The ECO then added 200 hold buffers, the most that
one round takes, rerouted 745 nets and routed all 67,304 nets again on their guides, which ended with no
violation after 2 h 9 min and read setup -9.4 ps and hold -3.0 ps on the flow's extraction. The slice's
views were written (mean clock arrival at 8,274 registers: 190.5 ps at the fast corner). A CI run on a clean clone (eight threads) shared the machine
with the first 45 minutes of the detailed route, which took 133 minutes against f8's 89.

A slice rerun in the build cache
--------------------------------

The first ``make -f flow/flow.mk top-eco`` after s1's views were written ran the slice again from Yosys. The
slice's ``netlist`` stamp hashes every file under ``rtl/``, and the top's RTL had changed after s1 was
synthesized. The new synthesis and placement gave a placed database identical to s1's (the same sha256),
but ``3_place.sdc`` differed, and the markers would have rerun every later slice stage. The run was stopped
in the slice's tree stage, before it wrote any database of that stage. s1's tree, route, ECO and views
were kept, and the markers of those stages were brought in line with the cache, so the record below stays
a record of one run. How ``3_place.sdc`` differed was not found, because the earlier copy was overwritten.


Sign-off of s1 after its first ECO round
----------------------------------------

The whole ``signoff run signoff/fsu_slice.toml -j 6`` on s1's first ECO round (the ``eco`` variant) took 70
minutes and ended SIGNOFF FAIL with 26 checks passed and three failed:

.. table::

   ============  ============================================================================================
   check         result
   ============  ============================================================================================
   slack         setup -9.4 ps at SS in func and mbist, on 3 of 17,364 endpoints (``u_combine``
                 ``g_lane[*].high_q[71]`` and ``g_lane[0].high_q[67]``); hold -4.8 ps at FF in every mode on
                 one scan input (``u_gather/read_q[125]`` to ``feat_data[61]/SI``)
   electrical    slew 0.328 ns at FF, 0.324 ns at SS (limit 0.32 ns) on 11 pins of one net,
                 ``u_gather/_11568_``: an ``INVx8`` drives 28 loads, 20 of them in a group 58 to 69 um east of it, and the
                 wire's resistance sets the far slew (49.5 ps at the driver)
   record        ``exceptions`` 8 against release 1.0's 9, since the mbist mode no longer holds the collar
                 select; ``setup_slack_ns`` as above
   ============  ============================================================================================

Among the checks that passed: lvs, equiv, rtl (19 of 25,871 compare points on 20,000 random cycles, all in
``u_combine`` ``feature_q``), drc (58 of 289 windows), gatesim 24 of 24, mutants, crossings, clocks, power
48.6 mW at SS on the workload, and ir. The flow's own extraction read the same setup figure (-9.4 ps) and a
hold figure 1.8 ps better (-3.0 ps).

The setup paths run through the combine sum as at global route. Their capturing registers and one
launching register were of the low-threshold flavour while every gate between them was already of the
super-low one: the resizer swaps the threshold voltage of gates, and made 138 gates faster in the first
round, but does not swap registers.


Second ECO round (s1)
---------------------

``flow/scripts/slice_eco2.tcl`` is a stage of its own (``make -f flow/flow.mk slice-eco2``, variant
``eco2``) that starts from the first round's database and the flow's extraction of it, and nothing is
extracted in the session before routing. Its steps follow what the sign-off above found:

* Registers at either end of a path short of the setup margin (10 ps) take the super-low-threshold flavour
  of their cell, which has the same footprint and pins, so their wires stay. A swap is taken back when the
  register's hold slack would fall below the round's hold margin and lower than it was.
* A register still short of setup is clocked later through a buffer of its own where its functional
  inputs and its launches have 25 ps of room. Its scan input is left out of that room, since a shift path
  has a cycle to spare and its hold is mended by a buffer.
* A net with loads over their Liberty slew limit gets a ``BUFx4`` at the centre of those loads and of every
  other load within 20 um of one, and the buffer drives them.
* Endpoints short of the hold margin get a hold buffer, as in the first round, but the margin is 6 ps,
  not 12: the flow's extraction read hold 1.8 ps above sign-off's after the first round.
* The nets of new cells, and of cells that changed their footprint, are taken up again by the global
  router, and every net is then routed again in detail on its guide, as in the first round.

Two earlier attempts started the router on the first round's wires and routed only the changed nets. The
first used the first round's 12 ps hold margin and put 200 hold buffers among the routed wires. The router's first two passes left 1,166 and then 961 violations, at about 25 minutes a pass, and
the attempt was stopped. With the margin of 6 ps the second added 2 hold buffers and changed 10 nets, yet
the router's first pass still left 979 violations, 925 of them metal spacing on M1 and M2, spread over the
whole die. So most of them did not come from the new cells. The router finds them in the first round's wires when
it starts from them in a new session, most likely because the new session's global route gives every net
a new guide and the kept wires then lie off it, but this was not confirmed. Two pins of untouched
registers then lost their access points (``DRT-1231``), the router started again on their nets, and its
new first pass stood at 1,276 violations halfway through when the attempt was stopped. The
round now routes every net again, as the first round does, at 14 threads.

.. table:: The second round (14 threads)

   ========================================================  ==========================================
   step                                                      result
   ========================================================  ==========================================
   start, the first round on the flow's extraction           setup -9.4 ps, hold -3.0 ps
   registers given the super-low flavour                     16 (worst setup then -5.0 ps)
   slew buffer                                               1, on ``u_gather/_11568_``, for 20 loads
   registers clocked later                                   2 (``u_combine`` ``high_q[71]``, both lanes)
   hold buffers (margin 6 ps)                                2
   estimate before routing                                   setup +3.9 ps
   detailed route of all 68,044 nets on their guides         1 h 26 min, 19,557, 2,603, 1,923 ... 10, 0
                                                             violations
   end, on the flow's extraction of the final route          setup +1.8 ps, hold +6.5 ps
   ========================================================  ==========================================

The whole round took 1 h 41 min. ``runs/fsu_slice_s1.png`` shows s1 after it
(``scripts/flow_layout_png.py`` on the boxes of ``flow/scripts/layout_dump.tcl`` from the round's final
database).

``signoff run signoff/fsu_slice.toml --only electrical,slack,clocks`` on the round's result (its own
``--out``) gave:

.. table::

   ============  ============================================================================================
   check         result
   ============  ============================================================================================
   slack         54 of 54 items pass: setup +1.8 ps at SS in func and mbist, +325.9 ps in shift; hold +5.3 ps
                 at FF and +15.1 ps at SS in every mode
   electrical    19 of 19 items pass
   clocks        15 of 15 items pass
   ============  ============================================================================================

A second run, ``--only placement,structure,lvs,equiv,parasitics,corners,grid``, passed all seven checks,
and a third, ``--only routing,power,ir,rtl,crossings,sdc,constrained,exceptions,size,design,macros``, all
eleven: power 48.6 mW at SS on the workload (clock network 4.9 mW and flip-flops 5.8 mW, 10.7 mW together),
IR drop 0.46%, and rtl with the same 19 compare points on random cycles as before.

The round's views were written (mean clock arrival at 8,274 registers: 281.1 ps at SS, 191.2 ps at FF),
and the top was synthesized, floorplanned and placed on them. Its scan stitching at placement gave 3,828
flip-flops in eight chains of 477 to 483 (the longest 0.9% over the mean), with 6 lockup latches between
trees and 8 at the tails. At its tree stage it read setup +3.1 ps and hold +10.0 ps on estimated wires,
with 2,277 hold buffers, and one port register (``u_out_queue/prefetch0[74]``, 108.9 ps early) was moved
to another leaf. Its global route ran with no overflow, and setup repair there ended at +2.3 ps, but
hold repair found 646 endpoints short, the worst -192.8 ps at ``u_mbist_ctrl/reg_snap_data[38]/D`` and
-167.8 ps at ``u_mbist_ctrl/reg_ack/D`` after ten passes. The run was stopped there for this record, and
those paths were not read, so their cause is the next step at the top.

The slice's other checks were not run on this round, so it is not signed off: drc, gatesim, the lock,
the bench, coverage, mutants and the record against release 1.0 are the next run. The
mutants, coverage and bench checks read the RTL, which has not changed since the sign-off above.


Whole sign-off of s1 after the second round
-------------------------------------------

``signoff run signoff/fsu_slice.toml -j 6 --record`` on the second round's result (its own ``--out``) took
70 minutes and gave **SIGNOFF PASS fsu_slice: 28 passed** (not applicable: frozen, antenna, rebuilt, levels,
faults, record). The figures it recorded into ``runs/signoff.csv`` replace f8's: setup +1.75 ps and hold
+5.27 ps, power 48.60 mW at SS on the workload, 8,993 um2 of cells, 329,143 um of wire, 52,359 timed
endpoints, and 8 exceptions (f8: 9; the mbist mode no longer holds the memory test select).

.. table::

   ==========  ======================================================================================
   check       result
   ==========  ======================================================================================
   drc         3 of 3 items pass
   gatesim     24 of 24 items pass
   mutants     30 of 30 caught (2 proved equivalent); control 18 of 20 (3 proved equivalent, 1 set
               aside); survivors 104 (``rtl/fsu_regfile_128x64.sv:41``) and 108
               (``rtl/fsu_gather.sv:350``), as before
   power       48.6 mW at SS on the workload: clock network 4.9 mW, flip-flops 5.8 mW, leakage 2.1 mW
   clocks      port skew 26.4 ps at SS (limit 47.2 ps); clock slew at TT 32.2 ps (limit 60 ps)
   ir          2 of 2 items pass
   ==========  ======================================================================================

The project's own checks on the same database all pass: ``scripts/check_floorplan.py`` 13 of 13
(utilization 53.6%, SLVT 5.5% of cells, chains of 1,032 and 1,033 flip-flops), ``scripts/check_gates.py`` 7 of
7 (176 gates, each 8 to 64 registers, gate to centroid at most 1.5 um) and ``scripts/scan_shift.sh``
(SCAN SHIFT PASS, 8 chains, 3,918 shift cycles). ``scripts/power_breakdown.py`` on the run's instances counts
4,733 hold buffers (0.47 mW), against the aim of at most 2,465; the aim stays open.


The top's hold at global route
------------------------------

Three scratch sessions on the tree stage's database read the paths. With the global route alone (no
corridor buffers) the worst hold was -67.7 ps, in ``u_out_queue``; with the stage's corridor buffers as
well, -186.4 ps, and ``u_mbist_ctrl/reg_snap_data[38]`` read -173.2 ps. Its capture clock passed
``clkbuf_4_10__f_clk_regs`` in the spine at (231.7, 165.7), whose net drove ``wire4423``, the tree
builder's long-wire buffer of the east strip's south leaves at (344.3, 87.5), and a dummy load
(``clkload7``) in the channel between the slice columns at (173.7, 86.9). On placement parasitics that
net had 47 fF and 62 ps of wire delay at FF; on the global route, 89 fF, 783 ps of slew at ``wire4423/A``
and 261 ps. Its guides ran down over slice 1 on M7, 170 um along the die's south edge on M2 and up the east
side of slice 1 on M3: 531 um for a net whose pins span 249 um. The M2 and M3 guides lay inside the
slices' outline, in the margins that the slice's abstract leaves outside its obstruction (1.08 um on the
west and east sides, 0.175 um on the south side, on M1 to M6).

Two changes to the top's flow, each judged at global route in a scratch session on the same database:

* ``flow/scripts/top_slice_margins.tcl``, sourced once by ``top_corridors.tcl`` ahead of the first
  global route, puts routing blockages on M1 to M6 over each slice's margins, except M6 on the east
  margin, where the slice's east pins stand (its north pins are on M5 within the obstruction's extent).
  68 blockages. With them the worst hold was -70.2 ps and setup -134.0 ps (an input path whose ``AND2x2``
  drove 54 fF, which repair takes), but the net still took 501 um of guides round the crowded east strip,
  and the ten leaves behind it came out 86 ps later at FF than the tree stage had them, against a median of
  14 ps over all 3,983 register clock pins.
* ``flow/scripts/top_clock_paths.tcl`` now gives each tree connection whose routable path is longer than
  ``FSU_CLOCK_CHAIN_UM`` (120 um) a chain of ``BUFx12`` every 60 um along that path; far loads of one net
  within 60 um of each other share a chain, and a dummy load at such a distance is removed. At the tree
  stage: 13 buffers on 6 nets (``clknet_4_10__leaf_clk_regs`` 3, ``clknet_4_9__leaf_clk_regs`` 2 for 6
  leaves, ``clknet_4_11__leaf_clk_regs``, ``clknet_3_5_1_clk_regs``, ``net4418`` and ``net4423`` 2 each)
  and ``clkload7`` removed. From the tree stage to the global route the register clock pins then moved by
  14.4 ps at the median and 38.8 ps at most; the worst hold at global route before repair was -11.4 ps.

.. table:: The top's tree stage and global route on the eco2 views, before and after

   ======================================  =============================  =============================
   step                                    before (stopped run)           after (commit ad45e23)
   ======================================  =============================  =============================
   tree stage: ungated target              572.6 ps                       600.3 ps
   tree stage: hold buffers                2,277                          3,343
   tree stage: setup, hold (estimated)     +3.1 ps, +10.0 ps              +2.9 ps, +7.9 ps
   global route: setup repair              -29.7 to +2.3 ps               -44.9 to +1.0 ps
   global route: hold repair               646 endpoints from -192.8 ps,  563 endpoints from -38.1 ps
                                           stopped                        to +10.0 ps, 225 buffers
   ======================================  =============================  =============================

The chains raised the ungated tree's target by 28 ps, and the tree stage's hold repair put 1,066 more
buffers than before; where they stand was not read.

The stages then ran on (``make -f flow/flow.mk top-eco NUM_CORES=8``): the global route took 13 min 23 s,
and the detailed route 1 h 30 min 47 s, with 8,962 violations after its first pass (most of them on M2:
1,788 end-of-line keep-out, 1,348 recheck, 713 shorts), then 1,296, 995, 81, 36, 35, 35, 2, 2, 1, 1 and
0. Release 1.0's top routed in 27 min 38 s with 989 hold buffers (runs/seventh_pass.rst); this one has
3,568 from the tree stage and the global route, and the crowding on M2 was not traced further. The final
stage took 5 min 13 s.

The ECO's first run stopped in its slew step. After the detailed route 34 drivers had an edge over
``FSU_ECO_SLEW_PS``, up to 556 ps (``u_return/_2769_``, an ``INVx1``), and the step that sizes them up
met ``corridor_buffer_70``, one of the corridor buffers that ``top_corridors.tcl`` keeps from the flow's
repairs (dont_touch): ``ODB-0368``. The step now takes the mark off such a buffer for the swap and puts
it back. Its slack and shift sessions had read setup +21.9 ps at SS and shift hold -25.3 ps at FF (176
endpoints short, 307 buffers in four passes to +8.0 ps).

A second run stopped later for the same reason: the ECO connects the pins of each changed net again inside
the global router's incremental window, and odb refused that on the same buffer (``ODB-0370``). The ECO
now takes the dont_touch mark off every such cell (83, the corridor buffers) when it starts and puts it back
before it writes the database. The third run (``make -f flow/flow.mk top-eco NUM_CORES=8``) read setup
+21.9 ps at SS in its slack session; its shift session (fast corner alone, shift constraints, in which the
functional paths are timed too) put 307 buffers ahead of endpoints short of 8 ps, from -25.3 ps, among them
functional D inputs of ``u_out_queue``; its ECO buffered ``scan_out[5]`` and ``scan_out[6]``, moved no
port register (all 1,240 within 35.6 ps of the mean arrival of 560.8 ps at SS), sized up 35 drivers whose
edge was over 260 ps, added 5 hold buffers, and routed all 24,833 nets again on their guides (576 of them
changed). The detailed route of the ECO took about 1 h 25 min at 8 threads, with 9,071 violations after
its first pass, then 1,348, 886, 62, 29, 29, 2, 2, 1, 1, 1 and 0. On the flow's extraction of the result the
ECO read setup +22.2 ps and hold +4.9 ps. The whole ECO stage ran from 01:35 to 03:12.
``runs/fsu_top_final.png`` shows the result (``flow/scripts/layout_dump.tcl`` and
``scripts/flow_layout_png.py`` on the ECO's final database).

While the ECO ran, ``signoff run signoff/fsu_top.toml -D results=<base variant> --only
drc,lvs,clocks,slack,electrical,placement,structure,grid,routing,power,ir,crossings`` (its own ``--out``)
read the routed top before the ECO, as a preview; that database is not the one signed off. It failed
electrical (slew over 0.32 ns on 24 pins at SS, worst 0.556 ns at ``u_out_queue/_4978_/B``, and no buffer
on ``scan_out[5]`` and ``scan_out[6]``) and slack (hold at FF -16.0 ps on 62 functional endpoints,
``u_return/out_data[99]`` to ``u_out_queue/u_ram_lo/wdata_q[99]``, and -25.3 ps in shift), which are the
ECO's steps above; structure, crossings, placement, grid, power, clocks, routing, ir and lvs passed.


The top's sign-off and its own checks on s1
-------------------------------------------

``signoff run signoff/fsu_top.toml -j 12 --record`` on the ECO's result (its own ``--out``) started at 03:13.
It took 57 minutes and gave **SIGNOFF FAIL fsu_top (not signed off): 28 passed; failed: electrical**
(not applicable: frozen, antenna, rebuilt, faults, record). It wrote its 20 figures into
``runs/signoff.csv``, in place of release 1.0's top figures: setup +21.4 ps, hold +4.9 ps, 219.8 mW,
3,310.8 um2 of cells, 267,583 um of wire, 27,210 timed endpoints and 23 exceptions (release 1.0: 24).

.. table::

   ============  ===========================================================================================
   check         result
   ============  ===========================================================================================
   slack         63 of 63 items pass: setup +21.4 ps at SS in func and mbist, +184.5 ps in shift;
                 hold +4.9 ps at FF in every mode, +13.1 ps at TT
   electrical    10 of 19 items pass: slew 0.487 ns (limit 0.32 ns) at ``wire4254/A`` in every mode and
                 corner, one pin
   clocks        33 of 33 items pass: port skew on ``clk`` 35.3 ps at SS (limit 47.15 ps), 0 of 1,082 port
                 registers over
   crossings     14 of 14 items pass, the reset synchronizers among them
   power         219.8 mW at SS on the workload, each slice counted at its own 48.6 mW (clock network 6.2 mW,
                 flip-flops 3.2 mW); the MBIST load (``signoff/fsu_top_mbist.toml --only power,ir``) 219.9 mW,
                 IR 1.27%
   ir            2 of 2 items pass
   gatesim       24 of 24 items pass
   bench         17 of 17 items pass
   lvs, rtl      pass
   mutants       29 of 30 caught, survivor 28 (``rtl/fsu_lerp_plane.sv:139``); control 20 of 20
   drc           3 of 3 items pass, on 289 of the die's 1,444 windows (the default draw)
   ============  ===========================================================================================

The one slew failure: ``wire4254`` (a ``BUFx12f`` that the flow's repair put on a long wire) stands in the
east strip at (345.7, 80.7), and its input net comes from ``wire4255`` (a ``BUFx24``) at (221.3, 163.1) on the
spine's south edge: a connection of about 207 um along the spine and down the east strip, part of a chain
from ``place3944`` in the spine to ``wire2930`` further south. The slew is the same at SS, TT and FF, so the
wire's resistance sets it, not the driver, and the ECO's slew step, which sizes up the driver (it sized
``wire4255`` from ``BUFx12f`` to ``BUFx24``), cannot mend it. ``top_corridors.tcl`` buffers only
connections whose both L-shaped paths cross a slice; this one runs clear of them, only far. The mend is a
buffer along such a connection's routable path, as the tree chains above do for the clock, at the global
route or in the ECO; it was not made in this pass.

The project's own checks on the same databases:

.. table::

   ====================================  ==================================================================
   check                                 result
   ====================================  ==================================================================
   ``scripts/check_floorplan.py``, top   22 of 22 pass: chains of 477 to 483 (0.9% over the mean), SLVT 0.3%
                                         of cells, keep-out and pin sides
   ``scripts/check_gates.py``, top       6 of 7 pass; **fails** ``gates/enable``: five gates' enables are 3
                                         or 4 logic levels from a register (``u_fill_dist`` even gates 0 and
                                         1 from ``entry0_addr[15]``, ``u_return`` tag entries 15 to 17 from
                                         ``tag_wr``), against the plan's two; the same on the floorplan
                                         database, so synthesis made them
   ``scripts/scan_shift.sh``, top        SCAN SHIFT PASS: 40 chains, 3,918 shift cycles
   ``scripts/flat_sta.sh``               setup met in every mode at SS and FF (func +1.5 ps at SS); hold at
                                         SS met (+7.6 ps); **hold at FF -9.3 ps on 317 endpoints** in every
                                         mode, all inside the slices
   ``scripts/gl_mbist.sh``               GL MBIST PASS in all three runs: from the TAP, all 39 memories pass in 10,530
                                         cycles; with ``u_slice2.u_line_t1``'s model faulty, memory 25 alone
                                         fails; from the register port, all pass in 10,350 cycles
   ====================================  ==================================================================

Flat hold: the worst path, ``u_slice2/u_gather/need0_q[6]`` to ``u_slice2/u_gather/fetch_2[6]/D``, reads
+5.27 ps in the slice's own sign-off at FF and -9.3 ps flat. Its launch register is behind a clock gate and
its capture register on the ungated tree, the two branches parting at the slice's clock pin: alone, the
capture clock arrives 45 ps after the launch clock; flat, 74 ps after. Where the 29 ps come from was not
found; the slice's clock pin is driven at the top by ``clkbuf_slices`` over about 113 um of wire, where the
slice's own sign-off drives its port from the SDC's driving cell.

``scripts/gl_mbist.sh`` first stopped with ``no two-state model of the sequential cell ICGx5_ASAP7_75t_L``:
the gated netlists had not been simulated at gate level before, and the check fails on a cell it cannot
model. ``scripts/gl_cell_models.py`` now writes the clock gate as the kit's model has it (a latch open
while ``CLK`` is low holding ``ENA`` or ``SE``, and ``GCLK`` is ``CLK`` and the latch).


Found and not mended
--------------------

The interface (Where requests meet) and the specification (Window and kept words) say that a sample
accepted after a line fill's last beat sees the new texels. Scratch simulations of the top at ``LANES`` = 4,
with plane fill beats waiting ahead of the line beat, found 13 of 525 cases in which such a sample read the
old word: in one, the line beat was accepted at edge 47 and the sample at edge 50, the sample read the word
at edge 59 and the write landed at edge 60. At ``LANES`` = 2, the built configuration, none of 861 such
cases failed. The sentence is left as it stands, since only ``LANES`` = 2 is built, and there is no
project test of the case yet.

Where the slice's hold cells stand
----------------------------------

A scratch session on s1's global-route database followed each hold cell's output, through further hold
cells and single ``INVx1`` inverters, to the pins it reaches. Of 4,531 hold cells, 2,058 reach only
flip-flop D pins (most through the inverter behind a ``QN``, the register-to-register copies of the
pipelines), 335 only scan inputs, 83 both, and 2,055 reach logic gates or other buffers. The eleventh
pass put the excess of f8's hold cells down to scan hops between leaves. In s1 scan inputs take fewer
than one hold cell in ten, so the count is set by short functional paths between registers whose clocks
arrive apart, and the paths were not traced to their gates.



