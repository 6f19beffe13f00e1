#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import sys
import time

TOLERANCE = 0.005
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
DUTY_BANDS = (0.001, 0.002, 0.003, 0.005, 0.01, 0.1, 1.0)


class Failure(Exception):
    pass


def where(path, number=None):
    return f"{path}:{number}" if number else path


# LIBERTY
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|(\w+)\s*\(([^(){}]*)\)\s*\{|(\})|(\w+)\s*:\s*"?([^";{}]*?)"?\s*;', re.S)


def read_liberty(path, cells):
    with open(path) as source:
        text = source.read()
    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, name, close, attribute, value = match.groups()
        if group:
            name = name.strip().strip('"')
            stack.append((group, name))
            if group == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, {"pins": {}, "kind": set(), "library": path})
            elif cell and group in ("pin", "bus") and stack[-2][0] in ("cell", "bus"):
                if stack[-2][0] == "cell":
                    cell["pins"][name] = {"direction": None, "clock": False, "function": None, "roles": set()}
            elif cell and group in ("ff", "latch", "memory", "test_cell"):
                cell["kind"].add(group)
        elif close:
            if not stack:
                line = text.count("\n", 0, match.start()) + 1
                raise Failure(f"{where(path, line)}: a closing brace without a group")
            stack.pop()
            if len(stack) < 2:
                cell = None
        elif attribute and cell:
            if attribute == "clock_gating_integrated_cell" and len(stack) == 2:
                cell["kind"].add("clock_gate")
            elif stack[-1][0] in ("pin", "bus") and stack[-2][0] == "cell":
                pin = cell["pins"][stack[-1][1]]
                if attribute == "direction":
                    pin["direction"] = value.strip()
                elif attribute == "clock":
                    pin["clock"] = value.strip() == "true"
                elif attribute == "function":
                    pin["function"] = value.strip()
                elif attribute.startswith("clock_gate_") and value.strip() == "true":
                    pin["roles"].add(attribute[len("clock_gate_"):])
    if stack:
        raise Failure(f"{path}: {len(stack)} groups left open at the end")


def liberty_paths(power_script):
    with open(power_script) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("set ::so::libs "):
                found = re.fullmatch(r'set ::so::libs \[list((?: "[^"]+")+)\]\s*', line)
                if not found:
                    raise Failure(f"{where(power_script, number)}: cannot read the list of libraries")
                here = os.path.dirname(power_script)
                return [os.path.join(here, path) for path in re.findall(r'"([^"]+)"', found.group(1))]
    raise Failure(f"{power_script}: no 'set ::so::libs' line names the libraries of the power run")


def is_buffer(cell):
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
    return (len(inputs) == 1 and len(outputs) == 1 and not cell["kind"]
            and outputs[0]["function"].replace(" ", "") in (inputs[0], f"({inputs[0]})", "!" + inputs[0],
                                                            f"!({inputs[0]})", inputs[0] + "'"))


# NETLIST
INSTANCE_START = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
NET = r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+"
CONNECTION = re.compile(r"\s*\.(\w+)\(\s*(" + NET + r"|\{[^{}]*\}|)\s*\)\s*(,|$)")
BUS_ITEM = re.compile(r"\s*(" + NET + r")\s*(,|$)")
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|[A-Za-z_][\w$]*)\s*;\s*")
ASSIGN = re.compile(r"\s*assign\s+(" + NET + r")\s*=\s*(" + NET + r")\s*;\s*")


def net_name(text):
    text = text.strip()
    if "'" in text:
        return None
    return text[1:] if text.startswith("\\") else text


def parse_connections(text, path, first_line):
    connections = {}
    position = 0
    while position < len(text):
        match = CONNECTION.match(text, position)
        if not match or match.end() == position:
            rest = text[position:].lstrip()
            line = first_line + text.count("\n", 0, len(text) - len(rest))
            raise Failure(f"{where(path, line)}: cannot parse the connection '{rest.splitlines()[0][:60]}'")
        pin, value = match.group(1), match.group(2)
        if value.startswith("{"):
            items = []
            inner = value[1:-1]
            offset = 0
            while offset < len(inner):
                item = BUS_ITEM.match(inner, offset)
                if not item or item.end() == offset:
                    line = first_line + text.count("\n", 0, match.start())
                    raise Failure(f"{where(path, line)}: cannot parse the bus of pin {pin}")
                items.append(net_name(item.group(1)))
                offset = item.end()
            for bit, net in enumerate(reversed(items)):
                connections[f"{pin}[{bit}]"] = net
        else:
            connections[pin] = net_name(value) if value else None
        position = match.end()
        if match.group(3) == "":
            break
    return connections


def read_netlist(path):
    ports = {}
    instances = {}
    aliases = []
    module = None
    statement = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if statement is not None:
                statement[2].append(line)
                if re.search(r"\)\s*;\s*$", line):
                    finish_instance(statement, instances, path)
                    statement = None
                continue
            stripped = line.strip()
            if not stripped or stripped.startswith("//"):
                continue
            if module == "header":
                if stripped.endswith(");"):
                    module = "body"
                continue
            if stripped.startswith("module "):
                if module is not None:
                    raise Failure(f"{where(path, number)}: a second module; the breakdown needs a flat netlist")
                module = "body" if stripped.endswith(");") else "header"
                continue
            if module != "body":
                raise Failure(f"{where(path, number)}: text before the module")
            if stripped == "endmodule":
                module = "done"
                continue
            declaration = DECLARATION.fullmatch(line)
            if declaration:
                kind, high, low, name = declaration.groups()
                if kind != "wire":
                    name = net_name(name)
                    if high is None:
                        ports[name] = kind
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{bit}]"] = kind
                continue
            assign = ASSIGN.fullmatch(line)
            if assign:
                aliases.append((net_name(assign.group(1)), net_name(assign.group(2)), number))
                continue
            start = INSTANCE_START.match(line)
            if start:
                statement = (start.group(1), net_name(start.group(2) + " "), [start.group(3) + "\n"], number)
                if re.search(r"\)\s*;\s*$", start.group(3)):
                    finish_instance(statement, instances, path)
                    statement = None
                continue
            raise Failure(f"{where(path, number)}: cannot parse '{stripped[:60]}'")
    if statement is not None:
        raise Failure(f"{where(path, statement[3])}: instance {statement[1]} is not closed")
    if module != "done":
        raise Failure(f"{path}: no complete module")
    return ports, instances, aliases


def finish_instance(statement, instances, path):
    cell, name, lines, number = statement
    text = "".join(lines)
    text = re.sub(r"\)\s*;\s*$", "", text)
    if name in instances:
        raise Failure(f"{where(path, number)}: instance {name} appears twice")
    instances[name] = (cell, parse_connections(text, path, number), number)


# POWER TABLE
def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != header:
                    raise Failure(f"{where(path, number)}: the header is not {' '.join(header)}")
                continue
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise Failure(f"{where(path, number)}: {len(fields)} fields where 6 were expected")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Failure(f"{where(path, number)}: a power field is not a number") from None
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise Failure(f"{where(path, number)}: a power field is not finite")
            if abs(internal + switching + leakage - total) > 1e-5 * abs(total) + 1e-15:
                raise Failure(f"{where(path, number)}: internal, switching and leakage do not add up to the total")
            if fields[0] in rows:
                raise Failure(f"{where(path, number)}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


# ACTIVITY
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    activity = {}
    block = None
    depth = 0
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if block:
                if depth <= 0 and line.strip():
                    raise Failure(f"{where(path, number)}: text after the block that applies the activity")
                depth += line.count("{") - line.count("}")
                continue
            match = ACTIVITY_LINE.fullmatch(line.rstrip("\n"))
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    toggles, probability = float(match.group(2)), float(match.group(3))
                except ValueError:
                    raise Failure(f"{where(path, number)}: the activity of {name} is not two numbers") from None
                if not (math.isfinite(toggles) and toggles >= 0 and 0 <= probability <= 1):
                    raise Failure(f"{where(path, number)}: the activity of {name} is out of range")
                activity[name] = (toggles, probability)
            elif line.startswith("foreach ") and activity:
                block = number
                depth = line.count("{") - line.count("}")
            else:
                raise Failure(f"{where(path, number)}: cannot parse '{line.strip()[:60]}'")
    if not activity:
        raise Failure(f"{path}: no activity")
    if depth != 0:
        raise Failure(f"{where(path, block)}: the braces of the block that applies the activity do not match")
    return activity


def pin_activity(activity, instance, pin, path):
    name = f"{instance}.{pin}".replace("/", ".")
    if name not in activity:
        raise Failure(f"{path}: no activity for pin {name}")
    return activity[name]


# RUN FIGURES
def read_report(path):
    with open(path) as source:
        try:
            report = json.load(source)
        except json.JSONDecodeError as error:
            raise Failure(f"{where(path, error.lineno)}: {error.msg}") from None
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path}: no figure {', '.join(missing)}")
    items = report.get("checks", {}).get("power", {}).get("items", [])
    totals = [item.get("text", "") for item in items if item.get("name") == "total"]
    found = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", totals[0]) if totals else None
    if not found:
        raise Failure(f"{path}: the power check names no run, mode and corner")
    return figures, found.groups()


def read_clocks(path):
    clocks = []
    last = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if fields and fields[0] == "CLOCK":
                try:
                    clocks.append((fields[1], float(fields[2]) * 1e9, int(fields[3])))
                except (IndexError, ValueError):
                    raise Failure(f"{where(path, number)}: cannot parse '{line.strip()[:60]}'") from None
            if line.strip():
                last = line.strip()
    if not clocks:
        raise Failure(f"{path}: no CLOCK line names a clock port")
    if last != "SCRIPT FINISHED":
        raise Failure(f"{path}: the clock report did not finish")
    return clocks


# CLOCK TREE
def trace_clocks(clocks, ports, instances, cells, netlist_path):
    loads = collections.defaultdict(list)
    for name, (cell, connections, number) in instances.items():
        pins = cells[cell]["pins"]
        for pin, net in connections.items():
            if net is None:
                continue
            base = pin.split("[")[0]
            if base not in pins:
                raise Failure(f"{where(netlist_path, number)}: {cell} has no pin {base}")
            if pins[base]["direction"] in ("input", "inout"):
                loads[net].append((name, pin))

    tree = {}
    sinks = {}
    other = []
    for clock, period, registers in clocks:
        if ports.get(clock) != "input":
            raise Failure(f"{netlist_path}: clock {clock} is not an input port")
        queue = collections.deque([(clock, 0, None)])
        while queue:
            net, level, gate = queue.popleft()
            for name, pin in loads[net]:
                cell_name, connections, number = instances[name]
                cell = cells[cell_name]
                if is_buffer(cell) or ("clock_gate" in cell["kind"] and cell["pins"][pin]["clock"]):
                    if name in tree:
                        raise Failure(f"{where(netlist_path, number)}: {name} is reached twice from the clocks")
                    output = next(pin for pin, info in cell["pins"].items() if info["direction"] == "output")
                    tree[name] = {"clock": clock, "level": level + 1, "cell": cell_name,
                                  "output": connections.get(output)}
                    if tree[name]["output"] is not None:
                        next_gate = name if "clock_gate" in cell["kind"] else gate
                        queue.append((tree[name]["output"], level + 1, next_gate))
                elif cell["pins"][pin.split("[")[0]]["clock"]:
                    sinks[(name, pin)] = {"clock": clock, "net": net, "gate": gate}
                else:
                    other.append((clock, name, pin))
    return tree, sinks, other


# TABLES
def table(header, rows):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(text):
        cells = []
        for column, cell in enumerate(row):
            numeric = index > 0 and column > 0 and re.fullmatch(r"[-+0-9.,%]+", cell)
            cells.append(cell.rjust(widths[column]) if numeric else cell.ljust(widths[column]))
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines) + "\n"


def heading(text, mark="-"):
    return f"{text}\n{mark * len(text)}\n"


def mw(value):
    return f"{value * 1e3:.3f}"


def percent(value, places=1):
    return f"{value * 100:.{places}f}"


def unit_of(instance):
    if "." not in instance:
        return "top level"
    head = instance.split(".")[0]
    return re.sub(r"\[\d+\]$", "[*]", head)


def unit_label(unit, members):
    if unit.endswith("[*]"):
        indices = sorted(members)
        return f"{unit[:-3]}[{indices[0]}..{indices[-1]}] ({len(indices)})"
    return unit


def band_label(low, high):
    return f"{low * 100:g} to {high * 100:g} %"


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--netlist", help="netlist the run used (default: layout/final.v of the run)")
    parser.add_argument("--out", help="reStructuredText file (default: standard output)")
    args = parser.parse_args()
    start = time.time()

    # INPUTS
    run = args.run.rstrip("/")
    report_path = os.path.join(run, "report.json")
    instances_path = os.path.join(run, "power", "instances.tsv")
    activity_path = os.path.join(run, "activity", "activity.tcl")
    clocks_path = os.path.join(run, "power", "clocks.log")
    netlist_path = args.netlist or os.path.join(run, "layout", "final.v")

    power = read_instances(instances_path)
    figures, (test, mode, corner) = read_report(report_path)
    cells = {}
    for path in liberty_paths(os.path.join(run, "power", "power.tcl")):
        read_liberty(path, cells)
    ports, instances, aliases = read_netlist(netlist_path)
    if aliases:
        raise Failure(f"{where(netlist_path, aliases[0][2])}: an assign joins two nets, which the trace does not follow")
    activity = read_activity(activity_path)
    clocks = read_clocks(clocks_path)

    # NETLIST AGAINST POWER TABLE
    for name, (cell, connections, number) in instances.items():
        if cell not in cells:
            raise Failure(f"{where(netlist_path, number)}: no library of the run holds {cell}")
    instances = {name: entry for name, entry in instances.items() if cells[entry[0]]["pins"]}
    for name, (cell, connections, number) in instances.items():
        if name not in power:
            raise Failure(f"{where(netlist_path, number)}: instance {name} has no row in {instances_path}")
        if power[name][0] != cell:
            raise Failure(f"{where(netlist_path, number)}: {name} is {cell}, and {power[name][0]} in {instances_path}")
    for name, (cell, internal, switching, leakage, total) in power.items():
        # Fill and decap cells have no signal pins, and the netlist may leave them out.
        physical = cell in cells and not cells[cell]["pins"]
        if name not in instances and total != 0 and not physical:
            raise Failure(f"{instances_path}: {name} draws power and is not a cell with pins in {netlist_path}")

    tree, sinks, other = trace_clocks(clocks, ports, instances, cells, netlist_path)
    for clock, period, timed in clocks:
        reached = {name for (name, pin), sink in sinks.items() if sink["clock"] == clock}
        if len(reached) != timed:
            raise Failure(f"{clocks_path}: the run's timer clocks {timed} registers and macros by {clock}, and the "
                          f"netlist's tree reaches {len(reached)}")

    # KINDS
    def kind_of(name, cell_name):
        cell = cells[cell_name]
        if "memory" in cell["kind"]:
            return ("SRAM macros", "")
        if "ff" in cell["kind"]:
            return ("registers", f"{cell_name} (scan flop)" if "test_cell" in cell["kind"] else cell_name)
        if "latch" in cell["kind"]:
            return ("registers", f"{cell_name} (latch)")
        if "clock_gate" in cell["kind"]:
            return ("clock gates", cell_name)
        if name in tree:
            return ("clock tree buffers", "")
        return ("logic", "")

    kinds = collections.OrderedDict()
    for label in ("registers", "clock tree buffers", "clock gates", "logic", "SRAM macros"):
        kinds[label] = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    kind = {}
    for name, (cell, internal, switching, leakage, total) in power.items():
        if name not in instances:
            continue
        group, detail = kind_of(name, cell)
        kind[name] = group
        entry = kinds[group][detail]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), 1):
            entry[index] += value

    totals = [sum(entry[index] for group in kinds.values() for entry in group.values()) for index in range(5)]
    power_w = figures["power_mw"] * 1e-3
    difference = (totals[4] - power_w) / power_w
    if abs(difference) > TOLERANCE:
        raise Failure(f"{instances_path}: the instances add up to {mw(totals[4])} mW, and report.json gives "
                      f"{figures['power_mw']:.3f} mW ({percent(difference, 2)} %, limit {percent(TOLERANCE, 1)} %)")

    out = []
    title = f"Power breakdown of {os.path.basename(run)}"
    out.append(heading(title, "="))
    out.append(f"Test ``{test.split('=')[-1]}``, mode ``{mode}``, corner ``{corner}``, from the run's instance "
               f"power table, activity and netlist (``{os.path.relpath(netlist_path, run)}``).\n")

    # POWER BY KIND
    out.append(heading("Power by kind"))
    rows = []
    for label, group in kinds.items():
        for detail in sorted(group):
            count, internal, switching, leakage, total = group[detail]
            name = f"{label}, {detail}" if detail else label
            rows.append([name, f"{count:,}", mw(internal), mw(switching), mw(leakage), mw(total),
                         percent(total / totals[4])])
        if len(group) > 1:
            summed = [sum(entry[index] for entry in group.values()) for index in range(5)]
            rows.append([f"{label}, all", f"{summed[0]:,}"] + [mw(value) for value in summed[1:]]
                        + [percent(summed[4] / totals[4])])
    rows.append(["total", f"{totals[0]:,}"] + [mw(value) for value in totals[1:]] + ["100.0"])
    rows.append(["report.json", ""] + [f"{figures[name]:.3f}" for name in FIGURES[1:4]]
                + [f"{figures['power_mw']:.3f}", ""])
    out.append(table(["Kind", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"],
                     rows))
    outputs = {name: [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
               for name, cell in cells.items()}
    logic = [instances[name][0] for name in instances if kind[name] == "logic"]
    ties = sum(1 for cell in logic if [pin["function"] for pin in outputs[cell]] in (["0"], ["1"]))
    diodes = sum(1 for cell in logic if not outputs[cell])
    out.append(f"The instances differ from report.json's ``power_mw`` by {abs(difference) * 100:.4f} % "
               f"(limit {percent(TOLERANCE, 1)} %). Logic includes {ties:,} tie cells and {diodes:,} "
               f"{'cell' if diodes == 1 else 'cells'} without an output (antenna diodes).")

    def group_total(*labels):
        return sum(entry[4] for label in labels for entry in kinds[label].values())

    rows = [["clock", mw(group_total("clock tree buffers", "clock gates")), f"{figures['clock_power_mw']:.3f}",
             "clock tree buffers and clock gates"],
            ["sequential", mw(group_total("registers")), f"{figures['sequential_power_mw']:.3f}", "registers"],
            ["combinational", mw(group_total("logic")), f"{figures['combinational_power_mw']:.3f}", "logic"],
            ["macro", mw(group_total("SRAM macros")), f"{figures['macro_power_mw']:.3f}", "SRAM macros"]]
    out.append("The run's own groups, for comparison:\n\n")
    out.append(table(["Group", "Here (mW)", "report.json (mW)", "Kinds here"], rows))

    # REGISTERS AND GATES BY UNIT
    registers = {name for name in instances if kind.get(name) == "registers"}
    if not registers:
        raise Failure(f"{netlist_path}: no registers")
    flops = {name for name in registers if "ff" in cells[instances[name][0]]["kind"]}
    gates = {name for name in instances if kind.get(name) == "clock gates"}
    clock_pins = {}
    for (name, pin), sink in sinks.items():
        if name in registers:
            clock_pins[name] = sink
    unclocked = sorted(registers - set(clock_pins))
    gated = {name for name, sink in clock_pins.items() if sink["gate"]}

    units = collections.defaultdict(lambda: {"cells": 0, "power": 0.0, "flops": 0, "gated": 0, "register": 0.0,
                                             "members": set()})
    for name in instances:
        unit = units[unit_of(name)]
        unit["cells"] += 1
        unit["power"] += power[name][4]
        if unit_of(name).endswith("[*]"):
            unit["members"].add(int(re.match(r"\w+\[(\d+)\]", name).group(1)))
        if name in registers:
            unit["register"] += power[name][4]
        if name in flops:
            unit["flops"] += 1
            if name in gated:
                unit["gated"] += 1
    order = sorted((unit for unit in units if unit != "top level"), key=lambda unit: -units[unit]["power"])
    if "top level" in units:
        order.append("top level")

    out.append(heading("Power by unit"))
    rows = []
    for unit in order:
        entry = units[unit]
        per_flop = f"{entry['register'] / entry['flops'] * 1e6:.2f}" if entry["flops"] else ""
        rows.append([unit_label(unit, entry["members"]), f"{entry['cells']:,}", f"{entry['flops']:,}",
                     f"{entry['gated']:,}", mw(entry["register"]), per_flop, mw(entry["power"])])
    rows.append(["total", f"{sum(units[unit]['cells'] for unit in order):,}", f"{len(flops):,}",
                 f"{len(flops & gated):,}", mw(sum(power[name][4] for name in registers)),
                 f"{sum(power[name][4] for name in registers) / len(flops) * 1e6:.2f}" if flops else "",
                 mw(sum(power[name][4] for name in instances))])
    out.append(table(["Unit", "Cells", "Flops", "Gated flops", "Registers (mW)", "uW per flop", "Unit (mW)"], rows))
    latches = sorted(registers - flops)
    named = ", ".join(latches[:4]) + (", ..." if len(latches) > 4 else "")
    note = (f"The register power includes the {len(latches)} latches ({named}), which the flop "
            f"counts leave out. Top level holds the clock tree, the buffers of the flow and the glue logic.\n"
            if latches else "Top level holds the clock tree, the buffers of the flow and the glue logic.\n")
    out.append(note)

    # CLOCK GATING
    out.append(heading("Clock gating"))
    gated_power = sum(power[name][4] for name in registers & gated)
    register_power = sum(power[name][4] for name in registers)
    rows = [["behind a clock gate", f"{len(registers & gated):,}", percent(len(registers & gated) / len(registers)),
             mw(gated_power), percent(gated_power / register_power)],
            ["clocked directly", f"{len(registers - gated):,}", percent(len(registers - gated) / len(registers)),
             mw(register_power - gated_power), percent(1 - gated_power / register_power)],
            ["all registers", f"{len(registers):,}", "100.0", mw(register_power), "100.0"]]
    out.append(table(["Registers", "Count", "Share (%)", "Power (mW)", "Power share (%)"], rows))

    behind_gate = collections.defaultdict(list)
    for name, sink in clock_pins.items():
        behind_gate[sink["gate"]].append(name)
    duty = {}
    mismatch = (0.0, None)
    test_enable = (0.0, None)
    for name in sorted(gates):
        cell = cells[instances[name][0]]
        connections = instances[name][1]
        role = {}
        for pin, info in cell["pins"].items():
            for marked in info["roles"]:
                role[marked] = pin
        if not {"enable_pin", "clock_pin", "out_pin"} <= set(role):
            raise Failure(f"{cell['library']}: {instances[name][0]} does not mark its enable, clock and output pins")
        enable = pin_activity(activity, name, role["enable_pin"], activity_path)[1]
        clock_toggles = pin_activity(activity, name, role["clock_pin"], activity_path)[0]
        gated_toggles = pin_activity(activity, name, role["out_pin"], activity_path)[0]
        if connections.get(role.get("test_pin")):
            scan = pin_activity(activity, name, role["test_pin"], activity_path)[1]
            if scan >= test_enable[0]:
                test_enable = (scan, name)
        if clock_toggles <= 0:
            raise Failure(f"{activity_path}: the clock of gate {name} never toggles")
        passed = gated_toggles / clock_toggles
        if abs(passed - enable) >= mismatch[0]:
            mismatch = (abs(passed - enable), name)
        duty[name] = (enable, passed, behind_gate[name])

    rows = []
    low = 0.0
    for high in DUTY_BANDS:
        members = [name for name, (enable, passed, behind) in duty.items()
                   if (low <= enable < high) or (high == 1.0 and enable == 1.0)]
        behind = [sink for name in members for sink in duty[name][2]]
        rows.append([band_label(low, high), f"{len(members):,}", f"{len(behind):,}",
                     mw(sum(power[name][4] for name in behind)), mw(sum(power[name][4] for name in members))])
        low = high
    out.append("Enable duty of each gate on the workload, from the static probability of its ``GATE`` input:\n\n")
    out.append(table(["Enable duty", "Gates", "Registers behind", "Their power (mW)", "Gate power (mW)"], rows))

    by_unit = collections.defaultdict(list)
    for name, entry in duty.items():
        by_unit[unit_of(name)].append(entry)
    rows = []
    for unit in [unit for unit in order if unit in by_unit]:
        entries = by_unit[unit]
        enables = [entry[0] for entry in entries]
        behind = sum(len(entry[2]) for entry in entries)
        weighted = sum(entry[0] * len(entry[2]) for entry in entries) / behind if behind else 0.0
        rows.append([unit_label(unit, units[unit]["members"]), f"{len(entries):,}", f"{behind:,}",
                     percent(min(enables), 2), percent(sum(enables) / len(enables), 2), percent(max(enables), 2),
                     percent(weighted, 2)])
    if rows:
        out.append(table(["Unit", "Gates", "Registers behind", "Min duty (%)", "Mean duty (%)", "Max duty (%)",
                          "Weighted by registers (%)"], rows))
    if duty:
        enable, passed = duty[mismatch[1]][:2]
        out.append(f"The gated clocks confirm the duty. The largest difference is at {mismatch[1]}, whose "
                   f"``GCLK`` toggles in {percent(passed, 3)} % of the clock's toggles while its ``GATE`` is high "
                   f"{percent(enable, 3)} % of the time. The test enable ``SCE`` is high at most "
                   f"{percent(test_enable[0], 3)} % of the time. Gates with no register behind them: "
                   f"{sum(1 for entry in duty.values() if not entry[2])}.")

    # SRAM MACROS
    out.append(heading("SRAM macros"))
    macros = sorted(name for name in instances if kind.get(name) == "SRAM macros")
    sides = sorted({re.fullmatch(r"([A-Z])_MEN", pin).group(1) for name in macros
                    for pin in cells[instances[name][0]]["pins"] if re.fullmatch(r"[A-Z]_MEN", pin)})
    rows = []
    for name in macros:
        cell_name = instances[name][0]
        row = [name, cell_name]
        for side in sides:
            if f"{side}_MEN" in cells[cell_name]["pins"]:
                row.append(percent(pin_activity(activity, name, f"{side}_MEN", activity_path)[1], 2))
                row.append(percent(pin_activity(activity, name, f"{side}_WEN", activity_path)[1], 2))
            else:
                row += ["", ""]
        row += [mw(value) for value in power[name][1:]]
        rows.append(row)
    if macros:
        header = ["Macro", "Cell"]
        for side in sides:
            header += [f"{side}_MEN (%)", f"{side}_WEN (%)"]
        out.append(table(header + ["Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"], rows))
        out.append("Each duty is the share of cycles in which the pin is high, from its static probability. A write "
                   "needs both ``MEN`` and ``WEN``, so the ``WEN`` duty bounds the write duty from above.")
    else:
        out.append("The netlist holds no SRAM macro.")

    # CLOCK TREE
    out.append(heading("Clock tree"))
    sink_counts = collections.Counter(sink["net"] for sink in sinks.values())
    rows = []
    for clock, period, timed in clocks:
        members = [name for name, info in tree.items() if info["clock"] == clock]
        buffers = [name for name in members if kind[name] == "clock tree buffers"]
        clock_gates = [name for name in members if kind[name] == "clock gates"]
        clock_sinks = [key for key, info in sinks.items() if info["clock"] == clock]
        leaves = [name for name in buffers if sink_counts[tree[name]["output"]]]
        per_leaf = [sink_counts[tree[name]["output"]] for name in leaves]
        tree_power = sum(power[name][4] for name in members)
        macro_pins = sum(1 for name, pin in clock_sinks if kind[name] == "SRAM macros")
        rows.append([clock, f"{period:.3f}", f"{len(buffers):,}", f"{len(clock_gates):,}",
                     f"{max((tree[name]['level'] for name in members), default=0)}",
                     f"{len(clock_sinks) - macro_pins:,}", f"{macro_pins}", f"{len(leaves):,}",
                     f"{sum(per_leaf) / len(per_leaf):.1f}" if per_leaf else "", f"{max(per_leaf, default=0)}",
                     mw(tree_power)])
    all_power = sum(power[name][4] for name in tree)
    rows.append(["all", "", f"{sum(1 for name in tree if kind[name] == 'clock tree buffers'):,}",
                 f"{sum(1 for name in tree if kind[name] == 'clock gates'):,}", "", f"{len(clock_pins):,}",
                 f"{sum(1 for name, pin in sinks if kind[name] == 'SRAM macros')}", "", "", "", mw(all_power)])
    out.append(table(["Clock", "Period (ns)", "Buffers", "Gates", "Levels", "Register sinks", "Macro pins",
                      "Leaf buffers", "Sinks per leaf", "Most sinks", "Tree power (mW)"], rows))
    untraced = [name for name in gates if name not in tree]
    timed = ", ".join(f"{count:,} on {clock}" for clock, period, count in clocks)
    drivers = {info["output"]: name for name, info in tree.items()}
    on_gates = sum(1 for sink in sinks.values() if kind.get(drivers.get(sink["net"])) == "clock gates")
    on_ports = sum(1 for sink in sinks.values() if sink["net"] not in drivers)
    out.append(f"A leaf buffer drives at least one register or macro clock pin. Sinks on a gate output: {on_gates}, "
               f"on a clock port: {on_ports}. The tree power is that of its buffers and gates "
               f"({mw(sum(power[name][1] for name in tree))} mW internal, {mw(sum(power[name][2] for name in tree))} "
               f"mW switching, {mw(sum(power[name][3] for name in tree))} mW leakage), without the clock pins of the "
               f"sinks. The trace reaches as many registers and macros on each clock as the run's timer counts "
               f"({timed}). Registers reached from no clock port: "
               f"{len(unclocked)}. Clock gates off the tree: {len(untraced)}. Other loads on clock nets: "
               f"{len(other)}.")

    types = sorted({info["cell"] for info in tree.values()},
                   key=lambda cell: (cell.rsplit("_", 1)[0], int(cell.rsplit("_", 1)[1]) if cell[-1].isdigit() else 0))
    rows = []
    for clock, period, timed in clocks:
        levels = collections.defaultdict(collections.Counter)
        for info in tree.values():
            if info["clock"] == clock:
                levels[info["level"]][info["cell"]] += 1
        for level in sorted(levels):
            rows.append([clock, str(level)] + [f"{levels[level][cell]:,}" if levels[level][cell] else ""
                                               for cell in types] + [f"{sum(levels[level].values()):,}"])
    out.append("Cells by level from the clock port (level 1 is driven by the port):\n\n")
    out.append(table(["Clock", "Level"] + [cell.replace("sg13g2_", "") for cell in types] + ["All"], rows))

    if other:
        rows = [[clock, name, pin, instances[name][0]] for clock, name, pin in sorted(other)[:20]]
        out.append("Other loads on clock nets:\n\n")
        out.append(table(["Clock", "Instance", "Pin", "Cell"], rows))

    text = "\n\n".join(block.strip("\n") for block in out) + "\n"
    if args.out:
        with open(args.out, "w") as target:
            target.write(text)
    else:
        sys.stdout.write(text)
    print(f"PASS power breakdown: {mw(totals[4])} mW in {len(instances):,} instances, {abs(difference) * 100:.4f} % "
          f"off report.json, {time.time() - start:.1f} s", file=sys.stderr if not args.out else sys.stdout)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL power breakdown: {failure}")
        sys.exit(1)
    except OSError as error:
        print(f"FAIL power breakdown: {error.filename or ''}: {error.strerror}")
        sys.exit(1)
