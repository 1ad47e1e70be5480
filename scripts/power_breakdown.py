#!/usr/bin/env python3
"""Power of one level by part and by unit, from signoff's power/instances.tsv.

usage: scripts/power_breakdown.py INSTANCES_TSV [--level slice|top]

Parts: memories (the macros, whose power signoff adds from the specification's
estimates), clock tree (tree buffers and inverters, clock gates, gate delay
buffers, the leaf buffers under the gates), flops and latches, hold buffers, and the other cells. Units are the
first level of hierarchy below the level; the tree, the hold buffers and the
level's own cells (port registers) count under their own names.
"""
import argparse
import collections
import csv
import re
import sys

PARTS = ("memories", "clock tree", "clock gates", "flops", "hold buffers", "combinational")


def fail(message):
    print(f"POWER BREAKDOWN FAIL: {message}")
    sys.exit(1)


def column(header, *names):
    for index, title in enumerate(header):
        if title.strip().lower() in names:
            return index
    fail(f"no column named {' or '.join(names)} in {header}")


def part_of(name, cell):
    # a gated subtree's buffers are named after the gated net, which holds the hierarchy
    leaf = name.rsplit("/", 1)[-1]
    if name.startswith(("clkbuf", "clkload", "delaybuf")):
        leaf = name
    if cell.startswith(("fakeram", "fakeregfile", "fsu_slice")):
        return "memories"
    if cell.startswith("ICG"):
        return "clock gates"
    if leaf.startswith(("clkbuf", "clkload", "delaybuf", "gate_delay", "gate_leaf", "gate_skew", "clkinv", "scan_clock",
                        "memory_clock", "eco_skew", "eco2_skew")):
        return "clock tree"
    if leaf.startswith(("hold", "eco_hold", "eco_shift_hold", "eco2_hold")):
        return "hold buffers"
    if re.match(r"^(SDF|DFF|DLL|DHL|ASYNC)", cell):
        return "flops"
    return "combinational"


def unit_of(name):
    name = name.replace("\\", "")
    if "/" not in name:
        return "level"
    unit = name.split("/", 1)[0]
    return re.sub(r"\[\d+\]", "[k]", unit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    arguments = parser.parse_args()
    try:
        with open(arguments.instances, newline="") as stream:
            rows = list(csv.reader(stream, delimiter="\t"))
    except OSError as error:
        fail(str(error))
    if len(rows) < 2:
        fail(f"{arguments.instances} holds no instance")
    header = rows[0]
    name_at = column(header, "instance", "name")
    cell_at = column(header, "cell", "master", "ref", "lib_cell")
    total_at = column(header, "total", "total_w", "total_mw", "power", "power_mw")
    scale = 1e3 if "_mw" not in header[total_at].lower() else 1.0

    parts = collections.Counter()
    counts = collections.Counter()
    units = collections.Counter()
    for row in rows[1:]:
        if not row or row[0].startswith("#"):
            continue
        try:
            power = float(row[total_at]) * scale
        except (ValueError, IndexError):
            fail(f"unparsed line: {row}")
        name, cell = row[name_at], row[cell_at]
        part = part_of(name, cell)
        parts[part] += power
        counts[part] += 1
        if part not in ("memories", "clock tree", "clock gates", "hold buffers"):
            units[unit_of(name)] += power

    total = sum(parts.values())
    print(f"{'part':<16}{'cells':>8}{'mW':>9}")
    for part in PARTS:
        print(f"{part:<16}{counts[part]:>8}{parts[part]:>9.2f}")
    print(f"{'total':<16}{sum(counts.values()):>8}{total:>9.2f}")
    print()
    print(f"{'unit (flops and logic)':<40}{'mW':>9}")
    for unit, power in units.most_common():
        print(f"{unit:<40}{power:>9.2f}")


if __name__ == "__main__":
    main()
