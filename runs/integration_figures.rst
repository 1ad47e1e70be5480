Integration figures: pins, clock insertion and chain domains of t7
==================================================================

The integration and test documents needed the pin positions, the clock insertion delay at each corner
and the clock domains along each chain, which no earlier run reported. All were read from the final
databases of top run t7 and slice run s4b, in the copies kept beside the flow folders
(``build/keep/top-t7``, ``build/keep/s4b-eco``), one OpenROAD session at a time on one thread.

Pins
----

.. code-block:: text

   openroad -exit -no_init -threads 1 -python scripts/pin_map.py \
     build/keep/top-t7/results/asap7/fsu_top/eco/6_final.odb doc/pin_map.rst
   pin_map: 603 signal pins in 36 rows, 10 supply rows

The supply pins of the database hold, besides the 59 M9 straps of each rail, the short ends of the M1, M2,
M6 and M8 rails and straps at the die edge (782 VDD shapes each on M1 and M2). The script lists those ends
by count only, since they take no connection.

Clock insertion
---------------

``scripts/clock_insertion.tcl`` reads the corner's cell and memory Liberty, the slice's timing view of the
same corner, t7's database and its SPEF, and the func constraints with propagated clocks. It was run once
for each corner (slow, typ, fast), each session taking about 20 s and 0.68 GB:

.. code-block:: text

   INSERTION_LIBS="<corner's cell Liberty from flow/fsu_top/config.mk> <memory Liberty> fsu_slice_slow.lib" \
   INSERTION_DB=.../top-t7/.../6_final.odb INSERTION_SPEF=.../top-t7/.../6_final.spef \
   INSERTION_SLICE=.../s4b-eco/fsu_slice_slow.insertion \
     openroad -exit -no_init -threads 1 scripts/clock_insertion.tcl
   insertion: clk, top                  3708 pins  early min  385.1  late mean  484.6  late max  535.6 ps
   insertion: reg_clk, top               137 pins  early min  224.9  late mean  269.8  late max  273.2 ps
   insertion: tap_tck, top               130 pins  early min  193.6  late mean  229.7  late max  256.5 ps
   insertion: slice tree from its clk pin: min 196.1, mean 232.9, max 253.1 ps
   insertion: clk, u_slice0            pin early  209.2  late  233.3  registers min  405.3  mean  466.2  max  486.4 ps
   insertion: clk, u_slice1            pin early  166.6  late  186.3  registers min  362.8  mean  419.2  max  439.4 ps

Two faults of the first version were seen in its output and fixed before the figures were taken.

.. table:: Script versions at SS

   ======================================  =====================================  =====================================
   figure                                  first version                          final version
   ======================================  =====================================  =====================================
   ``clk``, top sinks                      3,849, early min 166.6 ps              3,708, early min 385.1 ps
   ``tap_tck``, late max                   10,256.5 ps                            256.5 ps
   ======================================  =====================================  =====================================

``all_registers -clock clk -clock_pins`` returned 3,849 pins, among them the four slice pins and the 137
register port registers behind the clock mux, which only ``reg_clk`` reaches in func (their pins' own
clock list holds ``reg_clk`` alone). The script now keeps a pin only if its clocks include the one asked
for, and reports the slices apart. The TAP's registers on the falling edge read their rise arrival from
the clock's falling edge, 10 ns later, so a pin whose rise arrives after its fall is now counted from the
falling edge. Note that any mean arrival at ``clk`` registers taken from ``all_registers -clock clk`` on
the top counts the register port's registers too.

The measured figures differ from the balance that the specification plans. At SS the west slices'
``clk`` pins arrive 41 to 47 ps after the east slices', though a single ``BUFx12`` at x 192.3 um, midway
between the columns, drives all four (``clk_slices``, 34.8 fF of wire). The top's registers arrive on
average 18 to 65 ps after the slices' registers. The route of ``clk_slices`` and the reason for the
imbalance were not examined.

Chain domains and the keep-out
------------------------------

The lockup latches and clock domains of the chain table were read by an OpenROAD Python session that
followed each chain from its ``scan_in`` pin through buffers to the next ``SI`` pin, and each element's
clock back to its root. It is not committed, because ``scripts/chain_list.py`` writes the hand-off's
chain list from the same connections. Its flip-flop counts agree with the scan shift's on every chain of
both levels. Top chains 5, 6 and 7 hold 6, 48 and 80 flip-flops behind the clock mux after their
``scan_lockup`` latch. Every other chain of both levels is on ``clk`` alone and ends in its tail latch.

A second session listed the supply wires of t7 that overlap the keep-out: 4 VDD and 4 VSS straps on M7,
and the M8 and M9 grid. It read no signal wires.

Not measured
------------

The figures are not from a flat analysis with the slices' parasitics. No route or timing of the chip
outside the block was assumed. The MBIST power of the block with each slice at its own MBIST figure
(about 235 mW) is arithmetic on the two sign-off reports, not a run.
