# usage, from the repository root:
#   python3 scripts/check_targets.py mbist build/signoff/fsu_top/bench [LOG ...]
#   python3 scripts/check_targets.py ir build/signoff/fsu_slice/report.json build/signoff/fsu_top/report.json
#   python3 scripts/check_targets.py ir --factor 1 SLICE_MBIST/report.json TOP_MBIST/report.json
#   python3 scripts/check_targets.py power build/signoff/fsu_slice/report.json build/signoff/fsu_top/report.json

import argparse
import json
import re
import sys
from pathlib import Path

MBIST_MAX_CYCLES = 20000

# Static drop is linear in the load, so the drop at 1.25 times the workload's power is 1.25 times the
# drop that signoff reports. The MBIST load is judged as it is (--factor 1). The slice's drop adds to
# the top's, because the slice is fed from the top's grid at its M6 pins.
IR_LOAD_FACTOR = 1.25
IR_MAX_PCT = 3.0
IR_LEVELS = ("fsu_slice", "fsu_top")

# release 1.1's power targets at SS on the sustained workload. Release 1.0's slice drew 10.07 mW in its
# clock network and 10.71 mW in its flip-flops (signoff run of its rebuild, runs/eighth_pass.rst), and
# the gated slice must draw at least 25% less in the two together
POWER_MAX_MW = {"fsu_slice": 54.0, "fsu_top": 243.0}
RELEASE_1_0_CLOCK_AND_SEQUENTIAL_MW = 10.069 + 10.710
CLOCK_AND_SEQUENTIAL_SAVING = 0.25

MBIST_LINES = (re.compile(r"^FIGURE mbist_cycles (\d+)\s*$"),
               re.compile(r": run \d+, (\d+) cycles from (?:request|Update-DR) to done"))


def fail(name, detail):
    print(f"FAIL  {name}: {detail}")
    return 1


def mbist_logs(paths):
    logs = []
    for path in map(Path, paths):
        if path.is_dir():
            logs += [(log, False) for log in sorted(path.rglob("*.log"))]
        else:
            logs.append((path, True))
    return logs


def check_mbist(paths):
    runs, failures, figures = [], 0, 0
    for log, named in mbist_logs(paths):
        if not log.is_file():
            failures += fail("mbist", f"{log} not found")
            continue
        text = log.read_text(errors="replace").splitlines()
        found = []
        for line in text:
            for pattern in MBIST_LINES:
                match = pattern.search(line)
                if match:
                    found.append((int(match.group(1)), line.strip()))
                    figures += pattern is MBIST_LINES[0]
        if not found:
            if named:
                failures += fail("mbist", f"{log} prints no MBIST cycle count")
            continue
        if not any(line.strip() == "BENCH PASS" for line in text) or any(line.startswith("BENCH FAIL") for line in text):
            failures += fail("mbist", f"{log} did not end with BENCH PASS, so its counts are not trusted")
            continue
        worst = max(found)
        runs.append((worst[0], log.name, worst[1]))
        print(f"INFO  mbist/{log.name}: {len(found)} counts, longest {worst[0]} ({worst[1]})")

    if not figures:
        failures += fail("mbist", "no 'FIGURE mbist_cycles' line in the logs read")
    if not runs:
        return 1
    cycles, name, line = max(runs)
    if cycles > MBIST_MAX_CYCLES:
        failures += fail("mbist/cycles", f"{cycles} core cycles in {name} ({line}), limit {MBIST_MAX_CYCLES}")
    else:
        print(f"PASS  mbist/cycles: longest run {cycles} core cycles in {name}, limit {MBIST_MAX_CYCLES}")
    return 1 if failures else 0


def check_ir(paths, factor):
    failures, drops, runs = 0, {}, set()
    for path in map(Path, paths):
        if not path.is_file():
            failures += fail("ir", f"{path} not found")
            continue
        try:
            report = json.loads(path.read_text())
        except json.JSONDecodeError as error:
            failures += fail("ir", f"{path} is not JSON ({error})")
            continue
        run = report.get("name")
        figure = report.get("figures", {}).get("ir_drop_pct")
        name = next((level for level in IR_LEVELS if run == level or str(run).startswith(level + "_")), run)
        if name not in IR_LEVELS:
            failures += fail("ir", f"{path} is the report of {name}, not of {' or '.join(IR_LEVELS)}")
        elif name in drops:
            failures += fail("ir", f"{path} is a second report of {name}")
        elif not isinstance(figure, (int, float)):
            failures += fail("ir", f"{path} has no figure ir_drop_pct (the ir check did not run or did not finish)")
        else:
            drops[name] = figure
            runs.add(str(run)[len(name):])
            power = report["figures"].get("power_mw")
            load = f"{power:.1f} mW" if isinstance(power, (int, float)) else "a power not given"
            print(f"INFO  ir/{name}: {figure:.3f}% static drop at {load} ({path})")

    if len(runs) > 1:
        failures += fail("ir/total", f"the reports come from different loads ({', '.join(sorted(suffix or 'workload' for suffix in runs))})")
        return 1
    missing = [name for name in IR_LEVELS if name not in drops]
    if missing:
        failures += fail("ir/total", f"no drop for {', '.join(missing)}, so the sum is undecided")
        return 1
    total = factor * sum(drops.values())
    terms = " + ".join(f"{drops[name]:.3f}" for name in IR_LEVELS)
    detail = f"{factor:g} x ({terms}) = {total:.3f}% of the supply, limit {IR_MAX_PCT:g}%"
    if total > IR_MAX_PCT:
        failures += fail("ir/total", detail)
    else:
        print(f"PASS  ir/total: {detail}")
    return 1 if failures else 0


def check_power(paths):
    failures, seen = 0, set()
    for path in map(Path, paths):
        if not path.is_file():
            failures += fail("power", f"{path} not found")
            continue
        try:
            report = json.loads(path.read_text())
        except json.JSONDecodeError as error:
            failures += fail("power", f"{path} is not JSON ({error})")
            continue
        name = report.get("name")
        figures = report.get("figures", {})
        if name not in POWER_MAX_MW:
            failures += fail("power", f"{path} is the report of {name}, not of {' or '.join(POWER_MAX_MW)}")
            continue
        seen.add(name)
        power = figures.get("power_mw")
        if not isinstance(power, (int, float)):
            failures += fail(f"power/{name}", f"{path} has no figure power_mw (the power check did not finish)")
            continue
        detail = f"{power:.1f} mW at SS on the workload, target at most {POWER_MAX_MW[name]:g} mW"
        if power > POWER_MAX_MW[name]:
            failures += fail(f"power/{name}", detail)
        else:
            print(f"PASS  power/{name}: {detail}")
        if name == "fsu_slice":
            clock, sequential = figures.get("clock_power_mw"), figures.get("sequential_power_mw")
            if not isinstance(clock, (int, float)) or not isinstance(sequential, (int, float)):
                failures += fail("power/clock_and_flops", f"{path} lacks clock_power_mw or sequential_power_mw")
                continue
            limit = (1 - CLOCK_AND_SEQUENTIAL_SAVING) * RELEASE_1_0_CLOCK_AND_SEQUENTIAL_MW
            detail = (f"clock {clock:.2f} + flip-flops {sequential:.2f} = {clock + sequential:.2f} mW, at most "
                      f"{limit:.2f} mW ({CLOCK_AND_SEQUENTIAL_SAVING:.0%} below release 1.0's "
                      f"{RELEASE_1_0_CLOCK_AND_SEQUENTIAL_MW:.2f})")
            if clock + sequential > limit:
                failures += fail("power/clock_and_flops", detail)
            else:
                print(f"PASS  power/clock_and_flops: {detail}")
    for name in POWER_MAX_MW:
        if name not in seen:
            failures += fail(f"power/{name}", "no report of this level was given")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="MBIST cycle, static IR and power targets")
    commands = parser.add_subparsers(dest="command", required=True)
    mbist = commands.add_parser("mbist", help="MBIST cycles from bench logs, or folders of them")
    mbist.add_argument("logs", nargs="+")
    ir = commands.add_parser("ir", help="slice plus top static drop from signoff's report.json of each level")
    ir.add_argument("--factor", type=float, default=IR_LOAD_FACTOR, help=f"load over the run's power (default {IR_LOAD_FACTOR:g})")
    ir.add_argument("reports", nargs="+")
    power = commands.add_parser("power", help="release 1.1's power targets from signoff's report.json of each level")
    power.add_argument("reports", nargs="+")
    args = parser.parse_args()

    if args.command == "mbist":
        return check_mbist(args.logs)
    if args.command == "power":
        return check_power(args.reports)
    return check_ir(args.reports, args.factor)


if __name__ == "__main__":
    sys.exit(main())
