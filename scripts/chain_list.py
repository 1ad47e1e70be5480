# usage, from the repository root:
#   openroad -exit -no_init -python scripts/chain_list.py OUT SLICE_DB [TOP_DB] [--lengths FILE]
# With the slice alone its 8 chains are listed, with the top all 40.

import argparse
import re
import sys
from pathlib import Path

import odb

CHAINS = 8
SLICES = 4
# the register port's flops hang behind the scan clock mux, which gives them reg_clk in
# func and clk in shift
CLOCK_ROOTS = {"clk": "clk", "reg_clk": "reg_clk", "tap_tck": "tap_tck", "u_clock_mux/u_cell": "reg_clk"}


class Untraced(Exception):
    pass


def load(path):
    if not Path(path).is_file():
        raise Untraced(f"{path} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise Untraced(f"{path} holds no block")
    return db.getChip().getBlock()


def sinks(net, inverted, seen):
    """(kind, name, inst, inverted) of every scan sink reached from net through buffers and inverters."""
    found = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            found.append(("port", bterm.getName(), None, inverted))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master.startswith("SDF") and pin == "SI":
            found.append(("flop", inst.getName(), inst, inverted))
        elif master.startswith("DLL") and pin == "D":
            found.append(("latch", inst.getName(), inst, inverted))
        elif inst.getMaster().isBlock() and pin.startswith("scan_in"):
            found.append(("block", pin, inst, inverted))
        elif re.match(r"(BUF|HB|INV)", master) and inst.getId() not in seen:
            seen.add(inst.getId())
            out = next((one for one in inst.getITerms() if one.isOutputSignal()), None)
            if out is not None and out.getNet() is not None:
                found += sinks(out.getNet(), inverted ^ master.startswith("INV"), seen)
    return found


def clock_domain(inst):
    """The clock tree that an instance's CLK pin hangs on, traced back through buffers, inverters and gates."""
    iterm = inst.findITerm("CLK")
    net = iterm.getNet() if iterm is not None else None
    root = None
    for _ in range(64):
        if net is None:
            break
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            root = ports[0]
            break
        driver = next((one for one in net.getITerms() if one.isOutputSignal()), None)
        if driver is None:
            break
        cell = driver.getInst()
        master = cell.getMaster().getName()
        if re.match(r"(BUF|HB|INV|CKINV)", master):
            net = cell.findITerm("A").getNet()
        elif master.startswith("ICG"):
            net = cell.findITerm("CLK").getNet()
        else:
            root = cell.getName()
            break
    else:
        raise Untraced(f"clock of {inst.getName()} not traced")
    if root not in CLOCK_ROOTS:
        raise Untraced(f"clock of {inst.getName()} comes from {root or 'no driver'}, which is no known tree")
    return CLOCK_ROOTS[root]


def output(inst):
    for name, inverting in (("QN", True), ("Q", False)):
        iterm = inst.findITerm(name)
        if iterm is not None and iterm.getNet() is not None:
            return iterm.getNet(), inverting
    raise Untraced(f"{inst.getName()} drives nothing")


def walk(block, net, prefix, chain, steps, enter):
    """Follows a chain from net to a scan_out port, adding flops and latches to steps; returns the port and parity."""
    inverted = False
    for _ in range(len(block.getInsts()) + 1):
        found = sinks(net, inverted, set())
        if len(found) != 1:
            names = ", ".join(prefix + name for _, name, _, _ in found[:4])
            raise Untraced(f"{block.getName()} chain {chain}: net {prefix}{net.getName()} reaches {len(found)} scan sinks" + (f" ({names})" if found else ""))
        kind, name, inst, inverted = found[0]
        if kind == "port":
            return name, inverted
        if kind == "block":
            out_pin, inverted = enter(inst, name, inverted, steps)
            iterm = inst.findITerm(out_pin)
            if iterm is None or iterm.getNet() is None:
                raise Untraced(f"{block.getName()} chain {chain}: {inst.getName()}/{out_pin} drives nothing")
            net = iterm.getNet()
            continue
        if any(step[1] == prefix + name for step in steps):
            raise Untraced(f"{block.getName()} chain {chain}: loop at {prefix}{name}")
        steps.append((kind, prefix + name, clock_domain(inst)))
        net, inverting = output(inst)
        inverted ^= inverting
    raise Untraced(f"{block.getName()} chain {chain}: longer than the design")


def slice_chains(block):
    chains = {}
    for index in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None or bterm.getNet() is None:
            raise Untraced(f"{block.getName()}: no net on scan_in[{index}]")
        steps = []
        port, inverted = walk(block, bterm.getNet(), "", index, steps, None)
        chains[f"scan_in[{index}]"] = (port, inverted, steps)
    return chains


def top_chains(block, inner):
    """Chains of the top; a slice's chain is taken from inner, its own chains keyed by scan_in pin."""
    def enter(inst, pin, inverted, steps):
        if pin not in inner:
            raise Untraced(f"{inst.getName()}/{pin} is no slice chain")
        port, parity, inside = inner[pin]
        steps += [(kind, f"{inst.getName()}/{name}", domain) for kind, name, domain in inside]
        return port, inverted ^ parity

    chains = {}
    for index in range(CHAINS * (SLICES + 1)):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None or bterm.getNet() is None:
            raise Untraced(f"{block.getName()}: no net on scan_in[{index}]")
        steps = []
        port, inverted = walk(block, bterm.getNet(), "", index, steps, enter)
        chains[f"scan_in[{index}]"] = (port, inverted, steps)
    return chains


def domain_order(steps):
    order = []
    for kind, _, domain in steps:
        if kind == "flop" and (not order or order[-1] != domain):
            order.append(domain)
    return order


def partitions(steps, level):
    names = []
    for kind, name, _ in steps:
        part = name.split("/")[0] if re.match(r"u_slice\d+/", name) else level
        if kind == "flop" and part not in names:
            names.append(part)
    return names


def read_lengths(path):
    """{scan_in: (scan_out, flops, inversion)} from a scan shift lengths file."""
    rows = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or not all(field.isdigit() for field in (fields[0], fields[3], fields[4])):
            raise Untraced(f"{path}:{number}: unparsed line: {line}")
        rows[fields[1]] = (fields[2], int(fields[3]), int(fields[4]))
    if not rows:
        raise Untraced(f"{path} lists no chains")
    return rows


def main():
    parser = argparse.ArgumentParser(description="scan chain list of the final databases")
    parser.add_argument("out")
    parser.add_argument("slice_db")
    parser.add_argument("top_db", nargs="?")
    parser.add_argument("--lengths", help="the scan shift's lengths file, which every chain must match")
    args = parser.parse_args()
    Path(args.out).unlink(missing_ok=True)

    try:
        slice_block = load(args.slice_db)
        if slice_block.getName() != "fsu_slice":
            raise Untraced(f"{args.slice_db} holds {slice_block.getName()}, not fsu_slice")
        chains = slice_chains(slice_block)
        level, sources = "fsu_slice", [args.slice_db]
        if args.top_db:
            top_block = load(args.top_db)
            if top_block.getName() != "fsu_top":
                raise Untraced(f"{args.top_db} holds {top_block.getName()}, not fsu_top")
            chains = top_chains(top_block, chains)
            level, sources = "fsu_top", [args.top_db, args.slice_db]
        expected = read_lengths(args.lengths) if args.lengths else None
    except Untraced as error:
        print(f"CHAIN LIST FAIL: {error}")
        return 1

    rows, latches, problems = [], [], []
    for index, (scan_in, (scan_out, inverted, steps)) in enumerate(chains.items()):
        flops = sum(kind == "flop" for kind, _, _ in steps)
        if scan_out != f"scan_out[{index}]":
            problems.append(f"{scan_in} ends at {scan_out}")
        if flops == 0:
            problems.append(f"{scan_in} holds no flop")
        rows.append(f"{index:<5} {scan_in:<12} {scan_out:<13} {flops:>5} {int(inverted):>9}  "
                    f"{'>'.join(domain_order(steps)):<12} {'>'.join(partitions(steps, level))}")
        position = 0
        for kind, name, domain in steps:
            if kind == "flop":
                position += 1
            else:
                latches.append(f"{index:<5} {position:>5}  {domain:<8} {name}")
        if expected is not None:
            if scan_in not in expected:
                problems.append(f"{scan_in} is not in {args.lengths}")
            elif expected[scan_in] != (scan_out, flops, int(inverted)):
                problems.append(f"{scan_in}: traced {scan_out} {flops} flops inversion {int(inverted)}, "
                                f"{args.lengths} has {' '.join(map(str, expected[scan_in]))}")
    if expected is not None:
        problems += [f"{pin} of {args.lengths} is not traced" for pin in expected if pin not in chains]

    if problems:
        for problem in problems:
            print(f"CHAIN LIST FAIL: {problem}")
        return 1

    lines = [
        f"# {level} scan chains, generated by scripts/chain_list.py from {' and '.join(sources)}",
        "# flops: scan flops from scan_in to scan_out, which is the shift length in clk cycles",
        "# inversion 1: scan_out shows the complement of the bit shifted in at scan_in",
        "# domains: the clock trees of the chain's flops in shift order, with a lockup latch at each change;",
        "#   reg_clk is the register port's tree behind the scan clock mux, which carries clk in shift",
        "# chain scan_in      scan_out      flops inversion  domains      partitions",
        *rows,
        "",
        "# lockup latches: chain, flops ahead of the latch, clock of the latch, instance",
        *latches,
    ]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    checked = f", lengths and inversions match {args.lengths}" if expected is not None else ""
    print(f"CHAIN LIST PASS: {len(chains)} chains, {sum(1 for _ in latches)} lockup latches{checked}; written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
