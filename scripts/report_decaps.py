import bisect
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

import odb
from openroad import Design, Tech
from unit_labels import floorplan_regions, label_cells, legend

# The kit gives no capacitance for its decap cells. These are the values simulated from their
# netlists with the typical models at 1.2 V (Loss processor integration, Decap cells).
decap_femtofarads = {"sg13g2_decap_8": 35.5, "sg13g2_decap_4": 17.9}
fill_masters = ("sg13g2_fill_1", "sg13g2_fill_2")
smallest_decap_sites = 4

if len(sys.argv) != 3:
    sys.exit("usage: openroad -no_init -exit -python report_decaps.py <odb> <report>")
database_path, report_path = sys.argv[1:]
if not os.path.isfile(database_path):
    sys.exit(f"FAIL report_decaps: {database_path} does not exist")

tech = Tech()
design = Design(tech)
try:
    design.readDb(database_path)
except RuntimeError as error:
    sys.exit(f"FAIL report_decaps: cannot read {database_path}: {error}")
block = design.getBlock()
if block is None:
    sys.exit(f"FAIL report_decaps: no block in {database_path}")
micron = block.getDbUnitsPerMicron()
if "CASE" in os.environ:
    with open(os.environ["CASE"]) as stream:
        exec(stream.read(), {"block": block, "odb": odb})
rows = block.getRows()
if not rows:
    sys.exit(f"FAIL report_decaps: no rows in {database_path}")

cells, macros, label, _, _, _ = label_cells(block)
regions = floorplan_regions(block, macros)
if not any(name == "spine" for name, _ in regions) or not any(name.startswith("channel") for name, _ in regions):
    sys.exit(f"FAIL report_decaps: {database_path} has no spine or no lane channel between two memory columns")

# site codes
FREE, BLOCKED, CELL, DECAP, FILL = range(5)
site_rows = []
for row in rows:
    box = row.getBBox()
    site = row.getSite()
    if row.getDirection() != "HORIZONTAL" or row.getSpacing() != site.getWidth():
        sys.exit(f"FAIL report_decaps: row {row.getName()} is not a plain horizontal row")
    site_rows.append({"row": row, "x": box.xMin(), "y_low": box.yMin(), "y_high": box.yMax(),
                      "width": site.getWidth(), "codes": bytearray(row.getSiteCount()),
                      "owner": [-1] * row.getSiteCount(), "master": [None] * row.getSiteCount()})
site_rows.sort(key=lambda entry: (entry["y_low"], entry["x"]))
row_bottoms = [entry["y_low"] for entry in site_rows]
row_height = max(entry["y_high"] - entry["y_low"] for entry in site_rows)
overlaid = 0


def mark(x_low, y_low, x_high, y_high, code, owner=-1, master=None):
    # a blockage takes every site that it touches, a cell the sites that it covers
    global overlaid
    marked = 0
    for entry in site_rows[bisect.bisect_left(row_bottoms, y_low - row_height + 1):]:
        if entry["y_low"] >= y_high:
            break
        if entry["y_high"] <= y_low:
            continue
        width = entry["width"]
        count = len(entry["codes"])
        if code == BLOCKED:
            first = max(0, (x_low - entry["x"]) // width)
            last = min(count, -((entry["x"] - x_high) // width))
        else:
            first = max(0, -((entry["x"] - x_low) // width))
            last = min(count, (x_high - entry["x"]) // width)
        for index in range(first, last):
            present = entry["codes"][index]
            if code == CELL and present == BLOCKED:
                overlaid += 1
            elif code != CELL and present != FREE:
                continue
            entry["codes"][index] = code
            entry["owner"][index] = owner
            entry["master"][index] = master
            marked += 1
    return marked


# blockages and memories
for blockage in block.getBlockages():
    if blockage.isSoft():
        continue
    box = blockage.getBBox()
    mark(box.xMin(), box.yMin(), box.xMax(), box.yMax(), BLOCKED)
for macro in macros:
    box = macro.getBBox()
    mark(box.xMin(), box.yMin(), box.xMax(), box.yMax(), BLOCKED)

# standard cells, then decap and fill cells
spacers = []
for instance in block.getInsts():
    master = instance.getMaster()
    if master.getType() == "CORE_SPACER" or master.getName() in decap_femtofarads:
        spacers.append(instance)
    elif master.getType() not in ("CORE", "CORE_ANTENNACELL", "BLOCK"):
        sys.exit(f"FAIL report_decaps: {instance.getName()} is a {master.getType()} cell, which the report does not know")
for cell, unit in zip(cells, label):
    if not cell.isPlaced():
        sys.exit(f"FAIL report_decaps: {cell.getName()} is not placed")
    box = cell.getBBox()
    if mark(box.xMin(), box.yMin(), box.xMax(), box.yMax(), CELL, unit) * site_rows[0]["width"] != box.getDX():
        sys.exit(f"FAIL report_decaps: {cell.getName()} lies off the rows")
for spacer in spacers:
    name = spacer.getMaster().getName()
    if name in decap_femtofarads:
        code = DECAP
    elif name in fill_masters:
        code = FILL
    else:
        sys.exit(f"FAIL report_decaps: {spacer.getName()} is a {name}, neither a decap nor a fill cell")
    box = spacer.getBBox()
    if mark(box.xMin(), box.yMin(), box.xMax(), box.yMax(), code, master=name) * site_rows[0]["width"] != box.getDX():
        sys.exit(f"FAIL report_decaps: {spacer.getName()} overlaps another cell or lies off the rows")

# region of every site: the one around its centre, else the one it overlaps most
region_names = [name for name, _ in regions]
unknown = []
for entry in site_rows:
    width = entry["width"]
    y_middle = (entry["y_low"] + entry["y_high"]) // 2
    spans = [(index, box) for index, (_, box) in enumerate(regions) if box[1] <= y_middle < box[3]]
    region_of = [-1] * len(entry["codes"])
    for site, code in enumerate(entry["codes"]):
        if code == BLOCKED:
            continue
        x_low = entry["x"] + site * width
        x_middle = x_low + width // 2
        best = -1
        best_overlap = 0
        for index, box in spans:
            if box[0] <= x_middle < box[2]:
                best = index
                break
            overlap = min(box[2], x_low + width) - max(box[0], x_low)
            if overlap > best_overlap:
                best, best_overlap = index, overlap
        if best < 0:
            unknown.append((x_middle / micron, y_middle / micron))
        region_of[site] = best
    entry["region"] = region_of
if unknown:
    x, y = unknown[0]
    sys.exit(f"FAIL report_decaps: {len(unknown)} row sites lie in no region of the floorplan, "
             f"the first at ({x:.2f}, {y:.2f})")

# figures by region and by the unit of the cell west of each gap
fields = ("rows", "cells", "decap_8", "decap_4", "fill", "empty", "narrow_sites", "wide_sites", "narrow", "wide")
by_region = [dict.fromkeys(fields, 0) for _ in regions]
by_unit = [dict.fromkeys(fields, 0) for _ in range(len(legend) + 1)]
site_area = None
for entry in site_rows:
    height = entry["y_high"] - entry["y_low"]
    width = entry["width"]
    area = width * height
    if site_area is None:
        site_area = area
    elif area != site_area:
        sys.exit(f"FAIL report_decaps: row {entry['row'].getName()} has a site of another size")
    codes = entry["codes"]
    region_of = entry["region"]
    owner = entry["owner"]
    master = entry["master"]
    site = 0
    west_unit = -1
    while site < len(codes):
        code = codes[site]
        if code == BLOCKED:
            west_unit = -1
            site += 1
            continue
        if code == CELL:
            by_region[region_of[site]]["rows"] += 1
            by_region[region_of[site]]["cells"] += 1
            by_unit[owner[site]]["rows"] += 1
            by_unit[owner[site]]["cells"] += 1
            west_unit = owner[site]
            site += 1
            continue

        # one gap between cells, blockages or row ends
        end = site
        while end < len(codes) and codes[end] in (FREE, DECAP, FILL):
            end += 1
        length = end - site
        east_unit = owner[end] if end < len(codes) and codes[end] == CELL else -1
        unit = west_unit if west_unit >= 0 else east_unit if east_unit >= 0 else len(legend)
        size = "narrow" if length < smallest_decap_sites else "wide"
        for index in range(site, end):
            for target in (by_region[region_of[index]], by_unit[unit]):
                target["rows"] += 1
                target[f"{size}_sites"] += 1
                if codes[index] == DECAP:
                    target["decap_8" if master[index] == "sg13g2_decap_8" else "decap_4"] += 1
                elif codes[index] == FILL:
                    target["fill"] += 1
                else:
                    target["empty"] += 1
        for region in {region_of[index] for index in range(site, end)}:
            by_region[region][size] += 1
        by_unit[unit][size] += 1
        site = end

# sites of a decap cell
decap_sites = {}
for name in decap_femtofarads:
    master = block.getDataBase().findMaster(name)
    if master is None:
        sys.exit(f"FAIL report_decaps: the library has no {name}")
    decap_sites[name] = master.getWidth() // site_rows[0]["width"]
square = site_area / micron / micron


def figures(name, values):
    rows_um2 = values["rows"] * square
    decap_8 = values["decap_8"] / decap_sites["sg13g2_decap_8"]
    decap_4 = values["decap_4"] / decap_sites["sg13g2_decap_4"]
    picofarads = (decap_8 * decap_femtofarads["sg13g2_decap_8"] + decap_4 * decap_femtofarads["sg13g2_decap_4"]) / 1000
    density = picofarads / rows_um2 * 1000 if rows_um2 > 0 else 0
    return (f"{name:22s} {rows_um2:10.0f} {values['cells'] * square:10.0f} "
            f"{(values['decap_8'] + values['decap_4']) * square:9.0f} {decap_8:7.0f} {decap_4:7.0f} {picofarads:8.1f} "
            f"{density:7.3f} {values['fill'] * square:8.0f} {values['empty'] * square:8.0f} "
            f"{values['narrow_sites'] * square:10.0f} {values['narrow']:6d} {values['wide_sites'] * square:10.0f} "
            f"{values['wide']:6d}")


header = (f"{'':22s} {'rows_um2':>10s} {'cells_um2':>10s} {'decap_um2':>9s} {'decap_8':>7s} {'decap_4':>7s} "
          f"{'decap_pF':>8s} {'nF/mm2':>7s} {'fill_um2':>8s} {'empty_um2':>8s} {'narrow_um2':>10s} {'narrow':>6s} "
          f"{'wide_um2':>10s} {'wide':>6s}")
total = dict.fromkeys(fields, 0)
for values in by_region:
    for field in fields:
        total[field] += values[field]
lines = [f"decap cells of {os.path.basename(database_path)} ({block.getName()}), "
         f"{' and '.join(f'{name} {value} fF' for name, value in decap_femtofarads.items())}, "
         f"{overlaid} cell sites over a blockage",
         f"gaps between standard cells, memories, blockages and row ends, narrow ones below {smallest_decap_sites} "
         f"sites (no decap cell fits)",
         "",
         "region" + header[6:]]
for name, values in zip(region_names, by_region):
    lines.append(figures(name, values))
lines.append(figures("total", total))
lines += ["", "gaps by the unit of the cell west of them, else east of them", "unit" + header[4:]]
for name, values in zip([name for name, _ in legend] + ["no cell"], by_unit):
    lines.append(figures(name, values))
with open(report_path, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
