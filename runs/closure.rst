Second pass: causes of the open items and their fixes
=====================================================

This pass worked from the first whole sign-off (``signoff.rst``). Every fix below went into the scripts,
and each was judged on a partial run, named in its row. No whole sign-off of either level was run in this
pass, so the figures of the README's targets table still come from ``signoff.rst``.

Runs
----

.. table::

   =====  ==========================================================================  ===================================
   run    what                                                                        reached
   =====  ==========================================================================  ===================================
   s2     slice, first synthesis, new grid (M5 every 2.7 um), inner-net registers      GDS, ECO, views; flow setup +16.8 ps,
          moved to leaves, ECO hold on extracted wires                                 hold +8.0 ps
   s3     slice, synthesis with register arrays mapped word by word (see below)       GDS, ECO, views; flow setup -2.35 ps
   t2     top on the s2 views, new grid and bump feed points, scan clock balancing,   GDS, ECO
          5% early derate on the slices' arcs in the flow
   t3     top on the s3 views                                                          global route fails (GRT-0116)
   t4     top on the s2 views, south M7 pins moved off the M7 straps                   global route fails (GRT-0116)
   =====  ==========================================================================  ===================================

Slice IR drop
-------------

The worst points of the first pass were a ``BUFx24`` of the clock tree and an ECO memory clock buffer, each
at the end of a row beside a memory, where the M1 and M2 rails are fed from one side and the next M5 strap was
up to 3.5 um away. The M5 pitch went from 5.4 to 2.7 um (``slice_pdn.tcl``); routing resources on M3 to M5
fell by 2 to 6% and the slice routed with no violation. ``signoff run --only power,ir`` on s2:

.. table::

   ======  ==============  ==============  =====
   rail    first pass      s2              limit
   ======  ==============  ==============  =====
   VDD     0.68%           0.30%           0.6%
   VSS     0.92%           0.28%           0.6%
   ======  ==============  ==============  =====

Top IR drop
-----------

The first pass fed 1.6 um M8 and M9 straps at a 25 um pitch from three points under each bump, and read
7.86%. An own drop analysis of the routed top (OpenROAD's ``analyze_power_grid`` with the instance powers of
sign-off's power report, reproducing 7.82%) located the drop: up to 26 mV along the slices' M6 pins to their
middles, where the analysis takes each slice's current, and the rest spreading in M8 and M9. The grid now has
an M7 pair over the middle of each slice column at 1/32 of the columns' distance, M8 and M9 straps of 1.98 um
at 6.0 and 6.25 um, and feed points every 2 um on each of a pad's straps (``top_pdn.tcl``,
``bump_sources.py``, which fails on a grid with a bump that has no strap of its rail under it).

.. table::

   ============================================  =====  =====
   grid (own analysis, sustained load)           VDD    VSS
   ============================================  =====  =====
   first pass                                    7.82%  6.84%
   M8 and M9 2.0 um at 6.25 um, M7 at 11.0 um    1.72%  1.92%
   the same, M7 and M9 pairs centred             1.54%  1.81%
   M7 at 5.5 um, M8 1.98 at 6.0, M9 1.98 at 6.25 1.46%  1.75%
   ============================================  =====  =====

Sign-off's ``ir`` on t2 read 0.74% on VDD, but that run was given the slice's views from another folder and
counted no slice power (27.9 mW in all against 265 mW), so it does not stand as a figure. VSS was not judged,
since two pieces of the ground rail at the die's south-east corner are still cut off (see below).

Clocks
------

* The tree builder hung five registers straight on inner nets of the top's tree, one of them 124 um from its
  driver, which gave the 273 ps clock slew. ``cts_post.tcl`` moves such registers to the nearest leaf; on t2
  sign-off's ``clocks`` passes.
* In scan mode the register port's tree sits behind the clock mux on ``clk``, and the tree builder had put
  18 delay buffers ahead of the mux, so those flip-flops were 254 ps late in shift. ``cts_post.tcl`` removes
  delay buffers until the two trees agree (10 removed, 5 ps left at the slow corner).

Hold
----

* Shift: with the trees balanced, 38 endpoints still missed by up to 61 ps at FF, all data pins of the
  synchronizer crossings between the two trees. ``fsu_top.shift.sdc`` now names the mux output as a
  generated clock and gives those crossings the bound of func, with no hold check on the data pins; the scan
  chains' steps keep theirs. The proof is in the SDC's comment. On t2: ``signoff run --only
  slack,sdc,constrained,exceptions,clocks`` passes every item (the pending rows for slack and clocks then
  fail, as having nothing left under them).
* Flat timing read slice-to-top hold 12 ps worse than the views. The top's flow SDC repairs hold with a
  further 5% early derate on the slices' arcs; flat timing was not rerun.
* Both ECOs read the extracted wires for each corner (``read_spef -corner``).

Slice equivalence to the RTL
----------------------------

Yosys's memory passes widen register arrays written all at once into one word (``kept0_q[1][36]`` became
``kept0_q[0][100]``) and take read address registers into read ports, renaming them. Mapping the arrays to
flip-flops word by word before those passes (``memory_collect``, ``memory_map``, ``opt_clean`` in a
``SYNTH_CANONICALIZE_TCL`` hook) made ``rtl`` pass on the synthesized netlist: 8,253 of 8,275 registers
proved and the rest held over the random runs, with ``equiv`` against the old netlist passing. The hook also
changed the slice's synthesized area, so the outline, which ``slice_outline.tcl`` derives from that area,
changed from 166.536 x 161.73 to 166.644 x 161.46 um; s3 missed setup by 1.1 ps on one ``u_combine``
endpoint at sign-off and t3 failed global route. The hook is therefore not in this commit: it needs the
slice outline held at the specification's figure first.

Open at the end of this pass
----------------------------

* t3 and t4 failed global route with about 1,300 M6 overflows over the slices' south ends, on the nets of the
  register port and scan pins along the south edge. Those pins are on M7 and, in t2, 35 of them overlap the
  denser M7 straps; moving them off the straps (t4) gave the same failure, and t2, with the overlaps, routed.
  The pins have to move off the slices' south edge or the straps have to stop short of it. The committed
  pin plan is t2's, so it still overlaps the straps.
* The ECO setup and useful-skew steps in ``slice_eco.tcl`` were run on s3 only, where the one endpoint had
  no room for a later clock; an ECO run on s2 with them was killed when memory ran out.
* No whole sign-off, flat timing or scan shift of the new layouts.
