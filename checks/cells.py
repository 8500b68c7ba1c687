# =============================================================================
# cells.py : ASAP7 cell functions and simulation models from Liberty
# =============================================================================

import glob
import gzip
import json
import os
import re

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# The flow maps to LVT, RVT and SLVT cells; functions are the same at every corner, so the typical views serve
FAMILIES   = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
THRESHOLDS = ("LVT", "RVT", "SLVT")
MACROS     = ("fakeram7_64x256", "fakeram_256x64", "fakeram_256x128")

CLOCK_GATE_MODEL = os.path.join(ROOT, "checks", "clock_gate_cell.v")
MACRO_MODELS     = sorted(glob.glob(os.path.join(ROOT, "tb", "macros", "*.sv")))


class CellError(Exception):
    pass


def liberty_files():
    if "FLOW_HOME" not in os.environ:
        raise CellError("FLOW_HOME is not set, so the ASAP7 Liberty files cannot be found")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    files = []
    for family in FAMILIES:
        for threshold in THRESHOLDS:
            found = sorted(glob.glob(os.path.join(platform, f"asap7sc7p5t_{family}_{threshold}_TT_nldm_*.lib*")))
            if not found:
                raise CellError(f"no typical Liberty for {family} {threshold} in {platform}")
            files.append(found[0])
    for macro in MACROS:
        path = os.path.join(platform, f"{macro}.lib")
        if not os.path.exists(path):
            raise CellError(f"no Liberty for {macro} in {platform}")
        files.append(path)
    return files


# =============================================================================
# Liberty reader: pins, directions, functions and flip-flop groups
# =============================================================================

GROUP     = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(direction|function|next_state|clocked_on|clear|preset)\s*:\s*\"?([^\";]*)\"?\s*;")


def _read_liberty(path):
    cells = {}
    stack = []
    cell = None
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as text:
        for line in text:
            opens = line.count("{")
            closes = line.count("}")
            if opens:
                match = GROUP.match(line)
                kind, name = (match.group(1), match.group(2).strip()) if match else ("other", "")
                stack.append((kind, name))
                stack.extend([("other", "")] * (opens - 1))
                parent = stack[-2][0] if len(stack) >= 2 else None
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, {"pins": {}, "flops": []})
                elif cell is not None and parent == "cell" and kind in ("pin", "bus"):
                    cell["pins"][name] = {"bus": kind == "bus"}
                elif cell is not None and parent == "cell" and kind == "ff":
                    cell["flops"].append({"variables": [part.strip() for part in name.split(",")]})
            elif cell is not None and len(stack) == 3:
                match = ATTRIBUTE.match(line)
                if match:
                    kind, name = stack[-1]
                    if kind in ("pin", "bus"):
                        cell["pins"][name][match.group(1)] = match.group(2).strip()
                    elif kind == "ff":
                        cell["flops"][-1][match.group(1)] = match.group(2).strip()
            del stack[len(stack) - closes:]
            if len(stack) < 2:
                cell = None
    return cells


def library(build):
    """Liberty cells, cached as JSON"""
    files = liberty_files()
    stamp = [[path, os.path.getmtime(path)] for path in files]
    cache = os.path.join(build, "liberty_cells.json")
    if os.path.exists(cache):
        stored = json.load(open(cache))
        if stored["files"] == stamp:
            return stored["cells"]
    cells = {}
    for path in files:
        cells.update(_read_liberty(path))
    os.makedirs(build, exist_ok=True)
    json.dump({"files": stamp, "cells": cells}, open(cache, "w"))
    return cells


def inputs(cell):
    return [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]


def outputs(cell):
    return [name for name, pin in cell["pins"].items() if pin.get("direction") == "output"]


# =============================================================================
# Liberty Boolean expressions
# =============================================================================

EXPRESSION_TOKEN = re.compile(r"\s*(!|'|\*|&|\+|\||\^|\(|\)|[A-Za-z_][A-Za-z0-9_]*|0|1)")


def parse_function(expression):
    """Syntax tree of a Liberty function: ("not", x), ("and"|"or"|"xor", x, y), ("constant", v), ("name", n)."""
    tokens = []
    position = 0
    expression = expression.strip()
    while position < len(expression):
        match = EXPRESSION_TOKEN.match(expression, position)
        if match is None:
            raise CellError(f"unparsed Liberty function {expression!r}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def primary():
        token = take()
        if token == "!":
            tree = ("not", primary())
        elif token == "(":
            tree = alternatives()
            if take() != ")":
                raise CellError(f"unbalanced Liberty function {expression!r}")
        elif token in ("0", "1"):
            tree = ("constant", int(token))
        elif token is not None and re.fullmatch(r"[A-Za-z_]\w*", token):
            tree = ("name", token)
        else:
            raise CellError(f"unparsed Liberty function {expression!r}")
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def product():
        tree = primary()
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            tree = ("and", tree, primary())
        return tree

    def exclusive():
        tree = product()
        while peek() == "^":
            take()
            tree = ("xor", tree, product())
        return tree

    def alternatives():
        tree = exclusive()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, exclusive())
        return tree

    tree = alternatives()
    if peek() is not None:
        raise CellError(f"unparsed Liberty function {expression!r}")
    return tree


def evaluate(expression, values):
    def value(tree):
        kind = tree[0]
        if kind == "constant":
            return tree[1]
        if kind == "name":
            if tree[1] not in values:
                raise CellError(f"unknown variable {tree[1]!r} in {expression!r}")
            return values[tree[1]]
        if kind == "not":
            return 1 - value(tree[1])
        left, right = value(tree[1]), value(tree[2])
        return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]
    return value(parse_function(expression))


def verilog(expression):
    def text(tree):
        kind = tree[0]
        if kind == "constant":
            return f"1'b{tree[1]}"
        if kind == "name":
            return tree[1]
        if kind == "not":
            return f"~{text(tree[1])}"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({text(tree[1])} {operator} {text(tree[2])})"
    return text(parse_function(expression))


def buffer_polarity(cell):
    """Inversion, input and output of a buffer or inverter"""
    if cell["flops"] or len(inputs(cell)) != 1 or len(outputs(cell)) != 1:
        return None
    pin_in = inputs(cell)[0]
    pin_out = outputs(cell)[0]
    function = cell["pins"][pin_out].get("function")
    if function is None:
        return None
    low = evaluate(function, {pin_in: 0})
    high = evaluate(function, {pin_in: 1})
    if low == high:
        return None
    return low, pin_in, pin_out


# =============================================================================
# Simulation models
# =============================================================================

def cell_model(name, cell):
    pins = sorted(pin for pin, info in cell["pins"].items() if info.get("direction") in ("input", "output"))
    lines = [f"module {name} ({', '.join(pins)});"]
    for pin in pins:
        if cell["pins"][pin].get("bus"):
            raise CellError(f"{name}: bus pin {pin} has no model")
        lines.append(f"  {cell['pins'][pin]['direction']} {pin};")

    if len(cell["flops"]) > 1:
        raise CellError(f"{name}: {len(cell['flops'])} flip-flop groups")
    for flop in cell["flops"]:
        state, complement = flop["variables"]
        clock = re.fullmatch(r"\s*(!?)\s*([A-Za-z_]\w*)\s*", flop.get("clocked_on", ""))
        if clock is None or "next_state" not in flop:
            raise CellError(f"{name}: unsupported flip-flop group")
        events = [f"{'negedge' if clock.group(1) else 'posedge'} {clock.group(2)}"]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {complement} = ~{state};")
        branches = []
        for kind, value in (("clear", 0), ("preset", 1)):
            if kind in flop:
                lines.append(f"  wire {kind}_active = {verilog(flop[kind])};")
                events.append(f"posedge {kind}_active")
                branches.append(f"if ({kind}_active) {state} <= 1'b{value};")
        branches.append(f"{state} <= {verilog(flop['next_state'])};")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + "\n    else ".join(branches))

    for pin in pins:
        info = cell["pins"][pin]
        if info["direction"] != "output":
            continue
        if "function" not in info:
            raise CellError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog(info['function'])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def build_models(build, netlist, library):
    """Model files for every cell of the netlist"""
    own = {}
    for path in [CLOCK_GATE_MODEL] + MACRO_MODELS:
        for module in re.findall(r"^module\s+(\w+)", open(path).read(), re.M):
            own[module] = path

    used = {}
    for instance in netlist.instances:
        used[instance.cell] = used.get(instance.cell, True) and not instance.pins
    models = os.path.join(build, "cell_models.v")
    missing = []
    with open(models, "w") as text:
        text.write("// cell_models.v : generated by checks/cells.py from the ASAP7 Liberty files\n")
        for cell, pinless in sorted(used.items()):
            if cell in own:
                continue
            if cell in library:
                text.write(cell_model(cell, library[cell]))

            # Taps and fillers
            elif pinless:
                text.write(f"module {cell};\nendmodule\n")
            else:
                missing.append(cell)
    if missing:
        raise CellError(f"no simulation model for {', '.join(missing)}")
    return [models] + sorted(set(own[cell] for cell in used if cell in own))
