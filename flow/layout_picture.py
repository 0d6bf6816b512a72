import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import klayout.db as kdb
import klayout.lay as klay
from openroad import Design, Tech
from unit_labels import label_cells, legend, other_unit, units

if len(sys.argv) not in (3, 4):
    sys.exit("usage: openroad -no_init -python layout_picture.py <odb> <png> [width]")
database_path = sys.argv[1]
picture_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) == 4 else 800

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

cells, macros, label, index_of, named, unreached = label_cells(block)
if not cells:
    sys.exit(f"no standard cells in {database_path}")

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
