Ninth pass: one level under each gate, memories ahead at the fast corner (release 1.1, in progress)
===================================================================================================

The eighth pass left the gated slice at -34.4 ps of setup at global route with about 4,710 hold cells, and
the top not laid out. This pass traces the setup miss to the depth of the gates' subtrees and the skew between
gates, and the memories' hold cells to an advance judged at the wrong corner, and changes the tree stage at
both causes. Figures name their run. Slack is at SS in ps, and hold cells are counted by name in each database.

Runs
----

.. table::

   ========  ==========================================================================  ==================================
   run       what                                                                        reached
   ========  ==========================================================================  ==================================
   m1        the slice's bench, coverage and mutants on the final RTL                    done
   g4e       g4's routed database through the slice ECO                                  stopped in the ECO's skew step
   f1        g4's flow with at most one buffer level under each gate                     global route
   f2 to f5  f1 with each memory on a clock buffer of its own, timed at the fast         clock tree
             corner, with the tree steps in four orders
   f6        f5 with gates delayed where their flip-flops miss setup after repair        GDS, ECO; sign-off in part
   f7        the committed flow: f6, leaves cut by span, gates at their centroid         global route
   x0        the gated top on g4's slice views with g4's flow                            clock tree
   x1, x2    the gated top on g4's slice views with f6's tree steps                      global route (stopped)
   ========  ==========================================================================  ==================================

Mutants on the final RTL
------------------------

m1 (``signoff run signoff/fsu_slice.toml --only lock,design,bench,coverage,mutants``) passed: bench 15 of 15
runs, coverage 5 of 5 items, mutants 30 of 30 over all modules and 18 of 20 in control logic (bars 26 and 14).
Both survivors were read against the RTL, and neither can be seen at the slice's or the top's ports with the
built configuration of two lanes:

* ``fsu_regfile_128x64.sv:41``, ``mbist_write`` stuck at 0 in the read enable of ``u_line_t2``: the mutant adds
  a macro read on every MBIST write. Reads have no side effect in the macro, the write path is untouched, and
  read data are compared only in the cycle after a read that the real design also makes at the same address.
  That last step was proved by k-induction (sby) on the engine and the wrapper in a scratch copy, under resets of
  at least 3 cycles; the property fails at step 15 on a collar that compares after writes. That the gather
  never takes line data after a mutant-only read rests on the argument that MBIST runs only with the sample
  path drained; a scratch monitor counted no such load over every gating run and the twelve locked runs.
* ``fsu_gather.sv:350``, ``kept0_load`` of bank 6 stuck at 1 as the load condition of ``kept0_addr_q``: the
  register is read only while ``kept0_load`` is 0, and it differs from the real one only in the cycle after a
  first slot that needs one word. With two lanes the last slot is granted in the very next cycle, so that the
  stale value is never selected, and a core reset between the slots clears the previous-sample flag, so that the
  next sample reads its words fresh. Not proved: a proof needs the window's credit assumption and an invariant
  over the fill queue. With four lanes the mutant would be visible.

The gating bench gained the run ``reset_line_kept`` (a core reset at 32 offsets in two-slot traffic, the line
words rewritten, then samples that reuse kept words), which reaches the state in which mutant 108 acts
differently (43 of 128 trials a slice); it passes on the RTL and on the mutant, and fails on a window whose
previous-sample flag ignores the reset (185 errors). The gating bench now passes 9 of 9 runs. One weakness
was found on the way: with two lanes a plane fill never waits the eight cycles after which the next grant is
held (the arbiter's wait count never exceeds 2), so that rule of the interface document is reached by no test.

The g4 ECO
----------

g4e ran ``flow/scripts/slice_eco.tcl`` on g4's routed database. After the memories' clock buffers were routed
and the wires extracted, the slice stood at setup -16.9 ps and hold -11.1 ps; sizing left setup at -17.1 ps,
and the skew step then stopped the session (signal 11 in ``sta::Path::vertex``): it walked the endpoints of
one ``find_timing_paths`` call while querying others, which frees the first call's paths. Release 1.0 never
reached that loop with a failing endpoint. The step now lists the endpoints first, as the hold step does.
g4e also showed the ECO's cost: each of its two routes takes every net of the slice again (68,263 nets, about
50 minutes each), because an extraction in the session takes the router's patches out of the wires.

Clock tree through the gates
----------------------------

Setup: the worst path of g4 at global route launches from a lerp output register behind its gate at 304 ps
and captures at a product register behind another gate at 261 ps. Under the ±5% derates each gate's path adds
its own ICG, two BUFx24 levels and the tree builder's balancing buffers to the uncommon part of the clock, and
the common-path credit is 7.9 ps. Three changes act on that, in ``flow/scripts/gate_flatten.tcl``,
``gate_balance.tcl`` and ``gate_skew.tcl`` (sourced from ``cts_post.tcl``):

* Each gate's subtree is cut to at most one level. A gate of at most 16 flip-flops drives them itself, and a
  larger group is cut along its longer side into slices of about 32 behind one BUFx12. The gate becomes
  ICGx5, whose clock input has the ICGx1's capacitance. In f1, 10 gates drive their flip-flops directly and
  166 drive 287 leaves, and 1,522 subtree buffers and dummy loads are removed. Clock slew at the flip-flops
  rises from a median of 16 ps to 32 ps at SS (95th percentile 21 to 45 ps), within the sign-off limit of 60 ps
  at typical.
* The gates are balanced in two passes, after the memories' clock buffers have loaded their taps.
* After the setup repair, a gate whose flip-flops' inputs still miss setup, while the paths out of them have
  more than two delay buffers' worth of slack, takes one BUFx2 in front of its clock pin, in up to three rounds.
  In f6 this placed 4 buffers, ahead of the combine's and the lerp stages' gates, and the repair after it closed
  setup to -1.2 ps at the tree stage.

Hold: g4 judged each memory's advance at SS, where the 60 to 100 ps it found is only about 35 to 60 ps at FF,
while the memory's input hold of 50 ps binds at FF, so memory inputs still took about 2,160 hold cells (for
example 525 in ``u_bank_t0_even``, which found no early net within 40 um, and 520 in ``u_line_t2``). Each memory
now gets a BUFx12 of its own at its clock pins, fed from the tree net within 120 um whose estimated arrival at
the memory (the tap's early arrival, 0.25 ps/um and 28 ps for the buffer) is nearest 60 ps ahead of the earliest
register that writes it, all at the fast corner. The ECO names that buffer as its own and leaves it, so the ECO
no longer changes a memory clock. A second choice of tap corrected by the first estimate's error (f3, f4) made
the advance worse and was dropped.

.. table:: The gated slice at the tree stage and at global route (repair at a 10 ps hold margin)

   =====  =======================================================  ===========  ==========  ===========  ==========
   run    tree steps                                               setup, tree  hold cells  setup, GRT   hold cells
                                                                                tree                     GRT
   =====  =======================================================  ===========  ==========  ===========  ==========
   g4     two BUFx24 levels; gates balanced; memories moved, SS    -34.9        4,057       -35.9        4,710
   f1     one level; gates balanced; memories moved, SS            -20.6        2,969       -36.9        3,496
   f2     f1, memories on own buffers at FF                        -20.7        1,573       --           --
   f3     memories first, one level, two balance passes            -18.8        1,561       --           --
   f4     one level, two passes, memories, third pass              -32.7        1,990       --           --
   f5     one level, memories, two passes                          -24.9        1,602       --           --
   f6     f5, gates delayed where their flip-flops miss setup      -1.2         1,605       -11.5        2,048
   =====  =======================================================  ===========  ==========  ===========  ==========

Release 1.0 (r10) had 4,490 hold cells after the tree and 4,729 at global route. f6's steps are the committed
flow, with two later changes to the cut that have not run through a tree stage (section Sign-off of f6).
In f4 the third balance pass moved 172 of 176 gates up their branch, each pass correcting estimates of the one
before, and setup fell back to -32.7 ps, so the balance now runs once, in two passes, before the setup repair.

The gated top
-------------

The top's tree stage was run on g4's slice views, as far as global route, to find what the gates change there.

* Port registers. ``flow/scripts/port_registers.tcl`` moves a port register far from the mean clock arrival to
  a leaf nearer it, and it took any leaf of ``clk``, gated or not: x0 moved ungated fill-distribution
  registers onto the leaves of ``u_fill_dist/address_clk`` and the sample queue's gated nets, which would have
  clocked them only while those gates were open. x0's hold repair after the tree also gave up at -86.6 ps with
  21 cells. A register now moves only to a leaf whose buffers reach back to
  the same net as its own (the clock's net, or the output of its own gate).
* With the cut subtrees and the skew step (x1), the tree stage ended at setup +4.9 ps and hold +6.8 ps with
  1,909 hold cells (release 1.0: 4,528); 37 of 60 gates drive their flip-flops directly and 23 drive 44 leaves.
* At global route the hold repair starts from -109.8 ps (x1) and -130.4 ps (x2, with ``CTS_BUF_DISTANCE``
  80 um), and works one buffer at a time with a legalization after each; both runs were stopped. The cause is
  in the register tree of the ungated flip-flops. Its level-four nets reach leaves on both sides of a slice,
  the tree builder's long-wire repair puts a buffer on nine of them, and the global router takes each round the
  slice, since the slices leave only vertical M7 above them. On x2's tree with global-route parasitics at FF:

  ::

     4   28.6   13.9   44.2  243.2 ^ clkbuf_1_1_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
     2   19.7   11.4   39.6  282.7 ^ clkbuf_3_5_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
     1   65.0   12.5   41.3  324.1 ^ clkbuf_4_10__f_clk_regs/Y (BUFx24_ASAP7_75t_L)
    11   43.7   36.3  188.9  512.9 ^ wire4444/Y (BUFx16f_ASAP7_75t_SL)
    11   10.1   14.3   66.1  579.0 ^ clkbuf_leaf_191_clk_regs/Y (BUFx24_ASAP7_75t_L)
                                       ...                              -117.5   slack (VIOLATED)

  In release 1.0 every top register was on that tree, so its leaves were denser and the repair found four long
  wires. The placement estimate sees a straight wire, so the tree stage does not show it. Next: keep the
  ungated registers' tree from crossing a slice (a tree for each channel, or the leaves taken from nets on
  their own side after the tree), then judge at global route.

The routed slice (f6)
---------------------

f6 routed in detail in 53 minutes on 8 threads with no violation (``DRT-0199 Number of violations = 0``),
against g4's 1 h 46 min. Its routed database, before the ECO, read at the ECO's start on the flow's SPEF: setup
+6.6 ps, hold -2.2 ps. ``signoff run signoff/fsu_slice.toml -D results=...base`` on it (before the ECO) failed
only what the ECO exists for: hold at FF by 4.1 ps on 5 of 17,364 endpoints (a scan hop into the arbiter), the
scan chains' tail latches driving ``scan_out`` with no buffer, one tail latch's output slew 326.7 ps against
320 ps, and clock slew at TT: 67 of 8,265 clock pins at 62 to 108 ps against 60 ps. Setup passed in every mode
and corner. The ECO mends the first three; it does not touch the clock. The 67 pins sit behind three of the gates'
leaves that the cut by count alone had given 23 to 32 flip-flops spread over 71 to 118 um (half perimeter), in the
gather's stage copies, against a median of 23 um. The cut now also halves a group until it lies within 40 um;
on g4's tree in a scratch session that gives 365 leaves and no flip-flop clock pin over 60 ps at TT on placement
parasitics, but it has not been run through a tree stage. IR drop passed at 0.43% (VDD) and 0.47% (VSS) of the
supply, against 0.6%. The other checks that finished passed: lock, design, bench, coverage, rtl (20 of 25,871
points on random cycles), lvs, drc, gatesim (24 of 24), crossings, macros, routing, parasitics, corners, power,
exceptions, constrained and sdc.

.. table:: Slice power by part (``scripts/power_breakdown.py``; cells only, memories' estimates aside)

   =================================  ===============  ===============  ===============
   part                               r10 cells, mW    g4 cells, mW     f6 cells, mW
   =================================  ===============  ===============  ===============
   clock tree                         990, 10.07       1,835, 7.54      621, 3.92
   clock gates                        --               176, 0.20        176, 0.28
   flip-flops and latches             8,238, 10.71     8,265, 5.77      8,265, 5.84
   hold buffers                       4,929, 0.46      4,710, 0.33      2,048, 0.18
   other logic                        11.75            10.65            10.58
   =================================  ===============  ===============  ===============

r10 is release 1.0 after its ECO, g4 and f6 are routed databases before theirs. f6's clock network and
flip-flops draw 10.04 mW against release 1.0's 20.78 mW.

``runs/fsu_slice_gated_final.png`` is f6's final database after its ECO, drawn by ``flow/scripts/layout_dump.tcl``
and ``scripts/flow_layout_png.py``.

The ECO of f6
-------------

With every memory on a buffer of its own from the tree stage, f6's ECO changed no memory clock, so it skipped
the first route and extraction. It buffered the 8 scan outputs, resized 1 cell, found no flip-flop for a later
clock and put 200 hold buffers in front of the endpoints short of its 12 ps margin, then rerouted. Routed alone,
the 419 edited nets left 878 violations after the router's first pass; the next two attempts met pins without
access (``DRT-1231``, three cells in one attempt, of which the router script then handled only the first) and
ended their first passes at 1,591 and 2,287 violations, and the run was stopped. The ECO now routes every net
again on its guides, as release 1.0's did, and the router script takes every cell that an attempt names. So
routed, f6's ECO ended with no violation after 40 minutes on 12 threads, at setup +4.6 ps and hold +8.3 ps on the
flow's own extraction.

Hold cells: f6 ends with 2,248 (1,605 from the tree stage, 443 from global route, 200 from the ECO), against
release 1.0's 4,929, which meets the aim of at most half.

Sign-off of f6
--------------

``signoff run signoff/fsu_slice.toml --only placement,routing,parasitics,power,ir,slack,clocks,electrical,corners``
on f6 after its ECO, with the project's own checks on its final database:

.. table::

   ==============================================  ==========================================================
   check                                           result
   ==============================================  ==========================================================
   slack, every mode and corner                    pass: setup +4.6 ps (SS), hold +7.5 ps (FF)
   electrical                                      pass, 19 of 19 (scan outputs buffered, tail slew mended)
   clocks                                          fail: clock slew at TT 106.2 ps on
                                                   ``u_gather/row_odd_q[5]``, 67 of 8,265 pins over 60 ps;
                                                   latency 273 ps at SS, port skew 52.9 ps
   placement, routing, parasitics, corners         pass
   power                                           47.5 mW (``clock_power_mw`` 4.20, ``sequential_power_mw``
                                                   5.84); ``check_targets.py power`` passes both slice targets
   IR drop, workload                               0.468% (limit 0.6%)
   ``scripts/scan_shift.sh``                        SCAN SHIFT PASS, 8 chains, 8,257 flip-flops, 3,918 cycles
   ``scripts/check_floorplan.py``                  pass: routed utilization 52.6%, chains 1,032 to 1,033,
                                                   SLVT 4.0%
   ``scripts/check_gates.py``                      fail: 5 gather gates 11.3 to 12.8 um from their flip-flops'
                                                   centroid (bar 10 um); the other 6 checks pass
   ==============================================  ==========================================================

The whole sign-off before the ECO (on f6's routed database, above) ended with 25 checks passed, among them
size, structure, equiv, grid, drc, lvs, rtl, gatesim and mutants, and four failed: slack (hold), electrical and
clocks as above, and record, which compares the figures with release 1.0's rows in ``runs/signoff.csv``
(``power_mw`` 47.498 against 59.695, ``synth_cells`` 60,745 against 65,917, ``cell_area_um2`` 8,715.7 against
9,608.7). Release 1.1's own rows are written by its release run. The ECO changed cells and wires but no clock, so neither failure is the ECO's: both sit in
the tree stage, and both have a fix in the flow that has not been run through a tree stage (the cut by span,
above, and each gate moved back to its flip-flops' centroid when its subtree is cut, which in a scratch session
on f6's tree left the largest distance at 2.1 um).

.. table:: Slice power, release 1.0 and f6 (``signoff`` at SS on the workload)

   ====================================  ===========  ===========
   figure                                r10          f6
   ====================================  ===========  ===========
   ``power_mw``                          59.7         47.5
   ``clock_power_mw``                    10.07        4.20
   ``sequential_power_mw``               10.71        5.84
   clock network and flip-flops          20.78        10.04 (-52%)
   hold cells                            4,929        2,248
   ====================================  ===========  ===========

The committed flow (f7)
-----------------------

f7 ran the committed tree stage on f6's placement: 10 gates drive their flip-flops directly and 166 drive 365
leaves (f6: 287). After the tree it stands at setup -1.0 ps and hold +6.7 ps with 1,727 hold cells (f6: -1.2 ps,
1,605). ``scripts/check_gates.py`` on its tree database passes the distance (mean 0.7 um, largest 2.1 um), and
the largest flip-flop clock pin slew at TT is 38.7 ps on placement parasitics (no pin over 60 ps).
At global route it stands at setup -2.4 ps (f6: -11.5 ps) with 499 more hold cells, 2,226 in all (f6: 2,048).
It has not been routed in detail.

Open
----

* f6 is not signed off: clock slew at TT behind three wide leaves, and the gates' distance. Both fixes are in
  the flow and wait for a tree stage; the release rebuild is the next run of it.
* The gated top is not laid out: the ungated registers' tree crosses the slices at global route (above). Its
  power target (243 mW) is not measured.
* Slice mutants 104 and 108 survive sign-off's count; the arguments above are partly proved, partly not.
* The eight-cycle fill wait of the arbiter is reached by no test at two lanes.
* Not run on f6 after its ECO: drc, lvs, equiv, structure and the function checks (all passed on its database
  before the ECO), gate-level MBIST, flat timing, the slice views and anything at the top.
