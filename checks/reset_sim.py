#!/usr/bin/env python3
# =============================================================================
# reset_sim.py : four-state reset simulation of a netlist
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cells
from netlist import Netlist, NetlistError

TESTBENCH = os.path.join(cells.ROOT, "checks", "reset_sim_tb.sv")
OUTPUTS   = ("lit_tready", "cmd_tready", "ofs_tready", "out_tvalid", "out_tlast", "irq",
             "fab_out_data", "fab_out_ctrl", "ring_out_valid")

# Icarus is used for its four states. It does not elaborate the RTL (cuero_output_packer.sv stops it with a
# failed assertion in version 13), so the synthesized netlist is simulated with cells from the Liberty files.


def simulate(netlist_path, build):
    netlist = Netlist(netlist_path)
    library = cells.library(build)
    models = cells.build_models(build, netlist, library)

    compile_start = time.time()
    executable = os.path.join(build, "reset_sim.vvp")
    command = ["iverilog", "-g2012", "-s", "reset_sim_tb", "-o", executable, TESTBENCH, netlist_path] + models
    with open(os.path.join(build, "reset_sim_compile.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        errors = [line for line in open(log.name) if "error" in line]
        raise RuntimeError(f"iverilog failed (exit {result.returncode}, {len(errors)} errors), first: "
                           f"{errors[0].strip() if errors else '-'}")

    simulation_start = time.time()
    command = ["vvp", "-n", executable]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(build, "reset_sim.log"), "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    print(f"reset_sim: Icarus compile {simulation_start - compile_start:.0f} s, "
          f"simulation {time.time() - simulation_start:.0f} s")
    if result.returncode != 0 or result.stderr.strip():
        raise RuntimeError(f"vvp failed (exit {result.returncode}): {result.stderr.strip()[:200]}")
    return result.stdout.splitlines()


def judge(lines):
    """Failures in the simulation output"""
    failures = []
    counts = {}
    samples = None
    started = None
    done = False
    for line in lines:
        unknown = re.fullmatch(r"RESET UNKNOWN (\w+) at ([\d.]+) ns", line)
        summary = re.fullmatch(r"RESET OUTPUT (\w+) unknown in (\d+) samples", line)
        totals = re.fullmatch(r"RESET SAMPLES core (\d+) fabric (\d+) ring (\d+)", line)
        start = re.fullmatch(r"RESET START (\d+) outputs unknown", line)
        if done and re.fullmatch(r"\S+:\d+: \$finish called at \d+ \(\S+\)", line):
            continue
        if done:
            failures.append(f"unparsed simulation output line {line!r}")
        elif unknown and unknown.group(1) in OUTPUTS:
            print(f"reset_sim: {unknown.group(1)} first unknown at {unknown.group(2)} ns")
        elif summary and summary.group(1) in OUTPUTS:
            counts[summary.group(1)] = int(summary.group(2))
        elif totals:
            samples = [int(value) for value in totals.groups()]
        elif start:
            started = int(start.group(1))
        elif line == "RESET DONE":
            done = True
        else:
            failures.append(f"unparsed simulation output line {line!r}")

    if not done or samples is None or started is None or sorted(counts) != sorted(OUTPUTS):
        failures.append("the simulation ended without its summary")
        return failures
    print(f"reset_sim: {started} of {len(OUTPUTS)} outputs unknown before the reset")
    if started == 0:
        failures.append("no output was unknown before the reset, so the simulation did not start from X")
    print(f"reset_sim: samples after the end of reset: core {samples[0]}, fabric {samples[1]}, ring {samples[2]}")
    if min(samples) < 100:
        failures.append(f"fewer than 100 samples in a domain ({samples})")
    for name in OUTPUTS:
        print(f"reset_sim: {name:15s} unknown in {counts[name]:5d} samples")
        if counts[name]:
            failures.append(f"{name} unknown in {counts[name]} samples after the end of reset")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Control outputs known after reset, in Icarus.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", default="build/checks_sim/reset_sim")
    arguments = parser.parse_args()
    start = time.time()

    if not os.path.isfile(arguments.netlist):
        print(f"reset_sim: FAIL, missing file {arguments.netlist}")
        return 1
    os.makedirs(arguments.build, exist_ok=True)
    print(f"reset_sim: netlist {arguments.netlist}, Icarus four-state")

    try:
        failures = judge(simulate(arguments.netlist, arguments.build))
    except (NetlistError, cells.CellError, RuntimeError, OSError) as error:
        failures = [str(error)]

    for failure in failures:
        print(f"reset_sim: FAIL, {failure}")
    print(f"reset_sim: {'FAIL' if failures else 'PASS'}, {time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
