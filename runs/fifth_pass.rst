Fifth pass: patches, the scan clock, corridor buffers and port skew
=================================================================

This pass takes the faults that ``fourth_pass.rst`` found in s5c and t8 to their causes, in a new slice ECO
(s5d) and a top run from the clock tree (t9). Figures below name their run; the tool's own lines are quoted
from the runs' logs.

Runs
----

.. table::

   =====  ==========================================================================  ===================================
   run    what                                                                        reached
   =====  ==========================================================================  ===================================
   s5d    s4b's routed slice, ECO again with its database written before the last      see below
          extraction
   t9     top from the clock tree on t8's placement (s5c views, the same LEF as       see below
          s5d's), scan clock fed along the spine, corridor buffers connected to the
          grid and placed again after the global route's repairs; ECO on the s5d
          views with port registers moved to nearer leaves
   =====  ==========================================================================  ===================================

Causes and fixes
----------------

**Lost patches (both levels).** ``extract_parasitics`` takes the detailed router's patches out of the
wires it reads (38,063 of 38,063 on t8's routed top). s5 to s5c and t8 wrote their database after the
last extraction, so sign-off's deck found the open via enclosures and corner spacings that the patches
had mended. Both ECOs now write the database and the SDC before it (``slice_eco.tcl``, ``top_eco.tcl``);
ORFS's final report also writes the database and the DEF before its own extraction.

**Corridor buffers' supply pins (top ``grid``, ``ir``).** ``top_corridors.tcl`` set the new buffers
``dont_touch`` and ran no ``global_connect``. The ECO's ``global_connect`` then skipped them; on t8's
global-routed database:

.. code-block:: text

   unconnected 170; ...
   [WARNING ODB-0383] corridor_buffer_83 is marked do not touch and will be skipped in global connections.
   after global_connect: 170
   after clearing dont_touch: 0

The script now runs ``global_connect`` after placing the buffers and before ``set_dont_touch``, and stops
(FLW 942) if any supply pin of its buffers is left on no net.

**Shift output setup at** ``scan_out[1]`` **(-27.2 ps at SS).** The connections that would cross a slice
are buffered along the spine before the global route, but the repairs after the global route add buffers
of their own on the straight path. On t8's final database the same test finds two such connections, both
made by those repairs:

.. code-block:: text

   [INFO FLW-0940] 2 connections cross a slice: 14 buffers along the spine
     scan_out[0] from 174.674 65.745 to 365.52 0.2
     scan_out[1] from 174.674 71.145 to 365.148 0.2

``wire4786`` stood in the channel between the slice columns and drove ``scan_out[1]`` in the east strip
through 581.7 ps of wire at SS (a slew of 1.75 ns at the pin). The same buffering now runs again after
those repairs, inside an incremental window (``top_corridors_grt.tcl``, ``POST_GLOBAL_ROUTE_TCL``), and the
guides are written again.

**Scan clock (top shift hold -109.7 ps, slew 857 ps).** In scan mode the clock mux feeds the register
port's tree from ``clk``. The tree builder balanced the mux's ``clk`` input as a sink of the core tree with
a chain of delay buffers at the clock pin on the south edge, whose last net crossed slice 1 to the mux in
the east strip. ``cts_post.tcl`` now takes the mux's ``clk`` input off that chain, removes the chain, and
feeds the mux from the core tree's net whose arrival, plus a buffer every 60 um along a path clear of the
slices, comes nearest the core registers' mean arrival less the mux and the port's tree behind it. The
register port's tree is measured from the mux's other clock input, since the flow's constraints are
func's, where ``clk`` does not reach the port's registers (a first trial measured it through the ``clk``
input and aimed at 993 ps). The estimate at 0.45 ps/um is checked against the placed chain and the choice
made again once:

.. code-block:: text

   [INFO FLW-0957] scan clock round 1: clkbuf_regs_0_clk's net through 6 buffers over 326 um, 431.6 ps at the mux against 357.6 ps estimated
   [INFO FLW-0957] scan clock round 2: clkbuf_slices's net through 6 buffers over 305 um, 432.0 ps at the mux against 397.1 ps estimated
   [INFO FLW-0967] scan clock: mux clk input from clkbuf_slices's net through 6 buffers over 305 um, 432.0 ps at the mux
     (397.1 ps estimated; target 369.0 ps: core registers 511.0 ps less 143.3 ps behind the mux); 22 chain buffers removed (...)

No net of the tree reaches the mux early enough: the register port's own tree takes 143.3 ps behind the
mux (slow corner, placement estimates), and the spine path to the east strip took 256.5 ps from the chosen
tap. The port's registers are thus about 63 ps late at the slow corner in shift by this estimate (190 ps in
t8); the rest is for the shift session's hold repair.

**Port skew (top ``clocks``, 57.3 ps against 47.2 ps on 14 registers).** The late port registers sit at
the far ends of their branches. The top ECO now moves each port register further than
``FSU_PORT_SKEW_PS`` (40 ps) from the core registers' mean arrival on the extracted tree to the leaf
within 30 um whose registers arrive nearest the mean, at most four a leaf. A trial on t8's final
database and SPEF (read-only) found 126 of 1,239 port registers over 40 ps at their latest arrival,
``u_fill_dist/entry0_data[61]`` at +66.2 ps. Its first version looked the registers up by the timer's
names, which the database keeps with the netlist's escapes, and found one.

**Flat timing.** The pending row said that flat timing marked no violation. ``build/flat-t8.log`` in fact
reads the same faults as the top's own run: shift hold -109.7 ps at FF on 66 endpoints and shift setup
-47.7 ps at SS on ``scan_out[1]`` (the top's run: -27.2 ps, with the port budget referred to a different
mean). The row was a misreading of that summary, and is corrected.

Slice ECO (s5d)
---------------

s5d is s5c's ECO run again on s4b's routed slice with the database written before the last extraction;
the ECO's own figures are s5c's:

.. code-block:: text

   [INFO FLW-0970] 8 scan outputs buffered
   [INFO FLW-0971] 9 memories given a clock buffer of their own
   [INFO FLW-0995] 72807 nets routed again on their guides
   worst slack max 2.51
   worst slack min -1.95
   [INFO FLW-0976] 76 cells resized for setup
   [INFO FLW-0974] 200 hold buffers added
   [INFO FLW-0972] 599 nets rerouted
   [INFO FLW-0995] 72323 nets routed again on their guides
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 3.57
   worst slack min 8.00

Its DEF has 114,155 ``RECT`` patches in its wiring (s5c's: none). Its views: the LEF is s5c's; mean clock
arrival at the 8,247 registers 227.9 ps (slow), 182.5 ps (typical), 156.3 ps (fast).

Whole ``signoff run signoff/fsu_slice.toml`` on s5d, with the three slice rows of ``signoff/pending``
(drc, routing, lvs) still in place: 26 passed, and drc, routing and lvs failed only because nothing failed
under their pending rows (``fail pending/*: nothing fails under the pending row fsu_slice:drc: remove the
row``). The check that found five M2 shapes of s5c's database missing from its GDS finds none missing in
s5d, so those shapes most likely went with the lost patches; they were not located one by one. With the
rows removed, the whole run again:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 231 s
   PASS  slack        54 of 54 items passed, 408 s
   PASS  drc          3 of 3 items passed, 937 s
           note: the deck ran on 58 of the die's 289 windows; --seed draws others
           note: 30098 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 1183 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... synth_cells=65917 die_area_um2=26934 core_area_um2=26229 cell_area_um2=9608.7 wire_length_um=3.3016e+05
            power_mw=59.695 period_ns=0.943 setup_slack_ns=0.003504 hold_slack_ns=0.007995 timed_endpoints=51668 ...
   SIGNOFF PASS fsu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The deck's check covers the 58 windows that its default draw takes of the slice's 289; the other windows
were not run. The MBIST load (``signoff/fsu_slice_mbist.toml --only power,ir``): power 51.824 mW, ``ir``
passes. The scan shift on s5d's netlist passes its 8 chains in 3,903 shift cycles.

Top (t9)
--------

t9 starts from t8's placement (``3_place.odb``), with the clock tree, global and detailed route and final
stages run again on the s5c views, and its ECO on the s5d views. The first corridor pass found 19
connections and placed 115 buffers; the pass after the global route's repairs found none:

.. code-block:: text

   [INFO FLW-0940] 19 connections cross a slice: 115 buffers along the spine
   [INFO FLW-0940] 0 connections cross a slice: 0 buffers along the spine

The global route ended with no overflow (9.49% of the resources used) and setup repaired from -77.3 ps to
met; detailed routing left 2 violations, which the ECO's own routing takes up.

ECO. The shift session started from -62.8 ps of hold at FF and ended at +8.0 ps after eight passes (120, 47,
41, 15, 9, 9, 9 and 2 endpoints short, one buffer each a pass). The functional session moved 53 of 1,239
port registers to nearer leaves, each 40.2 to 41.1 ps from the mean at its latest arrival, and then left 32
endpoints short of its hold margin after its three passes (66, 45, 32; 142 buffers). Its routing took three
attempts at the keep-out's edge:

.. code-block:: text

   first:  M6 edge at 134.000 um      2 Metal Spacing, 2 Lef58SpacingEndOfLine (net3908, x 133.995 um); a round on
                                      the net left 4, and the level was being routed again when the run was stopped
   second: M6 edge at 133.972 um      1 Short (net3908's via on the M7 track 4 nm outside the edge); the round on
                                      the net was stopped with it
   third:  M6 edge at 133.972 um,     0 violations
           M7 blocked on the two
           tracks beside each edge

   [INFO FLW-0996] keep-out on M6: x from 133.972 to 159.116 um (was 134.000 to 159.088)
   [INFO FLW-0997] M7 blocked beside the keep-out's edge at 133.972 um: x from 133.952 to 134.048 um (2 tracks)
   [INFO FLW-0997] M7 blocked beside the keep-out's edge at 159.116 um: x from 159.040 to 159.136 um (2 tracks)
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max -62.59
   worst slack min -9.42

The ECO ends with func setup -62.6 ps at SS and hold -9.4 ps at FF, on its own extraction. Both come from
this pass's changes:

* Setup, ``u_issue/clamp_event`` to ``u_regs/clamp_count[13]``: the path crosses the spine through five
  corridor buffers (about 65 ps each at SS) and then four of the shift session's hold buffers in front of
  ``clamp_count[13]/D`` (84 ps). The shift session reads the shift constraints alone, so it puts buffers in
  front of endpoints whose functional setup it cannot see; the functional session checks setup before each
  of its own hold buffers (FLW 985), the shift session does not.
* Hold, ``u_out_queue/prefetch1[145]`` to ``u_return/out_data[123]/SI`` (-9.4 ps at FF): ``prefetch1[145]``
  is one of the moved port registers; at the fast corner its new leaf clocks it 83 ps before the scan
  neighbour that it feeds, and three hold passes did not catch up. The move was larger than the limit
  needed: by the ECO's measure (latest arrival against the mean of latest arrivals) the registers were 40.2
  to 41.1 ps late, below sign-off's limit of 47.2 ps, and each was moved to a leaf near the mean rather than
  just inside the limit.

Whole ``signoff run signoff/fsu_top.toml`` on t9 with s5d (pending rows of the fixed classes taken out
beforehand, so that each shows whether it passes):

.. code-block:: text

   PASS  grid, crossings, macros, bench, clocks (33 of 33: port skew), constrained, exceptions, sdc, coverage,
         power, gatesim, routing (6 of 6), lvs (7 of 7), ir (2 of 2), mutants, drc (3 of 3), levels, goals
   FAIL  structure    fail loop: 2 combinational loops ... (corridor_buffer_0, ... ), (corridor_buffer_103, ...)
                      fail drivers: 2 nets with drivers that can fight ...: scan_out[0], scan_out[1]
   FAIL  electrical   fail slew/func/SS: 3 pins over; worst u_clock_mux/_0_/A 0.46 ns (at most 0.32), u_clock_mux/u_cell/A2 0.4493 ns
                      fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[5]
   OPEN  slack        fail setup/func/SS: -0.062585 ns ... u_issue/clamp_event$_SDFF_PN0_/QN to u_regs/clamp_count[13]$_SDFFE_PP0P_/D; 12 of 8636 endpoints miss
                      fail hold/func/FF: -0.009416 ns ... u_out_queue/prefetch1[145]$_DFFE_PP_/QN to u_return/out_data[123]$_DFF_P_/SI; 4 of 8618 endpoints miss
                      (the same hold path in mbist and shift; shift setup and every other shift item pass)
   FAIL  equiv        fail loops: only in the final netlist: the loop through scan_out[0], the loop through scan_out[1], ...
   FAIL  rtl          fail registers: 199 of 3951 registers' next states differ from the RTL ...
                      fail macros: 8 of 929 macro inputs differ from the RTL: u_slice3/mbist_start, u_slice3/smp_valid, ...
   OPEN  record       setup and hold slack moved from t7's recorded figures
   SIGNOFF FAIL fsu_top (not signed off): 24 passed; failed: equiv, rtl, structure, electrical; open: slack, record

Figures: cell area 3,461.4 um2, 25,499 placed cells, IR 1.565%, power 266.9 mW, router count 0, deck 0.

**Loops through** ``scan_out[0]`` **and** ``scan_out[1]``. t9's clock tree left the two chain tails' wire
buffers in the channel between the slice columns, so the first corridor pass buffered the two port
connections. The database is right (``wire4783`` drives the net ``scan_out[1]``, which feeds
``corridor_buffer_0`` to ``_6``, whose last net carries the port), but the first net kept the port's name,
and the written netlist joins a net of that name to the port. ``top_corridors.tcl`` now renames that net and
gives the port's name to the chain's last net; run on t9's clock tree database, the written netlist has
``scan_out[0]`` and ``scan_out[1]`` driven once each (``corridor_buffer_109`` and ``corridor_buffer_6``). It
has not been run to a layout. Whether the 199 registers and 8 slice inputs that ``rtl`` finds unlike the RTL
follow from these loops is not shown.

**Select net slew.** ``scan_mode`` is driven by ``u_tap/_0572_`` (INVx1) at (288.4, 173.3) um in the spine and
reaches the mux and its inverter at (350.2, 39.4) and (344.3, 2.4) um with no buffer. The flow does not
repair it yet.

**Port buffer.** ``scan_in[5]`` drives ``u_return/out_data[74]/SI`` directly; t8 had a buffer there. The
step that removed it is not yet found.

Own checks on s5d and t9:

* Flat timing (``scripts/flat_sta.sh``) stops in every mode and corner on 4 partially annotated drivers,
  the port nets of ``scan_out[0]`` and ``scan_out[1]`` and their corridor buffers (the loops above), and
  gives no figure. On t8 it read the top's own shift faults: the pending row that said it read none was a
  misreading of ``build/flat-t8.log`` (shift hold -109.7 ps at FF on 66 endpoints, shift setup -47.7 ps at
  SS on ``scan_out[1]``).
* Gate-level MBIST: from the TAP all 39 memories pass, 10,530 cycles from start to done; with
  ``u_slice2.u_line_t1`` made faulty, memory 25 alone fails; from the register port, 10,350 cycles.
* Scan shift: the slice's 8 chains pass (3,903 cycles). At the top 38 of 40 chains shift; chains 0 and 1
  fail (``SCAN SHIFT FAIL: chain 0: scan_out[0] is x after 1301 cycles of flush``, the same for chain 1),
  the two chains whose ports the loops above join to their own first nets.

Next
----

1. Run the top again from the global route with the corridor fix, and in the same run: in the shift
   session, no buffer in front of an endpoint with little functional setup slack (buffer the short path's
   own branch instead); move only port registers over sign-off's limit, to a leaf just inside it; buffer the
   ``scan_mode`` select net; keep a buffer at every port.
2. Whole sign-off of the top, ``--record`` from a passing run, and the release rebuild.
