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
   s4b    s4's ECO again, with the routing cleanup rounds and padded ECO cells         see below
   t7     top on the s2 views (same outline, pins and insertion delay as s4) through  detailed route: 1 violation
          detailed route; finished and ECO on the s4 views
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
