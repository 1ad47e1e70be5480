Eleventh pass: slice clock leaves of 16, the top's ungated tree balanced at its subtrees (release 1.1, in progress)
==================================================================================================================

The tenth pass left the gated slice f7 with one sign-off item open, clock slew at TT (60.18 ps on three pins
behind one leaf), and the gated top's ECO on g4's slice views with 397 port registers more than 47 ps from
the mean clock arrival. This pass cuts the slice's leaves to 16 flip-flops and runs the slice again from its
tree stage (f8), balances the top's ungated tree after the tree builder (y1 to y5 on g4's views), and adds unit
benches for the arbiter and the gather. Slack is at SS in ps unless a row names another corner. Hold cells are
counted by the leaf of their instance name (``hold*``, ``eco_hold*``, ``eco_shift_hold*``), as
``scripts/power_breakdown.py`` counts them.

Runs
----

.. table::

   ========  ==========================================================================  ==================================
   run       what                                                                        reached
   ========  ==========================================================================  ==================================
   f8        the committed slice flow on f7's placement, leaves of at most 16            GDS, ECO, views, sign-off
             flip-flops
   y1 to y4  the gated top's tree stage on g4's views with the subtree balance in        clock tree
             three forms (y4 repeats y3 with a message for each late subtree)
   y5        the committed top flow on g4's views from x2's placement                    ECO (no GDS merge)
   r12       the gated top on f8's views, from synthesis                                 GDS; ECO (stopped)
   ========  ==========================================================================  ==================================

Slice clock slew (f8)
---------------------

In f7 the three clock pins over 60 ps at TT hung on a BUFx12 leaf of 24 registers whose net had 61.8 um of
wire, mostly on M2 and M3, and an upsized leaf (f7e2) read worse, so the wire and its load set the edge.
``FSU_GATE_LEAF_SINKS`` is now 16 in both levels (it was 32): a gate's registers are halved until each leaf
has at most 16 within 40 um. f8 ran the committed slice flow from f7's placement.

.. table:: f8 against f7

   ====================================================  ==============  ==============
   figure                                                f7              f8
   ====================================================  ==============  ==============
   clock leaves (BUFx12)                                 365             615
   tree stage: setup, hold                               -1.0, +6.7      -4.0, +8.7
   global route's repair, its last setup figure          -1.9            -6.1
   detailed route (8 threads), violations                67 min, 0       89 min, 0
   ECO: hold buffers, cells resized for setup            200, 1          200, 4
   ECO end on the flow's extraction: setup, hold         +10.7, +8.0     +11.1, +7.3
   hold cells: tree stage, after global route, final     1,727, 2,226,   1,846, 2,721,
                                                         2,426           2,921
   largest register clock pin slew at SS (flow SPEF)     66.8 ps         32.5 ps
   mean clock arrival in the views: SS, TT, FF           273.1, 217.1,   278.7, 222.2,
                                                         185.0           189.9
   ====================================================  ==============  ==============

The slew figures were read by a scratch session on each final ECO database with its SPEF at SS (f7: ``u_window/
row_frac_q[116]`` behind ``gate_leaf_335``; f8: ``u_mbist/mbist_addr[5]``, behind its gate directly). Halving
the leaves halved the worst edge. They cost hold cells: f8 has 495 more than f7 after global route, and its
final 2,921 miss the aim of at most half of release 1.0's 4,929 (2,465) by 456, though they are 41% below
release 1.0. The extra cells were not traced path by path. The likely cause is the scan order: the chains
visit each leaf's flip-flops in a row (``flow/scripts/scan_leaf_order.tcl``), so with 250 more leaves about
250 more hops run from one leaf to another, and such hops carry most of a slice's hold buffers (ninth pass).

The whole ``signoff run signoff/fsu_slice.toml --record`` on f8's ECO database gave **SIGNOFF PASS**, 28
checks passed and frozen, antenna, rebuilt, levels, faults and record not applicable. Clock slew at TT is
27.19 ps at most (limit 60; f7: 60.18 ps), and ``signoff/pending`` is empty again: with the row still listed,
the first run's clocks check failed on it ("nothing fails under the pending row: remove the row"), and that run
was stopped and started again without it.

.. table:: Sign-off figures of the gated slice

   ==========================================  ===============  ===============  ==================
   figure                                      release 1.0      f7               f8
   ==========================================  ===============  ===============  ==================
   ``power_mw`` at SS, workload                59.7             47.75            48.27
   clock network and flip-flops (mW)           20.78            10.24            10.67 (4.89, 5.78)
   MBIST load (mW)                             51.8             not listed       37.75
   setup at SS, hold at FF (ps)                +3.5, +8.0       +10.8, +6.0      +11.0, +5.9
   clock slew at TT (ps)                       not listed       60.18            27.19
   mean clock arrival at SS (ps)               not listed       278.7            283.5
   port skew in func at SS (ps)                not listed       17.4             13.7
   IR drop, workload                           0.319%           0.46%            0.48%
   mutants, control                            not listed       30/30, 18/20     30/30, 18/20
   hold cells                                  4,929            2,426            2,921
   ==========================================  ===============  ===============  ==================

Both slice power targets of release 1.1 are met on f8: ``power_mw`` 48.27 against at most 54.0, and the clock
network and flip-flops 48.7% below release 1.0 (at least 25%). The parts are from
``scripts/power_breakdown.py`` on the run's ``power/instances.tsv`` (clock tree 4.51 mW in 945 cells, gates
0.38 mW, flip-flops 5.78 mW, hold buffers 0.26 mW). ``runs/signoff.csv`` holds f8's figures, and
``runs/fsu_slice_gated_final.png`` is f8's final database.

The project's own checks on f8's ECO database passed: ``scripts/check_floorplan.py`` (utilization 53.1%,
chains 1,032 to 1,033, SLVT 4.3%), ``scripts/check_gates.py`` (176 gates, 7,604 of 8,265 registers gated,
distance mean 0.7 um and largest 2.1 um) and ``scripts/scan_shift.sh`` (SCAN SHIFT PASS, 8 chains, 3,918
shift cycles, 296 s of simulation).

The top's ungated tree
----------------------

At the end of x3's tree stage (tenth pass), read again on placement parasitics, the ungated registers of
``clk`` came in two groups. The tree builder balances its tree before it repairs long wires, and its repair
buffers stand on the branches that reach the east strip and the far end of the spine. The leaves under
``clkbuf_4_0`` to ``clkbuf_4_7``, which have none, arrived 62 to 80 ps before the mean of all the registers,
and those behind ``wire4440`` to ``wire4444`` 9 to 97 ps after it. ``clkbuf_4_11``, for example, stands at
(169, 99) and drives ``wire4442`` at (280, 163), which drives the east strip's leaves at (346, 105). The gates,
balanced against the ungated registers' mean, lay between the two groups (+2 to +28 ps). The tree stage's own
port register step then found 515 of 1,239 port registers over 38 ps from the mean (furthest 105.2 ps), and
the ECO 430 over 45 ps.

``flow/scripts/top_tree_balance.tcl`` now runs in the top's tree stage after the clock path step and before
the gates are flattened. From the root down, the first tree buffer whose ungated registers all lie more than
10 ps early against a target gets delay buffers (BUFx2) in front of its input, and one whose registers are
all late moves up a stage where the driver above stands within 40 um. A subtree with registers on both sides
is looked at below its root. Two passes run, and a third measurement is logged.

.. table:: Ungated registers of ``clk`` at the end of the subtree balance, and port registers at the end of the tree stage (placement parasitics, SS)

   ====  ==============================================  =======================================  ==================================
   run   target and moves                                arrival: least, 10%, median, 90%, most   port registers over 38 ps, furthest
   ====  ==============================================  =======================================  ==================================
   x3    none                                                                                     515 of 1,239, 105.2 ps
   y1    median; late subtrees up their branch by an     413, -, 499, -, 590                      148, 86.6 ps early
         estimate of 0.45 ps/um to the new driver
   y2    75th percentile, taken again in each pass;      485, 520, 536, 561, 588                  90, 46.4 ps
         up one stage where the driver above stands
         within 40 um; 16 ps a delay buffer
   y3    75th percentile of the first pass; 28 ps a      402, 489, 502, 536, 588                  98, 102.4 ps early
         delay buffer
   y5    97th percentile of the first pass               496, 560, 572, 591, 612                  0, 21.2 ps
   ====  ==============================================  =======================================  ==================================

In y1 the moves hung leaves on level-1 and level-2 nets up to 240 um away, whose extra load made the rest of
those branches late, and placement parasitics read the long new wires as faster than the estimate, so the
moved leaves came 95 ps early. In y2 the delay buffers read 29.7 ps on average at SS (89 of them), against
the 16 ps assumed, and the target rose with each pass. In y3 and y4 the late subtrees could not move. The
message added in y4 shows ``clkbuf_4_11``'s 91 registers 78.6 ps late, and the buffer above it,
``clkbuf_3_5_1`` at (174, 118), stands 49 um from the next one up, ``clkbuf_3_5_0`` at (177, 164). y5 therefore balances to the late end, the arrival
that 97% of the ungated registers reach in the first pass, with 34 delay buffers in the tree. The top's
insertion delay grows accordingly (the tree stage's mean at SS, 593 ps against x3's 540 ps), and the gates,
whose own subtrees are flat, take 501 delay buffers to come level with the ungated registers (x3: 278).

y5 then ran the committed top flow from x2's placement on g4's views, through global route, detailed route
(6 threads, no violation), the flow's final report and the top's ECO (without the GDS merge, since the trial's
slice folder holds only views).

.. table:: The gated top on g4's views, x3 against y5

   ===========================================================  ===================  ===================
   figure                                                       x3                   y5
   ===========================================================  ===================  ===================
   tree stage: port registers over 38 ps, furthest              515, 105.2 ps        0, 21.2 ps
   tree stage: the mean at SS, delay buffers in the tree        539.9 ps, 0          593.3 ps, 34
   gates' delay buffers                                         278                  501
   global route's hold repair: start, end, setup after it       -56.0, +10.0, +0.3   -47.0, +10.0, +2.1
   ECO start: shift-mode hold                                   -95 ps               -35.3 ps
   ECO: shift hold buffers, func hold buffers                   (tenth pass)         322, 30
   ECO: port registers over 45 ps, furthest                     430, 85.8 ps         0, 35.6 ps
   ECO end on the flow's extraction: setup, hold                -44.6, -9.7          +3.5, +1.8
   hold cells by leaf name: tree stage, global route, final     not counted          4,894, 5,678, 6,030
   ===========================================================  ===================  ===================

y5's ECO reads its setup and hold from the flow's final report, which loads both corners with one SPEF and
whose SPEF reader matched neither the instance nor the output net of a clock gate that repair had cloned
(``clone_1_u_fill_dist/gen_even_gate[0].u_gate_even/u_cell``, 338 warnings in the ECO's log), so these are
not sign-off's figures. ``runs/fsu_top_gated_y5.png`` is y5's final database.

r12 ran the top on f8's views. Its netlist was not rebuilt, since only the slice's views had changed, and
floorplan and placement took about four minutes. Its tree stage stopped in the hold repair at the
resizer's budget of 20% of the instances (``RSZ-0060``) after 5,240 hold buffers, with one shift path into
the register port, ``u_regs/err_status[2]`` SI, at -39.4 ps and the total at -57 ps. It had started at -109.2
ps on that register (y5: -88.8 ps on ``u_regs/core_rdata[12]``); the scan clock step had put the clock mux's
``clk`` input at 538.7 ps, 23.6 ps after its target, where y5's came 23.3 ps before it. The top's tree stage
now gives the repair a budget of 30% (``FSU_MAX_BUFFER_PERCENT``), and r12's tree stage then ended at setup
+2.0 ps and hold +5.3 ps with 5,350 hold buffers inserted, and 0 of 1,239 port registers over 38 ps from the
mean (furthest 31.7 ps). Global route's hold repair started at -60.6 ps (582 endpoints) and ended at +10.0 ps
with 509 hold buffers, setup +1.2 ps, with no overflow. Its detailed route took 63 minutes on 8 threads and
ended with no violation. At the ECO's start, on the flow's extraction, func setup at SS was +20.7 ps and
shift-mode hold at FF -42.8 ps. The ECO put in 552 shift hold buffers with none left short, found no port
register over 45 ps from the mean (furthest 42.5 ps early, sign-off's limit 47.2 ps) and put in 57 func hold
buffers. Three endpoints stayed short because their setup slack left no room for a hold buffer
(``u_fill_dist/entry1_data[70]`` and ``u_out_queue/prefetch_count[0]`` and ``[1]``). The ECO's route was
still running when this pass ended, so r12 has no final figures.

Unit benches
------------

The arbiter and the gather are built for four lanes and run with two in the slice. Two weaknesses of the
ninth pass came from that: the eight-cycle fill wait was reached by no test, and slice mutant 108
(``fsu_gather.sv:350``) survived. ``tb/fsu_arbiter_tb.sv`` and ``tb/fsu_gather_tb.sv`` now drive each unit
alone at four and at two lanes, in CI (runs/arbiter_bench.rst, runs/gather_bench.rst). The arbiter bench
reached the eight-cycle wait 4,133 times at four lanes and never at two. The gather bench catches mutant 108
in 7 of 7 runs (42 to 98 errors a run). The mutant acts only through a hold between the two slots of one
sample, which in the slice comes only after an eight-cycle fill wait, so at the slice's ports with two lanes
it still cannot be seen, and sign-off's mutant count, which uses the slice's bench, still lists it.

Hold cell counts
----------------

The tenth pass gave the top's hold cells of x3 (1,678 after the tree stage, 2,273 after global route) and
r11 (1,526) from names at the top of the hierarchy only, which leaves out the hold buffers inside the units.
Counted by the leaf of the name, y5 has 4,894 after its tree stage and 5,678 after global route (by the old
count 1,592 and 2,114). x3's databases were overwritten by y5's in the same folder, so they cannot be counted
again. The slice's counts in the tenth pass were taken by the leaf of the name.

Open
----

* The gated top is not signed off. r12's ECO, its ``signoff run``, the top's power (target 243 mW), flat
  timing, gate-level MBIST and the hand-off views on f8's slice are the next runs. The top's tree stage
  needs about 5,000 hold buffers (y5: 4,894 by name, 1,447 of them in the output queue; r12: 5,350
  inserted), as release 1.0's did (4,528 inserted). The paths behind them were not traced in this pass.
* The slice's hold cells (2,921) miss the aim of at most 2,465. The cause is taken from the leaf count and
  the scan order, not from the paths themselves.
* The top's subtree balance cannot move a late subtree where the tree's upper buffers stand more than 40 um
  apart, so it brings the rest up to the late end; the top's insertion delay at SS grew from about 540 to
  593 ps at the tree stage (y5), and the gates take 501 delay buffers. Whether the late branches could come
  earlier (a better placed level-4 buffer, or the east strip on its own branch) was not tried.
* Slice mutant 108 is caught by the gather bench but still survives sign-off's count, which uses the slice's
  bench, where two lanes never hold a grant between two slots. Mutant 104 (``fsu_regfile_128x64.sv:41``)
  rests on the ninth pass's argument, which is partly proved.
* ``flow/scripts/cts_post.tcl`` keeps its own copy of the slice-outline procedures (the scan clock's path).
  It is left until the release rebuild, because changing it reruns the slice from its tree stage.
* Release 1.1's clean rebuild has not started.
