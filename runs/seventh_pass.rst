Seventh pass: port registers at the clock tree stage, and release 1.0
=====================================================================

This pass takes the release rehearsal's fault (``sixth_pass.rst``: a top from synthesis ended its ECO at
setup -17.1 ps and hold -41.6 ps) to its cause, checks the fix on two top runs from the rehearsal's
placement, runs the checks of ``make signoff`` side by side, and makes the release run. Figures below name
their run; the tool's own lines are quoted from the runs' logs.

Runs
----

.. table::

   =====  ==========================================================================  ===================================
   run    what                                                                        reached
   =====  ==========================================================================  ===================================
   t11    the rehearsal's top placement (committed flow, from synthesis, on slice      GDS, ECO; sign-off without the
          s5d) from the clock tree on, with port registers moved at the tree stage     deck: hold -7.2 ps at FF on 2
          and the ECO's measure aligned with sign-off's                                endpoints, all else passes
   t11b   t11's routed database, ECO again: port registers to the nearest leaf         GDS, ECO; sign-off without the
          within 30 ps of the mean, up to six hold passes                              deck: 23 of 23 checks pass
   =====  ==========================================================================  ===================================

t11 and t11b are working runs in a scratch folder on slice s5d, not the release.

Cause
-----

**The ECO measured a register's clock arrival differently from sign-off.** The ECO session loads the slow
and the fast corner, and read each register's ``arrival_max_rise``: with two corners loaded that is the slow
corner's late, derated arrival. It compared it with the mean of the top's own registers' late arrivals. On the
rehearsal's final database, in a session with the flow's constraints (a probe, not committed):

::

   mean slow 440.81510814620106 fast 295.8269225249255
   u_out_queue/feat_data[171]$_DFFE_PP_ max_rise 547.757019 min_rise 332.515289

The same register's capture clock at SS arrives at 465.4 ps with the early derate (its setup report), and
sign-off printed it at 506.6 ps against a mean of 440.8 ps: the mean of the late and the early arrival,
(547.8 + 465.4) / 2 = 506.6. ``mean_clock_arrival`` of the sign-off SDC library gives 440.8 ps, sign-off's
mean. The ECO's own mean was 465.0 ps, 24.2 ps above it, and it moved 192 port registers towards it.

By the aligned measure (the slow-corner session now lists each ``clk`` register's mean of late and early
arrival and the library's mean, ``6_eco_clock_arrival.txt``), a trial of the ECO on the rehearsal's routed
database (``FSU_ECO_DRY=1``, nothing written) read:

::

   [INFO FLW-1014] mean clock arrival of clk at the slow corner: 442.0 ps (3852 registers listed)
   [INFO FLW-0990] port registers: 97 of 1239 further than 45 ps from the mean clock arrival 442.0 ps, 96 moved

All 97 were late, up to 91.1 ps (``u_fill_dist/ready_q``), most of them ``u_out_queue/prefetch*``,
``u_out_queue/feat_data`` and ``u_fill_dist/entry*_data``, at the far ends of heavily loaded leaves. Moving
that many on the routed database changes hold and setup where only the ECO's three hold passes can answer.

Fixes
-----

* ``flow/scripts/top_cts_post.tcl`` (the top's ``POST_CTS_TCL``): the steps shared with the slice
  (``cts_post.tcl``, unchanged, so the slice's stages keep their stamps), then every port register further
  than 38 ps (``FSU_CTS_PORT_SKEW_PS``) from the mean on the tree's estimated wires moves to the leaf within
  30 um whose registers arrive nearest the mean, four to a leaf, and timing is repaired again before global
  routing. The arrivals are read with the derates off: they are symmetric (5% late and early), so the
  underated arrival is the mean of the late and the early one.
* ``flow/scripts/port_registers.tcl``: the move, shared by the tree stage and the ECO.
* ``flow/scripts/top_eco_slack.tcl`` writes ``6_eco_clock_arrival.txt``; the ECO reads its arrivals and mean
  from it.
* The ECO moves a register past 45 ps to the leaf within 30 ps of the mean (``FSU_PORT_TARGET_PS``) that
  arrives nearest the register itself, and takes up to six hold passes (``FSU_ECO_HOLD_PASSES``); both came
  from t11, below.

t11
---

Clock tree stage (``4_1_cts.log``):

::

   [INFO FLW-0990] port registers: 161 of 1239 further than 38 ps from the mean clock arrival 486.5 ps (furthest 49.0 ps), 154 moved
   worst slack max 5.93
   worst slack min 10.02

Seven registers (``u_out_queue/prefetch0[168]`` to ``[178]`` and ``feat_data[163]`` to ``[170]``, 47.6 to
47.9 ps) found no leaf within 30 um that could take them (FLW-0979). Global route: 0 overflow on every layer,
setup +5.9 ps after repair, 989 hold buffers. Detailed route: 0 violations in 27 min 38 s. The ECO's sessions:

::

   [INFO FLW-1017] clock arrival of 3852 clk registers written; mean 439.8 ps
   [INFO FLW-1008] 318 shift hold buffers, 39 of them ahead of the endpoint; 0 endpoints left short for want of setup slack
   [INFO FLW-0990] port registers: 19 of 1239 further than 45 ps from the mean clock arrival 439.8 ps (furthest 57.7 ps), 19 moved
   [INFO FLW-0986] hold pass 1: 20 endpoints short, 20 buffers
   [INFO FLW-0986] hold pass 2: 11 endpoints short, 11 buffers
   [INFO FLW-0986] hold pass 3: 11 endpoints short, 11 buffers
   worst slack max 21.94
   worst slack min -7.22

Sign-off without the deck (``signoff run signoff/fsu_top.toml -D synthesis=... -D results=... --only``
every class but lock, bench, coverage, mutants, frozen, antenna, drc, rebuilt, goals, faults and record):
22 of 23 classes pass, among them ``clocks`` (port skew 40.5 ps at SS against 47.15 ps, 0 of 1,082 over)
and setup (+21.9 ps at SS). ``slack`` fails on hold:

::

   fail hold/func/FF: -0.007222 ns (at least 0), u_fill_dist/entry0_addr[13]$_DFFE_PP_/QN to u_fill_dist/slice_fill_addr[13]$_DFFE_PP_/D; 2 of 8618 endpoints miss, by 0.01068 ns in all

The ECO had moved ``u_fill_dist/entry0_addr[13]`` from 46.7 ps late to a leaf 2.9 ps late, 43.8 ps earlier,
and three passes of one buffer each did not cover its paths.

t11b
----

The ECO again on t11's routed database with the two changes:

::

   [INFO FLW-0989] u_fill_dist/entry0_addr[13]$_DFFE_PP_: 46.7 ps from the mean clock arrival, moved to clknet_leaf_53_clk_regs (its registers 23.2 ps from it)
   [INFO FLW-0990] port registers: 19 of 1239 further than 45 ps from the mean clock arrival 439.8 ps (furthest 57.7 ps), 19 moved
   [INFO FLW-0986] hold pass 1: 15 endpoints short, 15 buffers
   [INFO FLW-0986] hold pass 2: 6 endpoints short, 6 buffers
   [INFO FLW-0986] hold pass 3: 3 endpoints short, 3 buffers
   [INFO FLW-0986] hold pass 4: 3 endpoints short, 3 buffers
   [INFO FLW-0986] hold pass 5: 0 endpoints short, 0 buffers
   [INFO FLW-0984] 27 hold buffers added
   worst slack max 25.11
   worst slack min 2.27

Detailed route after the ECO: 0 violations. Sign-off without the deck, the same classes as t11:

::

   SIGNOFF PARTIAL fsu_top (not signed off): 23 passed; not run: lock, bench, coverage, mutants, frozen, antenna, drc, rebuilt, goals, faults, record

.. table::

   ===================================  ============================================================
   figure                               t11b
   ===================================  ============================================================
   setup, func, SS                      +25.1 ps (``u_issue/clamp_event`` to ``u_regs/clamp_count[14]``)
   hold, every mode, FF                 +2.3 ps (``u_mbist_ctrl/result[30]`` to ``tap_snap_data[22]/SI``)
   setup, shift, SS                     +170.5 ps
   port skew, func, SS / FF             41.3 / 40.8 ps against 47.15 ps, 0 of 1,082 over
   clock skew                           140.9 ps
   power (workload, SS)                 267.1 mW
   IR drop                              1.565%
   ===================================  ============================================================

The hold margin of 2.3 ps is thin; the release run below reproduces it.

Release 1.0
-----------

The release is one clone of the repository with ``build/`` linked to an empty cache folder
(``/var/cache/umangite-rel``), on 15 cores, every flow stage at ``NUM_CORES=8``. It ran in three steps at
three commits; each stage ran once, and a stage is rerun only when the sha256 of its inputs changes, so the
later commits, which touched only the top's clock tree and ECO scripts, the top's ``config.mk``, the
Makefile and records, reran nothing before them:

.. table::

   ===================  ========  =====================================================================
   UTC, 2026-12-25      commit    what
   ===================  ========  =====================================================================
   14:25:41 - 17:04:47  4f94205   ``make macro-views slice-abstract``: the slice from synthesis to its ECO
                                  and views
   17:05:08 - 17:14:03  648e21c   ``make signoff`` with ``SIGNOFF_FLAGS='--release --record'``: the top's
                                  netlist was built; the slice's run stopped with ``SIGNOFF ERROR: CI and
                                  releases compare figures with the record; write it in a run of your
                                  own``, and make ended. ``make release`` (427b16b) takes the two in runs
                                  of their own
   17:25 - 17:27        427b16b   ``make release``, stopped after a minute to run it with ``-k``; the
                                  top's ``1_synth`` stage had finished
   17:27:24 - 19:53:14  427b16b   ``make -k release``: ``make signoff`` (slice under ``--release``, top
                                  with ``--record``), then the top's ``--release`` run beside
                                  ``make handoff``
   ===================  ========  =====================================================================

Before the last step, ``make -n slice-abstract`` at 427b16b listed no ORFS call: every slice stage's stamp
matched. The slice came out identical to s5d (the same ``6_final.v``, ``6_final.def``, ``fsu_slice_slow.lib``
and ``fsu_slice.lef``, by md5), and the top identical to t11 and t11b through the clock tree (the stage
databases' sha1 in the flow's logs) and to t11b after the ECO (``worst slack max 25.11``, ``min 2.27``, the
same 19 port register moves and 27 hold buffers).

Stage times (the flow's ``Elapsed time`` lines; ends from the stage markers in ``build/flow/stamps``):

.. table::

   ======================  ===================  ===================================================
   level, stage            elapsed              note
   ======================  ===================  ===================================================
   slice synthesis         2 min 8 s            Yosys 1:58, ``1_synth`` 0:10
   slice floorplan         1 min 23 s
   slice placement         11 min 25 s          global 3:11, resize 0:29, detailed 7:45
   slice clock tree        4 min 56 s
   slice global route      11 min 39 s
   slice detailed route    38 min 1 s
   slice final             about 3 min          ended 15:39
   slice ECO               83 min               two whole re-routes on the guides; ended 17:02
   slice views             2 min                ended 17:04
   top synthesis           29 s                 Yosys 0:21, ``1_synth`` 0:08
   top floorplan           10 s
   top placement           3 min 6 s
   top clock tree          1 min 32 s           with the port register moves
   top global route        5 min 7 s
   top detailed route      24 min 58 s
   top final               about 4 min          ended 18:07
   top ECO                 26 min               slack and shift sessions, ECO, report and GDS; ended 18:33
   ======================  ===================  ===================================================

The checks then ran four at a time; the slice's began at 17:27, while the top was laid out.

**Slice** (``signoff run signoff/fsu_slice.toml -j 6 --release``, against the committed figures):

::

   SIGNOFF PASS fsu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +3.5 ps at SS, hold +8.0 ps at FF, port skew 42.3 ps, clock skew 57.4 ps, 59.7 mW, IR drop 0.319%;
the deck ran on 58 of 289 windows (the default draw). The slice's MBIST load: 51.8 mW, IR 0.306%.
``check_floorplan.py``: utilization 55.9%, 8 chains of 1,028 to 1,029 flops, SLVT 3.7%. Scan shift of the
slice: all 8 chains.

**Top** (``signoff run signoff/fsu_top.toml -j 6 --record``):

::

   SIGNOFF PASS fsu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table::

   ===================================  ============================================================
   figure                               release top
   ===================================  ============================================================
   setup, func, SS                      +25.1 ps (``u_issue/clamp_event`` to ``u_regs/clamp_count[14]``)
   hold, every mode, FF                 +2.3 ps (``u_mbist_ctrl/result[30]`` to ``tap_snap_data[22]/SI``)
   setup, shift, SS                     +4.89 ns
   port skew, func, SS / FF             41.3 / 40.8 ps against 47.15 ps, 0 of 1,082 over
   clock skew; mean latency             140.9 ps; 473.2 ps
   power (workload, SS)                 267.1 mW (252.2 mW of it the slices and memories)
   IR drop                              1.565%
   own cells placed; synthesized        25,929; 18,796
   mutants                              28 of 30 (all), 20 of 20 (control)
   deck                                 289 of 1,444 windows (the default draw), 258 rules, no marker judged
   ===================================  ============================================================

The MBIST load of the top: 267.1 mW, IR 1.565%. ``check_targets.py``: MBIST 10,330 cycles from the
register port and 10,520 from the TAP in the RTL bench; IR 1.25 x (0.319 + 1.565) = 2.355% and, in MBIST,
0.306 + 1.565 = 1.871%, against 3%. ``check_floorplan.py`` on the top: aspect 1:1.00, channels 10.01 um, nothing in the keep-out, 8 chains of
477 to 482 flops, 32 slice chains on their pins, SLVT 95 of 25,929 cells (0.4%).

Flat timing (``scripts/flat_sta.sh``, the top and its four slices from their netlists and SPEF):

::

   mode   corner   setup ps    setup tns   fail    hold ps     hold tns   fail  seconds
   func   slow         3.0          0.0      0       24.0          0.0      0      161
   func   fast       172.7          0.0      0        2.3          0.0      0      163
   mbist  slow         3.0          0.0      0       24.0          0.0      0      160
   mbist  fast       172.7          0.0      0        2.3          0.0      0      163
   shift  slow       130.6          0.0      0       19.1          0.0      0      158
   shift  fast       413.7          0.0      0        2.3          0.0      0      157

Scan shift of the release netlists: ``SCAN SHIFT PASS: 40 chains, 3903 shift cycles``. Gate-level MBIST on
the release netlists:

::

   GL MBIST PASS tap: all 39 memories pass, 10530 cycles from start to done (limit 20000), ports closed 10253 cycles
   GL MBIST PASS tap: memory 25 (gl_mbist_tb.dut.u_slice2.u_line_t1.u_macro) alone fails, as expected, 10530 cycles from start to done (limit 20000), ports closed 10253 cycles
   GL MBIST PASS reg: all 39 memories pass, 10350 cycles from start to done (limit 20000), ports closed 10253 cycles

The top under the release bars (``signoff run signoff/fsu_top.toml -j 6 --release --out
build/signoff-runs/fsu_top_release``, comparing its figures with the record that the run before wrote):

::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS fsu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff``, beside it, built every view from the release databases (GDS, LEF, Liberty of func, mbist
and shift at SS, TT and FF and the flow views, netlists, SPEF at each corner, the SDCs, the chain lists):

::

   CHAIN LIST PASS: 40 chains, 46 lockup latches, lengths and inversions match build/handoff/fsu_top/scan_chains.txt; written to build/handoff/fsu_top/chain_list.txt
   PASS fsu_top/pins: 603 signal pins alike in the LEF, the netlist and 9 Liberty views
   HANDOFF CHECK PASS

(54 items passed, none failed.) ``make -k release`` ended at 19:53:14 with exit 0, 2 h 26 min for the top
from synthesis, every check and the hand-off. With the slice's 2 h 39 min that is 5 h 5 min of run time,
and 5 h 28 min from the first step's start to the end, with the stops between.

The top's record run changed five of its rows in ``runs/signoff.csv`` from t10b's (setup 1.378 to
25.11 ps, hold 5.802 to 2.268 ps, power 266.937 to 267.116 mW, cell area 3,453.48 to 3,491.72 um2, wire
length 268,459 to 269,000 um); the slice's rows are unchanged.

Integration figures of the release
----------------------------------

The pin map (``doc/pin_map.rst``) was generated again from the release's top, and the clock insertion
measured on it, one corner a session, from the release clone:

.. code-block:: text

   openroad -exit -no_init -threads 1 -python scripts/pin_map.py \
     build/flow/top/results/asap7/fsu_top/eco/6_final.odb doc/pin_map.rst
   pin_map: 603 signal pins in 36 rows, 10 supply rows

   INSERTION_LIBS="<the corner's Liberty as the flow's ECO sessions read it>" \
   INSERTION_DB=build/flow/top/results/asap7/fsu_top/eco/6_final.odb \
   INSERTION_SPEF=build/flow/top/results/asap7/fsu_top/eco/6_final_CORNER.spef \
   INSERTION_SLICE=build/flow/slice/results/asap7/fsu_slice/eco/fsu_slice_CORNER.insertion \
     openroad -exit -no_init -threads 1 scripts/clock_insertion.tcl

.. code-block:: text

   == slow
   insertion: clk, top                  3711 pins  early min  374.3  late mean  470.5  late max  534.5 ps
   insertion: reg_clk, top               137 pins  early min  182.8  late mean  217.5  late max  224.7 ps
   insertion: tap_tck, top               130 pins  early min  171.1  late mean  207.3  late max  225.7 ps
   insertion: slice tree from its clk pin: min 191.8, mean 227.9, max 248.3 ps
   insertion: clk, u_slice0            pin early  215.9  late  240.9  registers min  407.7  mean  468.8  max  489.2 ps
   insertion: clk, u_slice1            pin early  165.7  late  185.4  registers min  357.5  mean  413.3  max  433.7 ps
   insertion: clk, u_slice2            pin early  210.7  late  235.2  registers min  402.5  mean  463.1  max  483.4 ps
   insertion: clk, u_slice3            pin early  165.7  late  185.4  registers min  357.5  mean  413.3  max  433.7 ps
   == typ
   insertion: clk, top                  3711 pins  early min  290.7  late mean  371.3  late max  431.3 ps
   insertion: reg_clk, top               137 pins  early min  146.6  late mean  174.5  late max  180.7 ps
   insertion: tap_tck, top               130 pins  early min  139.2  late mean  169.7  late max  183.4 ps
   insertion: slice tree from its clk pin: min 152.5, mean 182.5, max 201.3 ps
   insertion: clk, u_slice0            pin early  187.6  late  209.1  registers min  340.1  mean  391.6  max  410.4 ps
   insertion: clk, u_slice1            pin early  138.6  late  155.0  registers min  291.2  mean  337.5  max  356.3 ps
   insertion: clk, u_slice2            pin early  182.5  late  203.4  registers min  335.0  mean  385.9  max  404.7 ps
   insertion: clk, u_slice3            pin early  138.7  late  155.1  registers min  291.2  mean  337.6  max  356.4 ps
   == fast
   insertion: clk, top                  3711 pins  early min  243.8  late mean  316.1  late max  376.0 ps
   insertion: reg_clk, top               137 pins  early min  127.2  late mean  150.5  late max  156.5 ps
   insertion: tap_tck, top               130 pins  early min  120.7  late mean  148.0  late max  159.1 ps
   insertion: slice tree from its clk pin: min 129.9, mean 156.3, max 174.4 ps
   insertion: clk, u_slice0            pin early  172.3  late  191.9  registers min  302.3  mean  348.2  max  366.3 ps
   insertion: clk, u_slice1            pin early  123.8  late  138.3  registers min  253.8  mean  294.6  max  312.7 ps
   insertion: clk, u_slice2            pin early  167.2  late  186.3  registers min  297.2  mean  342.6  max  360.7 ps
   insertion: clk, u_slice3            pin early  123.9  late  138.4  registers min  253.8  mean  294.7  max  312.8 ps

The pin map differs from t7's only in the count of supply rail ends on M6 (51 against 52 and 53).
