# Umangite-FSU

Umangite-FSU is the factorized-plane field sampler of a radiance-field accelerator. A ray marcher sends it
sample positions, and it returns for each sample a density and twelve appearance features, interpolated
from a scene stored as factor planes and lines in 36 local SRAMs. It is built in ASAP7 for 1.06 GHz
(943 ps) at the slow corner, as a top level (`fsu_top`) holding four copies of one hardened partition
(`fsu_slice`), with 39 SRAM macros, full scan, MBIST for every memory and an IEEE 1149.1 TAP.

![Routed top level: four slices, the spine with the keep-out (red) and the sample queue, the output queue in the east strip](runs/fsu_top_final.png)

The design is **not signed off** as a whole. The partition **`fsu_slice` gives SIGNOFF PASS** on a whole
`signoff run` of its layout s5d (runs/fifth_pass.rst), recorded into `runs/signoff.csv` with `--record`. The
top level (`fsu_top`, layout t9) is not: its whole run passes 24 checks and fails on functional setup and
hold, the slew of the scan-mode select net, a missing port buffer, and two loops in its netlist through
`scan_out[0]` and `scan_out[1]` that the corridor buffering made (fixed in `top_corridors.tcl` and checked
on t9's clock tree database, not yet run to a layout). What fails stands in `signoff/pending` with its
figure and cause. In this pass the slice's deck, routing and LVS closed (the ECO's database now keeps the
router's patches), and at the top the grid, IR, routing, LVS, deck, `clocks` (port skew), `levels`, the
shift hold and the scan output setup closed. The RTL is frozen at commit `e9da878`, the last change to
`rtl/`. From there on an RTL change needs a reason from a report, a review finding or a failing test,
recorded with the change. Release 1.0 has not been built.

## Targets and measured figures

| target | limit | measured | run |
|---|---|---|---|
| core clock, every mode, SS | 943 ps | slice: setup +3.5 ps, hold +8.0 ps (FF), signed off; top: func setup -62.6 ps (SS), hold -9.4 ps (FF) in every mode, shift setup +164.8 ps | `signoff run`, runs/fifth_pass.rst (s5d, t9) |
| sustained throughput | 60% of peak | 86.4% of `LANES`/4 (0.432 samples a cycle) | bench `test=workload` |
| latency, no stalls | 26 cycles | 23 cycles | bench `test=isolated` and `test=workload` |
| MBIST, all 39 memories | 20,000 `clk` cycles | 10,330 cycles from the register port, 10,520 from the TAP (RTL bench); on the netlists of s5d and t9 10,350 and 10,530, all 39 pass, one faulty model fails exactly its memory | bench `test=mbist`, `scripts/gl_mbist.sh` (runs/gl_mbist.rst, runs/fifth_pass.rst) |
| slice cells (estimate) | about 26,000 | 65,917 synthesized; 72,743 routed with the tree, hold buffers and ECO (`LANES` = 2) | runs/sizing.rst, runs/third_pass.rst |
| top cells of its own (estimate) | about 16,000 | 18,796 synthesized; 25,465 routed, with its tree and hold buffers | runs/third_pass.rst |
| partition utilization | 53% | 52.9% at synthesis, 55.9% routed (cells and macros in the specified 164.4 x 159.6 um core) | `scripts/check_floorplan.py` |
| outline | aspect 1:1 to 1:1.5, channels at most 12 um | die 373.1 x 373.7 um (139,415 um2), aspect 1.00, channels 10.0 um | `scripts/check_floorplan.py` |
| SLVT share | at most 28% of cells | slice 3.7%, top 0.3% | `scripts/check_floorplan.py` |
| scan chains | 8 a level, longest within 5% of the mean | top 8 of 477 to 482 flops (0.7% over the mean), each starting and ending on `clk`; all 40 shifted on s5c and t8 (3,903 cycles); on t9 38 of 40 (chains 0 and 1 broken at their ports) | `scripts/scan_shift.sh`, runs/fourth_pass.rst, runs/fifth_pass.rst |
| static IR drop, workload | slice 0.6%, top 1.8%; 3% in all at 1.25 times the load | slice 0.319%, top 1.565%; 1.25 x (0.319 + 1.565) = 2.355% | `signoff run` (s5d, t9), `scripts/check_targets.py ir` |
| static IR drop, MBIST | the same limits | slice 0.307%, top 1.561%; sum 1.867% | `signoff/*_mbist.toml` |
| power, SS, sustained workload | (estimate) | slice 59.7 mW, MBIST load 51.8 mW; top 266.9 mW (each slice counted with its own workload run, in both loads) | `signoff run` (s5d, t9) |
| coverage | 90% of lines and branches | 100% and 100% at both levels (one reasoned exclusion) | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | `signoff run --only mutants` |
| every mode closed at both levels | `signoff` PASS | slice: SIGNOFF PASS (s5d); top: not yet, see Open items | runs/fifth_pass.rst |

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

Each stands in `signoff/pending` with its figure, from the whole runs of runs/fifth_pass.rst (slice s5d,
top t9).

| class | level | worst figure | cause and next step |
|---|---|---|---|
| setup, func | top | -62.6 ps at SS, `u_issue/clamp_event` to `u_regs/clamp_count[13]` | the shift session reads the shift constraints alone and put four hold buffers in front of a functionally critical D pin; it must leave such endpoints to buffers on the short path's own branch |
| hold, every mode | top | -9.4 ps at FF, `prefetch1[145]` to `out_data[123]/SI` | the ECO moved 53 port registers that were 40 to 41 ps from the mean (inside the 47.2 ps limit) to leaves near the mean; move only registers over the limit, and only as far as needed |
| slew | top | 460 ps against 320 ps on the `scan_mode` select net | an INVx1 in the spine drives the clock mux in the east strip with no buffer; not yet repaired by the flow |
| port buffer | top | `scan_in[5]` meets a flop's SI with no buffer | the port buffer is gone by the final netlist; the step that removed it is not yet found |
| structure, equiv, rtl | top | loops through `scan_out[0]`, `scan_out[1]` and their corridor nets; 199 registers unlike the RTL | corridor chains left the port's name on the chain's first net; `top_corridors.tcl` now renames it, not yet run to a layout; whether the 199 registers follow from the loops is not shown |
| flat timing, scan shift | both | flat timing gives no figure on t9 (4 partially annotated port nets); the top's chains 0 and 1 read x at `scan_out[0]` and `scan_out[1]`, the other 38 shift | the same port nets |
| record | top | slack moved from the recorded t7 figures | to be recorded from a passing run |
| MBIST load | top | the top's MBIST power and IR count each slice at its workload power (59.7 mW, against 51.8 mW in MBIST), so they are an upper bound; about 235.4 mW from two runs' figures | the `report` key of the slice's `[[macro]]` counted the slices as nothing when pointed at the MBIST run (runs/fourth_pass.rst) |
| limit | slice, top | the locked `cells` (52,000 and 32,000) are twice the requirement's "about 26,000" and "about 16,000" | the lock is kept; at the requirement's figure the slice's 65,917 synthesized cells would be 2.5 times the plan, over `size`'s 1.5 |
| release | both | release 1.0 and `signoff run --release` not run | needs the top closed and one clean rebuild (about five hours) |

Every other check of the two whole runs passed or had nothing to judge (runs/fifth_pass.rst). The slice's
deck ran on 58 of its 289 windows, the draw that `signoff` takes by default. Closed in earlier passes: the slice's memory pin hold, the top's port hold (func and mbist pass),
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
