"""Writes the top's supply feed points for signoff's ir check.

The bumps stand on a 50 um array centred on the die, VDD and VSS alternating
in both directions. Each bump's 16 um pad covers two or three of its own
rail's M9 straps, and feeds each of them at points 2 um apart along the
length of the pad.

Run: openroad -exit -no_init -python scripts/bump_sources.py DB OUT.toml
"""
import sys

from openroad import Design, Tech

BUMP_PITCH = 50.0
PAD = 16.0
POINT_PITCH = 2.0
MIN_OVERLAP = 0.8
LAYER = "M9"

db_path, out_path = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(db_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_w = die.dx() / dbu
die_h = die.dy() / dbu

straps = {"VDD": [], "VSS": []}
for name in straps:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"bump_sources: no net {name}")
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == LAYER and box.getDY() > box.getDX():
                straps[name].append((box.xMin() / dbu, box.xMax() / dbu, box.yMin() / dbu, box.yMax() / dbu))
    if not straps[name]:
        sys.exit(f"bump_sources: no {LAYER} straps on {name}")

columns = int(die_w // BUMP_PITCH)
rows = int(die_h // BUMP_PITCH)
first_x = die_w / 2 - (columns - 1) * BUMP_PITCH / 2
first_y = die_h / 2 - (rows - 1) * BUMP_PITCH / 2
steps = int(PAD // POINT_PITCH)

# points along each strap under the pad, at the middle of its overlap
sources = {"VDD": [], "VSS": []}
for column in range(columns):
    centre_x = first_x + column * BUMP_PITCH
    for row in range(rows):
        centre_y = first_y + row * BUMP_PITCH
        rail = "VDD" if (column + row) % 2 == 0 else "VSS"
        count = 0
        for x_min, x_max, y_min, y_max in straps[rail]:
            left = max(x_min, centre_x - PAD / 2)
            right = min(x_max, centre_x + PAD / 2)
            if right - left < MIN_OVERLAP:
                continue
            for step in range(steps):
                y = centre_y - PAD / 2 + (step + 0.5) * POINT_PITCH
                if y_min <= y <= y_max:
                    sources[rail].append(((left + right) / 2, y))
                    count += 1
        if count == 0:
            sys.exit(f"bump_sources: no {rail} strap under the bump at {centre_x:.2f} {centre_y:.2f}")

with open(out_path, "w") as out:
    out.write(f"# written by scripts/bump_sources.py from the top grid: {columns} x {rows} bumps at "
              f"{BUMP_PITCH:g} um, feed points {POINT_PITCH:g} um apart on the M9 straps under each pad\n")
    out.write("[power.sources]\n")
    for rail in ("VDD", "VSS"):
        points = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in sources[rail])
        out.write(f"{rail} = [{points}]\n")
print(f"bump_sources: {columns} x {rows} bumps, {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS points")
