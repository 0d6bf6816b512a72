import argparse
import math
import re
import statistics
import sys
from collections import defaultdict

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TABLE_COLUMNS = {
    "layer": ["name", "cpersqdist_pf_per_um2", "edgecapacitance_pf_per_um"],
    "instance": ["name", "cell", "group", "unit", "role", "clock_net", "gate", "internal_w", "clock_internal_w"],
    "net": ["name", "driver", "kind"] + [layer + "_um" for layer in LAYERS]
    + ["wire_cap_f", "pin_cap_f"] + [layer + "_lef_f" for layer in LAYERS],
    "pin": ["net", "instance", "pin", "cap_f"],
}
UNITS = ["pad_channel[0]", "pad_channel[1]", "pad_channel[2]", "pad_channel[3]", "slot_tagger", "permit_unit",
         "histogram_engine", "register_port", "register_file", "reset_sync", "scan"]
LINE_ORDER = (
    [f"buffers: {role}" for role in ("root buffer", "trunk buffer", "early-branch buffer", "delay cell", "leaf buffer", "dummy load")]
    + ["inverters: dummy load"]
    + [f"{kind} wire, {layer}" for kind in ("trunk", "leaf") for layer in LAYERS + ["not routed"]]
    + ["antenna diodes on clock nets", "gate cells", "load of their clock pins"]
    + UNITS
    + ["unattributed: reaches several units", "unattributed: reaches no register"]
    + ["flip-flops, unused", "flip-flops used by the change", "clock tree reaching only spare flip-flops",
       "clock wire reaching only spare flip-flops", "gates used by the change", "unused gates, ties and diodes"]
)
GROUPS = {"physical", "logic", "register", "spare", "macro", "clock_gate", "clock_tree", "spare_tree"}

# the loop that the power check appends to apply the activities
ACTIVITY_TRAILER = {
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
}
ACTIVITY_LINE = re.compile(r'set "::so::activity\(((?:\\.|[^\\$\[\]"])+)\)" \{(\S+) (\S+)\}')

# reset pins toggle with the reset at the start of the workload, so they do not make a flop busy
RESET_PINS = {"RESET_B"}


class InputError(Exception):
    pass


def number(text, where, signed=False):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value) or (value < 0 and not signed):
        raise InputError(f"{where}: '{text}' is not a finite{'' if signed else ' non-negative'} number")
    return value


def read_power(path, totals):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            raise InputError(f"{path}: header is {header}, expected {POWER_COLUMNS}")
        for count, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{count}"
            if len(fields) != len(POWER_COLUMNS):
                raise InputError(f"{where}: {len(fields)} columns, expected {len(POWER_COLUMNS)}")
            name, cell = fields[0], fields[1]
            # antenna diodes have a small negative internal power in the Liberty models
            internal = number(fields[2], where, signed=True)
            switching, leakage = (number(text, where) for text in fields[3:5])
            total = number(fields[5], where, signed=True)
            # the timer keeps single-precision totals
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise InputError(f"{where}: total_w is not the sum of its parts")
            if name in power:
                raise InputError(f"{where}: instance {name} listed twice")
            power[name] = (cell, internal, switching, leakage)
            totals.append(total)
    if not power:
        raise InputError(f"{path}: no instance")
    return power


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for count, line in enumerate(handle, start=1):
            text = line.strip()
            if not text or text in ACTIVITY_TRAILER:
                continue
            match = ACTIVITY_LINE.fullmatch(text)
            if not match:
                raise InputError(f"{path}:{count}: line not parsed: {text[:120]}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            where = f"{path}:{count}"
            rate = number(match.group(2), where)
            duty = number(match.group(3), where)
            if duty > 1:
                raise InputError(f"{where}: duty {duty} above 1")
            if name in activity:
                raise InputError(f"{where}: {name} set twice")
            activity[name] = (rate, duty)
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def read_table(path):
    layers, instances, nets = {}, {}, {}
    pins = defaultdict(list)
    seen_columns = set()
    with open(path) as handle:
        for count, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{count}"
            kind = fields[0]
            if kind == "columns":
                if len(fields) < 2 or fields[1] not in TABLE_COLUMNS or fields[2:] != TABLE_COLUMNS[fields[1]]:
                    raise InputError(f"{where}: unexpected column list {fields[1:]}")
                seen_columns.add(fields[1])
                continue
            if kind not in TABLE_COLUMNS:
                raise InputError(f"{where}: unknown record '{kind}'")
            if kind not in seen_columns:
                raise InputError(f"{where}: {kind} record before its column list")
            if len(fields) != len(TABLE_COLUMNS[kind]) + 1:
                raise InputError(f"{where}: {kind} record with {len(fields) - 1} fields, expected {len(TABLE_COLUMNS[kind])}")
            row = dict(zip(TABLE_COLUMNS[kind], fields[1:]))
            if kind == "layer":
                layers[row["name"]] = (number(row["cpersqdist_pf_per_um2"], where), number(row["edgecapacitance_pf_per_um"], where))
            elif kind == "instance":
                if row["group"] not in GROUPS:
                    raise InputError(f"{where}: unknown group '{row['group']}'")
                if row["name"] in instances:
                    raise InputError(f"{where}: instance {row['name']} listed twice")
                for column in ("internal_w", "clock_internal_w"):
                    row[column] = None if row[column] == "-" else number(row[column], where, signed=True)
                instances[row["name"]] = row
            elif kind == "net":
                if row["kind"] not in ("trunk", "leaf"):
                    raise InputError(f"{where}: net kind '{row['kind']}'")
                row["lengths"] = [number(row[layer + "_um"], where) for layer in LAYERS]
                row["weights"] = [number(row[layer + "_lef_f"], where) for layer in LAYERS]
                row["wire"] = number(row["wire_cap_f"], where)
                row["pins"] = number(row["pin_cap_f"], where)
                if row["name"] in nets:
                    raise InputError(f"{where}: net {row['name']} listed twice")
                nets[row["name"]] = row
            else:
                pins[row["net"]].append((row["instance"], row["pin"], number(row["cap_f"], where)))
    if set(layers) != set(LAYERS):
        raise InputError(f"{path}: layers {sorted(layers)}, expected {LAYERS}")
    if not instances or not nets:
        raise InputError(f"{path}: no instance or no clock net")
    for net in pins:
        if net not in nets:
            raise InputError(f"{path}: pin record on {net}, which is no clock net")
    return instances, nets, pins


MEMORY_PINS = ("A_MEN", "A_WEN", "A_REN")
STATE_LINE = re.compile(r"PROBE (\S+)\.u_state_probe state_([01]{3}) count (\d+) cycles (\d+)")


# rising-edge plus falling-edge energy of the memory clock pin in each state of its enables, in joules
def clock_pin_energies(path):
    with open(path) as handle:
        text = handle.read()
    load = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(ff|pf)\s*\)", text, re.I)
    volts = re.search(r'voltage_unit\s*:\s*"?1(m?V)"?', text)
    if not load or not volts:
        raise InputError(f"{path}: no capacitive load unit or voltage unit")
    unit = float(load.group(1)) * (1e-15 if load.group(2).lower() == "ff" else 1e-12) * (1e-3 if volts.group(1) == "mV" else 1.0)
    start = re.search(r"pin\s*\(\s*A_CLK\s*\)", text)
    if not start:
        raise InputError(f"{path}: no pin A_CLK")
    end = re.search(r"\n\s*(pin|bus)\s*\(", text[start.end():])
    block = text[start.end():start.end() + end.start()] if end else text[start.end():]
    energies = {}
    for body in re.split(r"internal_power\s*\(\s*\)\s*\{", block)[1:]:
        when = re.search(r'when\s*:\s*"([^"]*)"', body)
        values = [re.search(kind + r'_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-\d.eE+]+)', body)
                  for kind in ("rise", "fall")]
        terms = re.fullmatch(r"\s*(!?\s*A_\w+)\s*&\s*(!?\s*A_\w+)\s*&\s*(!?\s*A_\w+)\s*", when.group(1)) if when else None
        if not terms or not all(values):
            raise InputError(f"{path}: A_CLK internal power not parsed: {body.strip()[:80]}")
        state = {term.lstrip("! "): 0 if term.startswith("!") else 1 for term in terms.groups()}
        if sorted(state) != sorted(MEMORY_PINS):
            raise InputError(f"{path}: A_CLK internal power on {when.group(1)}, not on {', '.join(MEMORY_PINS)}")
        key = tuple(state[pin] for pin in MEMORY_PINS)
        if key in energies:
            raise InputError(f"{path}: A_CLK state {when.group(1)} given twice")
        energies[key] = (float(values[0].group(1)) + float(values[1].group(1))) * unit
    if len(energies) != 8:
        raise InputError(f"{path}: A_CLK internal power for {len(energies)} of the 8 enable states")
    return energies


# share of the clock edges in each enable state of every memory, from the workload's probe lines
def read_states(path, memories):
    counts = defaultdict(dict)
    cycles = {}
    with open(path) as handle:
        for count, line in enumerate(handle, start=1):
            text = line.strip()
            if not text.startswith("PROBE "):
                continue
            match = STATE_LINE.fullmatch(text)
            if not match:
                raise InputError(f"{path}:{count}: probe line not parsed: {text[:120]}")
            scope, state, edges, total = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
            names = [name for name in memories if scope == name or scope.endswith("." + name)]
            if len(names) != 1:
                raise InputError(f"{path}:{count}: {scope} is no memory of the power report")
            key = tuple(int(bit) for bit in state)
            if key in counts[names[0]] or cycles.setdefault(names[0], total) != total:
                raise InputError(f"{path}:{count}: {names[0]} state {state} repeated or counted over other cycles")
            counts[names[0]][key] = edges
    shares = {}
    for name in memories:
        if len(counts[name]) != 8 or not cycles.get(name) or sum(counts[name].values()) != cycles[name]:
            raise InputError(f"{path}: no complete count of the enable states of {name}")
        shares[name] = {key: value / cycles[name] for key, value in counts[name].items()}
    return shares


class Ledger:
    def __init__(self):
        self.parts = defaultdict(lambda: ([], [], []))
        self.counts = defaultdict(int)
        self.order = []

    def add(self, line, internal=0.0, switching=0.0, leakage=0.0, count=0):
        if line not in self.parts:
            self.order.append(line)
        parts = self.parts[line]
        parts[0].append(internal)
        parts[1].append(switching)
        parts[2].append(leakage)
        self.counts[line] += count

    def sums(self, line):
        return tuple(math.fsum(values) for values in self.parts[line])


def milliwatts(value):
    return f"{value * 1e3:9.4f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--table", required=True, help="table from scripts/power_groups.tcl")
    parser.add_argument("--out", required=True, help="report to write")
    parser.add_argument("--states", help="probe lines of the memories' enable states in the workload")
    options = parser.parse_args()

    report_totals = []
    power = read_power(f"{options.run}/power/instances.tsv", report_totals)
    activity = read_activity(f"{options.run}/activity/activity.tcl")
    instances, nets, pins = read_table(options.table)

    unknown = sorted(set(power) - set(instances))
    if unknown:
        raise InputError(f"{len(unknown)} instances of the power report are not in the database, first {unknown[0]}")
    missing = sorted(set(instances) - set(power))
    if missing:
        raise InputError(f"{len(missing)} instances of the database have no power, first {missing[0]}")
    for name, (cell, *_rest) in power.items():
        if instances[name]["cell"] != cell:
            raise InputError(f"{name} is {cell} in the power report and {instances[name]['cell']} in the database")

    # the power check names a pin as its full name with every slash made a dot
    def pin_activity(instance, pin):
        key = f"{instance}.{pin}".replace("/", ".")
        if key not in activity:
            raise InputError(f"no activity for {key}")
        return activity[key]

    pins_of = defaultdict(dict)
    for key, value in activity.items():
        instance, _dot, pin = key.rpartition(".")
        if instance:
            pins_of[instance][pin] = value

    clock_pin = {}
    for net, loads in pins.items():
        for instance, pin, _cap in loads:
            if instance != "-":
                if instance not in instances:
                    raise InputError(f"pin record {instance}/{pin} on {net}: no such instance")
                clock_pin[instance] = pin

    # clock part of the flops' internal power, from the timer, checked against flops whose data never toggles
    sequential = [name for name, row in instances.items() if row["group"] == "register" or row["role"].startswith("flop")]
    quiet = defaultdict(list)
    clock_part = {}
    cell_pins = defaultdict(set)
    for name in sequential:
        cell_pins[power[name][0]].update(pins_of[name.replace("/", ".")])
    for name in sequential:
        lacking = cell_pins[power[name][0]] - set(pins_of[name.replace("/", ".")])
        if lacking:
            raise InputError(f"no activity for {name}.{sorted(lacking)[0]}")
        row = instances[name]
        if row["internal_w"] is None or row["clock_internal_w"] is None:
            raise InputError(f"register {name} has no clock part in the table")
        internal = power[name][1]
        if abs(row["internal_w"] - internal) > 1e-6 * abs(internal) + 1e-15:
            raise InputError(f"{name}: internal power {row['internal_w']:.6e} W in the table and {internal:.6e} W "
                             f"in the power report, so the two come from different runs")
        if name not in clock_pin and row["group"] == "spare" and row["role"] == "flop unused":
            # an unused spare flip-flop has its clock pin tied low
            clock_part[name] = row["clock_internal_w"]
            continue
        if name not in clock_pin:
            raise InputError(f"register {name} has no clock pin on a clock net")
        clock_part[name] = row["clock_internal_w"]
        rate, _duty = pin_activity(name, clock_pin[name])
        others = {pin: value for pin, value in pins_of[name.replace("/", ".")].items()
                  if pin != clock_pin[name] and pin not in RESET_PINS}
        if not others:
            raise InputError(f"no activity for the data pins of {name}")
        if rate > 0 and all(value[0] == 0 for value in others.values()):
            quiet[power[name][0]].append((internal / rate, name, others.get("Q", (0, 0))[1]))
    clock_energy = {cell: statistics.median(energy for energy, _name, _q in samples) for cell, samples in quiet.items()}
    above = [name for name in sequential if clock_part[name] > power[name][1] + 1e-15]
    compared = defaultdict(lambda: [0.0, 0.0, 0])
    for name in sequential:
        cell = power[name][0]
        if cell in clock_energy and instances[name]["group"] == "register":
            rate, _duty = pin_activity(name, clock_pin[name])
            compared[cell][0] += clock_part[name]
            compared[cell][1] += min(clock_energy[cell] * rate, power[name][1])
            compared[cell][2] += 1

    ledger = Ledger()
    sections = [
        "clock tree",
        "clock gates",
        "register clock pins",
        "spare cells",
        "macros",
        "registers by unit, clock pins excluded",
        "combinational logic by unit",
        "fill, decap, tap and antenna cells",
    ]

    def cell_kind(cell):
        return "inverter" if re.match(r"sg13g2_inv_", cell) else "buffer"

    def tree_line(row):
        return ("clock tree", f"{cell_kind(row['cell'])}s: {row['role']}")

    def spare_line(row):
        role = row["role"]
        if role == "flop unused":
            return ("spare cells", "flip-flops, unused")
        if role == "flop used":
            return ("spare cells", "flip-flops used by the change")
        if role == "gate used":
            return ("spare cells", "gates used by the change")
        return ("spare cells", "unused gates, ties and diodes")

    def logic_line(unit):
        if unit == "shared":
            return ("combinational logic by unit", "unattributed: reaches several units")
        if unit == "none":
            return ("combinational logic by unit", "unattributed: reaches no register")
        return ("combinational logic by unit", unit)

    drives_clock = {net["driver"].rpartition("/")[0] for net in nets.values() if not net["driver"].startswith("port ")}

    # cells
    for name, row in instances.items():
        _cell, internal, switching, leakage = power[name]
        group = row["group"]
        kept = 0.0 if name in drives_clock else switching
        if group == "physical":
            ledger.add(("fill, decap, tap and antenna cells", "all"), internal, switching, leakage, 1)
        elif group == "clock_tree":
            ledger.add(tree_line(row), internal, kept, leakage, 1)
        elif group == "spare_tree":
            ledger.add(("spare cells", "clock tree reaching only spare flip-flops"), internal, kept, leakage, 1)
        elif group == "clock_gate":
            ledger.add(("clock gates", "gate cells"), internal, kept, leakage, 1)
        elif group == "macro":
            ledger.add(("macros", "eight SRAM macros"), internal, switching, leakage, 1)
        elif group == "spare":
            ledger.add(spare_line(row), internal, switching, leakage, 1)
        elif group == "logic":
            ledger.add(logic_line(row["unit"]), internal, switching, leakage, 1)
        elif group == "register":
            part = clock_part[name]
            ledger.add(("register clock pins", row["unit"]), part, 0.0, 0.0, 1)
            ledger.add(("registers by unit, clock pins excluded", row["unit"]), internal - part, switching, leakage, 1)
        if name in drives_clock and group not in ("clock_tree", "spare_tree", "clock_gate"):
            raise InputError(f"{name} ({group}) drives a clock net")

    # clock nets: the driver's switching power split over wire and load pins by capacitance
    voltages = []
    wire_totals = defaultdict(float)
    wire_lengths = defaultdict(float)
    port_nets = []
    spare_leaf_wire = [0, 0.0]
    for net_name, net in nets.items():
        loads = pins.get(net_name, [])
        load_sum = math.fsum(cap for _instance, _pin, cap in loads)
        # the timer's pin load is that of the worse transition, and a pin's own value may be the other one
        if abs(load_sum - net["pins"]) > 1e-2 * max(net["pins"], 1e-18):
            raise InputError(f"clock net {net_name}: its pin records add up to {load_sum:.4e} F and the timer "
                             f"gives {net['pins']:.4e} F")
        if net["driver"].startswith("port "):
            port_nets.append(net_name)
            continue
        driver, _slash, driver_pin = net["driver"].rpartition("/")
        if driver not in instances:
            raise InputError(f"clock net {net_name}: driver {driver} is not in the database")
        row = instances[driver]
        switching = power[driver][2]
        total_cap = net["wire"] + net["pins"]
        rate, _duty = pin_activity(driver, driver_pin)
        if rate > 0 and total_cap > 0 and switching > 0:
            voltages.append((math.sqrt(2 * switching / (total_cap * rate)), net_name))
        if total_cap == 0:
            raise InputError(f"clock net {net_name} has no capacitance")
        wire_power = switching * net["wire"] / total_cap
        weight_sum = math.fsum(net["weights"])
        category = "spare" if row["group"] == "spare_tree" else net["kind"]
        for layer, length in zip(LAYERS, net["lengths"]):
            wire_lengths[(category, layer)] += length
        if row["group"] == "spare_tree":
            ledger.add(("spare cells", "clock wire reaching only spare flip-flops"), 0.0, wire_power)
        elif weight_sum == 0:
            ledger.add(("clock tree", f"{net['kind']} wire, not routed"), 0.0, wire_power)
        if weight_sum > 0:
            for layer, weight in zip(LAYERS, net["weights"]):
                if weight > 0:
                    wire_totals[(category, layer)] += wire_power * weight / weight_sum
                    if category != "spare":
                        ledger.add(("clock tree", f"{net['kind']} wire, {layer}"), 0.0, wire_power * weight / weight_sum)
        else:
            wire_totals[(category, "not routed")] += wire_power
        spare_loads = sum(1 for instance, _pin, _cap in loads if instance in instances and instances[instance]["group"] == "spare")
        if spare_loads and row["group"] != "spare_tree":
            spare_leaf_wire[0] += 1
            spare_leaf_wire[1] += wire_power
        for instance, pin, cap in loads:
            share = switching * net["pins"] / total_cap * cap / load_sum
            load = instances[instance]
            group = load["group"]
            if group == "register":
                ledger.add(("register clock pins", load["unit"]), 0.0, share)
            elif group == "spare":
                ledger.add(spare_line(load), 0.0, share)
            elif group == "macro":
                ledger.add(("macros", "load of their clock pins"), 0.0, share)
            elif group == "clock_gate":
                ledger.add(("clock gates", "load of their clock pins"), 0.0, share)
            elif group == "clock_tree":
                ledger.add(tree_line(load), 0.0, share)
            elif group == "spare_tree":
                ledger.add(("spare cells", "clock tree reaching only spare flip-flops"), 0.0, share)
            elif group == "physical":
                ledger.add(("clock tree", "antenna diodes on clock nets"), 0.0, share)
            else:
                raise InputError(f"{instance}/{pin} ({group}) is a load of clock net {net_name}")

    # totals
    total = math.fsum(value for row in power.values() for value in row[1:])
    total_internal = math.fsum(row[1] for row in power.values())
    total_switching = math.fsum(row[2] for row in power.values())
    total_leakage = math.fsum(row[3] for row in power.values())
    lines = ledger.order
    for line in lines:
        if line[0] not in sections:
            raise InputError(f"line {line} outside the sections")
    grand = math.fsum(math.fsum(ledger.sums(line)) for line in lines)
    residual = total - grand

    report = []
    out = report.append
    out(f"Power by group, run {options.run}")
    out(f"typical corner, parasitics from the run's SPEF, activity of the workload, {len(power)} instances")
    out("")
    out(f"{'group':<58} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>7}")
    out(f"{'':<58} {'':>7} {'mW':>9} {'mW':>9} {'mW':>9} {'mW':>9} {'%':>7}")
    for section in sections:
        members = [line for line in lines if line[0] == section]
        members.sort(key=lambda line: (LINE_ORDER.index(line[1]) if line[1] in LINE_ORDER else len(LINE_ORDER), line[1]))
        parts = [math.fsum(ledger.sums(line)[index] for line in members) for index in range(3)]
        section_total = math.fsum(parts)
        count = sum(ledger.counts[line] for line in members)
        out(f"{section:<58} {count:>7} {milliwatts(parts[0])} {milliwatts(parts[1])} {milliwatts(parts[2])} "
            f"{milliwatts(section_total)} {100 * section_total / total:7.2f}")
        for line in members:
            internal, switching, leakage = ledger.sums(line)
            line_total = math.fsum((internal, switching, leakage))
            cells = ledger.counts[line] if ledger.counts[line] else ""
            out(f"  {line[1]:<56} {cells:>7} {milliwatts(internal)} {milliwatts(switching)} {milliwatts(leakage)} "
                f"{milliwatts(line_total)} {100 * line_total / total:7.2f}")
    columns = [math.fsum(ledger.sums(line)[index] for line in lines) for index in range(3)]
    out(f"{'total of the groups':<58} {'':>7} {milliwatts(columns[0])} {milliwatts(columns[1])} "
        f"{milliwatts(columns[2])} {milliwatts(grand)}")
    out(f"{'total of the power report':<58} {len(power):>7} {milliwatts(total_internal)} {milliwatts(total_switching)} "
        f"{milliwatts(total_leakage)} {milliwatts(total)}")
    out(f"residual: {residual:.3e} W (total_w column of the report: {math.fsum(report_totals) * 1e3:.6f} mW)")
    out(f"leakage in total: {total_leakage * 1e3:.3f} mW ({100 * total_leakage / total:.2f} %)")
    clock_network = math.fsum(math.fsum(ledger.sums(line)) for line in lines
                              if line[0] in ("clock tree", "clock gates", "register clock pins"))
    out(f"clock network in all (tree, gates, register clock pins): {clock_network * 1e3:.3f} mW "
        f"({100 * clock_network / total:.2f} %)")
    spares = math.fsum(math.fsum(ledger.sums(line)) for line in lines if line[0] == "spare cells")
    spare_leakage = math.fsum(ledger.sums(line)[2] for line in lines if line[0] == "spare cells")
    out(f"spare cells in all: {spares * 1e3:.3f} mW ({100 * spares / total:.2f} %), of which leakage "
        f"{spare_leakage * 1e3:.4f} mW")
    out(f"leaf nets shared by spare flip-flops and other sinks: {spare_leaf_wire[0]}, their wire "
        f"{spare_leaf_wire[1] * 1e3:.3f} mW (in the leaf wire)")
    out("")

    # memory clock pins by the workload's enable states
    # The timer weighs each state of A_MEN, A_WEN and A_REN by the product of the pins' duties, as if
    # they were independent. A_REN is the inverse of A_WEN and a write needs A_MEN, so the corrected
    # total replaces that part of each macro's internal power by the states counted in the workload.
    out(f"sign-off total: {total * 1e3:.3f} mW")
    corrected = None
    if options.states:
        memories = sorted(name for name, row in instances.items() if row["group"] == "macro")
        energies = clock_pin_energies(f"{options.run}/power/macro0.lib")
        shares = read_states(options.states, memories)
        out("SRAM clock pins: the timer's weighting with independent enables against the workload's states")
        out(f"{'memory':<40} {'idle':>7} {'read':>7} {'write':>7} {'other':>7} {'timer uW':>9} {'states uW':>9}")
        timer_sum, state_sum = [], []
        for name in memories:
            rate, _duty = pin_activity(name, "A_CLK")
            duties = {pin: pin_activity(name, pin)[1] for pin in MEMORY_PINS}
            independent = 0.0
            for key, energy in energies.items():
                weight = 1.0
                for pin, value in zip(MEMORY_PINS, key):
                    weight *= duties[pin] if value else 1.0 - duties[pin]
                independent += weight * energy
            timer = independent * rate / 2
            states = math.fsum(shares[name][key] * energy for key, energy in energies.items()) * rate / 2
            timer_sum.append(timer)
            state_sum.append(states)
            other = math.fsum(share for key, share in shares[name].items() if key not in ((0, 0, 1), (1, 0, 1), (1, 1, 0)))
            out(f"{name:<40} {shares[name][(0, 0, 1)]:7.4f} {shares[name][(1, 0, 1)]:7.4f} "
                f"{shares[name][(1, 1, 0)]:7.4f} {other:7.4f} {timer * 1e6:9.1f} {states * 1e6:9.1f}")
        correction = math.fsum(state_sum) - math.fsum(timer_sum)
        corrected = total + correction
        out(f"SRAM clock pins: timer {math.fsum(timer_sum) * 1e3:.3f} mW, workload states "
            f"{math.fsum(state_sum) * 1e3:.3f} mW, correction {correction * 1e3:+.3f} mW")
        out(f"corrected total: {corrected * 1e3:.3f} mW")
    else:
        out("corrected total: not computed (no enable states given)")
    out("")

    out("Clock wire by layer (routed length and switching power of the wire)")
    out(f"{'layer':<12} {'trunk mm':>9} {'trunk mW':>9} {'leaf mm':>9} {'leaf mW':>9} {'spare mm':>9} {'spare mW':>9}")
    for layer in LAYERS + ["not routed"]:
        values = []
        for category in ("trunk", "leaf", "spare"):
            values += [wire_lengths[(category, layer)] / 1e3, wire_totals[(category, layer)] * 1e3]
        if any(values):
            out(f"{layer:<12} " + " ".join(f"{value:9.3f}" for value in values))
    sums = []
    for category in ("trunk", "leaf", "spare"):
        sums += [math.fsum(value for key, value in wire_lengths.items() if key[0] == category) / 1e3,
                 math.fsum(value for key, value in wire_totals.items() if key[0] == category) * 1e3]
    out(f"{'all':<12} " + " ".join(f"{value:9.3f}" for value in sums))
    out("trunk: nets above the leaf buffers, leaf: nets that drive only clock pins and dummy loads, spare: nets")
    out("of the tree that reaches only spare flip-flops (trunk and leaf)")
    out("")

    out("Method")
    out("Every instance is in exactly one group, and its internal and leakage power stay with it. The switching")
    out("power of a clock net, which the power check books on its driver, is split between the wire and each load")
    out("pin in proportion to their capacitance (wire from the SPEF, pins from the Liberty models), and each load")
    out("pin's share goes to the group of its cell. The wire part is split across layers by the routed length")
    out("weighted with the LEF area and edge capacitance of each layer at the drawn width.")
    out("")
    voltages.sort()
    median_voltage = statistics.median(value for value, _net in voltages)
    off = [net for value, net in voltages if abs(value / median_voltage - 1) > 0.01]
    out(f"Check of the split: 0.5 C V^2 f with the capacitance of the table and the driver's toggle rate gives")
    out(f"V = {median_voltage:.4f} V (median) over the {len(voltages)} clock nets with a switching driver, "
        f"{voltages[0][0]:.4f} to {voltages[-1][0]:.4f} V, {len(off)} nets more than 1 % away.")
    out(f"Driven from the block's pins and so in no instance's power: {', '.join(sorted(port_nets))}.")
    out("")
    out("Clock part of a register's internal power: the timer values each flop again with the run's activity on")
    out("its clock pin and every other pin held at its duty without toggling, so what remains is the clock pin's")
    out("internal power under the Liberty state conditions of the workload. The data part is the rest. In the")
    out("group of the register clock pins, the internal column is this clock part and the switching column is the")
    out("flops' share of their clock nets.")
    out(f"Registers whose clock part exceeds their internal power: {len(above)}")
    out("Check against the flops whose data, scan and output pins never toggle (the reset pin may): their median")
    out("internal energy per clock transition, times each register's clock rate, capped at its internal power.")
    out(f"{'cell':<20} {'quiet':>6} {'median fJ':>10} {'min fJ':>8} {'max fJ':>8} {'Q low':>6} "
        f"{'registers':>9} {'timer mW':>9} {'quiet mW':>9}")
    for cell in sorted(quiet):
        energies = [energy for energy, _name, _q in quiet[cell]]
        low = sum(1 for _energy, _name, q_duty in quiet[cell] if q_duty < 0.5)
        timer, estimate, count = compared[cell]
        out(f"{cell:<20} {len(energies):>6} {clock_energy[cell] * 1e15:10.2f} {min(energies) * 1e15:8.2f} "
            f"{max(energies) * 1e15:8.2f} {low:>6} {count:>9} {timer * 1e3:9.3f} {estimate * 1e3:9.3f}")
    for cell in sorted({power[name][0] for name in sequential} - set(quiet)):
        out(f"{cell}: no quiet instance to compare")
    out("The Liberty models give the clock pin's own energy for the states in which D equals Q (scan off). When")
    out("they differ, the edge's energy is on the Q arcs and counts as data, so a busy flop has a smaller clock part")
    out("than a quiet one, and the quiet-flop estimate is the higher of the two.")
    spare_flops = [name for name in sequential if instances[name]["group"] == "spare"]
    out(f"Spare flip-flops: clock part {math.fsum(clock_part[name] for name in spare_flops) * 1e3:.3f} mW of "
        f"{math.fsum(power[name][1] for name in spare_flops) * 1e3:.3f} mW internal")
    out("")
    out("Combinational cells: a named cell takes the unit of its name. An anonymous cell takes the unit of the")
    out("registers, macros and clock gates that its outputs reach through other logic, and failing any, of those")
    out("that drive its inputs. A cell that reaches registers of several units is left unattributed.")
    shared = [name for name, row in instances.items() if row["group"] == "logic" and row["unit"] in ("shared", "none")]
    logic_total = math.fsum(sum(power[name][1:]) for name, row in instances.items() if row["group"] == "logic")
    shared_total = math.fsum(sum(power[name][1:]) for name in shared)
    out(f"Unattributed: {len(shared)} cells, {shared_total * 1e3:.3f} mW, {100 * shared_total / logic_total:.2f} % "
        f"of the combinational power")
    out("")

    # clock gating
    out("Clock gating")
    out("Share of register clock pins behind a clock gate (spare flip-flops excluded)")
    out(f"{'unit':<20} {'registers':>9} {'gated':>7} {'share %':>8}")
    by_unit = defaultdict(lambda: [0, 0])
    behind = defaultdict(list)
    for name, row in instances.items():
        if row["group"] == "register":
            by_unit[row["unit"]][0] += 1
            if row["gate"] != "-":
                by_unit[row["unit"]][1] += 1
        if row["group"] in ("register", "macro", "spare") and row["gate"] != "-":
            behind[row["gate"]].append(name)
    for unit in sorted(by_unit, key=lambda unit: (UNITS.index(unit) if unit in UNITS else len(UNITS), unit)):
        registers, gated = by_unit[unit]
        out(f"{unit:<20} {registers:>9} {gated:>7} {100 * gated / registers:8.1f}")
    registers = sum(value[0] for value in by_unit.values())
    gated = sum(value[1] for value in by_unit.values())
    out(f"{'all':<20} {registers:>9} {gated:>7} {100 * gated / registers:8.1f}")
    out("")
    out("Every clock gate on the workload: enable (GATE pin) duty and toggle rate, gated clock rate, registers")
    out("behind it, and the clock power from the gate down (gate cell, buffers, wire, clock pins and the clock part")
    out("of the registers' internal power)")
    gated_tree = defaultdict(list)
    for name, row in instances.items():
        if row["group"] in ("clock_tree", "spare_tree") and row["gate"] != "-":
            gated_tree[row["gate"]].append(name)
    out(f"{'clock gate':<72} {'duty':>6} {'toggles/s':>10} {'GCLK/s':>10} {'regs':>5} {'mW':>7}")
    gates = sorted(name for name, row in instances.items() if row["group"] == "clock_gate")
    for name in gates:
        rate, duty = pin_activity(name, "GATE")
        clock_rate, _clock_duty = pin_activity(name, "GCLK")
        flops = [member for member in behind[name] if instances[member]["group"] == "register"]
        macros = [member for member in behind[name] if instances[member]["group"] == "macro"]
        tree_power = math.fsum([sum(power[name][1:])] + [sum(power[cell][1:]) for cell in gated_tree[name]]
                               + [clock_part[flop] for flop in flops])
        label = f"{len(flops)}" + (f"+{len(macros)}m" if macros else "")
        out(f"{name:<72} {duty:6.3f} {rate:10.4g} {clock_rate:10.4g} {label:>5} {tree_power * 1e3:7.4f}")
    with open(options.out, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(f"power_breakdown: total {total * 1e3:.3f} mW, groups {grand * 1e3:.3f} mW, residual {residual:.3e} W, "
          f"report {options.out}")
    if corrected is not None:
        print(f"power_breakdown: sign-off total {total * 1e3:.3f} mW, corrected total {corrected * 1e3:.3f} mW")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError) as error:
        print(f"FAIL power_breakdown: {error}")
        sys.exit(1)
