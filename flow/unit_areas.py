import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from openroad import Design, Tech
from unit_labels import floorplan_regions, label_cells, legend

if len(sys.argv) != 3:
    sys.exit("usage: openroad -no_init -python unit_areas.py <odb> <report>")
database_path, report_path = sys.argv[1:]

tech = Tech()
design = Design(tech)
try:
    design.readDb(database_path)
except RuntimeError as error:
    sys.exit(f"cannot read {database_path}: {error}")
block = design.getBlock()
if block is None:
    sys.exit(f"no block in {database_path}")
micron = block.getDbUnitsPerMicron()

cells, macros, label, _, named, unreached = label_cells(block)
if not cells:
    sys.exit(f"no standard cells in {database_path}")

# area of each unit, and the box around the middle 90% of its cells
counts = [0] * len(legend)
areas = [0.0] * len(legend)
xs = [[] for _ in legend]
ys = [[] for _ in legend]
for cell, unit in zip(cells, label):
    box = cell.getBBox()
    counts[unit] += 1
    areas[unit] += box.getDX() * box.getDY() / micron / micron
    xs[unit].append((box.xMin() + box.xMax()) / 2 / micron)
    ys[unit].append((box.yMin() + box.yMax()) / 2 / micron)


def spread(values):
    if not values:
        return "-"
    values = sorted(values)
    low = values[len(values) // 20]
    high = values[len(values) - 1 - len(values) // 20]
    return f"{low:7.1f} {high:7.1f}"


lines = [f"unit areas of {os.path.basename(database_path)}: {len(cells)} cells, {named} by name or clock net, "
         f"{unreached} unreached, {len(macros)} macros",
         f"{'unit':22s} {'cells':>7s} {'area_um2':>10s} {'x 5%':>7s} {'x 95%':>7s} {'y 5%':>7s} {'y 95%':>7s}"]
for (name, _), count, area, x, y in zip(legend, counts, areas, xs, ys):
    lines.append(f"{name:22s} {count:7d} {area:10.0f} {spread(x)} {spread(y)}")
lines.append(f"{'total':22s} {sum(counts):7d} {sum(areas):10.0f}")
regions = floorplan_regions(block, macros)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


blockages = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
             for box in (blockage.getBBox() for blockage in block.getBlockages())]
lines.append("")
lines.append(f"{'region':22s} {'rows_um2':>10s} {'cells_um2':>10s} {'density':>8s}")
for name, region in regions:
    rows = (region[2] - region[0]) * (region[3] - region[1]) - sum(overlap(region, other) for other in blockages)
    used = 0
    for cell in cells:
        box = cell.getBBox()
        used += overlap(region, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    rows /= micron * micron
    used /= micron * micron
    lines.append(f"{name:22s} {rows:10.0f} {used:10.0f} {used / rows if rows > 0 else 0:8.2f}")
with open(report_path, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
