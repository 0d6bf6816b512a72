import collections
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_levels import passed_on  # noqa: E402

USAGE = "usage: openroad -no_init -exit -python clock_topology.py <run folder> [<layout.odb>]"
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def finish():
    if failures:
        print(f"FAIL clock_topology: {len(failures)} faults")
        sys.exit(1)
    print("PASS clock_topology")
    sys.exit(0)


# inputs
# A sign-off run folder holds layout/final.odb and power/instances.tsv. A power estimate of a
# trial holds instances.tsv alone, so its database is given as the second argument.
if len(sys.argv) not in (2, 3):
    sys.exit(USAGE)
run = sys.argv[1]
table_path = os.path.join(run, "power", "instances.tsv")
if not os.path.isfile(table_path):
    table_path = os.path.join(run, "instances.tsv")
odb_path = sys.argv[2] if len(sys.argv) == 3 else os.path.join(run, "layout", "final.odb")
for path in (table_path, odb_path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
if failures:
    finish()

# per-instance power in sign-off's format
power = {}
with open(table_path) as table:
    lines = table.read().splitlines()
if not lines or lines[0].split("\t") != HEADER:
    fail(f"{table_path}: header is not {' '.join(HEADER)}")
    finish()
for number, line in enumerate(lines[1:], start=2):
    fields = line.split("\t")
    try:
        if len(fields) != 6:
            raise ValueError
        values = [float(field) for field in fields[2:]]
    except ValueError:
        fail(f"{table_path} line {number}: unparsed: {line[:80]}")
        continue
    power[fields[0]] = (fields[1], values)

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def cell_kind(inst):
    master = inst.getMaster()
    if master.isBlock():
        return "macro"
    if not any(mterm.getIoType() == "OUTPUT" for mterm in master.getMTerms()):
        return "diode"
    if "lgcp" in master.getName():
        return "gate"
    if master.isSequential():
        return "register"
    return "cell"


def wire_by_layer(net):
    lengths = collections.Counter()
    wire = net.getWire()
    if wire is None:
        return lengths, False
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    iterator.begin(wire)
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia():
                layer = shape.getTechLayer().getName()
                lengths[layer if layer in LAYERS else "other"] += shape.getLength() / dbu
    return lengths, True


def half_perimeter(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    boxes += [bpin.getBBox() for bterm in net.getBTerms() for bpin in bterm.getBPins()]
    xs = [box.xCenter() for box in boxes]
    ys = [box.yCenter() for box in boxes]
    return (max(xs) - min(xs) + max(ys) - min(ys)) / dbu if boxes else 0.0


# every cell of a tree, by level below its port
# The port's net is level 0 and a cell takes the level of the net it drives. A dummy load
# drives nothing and takes the level below its input net. Cells are keyed by the name that
# the power table uses, which has no escapes.
def trace(port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"no clock port {port} in {odb_path}")
        return None
    nets = {}
    cells = {}
    sinks = collections.Counter()
    queue = [(bterm.getNet(), 0, False)]
    while queue:
        net, level, gated = queue.pop(0)
        if net.getName() in nets:
            continue
        loads = collections.Counter()
        for iterm in net.getITerms():
            if iterm.getMTerm().getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            kind = cell_kind(inst)
            if kind in ("macro", "register", "diode"):
                loads[kind if kind == "diode" else "sink"] += 1
                sinks[(level, kind)] += kind != "diode"
                continue
            outputs = passed_on(iterm)
            if outputs:
                loads["tree"] += 1
                queue.extend((other, level + 1, gated or kind == "gate") for other in outputs)
            else:
                loads["dummy"] += 1
                cells[plain(inst)] = {"inst": inst, "level": level + 1, "role": "dummy load", "net": None,
                                      "gated": gated}
        nets[net.getName()] = {"net": net, "level": level, "loads": loads}
        if level > 0:
            driver = next(iterm.getInst() for iterm in net.getITerms() if iterm.getMTerm().getIoType() == "OUTPUT")
            cells[plain(driver)] = {"inst": driver, "level": level, "net": net.getName(), "gated": gated}
    for cell in cells.values():
        if cell["net"] is None:
            continue
        loads = nets[cell["net"]]["loads"]
        if cell_kind(cell["inst"]) == "gate":
            cell["role"] = "clock gate"
        elif loads["tree"] == 0:
            cell["role"] = "leaf"
        elif loads["sink"] > 0:
            cell["role"] = "mixed"
        elif loads["tree"] == 1:
            cell["role"] = "repeater"
        else:
            cell["role"] = "branch"
    return nets, cells, sinks


def plain(inst):
    return inst.getName().replace("\\", "")


# where a cell comes from, by the name its maker gives it
ORIGINS = [
    (r"^clkbuf_leaf_", "builder, register cluster"),
    (r"^clkbuf_regs_", "builder, register split"),
    (r"^clkbuf_\d+_", "builder, tree and gated nets"),
    (r"^delaybuf_", "builder, latency balance"),
    (r"^clkload", "builder, dummy load"),
    (r"_root_buffer\d*$", "hook, port root"),
    (r"^(front_end|memory)_clock_", "hook, early branches"),
    (r"_split_\d+_buffer$", "hook, fanout split"),
    (r"_leaf_buffer$", "hook, register on a trunk"),
]


def origin(cell):
    if cell["role"] == "clock gate":
        return "RTL clock gate"
    name = plain(cell["inst"])
    return next((label for pattern, label in ORIGINS if re.search(pattern, name)), "other")


def short(master):
    return master.replace("sg13g2_", "")


def masters_of(members):
    counts = collections.Counter(short(cell["inst"].getMaster().getName()) for cell in members)
    return " ".join(f"{name}:{count}" for name, count in sorted(counts.items())) or "-"


def counted(counter):
    return " ".join(f"{key}:{count}" for key, count in sorted(counter.items())) or "-"


def watts_of(members):
    watts = [0.0, 0.0, 0.0, 0.0]
    for cell in members:
        for index, value in enumerate(power.get(plain(cell["inst"]), ("", [0.0] * 4))[1]):
            watts[index] += value
    return watts


def milliwatts(watts):
    return [f"{watts[0] * 1e3:.3f}", f"{watts[1] * 1e3:.3f}", f"{watts[3] * 1e3:.3f}"]


def table(headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    print("  ".join(f"{header:>{width}}" for header, width in zip(headers, widths)))
    for row in rows:
        print("  ".join(f"{str(item):>{width}}" for item, width in zip(row, widths)))


POWER_HEADERS = ["internal mW", "switching mW", "total mW"]
WIRE_COLUMNS = LAYERS + ["other", "unrouted"]
routed_any = False
grand = [0.0, 0.0, 0.0, 0.0]
for port in ("core_clk", "reg_clk"):
    traced = trace(port)
    if traced is None:
        continue
    nets, cells, sinks = traced
    missing = sorted(name for name in cells if name not in power)
    if missing:
        fail(f"{port}: {len(missing)} tree cells have no power in {table_path}: {' '.join(missing[:5])}")
    renamed = sorted(name for name, cell in cells.items()
                     if name in power and power[name][0] != cell["inst"].getMaster().getName())
    if renamed:
        fail(f"{port}: {len(renamed)} tree cells have another cell in {table_path}: {' '.join(renamed[:5])}")
    total = watts_of(cells.values())
    for index in range(4):
        grand[index] += total[index]

    # levels
    depth = max(cell["level"] for cell in cells.values()) if cells else 0
    routed = {name: wire_by_layer(entry["net"]) for name, entry in nets.items()}
    routed_any = routed_any or any(is_routed for lengths, is_routed in routed.values())
    level_rows = []
    wire_rows = []
    wire_total = collections.Counter()
    for level in range(depth + 1):
        members = [cell for cell in cells.values() if cell["level"] == level]
        level_nets = [name for name, entry in nets.items() if entry["level"] == level]
        fanouts = [sum(nets[name]["loads"][kind] for kind in ("sink", "tree", "dummy")) for name in level_nets]
        level_rows.append(
            [level, len(members), masters_of(members), counted(collections.Counter(cell["role"] for cell in members)),
             len(level_nets),
             f"{min(fanouts)}/{sum(fanouts) / len(fanouts):.1f}/{max(fanouts)}" if fanouts else "-",
             f"{sinks[(level, 'register')]}+{sinks[(level, 'macro')]}"] + milliwatts(watts_of(members)))
        lengths = collections.Counter()
        for name in level_nets:
            if routed[name][1]:
                lengths.update(routed[name][0])
            else:
                lengths["unrouted"] += half_perimeter(nets[name]["net"])
        wire_total.update(lengths)
        wire_rows.append([level, len(level_nets)] + [f"{lengths[layer] / 1e3:.2f}" for layer in WIRE_COLUMNS])
    wire_rows.append(["all", len(nets)] + [f"{wire_total[layer] / 1e3:.2f}" for layer in WIRE_COLUMNS])
    sink_count = sum(sinks.values())
    print(f"\n{port}: {len(cells)} tree cells, {len(nets)} nets, {sink_count} sinks, {depth} levels of cells, "
          f"{total[3] * 1e3:.3f} mW")
    table(["level", "cells", "by cell", "by role", "nets", "fanout min/mean/max", "sinks reg+mem"] + POWER_HEADERS,
          level_rows)
    print(f"\n{port}: wire by level of the driving cell, mm, routed centre lines by layer and the half perimeter "
          f"of unrouted nets")
    table(["level", "nets"] + WIRE_COLUMNS, wire_rows)

    # roles, with the number of tree cells that each drives
    role_rows = []
    for role in ("branch", "repeater", "mixed", "leaf", "clock gate", "dummy load"):
        members = [cell for cell in cells.values() if cell["role"] == role]
        if members:
            tree_loads = collections.Counter(nets[cell["net"]]["loads"]["tree"] for cell in members if cell["net"])
            gated = [cell for cell in members if cell["gated"]]
            role_rows.append([role, len(members), masters_of(members), counted(tree_loads) if role != "dummy load"
                              else "-", len(gated), f"{watts_of(gated)[3] * 1e3:.3f}"]
                             + milliwatts(watts_of(members)))
    print(f"\n{port}: cells by role")
    table(["role", "cells", "by cell", "tree loads:cells", "below a gate", "gated mW"] + POWER_HEADERS, role_rows)

    origin_rows = []
    by_origin = collections.defaultdict(list)
    for cell in cells.values():
        by_origin[origin(cell)].append(cell)
    for label, members in sorted(by_origin.items()):
        origin_rows.append([label, len(members), masters_of(members),
                            counted(collections.Counter(cell["role"] for cell in members))]
                           + milliwatts(watts_of(members)))
    print(f"\n{port}: cells by origin")
    table(["origin", "cells", "by cell", "by role"] + POWER_HEADERS, origin_rows)

    # leaf fill, on the ungated tree and below the clock gates
    fill_rows = []
    for gated in (False, True):
        leaves = [cell for cell in cells.values() if cell["role"] == "leaf" and cell["gated"] == gated]
        counts = [nets[cell["net"]]["loads"]["sink"] for cell in leaves]
        if not leaves:
            continue
        histogram = collections.Counter(min(count, 9) for count in counts)
        fill_rows.append(["below a clock gate" if gated else "ungated", len(leaves), sum(counts),
                          f"{sum(counts) / len(leaves):.2f}", counted(histogram)] + milliwatts(watts_of(leaves)))
    print(f"\n{port}: leaf cells by the sinks they drive (9 stands for more than 8)")
    table(["leaves", "cells", "sinks", "sinks per leaf", "sinks:leaves"] + POWER_HEADERS, fill_rows)

    # trunk and leaf nets, as the trunk rule divides them
    kinds = {"trunk": collections.Counter(), "leaf": collections.Counter()}
    counts = collections.Counter()
    for name, entry in nets.items():
        kind = "trunk" if entry["loads"]["tree"] > 0 else "leaf"
        counts[kind] += 1
        if routed[name][1]:
            kinds[kind].update(routed[name][0])
        else:
            kinds[kind]["unrouted"] += half_perimeter(entry["net"])
    print(f"\n{port}: wire of trunk and leaf nets, mm")
    table(["nets", "count"] + WIRE_COLUMNS,
          [[kind, counts[kind]] + [f"{kinds[kind][layer] / 1e3:.2f}" for layer in WIRE_COLUMNS] for kind in kinds])
    roles = collections.Counter(cell["role"] for cell in cells.values())
    print(f"summary {port} cells {len(cells)} leaves {roles['leaf']} branches {roles['branch']} "
          f"repeaters {roles['repeater']} dummy_loads {roles['dummy load']} clock_gates {roles['clock gate']} "
          f"sinks {sink_count} levels {depth} power_mw {total[3] * 1e3:.3f}")

block_total = sum(values[3] for cell, values in power.values())
print(f"\ntree cells of both clocks: internal {grand[0] * 1e3:.3f} mW, switching {grand[1] * 1e3:.3f} mW, "
      f"leakage {grand[2] * 1e3:.3f} mW, total {grand[3] * 1e3:.3f} mW of {block_total * 1e3:.3f} mW "
      f"({100 * grand[3] / block_total if block_total else 0:.1f}%)")
print("wire: " + ("routed" if routed_any else "no net of the trees is routed"))
finish()
