# Umangite-FSU

Umangite-FSU is the factorized-plane field sampler of a radiance-field accelerator. A ray marcher sends it
sample positions, and it returns for each sample a density and twelve appearance features, interpolated
from a scene stored as factor planes and lines in 36 local SRAMs. It is built in ASAP7 for 1.06 GHz
(943 ps) at the slow corner, as a top level (`fsu_top`) holding four copies of one hardened partition
(`fsu_slice`), with 39 SRAM macros, full scan, MBIST for every memory and an IEEE 1149.1 TAP.

![Routed top level: four slices, the spine with the keep-out (red) and the sample queue, the output queue in the east strip](runs/fsu_top_final.png)

The design is **not signed off**. Both levels are routed, have a GDS and have been through a whole
`signoff` run again (runs/fourth_pass.rst: slice s5c, top t8); what fails stands in `signoff/pending` with
its figure and cause, and the open items are listed below. In this pass the slice's timing closed (setup
+3.5 ps, hold +8.0 ps), the top's scan stitching, port hold and signal slew closed, and the scan shift (40
chains) and the gate-level MBIST (39 of 39 memories, 10,530 cycles from the TAP) pass on the final netlists.
The new ECO routing lost the router's patches to an extraction and left both layouts with open via
enclosures at sign-off's deck, which the committed ECO scripts now avoid but which has not been run again.
s4b and t7 (runs/third_pass.rst) remain the layouts with the fewer faults. The RTL is frozen at commit
`e9da878`, the last change to `rtl/`. From there on an RTL change needs a reason from a report, a review
finding or a failing test, recorded with the change. Release 1.0 has not been built.

## Targets and measured figures

| target | limit | measured | run |
|---|---|---|---|
| core clock, every mode, SS | 943 ps | slice: setup +3.5 ps, hold +8.0 ps (FF); top: func and mbist pass, shift hold -109.7 ps (FF, 66 register port endpoints) and shift output setup -27.2 ps; flat timing reads no violation | `signoff run`, runs/fourth_pass.rst (s5c, t8) |
| sustained throughput | 60% of peak | 86.4% of `LANES`/4 (0.432 samples a cycle) | bench `test=workload` |
| latency, no stalls | 26 cycles | 23 cycles | bench `test=isolated` and `test=workload` |
| MBIST, all 39 memories | 20,000 `clk` cycles | 10,330 cycles from the register port, 10,520 from the TAP (RTL bench); on the final netlists 10,350 and 10,530, all 39 pass, one faulty model fails exactly its memory | bench `test=mbist`, `scripts/gl_mbist.sh` (runs/gl_mbist.rst, runs/fourth_pass.rst) |
| slice cells (estimate) | about 26,000 | 65,917 synthesized; 72,743 routed with the tree, hold buffers and ECO (`LANES` = 2) | runs/sizing.rst, runs/third_pass.rst |
| top cells of its own (estimate) | about 16,000 | 18,796 synthesized; 25,465 routed, with its tree and hold buffers | runs/third_pass.rst |
| partition utilization | 53% | 52.9% at synthesis, 55.9% routed (cells and macros in the specified 164.4 x 159.6 um core) | `scripts/check_floorplan.py` |
| outline | aspect 1:1 to 1:1.5, channels at most 12 um | die 373.1 x 373.7 um (139,415 um2), aspect 1.00, channels 10.0 um | `scripts/check_floorplan.py` |
| SLVT share | at most 28% of cells | slice 3.7%, top 0.3% | `scripts/check_floorplan.py` |
| scan chains | 8 a level, longest within 5% of the mean | top 8 of 477 to 482 flops (0.7% over the mean), each starting and ending on `clk`; all 40 shifted on s5c and t8 (3,903 cycles) | `scripts/scan_shift.sh`, runs/fourth_pass.rst |
| static IR drop, workload | slice 0.6%, top 1.8%; 3% in all at 1.25 times the load | slice 0.320%, top 1.561%; 1.25 x (0.320 + 1.561) = 2.351% | `signoff run`, `scripts/check_targets.py ir` |
| static IR drop, MBIST | the same limits | slice 0.307%, top 1.561%; sum 1.867% | `signoff/*_mbist.toml` |
| power, SS, sustained workload | (estimate) | slice 59.7 mW, MBIST load 51.8 mW; top 266.9 mW (each slice counted with its own workload run, in both loads) | `signoff run` |
| coverage | 90% of lines and branches | 100% and 100% at both levels (one reasoned exclusion) | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | `signoff run --only mutants` |
| every mode closed at both levels | `signoff` PASS | not yet: see Open items | runs/fourth_pass.rst |

Memory power is the specification's estimate (256x64 3 mW, 128x64 2.5 mW, 256x128 5 mW at full rate),
so every power and IR figure is an estimate. Timing of paths through the memories rests on their
typical-only views.

## What is here

| folder | contents |
|---|---|
| `doc/` | the specification, the interface (ports, registers, TAP codes), the integration notes (pins, clocks, budgets, power and IR, views), the test document (MBIST and scan sequences, chains, 1149.1 deviations) and the design review |
| `rtl/` | SystemVerilog of both levels, one module per file; macros and synchronizers behind wrappers |
| `models/` | simulation models of the three macros (the kit's models differ from their Liberty, or merge writes) |
| `model/` | the Python reference model, its self-test and the generator of `tests/cases/` |
| `tb/` | the self-checking top-level bench, the scan shift bench and the four-state reset check |
| `constraints/` | one SDC per mode (`func`, `mbist`, `shift`) per level |
| `flow/` | OpenROAD-flow-scripts configurations and the hook scripts (floorplan, pins, grid, scan, clock tree, ECOs) |
| `signoff/`, `designs/` | sign-off configurations with the locked limits, the MBIST-load configurations, the design files and the pending list |
| `scripts/` | CI, the project's own checks (floorplan and scan, targets, flat timing, scan shift), memory views, bump feed points, and the pin map and clock insertion of the integration notes |
| `runs/` | run records, `signoff.csv` and layout pictures |

## Use

Tools: the `signoff` command (required; it is the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing (`.ci/run` calls it): model self-test, generated cases current, bench, coverage and mutants on the RTL, MBIST cycles, four-state reset check, slice through global placement, `signoff --early` on both levels, floorplan and scan check |
| `make cases` | regenerates `tests/cases/` from the model |
| `make -f flow/flow.mk slice-abstract top-eco` | both levels to GDS with their ECOs and the slice's views, results in `build/flow/` |
| `make signoff` | rebuilds both levels, runs `signoff` on each (and on the MBIST loads) and the project's own checks, the scan shift and the gate-level MBIST among them; hours |
| `make scan-shift`, `make flat-sta` | the scan shift simulation and flat timing alone |
| `make gl-mbist` | MBIST on the final netlists of the top and its four slices, from the TAP, with one memory's model faulty, and from the register port (runs/gl_mbist.rst) |
| `make handoff` | from the final databases: GDS, LEF, Liberty of every mode at SS, TT and FF, netlists, SPEF at each corner, the SDC of each mode and the chain list in `build/handoff/`, then `scripts/check_handoff.py` (runs/handoff.rst) |

`build/` may be a link to a cache folder; every result is rebuilt from committed files. Each flow stage
keeps a stamp in `build/flow/stamps/` that holds the sha256 of every file it reads (RTL, SDCs, hook scripts,
the slice views, the previous stage's results) and the settings it takes from its `config.mk` and
`flow/flow.mk`, and it is rerun only when that stamp changes, so a fresh checkout over an old cache reruns
only the stages whose inputs differ. `make -n -f flow/flow.mk top-eco` lists the stages that are due, and
`python3 scripts/check_staleness.py` checks the scheme on fake results (runs/staleness.rst).

The project's own checks stand beside `signoff` for what it does not measure: the scan shift
(`scripts/scan_shift.sh`), flat timing across the hierarchy (`scripts/flat_sta.sh`), the floorplan, scan
and threshold-mix targets (`scripts/check_floorplan.py`), and MBIST cycles and the 1.25-times IR sum
(`scripts/check_targets.py`), the gate-level MBIST (`scripts/gl_mbist.sh`) and the hand-off folder
(`scripts/check_handoff.py`, `scripts/chain_list.py`). Each was seen to fail on a bad input
(runs/own_checks.rst, runs/gl_mbist.rst, runs/handoff.rst).

## Open items

Each stands in `signoff/pending` with its figure, from the whole runs of runs/fourth_pass.rst (slice s5c,
top t8).

| class | level | worst figure | cause and next step |
|---|---|---|---|
| drc, routing | slice, top | 17,274 open V1 enclosures and 5,356 corner spacings (slice) | the ECO wrote its database after `extract_parasitics`, which takes the router's patches out of the wires (38,063 of 38,063 on t8's routed top); the ECOs now write first; run both ECOs again |
| lvs, drc | slice, top | 5 and 8 M2 shapes of the database missing from the GDS | first seen with the s5 ECOs; not yet located |
| hold, shift | top | -109.7 ps at FF on 66 register port endpoints | the scan clock's delay chain ends in a net across slice 1 (246 ps at FF); give the clock mux its `clk` from a tree branch in the east strip |
| slew | top | 857 ps against 320 ps on 12 pins | the same scan clock nets over slice 1 |
| setup, shift | top | -27.2 ps at SS, `scan_out[1]` | not yet diagnosed |
| grid, ir | top | 170 supply pins of the 85 corridor buffers on no net | `top_corridors.tcl` must run `global_connect` after it places them |
| clocks | top | port skew 57.3 ps against 47.2 ps on 14 of 1,082 port registers | not yet diagnosed |
| flat timing | both | no violation read flat, against the top's -109.7 ps in shift | the two runs disagree; not yet explained |
| levels, record | top | follow the slice's open run and the changed figures | |
| MBIST load | top | the top's MBIST power and IR count each slice at its workload power (59.7 mW, against 51.8 mW in MBIST), so they are an upper bound; about 235.4 mW from two runs' figures | the `report` key of the slice's `[[macro]]` counted the slices as nothing when pointed at the MBIST run (runs/fourth_pass.rst) |
| limit | slice, top | the locked `cells` (52,000 and 32,000) are twice the requirement's "about 26,000" and "about 16,000" | the lock is kept; at the requirement's figure the slice's 65,917 synthesized cells would be 2.5 times the plan, over `size`'s 1.5 |
| release | both | release 1.0 and `signoff run --release` not run | needs the layouts above closed and one clean rebuild (about five hours) |

Every other check of the two whole runs passed or had nothing to judge (runs/fourth_pass.rst). The
closed items of the third pass: the slice's memory pin hold, the top's port hold (func and mbist pass),
the stitching (`crossings` passes), the stale slice views (`macros` passes), t7's LVS short and the
strip's scan signal slew.

The slice's `rtl` check proves 25,768 of its 25,790 compare points. The other 22 are next-state bits of
`feature_q` in `fsu_combine` (all 18 of lane 1 and four of lane 0), the register after the six-operand sum
of the products. The prover's conflict limit runs out on that sum in every mapping tried, so these points
rest on the check's 64 random runs of 20,000 cycles, which found no difference, and on the bench's runs
at gate level, which pass. A register stage inside the sum makes the proof complete at one more cycle of
latency, and it is not taken while the RTL is frozen (runs/equivalence.rst).

The outline is 1.5 times the plan's first estimate, because the cell counts are far above the estimates
(runs/sizing.rst).
