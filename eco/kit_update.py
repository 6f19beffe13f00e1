#!/usr/bin/env python3
import argparse
import os
import re
import sys

# UPDATE
WITHDRAWN = ["sg13g2_dlygate*", "sg13g2_xor2_*", "sg13g2_xnor2_*",
             "sg13g2_and4_*", "sg13g2_nand4_*", "sg13g2_nor4_*"]
CAP_FACTOR = {"Metal1": 1.15, "Metal2": 1.15, "Metal3": 1.15, "Metal4": 1.15, "Metal5": 1.15,
              "TopMetal1": 1.08, "TopMetal2": 1.08}
RCX_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
# The estimates of set_wire_rc average the routing layers, all of them Metal1 to Metal5.
WIRE_RC_FACTOR = 1.15

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")


def withdrawn(cell):
    return any(re.fullmatch(pattern.replace("*", ".*"), cell) for pattern in WITHDRAWN)


def number(value):
    return "%.6g" % value


# TECHNOLOGY LEF
def scale_lef(text, changes):
    out = []
    layer = None
    for line in text.splitlines(keepends=True):
        found = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if found:
            layer = found.group(1)
        elif re.match(r"\s*END\s+" + re.escape(layer or "-") + r"\s*$", line):
            layer = None
        factor = CAP_FACTOR.get(layer)
        cap = re.match(r"(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;.*)", line, re.S)
        if factor and cap:
            before = float(cap.group(2))
            after = before * factor
            kind = "edge" if "EDGE" in cap.group(1) else "area"
            changes.append(("lef", layer, kind, before, after))
            line = cap.group(1) + number(after) + cap.group(3)
        out.append(line)
    return "".join(out)


# EXTRACTION RULES
# A table line holds distance, coupling, fringe and resistance: the two
# capacitances scale with the layer that the table is for.
def scale_rules(text, changes):
    out = []
    layer = None
    section = None
    sums = {}
    for line in text.splitlines(keepends=True):
        header = re.match(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b", line)
        if header:
            layer = RCX_LAYERS[int(header.group(1)) - 1]
            section = header.group(2)
        elif line.startswith("DensityModel"):
            layer = section = None
        fields = line.split()
        if layer and section != "RESOVER" and len(fields) == 4 and re.match(r"[0-9.]", fields[0]):
            factor = CAP_FACTOR[layer]
            coupling, fringe = float(fields[1]), float(fields[2])
            before, after = sums.get(layer, (0.0, 0.0))
            sums[layer] = (before + coupling + fringe, after + (coupling + fringe) * factor)
            line = " ".join([fields[0], number(coupling * factor), number(fringe * factor), fields[3]]) + "\n"
        out.append(line)
    for layer in RCX_LAYERS:
        if layer in sums:
            changes.append(("rcx", layer, "sum", *sums[layer]))
    return "".join(out)


# LAYER RC
def scale_set_rc(text, changes):
    out = []
    for line in text.splitlines(keepends=True):
        layer = re.search(r"-layer\s+(\S+)", line)
        wire = re.search(r"set_wire_rc\s+(-\S+)", line)
        factor = CAP_FACTOR.get(layer.group(1)) if layer else (WIRE_RC_FACTOR if wire else None)
        cap = re.search(r"(-capacitance\s+)(\S+)", line)
        if factor and cap:
            before = float(cap.group(2))
            after = before * factor
            changes.append(("setRC", layer.group(1) if layer else "wire " + wire.group(1), "cap", before, after))
            line = line[:cap.start(2)] + number(after) + line[cap.end(2):]
        out.append(line)
    return "".join(out)


# LIBERTY
# A withdrawn cell's group is cut out, braces counted from its header.
def remove_cells(text, removed):
    out = []
    position = 0
    for header in re.finditer(r"^[ \t]*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text, re.M):
        if header.start() < position or not withdrawn(header.group(1)):
            continue
        depth = 0
        end = header.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        out.append(text[position:header.start()])
        position = end + 1
        if position < len(text) and text[position] == "\n":
            position += 1
        removed.add(header.group(1))
    out.append(text[position:])
    return "".join(out)


def sources():
    files = {"sg13g2_tech.lef": os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"),
             "IHP_rcx_patterns.rules": os.path.join(PLATFORM, "IHP_rcx_patterns.rules"),
             "setRC.tcl": os.path.join(PLATFORM, "setRC.tcl")}
    for corner in CORNERS:
        name = "sg13g2_stdcell_%s.lib" % corner
        files[name] = os.path.join(PLATFORM, "lib", name)
    return files


def read(path):
    with open(path) as handle:
        return handle.read()


def build(kit):
    os.makedirs(kit, exist_ok=True)
    changes = []
    removed = set()
    for name, path in sources().items():
        text = read(path)
        if name.endswith(".lef"):
            text = scale_lef(text, changes)
        elif name.endswith(".rules"):
            text = scale_rules(text, changes)
        elif name == "setRC.tcl":
            text = scale_set_rc(text, changes)
        else:
            text = remove_cells(text, removed)
        with open(os.path.join(kit, name), "w") as handle:
            handle.write(text)

    # The frozen database carries the old technology, so the ECO session sets
    # these values on it before any estimate.
    with open(os.path.join(kit, "layer_caps.tcl"), "w") as handle:
        for kind, layer, what, _, after in changes:
            if kind == "lef":
                setter = "setEdgeCapacitance" if what == "edge" else "setCapacitance"
                handle.write("[[ord::get_db_tech] findLayer %s] %s %s\n" % (layer, setter, number(after)))

    for kind, layer, what, before, after in changes:
        print("%-6s %-14s %-5s %12.5g -> %12.5g  x%.3f" % (kind, layer, what, before, after, after / before))
    print("withdrawn from %d Liberty files: %s" % (len(CORNERS), " ".join(sorted(removed))))


# CHECK
# Every value of the copy must be the installed one times its layer's factor,
# and no withdrawn cell may be left in any Liberty file.
def check(kit):
    faults = []
    installed = sources()
    expected = []
    scale_lef(read(installed["sg13g2_tech.lef"]), expected)
    scale_rules(read(installed["IHP_rcx_patterns.rules"]), expected)
    scale_set_rc(read(installed["setRC.tcl"]), expected)
    got = []
    for name, scale in (("sg13g2_tech.lef", scale_lef), ("IHP_rcx_patterns.rules", scale_rules),
                        ("setRC.tcl", scale_set_rc)):
        path = os.path.join(kit, name)
        if not os.path.exists(path):
            faults.append("missing " + path)
            continue
        scale(read(path), got)
    copy = {(kind, layer, what): before for kind, layer, what, before, _ in got}
    for kind, layer, what, _, after in expected:
        value = copy.get((kind, layer, what))
        if value is None or abs(value - after) > 1e-4 * abs(after):
            faults.append("%s %s %s is %s, not %s" % (kind, layer, what, value, number(after)))
    for corner in CORNERS:
        path = os.path.join(kit, "sg13g2_stdcell_%s.lib" % corner)
        if not os.path.exists(path):
            faults.append("missing " + path)
            continue
        left = [cell for cell in re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", read(path), re.M) if withdrawn(cell)]
        if left:
            faults.append("%s still has %s" % (os.path.basename(path), " ".join(left)))
    for fault in faults:
        print("FAIL " + fault)
    print("kit check: %d faults" % len(faults))
    return not faults


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("kit")
    parser.add_argument("--check", action="store_true")
    options = parser.parse_args()
    if options.check:
        sys.exit(0 if check(options.kit) else 1)
    build(options.kit)
