Floorplan, scan, MBIST and IR target checks
===========================================

Two scripts hold the design to the targets that ``signoff`` does not measure.
``scripts/check_floorplan.py`` reads a placed or routed database of either level, or with ``--floorplan``
the top's floorplan, and judges the floorplan, scan and threshold-voltage targets. ``scripts/check_targets.py`` judges the MBIST cycle count
from the bench's logs and the static drop of both levels together from the report of each level's
sign-off run. Every item prints PASS, FAIL or INFO, and either script exits with 1 when an item fails or
cannot be decided::

   openroad -exit -no_init -python scripts/check_floorplan.py build/flow/slice/results/asap7/fsu_slice/base/3_place.odb
   openroad -exit -no_init -python scripts/check_floorplan.py build/flow/top/results/asap7/fsu_top/base/3_place.odb
   openroad -exit -no_init -python scripts/check_floorplan.py --floorplan build/ci/top-floorplan/top/results/asap7/fsu_top/base/2_floorplan.odb
   python3 scripts/check_targets.py mbist build/signoff/fsu_top/bench build/signoff/fsu_top/gatesim
   python3 scripts/check_targets.py ir build/signoff/fsu_slice/report.json build/signoff/fsu_top/report.json
   python3 scripts/check_targets.py ir --factor 1 build/signoff-runs/fsu_slice_mbist/report.json build/signoff-runs/fsu_top_mbist/report.json

Rules
-----

.. table::

   ===================  ======================================================================================
   item                 rule
   ===================  ======================================================================================
   utilization          slice cells and macros over the core, as the outline is sized, 53% within 5 points
   aspect               top die between 1:1 and 1:1.5
   channels             gaps between the slices of each row at most 12 um
   keepout/placement    a placement blockage of exactly the 25 x 25 um keep-out, 40 um west of the die centre
                        on the spine's axis
   keepout/rows         no row across the keep-out
   keepout/instances    no placed cell or macro overlaps the keep-out
   keepout/blockages    routing blockages cover the keep-out on M1 to M6
   keepout/wires        no signal or supply wire or via with a layer below M7 in the keep-out
   pins/sides           samples and fill on the west edge, features on the east, control and test on the
                        south, every slice pin on the spine edge
   macros/orientation   every macro of the level in its planned orientation, and no macro outside the plan
   routing/slices       the slice abstract's pins and obstructions in the top on M6 and below
   slvt                 SLVT cells at most 28% of the standard cells
   chains/count         8 chains from ``scan_in`` to ``scan_out`` at each level, with every scan flop on one
   chains/balance       the longest chain at most 5% over its level's mean
   mbist/cycles         every MBIST run in the logs done within 20,000 core cycles, from request (register
                        port) or Update-DR (TAP) to done
   ir/total             1.25 times the sum of the slice's and the top's ``ir_drop_pct`` at most 3% with the
                        workload, and the plain sum at most 3% with the MBIST run as the load
   ===================  ======================================================================================

Static drop is linear in the load, so 1.25 times the drop at the workload's power is the drop at 1.25
times that power. The two reports must come from the same load (``fsu_slice`` with ``fsu_top``, or
``fsu_slice_mbist`` with ``fsu_top_mbist``). The slice is fed from the top's grid, so the two levels' drops add. Each report gives
the worst supply net of its level, so the sum is never below that of either rail.

Failures on bad inputs
----------------------

Each check was run on a copy of a real database or log with one fault planted by
``tests/cases/checks/bad_databases.py`` (databases) or ``tests/cases/checks/bad_inputs.py`` (logs and reports), which write them to ``build/checks/bad``.
The databases are the placed slice and top of the current rebuild, and the slice faults were also
planted in the routed slice with the same result. The failure is the script's own line.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - item
     - bad input
     - failure
   * - utilization
     - the placed slice with 55,283 logic cells deleted (``tests/cases/checks/bad_utilization.py``)
     - ``FAIL  utilization: 32.0% (3325 um2 of cells and 5056 um2 of macros in the 26229 um2 core); target 53 +/- 5``
   * - aspect
     - top die made 1.6 times as tall as wide
     - ``FAIL  aspect: die 373.09 x 596.94 um, 1:1.60``
   * - channels
     - ``u_slice1`` moved 5 um east
     - ``FAIL  channels: gaps between slices 15.01, 10.01 um (at most 12)``
   * - keepout/instances
     - a buffer moved to the keep-out's centre
     - ``FAIL  keepout/instances: 1 cells or macros in the keep-out: u_sample_queue/place4114``
   * - keepout/wires
     - a 40 um M5 wire across the keep-out
     - ``FAIL  keepout/wires: 1 nets with wires below M7 in the keep-out: keepout_probe_m5 on M5``
   * - keepout/wires
     - an M6 to M7 via at the keep-out's centre, its path going up to M7
     - ``FAIL  keepout/wires: 1 nets with wires below M7 in the keep-out: keepout_probe_v6 on M6``
   * - pins/sides
     - ``smp_data[0]`` moved from the west edge to the east
     - ``FAIL  pins/sides: 1 signal pins off their edge: smp_data[0] on east (wanted west)``
   * - macros/orientation
     - slice ``u_line_t1/u_macro`` turned from R0 to MY in place
     - ``FAIL  macros/orientation: 8 of 9 macros as planned; u_line_t1/u_macro MY (wanted R0)``
   * - macros/orientation
     - top sample queue macro turned from R0 to MY in place
     - ``FAIL  macros/orientation: 6 of 7 macros as planned; u_sample_queue/u_ram/u_macro MY (wanted R0)``
   * - macros/plan
     - ``u_bank_t1_odd/u_macro`` moved 20 um west
     - ``FAIL  macros/plan: ...; u_bank_t1_odd/u_macro R0 at x 128.66 (east column wants R0 at the edge)``
   * - slvt
     - 30% of the slice's LVT cells swapped to their SLVT twins
     - ``FAIL  slvt: 20334 of 66086 cells, 30.8% (at most 28%)``
   * - chains/count
     - scan input of the middle flop of slice chain 2 left open
     - ``FAIL  chains/count: 7 of 8 chains run from scan_in to scan_out; chain 2: net u_gather/_02680_ reaches 0 scan sinks``
   * - chains/balance
     - the flops of slice chain 1 spliced into chain 0
     - ``FAIL  chains/balance: lengths 2059 0 1030 1030 1029 1030 1030 1030, longest 100.0% over the mean (at most 5%)``
   * - chains/balance
     - the flops of top chain 1 spliced into chain 0
     - ``FAIL  chains/balance: lengths 957 0 479 479 479 479 479 479, longest 99.8% over the mean (at most 5%)``
   * - mbist/cycles
     - the ``test=mbist`` log with its counts set to 25,000
     - ``FAIL  mbist/cycles: 25000 core cycles in mbist_25000.log (second run: run 1, 25000 cycles from request to done, ports closed 10253 cycles), limit 20000``
   * - mbist
     - the same log without its count lines
     - ``FAIL  mbist: build/checks/bad/mbist_no_figure.log prints no MBIST cycle count``
   * - mbist
     - the same log cut before ``BENCH PASS``
     - ``FAIL  mbist: build/checks/bad/mbist_unfinished.log did not end with BENCH PASS, so its counts are not trusted``
   * - ir/total
     - slice 0.55% and top 2.10% in made-up reports
     - ``FAIL  ir/total: 1.25 x (0.550 + 2.100) = 3.313% of the supply, limit 3%``
   * - ir
     - a top report without ``ir_drop_pct``
     - ``FAIL  ir: build/checks/bad/ir_top_missing.json has no figure ir_drop_pct (the ir check did not run or did not finish)``
   * - ir/total
     - a slice report of the workload with a top report of the MBIST load
     - ``FAIL  ir/total: the reports come from different loads (_mbist, workload)``
   * - ir
     - the top report's path does not exist
     - ``FAIL  ir: build/signoff/fsu_top/report.json not found`` and ``FAIL  ir/total: no drop for fsu_top, so the sum is undecided``

The M6 to M7 via passed the earlier version of ``keepout/wires``, which took each via's layer from the
direction of its path. A via now counts on both of its layers.

Figures on the design
---------------------

.. table::

   ===================  ======================  ======================  ======================
   item                 slice, placed           slice, routed           top, placed
   ===================  ======================  ======================  ======================
   utilization          53.1%                   55.8% (after the ECO)   --
   cells alone          41.9% of the free core  45.2% of the free core  --
   aspect               --                      --                      1:1.00
   channels             --                      --                      10.01 and 10.01 um
   keep-out             --                      --                      empty, blocked M1 to M6
   pins/sides           all on the spine edge   all on the spine edge   all on their edges
   macros/orientation   9 of 9                  9 of 9                  7 of 7
   SLVT                 726 of 66,086 (1.1%)    1,743 of 72,245 (2.4%)  0 of 19,014
   chains               8 of 1,029 to 1,030     8 of 1,029 to 1,030     8 of 478 to 479
   ===================  ======================  ======================  ======================

MBIST takes 10,330 core cycles from the register port and 10,520 from the TAP in the top bench on the
RTL (``signoff run signoff/fsu_top.toml --only bench``), against 20,000. The activity run of the power
check with the MBIST load on the routed slice gives the same 10,330.

The slice's static drop first read 1.2046% on VDD and 1.1775% on VSS at 93.5 mW
(``signoff run signoff/fsu_slice.toml --only power,ir`` on the routed slice), of which 61.0 mW was the
kit's placeholder power tables of the memories. The sign-off configurations now read the memories without
those tables (``scripts/macro_views.py``) and add the specification's estimates, and the figures of the
final runs are in ``runs/signoff.rst``.

Top floorplan in CI
-------------------

CI lays out only the slice, so the top's keep-out, pin sides and layers were judged only on the routed top
in ``make signoff``. CI now also runs the top's floorplan stage (step ``top-floorplan``, ``make
ci-top-floorplan``) and the check on its database (step ``top-floorplan-check``). The stage reads the
top's netlist from step ``top-netlist``, and the abstract and slow timing model that
``flow/scripts/slice_views.tcl`` writes from the slice of step ``slice-place`` after global placement. It
runs in ``build/ci/top-floorplan``, so the flow's stamps in ``build/flow`` stay as they are. The slice's
outline and pins are set in its floorplan stage, and the flow's own pin placement is skipped because the
footprint script places them, so the abstract from placement has the outline and pins of the final one.
Its grid and via stacks already occupy M1 to M6, so it obstructs the same layers over the whole slice as
the routed abstract does.

With ``--floorplan`` the check asks only the macros to be placed and leaves the chains out, which are
stitched at global placement. Three items were added for every top database: ``keepout/placement``,
``keepout/rows`` and ``routing/slices``. ``keepout/blockages`` asks only that the obstructions cover the
keep-out, so a larger keep-out passes it, and only ``keepout/placement`` fails on one.

Each bad setting was one change in a copy of the checkout, run through the same stage and check. The
runs started from a clean checkout whose slice took 11 min 34 s through global placement at four threads.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - setting
     - result
   * - as committed
     - ``fsu_top: 17 passed, 0 failed``, with ``INFO  spine: y 161.73 to 211.95 um; keep-out x 134.04 to
       159.04, y 174.34 to 199.34 um`` on a 373.09 x 373.68 um die
   * - ``keepout_west_offset`` 50.0 in ``top_geometry.tcl``
     - ``FAIL  keepout/placement: a placement blockage of exactly the keep-out; blockages: x 124.04 to
       149.04, y 174.34 to 199.34``, and ``keepout/rows`` (94 rows), ``keepout/instances`` (94 endcaps),
       ``keepout/blockages`` (open on M1 to M6) and ``keepout/wires`` (12 supply shapes on M1 to M6) fail;
       ``fsu_top: 12 passed, 5 failed``
   * - ``keepout_size`` 30.0 in ``top_geometry.tcl``
     - ``FAIL  keepout/placement: a placement blockage of exactly the keep-out; blockages: x 131.54 to
       161.54, y 171.84 to 201.84``, the only failure
   * - ``fill_ready`` placed with the features in ``top_pins.tcl``
     - ``FAIL  pins/sides: 1 signal pins off their edge: fill_ready on east (wanted west)``
   * - ``MAX_ROUTING_LAYER = M8`` in ``flow/fsu_top/config.mk``
     - ``FAIL  routing/setting: MAX_ROUTING_LAYER is M8, the plan's top signal layer is M7``
   * - an M7 obstruction of 1 x 1 um added to the slice abstract
     - ``FAIL  routing/slices: the slice abstract's pins and obstructions on M1, M2, M3, M4, M5, M6, M7 (at
       most M6)``. Across the whole slice it stops the stage itself: ``[ERROR PDN-0006] VSS on M6 is
       blocked by obstructions on M7 for u_slice0``
   * - no placed slice
     - the stage fails (``cp: cannot stat .../3_3_place_gp.odb``) and so does the check: ``FAIL  database:
       build/ci/top-floorplan/top/results/asap7/fsu_top/base/2_floorplan.odb not found``

The check exits with 1 in every bad case and with 0 as committed. Run as steps of a trimmed copy of
``scripts/ci.sh`` at four threads, the stage took 83 s and the check 5 s. Of the stage, the top's netlist
read takes 7 s, the floorplan, macro, tapcell and grid steps 38 s, and the rest, mostly the slice's views,
38 s. Nearly all of it runs on one thread, so CI's flow lane at eight threads is about 1.5 minutes longer.

Misses and what was not checked
-------------------------------

CI judges the top's floorplan only. The top's chains, its SLVT share after repair and its signal wires
are judged on the routed top in ``make signoff`` alone, and CI does not place the top. The slice's timing
model in CI comes from a globally placed slice with estimated wires, and only the slow corner is loaded,
so the floorplan stage's timing repair in CI is not that of the flow. That repair moves no macro or pin.
On a floorplan, ``keepout/wires`` sees the grid's shapes alone.

The new items also pass on the top after global placement from the same floorplan (``3_3_place_gp.odb``,
20 of 21 items with 8 chains of 477 to 482 flops). The one failure there is ``keepout/instances``: global
placement leaves five buffers in the keep-out (``place3349``, ``place3772``, ...) ahead of legalization,
so that item is meant for ``3_place.odb`` and later.

The utilization rule follows the specification, which sizes the outline so that cells and macros fill
53% of the core. The cells alone fill 41.9% of the area that the macros leave, which the script prints as
information.

The routed top and the IR sum of both levels are in ``runs/signoff.rst``.
