#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

import sim_files

CHAINS = 8


def fail(message):
    print(f"FAIL scan shift: {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) >= 4 and fields[0].isdigit():
                chains[int(fields[0])] = {
                    "flops": int(fields[1]),
                    "lockups": int(fields[2]),
                    "clocks": fields[3].split(","),
                }
    return chains


# The shift conditions that the testbench applies, which a description must state
SHIFT_CONSTANTS = {"scan_mode": "1", "scan_en": "1", "rst_n": "1", "presetn": "1"}
SHIFT_CLOCKS = {"clk", "pclk"}
CHAIN_LINE = re.compile(r"chain (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] length (\d+) lockups (\d+) "
                        r"segments ((?:\w+:\d+,)*\w+:\d+)$")
ELEMENT_LINE = re.compile(r"(flop|lockup) (\d+) (\w+) (\S+)$")


def read_description(path):
    constants = {}
    clocks = set()
    blocks = []
    chains = {}
    chain = None
    names = set()
    with open(path) as description:
        for number, line in enumerate(description, 1):
            fields = line.split()
            line = " ".join(fields)
            where = f"{path} line {number}"
            if not fields or line.startswith("#"):
                continue
            header = CHAIN_LINE.match(line)
            element = ELEMENT_LINE.match(line)
            if fields[0] == "block" and len(fields) == 2:
                blocks.append(fields[1])
            elif fields[0] == "constant" and len(fields) == 3:
                constants[fields[1]] = fields[2]
            elif fields[0] == "clock" and len(fields) == 2:
                clocks.add(fields[1])
            elif header:
                index, scan_in, scan_out, length, lockups = (int(field) for field in header.groups()[:5])
                if index in chains or scan_in != index or scan_out != index:
                    fail(f"{where}: chain {index} is repeated or not from scan_in[{index}] to scan_out[{index}]")
                segments = [(clock, int(count)) for clock, count in
                            (segment.split(":") for segment in header.group(6).split(","))]
                chain = chains[index] = {"flops": length, "lockups": lockups, "segments": segments, "elements": []}
            elif element and chain is not None:
                kind, position, clock, name = element.groups()
                position = int(position)
                flops = [item for item in chain["elements"] if item[0] == "flop"]
                if kind == "flop" and position != len(flops):
                    fail(f"{where}: flop {name} at position {position}, {len(flops)} expected")
                if kind == "lockup" and (not flops or position != len(flops) - 1 or clock != flops[-1][2]):
                    fail(f"{where}: lockup latch {name} does not follow a {clock} flop at position {position}")
                if name in names:
                    fail(f"{where}: {name} is described twice")
                names.add(name)
                chain["elements"].append((kind, position, clock, name))
            else:
                fail(f"{where}: cannot read '{line}'")

    # CONSISTENCY
    if len(blocks) != 1 or constants != SHIFT_CONSTANTS or clocks != SHIFT_CLOCKS:
        fail(f"{path} gives block {blocks}, constants {constants} and clocks {sorted(clocks)}, "
             f"the simulation one block, {SHIFT_CONSTANTS} and {sorted(SHIFT_CLOCKS)}")
    for index, chain in chains.items():
        elements = chain["elements"]
        flops = [item for item in elements if item[0] == "flop"]
        runs = []
        for _, _, clock, _ in flops:
            if clock not in clocks:
                fail(f"chain {index}: clock {clock} is not a described clock")
            if runs and runs[-1][0] == clock:
                runs[-1] = (clock, runs[-1][1] + 1)
            else:
                runs.append((clock, 1))
        latches = [item for item in elements if item[0] == "lockup"]
        if len(flops) != chain["flops"] or len(latches) != chain["lockups"] or runs != chain["segments"]:
            fail(f"chain {index}: the header gives {chain['flops']} flops, {chain['lockups']} lockup latches and "
                 f"segments {chain['segments']}, the lines {len(flops)}, {len(latches)} and {runs}")
        crossings = [before[1] for before, after in zip(flops, flops[1:]) if before[2] != after[2]]
        if not flops or [latch[1] for latch in latches] != crossings or elements[-1][0] != "flop":
            fail(f"chain {index}: lockup latches after positions {[latch[1] for latch in latches]}, "
                 f"changes of clock after {crossings}")
        chain["clocks"] = sorted({clock for clock, _ in runs})
    return chains


def write_order(path, chains, netlist_names):
    elements = [(number, kind, position, name) for number, chain in sorted(chains.items())
                for kind, position, _, name in chain.get("elements", [])]
    for number, kind, position, name in elements:
        cell = netlist_names.get(name)
        if cell is None or (kind == "flop") != cell.startswith("sg13g2_sdf"):
            fail(f"chain {number}: {kind} {name} is {'a ' + cell if cell else 'not'} in the netlist")
    size = max(len(elements), 1)
    with open(path, "w") as probes:
        probes.write("module scan_order;\n")
        probes.write(f"  localparam int ELEMENTS = {len(elements)};\n")
        for label, column in (("CHAIN", 0), ("POSITION", 2)):
            values = ", ".join(str(element[column]) for element in elements) or "0"
            probes.write(f"  localparam int {label} [{size}] = '{{{values}}};\n")
        probes.write(f"  wire probe [{size}];\n")
        for index, (_, _, _, name) in enumerate(elements):
            probes.write(f"  assign probe[{index}] = scan_shift_tb.dut.\\{name} .Q;\n")
        probes.write("endmodule\n")
    return elements


def netlist_cells(netlist):
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\(", re.MULTILINE)
    with open(netlist) as source:
        return {name.removeprefix("\\"): cell for cell, name in pattern.findall(source.read())}


# Spare flops belong to no chain. A spare is known by its name and by a clock on its group's tie net,
# and either without the other is a fault.
def spare_flops(netlist):
    pattern = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    spares = set()
    with open(netlist) as source:
        for cell, name, pins in pattern.findall(source.read()):
            name = name.removeprefix("\\")
            clock = re.search(r"\.CLK\s*\(\s*\\?(\S+?)\s*\)", pins)
            tied = bool(clock and re.fullmatch(r"spare_g\d+_\d+_zero_\d+", clock.group(1)))
            spare = name.startswith("spare_")
            if spare != tied:
                fail(f"{cell} {name} is {'named' if spare else 'not named'} as a spare but its clock is "
                     f"{'not ' if spare else ''}on a spare tie net")
            if spare:
                spares.add(name)
    return spares


def count_cells(cells, spares):
    scan_flops = 0
    lockups = 0
    for name, cell in cells.items():
        if cell.startswith("sg13g2_sdf") and name not in spares:
            scan_flops += 1
        elif name.startswith("scan_lockup_") and cell.startswith("sg13g2_dl"):
            lockups += 1
    return scan_flops, lockups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    chains_from = parser.add_mutually_exclusive_group(required=True)
    chains_from.add_argument("--chains", help="the stitch step's chain report")
    chains_from.add_argument("--description", help="a hand-off scan chain description, whose order is checked too")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--cells", choices=["liberty", "kit"], default="liberty")
    parser.add_argument("--fault", help="script that edits the netlist copy (a bad input)")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()
    start = time.time()

    # INPUTS
    # The flow may rewrite its files while we run, so we work on copies.
    os.makedirs(args.out, exist_ok=True)
    source = args.description or args.chains
    for path in (args.netlist, source):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    netlist = os.path.join(args.out, "netlist.v")
    report = os.path.join(args.out, "scan_chains.txt" if args.description else "scan_chains.rpt")
    shutil.copyfile(args.netlist, netlist)
    shutil.copyfile(source, report)
    if args.fault:
        subprocess.run(["tclsh", args.fault, netlist, netlist], check=True)

    # CHAINS
    chains = read_description(report) if args.description else read_chains(report)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{source} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    cells = netlist_cells(netlist)
    scan_flops, lockups = count_cells(cells, spare_flops(netlist))
    listed = sum(chain["flops"] for chain in chains.values())
    if listed != scan_flops:
        fail(f"the chains hold {listed} flops, the netlist {scan_flops} scan flops")
    listed_lockups = sum(chain["lockups"] for chain in chains.values())
    if listed_lockups != lockups:
        fail(f"the chains list {listed_lockups} lockup latches, the netlist has {lockups}")
    for number, chain in sorted(chains.items()):
        # A chain that leaves its clock and comes back crosses in both directions.
        if len(chain["clocks"]) > 1 and chain["lockups"] < 2:
            fail(f"chain {number} changes clock with {chain['lockups']} lockup latches")

    # SIMULATION
    # Without a description the order module is empty and only the lengths are checked.
    order = os.path.join(args.out, "scan_order.sv")
    elements = write_order(order, chains, cells)
    models = sim_files.cell_models(args.out, args.cells)
    files = os.path.join(args.out, "files.f")
    sim_files.write_list(files, models + sim_files.sram_models() +
                         [netlist, order, sim_files.script("scan_shift_tb.sv")])
    plusargs = [f"+chain{number}={chain['flops']}" for number, chain in sorted(chains.items())]
    command = shlex.split(args.simulator.format(files=files, top="scan_shift_tb")) + plusargs
    log = os.path.join(args.out, "scan_shift.log")
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"the simulator ran past {args.timeout} s, see {log}")
    with open(log) as output:
        lines = output.read().splitlines()

    # RESULT
    for line in lines:
        if line.startswith("chain "):
            print(line)
        misplaced = re.match(r"element (\d+) out of place", line)
        if misplaced and int(misplaced.group(1)) < len(elements):
            number, kind, position, name = elements[int(misplaced.group(1))]
            print(f"chain {number}: {kind} {name} is not at position {position}")
    verdict = [line for line in lines if re.match(r"(PASS|FAIL) scan shift", line)]
    seconds = time.time() - start
    crossings = ", ".join(f"chain {n}: {c['lockups']} lockups ({'/'.join(c['clocks'])})"
                          for n, c in sorted(chains.items()) if c["lockups"])
    if result.returncode != 0 or not verdict or not verdict[-1].startswith("PASS"):
        print(verdict[-1] if verdict else f"FAIL scan shift: the simulator ended with {result.returncode}, see {log}")
        sys.exit(1)
    print(f"{verdict[-1]}; {scan_flops} flops, {crossings or 'no lockup latches'}; "
          f"{os.path.basename(args.netlist)}, {seconds:.0f} s")


if __name__ == "__main__":
    main()
