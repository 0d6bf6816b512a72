import argparse
import math
import os
import sys
from collections import defaultdict, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from em_limits import InputError, Limits, read_scale as read_scale_file, shown_path  # noqa: E402

# the fast corner's supply, the highest of the sign-off corners
VOLTAGE = 1.32
NET_CLASSES = ("trunk", "leaf", "signal")
FIELDS = {"dump": 3, "odb": 2, "spef": 3, "sdc": 2, "net": 7, "pin": 9, "wire": 7, "via": 8, "total": 3, "end": 2}
ACTIVITY_COLUMNS = ["net", "transitions_per_s", "duty"]

# A via within 1.0 um of the driver pin is taken as the driver's via stack, the same access window
# as the trunk rule, and is judged on the whole net's current only.
STACK_MARGIN = 1.0

# The Liberty transition runs from 20 % to 80 % of the swing.
SLEW_SPAN = 0.6
WORST_NETS = 10


class Net:
    def __init__(self, name, kind, wire_ff, corner, drivers, slew_ns):
        self.name = name
        self.kind = kind
        self.wire_ff = wire_ff
        self.corner = corner
        self.drivers = drivers
        self.slew_ns = slew_ns
        self.pins = []
        self.wires = []
        self.vias = []


def number(text, where, line):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: line not parsed: {line}")
    if not math.isfinite(value) or value < 0:
        raise InputError(f"{where}: line not parsed: {line}")
    return value


def read_dump(path):
    if not os.path.isfile(path):
        raise InputError(f"no net dump {path}")
    header = {"spef": {}, "total": {}}
    nets = []
    names = set()
    net = None
    ended = None
    with open(path) as handle:
        for count, text in enumerate(handle, start=1):
            line = text.rstrip("\n")
            fields = line.split("\t")
            where = f"{path}:{count}"
            shown = line[:160]
            if ended is not None:
                raise InputError(f"{where}: line after the end record: {shown}")
            kind = fields[0]
            if FIELDS.get(kind) != len(fields):
                raise InputError(f"{where}: line not parsed: {shown}")
            if count == 1 and fields != ["dump", "em_nets", "1"]:
                raise InputError(f"{where}: not a net dump of version 1: {shown}")
            if kind == "net":
                name, net_class, wire, corner, drivers, slew = fields[1:]
                if net_class not in NET_CLASSES or corner not in ("slow", "fast"):
                    raise InputError(f"{where}: line not parsed: {shown}")
                if name in names:
                    raise InputError(f"{where}: net {name} listed twice")
                names.add(name)
                net = Net(name, net_class, number(wire, where, shown), corner,
                          [driver for driver in drivers.split(",") if driver],
                          None if slew == "-" else number(slew, where, shown))
                nets.append(net)
            elif kind in ("pin", "wire", "via"):
                if net is None:
                    raise InputError(f"{where}: {kind} before the first net: {shown}")
                if kind == "pin":
                    name, role, cap, layers = fields[1:5]
                    if role not in ("driver", "load"):
                        raise InputError(f"{where}: line not parsed: {shown}")
                    box = [number(value, where, shown) for value in fields[5:]]
                    net.pins.append((name, role, number(cap, where, shown), set(layers.split(",")) - {""}, box))
                elif kind == "wire":
                    coordinates = [number(value, where, shown) for value in fields[2:6]]
                    width = number(fields[6], where, shown)
                    if coordinates[0] != coordinates[2] and coordinates[1] != coordinates[3]:
                        raise InputError(f"{where}: wire piece is not straight: {shown}")
                    net.wires.append((fields[1], *coordinates, width))
                else:
                    cut, cuts, x, y, bottom, top, via_name = fields[1:]
                    if not cuts.isdigit():
                        raise InputError(f"{where}: line not parsed: {shown}")
                    net.vias.append((cut, int(cuts), number(x, where, shown), number(y, where, shown), bottom, top, via_name))
            elif kind == "spef":
                header["spef"][fields[1]] = fields[2]
            elif kind == "total":
                header["total"][fields[1]] = number(fields[2], where, shown)
            elif kind == "end":
                if not fields[1].isdigit():
                    raise InputError(f"{where}: line not parsed: {shown}")
                ended = int(fields[1])
            else:
                header[kind] = fields[1]
    if ended is None:
        raise InputError(f"{path}: no end record, the dump is cut short")
    if ended != len(nets):
        raise InputError(f"{path}: the end record counts {ended} nets, the dump holds {len(nets)}")
    return header, nets


def read_activity(path):
    if not os.path.isfile(path):
        raise InputError(f"no activity file {path}")
    rates = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ACTIVITY_COLUMNS:
            raise InputError(f"{path}: header is {header}, expected {ACTIVITY_COLUMNS}")
        for count, text in enumerate(handle, start=2):
            line = text.rstrip("\n")
            fields = line.split("\t")
            where = f"{path}:{count}"
            if len(fields) != 3:
                raise InputError(f"{where}: line not parsed: {line[:160]}")
            rate = number(fields[1], where, line)
            if number(fields[2], where, line) > 1:
                raise InputError(f"{where}: duty above 1: {line[:160]}")
            if fields[0] in rates:
                raise InputError(f"{where}: net {fields[0]} listed twice")
            rates[fields[0]] = rate
    return rates


def read_scale(path):
    return read_scale_file(path, ("window_from_ns", "window_to_ns"))


def inside(x, y, box, margin=0.0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def milli_amperes(cap_ff, rate):
    return cap_ff * 1e-15 * VOLTAGE * rate / 2.0 * 1e3


# downstream capacitance of every element from the driver
# The wiring is rebuilt from the pieces: a node is a point on a layer, a piece is split where
# another piece or a via of the net lands on it, and the extracted wire capacitance is spread over
# the pieces by length. A pin is a node of its own, joined to every point of the wiring inside its
# box on one of its layers. A load that no point reaches is added to every element, to stay on the
# safe side.
def downstream(net):
    def node(layer, x, y):
        return (layer, round(x * 1000), round(y * 1000))

    points = defaultdict(set)
    for layer, x1, y1, x2, y2, _width in net.wires:
        points[layer].update({node(layer, x1, y1)[1:], node(layer, x2, y2)[1:]})
    for _cut, _cuts, x, y, bottom, top, _name in net.vias:
        points[bottom].add(node(bottom, x, y)[1:])
        points[top].add(node(top, x, y)[1:])
    rows = defaultdict(list)
    columns = defaultdict(list)
    for layer, layer_points in points.items():
        for x, y in layer_points:
            rows[(layer, y)].append(x)
            columns[(layer, x)].append(y)

    edges = []
    element_edges = {}
    total_length = sum(abs(x2 - x1) + abs(y2 - y1) for _layer, x1, y1, x2, y2, _width in net.wires)
    for index, (layer, x1, y1, x2, y2, _width) in enumerate(net.wires):
        start, end = node(layer, x1, y1), node(layer, x2, y2)
        if start[2] == end[2]:
            low, high = sorted((start[1], end[1]))
            stops = sorted({x for x in rows[(layer, start[2])] if low <= x <= high})
            chain = [(layer, x, start[2]) for x in stops]
        else:
            low, high = sorted((start[2], end[2]))
            stops = sorted({y for y in columns[(layer, start[1])] if low <= y <= high})
            chain = [(layer, start[1], y) for y in stops]
        element_edges[("wire", index)] = []
        for first, second in zip(chain, chain[1:]):
            length = (abs(second[1] - first[1]) + abs(second[2] - first[2])) / 1000.0
            share = net.wire_ff * length / total_length if total_length > 0 else 0.0
            element_edges[("wire", index)].append(len(edges))
            edges.append((first, second, share))
    for index, (_cut, _cuts, x, y, bottom, top, _name) in enumerate(net.vias):
        element_edges[("via", index)] = [len(edges)]
        edges.append((node(bottom, x, y), node(top, x, y), 0.0))

    # a pin joins its access points, since the router may run a net through a pin
    wired = {point for first, second, _share in edges for point in (first, second)}
    driver = None
    loads = defaultdict(float)
    unplaced = 0.0
    for index, (_name, role, cap, layers, box) in enumerate(net.pins):
        found = [point for point in wired
                 if point[0] in layers and inside(point[1] / 1000.0, point[2] / 1000.0, box, 0.001)]
        if role == "driver":
            driver = ("pin", index)
        elif not found:
            unplaced += cap
            continue
        loads[("pin", index)] += cap
        edges.extend((("pin", index), point, 0.0) for point in found)
    if driver is None or not any(driver in edge[:2] for edge in edges):
        return None, "the driver pin reaches no node of the wiring"

    neighbours = defaultdict(list)
    for index, (first, second, _share) in enumerate(edges):
        neighbours[first].append((index, second))
        neighbours[second].append((index, first))

    parent = {driver: None}
    order = [driver]
    queue = deque(order)
    loop = False
    while queue:
        point = queue.popleft()
        for index, other in neighbours[point]:
            if parent[point] is not None and index == parent[point][0]:
                continue
            if other in parent:
                loop = True
                continue
            parent[other] = (index, point)
            order.append(other)
            queue.append(other)
    if loop:
        return None, "the wiring has a loop"

    below = {point: loads[point] for point in order}
    through = {}
    for point in reversed(order):
        if parent[point] is None:
            continue
        index, upper = parent[point]
        through[index] = below[point] + edges[index][2]
        below[upper] += through[index]
    figures = {}
    for key, indices in element_edges.items():
        if indices and all(index in through for index in indices):
            figures[key] = max(through[index] for index in indices) + unplaced
    return figures, None


def main():
    parser = argparse.ArgumentParser(description="electromigration of clock and signal nets")
    parser.add_argument("--dump", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--scale")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    header, nets = read_dump(options.dump)
    rates = read_activity(options.activity)
    scale = read_scale(options.scale) if options.scale else None
    limits = Limits()
    for corner in ("slow", "fast"):
        if corner not in header["spef"] or corner not in header["total"]:
            raise InputError(f"{options.dump}: no {corner} extraction in the header")

    missing = [net.name for net in nets if net.name not in rates]
    if missing:
        more = f" and {len(missing) - 1} more nets" if len(missing) > 1 else ""
        raise InputError(f"no activity for net {missing[0]}{more} in {options.activity}")
    for net in nets:
        if len(net.drivers) != 1:
            raise InputError(f"net {net.name} has {len(net.drivers)} drivers")
        if (net.wires or net.vias) and net.wire_ff <= 0:
            raise InputError(f"net {net.name} is wired but has no extracted capacitance")

    # every element of every net on the whole net's current
    classes = defaultdict(lambda: {"count": 0, "worst": None, "failed": []})
    groups = defaultdict(lambda: {"count": 0, "worst": None, "failed": []})
    refined = defaultdict(list)
    currents = {}
    for net in nets:
        load_ff = sum(pin[2] for pin in net.pins if pin[1] == "load")
        current = milli_amperes(net.wire_ff + load_ff, rates[net.name])
        currents[net.name] = (current, net.wire_ff + load_ff)
        windows = [pin[4] for pin in net.pins if pin[1] == "driver"]
        elements = []
        for index, (layer, x1, y1, x2, y2, width) in enumerate(net.wires):
            elements.append((("wire", index), f"wire {layer}", f"{(x1 + x2) / 2:.3f} {(y1 + y2) / 2:.3f}", layer,
                             f"{width:.3f} um", limits.wire_ma(layer, width), False))
        for index, (cut, cuts, x, y, _bottom, _top, _name) in enumerate(net.vias):
            stack = any(inside(x, y, box, STACK_MARGIN) for box in windows)
            if net.kind == "trunk" and cut == "Via4":
                label = "trunk Via4"
            elif stack:
                label = f"driver stack {cut}"
            else:
                label = f"via {cut} {cuts} cut{'s' if cuts > 1 else ''}"
            elements.append((("via", index), label, f"{x:.3f} {y:.3f}", cut, f"{cuts} cut{'s' if cuts > 1 else ''}",
                             limits.cuts_ma(cut, cuts), stack))
        for key, label, location, layer, size, limit, stack in elements:
            record = [net.name, location, layer, size, current, limit,
                      "whole net (driver stack)" if stack and label == "trunk Via4" else "whole net"]
            if current > limit and not stack:
                refined[net.name].append((key, label, record))
                continue
            keep(classes[label], record)
            keep(groups[net.kind != "signal"], record + [label])

    # elements over the limit on the whole net's current, again on their downstream current
    downstream_count = 0
    by_name = {net.name: net for net in nets}
    for name, items in refined.items():
        figures, reason = downstream(by_name[name])
        for key, label, record in items:
            if figures is not None and key in figures:
                record[4] = milli_amperes(figures[key], rates[name])
                record[6] = "downstream"
                downstream_count += 1
            else:
                record[6] = f"whole net ({reason or 'element not reached from the driver'})"
            keep(classes[label], record)
            keep(groups[by_name[name].kind != "signal"], record + [label])

    report = []
    out = report.append
    out("electromigration of clock and signal nets")
    out(f"layout: {shown_path(header['odb']) if 'odb' in header else '-'}")
    out(f"supply: V = {VOLTAGE:.2f} V, the fast corner's, the highest of the sign-off corners")
    activity = shown_path(options.activity)
    if scale:
        out(f"activity: {activity}, sustained window {scale['window_from_ns']} ns to {scale['window_to_ns']} ns")
    else:
        out(f"activity: {activity}, no window given (rates over the whole span of the activity file)")
    slow_nets = sum(1 for net in nets if net.corner == "slow")
    out(f"capacitance: extracted wire capacitance of the larger corner per net (slow {header['total']['slow'] / 1e3:.2f} pF "
        f"in all, fast {header['total']['fast'] / 1e3:.2f} pF; slow for {slow_nets} of {len(nets)} nets), "
        f"pin capacitance of the larger of the slow and fast Liberty models, output ports with their constraint load")
    out(f"extraction: slow {shown_path(header['spef']['slow'])}, fast {shown_path(header['spef']['fast'])}")
    out("criterion: I = C * V * f_rise, with f_rise half the net's transitions per second, against the derated DC average")
    out(limits.summary().splitlines()[0])
    kinds = {kind: sum(1 for net in nets if net.kind == kind) for kind in NET_CLASSES}
    unwired = sum(1 for net in nets if not net.wires and not net.vias)
    out(f"nets: {len(nets)} judged, every net of the layout, so none is left out by a choice on C * f: "
        f"{kinds['trunk'] + kinds['leaf']} clock tree nets ({kinds['trunk']} trunk, {kinds['leaf']} leaf) and "
        f"{kinds['signal']} signal nets, {unwired} of them without wiring")
    out(f"methods: every element on its whole net's current; {downstream_count} elements over the limit on that "
        f"figure judged again on the capacitance downstream of them from the driver")
    out("")

    failed = []
    out(f"{'class':<22} {'count':>7} {'x_um':>9} {'y_um':>9} {'layer':<9} {'size':<9} {'current_mA':>10} "
        f"{'limit_mA':>9} {'margin':>7}  {'method':<10}  worst net")
    for kind in ("wire", "driver stack", "via", "trunk Via4"):
        labels = sorted(label for label in classes if label.startswith(kind))
        if not labels:
            raise InputError(f"no {kind} element in {options.dump}")
        for label in labels:
            entry = classes[label]
            name, location, layer, size, current, limit, method = entry["worst"]
            x, y = location.split()
            margin = f"{limit / current:.2f}" if current > 0 else "-"
            out(f"{label:<22} {entry['count']:>7} {x:>9} {y:>9} {layer:<9} {size:<9} {current:>10.5f} {limit:>9.5f} "
                f"{margin:>7}  {method:<10}  {name}")
            failed.extend((label, record) for record in entry["failed"])
    out("margin is the limit over the current; the worst instance of a class is the one of the smallest margin")
    for clock, title in ((True, "clock tree nets"), (False, "signal nets")):
        if groups[clock]["worst"] is None:
            continue
        name, location, _layer, _size, current, limit, method, label = groups[clock]["worst"]
        margin = f"{limit / current:.2f}" if current > 0 else "-"
        out(f"worst margin of the {title}: {margin}, {label} of {name} at ({location.replace(' ', ', ')}) um ({method})")
    out("")

    out(f"highest average currents, then the highest signal nets (the RMS and peak estimates are not judged: the "
        f"process specification gives no RMS or peak limit)")
    out(f"estimate: each transition draws C V at a constant current over t = the driver's shortest 20-80 % "
        f"transition / {SLEW_SPAN}, so peak = C V / t and RMS = peak * sqrt(transitions per second * t)")
    out(f"{'kind':<7} {'C_fF':>9} {'transitions/s':>13} {'average_mA':>10} {'slew_ns':>8} {'peak_mA':>8} {'rms_mA':>8}  net")
    ranked = sorted(nets, key=lambda net: currents[net.name][0], reverse=True)
    signals = [net for net in ranked if net.kind == "signal"]
    for net in ranked[:WORST_NETS] + [net for net in signals[:WORST_NETS // 2] if net not in ranked[:WORST_NETS]]:
        current, cap = currents[net.name]
        rate = rates[net.name]
        if net.slew_ns:
            span = net.slew_ns * 1e-9 / SLEW_SPAN
            peak = cap * 1e-15 * VOLTAGE / span * 1e3
            rms = f"{peak * math.sqrt(rate * span):8.4f}"
            peak = f"{peak:8.4f}"
            slew = f"{net.slew_ns:8.4f}"
        else:
            peak = rms = slew = f"{'-':>8}"
        out(f"{net.kind:<7} {cap:9.2f} {rate:13.4g} {current:10.5f} {slew} {peak} {rms}  {net.name}")
    out("")

    for label, record in sorted(failed, key=lambda item: item[1][5] / item[1][4])[:100]:
        name, location, layer, size, current, limit, method = record
        out(f"FAIL em_nets: {label} of {name} at ({location.replace(' ', ', ')}) um, {size}: {current:.5f} mA "
            f"over the limit {limit:.5f} mA ({method})")
    if failed:
        out(f"FAIL em_nets: {len(failed)} elements over their limit")
    else:
        out(f"PASS em_nets: {sum(entry['count'] for entry in classes.values())} elements of {len(nets)} nets "
            f"within their limits")
    with open(options.out, "w") as handle:
        handle.write("\n".join(report) + "\n")
    for line in report:
        if line.startswith(("FAIL", "PASS")):
            print(line)
    print(f"em_nets: report {options.out}")
    if failed:
        sys.exit(1)


def keep(entry, record):
    entry["count"] += 1
    current, limit = record[4], record[5]
    if entry["worst"] is None or current * entry["worst"][5] > entry["worst"][4] * limit:
        entry["worst"] = record
    if current > limit:
        entry["failed"].append(record)


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError) as error:
        print(f"FAIL em_nets: {error}")
        sys.exit(1)
