#!/usr/bin/env python3
"""Power of a routed run by unit and kind, and of its clock tree by gate and root.

Reads a sign-off power folder (instances.tsv, the per-instance power of the workload;
power.tcl for the Liberty files and the activity that it was computed with) and the final
netlist of the same layout. Sign-off names an instance as the netlist does, without the
escape backslash (u_fft.head_valid$_DFF_PN0_). Prints reStructuredText tables.
"""

import argparse
import collections
import json
import math
import re
import statistics
import sys
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
# the kit's mux passes a clock on its data pins, S is the select
MUX_DATA_PINS = {"A0", "A1"}


def fail(message):
    print(f"fail: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text.replace("\\\n", " ")


def parse_group_tree(text):
    """Nested groups as dicts of kind, name, attributes and subgroups."""
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;\n]*?)[ \t]*(?:;|\n)|(\w+)\s*\(([^)]*)\)\s*;|(\}))', re.S)
    root = {"kind": "root", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if not text[position:].strip():
                break
            semicolon = text.find(";", position)
            brace = text.find("}", position)
            if semicolon < 0 and brace < 0:
                fail(f"unparsed Liberty text: {text[position:position + 60].strip()}")
            position = brace if semicolon < 0 or 0 <= brace < semicolon else semicolon + 1
            continue
        position = match.end()
        if match.group(1):
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1]["attrs"].setdefault(match.group(3), match.group(4).strip().strip('"'))
        elif match.group(5):
            stack[-1]["attrs"].setdefault(match.group(5), match.group(6))
        elif match.group(7):
            if len(stack) == 1:
                fail("unbalanced braces in a Liberty file")
            stack.pop()
    if len(stack) != 1:
        fail("unclosed group in a Liberty file")
    return root


def read_liberty(paths):
    cells = {}
    for path in paths:
        tree = parse_group_tree(strip_comments(Path(path).read_text(errors="replace")))
        libraries = [group for group in tree["groups"] if group["kind"] == "library"]
        if not libraries:
            fail(f"no library group in {path}")
        for cell in libraries[0]["groups"]:
            if cell["kind"] != "cell":
                continue
            info = {"pins": {}, "kind": "comb", "clock_energy_pj": None, "library": path}
            kinds = {group["kind"] for group in cell["groups"]}
            if "memory" in kinds or "RM_IHPSG13" in cell["name"]:
                info["kind"] = "macro"
            elif "clock_gating_integrated_cell" in cell["attrs"]:
                info["kind"] = "gate"
            elif "ff" in kinds or "ff_bank" in kinds:
                info["kind"] = "flop"
            elif "latch" in kinds or "statetable" in kinds:
                info["kind"] = "latch"
            for group in cell["groups"]:
                if group["kind"] == "bus":
                    width = bus_width(group, libraries[0])
                    direction = group["attrs"].get("direction", "")
                    for bit in range(width):
                        info["pins"][f"{group['name']}[{bit}]"] = pin_info(group, direction)
                elif group["kind"] == "pin":
                    info["pins"][group["name"]] = pin_info(group, group["attrs"].get("direction", ""))
                    if info["pins"][group["name"]]["clock"] and info["kind"] in ("flop", "latch"):
                        info["clock_energy_pj"] = clock_pin_energy(group)
            cells[cell["name"]] = info
    return cells


def bus_width(bus, library):
    type_name = bus["attrs"].get("bus_type", "")
    for group in library["groups"]:
        if group["kind"] == "type" and group["name"] == type_name:
            return int(group["attrs"]["bit_width"])
    fail(f"bus type {type_name} not found")


def pin_info(group, direction):
    attrs = group["attrs"]
    return {
        "direction": direction.strip('"'),
        "clock": attrs.get("clock", "").strip('"') == "true",
        "gate_clock": attrs.get("clock_gate_clock_pin", "").strip('"') == "true",
        "gate_out": attrs.get("clock_gate_out_pin", "").strip('"') == "true",
    }


def clock_pin_energy(pin):
    """Rise plus fall energy of the clock pin's unconditional table at its smallest slew."""
    for group in pin["groups"]:
        if group["kind"] == "internal_power" and "when" not in group["attrs"]:
            total = 0.0
            for table in group["groups"]:
                if table["kind"] in ("rise_power", "fall_power"):
                    values = re.findall(r"[-+0-9.eE]+", table["attrs"].get("values", ""))
                    total += float(values[0]) if values else 0.0
            return total
    return None


# sign-off power folder

def read_power_script(folder):
    text = (folder / "power.tcl").read_text()
    libraries = re.search(r"set ::so::libs \[list (.*?)\]\n", text)
    annotate = re.search(r'set ::so::annotate "([^"]*)"', text)
    if not libraries or not annotate:
        fail(f"{folder / 'power.tcl'} names no Liberty list or activity file")
    return re.findall(r'"([^"]+)"', libraries.group(1)), annotate.group(1)


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: columns {header}, expected {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path} line {number}: {len(fields)} fields, expected {len(COLUMNS)}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path} line {number}: a power field is not a number")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                fail(f"{path} line {number}: a power field is not finite")
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                fail(f"{path} line {number}: total is not the sum of its parts")
            if fields[0] in rows:
                fail(f"{path} line {number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_activity(path, wanted):
    """Transition density (per second) of the pins named in wanted, as sign-off set them."""
    density = {}
    line_format = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as activity:
        for line in activity:
            if not line.startswith("set "):
                continue
            match = line_format.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}: unparsed line {line.strip()[:80]}")
            name = match.group(1).replace("\\", "")
            if name in wanted:
                density[name] = float(match.group(2))
    return density


# netlist

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, re.S)
    if not module:
        fail(f"{path}: no module")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = unescape(name)
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instance_format = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.M | re.S)
    pin_format = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
    instances = {}
    for match in instance_format.finditer(text, module.end()):
        cell = match.group(1)
        if cell in ("input", "output", "inout", "wire", "assign", "endmodule", "module"):
            continue
        name = unescape(match.group(2))
        pins = {}
        for pin, net in pin_format.findall(match.group(3)):
            net = net.strip()
            if net.startswith("{"):
                members = [unescape(member) for member in net[1:-1].split(",")]
                for bit, member in enumerate(reversed(members)):
                    pins[f"{pin}[{bit}]"] = member
            elif net:
                pins[pin] = unescape(net)
        instances[name] = (cell, pins)
    return ports, instances


# units

def unit_of_name(name):
    if "." not in name:
        return None
    parts = name.split(".")
    if parts[0] == "u_despread" and parts[1].startswith("g_corr["):
        return "u_despread.g_corr"
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("power", help="sign-off power folder with instances.tsv and power.tcl")
    parser.add_argument("netlist", help="final netlist (6_final.v) of the same layout")
    parser.add_argument("--activity", help="activity file, instead of the one that power.tcl names")
    parser.add_argument("--title", default="", help="title line of the tables")
    parser.add_argument("--registers", type=int, default=30, help="rows of the register table")
    args = parser.parse_args()

    folder = Path(args.power)
    for needed in ("instances.tsv", "power.tcl"):
        if not (folder / needed).is_file():
            fail(f"no {needed} in {folder}")
    library_paths, activity_path = read_power_script(folder)
    activity_path = args.activity or activity_path
    for path in library_paths + [activity_path, args.netlist]:
        if not Path(path).is_file():
            fail(f"missing input {path}")

    rows = read_instances(folder / "instances.tsv")
    grand = sum(row[4] for row in rows.values())
    if sum(row[1] for row in rows.values()) <= 0 or sum(row[2] for row in rows.values()) <= 0:
        fail("instances.tsv holds no internal or no switching power")

    # the run's own total, where its report lies beside the power folder
    report = folder.parent / "report.json"
    if report.is_file():
        figures = json.loads(report.read_text()).get("figures", {})
        if "power_mw" not in figures:
            fail(f"{report} has no power_mw")
        if abs(figures["power_mw"] - grand * 1e3) > 1e-4 * figures["power_mw"]:
            fail(f"instances.tsv sums to {grand * 1e3:.4f} mW, {report} says {figures['power_mw']:.4f} mW")
    cells = read_liberty(library_paths)
    ports, instances = read_netlist(args.netlist)

    # one row for every netlist instance, one cell each
    missing = [name for name in instances if name not in rows]
    extra = [name for name in rows if name not in instances]
    if missing or extra:
        fail(f"instances.tsv and the netlist differ: {len(missing)} netlist instances without power "
             f"(first {missing[:3]}), {len(extra)} power rows without an instance (first {extra[:3]})")
    for name, (cell, _) in instances.items():
        if rows[name][0] != cell:
            fail(f"{name} is {cell} in the netlist and {rows[name][0]} in instances.tsv")
        if cell not in cells:
            fail(f"no Liberty for cell {cell} of {name}")

    # nets
    drivers = {}
    loads = collections.defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("", name)
        else:
            loads[name].append(("", name))
    for name, (cell, pins) in instances.items():
        library_pins = cells[cell]["pins"]
        for pin, net in pins.items():
            if pin not in library_pins:
                fail(f"pin {pin} of {name} ({cell}) is not in the Liberty")
            direction = library_pins[pin]["direction"]
            if direction == "output":
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)
            elif direction in ("input", "inout"):
                loads[net].append((name, pin))

    def kind(name):
        cell = instances[name][0] if name else ""
        if not name:
            return "port"
        if PHYSICAL.match(cell):
            return "physical"
        return cells[cell]["kind"]

    def output_nets(name):
        cell, pins = instances[name]
        return [net for pin, net in pins.items() if cells[cell]["pins"][pin]["direction"] == "output"]

    def signal_inputs(name):
        cell, pins = instances[name]
        return [pin for pin in pins if cells[cell]["pins"][pin]["direction"] == "input"]

    def pass_through(name, pin):
        """Output net that a clock on this input pin reaches, or None for a sink or data load."""
        cell = instances[name][0]
        cell_kind = kind(name)
        if cell_kind == "gate":
            return output_nets(name)[0] if cells[cell]["pins"][pin]["gate_clock"] else None
        if cell_kind != "comb":
            return None
        outputs = output_nets(name)
        if len(outputs) != 1:
            return None
        if "mux2" in cell:
            return outputs[0] if pin in MUX_DATA_PINS else None
        return outputs[0] if len(signal_inputs(name)) == 1 else None

    def is_clock_sink(name, pin):
        cell_kind = kind(name)
        return cell_kind in ("flop", "latch", "macro") and cells[instances[name][0]]["pins"][pin]["clock"]

    # clock tree: pass-through cells between an input port and clock pins, grouped by the
    # nearest mux or gate above them
    tree_group = {}
    group_parents = collections.defaultdict(set)
    group_ports = collections.defaultdict(set)
    sink_group = {}
    reached_sinks = collections.defaultdict(set)
    for port in sorted(ports):
        if ports[port] != "input":
            continue
        stack = [(port, f"port {port}")]
        visited = set()
        while stack:
            net, group = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for name, pin in loads.get(net, []):
                if not name:
                    continue
                if is_clock_sink(name, pin):
                    sink_group.setdefault((name, pin), group)
                    reached_sinks[port].add((name, pin))
                    continue
                out = pass_through(name, pin)
                if out is None:
                    continue
                own_group = group
                if kind(name) == "gate" or "mux2" in instances[name][0]:
                    own_group = name
                    group_parents[name].add(group)
                    group_ports[name].add(port)
                tree_group.setdefault(name, own_group)
                stack.append((out, own_group))
    clock_ports = sorted(port for port in reached_sinks if reached_sinks[port])
    if not clock_ports:
        fail("no input port reaches a clock pin")

    # clock pins below each candidate, which keeps only the cells of the tree
    below = {}
    for start in tree_group:
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in below:
                continue
            followers = []
            for net in output_nets(name):
                for load, pin in loads.get(net, []):
                    if load and load in tree_group and pass_through(load, pin) is not None:
                        followers.append(load)
            if not expanded:
                stack.append((name, True))
                stack.extend((load, False) for load in followers if load not in below)
                continue
            counter = collections.Counter()
            for net in output_nets(name):
                for load, pin in loads.get(net, []):
                    if load and is_clock_sink(load, pin):
                        counter[load] += 1
            for load in followers:
                counter.update(below.get(load, {}))
            below[name] = counter
    clock_cells = {name for name in tree_group if below[name]}

    # clock nets that also feed a data pin
    clock_data_loads = set()
    for name in clock_cells:
        for net in output_nets(name):
            for load, pin in loads.get(net, []):
                if load and not is_clock_sink(load, pin) and not (load in clock_cells and pass_through(load, pin)):
                    clock_data_loads.add((name, load, pin))

    # sign-off's activity at the clock pins of the flip-flops
    sequential = [name for name in instances if kind(name) in ("flop", "latch")]
    clock_pin = {}
    for name in sequential:
        cell, pins = instances[name]
        clock_pins = [pin for pin in pins if cells[cell]["pins"][pin]["clock"]]
        if len(clock_pins) != 1:
            fail(f"{name} has {len(clock_pins)} connected clock pins")
        clock_pin[name] = clock_pins[0]
    density = read_activity(activity_path, {f"{name}.{clock_pin[name]}" for name in sequential}
                            | {f"{name}.{pin}" for name in sequential for pin in ("D", "Q")})
    for name in sequential:
        if f"{name}.{clock_pin[name]}" not in density:
            fail(f"no activity for {name}.{clock_pin[name]} in {activity_path}")

    # Clock-pin energy per transition, from the flip-flops whose D and Q never move. Their
    # internal power is the clock pin's alone, so each cell gets sign-off's own figure.
    calibration = {}
    samples = collections.defaultdict(list)
    for name in sequential:
        clock = density[f"{name}.{clock_pin[name]}"]
        if clock > 1e6 and density.get(f"{name}.D", 1.0) == 0.0 and density.get(f"{name}.Q", 1.0) == 0.0:
            samples[instances[name][0]].append(rows[name][1] / clock)
    for cell in {instances[name][0] for name in sequential}:
        if len(samples[cell]) >= 5:
            calibration[cell] = (statistics.median(samples[cell]), len(samples[cell]), "idle flip-flops")
        elif cells[cell]["clock_energy_pj"] is not None:
            calibration[cell] = (cells[cell]["clock_energy_pj"] * 1e-12, 0, "Liberty table")
        else:
            fail(f"no clock-pin energy for {cell}")

    # Units. Named cells carry theirs, clock cells follow the clock pins below them and the
    # other cells are shared out by the inputs that they feed.
    unit = {}
    for name in instances:
        named = unit_of_name(name)
        if name in clock_cells:
            continue
        if named:
            unit[name] = named
        elif name.startswith("scan_lockup"):
            unit[name] = "scan lockup latches"
    share = {}

    def fanout_share(start):
        stack = [(start, False)]
        busy = set()
        while stack:
            name, expanded = stack.pop()
            if name in share:
                continue
            targets = [load for net in output_nets(name) for load, _ in loads.get(net, [])]
            if not expanded:
                busy.add(name)
                stack.append((name, True))
                for load in targets:
                    if (load and load not in unit and load not in share and load not in busy
                            and load not in clock_cells and kind(load) != "physical"):
                        stack.append((load, False))
                continue
            counter = collections.Counter()
            for load in targets:
                if not load:
                    counter["ports"] += 1
                elif load in unit:
                    counter[unit[load]] += 1
                elif load in share:
                    for key, value in share[load].items():
                        counter[key] += value
            total = sum(counter.values())
            share[name] = {key: value / total for key, value in counter.items()} if total else {"unused spare cells": 1.0}
            busy.discard(name)

    for name in sequential:
        if name not in unit:
            fanout_share(name)
    for name in clock_cells:
        counter = collections.Counter()
        for sink, count in below[name].items():
            for key, value in ({unit[sink]: 1.0} if sink in unit else share[sink]).items():
                counter[key] += count * value
        total = sum(counter.values())
        share[name] = {key: value / total for key, value in counter.items()}
    for name in instances:
        if name not in unit and name not in share and kind(name) != "physical":
            fanout_share(name)

    # power by unit and kind
    kinds = ["ff_clock", "ff_data", "comb", "clock", "macro", "leakage"]
    table = collections.defaultdict(lambda: collections.Counter())
    flops = collections.Counter()
    clock_edges = collections.Counter()
    output_changes = collections.Counter()
    ff_clock = {}
    for name, (cell, internal, switching, leakage, total) in rows.items():
        cell_kind = kind(name)
        if cell_kind == "physical":
            parts = {"leakage": leakage, "comb": internal + switching}
            weights = {"physical cells": 1.0}
        else:
            weights = {unit[name]: 1.0} if name in unit else share[name]
            if name in clock_cells:
                parts = {"clock": internal + switching, "leakage": leakage}
            elif cell_kind == "macro":
                parts = {"macro": internal + switching, "leakage": leakage}
            elif cell_kind in ("flop", "latch"):
                clock_density = density[f"{name}.{clock_pin[name]}"]
                clock_part = min(internal, calibration[cell][0] * clock_density)
                ff_clock[name] = clock_part
                parts = {"ff_clock": clock_part, "ff_data": internal - clock_part + switching, "leakage": leakage}
                for key, weight in weights.items():
                    flops[key] += weight
                    clock_edges[key] += weight * clock_density / 2
                    output_changes[key] += weight * min(density.get(f"{name}.Q", 0.0), clock_density / 2)
            else:
                parts = {"comb": internal + switching, "leakage": leakage}
        for key, weight in weights.items():
            for part, value in parts.items():
                table[key][part] += value * weight

    accounted = sum(sum(counter.values()) for counter in table.values())
    if abs(accounted - grand) > 1e-6 * grand:
        fail(f"tables hold {accounted * 1e3:.4f} mW of {grand * 1e3:.4f} mW")

    title = args.title or f"Power of {folder}"
    print(title)
    print("=" * len(title))
    print()
    print(f"Sign-off power folder: {folder}; netlist: {args.netlist}; activity: {activity_path}.")
    print(f"{len(rows)} instances, total {grand * 1e3:.3f} mW "
          f"(internal {sum(r[1] for r in rows.values()) * 1e3:.3f}, switching {sum(r[2] for r in rows.values()) * 1e3:.3f}, "
          f"leakage {sum(r[3] for r in rows.values()) * 1e3:.3f}). Clock roots: {', '.join(clock_ports)}.")
    print()

    # (a) units
    print("Power by unit and kind")
    print("----------------------")
    print()
    headers = ["Unit", "Flip-flops", "Q changes per edge", "FF clock pin", "FF data", "Combinational", "Clock tree",
               "Macro", "Leakage", "Total", "Share"]
    body = []
    order = sorted(table, key=lambda key: -sum(table[key].values()))
    sums = collections.Counter()
    for key in order:
        counter = table[key]
        total = sum(counter.values())
        sums.update(counter)
        used = f"{100 * output_changes[key] / clock_edges[key]:.1f} %" if clock_edges[key] else ""
        body.append([key, f"{flops[key]:.0f}", used] + [f"{counter[part] * 1e3:.3f}" for part in kinds]
                    + [f"{total * 1e3:.3f}", f"{100 * total / grand:.1f} %"])
    body.append(["Total", f"{sum(flops.values()):.0f}",
                 f"{100 * sum(output_changes.values()) / sum(clock_edges.values()):.1f} %"]
                + [f"{sums[part] * 1e3:.3f}" for part in kinds]
                 + [f"{grand * 1e3:.3f}", "100.0 %"])
    print_table(headers, body)
    print("Figures in mW. FF clock pin is the internal power that each flip-flop draws from its clock pin, "
          "its clock-pin activity times the energy per clock transition of an idle flip-flop of its cell:")
    print()
    for cell, (energy, count, source) in sorted(calibration.items()):
        print(f"* {cell}: {energy * 1e15:.2f} fJ per transition ({source}{f', median of {count}' if count else ''})")
    print()
    print("Q changes per edge is the share of the flip-flops' clock edges at which their output changes. "
          "FF data is the rest of the flip-flops' internal power and the switching power of their outputs. "
          "Cells named without a unit are shared out by the inputs that they feed, clock-tree cells by the "
          "clock pins below them.")
    print()

    # (b) clock tree by gate and root
    print("Clock tree by gate and root")
    print("---------------------------")
    print()
    groups = collections.defaultdict(lambda: {"cells": 0, "buffer_w": 0.0, "control_w": 0.0, "sinks": collections.Counter(),
                                              "ff_clock_w": 0.0, "flops": 0, "macro_pins": 0, "density": []})
    def pattern(name):
        return re.sub(r"\[\d+\]", "[*]", name)

    gate_count = collections.Counter(pattern(group) for group in set(tree_group.values()) if not group.startswith("port "))
    for name in clock_cells:
        group = pattern(tree_group[name])
        power = rows[name][4]
        if name == group:
            groups[group]["control_w"] += power
        else:
            groups[group]["cells"] += 1
            groups[group]["buffer_w"] += power
    for (name, pin), group in sink_group.items():
        entry = groups[pattern(group)]
        if kind(name) in ("flop", "latch"):
            entry["flops"] += 1
            entry["ff_clock_w"] += ff_clock[name]
            entry["density"].append(density[f"{name}.{pin}"])
        else:
            entry["macro_pins"] += 1
        entry["sinks"][unit.get(name) or "other"] += 1

    def group_label(group):
        if group.startswith("port "):
            return group
        members = [key for key in group_ports if pattern(key) == group]
        count = f"{gate_count[group]} cells, " if gate_count[group] > 1 else ""
        return f"{group} ({count}{'/'.join(sorted(set().union(*(group_ports[key] for key in members))))})"

    parents = collections.defaultdict(set)
    for key, values in group_parents.items():
        parents[pattern(key)].update(pattern(value) for value in values)

    def group_order(group):
        chain = [group]
        while group in parents:
            group = min(parents[group])
            chain.append(group)
        return list(reversed(chain))

    headers = ["Gate or root", "Above", "Buffers", "Buffers mW", "Gate or mux mW", "Flip-flops", "Macro clock pins",
               "FF clock pin mW", "Total mW", "Clock MHz", "Tree uW per FF", "Clock pin uW per FF", "Units below"]
    body = []
    for group in sorted(groups, key=lambda key: (group_order(key)[0], len(group_order(key)), key)):
        entry = groups[group]
        total = entry["buffer_w"] + entry["control_w"] + entry["ff_clock_w"]
        mhz = statistics.mean(entry["density"]) / 2e6 if entry["density"] else 0.0
        per_flop_tree = (entry["buffer_w"] + entry["control_w"]) / entry["flops"] * 1e6 if entry["flops"] else 0.0
        per_flop_pin = entry["ff_clock_w"] / entry["flops"] * 1e6 if entry["flops"] else 0.0
        units_below = ", ".join(f"{key} {value}" for key, value in entry["sinks"].most_common(4))
        parent = ", ".join(sorted(parents.get(group, ()))).replace("port ", "")
        body.append([group_label(group), parent, str(entry["cells"]), f"{entry['buffer_w'] * 1e3:.3f}",
                     f"{entry['control_w'] * 1e3:.3f}", str(entry["flops"]), str(entry["macro_pins"]),
                     f"{entry['ff_clock_w'] * 1e3:.3f}", f"{total * 1e3:.3f}", f"{mhz:.1f}",
                     f"{per_flop_tree:.2f}", f"{per_flop_pin:.2f}", units_below])
    total_buffers = sum(entry["buffer_w"] + entry["control_w"] for entry in groups.values())
    total_pins = sum(entry["ff_clock_w"] for entry in groups.values())
    total_flops = sum(entry["flops"] for entry in groups.values())
    body.append(["Total", "", str(sum(entry["cells"] for entry in groups.values())), f"{total_buffers * 1e3:.3f}", "",
                 str(total_flops), str(sum(entry["macro_pins"] for entry in groups.values())), f"{total_pins * 1e3:.3f}",
                 f"{(total_buffers + total_pins) * 1e3:.3f}", "",
                 f"{total_buffers / total_flops * 1e6:.2f}", f"{total_pins / total_flops * 1e6:.2f}", ""])
    print_table(headers, body)
    print("Each row holds the clock cells whose nearest mux or gate above is the one named, and the clock pins "
          "that they drive, with gates that differ only in an index on one row. Buffers mW is their internal, switching and leakage power, and so includes the "
          "switching of the clock pins' own capacitance. Clock MHz is the mean clock rate at the flip-flops.")
    print()
    unclocked = [name for name in sequential if (name, clock_pin[name]) not in sink_group]
    tied = [name for name in unclocked
            if "tie" in instances.get(drivers.get(instances[name][1][clock_pin[name]], ("", ""))[0], ("", {}))[0]]
    print(f"{len(sequential) - len(unclocked)} of {len(sequential)} flip-flops and latches lie on a traced clock. "
          f"Of the {len(unclocked)} others, {len(tied)} have their clock pin on a tie cell (unused spare cells), "
          f"{sum(rows[name][4] for name in unclocked) * 1e3:.4f} mW in all.")
    untraced = sorted(set(unclocked) - set(tied))
    if untraced:
        print(f"Not traced and not tied: {', '.join(untraced[:8])}{', ...' if len(untraced) > 8 else ''}.")
    print()
    print("Registers clocked without a change")
    print("----------------------------------")
    print()
    print_registers(sequential, instances, rows, ff_clock, density, clock_pin, args.registers)
    print("Registers are flip-flops of one RTL name, bit and generate indices merged. The last column is the "
          "clock-pin power of the edges at which the output keeps its value. It bounds what gating each register "
          "by its own enable could save at its pins, since a register that loads a new word still needs the edge "
          "for the bits that happen to keep their value. A register near 0 % changes is clocked almost entirely "
          "without need.")
    print()
    if clock_data_loads:
        print()
        print("Clock nets that also reach data pins: " + ", ".join(
            f"{load}.{pin} (from {name})" for (name, load, pin) in sorted(clock_data_loads)[:8])
              + (", ..." if len(clock_data_loads) > 8 else "") + ".")
    print()


def print_registers(sequential, instances, rows, ff_clock, density, clock_pin, limit):
    """Register groups by the clock-pin power spent on edges at which their output holds."""
    groups = collections.defaultdict(lambda: {"flops": 0, "clock_w": 0.0, "idle_w": 0.0, "edges": 0.0, "changes": 0.0})
    for name in sequential:
        key = re.sub(r"(\[\*\])+$", "", re.sub(r"\[\d+\]", "[*]", name.split("$")[0]))
        clock_density = density[f"{name}.{clock_pin[name]}"]
        changes = min(density.get(f"{name}.Q", 0.0), clock_density / 2)
        entry = groups[key]
        entry["flops"] += 1
        entry["clock_w"] += ff_clock[name]
        entry["edges"] += clock_density / 2
        entry["changes"] += changes
        entry["idle_w"] += ff_clock[name] * (1 - changes / (clock_density / 2)) if clock_density else 0.0
    ranked = sorted(groups.items(), key=lambda item: -item[1]["idle_w"])
    headers = ["Register", "Flip-flops", "Clock MHz", "Q changes per edge", "FF clock pin mW", "On edges without a change mW"]
    body = []
    for key, entry in ranked[:limit]:
        body.append([key, str(entry["flops"]), f"{entry['edges'] / entry['flops'] / 1e6:.1f}",
                     f"{100 * entry['changes'] / entry['edges']:.2f} %" if entry["edges"] else "",
                     f"{entry['clock_w'] * 1e3:.3f}", f"{entry['idle_w'] * 1e3:.3f}"])
    rest = ranked[limit:]
    body.append([f"{len(rest)} other registers", str(sum(entry["flops"] for _, entry in rest)), "", "",
                 f"{sum(entry['clock_w'] for _, entry in rest) * 1e3:.3f}",
                 f"{sum(entry['idle_w'] for _, entry in rest) * 1e3:.3f}"])
    body.append(["Total", str(sum(entry["flops"] for entry in groups.values())), "", "",
                 f"{sum(entry['clock_w'] for entry in groups.values()) * 1e3:.3f}",
                 f"{sum(entry['idle_w'] for entry in groups.values()) * 1e3:.3f}"])
    print_table(headers, body)


def print_table(headers, body):
    body = [[re.sub(r"^-(0\.0+)$", r"\1", str(cell)) for cell in row] for row in body]
    widths = [max(len(str(row[column])) for row in [headers] + body) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip())
    print(rule)
    for row in body:
        print(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()


if __name__ == "__main__":
    main()
