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
   s5     s4b's routed slice, ECO again: incremental global route, memory clock        ECO, GDS, views; 159 new nets
          buffers routed and extracted before the repairs                              without wires (sign-off lvs)
   s5b    s5 with every new net made inside the global router's window                 ECO, GDS, views; whole sign-off:
                                                                                      patches lost, 17,167 enclosures
   s5c    s5b with every net routed again in detail on the kept guides                 see below
   t8     top from synthesis on the s4b views, new stitching, buffers along the        ECO on the s5b views, GDS merged
          spine, ECO with a shift session                                              with s5c; whole sign-off below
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

Both routes of s5 ended with no violation in the router's own count and no rerouting round, but sign-off
found 159 nets open (``lvs`` and ``parasitics``): every net that the ECO had made (``scan_tail_*_q``,
``memory_clock_*`` and part of ``eco_hold_net_*``) had no wire. The global router's incremental window takes up
only the nets that exist when it opens, and the window had been opened after the edits, so those nets got no
guide and the detailed router passed them over without a word. s5b opens the window before any net is made,
does the setup sizing (the only resizer step, which times changed nets on global routes while the window is
open) before that, and stops if any net with two or more pins has no wire (``FLW-0994``).

s5b's whole sign-off then failed ``drc``, ``routing`` and ``lvs``: 17,167 via enclosures on M2, 5,356 corner
spacings on M2 to M5 and 4 M2 shapes missing from the GDS, none of which s4b had. The detailed router keeps
the wires that it finds on a net that still has guides, but drops their patches: s4b's DEF held 114,075 patch
rectangles, s5b's none. ``eco_route.tcl`` now takes every wire away after the incremental global route, so
that the whole level is routed again in detail on the kept guides (the way ``signoff help closing`` gives for an
ECO that stops on DRT-1231), and s5c was run with that.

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

Top port hold
-------------

Sign-off's worst hold path in t7 ran from ``fill_data[24]`` to ``u_fill_dist/entry1_data[24]`` at FF (-21.2 ps).
The port budget is referred to the register whose clock arrival is nearest the mean (``at_mean_arrival``),
which sign-off picked on the extracted tree as ``u_out_queue/feat_data[9]`` (282.8 ps). The capturing register
sits on a leaf 77 ps later (360.1 ps), so the path needs that much delay beyond the hold time. The top's ECO had
repaired hold against the database's copy of the SDC, whose reference (``u_sample_queue/head1[42]``) was picked
on the tree's estimated wires at clock tree synthesis, and it listed at most 200 endpoints. The ECO now reads
the flow SDC again after the extracted wires, so that the reference is picked as sign-off picks it, and puts
hold buffers in front of every endpoint short of the margin in up to three passes.

Shift hold
----------

The shift SDC's hold exception on the crossings between the register port's tree and the core's was made
only when the netlist had scan flops, so the constraint read differently for different netlists. It is gone.
A session of its own (``top_eco_shift.tcl``) now reads the shift SDC alone with the fast corner and puts hold
buffers in front of every endpoint short of the margin, before the functional ECO; a repaired path holds in
the capture cycle as well as in shift. With both corners loaded the same session read these paths 80 ps too
pessimistic (-142.2 ps at ``u_regs/u_core_req_sync/meta``), because the generated clock at the mux took the
slow corner's latency; with the fast corner alone it read -47.2 ps on t7's routed database, against sign-off's
-58.7 ps on t7's ECO database.

On t8 the session read -186.8 ps at ``u_regs/u_snap_req_sync/meta`` and left 66 endpoints of the register
port's tree short after eight passes of buffers (-112.3 ps). The cause is in the scan clock, not in the data
paths. The tree builder's delay chain ahead of the clock mux stands at the mouth of the channel on the die's
south edge, and its last net (``delaynet_5_clk``, the net of t7's LVS short) runs from there (173.7, 0.8 um) to
the east strip (344.3, 40.0 um), across slice 1. Its buffer ``wire4818`` took 246.2 ps at FF, so the register
port's flip-flops are clocked about 190 ps after the core's in shift:

.. code-block:: text

    16.5  186.0 ^ delaybuf_5_clk/Y (BUFx24_ASAP7_75t_L)
   246.2  432.2 ^ wire4818/Y (BUFx12f_ASAP7_75t_SL)
    21.6  453.8 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)
    17.0  486.4 ^ u_clock_mux/u_cell/Y (AO22x2_ASAP7_75t_L)
   ...
   -186.8   slack (VIOLATED)

The balance in ``cts_post.tcl`` had measured that net on its straight length. A trial clock tree on t8's
placement with the net buffered along the spine first (16 buffers) found the register port's tree 605 ps late,
more than the 19 delay buffers ahead of the mux could take back (122.5 ps left with all removed), so buffering
the net is not enough: the mux needs its ``clk`` input from a branch of the tree in the east strip, or the clock
pins beside it. That change was not made in this pass.

Scan and register port nets over the slices
-------------------------------------------

t7's 14 slew misses sat on buffer chains that repair had laid along the straight path between the east strip
and the channel between the slice columns, such as ``wire4808`` in the strip (345.6, 26.5 um) driving
``wire9010`` at the channel's mouth on the die's south edge (172.5, 0.5 um) over slice 1, where the top has
vertical M7 alone. The router took these nets round through the spine, several hundred micrometres, and the
edge reached 662 ps. ``top_corridors.tcl`` now runs before global routing: every connection whose two L-shaped
paths both cross a slice is cut from its net and driven through BUFx4 buffers every 60 um along the path that
the top can route (up or down its own channel to a lane 4 um inside the spine, along the spine, into the other
end's channel). The buffers are kept from later repair.

.. code-block:: text

   [INFO FLW-0940] 14 connections cross a slice: 85 buffers along the spine

Router faults at the top
------------------------

t7's router kept one M6 spacing fault at the keep-out's west edge (134.0, 180.4 um): the obstruction's edges
lay wherever the keep-out's size put them, between tracks. Each layer's obstruction now ends half a pitch
outside its own tracks and its neighbours' (``top_macros.tcl``).

t8's first detailed route stopped at once (DRT-0155): the global router, whose range reaches M8 with no
capacity there (``top_fastroute.tcl``), had put short M8 guides on ``reg_wdata[5]`` and ``reg_wdata[9]``, whose
pins are on M7 at the die's edge. ``top_detail_route.tcl`` now moves any guide above M7 down to M7 (2 in t8).
The detailed route then ended with no violation (33 after the fourth iteration, 0 after the last).

t8's finish step was first called through the flow's own make rules, which judge by date: because a
configuration file had changed since, they ran floorplan, placement and clock tree synthesis again before it
was stopped. The routed database (``5_route.odb``) is the one from the global route above; the floorplan,
placement and clock tree databases in t8's folder are the rerun ones, and the finish step was then run alone.

MBIST load at the top
---------------------

``signoff/fsu_top_mbist.toml`` runs the top with the MBIST run as its workload, but each slice copy counts
with the power of the slice's whole run, which is the sustained workload's (59.7 mW in s4b against 51.8 mW
in the slice's own MBIST run). Both of the top's loads therefore read the same slice power, and the top's
MBIST power and IR figures are an upper bound. With the slice's ``[[macro]]`` pointed at the slice's MBIST
run (``report``, a trial on t7 in ``build/signoff-runs/top-mbist-power-test``) the slices counted with no
power at all and the top read 28.2 mW, its own cells and memories alone, so that setting was not kept. The
top under MBIST is then about 28.2 + 4 x 51.8 = 235.4 mW, a sum of two runs' figures rather than one run's.
Every power and IR figure rests on the memories' full-rate estimates and is an estimate.

Whole sign-off of s5c and t8
----------------------------

``signoff run`` on both levels (slice first; the top's run started before the slice's had ended, so its
``levels`` check found no judged slice run), then the project's own checks on the same databases.

.. code-block:: text

   SIGNOFF FAIL fsu_slice (not signed off): 26 passed; failed: routing, drc, lvs
   SIGNOFF FAIL fsu_top (not signed off): 18 passed; failed: crossings, macros, grid, routing, ir, drc,
     clocks, record; open: lvs, slack, electrical, levels
   GL MBIST PASS tap: all 39 memories pass, 10530 cycles from start to done (limit 20000)
   GL MBIST PASS tap: memory 25 (gl_mbist_tb.dut.u_slice2.u_line_t1.u_macro) alone fails, as expected
   GL MBIST PASS reg: all 39 memories pass, 10350 cycles from start to done (limit 20000)
   SCAN SHIFT PASS: 40 chains, 3903 shift cycles

The top's ``crossings`` and ``macros`` failed only because their pending rows had nothing left to cover,
so both are closed. The top's first run was killed by the kernel for memory while the slice's run, flat
timing and the scan shift ran beside it, and was run again.

.. table::

   ======================  ==========================================  ==========================================
   item                    before (s4b, t7)                            after (s5c, t8)
   ======================  ==========================================  ==========================================
   slice hold, FF          -1.96 ps, 5 memory address pins             +8.0 ps (setup +3.5 ps)
   top port hold, FF       -21.2 ps, 112 input endpoints               func and mbist pass
   top shift hold, FF      -58.7 ps (exception since)                  -109.7 ps, 66 register port endpoints
   top slew                662 ps, strip scan signal nets              857 ps, scan clock nets over slice 1
   crossings               chains end on reg_clk, two first stages     pass
   macros                  s2 slice LEF in the top                     pass
   top LVS                 short of delaynet_5_clk                     no short; 8 M2 shapes missing from GDS
   router's own count      56 (slice), 1 (top)                         0, 0
   sign-off deck           pass                                        18,609 (slice), patches lost
   ======================  ==========================================  ==========================================

Other figures of these runs: the top's ``grid`` and ``ir`` failed on the 85 corridor buffers, whose supply
pins ``top_corridors.tcl`` left unconnected (no ``global_connect`` after placing them); the top's port skew
was 57.3 ps against 47.2 ps on 14 port registers; flat timing (``scripts/flat_sta.sh`` on s5c and t8) marked
no violation in any mode and corner, which disagrees with the top's own shift hold and was not explained.
The last ECO change (the database written before the last extraction) was not run on either level, and
release 1.0 was not built. ``runs/signoff.csv`` still holds the figures recorded from s4b and t7.
