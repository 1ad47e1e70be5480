# Umangite-FSU

Umangite-FSU is the factorized-plane field sampler of a radiance-field accelerator. A ray marcher sends it
sample positions, and it returns for each sample a density and twelve appearance features, interpolated
from a scene stored as factor planes and lines in 36 local SRAMs. It is built in ASAP7 for 1.06 GHz
(943 ps) at the slow corner, as a top level (`fsu_top`) holding four copies of one hardened partition
(`fsu_slice`), with 39 SRAM macros, full scan, MBIST for every memory and an IEEE 1149.1 TAP.

![Routed top level: four slices, the spine with the keep-out (red) and the sample queue, the output queue in the east strip](runs/fsu_top_final.png)

**Release 1.0 (commit `427b16b`) is the only signed-off release.** From a clone with an empty `build/`, one
rebuild made both levels from synthesis to GDS with their ECOs, and `signoff` gave **SIGNOFF PASS** on each,
under the release bars as well (runs/seventh_pass.rst). It has neither the clock gating nor the six mends below.

**The current RTL is not signed off in any layout.** It gates the clock of every register group that loads
under one enable (release 1.1; specification, section Clock gating), and it mends six defects that release
1.0 has: a request held through `reg_rst_n` was acknowledged on the next access; a reader on a stopped or
slow clock never read done for its own MBIST run; the register port's power-up state could start a run;
Test-Logic-Reset kept a waiting TAP request; the slices ignored a swap whose unused term bits are 3; and at
`LANES` = 4 a sample after a line fill could read the old word while plane words held the line beat back.
Each mend has a test that fails on the RTL before it (`scripts/repair_bench.sh`, `scripts/line_order_bench.sh`;
runs/repair_bench.rst, runs/line_order_bench.rst). Where its layout stands:

- The last finished layout is of commit `ee575d0`: both levels from an empty `build/`, synthesis to GDS
  with both ECO rounds each, and `make signoff` (issue 42; the project's records hold no run of it). The
  slice passed. The top gave **SIGNOFF FAIL** on hold in scan shift at every corner (FF -20.5 ps, 17 of
  8,766 endpoints; TT -14.2 ps; SS -12.3 ps) on crossings between the core's flops and the register port's,
  and on the record of `hold_slack_ns`; no other item failed.
- Commit `86cb0dc` mends that cause in the top's second ECO round: hold in shift is repaired after the
  round's edits and before its route, and the port leaf delay leaves the register port's flops out
  (runs/sixteenth_pass.rst). It has run only on a probe top at global route.
- No clean rebuild with the flow of `86cb0dc` has finished: the top has not given SIGNOFF PASS on the
  current RTL, no run of the current RTL is recorded with `--record`, and the project's own checks have not
  run on its final databases. The furthest such rebuild from an empty `build/` repeated run s1's slice
  figures through the end of the slice's first ECO round (setup -9.44 ps, hold -2.98 ps at SS on the flow's
  extraction, 4 h 15 min from synthesis at 14 threads) and its second round's edits; the rest of that round,
  the slice's views, the whole top and both levels' sign-off did not run before the session had to land.
  A whole rebuild takes more than ten hours on this machine, longer than a session, and the build cache has
  not survived from one session to the next (runs/sixteenth_pass.rst).

Any further RTL change needs a reason from a report, a review finding or a failing test, recorded with it.

## Targets and measured figures

| target | limit | measured | run |
|---|---|---|---|
| core clock, every mode, SS | 943 ps | release 1.0: slice setup +3.5 ps, hold +8.0 ps (FF); top setup +25.1 ps, hold +2.3 ps (FF); flat timing setup +3.0 ps, hold +2.3 ps; signed off. Current RTL: slice s1 setup +1.75 ps, hold +5.27 ps (FF), signed off before the top's last RTL mend; top s2 (second ECO round) setup +21.9 ps, hold +6.8 ps (FF), flat timing hold +5.7 ps at FF, not signed off (port skew); top of the rebuild of `ee575d0`: hold in shift -20.5 ps (FF), -14.2 ps (TT), -12.3 ps (SS), not signed off | `signoff run`, `scripts/flat_sta.sh` (runs/seventh_pass.rst, runs/twelfth_pass.rst, runs/fourteenth_pass.rst); `make signoff` of `ee575d0` (issue 42, runs/sixteenth_pass.rst) |
| sustained throughput | 60% of peak | 86.4% of `LANES`/4 (0.432 samples a cycle) | bench `test=workload` |
| latency, no stalls | 26 cycles | 23 cycles | bench `test=isolated` and `test=workload` |
| MBIST, all 39 memories | 20,000 `clk` cycles | 10,330 cycles from the register port, 10,520 from the TAP (RTL bench); on the release netlists and on s1's 10,350 and 10,530, all 39 pass, one faulty model fails exactly its memory | bench `test=mbist`, `scripts/gl_mbist.sh` (runs/gl_mbist.rst, runs/seventh_pass.rst) |
| slice cells (estimate) | about 26,000 | 65,917 synthesized; 72,743 routed with the tree, hold buffers and ECO (`LANES` = 2) | runs/sizing.rst, runs/third_pass.rst |
| top cells of its own (estimate) | about 16,000 | 18,796 synthesized; 25,929 placed at release, with its tree, hold buffers and ECO | release 1.0 (runs/seventh_pass.rst) |
| partition utilization | 53% | run s1: 53.6% routed (cells and macros in the specified 164.4 x 159.6 um core); release 1.0: 52.9% at synthesis, 55.9% routed | `scripts/check_floorplan.py` |
| outline | aspect 1:1 to 1:1.5, channels at most 12 um | die 373.1 x 373.7 um (139,415 um2), aspect 1.00, channels 10.0 um | `scripts/check_floorplan.py` |
| SLVT share | at most 28% of cells | run s1: slice 5.5%, top 0.3%; release 1.0: slice 3.7%, top 0.4% | `scripts/check_floorplan.py` |
| scan chains | 8 a level, longest within 5% of the mean | run s1: top 8 of 477 to 483 flops (0.9% over the mean), slice 8 of 1,032 to 1,033; all 40 shifted on s1's netlists (3,918 cycles); release 1.0: top 8 of 477 to 482 flops (0.7% over the mean), each starting and ending on `clk`; all 40 shifted on the release netlists (3,903 cycles) | `scripts/scan_shift.sh`, runs/seventh_pass.rst |
| static IR drop, workload | slice 0.6%, top 1.8%; 3% in all at 1.25 times the load | run s1: slice 0.464%, top 1.275%; 1.25 x (0.464 + 1.275) = 2.174%; release 1.0: slice 0.319%, top 1.565%; 1.25 x (0.319 + 1.565) = 2.355% | `signoff run` (runs/twelfth_pass.rst; release 1.0), `scripts/check_targets.py ir` |
| static IR drop, MBIST | the same limits | run s1: slice 0.417%, top 1.275%, sum 1.692%; release 1.0: slice 0.306%, top 1.565%; sum 1.871% | `signoff/*_mbist.toml` (release 1.0) |
| power, SS, sustained workload | (estimate) | run s1: slice 48.6 mW, MBIST load 38.0 mW; top 219.8 mW, MBIST load 219.9 mW; release 1.0: slice 59.7 mW, MBIST load 51.8 mW; top 267.1 mW, MBIST load 267.1 mW (each slice counted with its own workload run, in both loads) | `signoff run` (release 1.0) |
| coverage | 90% of lines and branches | slice 100% and 100%; top 100% and 100% with the repair bench, 99.8% and 99.8% (1,108 of 1,110 lines, 474 of 475 branches) with the locked bench alone, which binds at a release; one reasoned exclusion at each level | `signoff run --only coverage`, repaired RTL (runs/twelfth_pass.rst) |
| mutants | 26 of 30, 14 of 20 | slice 30 of 30, 18 of 20; top 29 of 30, 20 of 20 | `signoff run --only mutants`, repaired RTL (runs/twelfth_pass.rst) |
| every mode closed at both levels | `signoff` PASS | release 1.0: slice and top SIGNOFF PASS, also under `--release`, from one rebuild. Current RTL: slice s1 SIGNOFF PASS (`--record`, 28 passed), to run again on the current RTL (`levels`); top s2 (second ECO round) SIGNOFF FAIL (`--record`, 27 passed; `clocks` on port skew, `levels`); top of the rebuild of `ee575d0` SIGNOFF FAIL on hold in shift and `record` | runs/seventh_pass.rst, runs/twelfth_pass.rst, runs/fourteenth_pass.rst, runs/sixteenth_pass.rst |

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
| `tb/` | the self-checking top-level bench, the directed clock-gating bench, the arbiter and gather unit benches, the repair bench, the scan shift bench and the four-state reset check |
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
| `make ci` | the checks of every landing (`.ci/run` calls it): model self-test, generated cases current, bench, coverage and mutants on the RTL, MBIST cycles, four-state reset check, the gating bench, the arbiter, gather, line order and repair benches, slice through global placement, `signoff --early` on both levels, floorplan and scan check of the placed slice, and the top's floorplan on the placed slice's abstract with its keep-out, pin sides and layers checked (`make ci-top-floorplan`, runs/own_checks.rst) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make -f flow/flow.mk slice-abstract top-eco2` | both levels to GDS with their two ECO rounds each and the slice's views, results in `build/flow/`; the top's second round starts with flat timing and a slow-corner clock arrival session on its first |
| `make signoff` | rebuilds both levels, runs `signoff` on each (and on the MBIST loads) and the project's own checks, the scan shift and the gate-level MBIST among them, four at a time (`SIGNOFF_JOBS`): the slice's as soon as its views are built, while the top is laid out; hours |
| `make -k release` | the release: `make signoff` with the slice's run under the release bars (`--release`, against the committed figures) and the top's figures recorded (`--record`), then the top's `--release` run beside `make handoff`; `signoff` takes `--release` and `--record` only in runs of their own |
| `make scan-shift`, `make flat-sta` | the scan shift simulation and flat timing alone |
| `sh scripts/gating_bench.sh` | the directed clock-gating bench (`tb/fsu_gating_tb.sv`) beside the locked one, on Verilator; part of `make ci` |
| `sh scripts/arbiter_bench.sh`, `sh scripts/gather_bench.sh` | the arbiter and the gather alone at four and two lanes (`tb/fsu_arbiter_tb.sv`, `tb/fsu_gather_tb.sv`; runs/arbiter_bench.rst, runs/gather_bench.rst); part of `make ci` |
| `sh scripts/line_order_bench.sh` | line fills against sample reads of the same word at the top built at four lanes, with plane words holding the line beat back (`tb/fsu_line_order_tb.sv`, 4 runs); part of `make ci` |
| `sh scripts/repair_bench.sh` | the register port, MBIST reader, power-up, Test-Logic-Reset and swap decode cases (`tb/fsu_repair_tb.sv`, 134 runs; runs/repair_bench.rst); part of `make ci`, and five of its runs are an extra bench of the top's sign-off |
| `python3 scripts/power_breakdown.py DIR/power/instances.tsv` | a level's power from a `signoff` run, by part (tree, gates, flip-flops, hold buffers, logic) and by unit |
| `make gl-mbist` | MBIST on the final netlists of the top and its four slices, from the TAP, with one memory's model faulty, and from the register port (runs/gl_mbist.rst) |
| `make handoff` | from the final databases: GDS, LEF, Liberty of every mode at SS, TT and FF, netlists, SPEF at each corner, the SDC of each mode and the chain list in `build/handoff/`, then `scripts/check_handoff.py` (runs/handoff.rst) |

`build/` may be a link to a cache folder; every result is rebuilt from committed files. Each flow stage
keeps a stamp in `build/flow/stamps/` that holds the sha256 of every file it reads (RTL, SDCs, hook scripts,
the slice views, the previous stage's results) and the settings it takes from its `config.mk` and
`flow/flow.mk`, and it is rerun only when that stamp changes, so a fresh checkout over an old cache reruns
only the stages whose inputs differ. `make -n -f flow/flow.mk top-eco2` lists the stages that are due, and
`python3 scripts/check_staleness.py` checks the scheme on fake results (runs/staleness.rst).

The project's own checks stand beside `signoff` for what it does not measure: the scan shift
(`scripts/scan_shift.sh`), flat timing across the hierarchy (`scripts/flat_sta.sh`), the floorplan, scan
and threshold-mix targets (`scripts/check_floorplan.py`), and MBIST cycles and the 1.25-times IR sum
(`scripts/check_targets.py`), the clock gates' fanout, enable depth and placement (`scripts/check_gates.py`), the gate-level MBIST (`scripts/gl_mbist.sh`) and the hand-off folder
(`scripts/check_handoff.py`, `scripts/chain_list.py`). Each was seen to fail on a bad input
(runs/own_checks.rst, runs/gl_mbist.rst, runs/handoff.rst).

## Open items

Every check of release 1.0's runs passes or has nothing to judge (runs/seventh_pass.rst). `signoff/pending`
is empty, so `make signoff` fails on every open miss below until a layout meets it. What is still open:

| class | level | worst figure | cause and next step |
|---|---|---|---|
| hold in scan shift | top | the rebuild of `ee575d0` (`make signoff`, issue 42): FF -20.5 ps on `u_regs/core_rdata[10]` to `u_regs/reg_rdata[10]` (17 of 8,766 endpoints, 164.5 ps in all), TT -14.2 ps (10), SS -12.3 ps on `u_regs/core_ack` to `u_regs/u_core_ack_sync/meta` (3); `record` fails on `hold_slack_ns` (-20.5 against 6.8 ps) | the second ECO round now repairs hold under the shift constraints after its edits, in a session of its own, and routes afterwards, and its port leaf delay leaves the register port's flops out (commit `86cb0dc`); shown on a probe top at global route, not yet on a routed top (runs/sixteenth_pass.rst) |
| port skew | top | run s2 after its second ECO round: `clocks` fails on port skew in func and mbist at SS, 34 of 1,083 port registers up to 59.1 ps from the mean against 47.2 ps, all in the output queue; the rebuild of `ee575d0`, with the port leaf delay, lists no port skew failure (issue 42; its figure was not reported) | the port leaf delay (`flow/scripts/port_leaf_delay.tcl`, runs/fifteenth_pass.rst) now leaves the register port's flops out, so the next layout must show port skew met again |
| port leaf delay mean | top | the slow-corner arrival list counts the register port's 138 flops among its 3,856 `clk` registers, which on the probe top put the mean about 19 ps below that of the `clk` flops alone (812.0 against about 831 ps) | the step aims at that mean; whether sign-off's mean counts those flops was not read (runs/sixteenth_pass.rst) |
| repaired design | both | slice s1 SIGNOFF PASS before the top's last RTL mend; top s2 SIGNOFF FAIL on port skew and `levels`; the rebuild of `ee575d0` SIGNOFF FAIL at the top on hold in shift | the slice's whole sign-off again, the top's second round with the port step, the top's whole sign-off, both MBIST loads' power and IR, and the own checks on the final databases. A clean rebuild with the flow of `86cb0dc` got as far as the end of the slice's first ECO round (runs/sixteenth_pass.rst); a whole rebuild, more than ten hours on this machine by the stage times there, does not fit in one session from an empty cache |
| flat hold, timing views | both | run s2 after its second round: flat timing has no violation (hold +8.4 ps at SS, +5.7 ps at FF). Before that round it read `u_return/ret_data[8]/D` at -7.4 ps at SS where sign-off's top read +29.1 ps: the slice's timing view holds one delay for each arc, from the slice's late analysis, so the top's early arrival at a slice output comes out about 25 ps late (`feat_data[8]`: view 397.9 to 403.5 ps, flat early 355.0 ps at SS) | the top's second ECO round now takes flat timing's slack for its hold margins; the views themselves are unchanged, so sign-off's top alone still reads hold on slice outputs as better than it is (runs/fourteenth_pass.rst) |
| clock gate enables | top | `scripts/check_gates.py` on s1's and s2's top: five gates' enables 3 or 4 logic levels from a register (`u_fill_dist` even gates from `entry0_addr[15]`, `u_return` tag entries 15 to 17 from `tag_wr`), against the plan's two; the same on the floorplan database | synthesis of the top's gated RTL; the check had not been run on the gated top before; mending it is an RTL change outside issue 25's repairs |
| stage stamps | flow | `scripts/check_staleness.py`: 72 of 73 checks pass; a changed typical Liberty of the slice reruns the top, whose stages never read it (runs/staleness.rst, runs/sixteenth_pass.rst) | `scripts/stage_stamp.py` takes every `*_LIB_FILES` as read by every OpenROAD stage; a narrower rule changes every stage's stamp, so it waits for a rebuild of both levels |
| hold cells | slice, release 1.1 | 2,921 in f8 against the aim of at most 2,465 (half of release 1.0's 4,929); f7 had 2,426 with leaves of 32; s1 had 4,531 after global route and 4,733 signed off; the top on s1 has 6,498 (`scripts/power_breakdown.py`) | in s1 2,058 hold cells reach only D pins, most through the inverter behind another register's `QN`, and 335 only scan inputs, so short functional paths between registers on different gates' clocks set the count (runs/twelfth_pass.rst); the paths were not traced to their gates |
| gated top | top, release 1.1 | run s2: 219.7 mW at SS in the fourteenth pass's sign-off, against the target of 243 mW; not signed off | the port skew and the gate enables |
| hold margin | top | run s2 after its second round: +6.8 ps at FF in sign-off in every mode, +5.7 ps at FF in flat timing; release 1.0: +2.3 ps on `u_mbist_ctrl/result[30]` to `tap_snap_data[22]/SI` | the second round repairs hold to 8 ps on the flow's extraction, and its route takes some back |
| MBIST load | top | the top's MBIST power and IR count each slice at its workload power (run s1: 48.6 mW, against 38.0 mW in MBIST; release 1.0: 59.7 and 51.8 mW), so they are an upper bound; about 177.5 mW on s1 from two runs' figures (219.9 - 4 x 10.6) | the `report` key of the slice's `[[macro]]` counted the slices as nothing when pointed at the MBIST run (runs/fourth_pass.rst) |
| limit | slice, top | the locked `cells` (52,000 and 32,000) are twice the requirement's "about 26,000" and "about 16,000" | the lock is kept; at the requirement's figure the slice's 65,917 synthesized cells would be 2.5 times the plan, over `size`'s 1.5 |

The slice's deck ran on 58 of its 289 windows and the top's on 289 of its 1,444, the draws that `signoff`
takes by default; the other windows were not run. Closed in this pass (runs/seventh_pass.rst): the release
rehearsal's port skew and hold (the ECO measured clock arrivals 24 ps above sign-off's mean; the port
registers now move at the clock tree stage, and the ECO moves the rest no further than it must), and the
release itself.

The slice's `rtl` check proves 25,768 of its 25,790 compare points. The other 22 are next-state bits of
`feature_q` in `fsu_combine` (all 18 of lane 1 and four of lane 0), the register after the six-operand sum
of the products. The prover's conflict limit runs out on that sum in every mapping tried, so these points
rest on the check's 64 random runs of 20,000 cycles, which found no difference, and on the bench's runs
at gate level, which pass. A register stage inside the sum makes the proof complete at one more cycle of
latency, and it is not taken while the RTL is frozen (runs/equivalence.rst).

The outline is 1.5 times the plan's first estimate, because the cell counts are far above the estimates
(runs/sizing.rst).
