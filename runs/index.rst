Runs
====

Each row is one run that decided something; its record is beside this file. Slack is at the slow
corner in ps, with placement parasitics and ideal clocks unless the row says otherwise.

.. table::

   ==========================  ===============  ========  ========  ======  ========  ========  ======  ===============================
   run                         stage reached    WNS       TNS       hold    overflow  DRC deck  router  area
   ==========================  ===============  ========  ========  ======  ========  ========  ======  ===============================
   slice, LANES 4 (sizing)     placement        -0.55     -1.3      -15.0   not run   --        --      188 x 183 um, 54.5%, 99,036 cells
   slice, LANES 2              placement        -3.43     -12.8     -14.9   0         --        --      166.5 x 161.7 um, 53.1%, 66,086 cells
   top, with LANES 2 slices    placement        +52.1     0         -15.2   0         --        --      373.1 x 373.7 um, 19,004 own cells
   slice, hold margin 20 ps    clock tree       -0.65     --        +18.5   --        --        --      10,827 hold buffers
   slice, hold margin 10 ps    GDS              +16.6     0         -2.3    0         0         --      55.7%, 72,245 cells (sign-off)
   slice, after its ECO        GDS              +14.6     0         +1.8    0         0         --      55.8%, 72,319 cells (sign-off)
   top, first pins             global route     --        --        --      0         --        --      router found no access to 439 west and east pins
   top, pins along the layer   GDS              --        --        -10.2   0         1         --      edge-row cells without ground
   top, after its ECO          GDS              +0.7      0         -4.8    0         1         --      23,900 own cells (sign-off)
   top, pins along the slices  global route     --        --        --      ~1,300    --        --      t3 to t5 (closure.rst)
   top, pins below the strip   global route     --        --        --      0         --        --      t6 (third_pass.rst)
   slice, outline held (s4b)   GDS, ECO         +3.9      0         -2.0    0         0         56      55.9%, 72,743 cells (sign-off)
   top on s4b (t7)             GDS, ECO         +33.8     0         -21.2   0         0         1       25,465 own cells (sign-off)
   slice rtl proof (e1 to e4)  synthesis        --        --        --      --        --        --      e1 65,926, e3 58,508, e4 66,229 cells (synthesized)
   t7 read for integration     GDS, ECO         --        --        --      --        --        --      clk insertion 362.7 to 535.6 ps (SS)
   flow stamps, fake results   stage graph      --        --        --      --        --        --      47 of 47 checks pass, 0 on the date-based flow.mk
   hand-off of s4b and t7      hand-off views   --        --        --      --        --        --      50 of 50 folder checks, 40 chains traced
   MBIST, s4b and t7 netlists  simulation       --        --        --      --        --        --      39 of 39 pass, 10,530 cycles
   bench, memory faults        RTL bench        --        --        --      --        --        --      bench_faults.rst
   slice ECO again (s5c)       GDS, ECO         +3.5      0         +8.0    0         18,609    0       patches lost; drc, routing, lvs fail (sign-off)
   top on s4b/s5b views (t8)   GDS, ECO         -27.2     --        -109.7  0         lost      0       func and mbist pass, shift fails; deck has the lost patches (sign-off)
   slice ECO, patches kept     GDS, ECO         +3.5      0         +8.0    0         0         0       SIGNOFF PASS (s5d, sign-off)
   top from the tree (t9)      GDS, ECO         -62.6     --        -9.4    0         0         0       loops at scan_out[0:1], select net slew (sign-off)
   top from GRT (t10)          GDS, ECO         +3.1      0         +3.8    0         0         0       only electrical fails: 10 pins to 350 ps slew after the ECO's routing (sign-off)
   t10's ECO with slew (t10b)  GDS, ECO         +1.4      0         +5.8    0         0         0       SIGNOFF PASS (t10b, sign-off)
   top from synthesis (t11)    GDS, ECO         +21.9     0         -7.2    0         not run   0       port registers moved at the tree; hold at FF on 2 endpoints (sign-off, no deck)
   t11's ECO again (t11b)      GDS, ECO         +25.1     0         +2.3    0         not run   0       23 of 23 classes run pass (sign-off, no deck)
   release 1.0 rebuilt (r10)   GDS, ECO         +3.5      0         +8.0    0         0         --      slice SIGNOFF PASS, 59.7 mW (baseline of release 1.1)
   gated slice, first tree     clock tree       -54.4     --        +10.0   --        --        --      g2: 3,772 hold cells; gate groups 258 to 339 ps
   gated slice, balanced (g4)  clock tree       -34.9     --        +9.3    --        --        --      g4: 4,057 hold cells; groups mostly -10 to +20 ps of the mean
   g4 routed                   detailed route   -34.4     -2.2      +10.0   0         --        0       51.2 mW (power check only; no ECO)
   one level under gates (f1)  global route     -36.9     --        --      0         --        --      3,496 hold cells
   f6, gates delayed           global route     -11.5     --        --      0         --        --      2,048 hold cells
   f6 routed, before its ECO   GDS              +6.6      --        -4.1    0         0         0       only hold, scan_out buffers, clock slew fail (sign-off)
   f6 after its ECO            GDS, ECO         +4.6      0         +7.5    0         --        0       47.5 mW; clock slew at TT fails (sign-off in part)
   committed tree stage (f7)   global route     -2.4      --        --      0         --        --      2,226 hold cells; TT clock slew 38.7 ps (placement)
   gated top on g4 (x1, x2)    global route     --        --        -130.4  0         --        --      register tree round the slices; stopped
   f7 after its ECO            GDS, ECO         +10.8     0         +6.0    0         0         0       47.8 mW; 27 pass, clock slew 60.18 ps at TT fails (sign-off)
   gated top on g4 (x3)        GDS, ECO         -44.6     --        -9.7    0         --        0       clock path step; 397 port registers over 47 ps from the mean
   f8, leaves of 16            GDS, ECO         +11.0     0         +5.9    0         0         0       slice SIGNOFF PASS, 48.3 mW; 2,921 hold cells; clock slew 27.2 ps at TT (sign-off)
   gated top on g4 (y5)        ECO (no GDS)     +3.5      --        +1.8    0         --        0       subtree balance; port registers within 35.6 ps; flow's figures
   repaired RTL, slice (s1)    global route     -44.5     -532.3    --      0         --        --      4,531 hold cells; worst at u_combine high_q[71]
   s1 routed, ECO's start      detailed route   -13.5     --        -11.5   0         --        0       133 min route; flow's extraction
   s1 after its ECO            ECO route        -9.4      --        -3.0    0         --        0       flow's extraction; 200 hold buffers, 139 resized
   top on s1's slice (s2)      GDS, ECO         +10.3     --        -24.5   0         not run   0       line order mend, slice pin buffers; slack fails (sign-off, 3 checks)
   ==========================  ===============  ========  ========  ======  ========  ========  ======  ===============================

Slack in the rows marked sign-off is ``signoff run`` at SS (setup) and FF (hold) in func, with extracted
parasitics and propagated clocks. "DRC deck" counts the violations of sign-off's ``drc`` check, "router" those
that the detailed router's own report lists at the end of the level's last routing step ("--" where it was not
recorded).

Records:

* ``sizing.rst``: first synthesis and the choice of ``LANES``
* ``placement.rst``: both levels placed at 943 ps
* ``clock_tree.rst``: the slice's tree, hold margin and routing
* ``eco.rst``: the slice's ECO
* ``signoff.rst``: the whole sign-off of both levels, the top, flat timing and the scan shift
* ``own_checks.rst``: the project's own checks and their failures on bad inputs
* ``closure.rst``: the second pass, causes of the open items, the fixes and their partial runs
* ``third_pass.rst``: the outline held, the top pins moved, the ECO routing rounds and the whole sign-off of s4b and t7
* ``fourth_pass.rst``: the open items of the third pass at their causes, s5b and t8 and their whole sign-off
* ``fifth_pass.rst``: patches kept, the scan clock, corridor buffers and port skew; s5d signed off, t9's whole sign-off
* ``sixth_pass.rst``: t9's faults at their causes (corridor port names, constant nets, the shift session's slack, port buffers, slew after the ECO); t10 and t10b
* ``seventh_pass.rst``: the ECO's clock arrival measure aligned with sign-off's, port registers moved at the clock tree stage; t11, t11b and the release run
* ``eighth_pass.rst``: clock gating for release 1.1: release 1.0's power by part and unit, the gated RTL and its checks, the tree through the gates, hold cells by cause
* ``ninth_pass.rst``: one buffer level under each gate, memories ahead at the fast corner, gates delayed for setup; f6 routed with its ECO and signed off in part; the slice's mutants on the final RTL; the gated top's tree at global route
* ``tenth_pass.rst``: f7 routed, through its ECO and the whole sign-off; the ECO's clock slew step (f7e2); the top's clock kept off paths round the slices (x3) and its ECO on g4's views
* ``eleventh_pass.rst``: slice leaves of 16 (f8) signed off with SIGNOFF PASS; the top's ungated tree balanced at its subtrees (y1 to y5 on g4's views, r12 on f8's)
* ``arbiter_bench.rst``: the arbiter alone at four and two lanes, the eight-cycle fill wait reached with four lanes
* ``gather_bench.rst``: the gather alone at four and two lanes, slice mutant 108 caught through a hold between two slots
* ``thirteenth_pass.rst``: the top laid out again from synthesis with the line order mend (s2): the slice's own file list, a buffer at each slice clock pin, the ECO's long-wire split and hold buffers up the short path; three sign-off checks and part of flat timing
* ``fourteenth_pass.rst``: the top's second ECO round on s2 (eco2), with hold margins from flat timing; the whole sign-off fails on port skew alone in the output queue; flat timing, scan shift and gate-level MBIST pass
* ``fifteenth_pass.rst``: the slice rebuilt from an empty cache at s1's thread counts, its figures against s1's; the slice's RTL checks on the current RTL; the top's second round's port leaf delay and its probes on the slice
* ``sixteenth_pass.rst``: the top's hold misses in scan shift on the rebuild of ``ee575d0`` (issue 42), their cause in the second ECO round, the mend and its probe; three rebuilds from an empty cache with the mend, none finished, and their stage times
* ``line_order_bench.rst``: the line order bench at four lanes, failing before the mend and passing after it
* ``twelfth_pass.rst``: the repaired RTL's checks and its layout from synthesis (s1); s1's sign-off after its first ECO round, and a second round that met slack and the electrical limits; the slice's whole sign-off (SIGNOFF PASS); the top's hold at global route (the slices' routing margins and long tree connections); the top's route, ECO and sign-off (SIGNOFF FAIL on one slew), flat timing, scan shift and gate-level MBIST on s1
* ``repair_bench.rst``: the register port, MBIST reader, power-up, Test-Logic-Reset and swap decode cases, before and after the repair
* ``equivalence.rst``: the slice's 22 ``rtl`` points left to random simulation, their cause and the change that proves them
* ``integration_figures.rst``: pins, clock insertion at each corner and chain domains read from t7 and s4b
* ``staleness.rst``: stages judged due by the content of their inputs, checked on fake results
* ``handoff.rst``: the hand-off views of s4b and t7, the chain list and their checks
* ``gl_mbist.rst``: MBIST of the final netlists through the TAP and the register port
* ``bench_faults.rst``: the memory models' further fault kinds, the same-cycle register events and the rounding case

``signoff.csv`` holds the figures that ``signoff run --record`` wrote.

Bench and mutants
-----------------

``signoff run signoff/fsu_top.toml --only lock,design,bench,coverage,mutants`` (CI): all twelve runs pass,
with ``throughput_pct`` 86.4, ``latency_cycles`` 23 and ``mbist_cycles`` 10,330. Coverage is 100% of
lines and 100% of branches at both levels, with one exclusion in ``fsu_arbiter`` (a slice never receives
a reserved fill command, because the top's fill distribution drops it). Mutants: 28 of 30 over all
modules and 20 of 20 in control logic. The two survivors cannot be seen at the ports:

* ``fsu_lerp_plane.sv:99``, bit 2 of a partial sum stuck at 0: it reaches only bits that the shift by 8
  drops, and no carry leaves them, so the mutant is equivalent (shown on a hand-mutated copy; the
  tool's prover ran out of time).
* ``fsu_mbist_engine.sv:90``, the top engine's done 3 cycles early: a run ends only when every engine is
  done, and the slices' engines finish at least 3 cycles after the top's, when its results are final.

A second draw (``--seed 2``) gave 28 of 30 and 19 of 20 after three more tests. Its two survivors in the
MBIST engine (``fsu_mbist_engine.sv:71`` and ``:39``) still survive the models' further fault kinds, for
the reasons given in ``bench_faults.rst``, which also covers the same-cycle register events and the
rounding case.
