#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

STATUS_ADDRESS = 0x001
EVENTS = ("marker", "reset_release", "reset_assert", "ready", "readout", "end")


def fail(message):
    sys.exit(f"FAIL em_window: {message}")


def read_lines(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"no {path}")
    return path.read_text().splitlines()


# every net and port bit of the flat netlist, and the netlist again with the counting probe
def probe(arguments):
    lines = read_lines(arguments.netlist)
    modules = [number for number, line in enumerate(lines) if re.match(r"\s*module\s", line)]
    ends = [number for number, line in enumerate(lines) if re.match(r"\s*endmodule\b", line)]
    if len(modules) != 1 or len(ends) != 1:
        fail(f"{arguments.netlist} holds {len(modules)} modules, not one flat module")
    header_end = next((number for number in range(modules[0], ends[0]) if ");" in lines[number]), None)
    if header_end is None:
        fail(f"no end of the port list in {arguments.netlist}")

    names = []
    identifiers = []
    number = header_end + 1
    while number < ends[0]:
        line = lines[number]
        number += 1
        if not line.strip():
            continue
        found = re.fullmatch(r"\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+ |[A-Za-z_]\w*)\s*;\s*", line)
        if not found:
            break
        left, right, name = found.group(2, 3, 4)
        base = name[1:-1] if name.startswith("\\") else name
        if left is None:
            names.append(base)
            identifiers.append(name)
            continue
        step = -1 if int(left) > int(right) else 1
        for bit in range(int(left), int(right) + step, step):
            names.append(f"{base}[{bit}]")
            identifiers.append(f"{name}[{bit}]")
    for later in range(number - 1, ends[0]):
        if re.match(r"\s*(input|output|inout|wire|reg|supply[01]|tri)\b", lines[later]):
            fail(f"unparsed declaration in {arguments.netlist} line {later + 1}: {lines[later].strip()}")
    if not names:
        fail(f"no nets declared in {arguments.netlist}")
    for port in ("core_clk", "core_rst_n", "turn_marker", "readout_valid", "reg_clk", "reg_req", "reg_ack", "reg_write"):
        if port not in names:
            fail(f"no port {port} in {arguments.netlist}")

    words = (len(names) + 63) // 64
    probe_lines = [
        "  import \"DPI-C\" function void em_sample(input int index, input longint unsigned value);",
        "  import \"DPI-C\" function void em_event(input int kind);",
        "  import \"DPI-C\" function void em_finish();",
    ]
    for word in range(words):
        chunk = identifiers[64 * word:64 * word + 64]
        probe_lines.append(f"  always_comb em_sample({word}, 64'({{{', '.join(reversed(chunk))}}}));")
    # Events are the turn markers that the core captures, both reset edges, the first STATUS read
    # that shows the memories ready and the first readout word after each reset. The STATUS read
    # is judged 1 ns after reg_ack rises, because the read data is registered at the same edge.
    probe_lines += [
        "  logic em_marker_last = 1'b0;",
        "  always @(posedge core_clk) begin",
        "    if (turn_marker && !em_marker_last) em_event(0);",
        "    em_marker_last <= turn_marker;",
        "  end",
        "  always @(posedge core_rst_n) em_event(1);",
        "  always @(negedge core_rst_n) em_event(2);",
        "  always @(posedge reg_ack) begin",
        "    #1;",
        f"    if (reg_req && reg_ack && !reg_write && reg_addr == 12'h{STATUS_ADDRESS:03x} && reg_rdata[0]) em_event(3);",
        "  end",
        "  logic em_readout_seen = 1'b0;",
        "  always @(posedge readout_valid or negedge core_rst_n)",
        "    if (!core_rst_n) em_readout_seen <= 1'b0;",
        "    else if (!em_readout_seen) begin",
        "      em_readout_seen <= 1'b1;",
        "      em_event(4);",
        "    end",
        "  final em_finish();",
    ]
    output = lines[:ends[0]] + probe_lines + lines[ends[0]:]
    pathlib.Path(arguments.out_netlist).write_text("\n".join(output) + "\n")
    pathlib.Path(arguments.names).write_text("\n".join(names) + "\n")
    print(words)


def read_counts(path, expected):
    lines = read_lines(path)
    if not lines or not re.fullmatch(r"nets \d+", lines[0]):
        fail(f"{path} does not begin with the net count")
    nets = int(lines[0].split()[1])
    if nets < expected:
        fail(f"{path} counts {nets} nets, the netlist has {expected}")
    snapshots = []
    number = 1
    while number < len(lines):
        found = re.fullmatch(r"snapshot (\w+) (\d+\.\d+)", lines[number])
        if not found or found.group(1) not in EVENTS:
            fail(f"unparsed line {number + 1} of {path}: {lines[number]}")
        if number + nets > len(lines) - 1:
            fail(f"{path} ends inside the {found.group(1)} snapshot at {found.group(2)} ns")
        transitions = []
        high = []
        for offset, line in enumerate(lines[number + 1:number + 1 + expected]):
            values = line.split()
            if len(values) != 2 or not values[0].isdigit() or not re.fullmatch(r"\d+\.\d+", values[1]):
                fail(f"unparsed line {number + 2 + offset} of {path}: {line}")
            transitions.append(int(values[0]))
            high.append(float(values[1]))
        for offset in range(expected, nets):
            if not re.fullmatch(r"0 0\.0+", lines[number + 1 + offset]):
                fail(f"a padding bit of {path} toggled at line {number + 2 + offset}")
        snapshots.append((found.group(1), float(found.group(2)), transitions, high))
        number += nets + 1
    return snapshots


def bench_passed(path):
    lines = [line for line in read_lines(path) if not line.startswith("- ")]
    for line in lines:
        if line.startswith("%Error") or line.startswith("BENCH FAIL"):
            fail(f"the bench failed: {line}")
    if not lines or lines[-1] != "BENCH PASS":
        fail(f"no BENCH PASS at the end of {path}")
    cycles = [line for line in lines if line.startswith("FIGURE cycles ")]
    if len(cycles) != 1 or not re.fullmatch(r"FIGURE cycles \d+", cycles[0]):
        fail(f"no cycle count in {path}")
    return int(cycles[0].split()[2])


# The sustained window holds the complete turns that both acquire a frame and read out the one
# before, so it starts at the marker of the turn with the first readout word. Time before it
# holds the bring-up, the memory clear and a first turn with nothing to read out.
def find_window(snapshots):
    end = [snapshot for snapshot in snapshots if snapshot[0] == "end"]
    if len(end) != 1 or snapshots[-1][0] != "end":
        fail("the counts do not end with the end of the run")
    ready = [snapshot[1] for snapshot in snapshots if snapshot[0] == "ready"]
    if not ready:
        fail("STATUS never read ready, so the memory clear did not end")
    limit = min([snapshot[1] for snapshot in snapshots if snapshot[0] == "reset_assert" and snapshot[1] > ready[0]],
                default=end[0][1])
    readout = [snapshot[1] for snapshot in snapshots if snapshot[0] == "readout" and ready[0] < snapshot[1] < limit]
    if not readout:
        fail("no frame was read out after the memories were ready, so the window is empty")
    markers = [snapshot for snapshot in snapshots if snapshot[0] == "marker" and ready[0] < snapshot[1] < limit]
    before = [snapshot for snapshot in markers if snapshot[1] < readout[0]]
    if not before:
        fail("the first frame was read out before any turn marker")
    markers = markers[markers.index(before[-1]):]
    if len(markers) < 2:
        fail("no complete turn reads out a frame, so the window is empty")
    spacing = [later[1] - earlier[1] for earlier, later in zip(markers, markers[1:])]
    if max(spacing) > 1.001 * min(spacing):
        fail(f"turn markers are not evenly spaced ({min(spacing):.3f} to {max(spacing):.3f} ns apart)")
    return markers, ready[0], readout[0], end[0]


def rates(nets, index, start, stop):
    span_ns = stop[1] - start[1]
    rows = []
    for net, kind in nets:
        if kind in ("POWER", "GROUND"):
            rows.append(f"{net}\t0\t{1 if kind == 'POWER' else 0}")
            continue
        number = index[net.replace("\\", "")]
        transitions = stop[2][number] - start[2][number]
        high_ns = stop[3][number] - start[3][number]
        rows.append(f"{net}\t{transitions / (span_ns * 1e-9):.6g}\t{high_ns / span_ns:.6f}")
    return "net\ttransitions_per_s\tduty\n" + "\n".join(rows) + "\n"


def read_nets(path, index):
    lines = read_lines(path)
    if not lines or lines[0] != "net\ttype":
        fail(f"{path} has no header")
    nets = []
    seen = set()
    missing = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 2 or fields[1] not in ("SIGNAL", "CLOCK", "POWER", "GROUND", "RESET", "SCAN", "TIEOFF", "ANALOG"):
            fail(f"unparsed line in {path}: {line}")
        net, kind = fields
        if net.replace("\\", "") in seen:
            fail(f"{path} names net {net} twice")
        seen.add(net.replace("\\", ""))
        if kind not in ("POWER", "GROUND") and net.replace("\\", "") not in index:
            missing.append(net)
        nets.append((net, kind))
    if missing:
        fail(f"{len(missing)} nets of the layout have no activity, such as {' '.join(missing[:3])}")
    if not nets:
        fail(f"no nets in {path}")
    return nets


def activity(arguments):
    cycles = bench_passed(arguments.log)
    names = read_lines(arguments.names)
    index = {name: number for number, name in enumerate(names)}
    if len(index) != len(names):
        fail(f"{arguments.names} names a net twice")
    nets = read_nets(arguments.nets, index)
    snapshots = read_counts(arguments.counts, len(names))
    markers, ready, readout, end = find_window(snapshots)
    first, last = markers[0], markers[-1]
    start = ("start", 0.0, [0] * len(names), [0.0] * len(names))

    folder = pathlib.Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "window.tsv").write_text(rates(nets, index, first, last))
    (folder / "run.tsv").write_text(rates(nets, index, start, end))
    for turn, (earlier, later) in enumerate(zip(markers, markers[1:]), 1):
        (folder / f"turn{turn}.tsv").write_text(rates(nets, index, earlier, later))

    clock = index["core_clk"]
    figures = {
        "window_from_ns": f"{first[1]:.3f}",
        "window_to_ns": f"{last[1]:.3f}",
        "window_turns": len(markers) - 1,
        "window_cycles": f"{(last[2][clock] - first[2][clock]) / 2:.0f}",
        "ready_ns": f"{ready:.3f}",
        "first_readout_ns": f"{readout:.3f}",
        "run_to_ns": f"{end[1]:.3f}",
        "run_cycles": cycles,
    }
    (folder / "figures.txt").write_text("".join(f"{key} {value}\n" for key, value in figures.items()))
    for key, value in figures.items():
        print(f"{key} {value}")


def read_figures(path):
    figures = {}
    for line in read_lines(path):
        fields = line.split()
        if len(fields) != 2:
            fail(f"unparsed line in {path}: {line}")
        figures[fields[0]] = fields[1]
    return figures


# total power of the sign-off run's instance table
def signoff_power(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} has no instance table header")
    total = 0.0
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            total += float(fields[5])
        except (IndexError, ValueError):
            fail(f"unparsed line in {path}: {line}")
    return total


# factors from the power of the window and of the whole run, each turn of the window level with it
def scale(arguments):
    figures = read_figures(arguments.figures)
    for key in ("window_from_ns", "window_to_ns", "window_turns", "window_cycles", "run_to_ns", "run_cycles"):
        if key not in figures:
            fail(f"no {key} in {arguments.figures}")
    power = {}
    for line in read_lines(arguments.power):
        found = re.fullmatch(r"power (window|run|turn\d+)((?: -?\d+(?:\.\d*)?(?:e[-+]?\d+)?)+)", line)
        if not found or len(found.group(2).split()) % 4:
            fail(f"unparsed line in {arguments.power}: {line}")
        power[found.group(1)] = [float(value) for value in found.group(2).split()[:4]]
    turns = [f"turn{turn}" for turn in range(1, int(figures["window_turns"]) + 1)]
    for name in ["window", "run"] + turns:
        if name not in power:
            fail(f"no {name} power in {arguments.power}")
    window, run = power["window"], power["run"]
    if run[3] <= 0 or window[3] <= 0:
        fail("the power of the window or of the run is not positive")
    for turn in turns:
        if abs(power[turn][3] / window[3] - 1) > arguments.turn_tolerance:
            fail(f"{turn} takes {power[turn][3] * 1e3:.3f} mW against {window[3] * 1e3:.3f} mW in the window, "
                 "so the load is not sustained")
    reference = signoff_power(arguments.signoff_instances)
    if abs(run[3] / reference - 1) > arguments.run_tolerance:
        fail(f"the whole run takes {run[3] * 1e3:.3f} mW, the sign-off run {reference * 1e3:.3f} mW, "
             "so the factors would scale another workload")

    voltage_factor = arguments.target_volts / arguments.volts
    window_factor = window[3] / run[3]
    turn_power = [power[turn][3] for turn in turns]
    lines = [
        ("window_from_ns", figures["window_from_ns"]),
        ("window_to_ns", figures["window_to_ns"]),
        ("voltage_factor", f"{voltage_factor:.6f}"),
        ("window_factor", f"{window_factor:.6f}"),
        ("current_factor", f"{voltage_factor * window_factor:.6f}"),
        ("window_turns", figures["window_turns"]),
        ("window_cycles", figures["window_cycles"]),
        ("run_to_ns", figures["run_to_ns"]),
        ("run_cycles", figures["run_cycles"]),
        ("window_power_w", f"{window[3]:.6g}"),
        ("turn_power_min_w", f"{min(turn_power):.6g}"),
        ("turn_power_max_w", f"{max(turn_power):.6g}"),
        ("run_power_w", f"{run[3]:.6g}"),
        ("signoff_run_power_w", f"{reference:.6g}"),
        ("window_leakage_w", f"{window[2]:.6g}"),
        ("window_leakage_share", f"{window[2] / window[3]:.6f}"),
    ]
    pathlib.Path(arguments.out).write_text("".join(f"{key} {value}\n" for key, value in lines))
    for key, value in lines:
        print(f"{key} {value}")


parser = argparse.ArgumentParser()
steps = parser.add_subparsers(dest="step", required=True)
step = steps.add_parser("probe")
step.add_argument("--netlist", required=True)
step.add_argument("--out-netlist", required=True)
step.add_argument("--names", required=True)
step.set_defaults(run=probe)
step = steps.add_parser("activity")
step.add_argument("--log", required=True)
step.add_argument("--names", required=True)
step.add_argument("--counts", required=True)
step.add_argument("--nets", required=True)
step.add_argument("--folder", required=True)
step.set_defaults(run=activity)
step = steps.add_parser("scale")
step.add_argument("--figures", required=True)
step.add_argument("--power", required=True)
step.add_argument("--signoff-instances", required=True)
step.add_argument("--turn-tolerance", type=float, default=0.02)
step.add_argument("--run-tolerance", type=float, default=0.01)
step.add_argument("--volts", type=float, default=1.20)
step.add_argument("--target-volts", type=float, default=1.32)
step.add_argument("--out", required=True)
step.set_defaults(run=scale)
arguments = parser.parse_args()
arguments.run(arguments)
