#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_cells

LEVELS = {
    "panel": ("epd_panel", ["build/epd_panel/final.v"]),
    "node": ("epd_node", ["build/epd_node/final.v", "build/epd_panel/final.v"]),
}
MACRO_MODELS = ["sim/macros/fakeram_256x64.sv", "sim/macros/fakeregfile_128x64.sv", "sim/macros/fakeregfile_64x64.sv"]


def run(command, log, timeout, env=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--netlist", action="append", help="netlists in place of the final ones, top first")
    parser.add_argument("--work", help="scratch folder")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    top, netlists = LEVELS[args.level]
    if args.netlist:
        netlists = args.netlist
    work = args.work or os.path.join("build", "checks", "scan_shift", args.level)
    os.makedirs(work, exist_ok=True)
    for path in netlists + MACRO_MODELS:
        if not os.path.isfile(path):
            print(f"FAIL cannot read {path}")
            return 1

    # chains traced in the netlist
    chain_file = os.path.join(work, "chains.txt")
    trace_log = os.path.join(work, "trace.log")
    env = dict(os.environ, TOP=top, NETLISTS=" ".join(netlists), CHAIN_FILE=chain_file)
    status = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", "scripts/scan_trace.tcl"],
                 trace_log, args.timeout, env)
    with open(trace_log) as stream:
        for line in stream:
            if line.startswith(("FAIL", "scan_in", "scan_trace")) or " scan flops on " in line:
                print(line.rstrip())
    if status != 0:
        print(f"FAIL the chain trace stopped ({'time-out' if status is None else f'exit {status}'}), see {trace_log}")
        return 1
    with open(chain_file) as stream:
        chains = [line.split() for line in stream if line.strip()]
    longest = max(int(length) for _, length, _ in chains)

    # shift simulation
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    cells = os.path.join(work, "cells.v")
    sim_cells.write_library(os.path.join(flow_home, "platforms", "asap7"), cells, 0.05)
    binary = os.path.join(work, "scan_shift.vvp")
    compile_log = os.path.join(work, "compile.log")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb",
               f"-Pscan_shift_tb.CHAINS={len(chains)}", f"-Pscan_shift_tb.CYCLES={longest + 100}"]
    if args.level == "node":
        command.append("-DNODE")
    command += ["sim/scan/scan_shift_tb.sv"] + netlists + [cells] + MACRO_MODELS
    status = run(command, compile_log, args.timeout)
    if status != 0:
        os.system(f"grep -v 'sorry: ifnone' {compile_log} | head -n 20")
        print(f"FAIL iverilog stopped ({'time-out' if status is None else f'exit {status}'}), see {compile_log}")
        return 1
    sim_log = os.path.join(work, "simulation.log")
    status = run(["vvp", "-n", binary, f"+chains={chain_file}"], sim_log, args.timeout)
    passed = False
    with open(sim_log) as stream:
        for line in stream:
            if line.startswith(("FAIL", "pass", "scan_shift")):
                print(line.rstrip())
            if line.startswith("scan_shift: all "):
                passed = True
    if status != 0 or not passed:
        print(f"FAIL the shift simulation did not pass ({'time-out' if status is None else f'exit {status}'}), see {sim_log}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
