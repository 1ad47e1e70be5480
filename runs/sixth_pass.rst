Sixth pass: the top's last faults after t9
==========================================

This pass takes the top's faults that ``fifth_pass.rst`` found in t9 to their causes, in two top runs on
slice s5d's views: t10 from the global route on t9's clock tree database (t8's placement), and t10b, t10's
ECO run again with a slew step added. The slice is s5d, signed off in the fifth pass, and is not run again.
Figures below name their run; the tool's own lines are quoted from the runs' logs.

Runs
----

.. table::

   =====  ==========================================================================  ===================================
   run    what                                                                        reached
   =====  ==========================================================================  ===================================
   t10    top from the global route on t9's clock tree database, corridor port        see below
          names fixed, constant nets buffered; ECO with a functional slack list for
          the shift session, a buffer at every port, port registers moved past 45 ps
   t10b   t10's routed database, ECO again with every net whose edge passes 260 ps     see below
          at SS sped up
   =====  ==========================================================================  ===================================

Causes and fixes
----------------

**Loops through** ``scan_out[0]`` **and** ``scan_out[1]`` **(top** ``structure``, ``equiv``, ``rtl``, **scan
shift, flat timing).** ``top_corridors.tcl`` cut each blocked sink from its net and fed it through a chain
of buffers, but a port's net keeps the port's name, and the written netlist gives that name to the port.
The chain's first net therefore joined the port again. The script now renames the original net
``corridor_port_net_N`` and gives the port's name to the chain's last net (committed in the fifth pass,
first run to a layout in t10). In t10 the four classes pass; ``rtl`` also no longer finds the 199
registers and 8 slice inputs that differed in t9, so those came from the loops.

**Slew on the scan mode select net (t9: 460 ps at SS).** The flow's constraints hold ``scan_mode`` by case
analysis, and repair leaves a net alone whose driver is constant; sign-off limits its slew in every mode.
``top_corridors.tcl`` now buffers each constant net longer than 90 um from its driver towards its loads'
centre, every 60 um along an L-shaped path clear of the slices (or else along the spine). On t9's clock
tree database it found one such net:

.. code-block:: text

   [INFO FLW-0943] constant net scan_mode: 3 buffers from u_tap/_0572_ (288.5, 173.5) to 2 loads about (347.4, 20.9)
   [INFO FLW-0944] 1 constant nets longer than 90.0 um: 3 buffers

With placement estimates the select pins' slew fell from 545 ps to 49 and 56 ps. The first version counted
nets from 60 um, and its second pass after the global route found one of its own chain's nets a little
longer than 60 um after legalization and stopped on its held buffer (``ODB-0370``); nets now count from 90
um, and one that meets a held cell is reported (FLW 945). Both passes were then checked on t9's clock tree
database before t10 was started again.

**Port buffer on** ``scan_in[5]``. The flow's port buffering (``buffer_ports`` before global placement)
runs before the scan chains are stitched, so a chain's head or tail on a port has a buffer only where a
repair happened to put one. ``scan_in[5]`` and ``scan_in[6]`` met flops directly in t8's placement; a hold
buffer later took ``scan_in[6]``. The top's ECO now adds a buffer at every input port whose net reaches
anything but a buffer, and beside the driver of every output port that a buffer does not drive (this
replaces the scan output step). In t10 it buffered ``scan_out[5]`` and ``scan_out[6]`` (lockup latches at
their tails); in t10 the shift session had already put a hold buffer (``eco_shift_hold_71``) between
``scan_in[5]`` and ``u_return/out_data[74]/SI``, so the step found no input port to buffer.

**Func setup behind the shift session's hold buffers (t9: -62.6 ps at SS).** The shift session loads the
shift constraints and the fast corner alone, and put every hold buffer in front of the short endpoint: four
in front of ``u_regs/clamp_count[13]/D``, whose functional path from ``u_issue/clamp_event`` also ends
there. A new session (``top_eco_slack.tcl``, slow corner, func constraints) lists the setup slack of every
cell input under 400 ps, and the shift session puts each buffer in front of the pin nearest the endpoint on
the short path whose functional slack keeps 20 ps after 25 ps for each buffer there:

.. code-block:: text

   [INFO FLW-1004] 20235 of 56891 cell inputs have less than 400 ps of functional setup slack
   [INFO FLW-1009] u_regs/clamp_count[13]$_SDFFE_PP0P_/D: hold buffer ahead of u_regs/_1405_/A (functional setup slack 228.8 ps, 3 before)
   [INFO FLW-1008] 242 shift hold buffers, 48 of them ahead of the endpoint; 0 endpoints left short for want of setup slack
   worst slack min 8.05

(t10's log numbers these messages 973, 969 and 977; they were renumbered from 1001 after t10, since the
slice ECO uses the same numbers.) ``u_regs/_1405_/B``, on the functional path, has 20.9 ps.

**Hold after port register moves (t9: -9.4 ps at FF).** The ECO moved 53 port registers that were 40.0 to
42.3 ps from the mean clock arrival, inside sign-off's 47.2 ps. The threshold is now 45 ps; t10 moved two
(``u_sample_queue/in_data[61]`` and ``[62]``, 45.5 and 45.6 ps).

Top (t10)
---------

t10 starts from t9's ``4_cts.odb``. The global route ended with no overflow (9.49% of the resources used)
and setup met (+0.5 ps after repair); detailed routing left 2 violations, which the ECO's own routing takes
up. The functional slack list read +1.56 ps of setup at SS before the ECO, and the shift session went from
-64.1 ps of hold to +8.05 ps. The ECO:

.. code-block:: text

   [INFO FLW-0982] output scan_out[5] buffered
   [INFO FLW-0982] output scan_out[6] buffered
   [INFO FLW-0990] port registers: 2 of 1239 further than 45 ps from the mean clock arrival 460.2 ps, 2 moved
   [INFO FLW-0984] 20 hold buffers added
   [INFO FLW-0981] 374 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 3.11
   worst slack min 3.80

Whole ``signoff run signoff/fsu_top.toml --record`` on t10 with s5d, with t9's pending rows in place:

.. code-block:: text

   FAIL  structure    7 of 8 items passed      fail pending/*: nothing fails under the pending row fsu_top:structure
   OPEN  electrical   10 of 19 items passed    fail slew/func/SS: 10 pins over; worst _02_/Y 0.3501 ns (at most 0.32),
                                               u_mbist_ctrl/place4584/A 0.3474 ns; TT and FF: wire4730/A 0.3271 ns
   FAIL  slack        63 of 64 items passed    fail pending/*: nothing fails under the pending row fsu_top:slack
   FAIL  equiv        6 of 7 items passed      fail pending/*: nothing fails under the pending row fsu_top:equiv
   FAIL  rtl          6 of 7 items passed      fail pending/*: nothing fails under the pending row fsu_top:rtl
   PASS  drc          3 of 3 items passed, 2031 s
   FAIL  record       0 of 1 items passed      fail pending/*: nothing fails under the pending row fsu_top:record
   figures: ... cell_area_um2=3451.4 wire_length_um=2.6845e+05 power_mw=266.93 setup_slack_ns=0.003113 hold_slack_ns=0.003799 ...
   SIGNOFF FAIL fsu_top (not signed off): 24 passed; failed: equiv, rtl, structure, slack, record; open: electrical

So every class but ``electrical`` passes; the ``--record`` run wrote ``runs/signoff.csv``, which was set
back, since t10 is not signed off. The project's own checks on t10's netlists:

.. code-block:: text

   scan shift:   SCAN SHIFT PASS: 40 chains, 3903 shift cycles
   gl-mbist tap: GL MBIST PASS tap: all 39 memories pass, 10530 cycles from start to done (limit 20000)
   fault:        GL MBIST PASS tap: memory 25 (gl_mbist_tb.dut.u_slice2.u_line_t1.u_macro) alone fails, as expected
   reg port:     GL MBIST PASS reg: all 39 memories pass, 10350 cycles from start to done (limit 20000)
   MBIST load:   signoff/fsu_top_mbist.toml --only power,ir: power 266.96 mW, ir passes

   flat timing (scripts/flat_sta.sh, JOBS=2)
   mode   corner   setup ps    setup tns   fail    hold ps     hold tns   fail
   func   slow         3.0          0.0      0       22.3          0.0      0
   func   fast       153.4          0.0      0        3.8          0.0      0
   mbist  slow         3.0          0.0      0       22.3          0.0      0
   mbist  fast       153.4          0.0      0        3.8          0.0      0
   shift  slow       119.5          0.0      0       22.3          0.0      0
   shift  fast       421.1          0.0      0        3.8          0.0      0

**Slew after the ECO's routing (t10** ``electrical``\ **).** The ten pins are on nets that the ECO did not
edit: ``slice_rst_n`` (``_02_``, an INVx2, 227 um to the four slices' reset pins), the outputs of
``u_mbist_ctrl/result[16]`` and ``u_return/out_data[148]`` (SDFHx1, 87 and 131 um), and ``net4730``
(``wire4731``, a BUFx12f). The ECO routes the whole level again on its guides, since the extraction earlier
in its session takes the router's patches out of every wire, and the new routes are longer on some nets.
From t9's ECO extraction to t10's, in pF:

.. code-block:: text

   net                   t9         t10
   slice_rst_n           0.0432     0.0508
   u_mbist_ctrl/_0129_   0.0183     0.0236
   u_return/_0952_       0.0233     0.0261
   net4730               0.0392     0.0416

The ECO took up only buffers whose output edge passed 288 ps on the extraction before its routing. It now
takes up every signal net whose edge at SS passes 260 ps there, at its driver or at a cell that it drives
(a slice's own pins are left to the slice): a buffer or an inverter goes two drive steps up (three past
320 ps), and any other driver gets a BUFx4 beside it for its loads where its setup slack is at least 30 ps.
A trial on t10's database took up 31 nets: 18 drivers resized (``_02_`` INVx2 to INVx5) and 13 flop
outputs buffered (``u_mbist_ctrl/result[16]``, ``u_return/out_data[148]`` among them).

Top (t10b)
----------

t10b is t10's ECO run again on t10's routed database with the slew step; the functional slack list and the
shift session are t10's.

.. code-block:: text

   [INFO FLW-0983] _02_ INVx2_ASAP7_75t_L to INVx5_ASAP7_75t_L, edge 350 ps
   [INFO FLW-1011] u_mbist_ctrl/result\[16\]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L): its 4 loads behind eco_slew_3, edge 346 ps
   [INFO FLW-1011] u_return/out_data\[148\]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L): its 2 loads behind eco_slew_8, edge 345 ps
   [INFO FLW-1012] 31 nets with an edge over 260 ps: 18 drivers resized, 13 buffered
   [INFO FLW-0984] 20 hold buffers added
   [INFO FLW-0981] 428 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 1.38
   worst slack min 5.86

No driver was left unbuffered for want of setup slack (no FLW 1013). The slew step cost 1.7 ps of setup
on the worst path (+3.11 ps in t10, +1.38 ps in t10b).

Whole ``signoff run signoff/fsu_top.toml --record`` on t10b with s5d, with the top's six pending rows
(slack, electrical, structure, equiv, rtl, record) taken out beforehand:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 51 s
   PASS  electrical   19 of 19 items passed, 90 s
   PASS  slack        63 of 63 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 295 s
   PASS  clocks       33 of 33 items passed, 453 s
   PASS  rtl          6 of 6 items passed, 649 s
   PASS  routing      6 of 6 items passed, 801 s
   PASS  ir           2 of 2 items passed, 911 s
   PASS  lvs          7 of 7 items passed, 929 s
   PASS  drc          3 of 3 items passed, 1760 s
           note: the deck ran on 289 of the die's 1444 windows; --seed draws others
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=3453.5 wire_length_um=2.6846e+05 power_mw=266.94 period_ns=0.943
            setup_slack_ns=0.001378 hold_slack_ns=0.005802 ...
   SIGNOFF PASS fsu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

IR drop 1.5646% (VSS, at most 1.8), 1.47% on VDD. The deck's check covers the 289 windows of its default
draw; the other windows were not run. The MBIST load (``signoff/fsu_top_mbist.toml --only power,ir``):
power 266.97 mW, ``ir`` passes. The project's own checks on t10b's netlists:

.. code-block:: text

   scan shift:   SCAN SHIFT PASS: 40 chains, 3903 shift cycles
   gl-mbist tap: GL MBIST PASS tap: all 39 memories pass, 10530 cycles from start to done (limit 20000)
   fault:        GL MBIST PASS tap: memory 25 (gl_mbist_tb.dut.u_slice2.u_line_t1.u_macro) alone fails, as expected
   reg port:     GL MBIST PASS reg: all 39 memories pass, 10350 cycles from start to done (limit 20000)

   flat timing (scripts/flat_sta.sh, JOBS=2)
   mode   corner   setup ps    setup tns   fail    hold ps     hold tns   fail
   func   slow         1.4          0.0      0       21.0          0.0      0
   func   fast       147.2          0.0      0        5.9          0.0      0
   mbist  slow         1.4          0.0      0       21.0          0.0      0
   mbist  fast       147.2          0.0      0        5.9          0.0      0
   shift  slow       114.5          0.0      0       21.0          0.0      0
   shift  fast       417.0          0.0      0        5.9          0.0      0

The target checks on the same runs (``scripts/check_targets.py``) and the floorplan check of t10b
(``scripts/check_floorplan.py``):

.. code-block:: text

   PASS  mbist/cycles: longest run 10520 core cycles in run.test=reset_mbist.log, limit 20000
   PASS  ir/total: 1.25 x (0.319 + 1.565) = 2.355% of the supply, limit 3%
   PASS  ir/total: 1 x (0.306 + 1.564) = 1.871% of the supply, limit 3%        (MBIST loads)
   PASS  chains/balance: lengths 477 478 478 478 480 480 482 478, longest 0.7% over the mean (at most 5%)
   PASS  slvt: 66 of 25381 cells, 0.3% (at most 28%)
   fsu_top: 19 passed, 0 failed

Both levels now give SIGNOFF PASS on their current layouts, and ``signoff/pending`` is empty. Those layouts
come from working runs at several commits (t8's placement, t9's clock tree, t10's route, t10b's ECO), not
from one ``make signoff`` on a clean checkout; the release run is still to be made. ``runs/fsu_top_final.png``
is t10b's routed top.

What was not run: ``signoff run --release`` on either level, the deck's other windows, and the hand-off
build (``make handoff``) on t10b.

Rehearsal of the release's top (working run, not a result)
-----------------------------------------------------------

To see what one clean rebuild gives, the top was run from synthesis with the committed flow (commit
``5a4fd6f``) in a scratch work folder, on slice s5d, at 8 threads (``build/flow-reh``, not kept). A run of the
slice from synthesis beside it, at 6 threads, was stopped in its detailed route.

* Slice: its synthesis, placement, clock tree and global route came out identical to s4b's, instance for
  instance (same instance and net counts and the same hash of every instance's location), so the release's
  slice should reproduce s4b's base up to the global route at least; whether its detailed route and ECO
  reproduce s5d was not run.
* Top: synthesis identical to t8's netlist, but the placement differs from t8's (27,448 instances against
  27,451), since the slice's timing views that placement reads are s5d's now. The clock tree stage's own
  figures matched t9's to a picosecond (``clock balance 1: top registers 513.4 ps, slice registers 507.6 ps``;
  mux at 431.5 ps). Global route: no overflow, setup +0.6 ps after repair. Detailed route: 0 violations.
  The slack list read +22.3 ps of setup at SS before the ECO, and the shift session went from -61.3 to
  +8.0 ps of hold (311 buffers, 37 ahead of the endpoint).
* Its ECO found 193 of 1,239 port registers more than 45 ps from the mean clock arrival on the extracted tree
  (45.1 to 73.8 ps, median 60.7; t10 had 2), moved 192 of them, and then could not close hold:

  .. code-block:: text

     [INFO FLW-0990] port registers: 193 of 1239 further than 45 ps from the mean clock arrival 465.0 ps, 192 moved
     [INFO FLW-0986] hold pass 1: 184 endpoints short, 184 buffers
     [INFO FLW-0986] hold pass 2: 144 endpoints short, 144 buffers
     [INFO FLW-0986] hold pass 3: 123 endpoints short, 123 buffers
     [INFO DRT-0199]   Number of violations = 0.
     worst slack max -17.09
     worst slack min -41.64

The checks of sign-off that do not need the deck, on the rehearsal's top (``signoff run ... --only``, with
``-D`` naming the scratch results; drc and the RTL-level checks left out):

.. code-block:: text

   FAIL  slack        55 of 63 items passed
           fail setup/func/SS: -0.012671 ns (at least 0), fill_valid to u_fill_dist/ready_q$_SDFF_PN0_/D; 3 of 8636 endpoints miss
           fail hold/func/FF: -0.041637 ns (at least 0), u_out_queue/feat_data[175]$_DFFE_PP_/QN to u_out_queue/prefetch0[173]$_DFFE_PP_/SI; 53 of 8618 endpoints miss
   FAIL  clocks       27 of 33 items passed
           fail port_skew/func/SS/clk: 0.06575 ns (at most 0.04715), u_out_queue/feat_data[171]$_DFFE_PP_/CLK at 0.5066, mean 0.4408; 5 of 1082 port registers over
   PASS  structure, design, crossings, equiv, parasitics, electrical, corners, grid, constrained, exceptions, gatesim, sdc, macros, rtl, power

On the same netlists the scan shift passes all 40 chains (3,903 cycles), and flat timing reads setup -19.7 ps at
SS in func and mbist (3 endpoints) and hold -41.6 ps at FF in every mode (52 endpoints).

Sign-off's mean clock arrival at SS (440.8 ps) lies 24.2 ps below the ECO's (465.0 ps), so the two measures
of a register's distance from the mean disagree: the ECO read 193 registers past 45 ps before its moves,
and sign-off read 5 past 47.2 ps after them. How far the ECO's measure (latest arrival at each register's
clock pin against the mean of the same over the core registers on ``clk``) differs from sign-off's was not
worked out. The same gap stands in t10b: the ECO's mean 460.2 ps, sign-off's 437.2 ps (``port_skew/func/SS/clk
0.035184 ns (at most 0.04715), u_fill_dist/entry1_data[115]$_DFFE_PP_/CLK at 0.402, mean 0.4372``), and
there the ECO read 2 registers past 45 ps and sign-off's ``clocks`` passed.

So the release's top, as the flow stands, would miss timing: on a placement other than t8's, the port
registers' clock arrivals spread past sign-off's 47.2 ps, and the ECO's move to other leaves breaks hold
that its three passes did not mend (123 endpoints still short). One likely cause, not shown: the passes
time the moved clock pins on the extraction from before the move, which has no wire to them. The fix belongs before routing:
balance the port registers in the clock tree stage (where the global route's repairs still see the moved
clock pins), and keep the ECO's move for the few left near the limit. This was not run.
