Fifteenth pass: the rebuild from an empty cache, and the port skew mend in the top's second round
=================================================================================================

The build cache that held runs s1 and s2 was not on this machine: ``build/`` began empty, so every stage of
both levels runs again from committed files (``make -f flow/flow.mk``), as the requirements' clean rebuild
does. The flow repeats its results exactly at a fixed thread count, so the slice was started at the thread
counts that made s1 (eight threads through its first ECO round; its second round ran on 14), and each
stage's figures are compared with s1's record (runs/twelfth_pass.rst). The top's second round gains a step
that delays the clock leaves of early port registers, the mend of run s2's port skew failure
(runs/fourteenth_pass.rst). Slack is at SS in ps unless a row names another corner.

Slice rebuild (``make -f flow/flow.mk slice-eco NUM_CORES=8``)
---------------------------------------------------------------

.. table:: the rebuilt slice against s1's record

   ====================================================  ==============  ==============
   figure                                                s1              rebuild
   ====================================================  ==============  ==============
   tree stage: setup, hold                               -20.3, -7.8     -20.31, -7.80
   tree stage hold buffers                               3,078           3,078
   global route: setup endpoints, last setup figure      88, -44.5       88, -45.3
   global route hold buffers                             1,453           1,453
   detailed route (8 threads), violations                133 min, 0      132 min, 0
   ECO start on the flow's extraction: setup, hold       -13.5, -11.5    -13.49, -11.52
   ECO: cells resized for setup, clocked later, hold     139, 1, 200     139, 1, 200
   buffers
   ECO: nets rerouted, nets routed again on guides       745, 67,304     745, 67,304
   ====================================================  ==============  ==============

The rebuild's global route figure is the setup repair's final line (-45.268 ps). s1's record gives -44.5
ps without naming the line it was read from, and no line of the rebuild's log reads -44.5; the repair's
endpoint count (88) and the hold buffer counts are equal, and every later figure in the table matches, so
the difference is taken to be where the figure was read, not a different run.
Both detailed routes shared the machine with a CI run on a clean clone (this one with ``.ci/run`` at
9d49a69, which passed 19 of 19 steps).

The first ECO round's full route was stopped at 20:18, 2 h 5 min into the round, so that the session could
land: its first three passes left 19,769, 2,575 and 1,833 violations (no figure of s1's passes is recorded
to compare). The cache keeps every slice stage through ``slice-final``; ``slice-eco`` starts again from them.

RTL checks of the slice's sign-off on the current RTL
-----------------------------------------------------

The slice's sign-off reads the top's RTL through its bench (the slice is tested where it stands in the top),
and its last PASS predates the top's line order mend, so its ``levels`` item at the top fails until the
slice's whole sign-off runs again. ``signoff run signoff/fsu_slice.toml --only lock,design,bench,coverage,mutants
-j 4`` (its own ``--out``) on the current RTL gave SIGNOFF PARTIAL with all five checks passed: throughput
86.4%, latency 23 cycles, MBIST 10,330 cycles; lines 100% (574) and branches 100% (201), with three of 310
points left out in ``fsu_arbiter`` as before; mutants 30 of 30 and control 18 of 20, the survivors 104 and
108 as in s1. This is not the whole run that ``levels`` asks for.

The port register step of the top's second round
-------------------------------------------------

In s2 the first round's port register step (``flow/scripts/port_registers.tcl``) moved 129 port registers one
by one to other leaves and found no nearer leaf for 34 in the output queue, which sign-off then read up to
59.1 ps early against its bound of 47.2 ps; the moves also broke hold at scan inputs against unmoved chain
neighbours. The second round (``flow/scripts/top_eco2.tcl``) now delays the early leaves themselves
(``flow/scripts/port_leaf_delay.tcl``):

* A session of the slow corner alone on the first round's database (``flow/scripts/top_eco_slack.tcl``, a new
  first step of the round's make recipe) lists every ``clk`` register's arrival as sign-off reads it (the mean
  of its late and early arrival) and sign-off's mean.
* The round groups the port registers by the cell that drives their clock net (a tree buffer, a gate's leaf
  buffer or a clock gate). A leaf whose earliest port register is more than ``FSU_ECO2_PORT_TARGET_PS`` (38)
  ahead of the mean gets a ``BUFx2`` in front of its clock input, one a pass for at most
  ``FSU_ECO2_PORT_PASSES`` (3) passes, while its latest port register stays within 38 ps after the step and
  every register on the leaf keeps ``FSU_ECO2_PORT_SETUP_KEEP`` (15 ps) of setup slack at its outputs.
* Each step is measured on estimated wires before and after the pass, and divided by the late derate (1.05)
  to give the change of the mean of late and early; the extraction is read again afterwards, and the extra
  hold margins from flat timing are taken before the step, so both timings see the delay alike. The hold
  passes and the full reroute follow as before.

The step was exercised outside the flow on the rebuilt slice's tree-stage database, with a target of 10 ps to
give it work (the slice's own port skew is not judged by this step): 208 port registers on 19 leaves, all 19
early; 32 delay cells in two passes, and every port register within 10 ps of the mean after them on the
estimate (furthest 8.7 ps). The first version read each step on the session's parasitics after the edit,
where the net above the leaf had lost its wire, and read first steps of -26 to +11 ps against 18.7 ps for
the second cell; it now reads both sides on estimated wires, which gave first steps of 3.6 to 24.1 ps and
second steps of 18.6 to 18.7 ps.

A second probe ran the step on the rebuilt slice's routed database (its base variant's ``6_final.odb``)
with the flow's extraction read, as the top's round runs it, and the same 10 ps target: 14 of 19 leaves
early, 19 cells in two passes; after the first pass five more leaves on the same nets above came out early,
since the delay cell's input loads the net above less than the leaf buffer did, and two leaves were left
because a further step would have taken their latest register past the target (``FLW-1147``); 7 of 208
port registers ended beyond 10 ps, the furthest 10.4 ps. Reading the extraction again after the step left
130 drivers unannotated against 111 before (the 19 new nets) and 4 in part (the nets above the delayed
leaves), so the hold passes time the new nets without wire, as they do the hold buffers' nets. The step
has not run on a routed top yet.

Open after this pass
--------------------

* The slice's first ECO round (eight threads), its second round (14 threads) and its views; each compared with
  s1's record, whose first round ended at setup -9.4 ps and hold -3.0 ps on the flow's extraction.
* The slice's whole sign-off on the current RTL (``levels``), and its MBIST load's power and IR.
* The top from synthesis on the slice's views at s2's thread counts (eight through the first ECO round, 14 in
  the second), its second round with the port leaf delay, the top's whole sign-off and its MBIST load.
* The project's own checks on the final databases: flat timing in every mode at SS and FF, the scan shift of
  all 40 chains, the gate-level MBIST from the TAP and the register port.
