#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

PERIOD = 8.333e-9


def fail(message):
    sys.exit(f"FAIL power_measures: {message}")


def read_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"no {path}")
    return path.read_text()


# pin directions of the Liberty cells
def directions(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        for line in read_text(path).splitlines():
            found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                cells[cell] = {}
                continue
            found = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)', line)
            if found and cell:
                pin = found.group(1).split("[")[0]
                continue
            found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if found and cell and pin:
                cells[cell][pin] = found.group(1)
    if not cells:
        fail("no cells in the Liberty files")
    return cells


# leaf instances of a flat netlist: name -> (cell, {pin: net})
def netlist(path):
    text = read_text(path)
    start = text.find(");", text.find("module "))
    if start < 0:
        fail(f"no module header in {path}")
    instances = {}
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text[start + 2:], re.M | re.S):
        cell, name, connections = found.groups()
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", connections):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"no instances in {path}")
    return instances


def activity(path):
    table = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in read_text(path).splitlines():
        found = pattern.match(line)
        if found:
            table[re.sub(r"\\(.)", r"\1", found.group(1))] = (float(found.group(2)), float(found.group(3)))
    if not table:
        fail(f"no activity entries in {path}")
    return table


def instance_power(path):
    table = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} is not an instance power table")
    for line in lines[1:]:
        fields = line.split("\t")
        table[fields[0]] = (fields[1], *map(float, fields[2:6]))
    return table


# probe lines of scripts/enable_duty.sh: scope name kind value cycles
def probes(path):
    table = {}
    for line in read_text(path).splitlines():
        found = re.match(r"PROBE (\S+) (\S+) (count|toggles) (\d+) cycles (\d+)$", line)
        if found:
            scope, name, kind, value, cycles = found.groups()
            scope = re.sub(r"^loss_processor_tb\.dut\.", "", scope).rsplit(".", 1)[0]
            table[(scope, name)] = (int(value), int(cycles))
    if not table:
        fail(f"no probe lines in {path}")
    return table


class Design:
    def __init__(self, arguments):
        self.directions = directions(arguments.liberty)
        self.instances = netlist(arguments.netlist)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            if cell not in self.directions:
                fail(f"no Liberty cell {cell} of {name}")
            for pin, net in pins.items():
                if self.directions[cell].get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def sequential(self, name):
        cell = self.cell(name)
        return bool(re.match(r"sg13g2_(sdf|df|dll|dlh)", cell)) or "lgcp" in cell or cell.startswith("RM_")

    def inputs(self, name):
        cell, pins = self.instances[name]
        return [net for pin, net in pins.items() if self.directions[cell].get(pin) == "input"]

    def outputs(self, name):
        cell, pins = self.instances[name]
        return [net for pin, net in pins.items() if self.directions[cell].get(pin) == "output"]

    # clock gate or port at the root of a clock pin, through buffers and inverters
    def clock_root(self, net):
        while net in self.driver:
            name = self.driver[net][0]
            if "lgcp" in self.cell(name):
                return "gate " + name
            inputs = self.inputs(name)
            if len(inputs) != 1:
                return "cell " + name
            net = inputs[0]
        return net

    # combinational cells whose outputs reach nothing but the D pins of the flip-flops
    def exclusive_cone(self, flops):
        cone = set()
        pending = [self.instances[flop][1]["D"] for flop in flops]
        while pending:
            net = pending.pop()
            if net not in self.driver:
                continue
            name = self.driver[net][0]
            if name in cone or self.sequential(name) or not self.inputs(name):
                continue
            cone.add(name)
            pending.extend(self.inputs(name))
        return self.keep_inside(cone, set(flops))

    def keep_inside(self, cone, flops):
        changed = True
        while changed:
            changed = False
            for name in list(cone):
                for net in self.outputs(name):
                    if any(load not in cone and not (load in flops and pin == "D") for load, pin in self.loads.get(net, [])):
                        cone.discard(name)
                        changed = True
                        break
        return cone

    def fan_in(self, flops):
        cone = set()
        pending = [self.instances[flop][1]["D"] for flop in flops]
        while pending:
            net = pending.pop()
            if net not in self.driver:
                continue
            name = self.driver[net][0]
            if name in cone or self.sequential(name) or not self.inputs(name):
                continue
            cone.add(name)
            pending.extend(self.inputs(name))
        return cone


def register_of(name):
    base = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    return None if base == name else re.sub(r"\[\d+\]$", "", base)


def flops_by_register(design):
    registers = collections.defaultdict(list)
    for name in design.instances:
        register = register_of(name)
        if register and design.sequential(name):
            registers[register].append(name)
    return registers


def microwatts(power, names, column):
    return 1e6 * sum(power[name][column] for name in names if name in power)


# registers with flip-flops whose D or Q never changes while their clock pin toggles, without a clock gate
def report_registers(arguments):
    design = Design(arguments)
    run = pathlib.Path(arguments.run)
    toggles = activity(run / "activity" / "activity.tcl")
    power = instance_power(run / "power" / "instances.tsv")
    rows = []
    spares = []
    for name, (cell, pins) in sorted(design.instances.items()):
        if not design.sequential(name) or "lgcp" in cell or cell.startswith("RM_"):
            continue
        clock_pin = "CLK" if "CLK" in pins else "GATE_N"
        root = design.clock_root(pins[clock_pin])
        if root.startswith("gate "):
            continue
        values = [toggles.get(f"{name}.{pin}") for pin in (clock_pin, "D", "Q")]
        if None in values:
            fail(f"no activity of {name}")
        clock, data, output = (value[0] for value in values)
        idle = clock > 0 and (data == 0 or output == 0)
        if name.startswith("spare_"):
            if idle:
                spares.append(name)
            continue
        rows.append((register_of(name) or name, root, name, idle))
    groups = collections.defaultdict(list)
    for register, root, name, idle in rows:
        groups[(register, root)].append((name, idle))
    print("register\tclock\tflops\tidle\tidle_clock_pin_uw\tall_internal_uw")
    total = 0.0
    for (register, root), flops in sorted(groups.items()):
        idle = [name for name, is_idle in flops if is_idle]
        if not idle:
            continue
        idle_power = microwatts(power, idle, 1)
        total += idle_power
        print(f"{register}\t{root}\t{len(flops)}\t{len(idle)}\t{idle_power:.2f}\t{microwatts(power, [name for name, _ in flops], 1):.2f}")
    print(f"total\t\t\t\t{total:.2f}")
    print(f"spare flip-flops\tcore_clk\t{len(spares)}\t{len(spares)}\t{microwatts(power, spares, 1):.2f}")


# cones of the tail multipliers, their power and the share of cycles in which the product is used
def report_multipliers(arguments):
    design = Design(arguments)
    power = instance_power(pathlib.Path(arguments.run) / "power" / "instances.tsv")
    counts = probes(arguments.probes)
    registers = flops_by_register(design)
    multipliers = sorted(register for register in registers if re.search(r"\.(u_tail_[123]|u_lead_multiplier|g_entry\[\d\]\.u_tail_multiplier)\.tail$", register))
    if not multipliers:
        fail("no tail multiplier registers in the netlist")
    print("multiplier\tcells\tinternal_uw\tswitching_uw\ttotal_uw\tinput_shared_cells\tinput_shared_uw")
    for register in multipliers:
        flops = registers[register]
        cone = design.exclusive_cone(flops)
        shared = design.fan_in(flops) - cone
        print(f"{register.rsplit('.', 1)[0]}\t{len(cone)}\t{microwatts(power, cone, 1):.1f}\t{microwatts(power, cone, 2):.1f}"
              f"\t{microwatts(power, cone, 4):.1f}\t{len(shared)}\t{microwatts(power, shared, 4):.1f}")
    print()
    print("resolver\tthree_cone_cells\tthree_cone_uw\tproduct_used\toperand_enable\toperand_held\toperand_and\toperand_ideal")
    for pad in range(4):
        scope = f"g_pad[{pad}].u_pad_channel.u_pileup_resolver"
        flops = [flop for tail in (1, 2, 3) for flop in registers[f"{scope}.u_tail_{tail}.tail"]]
        cone = design.exclusive_cone(flops)
        try:
            peaks, cycles = counts[(scope, "peak")]
            enabled = counts[(scope, "operand_enable")][0]
            raw = counts[(scope, "operand")][0]
            held = counts[(scope, "operand_held")][0]
            ideal = counts[(scope, "operand_ideal")][0]
            gated = counts[(scope, "operand_and")][0]
        except KeyError as missing:
            fail(f"no probe {missing}")
        print(f"{scope}\t{len(cone)}\t{microwatts(power, cone, 4):.1f}\t{peaks / cycles:.4f}\t{enabled / cycles:.4f}"
              f"\t{held / raw:.5f}\t{gated / raw:.5f}\t{ideal / raw:.5f}")


# internal energy groups of a macro pin: [(when, rise, fall)] in pJ
def pin_energies(text, pin):
    start = re.search(r"pin\s*\(\s*" + re.escape(pin) + r"\s*\)", text)
    if not start:
        fail(f"no pin {pin} in the memory Liberty")
    end = re.search(r"\n\s*(pin|bus)\s*\(", text[start.end():])
    block = text[start.end(): start.end() + end.start()] if end else text[start.end():]
    groups = []
    for group in re.finditer(r"internal_power\s*\(\s*\)\s*\{(.*?)fall_power\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*([\d.eE+-]+)\s*\)", block, re.S):
        body = group.group(1)
        when = re.search(r'when\s*:\s*"([^"]*)"', body)
        rise = re.search(r'rise_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*([\d.eE+-]+)', body)
        if not rise:
            fail(f"no rise energy of {pin} in the memory Liberty")
        groups.append((when.group(1) if when else "", float(rise.group(1)), float(group.group(2))))
    if not groups:
        fail(f"no internal power of {pin} in the memory Liberty")
    return groups


def condition_probability(when, probability):
    expression = when.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    return probability(expression)


# clock-pin energy of each memory: the timer's model, which takes pins as independent, and the states
# that the workload holds, now and with the read enable qualified by the memory enable
def report_memories(arguments):
    text = read_text(arguments.memory_liberty)
    clock = pin_energies(text, "A_CLK")
    toggles = activity(pathlib.Path(arguments.run) / "activity" / "activity.tcl")
    counts = probes(arguments.probes)
    banks = sorted({scope for scope, name in counts if scope.startswith("u_histogram_engine.bank_")})
    if len(banks) != 8:
        fail(f"{len(banks)} memories in the probe lines, 8 expected")

    def independent(duties):
        def probability(expression):
            total = 0.0
            for states in range(8):
                values = {"A_MEN": states & 1, "A_WEN": states >> 1 & 1, "A_REN": states >> 2 & 1}
                if eval(expression, {}, values):
                    weight = 1.0
                    for pin, value in values.items():
                        weight *= duties[pin] if value else 1.0 - duties[pin]
                    total += weight
            return total
        return probability

    def occupancy(shares):
        def probability(expression):
            return sum(share for state, share in shares.items() if eval(expression, {}, dict(zip(("A_MEN", "A_WEN", "A_REN"), state))))
        return probability

    def energy(probability):
        return sum((rise + fall) * condition_probability(when, probability) for when, rise, fall in clock)

    print("memory\tenable\twrite\tread\tmodel_now_uw\tmodel_qualified_uw\tstates_now_uw\tstates_qualified_uw")
    totals = [0.0] * 4
    for bank in banks:
        cycles = counts[(bank, "enable")][1]
        enable = counts[(bank, "enable")][0] / cycles
        write = counts[(bank, "enable_write")][0] / cycles
        read = counts[(bank, "enable_read")][0] / cycles
        if counts[(bank, "write_idle")][0]:
            fail(f"{bank} writes without its enable")
        macro = bank + ".u_macro"
        duties = {pin: toggles[f"{macro}.{pin}"][1] for pin in ("A_MEN", "A_WEN", "A_REN")}
        qualified = dict(duties, A_REN=read)
        now = {(1, 1, 0): write, (1, 0, 1): read, (0, 0, 1): 1.0 - enable}
        after = {(1, 1, 0): write, (1, 0, 1): read, (0, 0, 0): 1.0 - enable}
        values = [energy(model) / PERIOD * 1e-6 for model in
                  (independent(duties), independent(qualified), occupancy(now), occupancy(after))]
        totals = [total + value for total, value in zip(totals, values)]
        print(f"{bank}\t{enable:.4f}\t{write:.4f}\t{read:.4f}\t" + "\t".join(f"{value:.1f}" for value in values))
    print("total\t\t\t\t" + "\t".join(f"{value:.1f}" for value in totals))
    print()
    print("A_CLK when\trise_pj\tfall_pj")
    for when, rise, fall in clock:
        print(f"{when}\t{rise}\t{fall}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", choices=("registers", "multipliers", "memories"))
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--netlist", help="flat netlist of the layout the run signed off")
    parser.add_argument("--liberty", nargs="+", help="standard cell and memory Liberty files")
    parser.add_argument("--memory-liberty", help="memory Liberty that the power run used")
    parser.add_argument("--probes", help="probe lines of scripts/enable_duty.sh")
    arguments = parser.parse_args()
    needed = {"registers": ("netlist", "liberty"), "multipliers": ("netlist", "liberty", "probes"),
              "memories": ("memory_liberty", "probes")}[arguments.report]
    for name in needed:
        if not getattr(arguments, name):
            fail(f"{arguments.report} needs --{name.replace('_', '-')}")
    {"registers": report_registers, "multipliers": report_multipliers, "memories": report_memories}[arguments.report](arguments)


if __name__ == "__main__":
    main()
