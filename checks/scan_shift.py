#!/usr/bin/env python3
# =============================================================================
# scan_shift.py : scan chain trace and shift simulation
# =============================================================================

import argparse
import collections
import itertools
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cells
from netlist import Netlist, NetlistError, is_constant

CHAINS      = 10
ALTERNATING = 64
GAP         = 8
CHAIN_TITLE = "chain\tstage\tclock\tinstance"
TESTBENCH   = os.path.join(cells.ROOT, "checks", "scan_shift_tb.sv")


class ScanError(Exception):
    pass


# =============================================================================
# Recorded chains
# =============================================================================

def read_chains(path):
    chains = collections.defaultdict(list)
    titled = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            if line == CHAIN_TITLE and not titled:
                titled = True
                continue
            fields = line.split("\t")
            if not titled or len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ScanError(f"{path}:{number}: unparsed line {line!r}")
            chain, stage = int(fields[0]), int(fields[1])
            if stage != len(chains[chain]):
                raise ScanError(f"{path}:{number}: chain {chain} stage {stage} out of order")
            chains[chain].append((fields[3], fields[2]))
    if sorted(chains) != list(range(CHAINS)):
        raise ScanError(f"{path}: chains {sorted(chains)} recorded, {CHAINS} expected")
    return chains


# =============================================================================
# Structural trace
# =============================================================================

class Tracer:
    def __init__(self, netlist, library):
        self.library = library
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.aliases = collections.defaultdict(list)
        self.flop_cache = {}

        for port, direction in netlist.directions.items():
            if direction == "input":
                for bit in self._port_bits(netlist, port):
                    self.drivers[bit] = ("port", bit)
        for target, source in netlist.assigns:
            self._drive(target, ("assign", source))
            self.aliases[source].append(target)
        for instance in netlist.instances:
            cell = library.get(instance.cell)
            if cell is None:
                if instance.pins:
                    raise ScanError(f"{instance.cell} ({instance.name}) is in no Liberty file")
                continue
            for pin, bits in instance.pins.items():
                if pin not in cell["pins"]:
                    raise ScanError(f"{instance.name}: {instance.cell} has no pin {pin}")
                direction = cell["pins"][pin].get("direction")
                for bit in bits:
                    if is_constant(bit):
                        continue
                    if direction == "output":
                        self._drive(bit, (instance, pin))
                    elif direction == "input":
                        self.loads[bit].append((instance, pin))

        self.scan_enable = self._buffered_from("scan_en")

    @staticmethod
    def _port_bits(netlist, port):
        if port in netlist.ranges:
            msb, lsb = netlist.ranges[port]
            return [f"{port}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)]
        return [port]

    def _drive(self, bit, driver):
        if bit in self.drivers:
            raise ScanError(f"net {bit} has two drivers")
        self.drivers[bit] = driver

    def _buffered_from(self, start):
        equal = set()
        pending = [(start, 0)]
        seen = set()
        while pending:
            bit, parity = pending.pop()
            if (bit, parity) in seen:
                continue
            seen.add((bit, parity))
            if parity == 0:
                equal.add(bit)
            for target in self.aliases.get(bit, []):
                pending.append((target, parity))
            for instance, pin in self.loads.get(bit, []):
                polarity = cells.buffer_polarity(self.library[instance.cell])
                if polarity and polarity[1] == pin:
                    for output in instance.pins.get(polarity[2], []):
                        pending.append((output, parity ^ polarity[0]))
        return equal

    def serial_input(self, instance):
        # The serial input is the one input that the next state follows while the pins on scan_en are 1
        cell = self.library[instance.cell]
        enables = tuple(sorted(pin for pin, bits in instance.pins.items()
                               if cell["pins"][pin].get("direction") == "input" and bits
                               and bits[0] in self.scan_enable))
        key = (instance.cell, enables)
        if key not in self.flop_cache:
            self.flop_cache[key] = self._analyse_flop(cell, enables)
        return self.flop_cache[key]

    @staticmethod
    def _analyse_flop(cell, enables):
        if not enables or len(cell["flops"]) != 1 or "next_state" not in cell["flops"][0]:
            return None
        flop = cell["flops"][0]
        clocks = set(re.findall(r"[A-Za-z_]\w*", flop.get("clocked_on", "")))
        data = [pin for pin in cells.inputs(cell) if pin not in clocks and pin not in enables]
        state, complement = flop["variables"]
        outputs = {}
        for pin in cells.outputs(cell):
            function = cell["pins"][pin].get("function", "")
            try:
                low = cells.evaluate(function, {state: 0, complement: 1})
                high = cells.evaluate(function, {state: 1, complement: 0})
            except cells.CellError:
                continue
            if low != high:
                outputs[pin] = low
        for candidate in data:
            others = [pin for pin in data if pin != candidate]
            polarities = set()
            for values in itertools.product((0, 1), repeat=len(others)):
                assignment = dict(zip(others, values))
                assignment.update({pin: 1 for pin in enables})
                low = cells.evaluate(flop["next_state"], {**assignment, candidate: 0})
                high = cells.evaluate(flop["next_state"], {**assignment, candidate: 1})
                polarities.add(low if low != high else None)
            if len(polarities) == 1 and None not in polarities:
                return candidate, polarities.pop(), outputs
        return None

    def trace(self, chain):
        """Stages and scan_in to scan_out inversion"""
        bit = f"scan_out[{chain}]"
        parity = 0
        stages = []
        while True:
            driver = self.drivers.get(bit)
            where = f"chain {chain}: {len(stages)} stages from scan_out, net {bit}"
            if driver is None:
                raise ScanError(f"{where} has no driver")
            if driver[0] == "port":
                if bit != f"scan_in[{chain}]":
                    raise ScanError(f"{where} is the input port {bit}")
                break
            if driver[0] == "assign":
                bit = driver[1]
                if is_constant(bit):
                    raise ScanError(f"{where} is tied to {bit}")
                continue
            instance, pin = driver
            cell = self.library[instance.cell]
            polarity = cells.buffer_polarity(cell)
            if polarity:
                parity ^= polarity[0]
                bit = instance.pins[polarity[1]][0]
            elif cell["flops"]:
                serial = self.serial_input(instance)
                if serial is None:
                    raise ScanError(f"{where}: {instance.name} ({instance.cell}) does not shift with scan_en at 1")
                serial_pin, inversion, outputs = serial
                if pin not in outputs:
                    raise ScanError(f"{where}: {instance.name} pin {pin} is not the flop's output")
                parity ^= inversion ^ outputs[pin]
                stages.append(instance.name)
                bit = instance.pins[serial_pin][0]
            else:
                raise ScanError(f"{where} passes {instance.cell} ({instance.name})")
            if is_constant(bit):
                raise ScanError(f"chain {chain}: {len(stages)} stages from scan_out, tied to {bit}")
            if len(stages) > len(self.drivers):
                raise ScanError(f"chain {chain}: loop at {bit}")
        stages.reverse()
        return stages, parity


def compare(chain, traced, recorded):
    if traced == recorded:
        return None
    for stage, (found, expected) in enumerate(zip(traced, recorded)):
        if found != expected:
            return (f"chain {chain}: stage {stage} is {found} in the netlist, {expected} recorded "
                    f"({len(traced)} stages traced, {len(recorded)} recorded)")
    return f"chain {chain}: {len(traced)} stages traced, {len(recorded)} recorded"


# =============================================================================
# Shift simulation
# =============================================================================

def shift_patterns(lengths):
    """Alternating bits, then a walking one"""
    pattern = [(index + 1) % 2 for index in range(ALTERNATING)] + [0] * GAP + [1] + [0] * GAP
    shifts = max(lengths.values()) + len(pattern)
    return pattern + [0] * (shifts - len(pattern)), shifts


def simulate(netlist_path, netlist, library, build, pattern, shifts):
    models = cells.build_models(build, netlist, library)
    pattern_file = os.path.join(build, "scan_patterns.mem")
    with open(pattern_file, "w") as memory:
        memory.write("// scan_patterns.mem : generated by checks/scan_shift.py, scan_in[9:0] per shift\n")
        for shift in range(shifts):
            memory.write(str(pattern[shift]) * CHAINS + "\n")

    compile_start = time.time()
    executable = os.path.join(build, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", executable, TESTBENCH, netlist_path] + models
    with open(os.path.join(build, "scan_shift_compile.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        errors = [line for line in open(log.name) if "error" in line]
        raise ScanError(f"iverilog failed (exit {result.returncode}, {len(errors)} errors), first: "
                        f"{errors[0].strip() if errors else '-'}")

    simulation_start = time.time()
    command = ["vvp", "-n", executable, f"+patterns={pattern_file}", f"+shifts={shifts}"]
    result = subprocess.run(command, capture_output=True, text=True)
    print(f"scan_shift: Icarus compile {simulation_start - compile_start:.0f} s, "
          f"simulation {time.time() - simulation_start:.0f} s")
    with open(os.path.join(build, "scan_shift_sim.log"), "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or result.stderr.strip():
        raise ScanError(f"vvp failed (exit {result.returncode}): {result.stderr.strip()[:200]}")

    outputs = {}
    done = False
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"SHIFT (\d+) ([01xzXZ]{%d})" % CHAINS, line)
        if match and not done:
            outputs[int(match.group(1))] = match.group(2).lower()[::-1]
        elif line == "SHIFT DONE" and not done:
            done = True
        elif re.fullmatch(r"\S+:\d+: \$finish called at \d+ \(\S+\)", line) and done:
            continue
        else:
            raise ScanError(f"unparsed simulation output line {line!r}")
    if not done or sorted(outputs) != list(range(1, shifts + 1)):
        raise ScanError(f"simulation printed {len(outputs)} of {shifts} shifts")
    return outputs


def judge_chain(chain, length, parity, pattern, outputs, shifts):
    # The walking one counts only where it appears once, alone between zeros
    errors = []
    seen = []
    for shift in range(1, shifts + 1):
        value = outputs[shift][chain]
        if shift < length:
            continue
        expected = pattern[shift - length] ^ parity
        if value not in "01":
            errors.append(f"scan_out[{chain}] is {value} after shift {shift}")
        elif int(value) != expected:
            errors.append(f"scan_out[{chain}] is {value} after shift {shift}, {expected} expected")
    walking = pattern.index(1, ALTERNATING)
    for shift in range(1 + GAP, shifts + 1 - GAP):
        window = [outputs[near][chain] for near in range(shift - GAP, shift + GAP + 1)]
        if "x" in window or "z" in window:
            continue
        ones = [int(value) ^ parity for value in window]
        if ones[GAP] == 1 and sum(ones) == 1:
            seen.append(shift - walking)
    return errors, seen[0] if len(seen) == 1 else None


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--build", default="build/checks_sim/scan_shift")
    arguments = parser.parse_args()
    start = time.time()
    failures = []

    for path in (arguments.netlist, arguments.chains):
        if not os.path.isfile(path):
            print(f"scan_shift: FAIL, missing file {path}")
            return 1
    os.makedirs(arguments.build, exist_ok=True)
    print(f"scan_shift: netlist {arguments.netlist}, chains {arguments.chains}")

    try:
        recorded = read_chains(arguments.chains)
        netlist = Netlist(arguments.netlist)
        library = cells.library(arguments.build)
        tracer = Tracer(netlist, library)
    except (ScanError, NetlistError, cells.CellError, OSError) as error:
        print(f"scan_shift: FAIL, {error}")
        return 1

    # Trace
    parities = {}
    on_chains = set()
    for chain in range(CHAINS):
        names = [name for name, clock in recorded[chain]]
        try:
            traced, parity = tracer.trace(chain)
        except ScanError as error:
            failures.append(str(error))
            continue
        on_chains.update(traced)
        difference = compare(chain, traced, names)
        if difference:
            failures.append(difference)
        else:
            parities[chain] = parity

    # Flops of a chain whose trace failed are left to that failure
    accounted = on_chains | {name for chain in recorded.values() for name, clock in chain}
    flops = collections.Counter()
    for instance in netlist.instances:
        cell = library.get(instance.cell)
        if cell and cell["flops"] and instance.name not in accounted:
            flops["scan" if tracer.serial_input(instance) else "other"] += 1
    if flops["scan"]:
        failures.append(f"{flops['scan']} scan flops are on no chain")
    print(f"scan_shift: {len(on_chains)} flops traced on chains, {flops['other']} flops without scan input "
          f"off chains")

    # Shift
    lengths = {chain: len(recorded[chain]) for chain in range(CHAINS)}
    pattern, shifts = shift_patterns(lengths)
    try:
        outputs = simulate(arguments.netlist, netlist, library, arguments.build, pattern, shifts)
    except (ScanError, cells.CellError, OSError) as error:
        print(f"scan_shift: FAIL, {error}")
        for failure in failures:
            print(f"scan_shift: FAIL, {failure}")
        return 1

    for chain in range(CHAINS):
        clock = recorded[chain][0][1]
        candidates = [parities[chain]] if chain in parities else [0, 1]
        results = [(judge_chain(chain, lengths[chain], parity, pattern, outputs, shifts), parity)
                   for parity in candidates]
        (errors, measured), parity = min(results, key=lambda result: len(result[0][0]))
        polarity = "inverting" if parity else "non-inverting"
        status = "pass" if not errors and measured == lengths[chain] and chain in parities else "FAIL"
        print(f"chain {chain:2d}  {clock:8s}  recorded {lengths[chain]:5d}  walking one after "
              f"{measured if measured is not None else '-':>5}  {polarity:13s}  "
              f"{len(errors):5d} errors  {status}")
        for error in errors[:3]:
            failures.append(f"chain {chain}: {error}")
        if len(errors) > 3:
            failures.append(f"chain {chain}: {len(errors) - 3} more errors")
        if not errors and measured != lengths[chain]:
            failures.append(f"chain {chain}: walking one after {measured} shifts, length {lengths[chain]} recorded")

    for failure in failures:
        print(f"scan_shift: FAIL, {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"scan_shift: {verdict}, {CHAINS} chains, {sum(lengths.values())} flops, {shifts} shifts, "
          f"{time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
