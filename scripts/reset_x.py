#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

import sim_files


def fail(message):
    print(f"FAIL reset X: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", help="a gate-level netlist in place of the RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--plusargs", help="file of extra plusargs (a bad input)")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.out, exist_ok=True)

    # SOURCES
    if args.netlist:
        if not os.path.isfile(args.netlist):
            fail(f"{args.netlist} is missing")
        netlist = os.path.join(args.out, "netlist.v")
        with open(args.netlist) as source, open(netlist, "w") as copy:
            copy.write(source.read())
        design = sim_files.cell_models(args.out) + [netlist]
        label = os.path.basename(args.netlist)
    else:
        with open(args.design) as description:
            design = json.load(description)["files"]
        design = [sim_files.script("clock_gate_model.v")] + design
        label = "RTL"
    files = os.path.join(args.out, "files.f")
    sim_files.write_list(files, sim_files.sram_models() + design + [sim_files.script("reset_x_tb.sv")])

    # SIMULATION
    plusargs = []
    if args.plusargs:
        with open(args.plusargs) as extra:
            plusargs = extra.read().split()
    command = shlex.split(args.simulator.format(files=files, top="reset_x_tb")) + plusargs
    log = os.path.join(args.out, "reset_x.log")
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"the simulator ran past {args.timeout} s, see {log}")
    with open(log) as output:
        lines = output.read().splitlines()

    # RESULT
    for line in lines:
        if re.match(r"[\d.]+ ns: ", line):
            print(line)
    verdict = [line for line in lines if re.match(r"(PASS|FAIL) reset X", line)]
    if result.returncode != 0 or not verdict or not verdict[-1].startswith("PASS"):
        print(verdict[-1] if verdict else f"FAIL reset X: the simulator ended with {result.returncode}, see {log}")
        sys.exit(1)
    print(f"{verdict[-1]}; {label}, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
