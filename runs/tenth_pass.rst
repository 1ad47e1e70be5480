Tenth pass: the committed slice flow routed, the top's clock kept off paths round the slices (release 1.1, in progress)
=======================================================================================================================

The ninth pass left the gated slice f6 signed off in part, with its two failures (clock slew at TT behind wide
leaves, gates away from their flip-flops) fixed in the flow but not yet run through a tree stage, and the gated
top stopped at global route with hold misses of up to 130 ps. This pass routes the committed slice flow (f7) to
its final database and through sign-off, and finds and removes the cause of the top's misses. Slack is at SS in
ps unless a row names another corner, and hold cells are counted by name in each database.

Runs
----

.. table::

   ========  ==========================================================================  ==================================
   run       what                                                                        reached
   ========  ==========================================================================  ==================================
   f7        the committed slice flow on f6's placement                                  GDS, ECO, views, sign-off
   f7e2      f7's ECO again, with clock leaves upsized for slew (taken out again)        GDS, ECO, views, sign-off
   x3        the gated top on g4's slice views with the clock path step                  GDS, ECO (no GDS merge)
   r11       the gated top from synthesis on f7's views                                  global route (stopped)
   ========  ==========================================================================  ==================================

The committed slice flow (f7)
-----------------------------

f7's tree stage and global route are in the ninth pass record. Its detailed route took 67 minutes on 8
threads and ended with no violation. The routed database read setup +6.7 ps and hold -3.4 ps at the ECO's
start. The ECO buffered the 8 scan outputs, resized one cell for setup, put 200 hold buffers in front of the
endpoints short of its 12 ps margin and routed every net again on its guides, with no violation, ending at
setup +10.7 ps and hold +8.0 ps on the flow's extraction. Hold cells: 2,226 from the tree stage and global
route, 200 from the ECO, 2,426 in all (release 1.0: 4,929; the aim of at most half is 2,465).

The whole ``signoff run signoff/fsu_slice.toml --record`` on f7's ECO database passed 27 checks, among them
slack (setup +10.8 ps at SS, hold +6.0 ps at FF), electrical, drc, lvs, equiv, rtl, gatesim (24 of 24),
mutants (30 of 30, control 18 of 20), power and ir, and failed one:

::

    fail slew/func/TT 60.18 ps (at most 60), u_window/row_frac_q[116]$_DFF_P_/CLK; 3 of 8265 pins over

The three pins hang on ``gate_leaf_335``, a BUFx12 leaf of 24 of the window's fraction registers that lie within
14 by 14 um (65.3 ps at the slow corner on the routed wires). As a second attempt the slice ECO upsized a leaf
buffer whose register clock pins passed 60 ps at the slow corner, the only corner it loads, which reads about 8%
above TT. On f7's routed database it upsized ``gate_leaf_335`` and ``gate_leaf_183`` to BUFx16f (f7e2), and
``signoff run`` on f7e2 read 64.19 ps on 7 pins, still behind ``gate_leaf_335``. That run was stopped in
gatesim once every other check but mutants had ended, all of them passed except clocks. The cause is the leaf
net's wire, not its driver: at the slow corner the buffer's output edge is 24.1 ps, and the wire to
``u_window/row_frac_q[116]`` adds 16.7 ps of delay and takes the edge to 59.4 ps. The net has 61.8 um of wire,
15.8 um on M2, 28.7 um on M3 and 17.3 um on M4, for a box of 14 by 14 um. The upsizing was taken out of the ECO
again. The next attempt goes at the wire: smaller leaves where the registers are dense, or the leaf nets kept
off M2 and M3 apart from the pin access.

After three attempts at this limit (leaves cut by count in f6, 106 ps; cut by span in f7, 60.18 ps; the leaf
upsized in the ECO, 64.19 ps) the item is listed in ``signoff/pending`` with its best figure and cause. It is the slice's
only open item, and the slice is not signed off. ``runs/signoff.csv`` holds f7's figures from its ``--record``
run; the top's rows are still release 1.0's.

``runs/fsu_slice_gated_final.png`` is f7e2's final database, drawn by ``flow/scripts/layout_dump.tcl`` and
``scripts/flow_layout_png.py``.

The project's own checks on f7's and on f7e2's ECO database passed: ``scripts/check_floorplan.py`` (utilization 52.7%,
chains 1,032 to 1,033, SLVT 4.2%), ``scripts/check_gates.py`` (176 gates, 7,604 of 8,265 registers gated,
distance mean 0.7 um and largest 2.1 um) and ``scripts/scan_shift.sh`` (SCAN SHIFT PASS, 8 chains, 3,918
cycles).

The top's clock round the slices
--------------------------------

The slices block M2 to M6 and leave only vertical M7 above them, so a connection whose two L-shaped paths both
cross a slice is routed through the spine. ``flow/scripts/top_corridors.tcl`` buffers such connections for
signal nets, but clock nets were left to the tree builder, which places and sizes on the straight length. On
x2's tree database (ninth pass), read again in a scratch session, two clock connections were blocked:

* ``clkbuf_4_10__f_clk_regs`` had been legalized into the channel between the slice columns at (175, 91) and
  drove the long-wire buffer of the east strip's south leaves at (345, 91), 119 flip-flops behind it.
* The ``reg_clk`` port enters at the south edge between the slice columns (x = 168 um), and the tree builder's
  long-wire buffer for it stood in the east strip by the register port's clock mux, 198 um away across slice 1.
  At global route its input read 436 ps of slew.

``flow/scripts/top_clock_paths.tcl`` now runs first in the top's tree stage. A blocked connection from a clock
port gets a chain of BUFx12 every 60 um along the routable path (8 buffers for ``reg_clk``), and a tree buffer
with a blocked connection moves, root first, to the middle of the routable path from its driver to its loads'
centre where that leaves fewer blocked connections. The path procedures are shared with
``top_corridors.tcl`` in ``flow/scripts/top_slice_paths.tcl``. On x2's tree, global route with its parasitics
and no repair (the slew misses that remain are the east strip's leaf buffers, which global route's own
repair mends):

.. table::

   ==========================================  ==========  ==========
   x2's tree, global-route parasitics          as built    steps run
   ==========================================  ==========  ==========
   worst hold slack                            -130.4      -57.2
   worst setup slack                           -40.4       -39.3
   clock buffer inputs over 320 ps of slew     26          22
   the worst of them                           535.3       384.7
   ==========================================  ==========  ==========

x3 ran the top's tree stage and global route with the step, from x2's placement. The step moved one tree buffer
and put 8 buffers on ``reg_clk``; no clock connection was left blocked (``FLW-0947``). The tree stage ended at
setup +3.1 ps and hold +9.9 ps with 1,678 hold cells by name. Global route had no overflow; its repair started from
-56.0 ps of hold (x1: -109.8 ps, x2: -130.4 ps) and ended at setup +0.3 ps and hold +10.0 ps after 801 s, with
2,273 hold cells in all (release 1.0's top had 4,528 after its tree stage alone). The worst misses at its start were the return path's
registers (``u_return/ret_data``), which capture from the slices. In the scratch session on x2's tree their
branch, behind ``u_return``'s gate 1 and a delay buffer of the skew step, grew by about 43 ps between placement
and global-route parasitics.

x3 then routed in detail in 51 minutes on 6 threads with no violation, and went through the top's ECO (the
GDS merge left out, since the trial's slice folder holds only views). The ECO ended at setup -44.6 ps and
hold -9.7 ps on its own extraction. Its port register step found 397 registers more than 47 ps from the mean
clock arrival of ``clk`` (486.0 ps at SS), the fill distribution's ``entry1_data`` up to 69.7 ps early, with no
nearer leaf within 30 um; sign-off's port skew limit is 47.2 ps. The ungated registers' tree is balanced
against the gates' in the tree stage, but the mean that sign-off reads includes the gated registers behind
their delay buffers, and the port registers sit on the early side of it. That and the setup miss are the next
work on the top.

r11 started the top from synthesis on f7's views. Its tree stage moved two tree buffers and chained
``reg_clk`` as above, and ended at setup +4.4 ps and hold +10.0 ps with 1,526 hold cells by name. It was
stopped in global route's hold repair (781 endpoints short at its start) when f7's ECO had to run again, since
the ECO rewrites the views that the top reads.

One copy of the slice outline's procedures stays in ``flow/scripts/cts_post.tcl`` (the scan clock's path),
because that file is part of the slice's tree stage, and changing it would have rerun f7 from its tree.
