Hand-off views of s4b and t7
============================

``make handoff`` writes the views for chip integration into ``build/handoff`` from the final databases of
the slice (run s4b) and the top (run t7) as they stand. The ECO databases count as old (make's ``-o``), so
nothing ahead of ``6_final.odb`` is remade. ``make signoff`` builds those databases and, through the scan
shift, the two lengths files that the chain list is held to. When a database or a lengths file is missing,
the target stops with ``HANDOFF FAIL``.

Views
-----

Every timing view is written in an OpenROAD session of its own, with one corner's Liberty and that corner's
SPEF loaded, because with several corners in one session a fast view takes the slow clock-to-output
(``signoff help closing``, ASAP7 and Partitions). ``flow/scripts/mode_views.tcl`` reads the mode's SDC
with ``port_drivers`` set to 0, since ``write_timing_model`` counts an input's driving cell into every arc,
and sets the source latency to 0 before writing the model. The top's view of a mode reads the slice's view
of the same mode. The slice's flow views (``fsu_slice_{slow,typ,fast}.lib``), which the top was built and
signed off with, come from the flow constraints, in which the scan pins have no setup check. A top shift
view written on them had only hold on ``scan_in[8]`` to ``scan_in[39]``. Written on the slice's shift
views, it has both (SS at ``scan_in[8]``: setup -20.6 ps, hold 53.4 ps).

``flow/scripts/extract_corner.tcl`` extracts each level once a corner with the kit's rules and the layer
values of the flow's final report (``layer_rc.tcl``, and ``top_layer_rc.tcl`` at the top). The kit's rules
hold one process corner, so the three files of a level are one extraction. They equal the flow's
``6_final.spef`` apart from the date line (``diff`` on the top at SS and the slice at FF).

Each level's LEF, netlist and Liberty views name the same 227 (slice) or 603 (top) signal pins. Every
Liberty file was also read alone into ``sta`` without an error, by hand and outside the check. The top's
``6_final.gds`` already holds the slice: ``scripts/check_handoff.py`` finds four instances of ``fsu_slice``
in it, and its ``fsu_slice`` cell carries 676,596 shapes, the same count as the slice's own GDS.

.. table:: ``build/handoff`` from s4b and t7 (CORNER is slow, typ or fast, MODE func, mbist or shift)

   =======================================  ==================  ======================================
   file                                     bytes               contents
   =======================================  ==================  ======================================
   ``fsu_slice/fsu_slice.gds``              100,364,010         layout (``6_final.gds``)
   ``fsu_slice/fsu_slice.v``                13,501,319          netlist
   ``fsu_slice/fsu_slice.lef``              39,002              abstract, from the flow
   ``fsu_slice/fsu_slice_CORNER.lib``       172,290 to 172,783  flow views, which the top was built on
   ``fsu_slice/fsu_slice_MODE_CORNER.lib``  170,158 to 174,475  timing views of func, mbist and shift
   ``fsu_slice/fsu_slice_CORNER.spef``      105,219,356 each    parasitics
   ``fsu_slice/scan_chains.txt``            470                 lengths measured by the scan shift
   ``fsu_slice/chain_list.txt``             1,493               chain list of the 8 chains
   ``fsu_top/fsu_top.gds``                  151,560,424         layout with the four slices merged
   ``fsu_top/fsu_top.v``                    4,148,263           netlist, the slices as instances
   ``fsu_top/fsu_top.lef``                  260,268             abstract
   ``fsu_top/fsu_top_MODE_CORNER.lib``      482,381 to 483,573  timing views of func and mbist
                                            444,354 to 445,396  timing views of shift
   ``fsu_top/fsu_top_CORNER.spef``          38,837,978 each     parasitics
   ``fsu_top/scan_chains.txt``              1,574               lengths measured by the scan shift
   ``fsu_top/chain_list.txt``               5,326               chain list of the 40 chains
   ``constraints/*.sdc``                    209 to 3,250        10 files, both levels' modes
   ``interface.rst``                        10,355              the interface specification
   =======================================  ==================  ======================================

Each level also holds one ``*.insertion`` file for every Liberty view (6 bytes), with
the mean late arrival of ``clk`` at the level's registers in ps, which the next level's tree is balanced
against (SS, TT, FF: slice 232.9, 187.2, 160.6; top in func 438.1, 356.1, 309.2, in shift 446.3, 362.2,
314.2). The constraints folder holds every mode file with the common and port files that it sources, so
it is read from ``build/handoff`` as the working folder. ``interface.rst`` carries the TAP's instruction
codes.

Chain list
----------

``scripts/chain_list.py`` (``openroad -python``) traces every chain in the final databases from ``scan_in``
through buffers and inverters, scan flops and lockup latches to ``scan_out``, and enters a slice's chain at
its ``scan_in`` pin from the slice's own database. It lists each chain's pins, its length in flops, whether
``scan_out`` shows the complement of ``scan_in``, the clock trees in shift order and every lockup latch with
the number of flops ahead of it. It stops with ``CHAIN LIST FAIL`` when a net reaches no scan sink or more
than one, when a flop or a slice pin drives nothing, on a loop, and when any chain's pins, length or
inversion differs from the lengths file of the scan shift. On s4b and t7 every one of the 40 chains matches
``scan_chains.txt`` of both levels:

.. code-block:: text

   CHAIN LIST PASS: 8 chains, 8 lockup latches, lengths and inversions match build/handoff/fsu_slice/scan_chains.txt
   CHAIN LIST PASS: 40 chains, 43 lockup latches, lengths and inversions match build/handoff/fsu_top/scan_chains.txt

.. table:: Chains of t7 on s4b (p is the slice, 0 to 3)

   ==============  ============  =====  =========  ============  ======================================
   chains          partition     flops  inversion  domains       lockup latches
   ==============  ============  =====  =========  ============  ======================================
   0               fsu_top       478    0          clk           tail
   1 to 4          fsu_top       479    1          clk           tail
   5 to 7          fsu_top       479    1          clk, reg_clk  after 473, 431 and 399 flops, and tail
   8p+8            u_slice\ *p*  1028   0          clk           the slice's tail
   8p+9 to 8p+11   u_slice\ *p*  1029   1          clk           the slice's tail
   8p+12           u_slice\ *p*  1028   0          clk           the slice's tail
   8p+13 to 8p+15  u_slice\ *p*  1029   1          clk           the slice's tail
   ==============  ============  =====  =========  ============  ======================================

``reg_clk`` names the register port's tree behind the scan clock mux, which carries ``clk`` in shift.

Run
---

The record's run, with no view or SPEF present beforehand, on cores 7 and 8 with ``NUM_CORES=2``::

   make handoff NUM_CORES=2

It took 15 minutes 43 seconds (990 s user, 216 s system) at a peak of 1.15 GB. Each slice session took
about 30 s for its SPEF and 50 to 65 s for a timing view, and each top session 15 s and 30 s. A second
``make handoff`` with every view current copies the files and runs the chain list and the check in 28 s.
The last lines of that second run, after the pin comparison joined the check::

   CHAIN LIST PASS: 8 chains, 8 lockup latches, lengths and inversions match build/handoff/fsu_slice/scan_chains.txt
   CHAIN LIST PASS: 40 chains, 43 lockup latches, lengths and inversions match build/handoff/fsu_top/scan_chains.txt
   PASS fsu_top/fsu_top_shift_fast.lib: cell fsu_top at fast (0.77 V, 0 C), 767 arcs on clk
   PASS fsu_top/pins: 603 signal pins alike in the LEF, the netlist and 9 Liberty views
   PASS fsu_top/gds: top cells fsu_top, 4 of 4 fsu_slice placed, 676596 shapes in its fsu_slice against 676596 in the slice's GDS
   handoff: 50 passed, 0 failed
   HANDOFF CHECK PASS

The scan shift was not run again here. Its lengths files are those of the whole run on s4b and t7
(``third_pass.rst``), copied into the folder beforehand.

Failures on bad inputs
----------------------

``tests/cases/handoff/bad_folders.py`` writes four bad copies of the folder to ``build/checks/handoff``,
and ``tests/cases/checks/bad_databases.py`` wrote the broken slice databases from s4b's
``6_final.odb``. Each failure below is the script's own line, with exit status 1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bad input
     - failure
   * - ``fsu_top_shift_fast.lib`` removed
     - ``FAIL fsu_top/fsu_top_shift_fast.lib: missing``
   * - ``fsu_slice_fast.lib`` holding the slow view
     - ``FAIL fsu_slice/fsu_slice_fast.lib: nom_voltage 0.63, wanted 0.77; nom_temperature 100.0, wanted 0.0``
   * - the top's GDS with its ``fsu_slice`` cell emptied
     - ``FAIL fsu_top/gds: top cells fsu_top, SDFHx4_ASAP7_75t_L, XOR2x1_ASAP7_75t_L and 71 more, 4 of 4
       fsu_slice placed, 0 shapes in its fsu_slice against 676596 in the slice's GDS``
   * - ``tap_tdo`` named ``tap_tdo_out`` in the top's LEF
     - ``FAIL fsu_top/pins: the netlist lacks tap_tdo_out and adds tap_tdo; 9 Liberty views differ, first
       fsu_top_func_slow.lib lacks tap_tdo_out and adds tap_tdo``
   * - slice, scan input of the middle flop of chain 2 left open
     - ``CHAIN LIST FAIL: fsu_slice chain 2: net u_gather/_02841_ reaches 0 scan sinks`` (alone, and under
       the good top)
   * - slice, chain 1's flops spliced into chain 0
     - ``CHAIN LIST FAIL: scan_in[0]: traced scan_out[0] 2057 flops inversion 1,
       build/handoff/fsu_slice/scan_chains.txt has scan_out[0] 1028 0``, and chain 1 holds no flop
   * - the good slice against the top's lengths file
     - ``CHAIN LIST FAIL: scan_in[0]: traced scan_out[0] 1028 flops inversion 0,
       build/handoff/fsu_top/scan_chains.txt has scan_out[0] 478 0``, and so on for chains 1 to 7

Not built or not checked
------------------------

* The design is not signed off (``signoff/pending``), so these views come from the best routed databases,
  s4b and t7, with their open items: hold at FF at the top's input ports (-21.2 ps) and on five of the
  slice's memory address pins (-1.96 ps), and the LVS short at the top. t7 was placed and routed on the
  slice abstract of run s2, whose obstructions differ from s4b's on 10 layers, and its GDS holds s4b's
  layout.
* The SPEF of SS, TT and FF is one extraction, because the kit's rules hold a single process corner.
* The memories have a typical view only, so the timing views at SS and FF rest on it with the doubled
  derate of the constraints. Those arcs are estimates.
* The mode SDCs source ``/opt/signoff/sdc.tcl`` for the port budgets against the mean clock arrival
  (``at_mean_arrival``). Chip integration needs that file, or its own budgets, to read them.
* No timing view was compared with the level's own timing in a parent: the top's views are not yet read
  by a chip-level session, and the flat timing of ``scripts/flat_sta.sh`` covers the top with the slices'
  netlists only.
* The timing views carry no power, and no CDL or power-intent file is written.
* ``check_handoff.py`` holds each file's presence, its level and corner, the pin names and the GDS merge.
  It does not judge the arcs of a Liberty view or the contents of a SPEF beyond its header.
* The chain list knows scan flops by ``SDF*`` masters and lockup latches by ``DLL*``, and the register port's
  tree by its mux (``u_clock_mux/u_cell``). A chain through any other cell kind fails as untraced.
