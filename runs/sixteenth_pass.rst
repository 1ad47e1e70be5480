Sixteenth pass: hold in scan shift after the top's second ECO round
===================================================================

``make signoff`` on a clean checkout of commit ``ee575d0``, run on two machines and reported in issue 42,
failed at the top on four items, and on nothing else, since ``signoff/pending`` was empty:

.. table:: the top's failing items on the rebuild of ``ee575d0`` (issue 42)

   ============================  ============  ============================================================  ====================
   item                          worst (ps)    worst path                                                    endpoints, total
   ============================  ============  ============================================================  ====================
   ``slack:hold/shift/SS``       -12.3         ``u_regs/core_ack`` to ``u_regs/u_core_ack_sync/meta``        3 of 8,766, 29.8 ps
   ``slack:hold/shift/TT``       -14.2         ``u_regs/core_rdata[10]`` to ``u_regs/reg_rdata[10]``         10, 53.2 ps
   ``slack:hold/shift/FF``       -20.5         the same                                                      17, 164.5 ps
   ``record:hold_slack_ns``      -20.5         against 6.8 ps recorded from run s2 (within 18.9 ps)          --
   ============================  ============  ============================================================  ====================

Each worst path starts at a core flop of ``fsu_regs`` and ends at a register-port flop: a synchronizer
crossing or a register port read of the core. In scan shift both trees come from ``clk`` (the register port's
behind the scan clock mux), so ``constraints/fsu_top.shift.sdc`` times their hold as inside one clock.

Cause
-----

Two faults of the top's second ECO round, read from its scripts and shown on a probe (below):

* No hold repair under the shift constraints followed the round's edits. Hold on these crossings was repaired
  only by the first round's shift session (``flow/scripts/top_eco_shift.tcl``). The second round
  (``flow/scripts/top_eco2.tcl``) then delayed clock leaves, added hold buffers and routed every net again
  under the flow SDC alone, where the crossings between ``clk`` and ``reg_clk`` are false paths for hold
  (``constraints/fsu_top.ports.sdc``).
* The round's port leaf delay step (``flow/scripts/port_leaf_delay.tcl``), new since run s2, took the register
  port's flops for port registers of ``clk``. The timer reaches them from ``clk`` through the scan clock mux,
  so ``all_registers -clock clk`` in the slow-corner arrival session lists them, with their ``reg_clk``
  arrival, about 500 ps ahead of the mean. Every leaf of the register port's tree with a port register on it
  then took a delay cell in each pass, which in shift moves the capture clock of the core-to-port crossings
  later.

Mend (commit ``86cb0dc``)
-------------------------

* The second round now runs in three sessions, as the first does: the edit session (``top_eco2.tcl``: flat
  timing margins, port leaf delay, hold buffers, legalization, global routes of the new nets; it writes
  ``6_eco2_edit.odb`` with its net list and the list of released ``dont_touch`` cells); the shift session on
  that database with the fast corner alone (``top_eco_shift.tcl``, given ``FSU_SHIFT_DB``, ``FSU_SHIFT_OUT``
  and ``FSU_SHIFT_PREFIX``; margin ``FSU_ECO_HOLD_MARGIN`` = 8 ps, each buffer paid for by functional setup
  slack); and the route session (``flow/scripts/top_eco2_route.tcl``), which routes both sessions' nets with
  the whole level on its guides and writes the ``eco2`` variant's ``6_1_fill`` stage. The functional and
  MBIST constraints time a subset of the flow SDC's paths (scan mode off, the collar select and ``scan_en``
  held), which the edit session repairs; shift, the only mode whose clocks differ, is repaired after the last
  edit.
* ``delay_early_port_leaves`` leaves out the registers of ``FSU_SCAN_CLOCK_TREE`` (``reg_clk``), and says how
  many (``FLW-1154``). The mean clock arrival that it reads is unchanged.

Probe of the mend
-----------------

The top was built outside the flow (``/var/cache``, not committed) from the slice's placed database
(``3_place``) of this pass's slice rebuild, whose views were written one corner a session with
``flow/scripts/slice_views.tcl``: synthesis, floorplan, placement, the tree with hold repair off
(``HOLD_SLACK_MARGIN`` = -10000, since the placed slice's views read hold at slice inputs up to 5 ns short)
and global route without repair. Its global route stood in for the first round's database, with a SPEF that
annotates no wire, so every net is timed without wire, and no flat timing lists. The round ran with its
settings but a port target of 10 ps (38 in the flow), to give the step work, and functional hold repair off
(margin -10000). Hold in shift was read at each corner with the shift SDC alone, ``scan_en`` free, on the
fast or slow corner alone, as the shift session reads it (slack in ps):

.. table:: hold in shift across the two trees on the probe

   ===============================================  ==========================  ==========================
   database                                         ``clk`` to port, FF / SS    port to ``clk``, FF / SS
   ===============================================  ==========================  ==========================
   before the round                                 +6.5 / +24.2                -19.9 / -25.6
   edit session, as at ``ee575d0``                  -26.3 / -35.8               -37.9 / -47.6
   edit session, register port left out             +6.5 / +24.2                -37.5 / -47.0
   shift session after the first edit               +11.3 / +36.4 (TT +22.6)    +8.9 / +43.9 (TT +23.9)
   ===============================================  ==========================  ==========================

The ``clk`` to port worst endpoint is ``u_regs/u_core_ack_sync/meta``, one of the endpoints of issue 42, in
every row but the last at SS, where after the shift session it is ``u_regs/u_mbist_ack_sync/meta``; the port
to ``clk`` one after the edits is ``u_mbist_ctrl/u_reg_snap_ack_sync/meta``, a ``clk`` flop on a leaf that the
10 ps target delayed. As at ``ee575d0``, the edit session delayed leaves of the register port's tree
(``clkbuf_4_0__f_reg_domain_clk`` and ``clkbuf_4_2__f_reg_domain_clk`` about 20 ps in the first pass); with
them left out, 79 port registers of ``reg_clk`` were set aside and the crossings from ``clk`` kept their
slack, while those into ``clk`` still lost some to delayed ``clk`` leaves, which the shift session then
repaired. The clock mux's inputs arrived at the same time in every database.

The shift session on the probe added 10,029 buffers in its eight passes, since the probe's database had no
hold repair at all (2,396 shift endpoints under 8 ps at FF before the round), and 314 endpoints elsewhere
were still short at its pass limit; those figures say nothing of the flow, where the first round leaves
shift hold met.

The probe's route session (``top_eco2_route.tcl`` on the shift session's database, 6 threads) read both
lists (315 and 12,332 nets, 12,647 nets changed) and was still in detailed routing, at 288 violations after
several iterations, when the session's time ran out; it was stopped unfinished, and its result was lost with
the cache. The route session has therefore not run to its end on any top before the rebuild below.

The arrival list of the slow-corner session holds the register port's 138 flops among its 3,856 registers,
which puts its mean about 19 ps below that of the ``clk`` flops alone on the probe (812.0 against about
831 ps). The port leaf delay steps against that mean; whether sign-off's mean counts them was not read. It
is listed here as a weakness of the step, not mended in this pass.

``python3 scripts/check_staleness.py`` with two new cases (the shift session, run by both rounds, and the
route session): 72 of 73 checks pass; the typical Liberty case fails as before (runs/staleness.rst). On a
clean clone of commit ``86cb0dc``, run beside the third rebuild below, it gave the same: 72 passed, the
typical Liberty case failed, in 6 min.

Clean rebuilds with the mend
----------------------------

Every session of this pass began on a machine whose ``build/`` cache was empty, so each rebuild started
from synthesis (``make -k signoff SIGNOFF_SLICE_FLAGS=--record SIGNOFF_TOP_FLAGS=--record`` on a clean
``build/`` linked to ``/var/cache``, at the commit named below). A session ends at eight hours and must land
within six, and a landing stops every run. None of the three rebuilds below reached the top's layout.

The flow repeats its results at a given thread count, and the figures below show that it also repeats them
from 8 to 14 threads. Slack is at SS in ps unless a row names another corner; s1 is the slice's record
(runs/twelfth_pass.rst). "--" marks a stage that the rebuild did not reach; "not read", a figure that was
not taken from the rebuild's log before the log was lost.

.. table:: the slice rebuilt with the flow of ``86cb0dc`` against s1

   ==============================================  ==============  ==============  ==============  ==============
   figure                                          s1              first rebuild   second rebuild  third rebuild
                                                                   (8 threads)     (14 threads)    (14 threads)
   ==============================================  ==============  ==============  ==============  ==============
   tree stage: setup, hold; hold buffers           -20.3, -7.8;    -20.31, -7.80;  -20.31, -7.80;  -20.31, -7.80;
                                                   3,078           3,078           3,078           3,078
   global route hold buffers                       1,453           1,453           1,453           1,453
   detailed route: violations at its end (its      0               0 (77 min)      0 (94 min)      0 (92 min)
   time)
   first ECO round start: setup, hold              -13.5, -11.5    -13.49, -11.52  -13.49, -11.52  -13.49, -11.52
   first round: cells resized, clocked later,      139, 1, 200     139, 1, 200     139, 1, 200     139, 1, 200
   hold buffers
   first round: nets rerouted, routed again on     745, 67,304     745, 67,304     745, 67,304     745, 67,304
   guides
   first round route: violations after its first   not read        not read        19,769, 2,575   19,769, 2,575
   and second passes
   first round end: setup, hold (flow extraction)  -9.4, -3.0      -9.44, -2.98    --              -9.44, -2.98
   second round: SLVT registers, slew buffers,     16, 1, 2, 2     16, 1, 2, 2     --              16, 1, 2, 2
   clocked later, hold buffers
   second round: nets changed, routed again;       10, 68,044;     10, 68,044;     --              10, 68,044;
   estimate before routing                         +3.9            +3.89                           +3.89
   ==============================================  ==============  ==============  ==============  ==============

* The first rebuild (commit ``86cb0dc``) ran through the slice's views (``slice-abstract``, 4 h 20 min from
  synthesis) and the top's netlist; the session then ended before the top was laid out, and its cache did
  not survive.
* The second (``86cb0dc``, ``NUM_CORES=14``) was in the third pass of its first ECO round's detailed route
  when the machine was restarted, 3 h 32 min after its start; its cache was lost with it.
* The third (``86cb0dc``, ``NUM_CORES=14``), started at the beginning of the next session, ran the stages in
  the times below, each from the end of the stage before (read from the stage stamps' times):

.. table:: stage times of the third rebuild, 14 threads

   ==========================================  ==========
   stage                                       time
   ==========================================  ==========
   synthesis (``slice-synth``, the top's       4 min
   netlist alongside)
   floorplan                                   2 min
   global placement, placement                 5, 5 min
   tree (``slice-cts``)                        17 min
   global route (``slice-grt``)                24 min
   detailed route (``slice-route``)            1 h 32 min
   fill and GDS (``slice-final``)              5 min
   first ECO round (``slice-eco``)             1 h 42 min
   ==========================================  ==========

The third rebuild repeated s1's slice figures through the end of the first ECO round, 4 h 15 min after its
start, and through the second round's edits. The second round's route was running when this record was
written, 4 h 35 min after the start, and the landing stops every run. The slice's views, the whole top, both
levels' sign-off and the project's own checks on final databases have not run with the flow of ``86cb0dc``,
so the current RTL is not signed off, and release 1.0 (``427b16b``) remains the only signed-off release.

By the stage times above and those of earlier records, a whole rebuild from an empty ``build/`` takes more
than ten hours on this machine: the slice 4 h 15 min through its first ECO round, then its second round
(1 h 41 min in s1, runs/twelfth_pass.rst) and its views; then the top, which needs the slice's views, whose
global and detailed routes took 13 min and 1 h 31 min, its first round's detailed route about 1 h 25 min
(8 threads, runs/twelfth_pass.rst) and its second round's 70 min (14 threads, runs/fourteenth_pass.rst),
besides its synthesis, placement, tree and the rounds' other sessions; then the top's sign-off, 57 min
(runs/twelfth_pass.rst; the slice's, 70 min, runs beside the top's layout). A session lasts eight hours and
lands within six, and ``build/`` began empty in every session of this pass, so the rebuild cannot reach
sign-off within one session from an empty cache: it needs a build cache that survives from one session to
the next, or a shorter flow.
