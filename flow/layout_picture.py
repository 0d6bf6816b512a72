import os
import re
import struct
import sys
import zlib

import klayout.db as kdb
import klayout.lay as klay
from openroad import Design, Tech

if len(sys.argv) not in (3, 4):
    sys.exit("usage: openroad -no_init -python layout_picture.py <odb> <png> [width]")
database_path = sys.argv[1]
picture_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) == 4 else 800

# units by instance name, in legend order
units = [
    ("pad channel 0", 0x1b7837, r"g_pad\[0\]\.u_pad_channel\."),
    ("pad channel 1", 0x7fbf7b, r"g_pad\[1\]\.u_pad_channel\."),
    ("pad channel 2", 0x01665e, r"g_pad\[2\]\.u_pad_channel\."),
    ("pad channel 3", 0x5ab4ac, r"g_pad\[3\]\.u_pad_channel\."),
    ("slot tagger", 0xf1a340, r"u_slot_tagger\."),
    ("permit unit", 0xd7301f, r"u_permit_unit\."),
    ("hit queues", 0x8c6bb1, r"u_histogram_engine\.g_queue\["),
    ("hit merger", 0xe7298a, r"u_histogram_engine\.u_hit_merger\."),
    ("bank lanes", 0x2171b5, r"u_histogram_engine\.g_lane\["),
    ("set control", 0x969600, r"u_histogram_engine\.u_set_control\."),
    ("frame drain, readout", 0xfd8d3c, r"u_histogram_engine\.u_(frame_drain|readout_stage)\."),
    ("register file, port", 0x8c510a, r"u_register_(file|port)\."),
    ("spare cells", 0x00b8d4, r"spare_"),
]
clock_unit = len(units)
other_unit = clock_unit + 1
legend = [(name, colour) for name, colour, _ in units] + [("clock tree", 0x252525), ("other", 0xc8c8c8)]
unit_patterns = [re.compile(pattern) for _, _, pattern in units]

# tie-offs of the macros, scan and test distribution, reset synchronizers
other_pattern = re.compile(
    r"u_histogram_engine\.bank_|u_(core|reg)_reset_sync\.|(scan_enable|test_enable)_tree_|"
    r"scan_(in|out)_\d+_buffer|scan_lockup")


def unit_of(name):
    for index, pattern in enumerate(unit_patterns):
        if pattern.match(name):
            return index
    return None


# read the routed database
# the Tech object must outlive the design, or readDb crashes
tech = Tech()
design = Design(tech)
try:
    design.readDb(database_path)
except RuntimeError as error:
    sys.exit(f"cannot read {database_path}: {error}")
block = design.getBlock()
if block is None:
    sys.exit(f"no block in {database_path}")
dbu = 1.0 / block.getDbUnitsPerMicron()

cells = []
macros = []
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        macros.append(instance)
    elif master.getType() in ("CORE", "CORE_ANTENNACELL"):
        cells.append(instance)
if not cells:
    sys.exit(f"no standard cells in {database_path}")

# label by name, then by clock nets
index_of = {}
label = []
for index, cell in enumerate(cells):
    name = cell.getName().replace("\\", "")
    index_of[cell.getName()] = index
    unit = unit_of(name)
    if unit is None and other_pattern.search(name):
        unit = other_unit
    if unit is None and cell.getMaster().getType() == "CORE_ANTENNACELL":
        unit = other_unit
    if unit is None:
        for iterm in cell.getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() == "CLOCK":
                unit = clock_unit
                break
    label.append(unit)
named = sum(1 for unit in label if unit is not None)

# neighbours on signal nets, without antenna diodes and high-fanout nets
neighbours = [[] for _ in cells]
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    members = [index_of[iterm.getInst().getName()] for iterm in net.getITerms()
               if iterm.getInst().getName() in index_of and iterm.getInst().getMaster().getType() == "CORE"]
    if len(members) > 64:
        continue
    for member in members:
        neighbours[member].extend(other for other in members if other != member)

# the flat netlist names most gates only by number, so an unnamed cell takes
# the unit that most of its neighbours on signal nets belong to (ties go to the
# earlier legend entry)
for _ in range(100):
    updates = []
    for index, unit in enumerate(label):
        if unit is not None:
            continue
        votes = [0] * len(legend)
        for other in neighbours[index]:
            if label[other] is not None and label[other] != clock_unit:
                votes[label[other]] += 1
        if max(votes) > 0:
            updates.append((index, votes.index(max(votes))))
    if not updates:
        break
    for index, unit in updates:
        label[index] = unit
unreached = sum(1 for unit in label if unit is None)
label = [other_unit if unit is None else unit for unit in label]

# layers
layout = kdb.Layout()
layout.dbu = dbu
top = layout.create_cell(block.getName())
unit_layers = [layout.layer(index + 1, 0) for index in range(len(legend))]
macro_layer = layout.layer(100, 0)
die_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)

# standard cells
for cell, unit in zip(cells, label):
    box = cell.getBBox()
    top.shapes(unit_layers[unit]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))

# macros with their names
for macro in sorted(macros, key=lambda instance: instance.getName()):
    box = macro.getBBox()
    top.shapes(macro_layer).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    parts = macro.getName().replace("\\", "").split(".")
    text = kdb.Text(parts[-2] if len(parts) > 1 else parts[0],
                    kdb.Trans(kdb.Vector((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)))
    text.halign = kdb.Text.HAlignCenter
    text.valign = kdb.Text.VAlignCenter
    top.shapes(text_layer).insert(text)

# die outline
die = block.getDieArea()
top.shapes(die_layer).insert(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))

# pins as ticks outside the die, coloured by the unit they serve
def pin_unit(net):
    votes = [0] * len(units)
    for iterm in net.getITerms():
        index = index_of.get(iterm.getInst().getName())
        if index is None:
            continue
        if label[index] < len(units):
            votes[label[index]] += 1
    return votes.index(max(votes)) if max(votes) > 0 else other_unit


micron = block.getDbUnitsPerMicron()
tick_length = 24 * micron
tick_width = 6 * micron
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    unit = pin_unit(net)
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        if box.yMax() <= die.yMin() + micron:
            tick = kdb.Box(x - tick_width // 2, die.yMin() - tick_length, x + tick_width // 2, die.yMin())
        elif box.yMin() >= die.yMax() - micron:
            tick = kdb.Box(x - tick_width // 2, die.yMax(), x + tick_width // 2, die.yMax() + tick_length)
        elif box.xMax() <= die.xMin() + micron:
            tick = kdb.Box(die.xMin() - tick_length, y - tick_width // 2, die.xMin(), y + tick_width // 2)
        else:
            tick = kdb.Box(die.xMax(), y - tick_width // 2, die.xMax() + tick_length, y + tick_width // 2)
        top.shapes(unit_layers[unit]).insert(tick)

# legend below the die
columns = 4
rows = (len(legend) + columns - 1) // columns
column_width = die.dx() // columns
row_height = 50 * micron
swatch = 30 * micron
legend_top = die.yMin() - tick_length - 30 * micron
for entry, (name, _) in enumerate(legend):
    x = die.xMin() + (entry // rows) * column_width
    y = legend_top - (entry % rows) * row_height
    top.shapes(unit_layers[entry]).insert(kdb.Box(x, y - swatch, x + swatch, y))
    text = kdb.Text(name, kdb.Trans(kdb.Vector(x + swatch + 12 * micron, y - swatch // 2)))
    text.valign = kdb.Text.VAlignCenter
    top.shapes(text_layer).insert(text)
legend_bottom = legend_top - rows * row_height

# render
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.show_layout(layout, False)
view.clear_layers()


def add_layer(layer, fill, frame, pattern, line_width):
    properties = klay.LayerProperties()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)


# later entries are drawn on top, and a text layer with a line width of zero
# keeps the origin dot out of the picture
for layer, (_, colour) in zip(unit_layers, legend):
    add_layer(layer, colour, colour, 0, 1)
add_layer(macro_layer, 0xf0f0f0, 0x404040, 0, 2)
add_layer(die_layer, 0x000000, 0x000000, 1, 1)
add_layer(text_layer, 0x000000, 0x000000, 0, 0)
view.max_hier()

margin = 30 * micron
frame = kdb.Box(die.xMin() - tick_length - margin, legend_bottom - margin,
                die.xMax() + tick_length + margin, die.yMax() + tick_length + margin)
height = round(width * frame.height() / frame.width())
view.save_image_with_options(picture_path, width, height, 0, 1, 0, frame.to_dtype(dbu), False)

# name the generator in a text chunk after the header
with open(picture_path, "rb") as stream:
    picture = stream.read()
if picture[:8] != b"\x89PNG\r\n\x1a\n":
    sys.exit(f"no PNG written to {picture_path}")
comment = b"Software\0flow/layout_picture.py from " + os.path.basename(database_path).encode()
chunk = struct.pack(">I", len(comment)) + b"tEXt" + comment + struct.pack(">I", zlib.crc32(b"tEXt" + comment))
header_end = 8 + 12 + struct.unpack(">I", picture[8:12])[0]
with open(picture_path, "wb") as stream:
    stream.write(picture[:header_end] + chunk + picture[header_end:])

# summary
counts = [0] * len(legend)
for unit in label:
    counts[unit] += 1
print(f"{len(cells)} cells: {named} by name or clock net, {len(cells) - named - unreached} by neighbours, "
      f"{unreached} unreached, {len(macros)} macros")
for (name, _), count in zip(legend, counts):
    print(f"{name:22s} {count:7d}")
