#!/usr/bin/env python3
import argparse
import bisect
import math
import os
import re
import sys
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import em_limits  # noqa: E402

CSV_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
STACK_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
STACK_CUTS = ("Via1", "Via2", "Via3", "Via4", "TopVia1")
MACRO_VIAS = (("Metal4", "Metal5"), ("Metal5", "TopMetal1"))
SOURCE_RECORD = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')
POWER_RECORD = re.compile(r'"((?:\\.|[^"\\])*)" "([^"]*)"')

# Feed currents are summed from the current file's rounded figures.
FEED_TOLERANCE = 0.02


InputError = em_limits.InputError


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a finite number")
    return value


def read_scale(path):
    values = em_limits.read_scale(path, ["current_factor"])
    factor = number(values["current_factor"], f"{path}: current_factor")
    if factor <= 0:
        raise InputError(f"{path}: current_factor {factor:g} is not positive")
    values["current_factor"] = factor
    return values


class Layout:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise InputError(f"no supply geometry {path}")
        self.path = path
        self.design = None
        self.dbu = None
        self.rows = []
        self.nets = {}
        self.wires = defaultdict(list)
        self.vias = defaultdict(list)
        self.pins = defaultdict(list)
        self.macros = []
        complete = False
        with open(path) as handle:
            for count, line in enumerate(handle, start=1):
                if complete:
                    raise InputError(f"{path}:{count}: line after the end record")
                fields = line.rstrip("\n").split("\t")
                where = f"{path}:{count}"
                kind = fields[0]
                if kind == "end" and len(fields) == 1:
                    complete = True
                elif kind == "design" and len(fields) == 2:
                    self.design = fields[1]
                elif kind == "dbu" and len(fields) == 2:
                    self.dbu = int(number(fields[1], where))
                elif kind == "row" and len(fields) == 8:
                    box = self.box(fields[3:7], where)
                    self.rows.append({"index": int(number(fields[1], where)), "name": fields[2], "box": box,
                                      "utilization": number(fields[7], where)})
                elif kind == "net" and len(fields) == 3 and fields[2] in ("POWER", "GROUND"):
                    self.nets[fields[1]] = fields[2]
                elif kind == "wire" and len(fields) == 8:
                    self.wires[fields[1], fields[2]].append({"shape": fields[3], "box": self.box(fields[4:8], where)})
                elif kind == "via" and len(fields) == 9:
                    cuts = number(fields[8], where)
                    if cuts < 1 or cuts != int(cuts):
                        raise InputError(f"{where}: via with {fields[8]} cuts")
                    self.vias[fields[1], fields[3], fields[5]].append({
                        "name": fields[2], "cut_layer": fields[4], "cuts": int(cuts),
                        "point": self.point(fields[6:8], where), "current": 0.0, "resistors": 0})
                elif kind == "macro" and len(fields) == 7:
                    self.macros.append({"instance": fields[1], "master": fields[2], "box": self.box(fields[3:7], where)})
                elif kind == "pin" and len(fields) == 10:
                    self.pins[fields[1], fields[5]].append({"instance": fields[2], "master": fields[3], "pin": fields[4],
                                                            "box": self.box(fields[6:10], where)})
                else:
                    raise InputError(f"{where}: line not parsed: {line.strip()}")
        if not complete:
            raise InputError(f"{path}: no end record, the geometry is incomplete")
        if self.dbu is None or not self.nets or not self.rows:
            raise InputError(f"{path}: no dbu, supply net or row record")

    def microns(self, text, where):
        if self.dbu is None:
            raise InputError(f"{where}: geometry before the dbu record")
        return int(round(number(text, where) * self.dbu))

    def box(self, texts, where):
        x0, y0, x1, y1 = (self.microns(text, where) for text in texts)
        if x0 >= x1 or y0 >= y1:
            raise InputError(f"{where}: empty box")
        return (x0, y0, x1, y1)

    def point(self, texts, where):
        return tuple(self.microns(text, where) for text in texts)


def region(layout, point):
    """Where a point lies against the macros, in the floorplan's terms."""
    x, y = point
    column = [macro for macro in layout.macros if macro["box"][0] <= x <= macro["box"][2]]
    below = max((macro for macro in column if macro["box"][3] <= y), key=lambda macro: macro["box"][3], default=None)
    above = min((macro for macro in column if macro["box"][1] >= y), key=lambda macro: macro["box"][1], default=None)
    if below and above:
        return f"between {below['instance']} and {above['instance']}"
    if above:
        return f"south of {above['instance']}"
    if below:
        return f"north of {below['instance']}"
    if layout.macros and y < min(macro["box"][1] for macro in layout.macros):
        return "in the south band below the macros"
    if layout.macros and y > max(macro["box"][3] for macro in layout.macros):
        return "north of the macros"
    west = [macro for macro in layout.macros if macro["box"][2] < x]
    east = [macro for macro in layout.macros if macro["box"][0] > x]
    if west and east and any(macro["box"][1] <= y <= macro["box"][3] for macro in west + east):
        return "in the spine between the macro columns"
    return "clear of the macros"


def inside(box, point, tolerance=0):
    return (box[0] - tolerance <= point[0] <= box[2] + tolerance
            and box[1] - tolerance <= point[1] <= box[3] + tolerance)


def width(box):
    return min(box[2] - box[0], box[3] - box[1])


class ShapeIndex:
    """Shapes of one layer in vertical bins, to find the shape that holds both ends of a resistor."""

    def __init__(self, items, bin_size):
        self.bin_size = bin_size
        self.bins = defaultdict(list)
        for item in items:
            x0, y0, x1, y1 = item["box"]
            for x in range(x0 // bin_size, x1 // bin_size + 1):
                self.bins[x].append(item)

    def holding(self, first, second):
        found = []
        for item in self.bins.get(first[0] // self.bin_size, []):
            if inside(item["box"], first) and inside(item["box"], second):
                found.append(item)
        return found


def read_sources(path):
    if not os.path.isfile(path):
        raise InputError(f"no drop-run script {path}")
    sources = None
    volts = None
    watts = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("set ::so::sources "):
                body = line[len("set ::so::sources "):].strip()
                if not body.startswith("[list ") or not body.endswith("]"):
                    raise InputError(f"{path}: feed point line not parsed")
                inner = body[len("[list "):-1]
                records = SOURCE_RECORD.findall(inner)
                if SOURCE_RECORD.sub("", inner).strip():
                    raise InputError(f"{path}: feed point line not parsed: {SOURCE_RECORD.sub('', inner).strip()[:80]}")
                sources = [{"layer": layer, "box": tuple(int(value) for value in values),
                            "nodes": set(), "current": 0.0, "pieces": []}
                           for layer, *values in records]
            elif line.startswith("set ::so::watts "):
                body = line[len("set ::so::watts "):].strip()
                if not body.startswith("[list ") or not body.endswith("]"):
                    raise InputError(f"{path}: instance power line not parsed")
                inner = body[len("[list "):-1]
                if POWER_RECORD.sub("", inner).strip():
                    raise InputError(f"{path}: instance power line not parsed: {POWER_RECORD.sub('', inner).strip()[:80]}")
                watts = sum(number(value, path) for _, value in POWER_RECORD.findall(inner))
            elif line.startswith("set ::so::volts "):
                volts = number(line.split()[2].strip('"'), path)
    if not sources:
        raise InputError(f"{path}: no feed points (set ::so::sources)")
    if volts is None or volts <= 0:
        raise InputError(f"{path}: no supply voltage (set ::so::volts)")
    if watts is None:
        raise InputError(f"{path}: no instance powers (set ::so::watts)")
    return sources, volts, watts


class Element:
    __slots__ = ("kind", "where", "layer", "size", "current", "limit", "detail")

    def __init__(self, kind, where, layer, size, current, limit, detail=""):
        self.kind = kind
        self.where = where
        self.layer = layer
        self.size = size
        self.current = current
        self.limit = limit
        self.detail = detail

    @property
    def margin(self):
        return self.limit / self.current if self.current > 0 else math.inf


class NetCheck:
    def __init__(self, net, layout, run, limits, factor):
        self.net = net
        self.layout = layout
        self.limits = limits
        self.factor = factor
        self.dbu = layout.dbu
        self.classes = defaultdict(list)
        self.unmatched = []
        self.rail_offset = 0
        self.rail_off_count = 0
        self.half_row = min(row["box"][3] - row["box"][1] for row in layout.rows) // 2
        self.prepare_rails()
        self.prepare_vias()
        self.sources, self.volts, self.total_power = read_sources(os.path.join(run, "ir", f"{net}.tcl"))
        self.read_currents(os.path.join(run, "ir", f"{net}.current.csv"))
        self.judge()

    def um(self, value):
        return value / self.dbu

    def text_point(self, point):
        return f"({self.um(point[0]):.3f}, {self.um(point[1]):.3f})"

    def text_piece(self, first, second):
        return f"{self.text_point(first)}-{self.text_point(second)}"

    def scaled_ma(self, amperes):
        return amperes * 1000.0 * self.factor

    # geometry
    def prepare_rails(self):
        self.rails = defaultdict(list)
        for wire in self.layout.wires.get((self.net, "Metal1"), []):
            x0, y0, x1, y1 = wire["box"]
            if x1 - x0 <= y1 - y0:
                raise InputError(f"{self.layout.path}: {self.net} Metal1 shape at {self.text_point((x0, y0))} is not a rail")
            wire["center"] = (y0 + y1) // 2
            self.rails[wire["center"]].append(wire)
        self.rail_centers = sorted(self.rails)
        self.indexes = {}
        for layer in ("TopMetal1", "Metal5"):
            stripes = [wire for wire in self.layout.wires.get((self.net, layer), []) if wire["shape"] == "STRIPE"]
            self.indexes[layer] = ShapeIndex(stripes, 10 * self.dbu)
        self.pin_index = ShapeIndex(self.layout.pins.get((self.net, "Metal4"), []), 10 * self.dbu)

    def prepare_vias(self):
        self.via_at = {}
        stacks = defaultdict(dict)
        for (net, bottom, top), vias in self.layout.vias.items():
            if net != self.net:
                continue
            for via in vias:
                via["bottom"] = bottom
                via["top"] = top
                key = (bottom, top, via["point"])
                if key in self.via_at:
                    raise InputError(f"{self.layout.path}: two {bottom}-{top} vias of {net} at {self.text_point(via['point'])}")
                self.via_at[key] = via
                stacks[via["point"]][bottom] = via
        # a rail crossing is the column of vias that starts at Metal1
        self.stacks = {point: levels for point, levels in stacks.items() if "Metal1" in levels}
        for levels in self.stacks.values():
            for via in levels.values():
                via["stack"] = True

    def rail_of(self, first, second):
        """The rail whose band of half a row height on either side holds both nodes."""
        found = None
        for point in (first, second):
            index = bisect.bisect_left(self.rail_centers, point[1] - self.half_row)
            candidates = []
            while index < len(self.rail_centers) and self.rail_centers[index] <= point[1] + self.half_row:
                for rail in self.rails[self.rail_centers[index]]:
                    if rail["box"][0] <= point[0] <= rail["box"][2]:
                        candidates.append(rail)
                index += 1
            if len(candidates) != 1:
                return None
            if found is not None and candidates[0] is not found:
                return None
            found = candidates[0]
        return found

    def via_of(self, layer0, layer1, first, second):
        # Node merging moves a via's end along its own shape, so the via sits at an end or at a corner
        # of the box the two ends span.
        for points in ((first, second), ((second[0], first[1]), (first[0], second[1]))):
            found = {id(via): via for via in (self.via_at.get((layer0, layer1, point)) for point in points) if via}
            if len(found) == 1:
                return next(iter(found.values()))
            if len(found) > 1:
                return None
        return None

    # currents
    def read_currents(self, path):
        if not os.path.isfile(path):
            raise InputError(f"no current file {path}")
        source_boxes = [source["box"] for source in self.sources]
        self.source_nodes = {}
        resistors = []
        with open(path) as handle:
            header = handle.readline().rstrip("\n")
            if header != CSV_HEADER:
                raise InputError(f"{path}:1: header is '{header}', expected '{CSV_HEADER}'")
            for count, line in enumerate(handle, start=2):
                fields = line.rstrip("\n").split(",")
                if len(fields) != 7:
                    raise InputError(f"{path}:{count}: line not parsed: {line.strip()[:100]}")
                where = f"{path}:{count}"
                try:
                    first = (int(round(float(fields[1]) * self.dbu)), int(round(float(fields[2]) * self.dbu)))
                    second = (int(round(float(fields[4]) * self.dbu)), int(round(float(fields[5]) * self.dbu)))
                    current = float(fields[6])
                except ValueError:
                    raise InputError(f"{where}: line not parsed: {line.strip()[:100]}")
                if not math.isfinite(current) or current < 0:
                    raise InputError(f"{where}: current '{fields[6]}' is not a finite non-negative number")
                layer0, layer1 = fields[0], fields[3]
                resistors.append((layer0, first, layer1, second, current))
                for layer, point in ((layer0, first), (layer1, second)):
                    if layer == "TopMetal1" and point not in self.source_nodes:
                        self.source_nodes[point] = None
                        for index, box in enumerate(source_boxes):
                            if inside(box, point):
                                self.source_nodes[point] = index
        if not resistors:
            raise InputError(f"{path}: no resistors")
        self.resistor_count = len(resistors)
        self.path = path
        for resistor in resistors:
            self.place(*resistor)

    def place(self, layer0, first, layer1, second, current):
        if layer0 != layer1:
            self.place_via(layer0, first, layer1, second, current)
        elif layer0 == "Metal1":
            self.place_rail(first, second, current)
        elif layer0 == "TopMetal1":
            self.place_stripe("straps", layer0, first, second, current)
        elif layer0 == "Metal5":
            self.place_stripe("macro_stripes", layer0, first, second, current)
        elif layer0 == "Metal4":
            self.place_pin(first, second, current)
        else:
            self.unmatched.append(f"{layer0} piece {self.text_piece(first, second)}")
        for layer, point, other in ((layer0, first, second), (layer1, second, first)):
            index = self.source_nodes.get(point) if layer == "TopMetal1" else None
            if index is not None and (layer0 != layer1 or self.source_nodes.get(other) != index):
                source = self.sources[index]
                source["current"] += current
                source["nodes"].add(point)

    def place_via(self, layer0, first, layer1, second, current):
        via = self.via_of(layer0, layer1, first, second)
        if via is None:
            self.unmatched.append(f"{layer0}-{layer1} via {self.text_piece(first, second)}")
            return
        via["current"] += current
        via["resistors"] += 1

    def place_rail(self, first, second, current):
        rail = self.rail_of(first, second)
        if rail is None:
            self.unmatched.append(f"Metal1 piece {self.text_piece(first, second)}")
            return
        offset = max(abs(point[1] - rail["center"]) for point in (first, second))
        self.rail_offset = max(self.rail_offset, offset)
        if offset * 2 > width(rail["box"]):
            self.rail_off_count += 1
        element = Element("rail", (first, second), "Metal1", width(rail["box"]), self.scaled_ma(current),
                          self.limits.wire_ma("Metal1", self.um(width(rail["box"]))), rail)
        self.classes["rails"].append(element)
        if offset * 2 <= width(rail["box"]):
            self.classes["rails on the rail"].append(element)

    def place_stripe(self, kind, layer, first, second, current):
        shapes = self.indexes[layer].holding(first, second)
        if len(shapes) != 1:
            self.unmatched.append(f"{layer} piece {self.text_piece(first, second)}")
            return
        size = width(shapes[0]["box"])
        element = Element(kind, (first, second), layer, size, self.scaled_ma(current),
                          self.limits.wire_ma(layer, self.um(size)))
        self.classes[kind].append(element)
        if kind == "straps":
            for point in (first, second):
                index = self.source_nodes.get(point)
                if index is not None and element not in self.sources[index]["pieces"]:
                    self.sources[index]["pieces"].append(element)

    def place_pin(self, first, second, current):
        pins = self.pin_index.holding(first, second)
        if len({(pin["instance"], pin["pin"]) for pin in pins}) != 1:
            self.unmatched.append(f"Metal4 piece {self.text_piece(first, second)}")
            return
        pin = pins[0]
        size = min(width(item["box"]) for item in pins)
        element = Element("pins", (first, second), "Metal4", size, self.scaled_ma(current),
                          self.limits.wire_ma("Metal4", self.um(size)), pin)
        self.classes["pins", pin["pin"]].append(element)

    # verdicts
    def judge(self):
        self.open_vias = []
        for via in self.via_at.values():
            if via["resistors"] == 0:
                self.open_vias.append(via)
                continue
            element = Element("via", via["point"], via["cut_layer"], via["cuts"], self.scaled_ma(via["current"]),
                              self.limits.cuts_ma(via["cut_layer"], via["cuts"]), via)
            if via.get("stack"):
                self.classes["stacks", via["cut_layer"]].append(element)
            elif (via["bottom"], via["top"]) in MACRO_VIAS:
                self.classes["macro_vias", via["cut_layer"]].append(element)
            else:
                self.unmatched.append(f"{via['bottom']}-{via['top']} via {self.text_point(via['point'])} "
                                      f"in neither a rail stack nor the macro grid")
        self.open_feeds = [source for source in self.sources if not source["nodes"]]
        self.feed_total = sum(source["current"] for source in self.sources)
        self.run_total = self.total_power / self.volts


def class_rows(check):
    """(class title, row label, elements) of one net, in report order."""
    rows = [("Metal1 rails", check.net, check.classes.get("rails", []))]
    stack_levels = []
    for cut in STACK_CUTS:
        elements = check.classes.get(("stacks", cut), [])
        stack_levels.extend(elements)
        rows.append((f"rail stacks, {cut}", check.net, elements))
    # the weakest level of every crossing
    weakest = {}
    for element in stack_levels:
        point = element.where
        if point not in weakest or element.margin < weakest[point].margin:
            weakest[point] = element
    rows.append(("rail stacks, weakest level", check.net, list(weakest.values())))
    rows.append(("TopMetal1 straps", check.net, check.classes.get("straps", [])))
    feed_pieces = [piece for source in check.sources for piece in source["pieces"]]
    rows.append(("strap pieces at the feed points", check.net, feed_pieces))
    rows.append(("Metal5 macro stripes", check.net, check.classes.get("macro_stripes", [])))
    for cut in ("Via4", "TopVia1"):
        rows.append((f"macro grid vias, {cut}", check.net, check.classes.get(("macro_vias", cut), [])))
    for name in sorted({pin["pin"] for pin in check.layout.pins.get((check.net, "Metal4"), [])}):
        rows.append(("macro supply pins", f"{check.net} {name}", check.classes.get(("pins", name), [])))
    if not any(title == "macro supply pins" for title, _, _ in rows):
        rows.append(("macro supply pins", check.net, []))
    return rows


def describe(check, element):
    if element.kind == "via":
        return (f"{check.text_point(element.where)} {element.detail['name']}", f"{element.size} cuts")
    first, second = element.where
    return (check.text_piece(first, second), f"{check.um(element.size):.2f} um")


def write_header(lines, arguments, scale, limits, layout):
    lines.append(f"Supply grid electromigration of {layout.design}")
    lines.append("")
    lines.append(f"drop run: {em_limits.shown_path(arguments.run)}")
    lines.append(f"geometry: {em_limits.shown_path(arguments.shapes)}")
    lines.append(f"current factor {scale['current_factor']:.4f} from {em_limits.shown_path(arguments.scale)}"
                 + "".join(f", {key} {value}" for key, value in scale.items() if key != "current_factor"))
    lines.append("Currents are the drop run's resistor currents times the current factor. Only the DC average is")
    lines.append("judged, because the kit's documents give no RMS or peak limit for the grid.")
    lines.append("Limits are the technology LEF's DCCURRENTDENSITY AVERAGE times the derating. Cut figures are per cut")
    lines.append("(SG13G2 Process Specification, Rev. 1.2, section 2.15, unit \"mA/Via\").")
    lines.extend(limits.summary().splitlines())
    lines.append("margin = derated limit / scaled current, and an element fails below 1")
    lines.append("The solver slices each rail together with the cells' supply pins, so its Metal1 nodes can sit off the")
    lines.append("rail. A Metal1 piece is taken as a rail's when both nodes lie within half a row of the rail's centre,")
    lines.append("and it is judged at the rail's width. Every other resistor must lie on one shape or via of the layout.")
    lines.append("")


def write_net_summary(lines, failures, check):
    lines.append(f"{check.net}: {check.resistor_count} resistors in {os.path.basename(check.path)}")
    lines.append(f"  Metal1 pieces with a node off the rail: {check.rail_off_count}, largest offset "
                 f"{check.um(check.rail_offset):.3f} um from the rail centre (tolerance {check.um(check.half_row):.3f} um)")
    cut_counts = defaultdict(lambda: defaultdict(int))
    complete = 0
    for levels in check.stacks.values():
        names = [levels[layer]["cut_layer"] for layer in STACK_LAYERS[:-1] if layer in levels]
        if names == list(STACK_CUTS):
            complete += 1
        for via in levels.values():
            cut_counts[via["cut_layer"]][via["cuts"]] += 1
    lines.append(f"  rail crossings: {len(check.stacks)}, {complete} with the full stack from Metal1 to TopMetal1")
    lines.append("  cuts per level: " + ", ".join(
        f"{cut} " + " or ".join(f"{cuts} ({number})" for cuts, number in sorted(cut_counts[cut].items()))
        for cut in STACK_CUTS))
    lines.append(f"  feed points: {len(check.sources)}, {check.feed_total * 1000:.3f} mA into the grid before scaling, "
                 f"{check.run_total * 1000:.3f} mA from the instance powers of the run")
    for source in check.open_feeds:
        box = source["box"]
        failures.append(f"{check.net}: feed point {check.text_piece(box[:2], box[2:])} holds no node of the drop run")
    if check.run_total <= 0 or abs(check.feed_total - check.run_total) > FEED_TOLERANCE * check.run_total:
        failures.append(f"{check.net}: feed currents sum to {check.feed_total * 1000:.3f} mA, the drop run's total is "
                        f"{check.run_total * 1000:.3f} mA")
    if check.unmatched:
        failures.append(f"{check.net}: {len(check.unmatched)} resistors not matched to the supply geometry, "
                        f"first {check.unmatched[0]}")
        lines.append(f"  not matched to the geometry: {len(check.unmatched)}, first {check.unmatched[0]}")
    if check.open_vias:
        via = check.open_vias[0]
        failures.append(f"{check.net}: {len(check.open_vias)} vias of the layout have no resistor in the drop run, "
                        f"first {via['name']} at {check.text_point(via['point'])}")


def write_notes(lines, check, title, worst, elements):
    if title == "Metal1 rails":
        center = worst.detail["center"]
        served = [row for row in check.layout.rows if center in (row["box"][1], row["box"][3])]
        lines.append(f"     {check.net} worst rail at y {check.um(center):.2f} um serves "
                     + " and ".join(f"{row['name']} ({row['utilization'] * 100:.0f}% cells)" for row in served)
                     + f", {region(check.layout, worst.where[0])}")
        on_rail = check.classes.get("rails on the rail", [])
        if on_rail:
            worst_on_rail = min(on_rail, key=lambda element: element.margin)
            where, _ = describe(check, worst_on_rail)
            lines.append(f"     {check.net} worst piece with both nodes on the rail {where}, {worst_on_rail.current:.4f} mA, "
                         f"margin {worst_on_rail.margin:.2f}, {region(check.layout, worst_on_rail.where[0])}")
        dense = sorted(check.layout.rows, key=lambda row: -row["utilization"])[:5]
        edges = {edge for row in dense for edge in (row["box"][1], row["box"][3])}
        near = [element for element in elements if element.detail["center"] in edges]
        if near:
            worst_dense = min(near, key=lambda element: element.margin)
            where, _ = describe(check, worst_dense)
            lines.append(f"     {check.net} rails of the densest rows ({', '.join(row['name'] for row in dense)}, "
                         f"{dense[-1]['utilization'] * 100:.0f}% to {dense[0]['utilization'] * 100:.0f}% cells): "
                         f"worst piece {where}, {worst_dense.current:.4f} mA, margin {worst_dense.margin:.2f}")
    elif title == "strap pieces at the feed points":
        fed = max(check.sources, key=lambda source: source["current"])
        box = fed["box"]
        current = check.scaled_ma(fed["current"])
        lines.append(f"     {check.net} largest feed {check.text_piece(box[:2], box[2:])}: {current:.4f} mA into the grid "
                     f"over {len(fed['pieces'])} strap pieces, {math.ceil(current / check.limits.cuts_ma('TopVia2', 1))} "
                     f"TopVia2 cut(s) at least from the chip's strap")
    elif title == "macro supply pins":
        pin = worst.detail
        lines.append(f"     {check.net} worst piece in {pin['instance']} ({pin['master']}) pin {pin['pin']}")


def write_report(arguments, scale, limits, layout, checks, seconds):
    lines = []
    failures = []
    write_header(lines, arguments, scale, limits, layout)
    for check in checks:
        write_net_summary(lines, failures, check)
    lines.append("")

    rows_by_title = defaultdict(list)
    titles = []
    for check in checks:
        for title, label, elements in class_rows(check):
            if title not in titles:
                titles.append(title)
            rows_by_title[title].append((check, label, elements))
    header = (f"{'net':<14} {'count':>7}  {'worst instance':<58} {'layer':<9} {'size':>9} {'current mA':>10} "
              f"{'limit mA':>9} {'margin':>8}  result")
    for title in titles:
        lines.append(title)
        lines.append(header)
        notes = []
        for check, label, elements in rows_by_title[title]:
            if not elements:
                failures.append(f"{label}: {title}: no data, no resistor of the drop run matched")
                lines.append(f"{label:<14} {0:>7}  {'no data':<58} {'':<9} {'':>9} {'':>10} {'':>9} {'':>8}  FAIL")
                continue
            worst = min(elements, key=lambda element: element.margin)
            where, size = describe(check, worst)
            failing = sorted((element for element in elements if element.margin < 1), key=lambda element: element.margin)
            result = f"FAIL ({len(failing)})" if failing else "pass"
            lines.append(f"{label:<14} {len(elements):>7}  {where:<58} {worst.layer:<9} {size:>9} {worst.current:>10.4f} "
                         f"{worst.limit:>9.4f} {worst.margin:>8.2f}  {result}")
            for element in failing[:5]:
                where, size = describe(check, element)
                failures.append(f"{label}: {title} at {where}: {element.current:.4f} mA over the derated limit "
                                f"{element.limit:.4f} mA of {element.layer} {size}, margin {element.margin:.2f}")
            write_notes(notes, check, title, worst, elements)
        lines.extend(notes)
        lines.append("")
    for title in titles:
        for check in checks:
            if title not in [row[0] for row in class_rows(check)]:
                failures.append(f"{check.net}: no element class '{title}'")
    lines.append(f"run time {seconds:.1f} s")
    lines.append("FAIL" if failures else "PASS")
    return "\n".join(lines) + "\n", failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder of the drop run")
    parser.add_argument("--shapes", required=True, help="supply geometry written by em_grid_shapes.tcl")
    parser.add_argument("--scale", required=True, help="scale.txt with current_factor")
    parser.add_argument("--out", required=True, help="report to write")
    parser.add_argument("--lef", help="technology LEF (default: the kit's)")
    arguments = parser.parse_args()
    start = time.time()
    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    try:
        scale = read_scale(arguments.scale)
        limits = em_limits.Limits(arguments.lef)
        layout = Layout(arguments.shapes)
        checks = [NetCheck(net, layout, arguments.run, limits, scale["current_factor"]) for net in sorted(layout.nets)]
    except (InputError, OSError, SystemExit) as error:
        # em_limits stops with SystemExit on a layer or via that it cannot rate
        print(f"FAIL em_grid: {error}")
        return 1
    report, failures = write_report(arguments, scale, limits, layout, checks, time.time() - start)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(report)
    print(report, end="")
    for failure in failures:
        print(f"FAIL em_grid: {failure}")
    if failures:
        return 1
    print(f"PASS em_grid: every element of {' and '.join(check.net for check in checks)} within its derated limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
