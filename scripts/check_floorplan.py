# usage, from the repository root:
#   openroad -exit -no_init -python scripts/check_floorplan.py DATABASE [--config flow/LEVEL/config.mk] [--floorplan]

import argparse
import re
import sys
from pathlib import Path

import odb

# slice utilization: cells and macros over the core, as the specification sizes the outline
UTILIZATION_TARGET = 53.0
# The target is a die-cost goal rather than a hard bar, so the figure is printed at every stage and
# judged 5 points either way. Repair, the clock tree and hold buffers add 8 to 24% of the cell area
# on this kit, which is 4 to 13 points here, so a routed slice can read above a placed one.
UTILIZATION_TOLERANCE = 5.0

CHANNEL_MAX_UM = 12.0
ASPECT_RANGE = (1.0, 1.5)
KEEPOUT_SIZE_UM = 25.0
KEEPOUT_WEST_OF_CENTRE_UM = 40.0
KEEPOUT_FREE_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
TOP_LAYER = {"fsu_slice": "M6", "fsu_top": "M7"}
TOP_SUPPLY_LAYER = {"fsu_slice": "M6", "fsu_top": "M9"}
CHAINS = 8
CHAIN_SPREAD = 0.05
SLVT_MAX_SHARE = 0.28
EDGE_TOLERANCE_UM = 0.01
COLUMN_REACH_UM = 5.0

# every macro of a level, with the orientation that puts its pins towards the logic it serves
ORIENTATIONS = {
    "fsu_slice": {
        "u_bank_t0_even/u_macro": "MY", "u_bank_t1_even/u_macro": "MY", "u_bank_t2_even/u_macro": "MY",
        "u_bank_t0_odd/u_macro": "R0", "u_bank_t1_odd/u_macro": "R0", "u_bank_t2_odd/u_macro": "R0",
        "u_line_t0/u_macro": "MY", "u_line_t1/u_macro": "R0", "u_line_t2/u_macro": "R0",
    },
    "fsu_top": {
        "u_slice0": "R0", "u_slice1": "R0", "u_slice2": "MX", "u_slice3": "MX",
        "u_sample_queue/u_ram/u_macro": "R0", "u_out_queue/u_ram_lo/u_macro": "R0", "u_out_queue/u_ram_hi/u_macro": "R0",
    },
}

WEST_PORTS = ("smp_", "fill_")
EAST_PORTS = ("feat_",)
SOUTH_PORTS = ("clk", "rst_n", "reg_", "tap_", "scan_")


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


def settings(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(um(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > EDGE_TOLERANCE_UM
            and min(first[3], second[3]) - max(first[1], second[1]) > EDGE_TOLERANCE_UM)


def covered(area, rects):
    """Whether the rectangles cover the area, less a rounding margin, on the grid of their own edges."""
    area = (area[0] + EDGE_TOLERANCE_UM, area[1] + EDGE_TOLERANCE_UM, area[2] - EDGE_TOLERANCE_UM, area[3] - EDGE_TOLERANCE_UM)
    xs = sorted({area[0], area[2], *[r[i] for r in rects for i in (0, 2) if area[0] < r[i] < area[2]]})
    ys = sorted({area[1], area[3], *[r[i] for r in rects for i in (1, 3) if area[1] < r[i] < area[3]]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects):
                return False
    return True


def layer_number(name):
    match = re.fullmatch(r"[MV](\d+)", name or "")
    return int(match.group(1)) if match else None


def physical_only(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") or master.isFiller() or master.isEndCap()


def standard_cells(block):
    return [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not physical_only(inst.getMaster())]


def find(block, name, report):
    inst = block.findInst(name)
    if inst is None:
        report.item(f"instance/{name}", False, "not in the database")
    return inst


def check_layers(block, level, config, report):
    limit = TOP_LAYER[level]
    given = config.get("MAX_ROUTING_LAYER")
    report.item("routing/setting", given == limit, f"MAX_ROUTING_LAYER is {given}, the plan's top signal layer is {limit}")
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                number = layer_number(box.getTechLayer().getName())
                if number is None or number > layer_number(limit):
                    high.append(f"{bterm.getName()} on {box.getTechLayer().getName()}")
    report.item("routing/pins", not high, f"{len(high)} signal pins above {limit}" + (f": {', '.join(high[:5])}" if high else ""))
    if level == "fsu_top":
        check_slice_abstract(block, report)
    above = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        for layer, _ in wire_shapes(net.getWire()):
            if layer_number(layer) is not None and layer_number(layer) > layer_number(limit):
                above[net.getName()] = layer
    supply_limit = layer_number(TOP_SUPPLY_LAYER[level])
    supply = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                layer = (sbox.getTechVia() or sbox.getBlockVia()).getTopLayer().getName() if sbox.isVia() else sbox.getTechLayer().getName()
                if layer_number(layer) is not None and layer_number(layer) > supply_limit:
                    supply.add(f"{net.getName()} on {layer}")
    report.item("routing/supply", not supply, f"{len(supply)} supply wires above {TOP_SUPPLY_LAYER[level]}" + (f": {', '.join(sorted(supply))}" if supply else ""))
    routed = any(net.getWire() is not None for net in block.getNets())
    if routed:
        report.item("routing/wires", not above, f"{len(above)} signal nets with wires above {limit}" + (f": {', '.join(sorted(above)[:5])}" if above else ""))
    else:
        report.info("routing/wires", "no signal wires yet; the setting and pins stand for the layer limit")


def check_slice_abstract(block, report):
    """The slices' abstract: pins and obstructions on the slice's own routing layers only."""
    masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts() if inst.getName().startswith("u_slice")}
    if list(masters) != ["fsu_slice"]:
        report.item("routing/slices", False, f"slice instances of {', '.join(masters) or 'no master'}, not of the fsu_slice abstract")
        return
    master = masters["fsu_slice"]
    boxes = [box for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    boxes += list(master.getObstructions())
    layers = {box.getTechLayer().getName() for box in boxes if box.getTechLayer() is not None}
    metals = sorted((name for name in layers if layer_number(name) is not None), key=layer_number)
    limit = TOP_LAYER["fsu_slice"]
    high = [name for name in metals if layer_number(name) > layer_number(limit)]
    report.item("routing/slices", bool(metals) and not high,
                f"the slice abstract's pins and obstructions on {', '.join(metals) or 'no layer'} (at most {limit})")


def wire_shapes(wire):
    """(layer, box in dbu) of every segment of a routed net, and of each via on both its layers."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            # the iterator names a via by the layer that its path goes on to, which hides an M6-M7 via
            # that goes up; take both of its layers
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                shapes += [(via.getBottomLayer().getName(), corners), (via.getTopLayer().getName(), corners)]
            else:
                shapes.append((shape.layer.getName() if shape.layer is not None else None, corners))
    return shapes


def check_pins(block, report, sides):
    die = box_um(block, block.getDieArea())
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = sides(name)
        placed = [box_um(block, box) for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not placed:
            wrong.append(f"{name} unplaced")
            continue
        edges = set()
        for box in placed:
            for edge, touches in (("west", box[0] <= die[0] + EDGE_TOLERANCE_UM), ("east", box[2] >= die[2] - EDGE_TOLERANCE_UM),
                                  ("south", box[1] <= die[1] + EDGE_TOLERANCE_UM), ("north", box[3] >= die[3] - EDGE_TOLERANCE_UM)):
                if touches:
                    edges.add(edge)
        if wanted not in edges:
            wrong.append(f"{name} on {'/'.join(sorted(edges)) or 'no edge'} (wanted {wanted})")
    report.item("pins/sides", not wrong, f"{len(wrong)} signal pins off their edge" + (f": {', '.join(wrong[:6])}" if wrong else ""))


def traced_sinks(net, seen):
    """Scan sinks reached from a net through buffers and inverters: scan inputs, lockup latch inputs and scan outputs."""
    sinks = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            sinks.append(("port", bterm.getName(), None))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master.startswith("SDF") and pin == "SI":
            sinks.append(("flop", inst.getName(), inst))
        elif master.startswith("DLL") and pin == "D":
            sinks.append(("latch", inst.getName(), inst))
        elif re.match(r"(BUF|INV|HB)", master) and inst.getId() not in seen:
            seen.add(inst.getId())
            out = next((one for one in inst.getITerms() if one.isOutputSignal()), None)
            if out is not None and out.getNet() is not None:
                sinks += traced_sinks(out.getNet(), seen)
        elif inst.getMaster().isBlock() and pin.startswith("scan_in"):
            sinks.append(("block", f"{inst.getName()}/{pin}", inst))
    return sinks


def output_net(inst, names):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() in names and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def trace_chain(block, index):
    """(flops, end, problem) for the chain that starts at scan_in[index]."""
    bterm = block.findBTerm(f"scan_in[{index}]")
    if bterm is None or bterm.getNet() is None:
        return 0, None, "no scan_in port or net"
    net, flops, visited = bterm.getNet(), 0, set()
    for _ in range(200000):
        sinks = traced_sinks(net, set())
        if len(sinks) != 1:
            return flops, None, f"net {net.getName()} reaches {len(sinks)} scan sinks" + (f" ({', '.join(name for _, name, _ in sinks[:4])})" if sinks else "")
        kind, name, inst = sinks[0]
        if kind in ("port", "block"):
            return flops, name, None
        if inst.getId() in visited:
            return flops, None, f"loop at {name}"
        visited.add(inst.getId())
        flops += kind == "flop"
        net = output_net(inst, ("QN", "Q"))
        if net is None:
            return flops, None, f"{name} drives nothing"
    return flops, None, "chain longer than any design"


def check_chains(block, level, report, own_pins=range(CHAINS)):
    scan_flops = sum(inst.getMaster().getName().startswith("SDF") for inst in block.getInsts())
    lengths, problems = [], []
    for index in own_pins:
        flops, end, problem = trace_chain(block, index)
        if problem is None and end != f"scan_out[{index}]":
            problem = f"ends at {end}"
        if problem:
            problems.append(f"chain {index}: {problem}")
        else:
            lengths.append(flops)
    report.item("chains/count", not problems and len(lengths) == CHAINS,
                f"{len(lengths)} of {CHAINS} chains run from scan_in to scan_out" + (f"; {'; '.join(problems[:4])}" if problems else ""))
    if lengths:
        report.item("chains/flops", sum(lengths) == scan_flops, f"{sum(lengths)} of {scan_flops} scan flops on the chains")
        mean = sum(lengths) / len(lengths)
        spread = max(lengths) / mean - 1 if mean else float("inf")
        report.item("chains/balance", spread <= CHAIN_SPREAD,
                    f"lengths {' '.join(map(str, lengths))}, longest {100 * spread:.1f}% over the mean (at most {100 * CHAIN_SPREAD:.0f}%)")
    if level == "fsu_top":
        wrong, good = [], 0
        for part in range(4):
            slice_inst = block.findInst(f"u_slice{part}")
            for chain in range(CHAINS):
                pin = 8 * part + 8 + chain
                _, end, problem = trace_chain(block, pin)
                found = []
                if end != f"u_slice{part}/scan_in[{chain}]":
                    found.append(f"scan_in[{pin}] to {end or problem}")
                iterm = slice_inst.findITerm(f"scan_out[{chain}]") if slice_inst is not None else None
                sinks = traced_sinks(iterm.getNet(), set()) if iterm is not None and iterm.getNet() is not None else []
                if [name for _, name, _ in sinks] != [f"scan_out[{pin}]"]:
                    found.append(f"u_slice{part}/scan_out[{chain}] to {', '.join(name for _, name, _ in sinks) or 'nothing'}")
                good += not found
                wrong += found
        report.item("chains/slices", not wrong, f"{good} of 32 slice chains on top pins 8p+8+i" + (f"; {'; '.join(wrong[:4])}" if wrong else ""))


def check_slvt(block, report):
    cells = standard_cells(block)
    slvt = sum(inst.getMaster().getName().endswith("_ASAP7_75t_SL") for inst in cells)
    share = slvt / len(cells) if cells else float("inf")
    report.item("slvt", share <= SLVT_MAX_SHARE, f"{slvt} of {len(cells)} cells, {100 * share:.1f}% (at most {100 * SLVT_MAX_SHARE:.0f}%)")


def check_orientations(block, level, report):
    plan = ORIENTATIONS[level]
    wrong = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and inst.getName() not in plan:
            wrong.append(f"{inst.getName()} not in the plan")
    for name, wanted in plan.items():
        inst = block.findInst(name)
        if inst is None:
            wrong.append(f"{name} missing")
        elif inst.getOrient() != wanted:
            wrong.append(f"{name} {inst.getOrient()} (wanted {wanted})")
    report.item("macros/orientation", not wrong, f"{len(plan) - len(wrong)} of {len(plan)} macros as planned" + (f"; {'; '.join(wrong[:6])}" if wrong else ""))


def check_slice(block, report):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = sum(um(block, um(block, inst.getMaster().getWidth() * inst.getMaster().getHeight())) for inst in standard_cells(block))
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    macro_area = sum(um(block, um(block, inst.getMaster().getWidth() * inst.getMaster().getHeight())) for inst in macros)
    utilization = 100 * (cells + macro_area) / core_area
    report.item("utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                f"{utilization:.1f}% ({cells:.0f} um2 of cells and {macro_area:.0f} um2 of macros in the {core_area:.0f} um2 core); "
                f"target {UTILIZATION_TARGET:g} +/- {UTILIZATION_TOLERANCE:g}")
    report.info("utilization/cells", f"cells fill {100 * cells / (core_area - macro_area):.1f}% of the core less its macros")
    die = box_um(block, block.getDieArea())
    report.info("outline", f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

    middle = (core[0] + core[2]) / 2
    wrong = []
    for term in range(3):
        for parity in ("even", "odd"):
            inst = find(block, f"u_bank_t{term}_{parity}/u_macro", report)
            if inst is None:
                continue
            box = box_um(block, inst.getBBox())
            west = (box[0] + box[2]) / 2 < middle
            wanted = "MY" if west else "R0"
            near = box[0] - core[0] <= COLUMN_REACH_UM if west else core[2] - box[2] <= COLUMN_REACH_UM
            if inst.getOrient() != wanted or not near:
                wrong.append(f"{inst.getName()} {inst.getOrient()} at x {box[0]:.2f} ({'west' if west else 'east'} column wants {wanted} at the edge)")
    for term in range(3):
        inst = find(block, f"u_line_t{term}/u_macro", report)
        if inst is None:
            continue
        box = box_um(block, inst.getBBox())
        if box[1] - core[1] > COLUMN_REACH_UM:
            wrong.append(f"{inst.getName()} at y {box[1]:.2f}, not on the far edge")
    report.item("macros/plan", not wrong, "plane banks in edge columns with pins to the centre, lines on the far edge"
                + (f"; {'; '.join(wrong)}" if wrong else ""))

    check_pins(block, report, lambda name: "north")


def check_top(block, report):
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = max(width, height) / min(width, height)
    report.item("aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], f"die {width:.2f} x {height:.2f} um, 1:{aspect:.2f}")

    slices = {}
    for part in range(4):
        inst = find(block, f"u_slice{part}", report)
        if inst is not None:
            slices[part] = (inst, box_um(block, inst.getBBox()))
    if len(slices) < 4:
        return
    centre_y = (die[1] + die[3]) / 2
    south = sorted((box for inst, box in slices.values() if (box[1] + box[3]) / 2 < centre_y), key=lambda box: box[0])
    north = sorted((box for inst, box in slices.values() if (box[1] + box[3]) / 2 >= centre_y), key=lambda box: box[0])
    if len(south) != 2 or len(north) != 2:
        report.item("slices/rows", False, f"{len(south)} slices in the south row and {len(north)} in the north")
        return
    gaps = [row[1][0] - row[0][2] for row in (south, north)]
    report.item("channels", all(0 <= gap <= CHANNEL_MAX_UM for gap in gaps), f"gaps between slices {', '.join(f'{gap:.2f}' for gap in gaps)} um (at most {CHANNEL_MAX_UM:g})")

    wrong = []
    for part, (inst, box) in slices.items():
        wanted = "R0" if (box[1] + box[3]) / 2 < centre_y else "MX"
        if inst.getOrient() != wanted:
            wrong.append(f"u_slice{part} {inst.getOrient()} (wanted {wanted})")
    spine = (max(box[3] for box in south), min(box[1] for box in north))
    axis = sum(spine) / 2
    east_of_slices = max(box[2] for box in south + north)
    keepout_x = (die[0] + die[2]) / 2 - KEEPOUT_WEST_OF_CENTRE_UM
    half = KEEPOUT_SIZE_UM / 2
    keepout = (keepout_x - half, axis - half, keepout_x + half, axis + half)
    sample = find(block, "u_sample_queue/u_ram/u_macro", report)
    if sample is not None:
        box = box_um(block, sample.getBBox())
        if not (spine[0] <= box[1] and box[3] <= spine[1] and box[2] <= keepout[0]):
            wrong.append(f"{sample.getName()} not in the spine west of the keep-out")
    queue = [find(block, f"u_out_queue/u_ram_{half_name}/u_macro", report) for half_name in ("lo", "hi")]
    if None not in queue:
        boxes = [box_um(block, inst.getBBox()) for inst in queue]
        stacked = min(box[1] for box in boxes) < axis < max(box[3] for box in boxes)
        if not all(box[0] >= east_of_slices for box in boxes) or not stacked:
            wrong.append("output queue macros not stacked on the spine's axis in the east strip")
    report.item("macros/plan", not wrong, "slices R0 south and MX north, sample queue in the spine's west end, output queue in the east strip"
                + (f"; {'; '.join(wrong)}" if wrong else ""))
    report.info("spine", f"y {spine[0]:.2f} to {spine[1]:.2f} um; keep-out x {keepout[0]:.2f} to {keepout[2]:.2f}, y {keepout[1]:.2f} to {keepout[3]:.2f} um")

    blockages = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages()]
    exact = any(all(abs(box[i] - keepout[i]) <= EDGE_TOLERANCE_UM for i in range(4)) for box in blockages)
    found = "; ".join(f"x {box[0]:.2f} to {box[2]:.2f}, y {box[1]:.2f} to {box[3]:.2f}" for box in blockages[:3]) or "none"
    report.item("keepout/placement", exact, "a placement blockage of exactly the keep-out" + ("" if exact else f"; blockages: {found}"))
    rows = [row.getName() for row in block.getRows() if overlap(box_um(block, row.getBBox()), keepout)]
    report.item("keepout/rows", not rows, f"{len(rows)} rows across the keep-out" + (f": {', '.join(rows[:5])}" if rows else ""))

    inside = [inst for inst in block.getInsts()
              if inst.getPlacementStatus() not in ("NONE", "UNPLACED") and overlap(box_um(block, inst.getBBox()), keepout)]
    inside = [inst.getName() for inst in sorted(inside, key=lambda inst: not inst.getMaster().isBlock())]
    report.item("keepout/instances", not inside, f"{len(inside)} cells or macros in the keep-out" + (f": {', '.join(inside[:5])}" if inside else ""))
    gaps = []
    for name in KEEPOUT_FREE_LAYERS:
        rects = [box_um(block, obstruction.getBBox()) for obstruction in block.getObstructions()
                 if obstruction.getBBox().getTechLayer() is not None and obstruction.getBBox().getTechLayer().getName() == name]
        if not covered(keepout, rects):
            gaps.append(name)
    report.item("keepout/blockages", not gaps, "routing blockages cover the keep-out on M1 to M6" + (f"; open on {', '.join(gaps)}" if gaps else ""))
    wires = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    layer = via.getBottomLayer().getName()
                else:
                    layer = sbox.getTechLayer().getName()
                if layer_number(layer) is not None and layer_number(layer) < 7 and overlap(box_um(block, sbox), keepout):
                    wires.add(f"{net.getName()} on {layer}")
        if net.getWire() is not None:
            for layer, box in wire_shapes(net.getWire()):
                if layer_number(layer) is not None and layer_number(layer) < 7 and overlap(tuple(um(block, value) for value in box), keepout):
                    wires.add(f"{net.getName()} on {layer}")
    report.item("keepout/wires", not wires, f"{len(wires)} nets with wires below M7 in the keep-out" + (f": {', '.join(sorted(wires)[:5])}" if wires else ""))

    def side(name):
        if name.startswith(WEST_PORTS):
            return "west"
        if name.startswith(EAST_PORTS):
            return "east"
        if name.startswith(SOUTH_PORTS):
            return "south"
        return "unplanned"

    check_pins(block, report, side)
    slice_spans = [(box[0], box[2]) for box in south]
    wrong_layer = []
    for bterm in block.getBTerms():
        if side(bterm.getName()) != "south":
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                x = um(block, (box.xMin() + box.xMax()) / 2)
                over_slice = any(low <= x <= high for low, high in slice_spans)
                if layer != "M7" and (layer != "M5" or over_slice):
                    wrong_layer.append(f"{bterm.getName()} on {layer} at x {x:.2f}")
    report.item("pins/south_layers", not wrong_layer, "south pins on M7, or on M5 clear of the slices"
                + (f"; {len(wrong_layer)} not: {', '.join(wrong_layer[:5])}" if wrong_layer else ""))


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a level's floorplan, placed or routed database")
    parser.add_argument("database")
    parser.add_argument("--config", help="the flow's settings (default flow/LEVEL/config.mk)")
    parser.add_argument("--floorplan", action="store_true",
                        help="a floorplan database: macros placed, cells not yet placed and chains not yet stitched")
    args = parser.parse_args()

    report = Report()
    if not Path(args.database).is_file():
        report.item("database", False, f"{args.database} not found")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock() if db.getChip() is not None else None
    if block is None:
        report.item("database", False, f"{args.database} holds no block")
        return 1
    level = block.getName()
    if level not in TOP_LAYER:
        report.item("database", False, f"top block {level} is neither fsu_slice nor fsu_top")
        return 1
    config_path = Path(args.config or f"flow/{level}/config.mk")
    if not config_path.is_file():
        report.item("settings", False, f"{config_path} not found")
        return 1
    config = settings(config_path)
    die = block.getDieArea()
    if die.dx() <= 0 or die.dy() <= 0 or block.getCoreArea().dx() <= 0:
        report.item("floorplan", False, f"{args.database} has no die or core area yet")
        print(f"{level}: {report.passed} passed, {report.failed} failed")
        return 1
    judged = [inst for inst in block.getInsts() if inst.getMaster().isBlock() or not args.floorplan]
    placed = [inst for inst in judged if inst.getPlacementStatus() in ("NONE", "UNPLACED")]
    report.item("placed", bool(judged) and not placed,
                f"{len(placed)} of {len(judged)} {'macros' if args.floorplan else 'instances'} unplaced"
                + (f": {', '.join(inst.getName() for inst in placed[:3])}" if placed else ""))

    if level == "fsu_slice":
        check_slice(block, report)
    else:
        check_top(block, report)
    check_orientations(block, level, report)
    check_layers(block, level, config, report)
    if args.floorplan:
        report.info("chains", "stitched at global placement, not judged on a floorplan")
    else:
        check_chains(block, level, report)
    check_slvt(block, report)

    print(f"{level}: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
