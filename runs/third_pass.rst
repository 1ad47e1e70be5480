Third pass: slice outline held, register names kept, top pins moved, ECO routing cleaned
=========================================================================================

This pass took the open items of ``closure.rst`` into new layouts of both levels. Figures below name their
run; the whole sign-off of the new layouts is recorded at the end.

Runs
----

.. table::

   =====  ==========================================================================  ===================================
   run    what                                                                        reached
   =====  ==========================================================================  ===================================
   t6     top on the s3 views, register port and scan pins below the east strip,       global route: no overflow
          pins moved off the straps after the grid
   s4     slice, synthesis with register arrays mapped word by word, outline held at  GDS, ECO (51 routing violations
          the specification's 166.536 x 161.730 um                                    left), views
   s4b    s4's ECO again, with the routing cleanup rounds and padded ECO cells         GDS, views; router's report 56;
                                                                                      whole sign-off below
   t7     top on the s2 views (same outline, pins and insertion delay as s4) through  GDS, ECO on the s4 views, GDS
          detailed route; finished and ECO on the s4 views, GDS merged with s4b's      merged with s4b; whole sign-off
   =====  ==========================================================================  ===================================

Shift constraints
-----------------

CI's early run of the top failed ``exceptions`` on the last landing: in the synthesized netlist the register
port's flip-flops have no scan path between them, so the shift SDC's hold exceptions on the crossings between
the two trees left no hold path inside ``reg_domain_clk`` (a blanket). With the scan clock balanced at the
mux (``cts_post.tcl``; t7: 12 of 18 delay buffers removed, -3.6 ps left at the slow corner) those crossings
need no exception, so the SDC now bounds them as in func and keeps their hold checks. The early run passes.

Top pins
--------

t3 to t5 failed global route with about 1,300 horizontal overflows over the south slices. The router's
guides (t5) show why: the register port and scan pins stood on M7 along the slices' south edge, and a pin's
port buffer in the spine lay one or two global-route cells east or west of the pin. Over a slice the top has
M7 alone, which is vertical, so every such step sideways overflowed; ``reg_wdata[23]`` ran 53 um north and
then 22 um east on M6 over the slice. Moving the pins off the M7 straps (t4, t5) could not help. The 155 pins
now lie on M5 and M7 in turn under the east strip, where every layer runs north, and
``top_pins_clear.tcl`` (after the grid) moves each pin whose track a strap of its layer crosses: 97 of 603 in
t6, 98 in t7. t6 and t7 ended global route with no overflow.

The die's south edge had a row in the channel and the east strip whose ground rail lay half outside the die
and took no via; the first passes moved its cells up in the ECO, which left two 18 nm pieces of that rail
(``signoff`` grid). The floorplan now makes no row on the die's edge (``top_macros.tcl``).

Slice
-----

``slice_outline.tcl`` still derives the outline from the netlist and reports it (s4: 166.644 x 161.460 um at
53%), but the specified outline is held (``SLICE_DIE_SIZE``) and the netlist must fit it within one point of
the planned utilization (s4: 52.93%). With the outline fixed, the synthesis hook that maps register arrays
word by word went in. s4's flow ended with setup +3.15 ps and hold +10.7 ps (the ECO's own report, both
corners on extracted wires), with 77 cells resized for setup and 200 hold buffers.

s4's ECO route ended with 51 violations, shorts and spacing faults on M2 around the new hold buffers and
on clock nets beside the rails; the s3 ECO of the last pass had ended with 357 and it was not seen then.
``eco_route.tcl`` now takes the signal nets named in the router's remaining violations off, routes them
again, up to three rounds, and says what is left; the ECO's new cells keep a free site on each side.

Three rounds of rerouting the 61 nets of those violations ended each time with the same 56 at the same
places (s4b), so the violations come from the placement around the new cells and the ECO's clock buffers,
not from the route. ``eco_route.tcl`` now routes the whole level again once when a round gains nothing;
that step has not yet run. Sign-off's own ``drc`` and ``routing`` checks passed on s4b's GDS and database
all the same (below), so either the router's report flags what the decks do not, or the decks miss it:
this is listed as a weakness, not settled.

t7 used the s2 views up to detailed routing (their insertion delay was 227.0 ps at SS against s4's 228.0)
and the s4 views from the flow's finish on. Its flow: global route with no overflow, detailed route with
one violation (the M6 spacing to the keep-out's blockage at 134.0, 180.4 um, which three rounds of
rerouting kept), 59 hold buffers in the ECO, 98 of 603 pins moved off the straps, 12 of 18 scan clock
delay buffers removed.

Whole sign-off
--------------

``signoff run signoff/fsu_slice.toml --record`` on s4b and then ``signoff run signoff/fsu_top.toml
--record`` on t7, every mode at SS, TT and FF, wrote ``signoff.csv``. The MBIST loads ran with ``--only
power,ir``. Both levels ran with the pending list of the last landing, so the checks whose rows had
nothing left to fail (slice ``ir`` and ``rtl``; top ``grid``, ``ir``, ``clocks`` and ``routing``) failed
only on "remove the row"; those rows are gone now.

Slice (s4b): 25 checks pass; ``slack`` fails, and ``rtl`` and ``ir`` only on their rows.

.. code-block:: text

   FAIL  slack        51 of 54 items passed
           fail hold/func/FF: -0.00196 ns (at least 0), u_bank_t1_odd/addr_q[7]$_DFF_P_/QN to
                u_bank_t1_odd/u_macro/addr_in[7]; 5 of 17134 endpoints miss, by 0.005916 ns in all
   FAIL  rtl          7 of 8 items passed
           fail pending/*: nothing fails under the pending row fsu_slice:rtl: remove the row
           note: not a full proof: 22 of 25790 compare points rest on 20000 random cycles
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row fsu_slice:ir: remove the row
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       15 of 15 items passed
   figures: setup_slack_ns=0.003919 hold_slack_ns=-0.00196 power_mw=59.692 cell_area_um2=9608.6
            ir_drop_pct=0.320 synth_cells=65917 die_area_um2=26934

The slice's worst hold path ends at a memory whose clock comes through the ECO's memory clock buffer
(``memory_clock_buffer_3``, 38 ps); the ECO judged it at +10.7 ps because that buffer's new nets have no
parasitics in its session, which read the routed SPEF. Next step: estimate the new nets' parasitics in the
ECO, or build the memories' buffers before routing.

Top (t7): 19 checks pass; ``crossings``, ``macros``, ``lvs`` and ``electrical`` fail, ``slack`` and
``levels`` are open under their rows.

.. code-block:: text

   OPEN  slack        56 of 63 items passed
           fail hold/func/FF: -0.021244 ns, fill_data[24] to u_fill_dist/entry1_data[24]$_DFFE_PP_/D;
                112 of 8618 endpoints miss
           fail hold/shift/FF: -0.058735 ns, u_regs/core_req$_SDFF_PN0_/QN to
                u_regs/u_core_req_sync/meta$_DFF_P_/D; 152 of 8703 endpoints miss
   FAIL  electrical   10 of 19 items passed
           fail slew/func/SS: 14 pins over; worst wire9010/A 0.6616 ns (at most 0.32)
   FAIL  crossings    10 of 15 items passed
           fail unlisted/func: 3 crossings with no [[crossing]] entry: scan_tail_5 (reg_clk) to scan_out[5] (clk), ...
           fail synchroniser/u_regs.core_req: stage 1 of 2 (u_regs.u_core_req_sync.meta) must feed one
                flip-flop of its own clock and nothing else, and feeds scan_lockup_5_0, u_regs.u_core_req_sync.q
   FAIL  macros       14 of 15 items passed
           fail lef/fsu_slice: 10 differences from the LEF that the layout was made with
   FAIL  lvs          6 of 7 items passed
           fail shorts: 1 shorts: delaynet_5_clk to net2018 to net2066 to net2070
   PASS  drc          3 of 3 items passed
   PASS  grid, clocks, routing, ir: every item but the pending row's
   figures: setup_slack_ns=0.033838 hold_slack_ns=-0.058735 power_mw=266.87 ir_drop_pct=1.561

* Hold in shift: with the crossings' hold checks kept, the two trees still differ at the synchronizers by up
  to 59 ps at FF, since the flow SDC has no shift mode to repair them in. ``fsu_top.shift.sdc`` again
  excepts hold on the crossings' data pins, with the proof in its comment, but only once the netlist has
  scan flops, since the early run's blanket finding came from the unscanned netlist.
  ``signoff run --only slack,exceptions,sdc,constrained`` on t7 with it: ``exceptions``, ``sdc`` and
  ``constrained`` pass, and shift hold is left with the port endpoints of func (-21.2 ps); the early run of
  the synthesized top passes ``exceptions``.
* Hold at the input ports: 112 endpoints behind ``fill_data`` and other west pins, at FF.
* Slew: the nets from the east strip's scan pins to the chains in the west got their buffers at the
  channel's mouth, on a straight path along the south edge over the slices that the top cannot route; the
  wires detour through the spine. Next step: buffer those nets in the spine by script before routing.
* Crossings: with the new pin plan the placement-ordered chains changed. Chains 5 to 7 now end on a
  ``reg_clk`` register port flop, and two synchronizers' first stages are followed by a lockup latch.
  Next step: ``scan_stitch.tcl`` must end no chain in the register port's domain and must follow a first
  stage with its own second stage.
* Macros: the layout holds the s2 slice LEF on which it was placed and routed; a top run on the final
  views from the start removes it.
* LVS: one short of the scan clock's kept delay net with three signal nets, not yet located.

Flat timing (``scripts/flat_sta.sh`` on t7 with s4b in each slice, SPEF for every copy): setup +3.4 ps
at SS in func and mbist, hold -15.0 ps at FF on 78 endpoints in func and mbist. Shift read -58.7 ps at FF
on the synchronizer crossings with the SDC of the whole run, and -15.0 ps on 80 endpoints with the
exception since (``MODES=shift``), the same port endpoints as func.

IR drop, from the whole runs and the MBIST loads (``scripts/check_targets.py ir``):

.. table::

   ========  ==========================  =====================  =====
   load      slice                       top                    1.25 x sum (limit 3%)
   ========  ==========================  =====================  =====
   workload  0.320% at 59.7 mW           1.561% at 266.9 mW     2.351%
   MBIST     0.307% at 51.8 mW           1.561% at 266.9 mW     1.867% (factor 1)
   ========  ==========================  =====================  =====

Own checks on the final databases: ``check_floorplan.py`` passes 13 of 13 items on the slice (utilization
55.9% routed, SLVT 3.7%, chains 1,028 to 1,029) and 19 of 19 on the top (chains 478 to 479, SLVT 0.3%,
channels 10.01 um, no wire below M7 in the keep-out). MBIST cycles: 10,520 at most, against 20,000. The
scan shift passes on the final netlists: the slice's 8 chains, and all 40 chains of the top with its four
slices (3,903 shift cycles, 23 minutes of simulation).
