"""Writes the top's pin map from its final database.

Each signal port is listed by edge, port and layer with its bit count and the
span of its pins' centres along the edge. Supply pins are listed by layer with
their strap count, width and pitch. With a third argument, every pin is also
written one a line as CSV.

Run: openroad -exit -no_init -threads 1 -python scripts/pin_map.py DB OUT.rst [OUT.csv]
"""
import re
import sys

from openroad import Design, Tech

EDGES = ("west", "east", "south", "north")

if len(sys.argv) not in (3, 4):
    sys.exit("usage: pin_map.py DB OUT.rst [OUT.csv]")
db_path, rst_path = sys.argv[1:3]
csv_path = sys.argv[3] if len(sys.argv) == 4 else None

tech = Tech()
design = Design(tech)
design.readDb(db_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def edge_of(box):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return None


# signal pins
pins = []
supplies = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        sys.exit(f"pin_map: port {name} has no pin")
    if bterm.getSigType() in ("POWER", "GROUND"):
        for box in boxes:
            layer = box.getTechLayer().getName()
            supplies.setdefault((name, layer), set()).add((box.xMin(), box.xMax(), box.yMin(), box.yMax()))
        continue
    if len(boxes) != 1:
        sys.exit(f"pin_map: port {name} has {len(boxes)} pin shapes")
    box = boxes[0]
    edge = edge_of(box)
    if edge is None:
        sys.exit(f"pin_map: port {name} does not reach the die's edge")
    x = (box.xMin() + box.xMax()) / 2 / dbu
    y = (box.yMin() + box.yMax()) / 2 / dbu
    bus, index = name, 0
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        bus, index = match.group(1), int(match.group(2))
    pins.append({"name": name, "bus": bus, "index": index, "direction": bterm.getIoType().lower(),
                 "edge": edge, "layer": box.getTechLayer().getName(), "x": x, "y": y,
                 "along": y if edge in ("west", "east") else x})
if not pins:
    sys.exit("pin_map: no signal pins")

# one row for each edge, port and layer
groups = {}
for pin in pins:
    groups.setdefault((pin["edge"], pin["bus"], pin["layer"]), []).append(pin)
rows = []
for (edge, bus, layer), members in groups.items():
    low = min(pin["along"] for pin in members)
    high = max(pin["along"] for pin in members)
    indices = sorted(pin["index"] for pin in members)
    width = max(pin["index"] for pin in pins if pin["bus"] == bus) + 1
    port = bus if width == 1 else f"{bus}[{width - 1}:0]"
    bits = str(len(members)) if len(members) == width else f"{len(members)} of {width}"
    rows.append((EDGES.index(edge), low, edge, port, layer, bits, low, high, indices))
rows.sort()

header = ("edge", "port", "layer", "pins", "from (um)", "to (um)")
lines = [(edge, f"``{port}``", layer, bits, f"{low:.3f}", f"{high:.3f}")
         for _, _, edge, port, layer, bits, low, high, _ in rows]

# supplies: straps that cross the die, and the short ends of lower straps
# and rails at its edge
supply_lines = []
for (name, layer), shapes in sorted(supplies.items()):
    straps = [shape for shape in shapes if max(shape[1] - shape[0], shape[3] - shape[2]) > die.dy() / 2]
    stubs = len(shapes) - len(straps)
    if straps:
        vertical = straps[0][3] - straps[0][2] > straps[0][1] - straps[0][0]
        lo, hi = (0, 1) if vertical else (2, 3)
        centres = sorted({(shape[lo] + shape[hi]) / 2 / dbu for shape in straps})
        widths = sorted({round((shape[hi] - shape[lo]) / dbu, 3) for shape in straps})
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        pitch = "" if not steps else (f"{steps[0]:.3f}" if len(steps) == 1 else f"{steps[0]:.3f} to {steps[-1]:.3f}")
        supply_lines.append((f"``{name}``", layer, "vertical straps" if vertical else "horizontal straps",
                             str(len(centres)), "/".join(f"{w:.3f}" for w in widths), pitch,
                             f"{centres[0]:.3f}", f"{centres[-1]:.3f}"))
    if stubs:
        supply_lines.append((f"``{name}``", layer, "ends at the die edge", str(stubs), "", "", "", ""))
supply_header = ("net", "layer", "shapes", "count", "width (um)", "pitch (um)", "first (um)", "last (um)")


def table(head, body):
    columns = list(zip(head, *body))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(cell.ljust(width) for cell, width in zip(head, widths)).rstrip(), rule]
    out += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in body]
    out.append(rule)
    return "\n".join("   " + line for line in out)


name = block.getName()
with open(rst_path, "w") as out:
    out.write(f".. generated by scripts/pin_map.py from {db_path}; do not edit\n\n")
    out.write(f".. table:: Signal pins of ``{name}`` ({len(pins)} pins; position of the pin centres along the edge, "
              f"y on the west and east edges, x on the south)\n\n")
    out.write(table(header, lines) + "\n\n")
    if supply_lines:
        out.write(f".. table:: Supply pins of ``{name}`` (strap centres, x for vertical straps)\n\n")
        out.write(table(supply_header, supply_lines) + "\n")

if csv_path:
    with open(csv_path, "w") as out:
        out.write("port,direction,edge,layer,x_um,y_um\n")
        for pin in sorted(pins, key=lambda pin: (EDGES.index(pin["edge"]), pin["along"])):
            out.write(f"{pin['name']},{pin['direction']},{pin['edge']},{pin['layer']},{pin['x']:.3f},{pin['y']:.3f}\n")

print(f"pin_map: {len(pins)} signal pins in {len(rows)} rows, {len(supply_lines)} supply rows")
