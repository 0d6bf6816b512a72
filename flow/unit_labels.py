import re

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



def label_cells(block):
    # standard cells and macros, with the unit of every cell
    cells = []
    macros = []
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock():
            macros.append(instance)
        elif master.getType() in ("CORE", "CORE_ANTENNACELL"):
            cells.append(instance)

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
    return cells, macros, label, index_of, named, unreached


def floorplan_regions(block, macros):
    # the band south of the memory columns in three parts, the spine between the columns and the
    # channels between memories stacked in a column
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    boxes = sorted((macro.getBBox() for macro in macros), key=lambda box: (box.xMin(), box.yMin()))
    columns = {}
    for box in boxes:
        columns.setdefault(box.xMin(), []).append(box)
    column_edges = sorted((min(box.xMin() for box in column), max(box.xMax() for box in column))
                          for column in columns.values())
    band_top = min(box.yMin() for box in boxes) if boxes else core.yMax()
    regions = []
    if len(column_edges) == 2:
        (west_low, west_high), (east_low, east_high) = column_edges
        regions += [("band west", (core.xMin(), core.yMin(), west_high, band_top)),
                    ("band centre", (west_high, core.yMin(), east_low, band_top)),
                    ("band east", (east_low, core.yMin(), core.xMax(), band_top)),
                    ("spine", (west_high, band_top, east_low, core.yMax()))]
    for column in columns.values():
        column.sort(key=lambda box: box.yMin())
        for lower, upper in zip(column, column[1:]):
            if upper.yMin() - lower.yMax() > 20 * micron:
                regions.append((f"channel {lower.xMin() / micron:.0f} {lower.yMax() / micron:.0f}",
                                (lower.xMin(), lower.yMax(), lower.xMax(), upper.yMin())))
    return regions
