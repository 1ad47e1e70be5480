# Umangite-FSU

Umangite-FSU is the factorized-plane field sampler of a radiance-field accelerator. A ray marcher sends it
sample positions, and it returns for each sample a density and twelve appearance features, interpolated
from a scene stored as factor planes and lines in 36 local SRAMs. It is built in ASAP7 for 1.06 GHz
(943 ps) at the slow corner, as a top level (`fsu_top`) holding four copies of one hardened partition
(`fsu_slice`), with 39 SRAM macros, full scan, MBIST for every memory and an IEEE 1149.1 TAP.

![Routed top level: four slices, the spine with the keep-out (red) and the sample queue, the output queue in the east strip](runs/fsu_top_final.png)

The design is **not signed off**. Both levels are routed, have a GDS and have been through a whole
`signoff` run; what fails stands in `signoff/pending` with its figure, and the open items are listed
below. The RTL is frozen at commit `e9da878`, the last change to `rtl/`. From there on an RTL change
needs a reason from a report, a review finding or a failing test, recorded with the change.

## Targets and measured figures

| target | limit | measured | run |
|---|---|---|---|
| core clock, every mode, SS | 943 ps | slice: setup +14.6 ps, hold +1.8 ps (FF); top: setup +0.7 ps, hold -4.8 ps (FF, 14 memory address pins); flat timing hold -16.0 ps | `signoff run`, runs/signoff.rst |
| sustained throughput | 60% of peak | 86.4% of `LANES`/4 (0.432 samples a cycle) | bench `test=workload` |
| latency, no stalls | 26 cycles | 23 cycles | bench `test=isolated` and `test=workload` |
| MBIST, all 39 memories | 20,000 `clk` cycles | 10,330 cycles from the register port, 10,520 from the TAP, all pass | bench `test=mbist`, `scripts/check_targets.py mbist` |
| slice cells (estimate) | about 26,000 | 66,241 synthesized; 72,319 routed with the tree, hold buffers and ECO (`LANES` = 2) | runs/sizing.rst, runs/clock_tree.rst |
| top cells of its own (estimate) | about 16,000 | 23,900 routed, with its tree and hold buffers (19,004 placed) | runs/signoff.rst |
| partition utilization | 53% | 53.1% placed, 55.8% routed (cells and macros in a 164.4 x 159.6 um core) | `scripts/check_floorplan.py` |
| outline | aspect 1:1 to 1:1.5, channels at most 12 um | die 373.1 x 373.7 um (139,415 um2), aspect 1.00, channels 10.0 um | `scripts/check_floorplan.py` |
| SLVT share | at most 28% of cells | slice 2.4%, top 0.2% | `scripts/check_floorplan.py` |
| scan chains | 8 a level, longest within 5% of the mean | slice 8 of 1,029 to 1,030 flops, top 8 of 478 to 479; all 40 shifted on the final netlists | `scripts/scan_shift.sh` |
| static IR drop, workload | slice 0.6%, top 1.8%; 3% in all at 1.25 times the load | slice 0.68% VDD, 0.92% VSS; top 7.86% VDD, VSS not judged (two cut-off pieces); `check_targets.py ir` undecided, 1.25 x (0.92 + 7.86) = 11.0% from the VDD figure | `signoff run`, `scripts/check_targets.py ir` |
| static IR drop, MBIST | the same limits | slice 0.73% VDD, 0.92% VSS; top 7.86% VDD | `signoff/*_mbist.toml` |
| power, SS, sustained workload | (estimate) | slice 59.3 mW, MBIST load 51.7 mW; top 265.2 mW (each slice counted with its own workload run, in both loads) | `signoff run` |
| coverage | 90% of lines and branches | 100% and 100% at both levels (one reasoned exclusion) | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | `signoff run --only mutants` |
| every mode closed at both levels | `signoff` PASS | not yet: see Open items | runs/signoff.rst |

Memory power is the specification's estimate (256x64 3 mW, 128x64 2.5 mW, 256x128 5 mW at full rate),
so every power and IR figure is an estimate. Timing of paths through the memories rests on their
typical-only views.

## What is here

| folder | contents |
|---|---|
| `doc/` | the specification, the interface (ports, registers, TAP codes) and the design review |
| `rtl/` | SystemVerilog of both levels, one module per file; macros and synchronizers behind wrappers |
| `models/` | simulation models of the three macros (the kit's models differ from their Liberty, or merge writes) |
| `model/` | the Python reference model, its self-test and the generator of `tests/cases/` |
| `tb/` | the self-checking top-level bench, the scan shift bench and the four-state reset check |
| `constraints/` | one SDC per mode (`func`, `mbist`, `shift`) per level |
| `flow/` | OpenROAD-flow-scripts configurations and the hook scripts (floorplan, pins, grid, scan, clock tree, ECOs) |
| `signoff/`, `designs/` | sign-off configurations with the locked limits, the MBIST-load configurations, the design files and the pending list |
| `scripts/` | CI, the project's own checks (floorplan and scan, targets, flat timing, scan shift), memory views and bump feed points |
| `runs/` | run records, `signoff.csv` and layout pictures |

## Use

Tools: the `signoff` command (required; it is the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing (`.ci/run` calls it): model self-test, generated cases current, bench, coverage and mutants on the RTL, MBIST cycles, four-state reset check, slice through global placement, `signoff --early` on both levels, floorplan and scan check |
| `make cases` | regenerates `tests/cases/` from the model |
| `make -f flow/flow.mk slice-abstract top-eco` | both levels to GDS with their ECOs and the slice's views, results in `build/flow/` |
| `make signoff` | rebuilds both levels, runs `signoff` on each (and on the MBIST loads) and the project's own checks; hours |
| `make scan-shift`, `make flat-sta` | the scan shift simulation and flat timing alone |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and chain lengths in `build/handoff/` |

`build/` may be a link to a cache folder; every result is rebuilt from committed files.

The project's own checks stand beside `signoff` for what it does not measure: the scan shift
(`scripts/scan_shift.sh`), flat timing across the hierarchy (`scripts/flat_sta.sh`), the floorplan, scan
and threshold-mix targets (`scripts/check_floorplan.py`), and MBIST cycles and the 1.25-times IR sum
(`scripts/check_targets.py`). Each was seen to fail on a bad input (runs/own_checks.rst).

## Open items

Each stands in `signoff/pending` with its figure. The figures are from the last whole runs (runs/signoff.rst);
the fixes and the partial runs that judged them are in runs/closure.rst.

| class | level | worst figure | cause and next step |
|---|---|---|---|
| IR | top | 7.86% on VDD against 1.8% | new grid (M7 pairs over the slices' pin middles, M8 and M9 at 1.98 um, feed points over each pad): 1.46% VDD, 1.75% VSS in an own analysis (runs/closure.rst); a whole run is next |
| IR | slice | 0.68% on VDD, 0.92% on VSS against 0.6% | M5 every 2.7 um: 0.30% and 0.28% in `signoff run --only power,ir` (runs/closure.rst, s2); a whole run is next |
| hold | top | -4.8 ps at FF in func and mbist, 14 output queue address pins | ECOs now read extracted wires for each corner; on run t2 every slack item passes |
| hold | top, shift | -246 ps at SS, 124 endpoints | scan clock balanced at the mux and the crossings bounded in `fsu_top.shift.sdc`; every slack item passes on t2 |
| hold | flat | -16.0 ps at FF, 109 slice-to-top endpoints | the top's flow repairs hold with a 5% early derate on the slices' arcs; flat timing not yet rerun |
| grid | top | two 18 nm pieces of the ground rail cut off at the die's south-east corner | still present after the ECO of t2 |
| routing | top | one M6 spacing fault at the keep-out's west edge; 35 south M7 pins over the denser M7 straps in t2 | moving the pins off the straps failed global route (t4); the pins or the straps' south ends have to move |
| equivalence to RTL | slice | 1,167 of 7,165 registers unmatched or differing | mapping register arrays word by word in synthesis passes the check on the synthesized netlist, but moves the slice outline, which must first be held at its specified figure |
| clock slew | top | 273 ps at TT against 60 ps on 4 register port flip-flops | registers hung on inner tree nets, now moved to leaves; `clocks` passes on t2 |
| levels | top | the slice's run is open (ir, rtl) | follows the slice |

Every other check of the two whole runs passed or had nothing to judge (runs/signoff.rst).
The outline is 1.5 times the plan's first estimate, because the cell counts are far above the estimates
(runs/sizing.rst).
