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


def count_cells(netlist):
    scan_flops = 0
    lockups = 0
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\(", re.MULTILINE)
    with open(netlist) as source:
        for cell, name in pattern.findall(source.read()):
            if cell.startswith("sg13g2_sdf"):
                scan_flops += 1
            elif name.startswith("scan_lockup_") and cell.startswith("sg13g2_dl"):
                lockups += 1
    return scan_flops, lockups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the stitch step's chain report")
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
    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    netlist = os.path.join(args.out, "netlist.v")
    report = os.path.join(args.out, "scan_chains.rpt")
    shutil.copyfile(args.netlist, netlist)
    shutil.copyfile(args.chains, report)
    if args.fault:
        subprocess.run(["tclsh", args.fault, netlist, netlist], check=True)

    # CHAINS
    chains = read_chains(report)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{args.chains} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    scan_flops, lockups = count_cells(netlist)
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
    models = sim_files.cell_models(args.out, args.cells)
    files = os.path.join(args.out, "files.f")
    sim_files.write_list(files, models + sim_files.sram_models() + [netlist, sim_files.script("scan_shift_tb.sv")])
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
