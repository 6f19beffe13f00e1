#!/usr/bin/env python3
"""Maps the substitutions of find_patch.py onto the nearest free spare cells of a routed DEF."""

import argparse
import fnmatch
import json
import re
import sys

# Spare kinds as the spare groups name them
KINDS = {"and2": "sg13g2_and2_2", "or2": "sg13g2_or2_2", "nand2": "sg13g2_nand2_2", "nor2": "sg13g2_nor2_2",
         "inv": "sg13g2_inv_2", "buf": "sg13g2_buf_4"}


def read_components(path):
    places = {}
    masters = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1)
                    masters[name] = match.group(2)
                    places[name] = (int(match.group(3)), int(match.group(4)))
    return places, masters


def read_driven_nets(path, wanted):
    """For each DRIVER/PIN, its net's name and the other pins on it, from the DEF's NETS."""
    found = {}
    with open(path) as handle:
        inside = False
        statement = ""
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.lstrip().startswith("- "):
                statement = line
            elif statement:
                statement += line
            if statement and ("+" in line or line.rstrip().endswith(";")):
                head = statement.split("+", 1)[0]
                name = head.split()[1]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                for pin in pins:
                    key = (pin[0].replace("\\", "").split("$")[0], pin[1])
                    if key in wanted:
                        found[key] = (name, [p for p in pins if p != pin and p[0] != "PIN"])
                statement = ""
    missing = [w for w in wanted if w not in found]
    if missing:
        sys.exit("no net driven by " + ", ".join("/".join(m) for m in missing))
    return found


# um that a way round a macro is taken to add to the straight distance: to a gate's loads or the driver of
# its source, and to the driver of its reading flag, whose path has time to spare
MACRO_DETOUR = 500.0
MACRO_DETOUR_ANCHOR = 100.0


def read_net_drivers(path, lef_files, names):
    """For each net named (DEF spelling without escapes), the instance that drives it."""
    outputs = set()
    for lef in lef_files:
        macro = pin = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"] and macro and pin:
                outputs.add((macro, pin))
    masters = read_components(path)[1]
    found = {}
    with open(path) as handle:
        inside = False
        statement = ""
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.lstrip().startswith("- "):
                statement = line
            elif statement:
                statement += line
            if statement and ("+" in line or line.rstrip().endswith(";")):
                head = statement.split("+", 1)[0]
                name = head.split()[1].replace("\\", "")
                if name in names:
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        if (masters.get(instance), pin) in outputs:
                            found[name] = instance
                statement = ""
    missing = sorted(names - set(found))
    if missing:
        sys.exit("no driver found for " + ", ".join(missing))
    return found


class Coverage:
    """Distances from row sites, sampled along each row, to the nearest spare left of each kind."""

    def __init__(self, def_file, lef_files, places, masters, spares, step_um, dbu):
        import numpy
        self.numpy = numpy
        sizes = {}
        for lef in lef_files:
            macro = None
            for line in open(lef):
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]) * dbu, float(words[3]) * dbu)
        rows = []
        blockages = []
        with open(def_file) as handle:
            section = None
            for line in handle:
                if line.startswith("ROW "):
                    words = line.split()
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    rows.append((x, y, x + count * step))
                elif line.startswith("BLOCKAGES"):
                    section = "blockages"
                elif line.startswith("END BLOCKAGES"):
                    section = None
                elif section == "blockages" and "PLACEMENT" in line and "SOFT" not in line:
                    numbers = [int(n) for n in re.findall(r"-?\d+", line.split("RECT", 1)[1])]
                    blockages.append(numbers[:4])
                elif line.startswith(("NETS", "SPECIALNETS")):
                    break
        row_height = sizes.get("sg13g2_inv_1", (0, 3780))[1]
        step = int(step_um * dbu)
        points = []
        for x0, y, x1 in rows:
            centre_y = y + row_height / 2
            for x in range(x0, x1, step):
                if not any(bx0 <= x <= bx1 and by0 <= centre_y <= by1 for bx0, by0, bx1, by1 in blockages):
                    points.append((x, centre_y))
        self.points = numpy.array(points, dtype=numpy.float64)
        self.centres = {}
        self.distances = {}
        self.names = {}
        for kind, names in spares.items():
            centres = []
            for name in names:
                width, height = sizes[masters[name]]
                centres.append((places[name][0] + width / 2, places[name][1] + height / 2))
            centres = numpy.array(centres)
            self.names[kind] = list(names)
            self.distances[kind] = (numpy.abs(self.points[:, None, 0] - centres[None, :, 0])
                                    + numpy.abs(self.points[:, None, 1] - centres[None, :, 1])).astype(numpy.float32)
        self.left = {kind: numpy.ones(len(names), dtype=bool) for kind, names in self.names.items()}
        self.dbu = dbu

    def farthest(self, kind, without=None):
        left = self.left[kind].copy()
        if without is not None:
            left[self.names[kind].index(without)] = False
        if not left.any():
            return float("inf")
        return float(self.distances[kind][:, left].min(axis=1).max()) / self.dbu

    def remove(self, kind, name):
        self.left[kind][self.names[kind].index(name)] = False


def def_name(name):
    """A netlist name as the DEF and the database spell it: an escaped name keeps its brackets escaped."""
    if name and name.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", name[1:])
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--found", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-distance", type=float, default=150.0, help="um from a spare to its loads' centre")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the spares' sizes")
    parser.add_argument("--reach", type=float, default=150.0,
                        help="um from any site to a spare of each kind left, 0 for no bound")
    parser.add_argument("--sample-step", type=float, default=5.0)
    parser.add_argument("--first", action="append", default=[],
                        help="net whose gates take their spares before all others")
    parser.add_argument("--near-weak-driver", action="store_true",
                        help="a gate that reads the net of a single-strength cell stands beside that cell")
    parser.add_argument("--gate-um", type=float, default=60.0,
                        help="um of distance that one more gate in an option is worth")
    parser.add_argument("--merge-spread", type=float, default=150.0,
                        help="um, the widest spread of loads that substitutions of one function share a gate over")
    parser.add_argument("--avoid", action="append", default=[], help="spare whose pins the router cannot reach")
    parser.add_argument("--avoid-net", action="append", default=[], help="net that no patch gate may read")
    parser.add_argument("--buffer", action="append", default=[],
                        help="DRIVER/PIN whose net gets a spare buffer next to the driver, for setup")
    parser.add_argument("--macro-lef", action="append", default=[],
                        help="LEF of a macro; with it, a spare whose straight way to what it joins crosses a macro "
                             "counts as that much farther")
    parser.add_argument("--split", action="append", default=[],
                        help="net that the patch gates read through one spare buffer beside its driver, so that "
                             "the net keeps its own load")
    args = parser.parse_args()

    found = json.load(open(args.found))
    places, masters = read_components(args.def_file)
    spares = {}
    for name, master in masters.items():
        match = re.match(r"spare_g\d+_\d+_(\w+?)_\d+$", name)
        if match:
            spares.setdefault(match.group(1), []).append(name)
    used = set(args.avoid)
    coverage = Coverage(args.def_file, args.lef, places, masters, spares, args.sample_step, args.dbu)

    def place_of(instance):
        key = def_name(instance)
        if key not in places:
            sys.exit("no placed instance " + instance)
        return places[key]

    def nearest(kind, centre, taken, ends=()):
        """The nearest free spare whose use leaves every site within reach of another of its kind, a macro
        between it and one of the ends counting as that end's um more."""
        free = [s for s in spares.get(kind, []) if s not in used and s not in taken]
        free.sort(key=lambda s: abs(places[s][0] - centre[0]) + abs(places[s][1] - centre[1])
                  + args.dbu * detour(s, ends))
        for spare in free:
            distance = (abs(places[spare][0] - centre[0]) + abs(places[spare][1] - centre[1])) / args.dbu
            if distance > args.max_distance:
                continue
            for other in taken:
                if other in spares[kind]:
                    coverage.remove(kind, other)
            if args.reach <= 0:
                return spare, distance
            farthest = coverage.farthest(kind, spare)
            for other in taken:
                if other in spares[kind]:
                    coverage.left[kind][coverage.names[kind].index(other)] = True
            if farthest <= args.reach:
                return spare, distance
        return None, None

    def variants(option):
        """An inverter can also be a NAND2 or NOR2 with both inputs on its one input net."""
        result = [[]]
        for kind, inputs, net in option:
            forms = [(kind, inputs, net)]
            if kind == "inv":
                forms += [("nand2", inputs * 2, net), ("nor2", inputs * 2, net)]
            result = [done + [form] for done in result for form in forms]
        return result

    def realise(options, centre, ends=()):
        """The option with the fewest gates whose spares all lie within reach, nearest first."""
        ranked = []
        avoided = {name.replace("\\", "") for name in args.avoid_net}
        for option in [v for option in options for v in variants(option)]:
            if any(fnmatch.fnmatchcase((net or "").lstrip("\\").replace("\\", ""), pattern)
                   for _, inputs, _ in option for net in inputs for pattern in avoided):
                continue
            taken = []
            distances = []
            for kind, _, _ in option:
                spare, distance = nearest(kind, centre, taken, ends)
                if spare is None:
                    break
                taken.append(spare)
                distances.append(distance)
            else:
                if max(distances) <= args.max_distance:
                    ranked.append((len(option), max(distances), option, taken, distances))
        if not ranked:
            sys.exit("no spares within %.0f um of %s" % (args.max_distance, centre))
        # A spare far from its loads costs more than one more gate beside them.
        ranked.sort(key=lambda r: (r[1] + args.gate_um * (r[0] - 1) + sum(detour(spare, ends) for spare in r[3]), r[0]))
        _, _, option, taken, distances = ranked[0]
        used.update(taken)
        for (kind, _, _), spare in zip(option, taken):
            coverage.remove(kind, spare)
        return list(zip(option, taken, distances))

    # MACROS
    # A wire between a spare and a cell that it joins goes round a macro that lies between them, so such a
    # spare is far however near it looks.
    macro_sizes = {}
    for lef in args.macro_lef:
        macro = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                macro_sizes[macro] = (float(words[1]) * args.dbu, float(words[3]) * args.dbu)
    macro_boxes = [(places[name][0], places[name][1], places[name][0] + macro_sizes[master][0],
                    places[name][1] + macro_sizes[master][1])
                   for name, master in masters.items() if master in macro_sizes]
    if args.macro_lef and not macro_boxes:
        sys.exit("no placed macro of the given LEFs")

    def crosses_macro(first, second):
        x1, x2 = sorted((first[0], second[0]))
        y1, y2 = sorted((first[1], second[1]))
        return any(x1 < bx2 and bx1 < x2 and y1 < by2 and by1 < y2 for bx1, by1, bx2, by2 in macro_boxes)

    def detour(spare, ends):
        """um counted for the ends (place, um) that the spare reaches only round a macro."""
        return sum(weight for end, weight in ends if crosses_macro(places[spare], end))

    # The drivers of the reading flags and their inverted copies that the patch gates read
    anchor_drivers = {}
    if macro_boxes:
        wanted = {str(gate.get(key) or "").lstrip("\\").replace("\\", "") for lane in found["lanes"]
                  for gate in lane["gates"] for key in ("anchor_net", "anchor_inverse")} - {""}
        anchor_drivers = read_net_drivers(args.def_file, args.lef, wanted)

    # SPLIT NETS
    # Each listed net gets one copy, a spare buffer (or inverter pair) beside its driver, which every patch
    # gate that would read the net reads instead.
    split = {name.replace("\\", "") for name in args.split}
    split_drivers = read_net_drivers(args.def_file, args.lef, split) if split else {}
    copies = {}

    def copy_of(net, lane_number):
        name = str(net or "").lstrip("\\").replace("\\", "")
        if name not in split:
            return net
        if name not in copies:
            copy = "patch_copy_%d" % (len(copies) + 1)
            options = [[("buf", [net], copy)], [("inv", [net], copy + "_n"), ("inv", [copy + "_n"], copy)]]
            driver = places[split_drivers[name]]
            for (kind, inputs, out), spare, distance in realise(options, driver, [(driver, MACRO_DETOUR)]):
                edits.append({"spare": spare, "master": masters[spare], "kind": kind,
                              "inputs": dict(zip(("A", "B"), inputs)), "output": out, "loads": [],
                              "distance_um": distance, "lane": lane_number})
            copies[name] = copy
        return copies[name]

    # SETUP REPAIR
    # A weak driver of a long net on the path to a patch input gets a spare buffer beside it, which then
    # drives every load of the net.
    edits = []
    if args.buffer:
        # A register is named without its cell suffix, the part from the $ on.
        wanted = {tuple(item.replace("\\", "").rsplit("/", 1)): None for item in args.buffer}
        nets = read_driven_nets(args.def_file, wanted)
        places_by_prefix = {name.replace("\\", "").split("$")[0]: place for name, place in places.items()}
        for (driver, pin), (net, loads) in nets.items():
            output = "patch_buffer_%d" % (len({e["buffer"] for e in edits if e.get("buffer")}) + 1)
            options = [[("buf", [net], output)], [("inv", [net], output + "_n"), ("inv", [output + "_n"], output)]]
            chosen = realise(options, places_by_prefix[driver])
            for (kind, inputs, net_out), spare, distance in chosen:
                edits.append({"spare": spare, "master": masters[spare], "kind": kind,
                              "inputs": dict(zip(("A", "B"), inputs)), "output": net_out, "loads": [[i, p, net] for i, p in loads] if net_out == output else [],
                              "distance_um": distance, "lane": 0, "buffer": "%s/%s" % (driver, pin)})

    # Substitutions of one function share a gate.
    for lane in found["lanes"]:
        merged = {}
        for gate in lane["gates"]:
            gate["loads"] = [[instance, pin, gate["input"]] for instance, pin in gate["loads"]]
            if gate["function"] in merged:
                points = [place_of(load[0]) for load in merged[gate["function"]]["loads"] + gate["loads"]]
                spread = (max(x for x, _ in points) - min(x for x, _ in points)
                          + max(y for _, y in points) - min(y for _, y in points)) / args.dbu
                if spread > args.merge_spread:
                    merged[gate["function"] + gate["net"]] = dict(gate, merged=[])
                    continue
                merged[gate["function"]]["loads"] += gate["loads"]
                merged[gate["function"]]["merged"].append(gate["net"])
            else:
                merged[gate["function"]] = dict(gate, merged=[])
        lane["gates"] = list(merged.values())
        # Gates that read a register's net take their spares first, then those that read a net of a
        # single-strength cell: such a net has a weak driver, so its new branch must stay short.
        lane["gates"].sort(key=lambda gate: (gate["input"].lstrip("\\") not in args.first,
                                             gate.get("input_instance") is not None,
                                             not str(gate.get("input_driver", "")).endswith("_1")))

    # The anchor is a late multiplexer output with one light load, so the lane's patch gates take it
    # through a buffer next to its driver.
    for lane in found["lanes"]:
        driver = lane.get("anchor_driver")
        if driver is not None:
            buffered = "patch_%d_anchor" % lane["lane"]
            options = [[("buf", [lane["anchor"]], buffered)],
                       [("inv", [lane["anchor"]], buffered + "_n"), ("inv", [buffered + "_n"], buffered)]]
            for (kind, inputs, net), spare, distance in realise(options, place_of(driver)):
                edits.append({"spare": spare, "master": masters[spare], "kind": kind,
                              "inputs": dict(zip(("A", "B"), inputs)), "output": net, "loads": [],
                              "distance_um": distance, "lane": lane["lane"]})
            for gate in lane["gates"]:
                gate["anchor_net"] = buffered
        for gate in lane["gates"]:
            loads = [place_of(instance) for instance, _, _ in gate["loads"]]
            centre = (sum(x for x, _ in loads) / len(loads), sum(y for _, y in loads) / len(loads))
            # What the gate joins: its loads and the driver of its source, and the drivers of its reading
            # flags, whose paths have time for a way round
            ends = [(load, MACRO_DETOUR) for load in loads]
            if gate.get("input_instance"):
                ends.append((place_of(gate["input_instance"]), MACRO_DETOUR))
            for key in ("anchor_net", "anchor_inverse"):
                driver = anchor_drivers.get(str(gate.get(key) or "").lstrip("\\").replace("\\", ""))
                if driver is not None:
                    ends.append((places[driver], MACRO_DETOUR_ANCHOR))
            # Halfway to the driver of the net that the gate reads, which is often a weak cell whose
            # other loads must not slow down
            if gate.get("input_instance"):
                driver = place_of(gate["input_instance"])
                centre = ((centre[0] + driver[0]) / 2, (centre[1] + driver[1]) / 2)
                # With --near-weak-driver, a single-strength driver gets the gate beside it, so that its
                # own loads see a short branch, and the spare drives the long wire.
                if args.near_weak_driver and str(gate.get("input_driver", "")).endswith("_1"):
                    centre = driver
            source, anchor, output = gate["input"], gate["anchor_net"], gate["net"]
            inverse = gate.get("input_inverse")
            anchor_inverse = gate.get("anchor_inverse")
            source, inverse, anchor, anchor_inverse = (copy_of(net, lane["lane"])
                                                       for net in (source, inverse, anchor, anchor_inverse))
            inner = output + "_n"
            # Each option is a list of (kind, inputs, output net) from the gate's inputs to its output.
            if gate["operation"] == "and" and gate["anchor"] == "true":
                options = [[("and2", [source, anchor], output)],
                           [("nand2", [source, anchor], inner), ("inv", [inner], output)]]
                if inverse and anchor_inverse:
                    options.insert(1, [("nor2", [inverse, anchor_inverse], output)])
                if anchor_inverse:
                    options.append([("inv", [anchor_inverse], inner), ("and2", [source, inner], output)])
                    options.append([("inv", [anchor_inverse], inner), ("nand2", [source, inner], output + "_o"),
                                    ("inv", [output + "_o"], output)])
            elif gate["operation"] == "or" and gate["anchor"] == "inverted":
                if anchor_inverse:
                    options = [[("or2", [source, anchor_inverse], output)],
                               [("inv", [source], inner), ("nand2", [inner, anchor], output)],
                               [("nor2", [source, anchor_inverse], inner), ("inv", [inner], output)]]
                else:
                    options = [[("or2", [source, inner], output), ("inv", [anchor], inner)],
                               [("nor2", [source, inner], output + "_o"), ("inv", [anchor], inner),
                                ("inv", [output + "_o"], output)]]
                if inverse:
                    options.insert(0, [("nand2", [inverse, anchor], output)])
            else:
                sys.exit("no mapping for %s with a %s anchor" % (gate["operation"], gate["anchor"]))
            for (kind, inputs, net), spare, distance in realise(options, centre, ends):
                edits.append({"spare": spare, "master": masters[spare], "kind": kind,
                              "inputs": dict(zip(("A", "B"), inputs)),
                              "output": net,
                              "loads": gate["loads"] if net == output else [], "distance_um": distance,
                              "lane": lane["lane"]})
    # A buffer takes the loads of its net that no substitution moves; those move onto their patch gates.
    moved = {(instance.replace("\\", ""), pin) for edit in edits if not edit.get("buffer")
             for instance, pin, _ in edit["loads"]}
    for edit in edits:
        if edit.get("buffer"):
            edit["loads"] = [load for load in edit["loads"] if (load[0].replace("\\", ""), load[1]) not in moved]
    outputs = {edit["output"]: edit for edit in edits}
    for edit in edits:
        if not edit["loads"]:
            users = [e for e in edits if edit["output"] in e["inputs"].values()]
            edit["distance_um"] = max(abs(places[edit["spare"]][0] - places[u["spare"]][0])
                                      + abs(places[edit["spare"]][1] - places[u["spare"]][1]) for u in users) / args.dbu
    for edit in edits:
        edit["inputs"] = {pin: def_name(net) for pin, net in edit["inputs"].items()}
        edit["loads"] = [[def_name(instance), pin, def_name(source)] for instance, pin, source in edit["loads"]]
    json.dump(edits, open(args.out, "w"), indent=1)
    with open(args.out.rsplit(".", 1)[0] + ".tcl", "w") as tcl:
        tcl.write("set patch_edits {\n")
        for edit in edits:
            inputs = " ".join("{%s {%s}}" % (pin, net) for pin, net in edit["inputs"].items())
            loads = " ".join("{{%s} %s {%s}}" % tuple(load) for load in edit["loads"])
            tcl.write("  {%s {%s} {%s} {%s}}\n" % (edit["spare"], inputs, edit["output"], loads))
        tcl.write("}\n")
    with open(args.out.rsplit(".", 1)[0] + "_left.txt", "w") as left:
        left.write("%-6s %6s %5s %5s %9s\n" % ("kind", "total", "used", "left", "farthest"))
        for kind in sorted(spares):
            count = sum(1 for e in edits if e["kind"] == kind)
            left.write("%-6s %6d %5d %5d %9.1f\n" % (kind, len(spares[kind]), count, len(spares[kind]) - count,
                                                    coverage.farthest(kind)))
    for edit in edits:
        print("%-24s %-6s %-26s -> %-10s %2d loads, %5.1f um" % (edit["spare"], edit["kind"],
              " ".join(edit["inputs"].values()), edit["output"], len(edit["loads"]), edit["distance_um"]))


if __name__ == "__main__":
    main()
