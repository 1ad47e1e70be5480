# usage, from the repository root:
#   openroad -exit -no_init -python scripts/check_gates.py DATABASE [--max-flops 64] [--max-levels 2] [--max-distance-um 10]

import argparse
import math
import re
import sys
from pathlib import Path

import odb

# clock buffers and inverters pass the gated clock on; on the enable side they
# are not counted as logic levels, because the kit's scan flop has only QN and
# repair adds buffers on long wires
PASSING = re.compile(r"^(BUF|INV|HB|CKINV)")
TIES = re.compile(r"^TIE")
LATCH = re.compile(r"^(DLL|DHL)")
ODB_MAGIC = b"EHTABDAN"


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'}  {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1

    def info(self, name, detail):
        print(f"INFO  {name}: {detail}")


def is_gate(inst):
    return inst.getMaster().getName().startswith("ICG")


def clock_pin(inst):
    return next((iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() == "CLK"), None)


def is_register(inst):
    """Standard-cell flops and latches: a CLK pin and no clock-gate function."""
    master = inst.getMaster()
    return not master.isBlock() and not is_gate(inst) and clock_pin(inst) is not None


def output_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def centre(block, inst):
    box = inst.getBBox()
    return um(block, (box.xMin() + box.xMax()) / 2), um(block, (box.yMin() + box.yMax()) / 2)


def clock_sinks(net, seen):
    """(registers, other sinks) that a gated clock net reaches through buffers and inverters."""
    registers, others = [], []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if PASSING.match(master):
            if inst.getId() in seen:
                continue
            seen.add(inst.getId())
            for out in output_iterms(inst):
                if out.getNet() is not None:
                    more_registers, more_others = clock_sinks(out.getNet(), seen)
                    registers += more_registers
                    others += more_others
        elif is_register(inst) and iterm.getMTerm().getName() == "CLK":
            registers.append(inst)
        else:
            others.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    for bterm in net.getBTerms():
        others.append(bterm.getName())
    return registers, others


class EnableDepth:
    """Logic levels from registers, macros, ties and ports to a pin, buffers and inverters free."""

    def __init__(self):
        self.levels = {}
        self.active = set()

    def of_net(self, net):
        if net is None:
            raise ValueError("undriven enable input")
        if any(bterm.getIoType() in ("INPUT", "INOUT") for bterm in net.getBTerms()):
            return 0, "port"
        driver = net.getFirstOutput()
        if driver is None:
            raise ValueError(f"net {net.getName()} has no driver")
        return self.of_inst(driver.getInst())

    def of_inst(self, inst):
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            return 0, f"macro {inst.getName()}"
        if is_register(inst) or is_gate(inst):
            return 0, f"register {inst.getName()}"
        if TIES.match(name):
            return 0, "tie"
        key = inst.getId()
        if key in self.levels:
            return self.levels[key]
        if key in self.active:
            raise ValueError(f"combinational loop through {inst.getName()}")
        self.active.add(key)
        worst = (0, "constant")
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                found = self.of_net(iterm.getNet())
                if found[0] >= worst[0]:
                    worst = found
        self.active.discard(key)
        step = 0 if PASSING.match(name) else 1
        result = (worst[0] + step, worst[1])
        self.levels[key] = result
        return result


def main():
    parser = argparse.ArgumentParser(description="clock gates of a placed or routed level")
    parser.add_argument("database")
    parser.add_argument("--max-flops", type=int, default=64)
    parser.add_argument("--max-levels", type=int, default=2)
    parser.add_argument("--max-distance-um", type=float, default=10.0)
    parser.add_argument("--list", action="store_true", help="print a line for every gate")
    args = parser.parse_args()

    report = Report()
    if not Path(args.database).is_file():
        report.item("database", False, f"{args.database} not found")
        return 2
    # read_db aborts the process on a file that is not a database
    with open(args.database, "rb") as stream:
        if stream.read(8) != ODB_MAGIC:
            report.item("database", False, f"{args.database} is not an OpenDB database")
            return 2
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.database)
    except Exception as error:
        report.item("database", False, f"{args.database} not read: {error}")
        return 2
    chip = db.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None:
        report.item("database", False, f"{args.database} holds no block")
        return 2
    level = block.getName()

    unplaced = [inst for inst in block.getInsts() if inst.getPlacementStatus() in ("NONE", "UNPLACED")]
    report.item("placed", not unplaced, f"{len(unplaced)} of {len(block.getInsts())} instances unplaced"
                + (f": {', '.join(inst.getName() for inst in unplaced[:3])}" if unplaced else ""))

    gates = sorted((inst for inst in block.getInsts() if is_gate(inst)), key=lambda inst: inst.getName())
    registers = [inst for inst in block.getInsts() if is_register(inst)]
    report.item("gates/found", len(gates) > 0, f"{len(gates)} clock gates, {len(registers)} registers")
    if not gates:
        print(f"{level}: {report.passed} passed, {report.failed} failed")
        return 1

    # fanout and position
    depth = EnableDepth()
    gated = set()
    rows = []
    wide, stray, empty, far, deep, unresolved, latched = [], [], [], [], [], [], []
    for gate in gates:
        name = gate.getName()
        gclk = next((iterm for iterm in gate.getITerms() if iterm.getMTerm().getName() == "GCLK"), None)
        if gclk is None or gclk.getNet() is None:
            empty.append(f"{name} (GCLK unconnected)")
            continue
        flops, others = clock_sinks(gclk.getNet(), set())
        gated.update(flop.getId() for flop in flops)
        if others:
            stray.append(f"{name} -> {', '.join(others[:3])}")
        if not flops:
            empty.append(name)
            continue
        # the limit counts flip-flops: a lockup latch at a chain's tail takes the clock of the
        # chain's last flop, behind that flop's gate (scan_tail_3 behind one gate of 64 in run s2)
        latches = [flop for flop in flops if LATCH.match(flop.getMaster().getName())]
        if latches:
            latched.append(f"{name} ({len(flops) - len(latches)} flip-flops, {len(latches)} latch"
                           f"{'es' if len(latches) > 1 else ''})")
        if len(flops) - len(latches) > args.max_flops:
            wide.append(f"{name} ({len(flops) - len(latches)})")
        points = [centre(block, flop) for flop in flops]
        cx = sum(x for x, _ in points) / len(points)
        cy = sum(y for _, y in points) / len(points)
        gx, gy = centre(block, gate)
        distance = math.hypot(gx - cx, gy - cy)
        if distance > args.max_distance_um:
            far.append(f"{name} ({distance:.1f} um)")

        enable = gate.findITerm("ENA")
        try:
            levels, start = depth.of_net(enable.getNet() if enable is not None else None)
        except ValueError as error:
            unresolved.append(f"{name}: {error}")
            levels, start = -1, "?"
        if levels > args.max_levels:
            deep.append(f"{name} ({levels} from {start})")
        rows.append((name, gate.getMaster().getName(), len(flops), levels, start, distance))

    report.item("gates/fanout", not wide and not empty,
                f"every gate drives 1 to {args.max_flops} flip-flops"
                + (f"; over: {', '.join(wide[:5])}" if wide else "")
                + (f"; none: {', '.join(empty[:5])}" if empty else ""))
    if latched:
        report.info("gates/latches", f"{len(latched)} gates also drive latches: {', '.join(latched[:5])}")
    report.item("gates/sinks", not stray, "gated clocks reach only registers through buffers and inverters"
                + (f"; {len(stray)} do not: {'; '.join(stray[:3])}" if stray else ""))
    report.item("gates/enable", not deep and not unresolved,
                f"every enable at most {args.max_levels} logic levels from a register, macro or port"
                + (f"; deeper: {', '.join(deep[:5])}" if deep else "")
                + (f"; not traced: {'; '.join(unresolved[:3])}" if unresolved else ""))
    distances = [row[5] for row in rows]
    report.item("gates/distance", not far,
                f"gate to its registers' centroid at most {args.max_distance_um:g} um"
                + (f" (mean {sum(distances) / len(distances):.1f}, largest {max(distances):.1f})" if distances else "")
                + (f"; {len(far)} further: {', '.join(far[:5])}" if far else ""))

    # every register's clock
    unclocked = []
    for inst in registers:
        net = clock_pin(inst).getNet()
        if net is None:
            unclocked.append(f"{inst.getName()} (no net)")
        elif net.getFirstOutput() is None and not any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            unclocked.append(f"{inst.getName()} (net {net.getName()} undriven)")
    report.item("registers/clock", not unclocked, f"{len(registers) - len(unclocked)} of {len(registers)} registers have a driven clock"
                + (f"; {len(unclocked)} do not: {', '.join(unclocked[:5])}" if unclocked else ""))

    flops = [row[2] for row in rows]
    levels = [row[3] for row in rows]
    report.info("gated", f"{len(gated)} registers behind {len(rows)} gates, {min(flops)} to {max(flops)} a gate;"
                f" enable depth {min(levels)} to {max(levels)}")
    if args.list:
        print("gate\tcell\tregisters\tlevels\tenable start\tdistance_um")
        for name, master, count, level_count, start, distance in rows:
            print(f"{name}\t{master}\t{count}\t{level_count}\t{start}\t{distance:.1f}")

    print(f"{level}: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
