Fourth pass: the open items of the third pass at their causes
=============================================================

This pass took the items that ``third_pass.rst`` left in ``signoff/pending`` to their causes, in a new slice
ECO (s5) and a new top run (t8). Figures below name their run.

Runs
----

.. table::

   =====  ==========================================================================  ===================================
   run    what                                                                        reached
   =====  ==========================================================================  ===================================
   s5     s4b's routed slice, ECO again: incremental global route, memory clock        ECO, GDS, views; whole sign-off
          buffers routed and extracted before the repairs, extraction at the end
   t8     top from synthesis on the s4b views, new stitching, buffers along the        see below
          spine, ECO with a shift session, on the s5 views from the ECO on
   =====  ==========================================================================  ===================================

The slice's LEF from s5 is the same as s4b's, byte for byte apart from its header: its obstructions cover the
whole outline on every layer, and pins and outline did not change. Its Liberty views and insertion delays did
change (slow 232.9 to 227.9 ps, fast 160.6 to 156.4 ps), so t8's stages up to detailed route were built on
the s4b timing views and its ECO and sign-off read s5's. The flow's stage stamps (``staleness.rst``) judge
every top stage from synthesis on due after such a change, so a ``make`` on this build would run the top
again; t8 was run stage by stage outside ``make`` to save that time, and the release rebuild is still to come.

Slice ECO (s5)
--------------

The s4b ECO timed the memories' new clock buffer nets without parasitics, which hid about 12 ps of the
memories' capture clock: the ECO read hold at +10.7 ps, sign-off at -1.96 ps on five memory address pins.
The ECO now makes those buffers, routes and extracts them first, and repairs setup and hold only on the
extracted wires of that route (``slice_eco.tcl``). It extracts once more after the last route and reports
the slack it ends with.

s4b's ECO router had kept 56 shorts and spacing faults through three rounds of rerouting the nets named in
them, at the same places beside the new hold buffers. Its global route had been a new one for the whole
level, so the guides of untouched nets no longer matched their wires. The ECO's global route is now
incremental (``eco_route.tcl``): the window opens after the repairs, since the resizer times changed nets on
global routes while it is open, and the changed nets are connected again inside it so that the router takes
them up. New cells keep two free sites on each side.

.. code-block:: text

   [INFO FLW-0970] 8 scan outputs buffered
   [INFO FLW-0971] 9 memories given a clock buffer of their own
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 3.23
   worst slack min 1.59
   [INFO FLW-0976] 76 cells resized for setup
   [INFO FLW-0974] 200 hold buffers added
   [INFO FLW-0972] 608 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 3.46
   worst slack min 9.51

Both routes ended with no violation in the router's own count, with no rerouting round. The ECO took 46 minutes
on 8 threads, 17 of them in each detailed route.

Scan stitching
--------------

t7's chains 5 to 7 ended on ``reg_clk`` flip-flops read at ``scan_out``, because each chain put its larger tree
first. Two synchronizer first stages were the last flip-flop of their tree in a chain and so fed a lockup latch
as well as their second stage. ``scan_stitch.tcl`` now keeps each chain on ``clk`` at both ends, takes the
flip-flops of the other tree as one group at the place where the first of them comes in placement order, and
stitches each first stage straight ahead of its own second stage. t8's placement:

.. code-block:: text

   [INFO FLW-0924] scan chains: 3831 flops, lengths 477 478 478 478 480 480 482 478, longest 0.7% over the
   mean, 6 lockup latches between trees, 8 at tails, 10 synchronizer first stages ahead of their second stages

The ``[[crossing]]`` entry that covered ``scan_tail_3`` is removed.
