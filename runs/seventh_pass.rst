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

The hold margin of 2.3 ps is thin; the release run shows whether a top from synthesis keeps it.
