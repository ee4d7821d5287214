#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_cells

MACRO_MODELS = ["sim/macros/fakeram_256x64.sv", "sim/macros/fakeregfile_128x64.sv", "sim/macros/fakeregfile_64x64.sv"]
NETLISTS = ["build/epd_node/synth/1_synth.v", "build/epd_panel/synth/1_synth.v"]


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", choices=["rtl", "netlist"])
    parser.add_argument("--netlist", action="append", help="netlists in place of the synthesized ones")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of FILE")
    parser.add_argument("--work", help="scratch folder")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = args.work or os.path.join("build", "checks", "four_state", args.view)
    os.makedirs(work, exist_ok=True)
    if args.view == "rtl":
        with open("design.json") as stream:
            design = json.load(stream)["files"]
    else:
        design = ["rtl/epd_pkg.sv"] + (args.netlist or NETLISTS)
    for replacement in args.replace:
        original, copy = replacement.split("=", 1)
        if original not in design:
            print(f"FAIL {original} is not among the simulated files")
            return 1
        design[design.index(original)] = copy
    for path in design + MACRO_MODELS:
        if not os.path.isfile(path):
            print(f"FAIL cannot read {path}")
            return 1

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    cells = os.path.join(work, "cells.v")
    sim_cells.write_library(os.path.join(flow_home, "platforms", "asap7"), cells, 0.05)
    binary = os.path.join(work, "four_state.vvp")
    compile_log = os.path.join(work, "compile.log")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "four_state_tb"] + design + \
        ["sim/fourstate/four_state_tb.sv", cells] + MACRO_MODELS
    status = run(command, compile_log, args.timeout)
    if status != 0:
        os.system(f"grep -v 'sorry:' {compile_log} | grep -v 'cannot be synthesized' | head -n 20")
        print(f"FAIL iverilog stopped ({'time-out' if status is None else f'exit {status}'}), see {compile_log}")
        return 1
    sim_log = os.path.join(work, "simulation.log")
    status = run(["vvp", "-n", binary], sim_log, args.timeout)
    passed = False
    with open(sim_log) as stream:
        for line in stream:
            if line.startswith(("FAIL", "four_state", "read")):
                print(f"{args.view}: {line.rstrip()}")
            if line.startswith("four_state: no unknown"):
                passed = True
    if status != 0 or not passed:
        print(f"FAIL {args.view}: the simulation did not pass ({'time-out' if status is None else f'exit {status}'}), see {sim_log}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
