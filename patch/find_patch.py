#!/usr/bin/env python3
"""Finds the one-gate substitution per lane that gives a base netlist the next states of a resynthesized one."""

import argparse
import collections
import fnmatch
import json
import re
import sys

import netsim


def clone_key(key):
    return re.sub(r"_clone\d+", "", key)


def lane_of(key):
    match = re.search(r"u_lane(\d+)\.", key)
    return int(match.group(1)) if match else 0


class Search:
    def __init__(self, base, new, base_values, new_values):
        self.base = base
        self.new = new
        self.values = base_values
        self.mask = base.mask
        self.expected = {}
        for key, net in base.ends.items():
            new_key = clone_key(key)
            if new_key in new.ends:
                self.expected[key] = new_values.get(new.ends[new_key], 0)
        self.order = {net: index for index, net in enumerate(base.order())}
        self.output_of = {}
        for net, gate in base.gates.items():
            self.output_of[gate[0]] = net
        self.ends_of_net = collections.defaultdict(list)
        for key, net in base.ends.items():
            self.ends_of_net[net].append(key)

    def changed(self, ignored):
        result = []
        for key, net in self.base.ends.items():
            if key in self.expected and not any(re.match(p, key) for p in ignored):
                if self.values.get(net, 0) != self.expected[key]:
                    result.append(key)
        return result

    def fanout_ends(self, net):
        """End points reached from a net through combinational gates."""
        seen = set()
        stack = [net]
        ends = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            ends.update(self.ends_of_net.get(current, []))
            for instance, _ in self.base.loads.get(current, []):
                output = self.output_of.get(instance)
                if output is not None:
                    stack.append(output)
        return ends

    def fanin_nets(self, nets, depth):
        found = set()
        frontier = set(nets)
        for _ in range(depth):
            following = set()
            for net in frontier:
                if net in found:
                    continue
                found.add(net)
                gate = self.base.gates.get(net)
                if gate:
                    following.update(gate[2])
            frontier = following
        return found

    def evaluate(self, net, value, moved):
        """Values after the moved load pins of net read value instead; returns the changed nets."""
        overrides = {}
        pending = []
        for instance, pin in moved:
            output = self.output_of.get(instance)
            if output is None:
                overrides[("pin", instance, pin)] = value
                continue
            pending.append(output)
        cone = set()
        stack = list(pending)
        while stack:
            current = stack.pop()
            if current in cone:
                continue
            cone.add(current)
            for instance, _ in self.base.loads.get(current, []):
                output = self.output_of.get(instance)
                if output is not None:
                    stack.append(output)
        moved_pins = {(instance, pin) for instance, pin in moved}
        values = {}
        for current in sorted(cone, key=self.order.get):
            name, cell, inputs, function, pins = self.base.gates[current]
            words = []
            for input_net, pin in zip(inputs, pins):
                if (name, pin) in moved_pins:
                    words.append(value)
                else:
                    words.append(values.get(input_net, self.values.get(input_net, 0)))
            values[current] = function(words, self.mask) & self.mask
        for key, word in overrides.items():
            values[key] = word
        return values

    def check(self, net, value, moved, changed):
        values = self.evaluate(net, value, moved)
        direct = {(instance, pin) for instance, pin in moved if self.output_of.get(instance) is None}
        touched = set()
        for current in values:
            if isinstance(current, tuple):
                continue
            touched.update(self.ends_of_net.get(current, []))
        for instance, pin in direct:
            for key in self.base.ends:
                if key == "%s/%s" % (instance, pin):
                    touched.add(key)
        fixed = set(changed) & touched
        if not fixed:
            return 0
        for key in touched:
            if key not in self.expected:
                continue
            end_net = self.base.ends[key]
            instance, pin = key.rsplit("/", 1)
            if (instance, pin) in direct:
                word = value
            else:
                word = values.get(end_net, self.values.get(end_net, 0))
            if word != self.expected[key]:
                return 0
        return len(fixed)

    def apply(self, net, value, moved, new_net, function, inputs):
        """Moves the load pins onto a new gate output and updates the values."""
        values = self.evaluate(net, value, moved)
        self.base.gates[new_net] = (new_net, "patch", inputs, function, ["A", "B"])
        self.output_of[new_net] = new_net
        for input_net in inputs:
            self.base.loads.setdefault(input_net, []).append((new_net, "A" if input_net == inputs[0] else "B"))
        moved = set(moved)
        for instance, pin in moved:
            self.base.loads[net].remove((instance, pin))
            self.base.loads.setdefault(new_net, []).append((instance, pin))
            output = self.output_of.get(instance)
            if output is None:
                key = "%s/%s" % (instance, pin)
                self.base.ends[key] = new_net
                self.ends_of_net[net].remove(key)
                self.ends_of_net[new_net].append(key)
                continue
            name, cell, nets, compiled, pins = self.base.gates[output]
            nets = [new_net if p == pin else n for n, p in zip(nets, pins)]
            self.base.gates[output] = (name, cell, nets, compiled, pins)
        for key, word in values.items():
            if not isinstance(key, tuple):
                self.values[key] = word
        self.values[new_net] = value
        self.order = {n: index for index, n in enumerate(self.base.order())}


def levels_of(base):
    """Logic depth of every gate output from the free values."""
    level = {}
    for net in base.order():
        inputs = base.gates[net][2]
        level[net] = 1 + max((level.get(n, 0) for n in inputs), default=0)
    return level


def index_of(key):
    match = re.search(r"(?:in_flight|g_ptr)\[(\d+)\]", key)
    return int(match.group(1)) if match else None


def by_index(args, search, base, by_lane, result, inverse):
    """Substitutions of one DS1 each, whose new input is that DS1's own register."""
    level = levels_of(base)
    for lane, keys in sorted(by_lane.items()):
        anchors = {}
        for net, (kind, key) in base.free.items():
            if kind != "state":
                continue
            prefix = args.index_anchor.replace("LANE", str(lane)).split("INDEX")
            name = key.rsplit("/", 1)[0].lstrip("\\")
            if kind == "state" and name.startswith(prefix[0].lstrip("\\")):
                match = re.match(re.escape(prefix[0].lstrip("\\")) + r"(\d+)" + re.escape(prefix[1]) + r"(\$|$)", name)
                if match and key.endswith("/Q"):
                    anchors[int(match.group(1))] = net
        remaining = list(keys)
        gates = []
        rounds = 0
        while remaining and rounds < 4:
            rounds += 1
            targets = set(remaining)
            best = {}
            for net in sorted(search.fanin_nets([base.ends[k] for k in remaining], args.depth)):
                loads = [load for load in base.loads.get(net, [])
                         if "%s/%s" % (load[0].lstrip("\\"), load[1]) not in args.keep_load]
                if not loads or net in base.free and base.free[net][0] == "const" or net.startswith("patch_"):
                    continue
                if any(fnmatch.fnmatchcase(net.lstrip("\\").replace("\\", ""), pattern) for pattern in args.avoid_net):
                    continue
                moved = []
                indices = set()
                for instance, pin in loads:
                    output = search.output_of.get(instance)
                    ends = search.fanout_ends(output) if output else {"%s/%s" % (instance, pin)}
                    if ends and ends <= targets:
                        moved.append((instance, pin))
                        indices.update(index_of(e) for e in ends)
                if not moved or len(indices) != 1 or None in indices:
                    continue
                index = indices.pop()
                if index not in anchors:
                    continue
                word = search.values.get(net, 0)
                anchor_word = search.values[anchors[index]]
                for polarity, other in (("true", anchor_word), ("inverted", search.mask ^ anchor_word)):
                    for operation in ("and", "or"):
                        value = word & other if operation == "and" else word | other
                        if value == word:
                            continue
                        fixed = search.check(net, value, moved, remaining)
                        if not fixed:
                            continue
                        score = (level.get(net, 0) <= args.early_level, fixed, -level.get(net, 0), -len(moved))
                        if index not in best or score > best[index][0]:
                            best[index] = (score, net, operation, polarity, value, moved)
            if not best:
                sys.exit("lane %d: no substitution fixes any of %d end points" % (lane, len(remaining)))
            for index, (score, net, operation, polarity, value, moved) in sorted(best.items()):
                current = [k for k in search.changed(args.ignore) if lane_of(k) == lane]
                value = (search.values.get(net, 0) & search.values[anchors[index]] if operation == "and" and polarity == "true"
                         else search.values.get(net, 0) & (search.mask ^ search.values[anchors[index]]) if operation == "and"
                         else search.values.get(net, 0) | search.values[anchors[index]] if polarity == "true"
                         else search.values.get(net, 0) | (search.mask ^ search.values[anchors[index]]))
                fixed = search.check(net, value, moved, current)
                if not fixed:
                    continue
                new_net = "patch_%d_%d" % (lane, len(gates) + 1)
                invert = polarity == "inverted"
                if operation == "and":
                    function = (lambda v, m, i=invert: v[0] & (v[1] ^ m if i else v[1]))
                else:
                    function = (lambda v, m, i=invert: v[0] | (v[1] ^ m if i else v[1]))
                input_inverse = inverse.get(search.mask ^ search.values[net])
                if input_inverse is not None and search.values.get(input_inverse) != search.mask ^ search.values[net]:
                    input_inverse = None
                anchor = anchors[index]
                anchor_inverse = inverse.get(search.mask ^ search.values[anchor])
                if anchor_inverse is not None and search.values.get(anchor_inverse) != search.mask ^ search.values[anchor]:
                    anchor_inverse = None
                search.apply(net, value, moved, new_net, function, [net, anchor])
                driver = base.instances.get(base.gates[net][0], ("free",))[0] if net in base.gates else "free"
                gates.append({"net": new_net, "input": net, "input_driver": driver, "operation": operation,
                              "input_instance": base.gates[net][0] if net in base.gates else None,
                              "anchor": polarity, "anchor_net": anchor, "anchor_inverse": anchor_inverse,
                              "input_inverse": input_inverse, "loads": [list(m) for m in moved],
                              "subset": "changed-only", "fixes": fixed, "index": index, "level": level.get(net, 0),
                              "function": "%016x" % (hash(value) & 0xffffffffffffffff)})
            remaining = [k for k in search.changed(args.ignore) if lane_of(k) == lane]
            print("lane %d: round %d, %d substitutions, %d end points left" % (lane, rounds, len(gates), len(remaining)))
        if remaining:
            sys.exit("lane %d: %d end points left" % (lane, len(remaining)))
        for gate in gates:
            print("lane %d: %s = %s(%s, %s%s) on %d loads, level %d, fixes %d"
                  % (lane, gate["net"], gate["operation"], gate["input"], "!" if gate["anchor"] == "inverted" else "",
                     gate["anchor_net"], len(gate["loads"]), gate["level"], gate["fixes"]))
        result["lanes"].append({"lane": lane, "changed": sorted(keys), "gates": gates, "anchor": None,
                                "anchor_driver": None})
    left = search.changed(args.ignore)
    print("after the patch: %d end points differ" % len(left))
    result["left"] = left


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--index-anchor", help="REGISTER with LANE and INDEX, the new input of the substitutions "
                        "whose end points all carry that index, as in_flight[INDEX]")
    parser.add_argument("--anchor", default="",
                        help="REGISTER/PIN whose net is the new input, LANE for the lane; the register's cell suffix may follow a $")
    parser.add_argument("--ignore", action="append", default=[], help="end points not compared (regular expression)")
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--avoid-net", action="append", default=[],
                        help="net that takes no substitution, where a reroute of it cannot pass the checks")
    parser.add_argument("--keep-load", action="append", default=[],
                        help="INSTANCE/PIN that stays on its net, where moving it leaves no room to route")
    parser.add_argument("--early-level", type=int, default=8,
                        help="logic depth up to which a substitution is preferred to one that fixes more")
    parser.add_argument("--width", type=int, default=16384)
    parser.add_argument("--depth", type=int, default=10)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = netsim.read_liberty(args.lib)
    base = netsim.Netlist(args.base, cells, width=args.width)
    new = netsim.Netlist(args.new, cells, width=args.width)
    constants = dict((c.split("=")[0], int(c.split("=")[1])) for c in args.constant)
    source = netsim.random_source(args.width, args.seed)
    search = Search(base, new, base.simulate(source, constants), new.simulate(source, constants))

    missing = sorted(set(clone_key(k) for k in base.ends) ^ set(new.ends))
    missing = [k for k in missing if not any(re.match(p, k) for p in args.ignore)
               and not k.startswith("spare_") and "scan_lockup" not in k]
    changed = search.changed(args.ignore)
    print("end points: %d base, %d resynthesized, %d unmatched, %d changed"
          % (len(base.ends), len(new.ends), len(missing), len(changed)))
    if missing:
        for key in missing[:20]:
            print("  unmatched", key)
        sys.exit("end points of the two netlists do not match")
    by_lane = collections.defaultdict(list)
    for key in changed:
        by_lane[lane_of(key)].append(key)
    for lane, keys in sorted(by_lane.items()):
        kinds = collections.Counter(re.sub(r"\[\d+\]", "[]", k) for k in keys)
        print("lane %d:" % lane, ", ".join("%d %s" % (v, k) for k, v in sorted(kinds.items())))

    result = {"changed": sorted(changed), "lanes": []}
    inverse = {}
    for net, word in search.values.items():
        if isinstance(net, str) and (net in base.gates or net in base.free):
            inverse.setdefault(word, net)
    if args.index_anchor:
        by_index(args, search, base, by_lane, result, inverse)
        json.dump(result, open(args.out, "w"), indent=1)
        return
    for lane, keys in sorted(by_lane.items()):
        register, pin = args.anchor.replace("LANE", str(lane)).rsplit("/", 1)
        keys_found = [k for k in base.ends if k.rsplit("/", 1)[0].split("$")[0] == register and k.endswith("/" + pin)]
        if len(keys_found) != 1:
            sys.exit("no single end point %s/%s: %s" % (register, pin, keys_found))
        anchor = base.ends[keys_found[0]]
        anchor_inverse = inverse.get(search.mask ^ search.values[anchor])
        remaining = list(keys)
        gates = []
        while remaining:
            best = None
            anchor_word = search.values[anchor]
            for net in sorted(search.fanin_nets([base.ends[k] for k in remaining], args.depth)):
                loads = [load for load in base.loads.get(net, [])
                         if "%s/%s" % (load[0].lstrip("\\"), load[1]) not in args.keep_load]
                if not loads or net in base.free and base.free[net][0] == "const" or net.startswith("patch_"):
                    continue
                word = search.values.get(net, 0)
                targets = set(remaining)
                only_changed = []
                for instance, pin in loads:
                    output = search.output_of.get(instance)
                    ends = search.fanout_ends(output) if output else {"%s/%s" % (instance, pin)}
                    if ends and ends <= targets:
                        only_changed.append((instance, pin))
                subsets = [("changed-only", only_changed)]
                if len(only_changed) < len(loads):
                    subsets.append(("all", list(loads)))
                for polarity, other in (("true", anchor_word), ("inverted", search.mask ^ anchor_word)):
                    for operation in ("and", "or"):
                        value = word & other if operation == "and" else word | other
                        if value == word:
                            continue
                        for subset_name, moved in subsets:
                            if not moved:
                                continue
                            fixed = search.check(net, value, moved, remaining)
                            score = (fixed, -len(moved))
                            if fixed and (best is None or score > best[0]):
                                best = (score, net, operation, polarity, value, moved, subset_name)
            if best is None:
                sys.exit("lane %d: no substitution fixes any of %d end points" % (lane, len(remaining)))
            (fixed, _), net, operation, polarity, value, moved, subset_name = best
            new_net = "patch_%d_%d" % (lane, len(gates) + 1)
            invert = polarity == "inverted"
            if operation == "and":
                function = (lambda v, m, i=invert: v[0] & (v[1] ^ m if i else v[1]))
            else:
                function = (lambda v, m, i=invert: v[0] | (v[1] ^ m if i else v[1]))
            input_inverse = inverse.get(search.mask ^ search.values[net])
            if input_inverse is not None and search.values.get(input_inverse) != search.mask ^ search.values[net]:
                input_inverse = None
            search.apply(net, value, moved, new_net, function, [net, anchor])
            driver = base.instances.get(base.gates[net][0], ("free",))[0] if net in base.gates else "free"
            gates.append({"net": new_net, "input": net, "input_driver": driver, "operation": operation,
                          "anchor": polarity, "anchor_net": anchor, "anchor_inverse": anchor_inverse, "input_inverse": input_inverse,
                          "loads": [list(m) for m in moved], "subset": subset_name, "fixes": fixed,
                          "function": "%016x" % (hash(value) & 0xffffffffffffffff)})
            remaining = [k for k in search.changed(args.ignore) if lane_of(k) == lane]
            print("lane %d: %s = %s(%s, %s%s) on %d loads (%s), fixes %d, %d left"
                  % (lane, new_net, operation, net, "!" if invert else "", anchor, len(moved), subset_name,
                     fixed, len(remaining)))
        result["lanes"].append({"lane": lane, "changed": sorted(keys), "gates": gates, "anchor": anchor,
                                "anchor_driver": base.gates[anchor][0] if anchor in base.gates else None})
    left = search.changed(args.ignore)
    print("after the patch: %d end points differ" % len(left))
    result["left"] = left
    json.dump(result, open(args.out, "w"), indent=1)


if __name__ == "__main__":
    main()
