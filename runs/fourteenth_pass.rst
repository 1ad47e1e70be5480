Fourteenth pass: a second ECO round at the top (s2, eco2)
=========================================================

Run s2's top (runs/thirteenth_pass.rst) ended its ECO at hold -24.5 ps on the flow's extraction, and
``signoff --only parasitics,slack,electrical`` failed slack on three endpoints at FF. This pass reads those
paths and flat timing's, and mends them in a second ECO round on s2's ECO database (``make -f flow/flow.mk
top-eco2``, variant ``eco2``). The slice and the top's stages up to its first ECO round stand as run s2 left
them. Slack is in ps.

What s2's first round left
--------------------------

Sign-off's slack check failed on three endpoints at FF, each a scan input in the output queue; every other
hold item passed:

.. table:: hold endpoints below zero in ``signoff --only parasitics,slack,electrical`` on s2's first round

   ================================================  ======================================  =====  ===========
   endpoint                                          from                                    corner slack
   ================================================  ======================================  =====  ===========
   ``u_out_queue/feat_data[110]/SI``                 ``u_out_queue/feat_data[120]/QN``       FF     -24.5
   (the same)                                        (the same)                              TT     -4.2
   ``u_out_queue/u_ram_hi/addr_q[4]/SI``             ``u_out_queue/u_ram_hi/write_q/QN``     FF     -3.4
   ``u_out_queue/u_ram_hi/addr_q[2]/SI``             ``u_out_queue/u_ram_hi/addr_q[7]/QN``   FF     -0.9
   ================================================  ======================================  =====  ===========

In the first two paths the capturing register is one of the 129 port registers that the first round moved to
another leaf, and the launching one was left where it was: ``feat_data[110]`` moved from 54.5 ps before the
mean clock arrival to a leaf 3.8 ps after it, while ``feat_data[120]`` found no nearer leaf within 30 um
(FLW-0979). At FF the capture clock then arrives 114 ps after the launch clock, and the six hold buffers that
the first round's six passes gave the scan input, one a pass, were not enough.

Flat timing (``scripts/flat_sta.sh``) of the same database found the same three at FF, and at SS 13
endpoints among ``u_return/ret_data`` that sign-off reads as met, the worst ``ret_data[8]/D``: -7.4 flat,
+29.1 in sign-off's top. Its launch register is ``u_slice0/feat_data[8]``. Read on the slice alone at SS
with its flow constraints, the slice's output ``feat_data[8]`` has a late arrival of 419.5 ps from the
slice's clock pin and an early one of 355.0 (399.5 and 373.7 without the 5% derates), while the slice's
timing view holds one table for the arc, 397.9 to 403.5 ps at small loads; sign-off's top takes 95% of it as
the early arrival, about 380 ps. The view is thus about 25 ps late on the early side at this output, and the
top, timed by its views, sees hold on slice outputs as better than it is. Flat timing with sign-off's own
extractions of both levels (``SS.spef`` and ``FF.spef`` of each run) gave the same figures as with the
flow's. Shift at SS adds ``u_return/tags[105]/SI`` at -17.2 flat.

The second round
----------------

``flow/scripts/top_eco2.tcl`` reads the first round's database and the flow's extraction of it, as the
slice's second round does. Its first step, in the same make stage, is flat timing of the first round's
database in func and shift at both corners, each session listing its hold endpoints within 40 ps
(``hold_list.txt``, new in ``scripts/flat_sta.tcl``). For each endpoint of the top whose flat slack is below
the session's own, the endpoint's hold margin grows by the difference: 3,227 of the 6,715 top endpoints on
the lists, by up to 85.8 ps. Hold buffers then go in one a pass, up to ten passes, until every endpoint meets
its margin (8 ps and the difference) at both corners; where an endpoint lacks 50 ps of setup, the buffer goes
in front of the last cell input on the short path that has it, as in the first round.

.. table:: the second round's hold passes

   =====  ==========================  ============
   pass   endpoints short             buffers
   =====  ==========================  ============
   1      323                         323
   2      34                          34
   3      3                           3
   4      3                           2
   5      2                           1
   6      1                           0
   =====  ==========================  ============

The one left is ``u_fill_dist/ready_q/D``, at +6.5 ps on the session's estimate, whose short path has no
input with 50 ps of setup (FLW-1122). 363 buffers went in, and 687 nets changed.

The first run of the round routed only the changed nets, on the first round's wires. The detailed router
left 1,874 violations over the die after its first pass and 1,603 after its second, and then stopped on a
flop that had lost its pin access point (DRT-1231); its next attempt stood at 2,962 violations at 60% of
its first pass when it was stopped. The slice's second round had met the same (979 and 925 violations with
ten nets changed), which is why it routes every net again. The round now does the same: every net is routed
again on its guides, the changed nets on new guides.

Layout (s2, second round)
-------------------------

``make -f flow/flow.mk top-eco2 NUM_CORES=14`` ran the round; its flat timing step had been run with the
same arguments before the first attempt, and was not run again (``FLAT_STA=true``). The detailed router took
70.5 minutes on 14 threads over 24,609 nets, from 9,598 violations after its first pass to none after its
last. The flow's extraction of the result then read setup +24.6 ps and hold +6.75 ps (first round: +17.3 and
-24.5). The layout picture (``make -f flow/flow.mk top-final-png``) is ``runs/fsu_top_final.png``.

Sign-off and own checks
-----------------------

``signoff run signoff/fsu_top.toml -j 10 --record --out build/signoff-runs/fsu_top_s2e2`` on the second
round's database:

.. table:: the whole sign-off on the second round's database (SIGNOFF FAIL, 27 passed, 2 failed)

   ============  ======  ==========================================================================
   check         result  figure
   ============  ======  ==========================================================================
   slack         pass    63 of 63 items; setup +21.9 ps at SS, hold +6.8 ps at FF, +14.6 at TT and
                         +18.3 at SS, in every mode
   electrical    pass    19 of 19 items
   clocks        fail    31 of 33 items; port skew in func and mbist at SS: 34 of 1,083 port
                         registers over 47.2 ps from the mean, the furthest 59.1 ps
   levels        fail    the slice's sign-off (PASS, build/signoff-runs/fsu_slice_full) changed since
                         in ``rtl/fsu_fill_dist.sv``, ``rtl/fsu_issue.sv`` and ``rtl/fsu_top.sv``,
                         which the slice's bench reads, since the slice is tested where it stands
   power         pass    219.7 mW at SS on the workload (s1: 219.8)
   ir            pass    1.275% (s1: 1.275%)
   drc, lvs      pass    3 of 3 and 7 of 7 items
   others        pass    lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
                         structure, crossings, placement, macros, grid, routing, corners,
                         parasitics, sdc, constrained, exceptions, goals; n/a: frozen, antenna,
                         rebuilt, faults, record (20 figures written to runs/signoff.csv)
   ============  ======  ==========================================================================

The ``levels`` failure needs no new layout: the slice's sign-off must run again with the top's mended RTL,
since its power comes from the top's workload bench. It takes about an hour and was not run in this session.

The port skew failure belongs to the first round. Its port-register step moved 129 of the 163 port registers
further than 45 ps from the mean; the other 34, all in the output queue, found no leaf within 30 um nearer the
mean (FLW-0979), and sign-off now finds exactly 34 over its bound of 47.2 ps, the furthest
``u_out_queue/prefetch0[130]`` 59.1 ps early. The output queue's whole branch of the tree arrives about 55 ps
ahead of the mean after routing, so moving registers one by one to other leaves is a poor mend: it gave the
scan-input hold misses above, and left the rest. A delay on the output queue's branch itself, at the tree stage
or in a further ECO round, is the next step; a round here with its full route (70 minutes) and the whole
sign-off (about an hour) did not fit in the session, so it was not run.

.. table:: own checks on the second round's database

   ==========================================  ======  =======================================================
   check                                       result  figure
   ==========================================  ======  =======================================================
   ``scripts/flat_sta.sh``, func, mbist,       pass    no violation; setup +1.8 ps at SS (inside the slices),
   shift at SS and FF                                  hold +8.4 ps at SS and +5.7 ps at FF
   ``scripts/scan_shift.sh``                   pass    40 chains, 3,918 shift cycles; top chains 477 to 482
   ``scripts/gl_mbist.sh``, TAP, fault, port   pass    39 of 39 memories in 10,530 and 10,350 cycles; the
                                                       faulty ``u_slice2.u_line_t1`` alone fails
   ``scripts/check_floorplan.py``              pass    22 of 22; SLVT 0.4% of the top's cells
   ``scripts/check_gates.py``                  fail    6 of 7: enable depth of five gates, 3 or 4 levels (as
                                                       in s1); fanout 64 flip-flops at most
   ==========================================  ======  =======================================================

``scripts/check_gates.py`` now counts flip-flops against the specification's 64 and lists the latches behind
a gate apart: on s2 ``u_fill_dist/gen_slice_gate[1]`` drives its 64 flip-flops and ``scan_tail_3``, the
lockup latch at chain 3's tail, which takes the clock of the chain's last flop. Before the change the check
failed on that gate with 65; with ``--max-flops 63`` it fails again on five gates of 64. The MBIST load's
power and IR (``signoff/fsu_top_mbist.toml``) were not run on this database.
