# Umangite-FSU

Umangite-FSU is the factorized-plane field sampler of a radiance-field accelerator. A ray marcher sends it
sample positions, and it returns for each sample a density and twelve appearance features, interpolated
from a scene stored as factor planes and lines in 36 local SRAMs. It is built in ASAP7 for 1.06 GHz
(943 ps) at the slow corner, as a top level (`fsu_top`) holding four copies of one hardened partition
(`fsu_slice`), with 39 SRAM macros, full scan, MBIST for every memory and an IEEE 1149.1 TAP.

![Routed top level: four slices, the spine with the keep-out (red) and the sample queue, the output queue in the east strip](runs/fsu_top_final.png)

**Release 1.0 is commit `427b16b`.** From a clone with an empty `build/`, one rebuild made both levels
from synthesis to GDS with their ECOs, and `signoff` gave **SIGNOFF PASS** on each: the partition
**`fsu_slice`** under the release bars (`signoff run --release`), and the top level **`fsu_top`** in a run
that recorded its figures into `runs/signoff.csv` (`--record`), then **SIGNOFF PASS** under the release bars as well (`signoff run --release`, 30 passed). On the release
netlists the scan shift passes all 40 chains, flat timing has no violation in func, mbist and shift at SS and
FF, and the gate-level MBIST passes through the TAP and the register port. The rebuild ran in three steps at
three commits (4f94205 for the slice, 648e21c and 427b16b after it), and each stage ran once, because a stage
reruns only when its inputs' content changes (runs/seventh_pass.rst gives the times and the steps). The RTL
was frozen for release 1.0 at commit `e9da878`. It was reopened after the release for one reason, power: release
1.1 gates the clock of every register group that loads under one enable (specification, section Clock
gating). Any other RTL change still needs a reason from a report, a review finding or a failing test,
recorded with the change.

**Release 1.1 is in progress, and release 1.0 stays the signed-off release.** The gated RTL of both levels
passes the locked bench (17 of 17 runs at the top, 15 of 15 at the slice, with release 1.0's throughput,
latency and MBIST cycles), the directed gating bench (`scripts/gating_bench.sh`, 9 of 9 runs) and the unit
benches of the arbiter and the gather at four and two lanes. The gated slice, with one buffer level of at most
16 flip-flops under each gate, each memory on a clock buffer of its own ahead at the fast corner, and gates
delayed where their flip-flops miss setup, was taken from its tree stage through routing and its ECO (run f8),
and the whole `signoff run` on it gave **SIGNOFF PASS**: 48.3 mW at SS on the workload (release 1.0: 59.7
mW), 10.7 mW in the clock network and flip-flops (20.8 mW), which meets both slice targets, setup +11.0 ps and
hold +5.9 ps in every mode, clock slew at TT 27.2 ps, and 2,921 hold cells against 4,929 (the aim of half is
missed by 456). The top's tree stage now keeps its clock off paths round the slices and balances its ungated
tree at its subtrees; on g4's slice views (run y5) the top then routes with no violation and ends its ECO at
setup +3.5 ps and hold +1.8 ps on the flow's extraction, with no port register outside sign-off's port skew.
The top on f8's views (run r12) routed with no violation, and its ECO was stopped in its route, so the
gated top is not signed off and its power target is not measured (runs/eleventh_pass.rst, runs/tenth_pass.rst, runs/ninth_pass.rst).

**The RTL of both levels carries five repairs that release 1.0, f8 and r12 lack.** A request held through
`reg_rst_n` could be acknowledged on the next access, a reader on a stopped or slow clock never read done for
its own run, the register port's power-up state could start an MBIST run, Test-Logic-Reset kept a waiting TAP
request, and the slices took a swap whose unused term bits are 3 for no command. `tb/fsu_repair_tb.sv` holds
a test of each (`scripts/repair_bench.sh`): 13 of its 134 runs fail on the RTL before the repairs and all pass
after them (runs/repair_bench.rst). The top's RTL carries a sixth: at `LANES` = 4 a line beat that waited for a fill credit behind plane words let samples accepted after it read the old word, and the top now sends no sample while an odd line beat waits (`scripts/line_order_bench.sh` fails on the RTL before the mend and passes after it, runs/line_order_bench.rst). Run s1's top below predates it. The top was laid out again with it from synthesis (run s2, runs/thirteenth_pass.rst) and given a second ECO round (`make -f flow/flow.mk top-eco2`, runs/fourteenth_pass.rst), whose hold margins take flat timing's slack where the slices' timing views read an endpoint better than flat timing does. On its result the whole `signoff run` (`--record`) gave **SIGNOFF FAIL** with 27 checks passed and two failed: `clocks`, on port skew (34 of the output queue's 1,083 port registers up to 59.1 ps from the mean clock arrival at SS, against 47.2 ps), and `levels`, because the slice's last sign-off (PASS) predates the top's RTL mend, whose files the slice's bench reads, so the slice's sign-off must run again. Slack passes in every mode and corner (setup +21.9 ps at SS, hold +6.8 ps at FF), flat timing has no violation in func, mbist and shift at SS and FF (hold +5.7 ps at FF), the scan shift passes all 40 chains and the gate-level MBIST passes through the TAP, with one faulty memory and through the register port. So the top with the repairs is not signed off. The mbist mode now leaves the memory test select free, so that its
transitions at the start and end of a run are timed at both levels and in flat timing. The repaired design
is being laid out again from synthesis (run s1, runs/twelfth_pass.rst). After two ECO rounds on the routed
slice (`make -f flow/flow.mk slice-eco` and `slice-eco2`), the whole `signoff run` on the slice gave
**SIGNOFF PASS** (28 passed): setup +1.75 ps and hold +5.27 ps in every mode, 48.6 mW at SS on the
workload, its figures recorded into `runs/signoff.csv`; the scan shift, floorplan and clock gate checks pass
on it too. The top was then laid out on the slice's views (`make -f flow/flow.mk top-eco`), and its whole
`signoff run` gave **SIGNOFF FAIL** with 28 checks passed and one failed: `electrical`, the slew at one pin
(`wire4254/A`, 0.487 ns against 0.32 ns) at the end of a 207 um connection from the spine to the east strip.
Its setup is +21.4 ps and hold +4.9 ps in every mode, 219.8 mW at SS; the scan shift passes all 40 chains and
the gate-level MBIST passes through the TAP and the register port. Flat timing misses hold at FF by 9.3 ps
on 317 endpoints inside the slices, and `scripts/check_gates.py` finds five of the top's clock gates with
enables three or four levels deep. So the repaired design is not signed off at the top, and release 1.0
stays the signed-off release (runs/twelfth_pass.rst). The table below gives release 1.0's figures except
where a row names run s1.

## Targets and measured figures

| target | limit | measured | run |
|---|---|---|---|
| core clock, every mode, SS | 943 ps | run s2 (second ECO round): top setup +21.9 ps, hold +6.8 ps (FF), not signed off (port skew); flat timing hold +5.7 ps at FF, no violation in any mode; run s1: slice setup +1.75 ps, hold +5.27 ps (FF), signed off; top setup +21.4 ps, hold +4.9 ps (FF), the top's run failing on one slew; flat timing hold -9.3 ps at FF inside the slices; release 1.0: slice setup +3.5 ps, hold +8.0 ps (FF); top setup +25.1 ps, hold +2.3 ps (FF); both signed off; flat timing setup +3.0 ps, hold +2.3 ps | `signoff run` (runs/twelfth_pass.rst), `scripts/flat_sta.sh`, release 1.0 (runs/seventh_pass.rst) |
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
| every mode closed at both levels | `signoff` PASS | run s2 (second ECO round): top SIGNOFF FAIL (`--record`, 27 passed; `clocks` on port skew, `levels` on the slice's run predating the top's RTL mend; runs/fourteenth_pass.rst); run s1: slice SIGNOFF PASS (`--record`, 28 passed), top SIGNOFF FAIL (`--record`, 28 passed, electrical failed on one pin); release 1.0: slice SIGNOFF PASS under `--release`; top: SIGNOFF PASS (`--record`), SIGNOFF PASS under `--release`; both from the release rebuild | runs/seventh_pass.rst |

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
| `make -f flow/flow.mk slice-abstract top-eco2` | both levels to GDS with their two ECO rounds each and the slice's views, results in `build/flow/`; the top's second round starts with flat timing of its first |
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
is empty: release 1.1's gated slice f8 passes every sign-off check (runs/eleventh_pass.rst). What is still open:

| class | level | worst figure | cause and next step |
|---|---|---|---|
| port skew | top | run s2 after its second ECO round: `signoff` `clocks` fails on port skew in func and mbist at SS, 34 of 1,083 port registers over 47.2 ps from the mean clock arrival, the furthest `u_out_queue/prefetch0[130]` 59.1 ps early; all 34 are in the output queue, and they are the 34 that the first ECO round could not move (no leaf within 30 um nearer the mean, FLW-0979) | the output queue's branch of the tree arrives about 55 ps early after routing; the first round moves single registers to other leaves, which also made the scan-input hold misses that the second round mended; next: a delay on the output queue's branch itself at the tree stage or in an ECO round, then the whole sign-off again (runs/fourteenth_pass.rst) |
| repaired design | both | run s2 (second ECO round): top SIGNOFF FAIL on port skew alone (row above); run s1: slice SIGNOFF PASS (28 passed), top failed on one slew, which s2 no longer has (`electrical` 19 of 19) | the slice's layout stands as signed off in s1, but its sign-off reads the top's RTL through its bench and must run again (`levels`); the top needs the port skew mended |
| flat hold, timing views | both | run s2 after its second round: flat timing has no violation (hold +8.4 ps at SS, +5.7 ps at FF). Before that round it read `u_return/ret_data[8]/D` at -7.4 ps at SS where sign-off's top read +29.1 ps: the slice's timing view holds one delay for each arc, from the slice's late analysis, so the top's early arrival at a slice output comes out about 25 ps late (`feat_data[8]`: view 397.9 to 403.5 ps, flat early 355.0 ps at SS) | the top's second ECO round now takes flat timing's slack for its hold margins; the views themselves are unchanged, so sign-off's top alone still reads hold on slice outputs as better than it is (runs/fourteenth_pass.rst) |
| clock gate enables | top | `scripts/check_gates.py` on s1's and s2's top: five gates' enables 3 or 4 logic levels from a register (`u_fill_dist` even gates from `entry0_addr[15]`, `u_return` tag entries 15 to 17 from `tag_wr`), against the plan's two; the same on the floorplan database | synthesis of the top's gated RTL; the check had not been run on the gated top before; mending it is an RTL change outside issue 25's repairs |
| stage stamps | flow | `scripts/check_staleness.py`: 62 of 63 checks pass; a changed typical Liberty of the slice reruns the top, whose stages never read it (runs/staleness.rst) | `scripts/stage_stamp.py` takes every `*_LIB_FILES` as read by every OpenROAD stage; a narrower rule changes every stage's stamp, so it waits for a rebuild of both levels |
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
