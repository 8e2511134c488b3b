#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# LEVEL RULES

CHAIN_COUNTS = {"dsr_slice": 4, "dsr_top": 36}
CHAIN_CLOCKS = {"dsr_top": {34: "reg_clk", 35: "pt_clk"}}
DEFAULT_CHAIN_CLOCK = "clk"


def expected_block(top, chain):
    if top == "dsr_top" and chain < 32:
        return f"u_slice_{chain // 4}", chain % 4
    return None


# Shift-mode values of the inputs, first match wins. Clocks are found by name.
SHIFT_INPUTS = [
    (re.compile(r"scan_en$"), 1),
    (re.compile(r"test_mode$"), 1),
    (re.compile(r"rst_n$"), 1),
    (re.compile(r".*"), 0),
]
CLOCK_PORT = re.compile(r"(^|_)clk$")

LIBERTY_GROUPS = ["AO_{vt}VT_TT_nldm_211120.lib.gz", "INVBUF_{vt}VT_TT_nldm_220122.lib.gz",
                  "OA_{vt}VT_TT_nldm_211120.lib.gz", "SIMPLE_{vt}VT_TT_nldm_211120.lib.gz",
                  "SEQ_{vt}VT_TT_nldm_220123.lib"]
THRESHOLDS = ["L", "R", "SL"]


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=None):
    started = time.monotonic()
    # Each tool runs in its own process group, so that a time-out also ends the children that a
    # wrapper such as verilator starts.
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                   start_new_session=True)
        try:
            returncode = process.wait(timeout=timeout)
        except BaseException:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            if sys.exc_info()[0] is subprocess.TimeoutExpired:
                raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s (log {log})")
            raise
    if returncode != 0:
        lines = Path(log).read_text(errors="replace").splitlines()
        tail = "\n".join(lines[-20:])
        raise CheckError(f"{Path(command[0]).name} exited with {returncode} (log {log})\n{tail}")
    return time.monotonic() - started


# NETLIST READER

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.S | re.X)
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
SKIPPED = {"space", "comment", "attribute", "directive"}


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in SKIPPED:
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:] if PLAIN_NAME.match(value[1:]) else value
            kind = "name"
        tokens.append((kind, value, match.start(), match.end()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
    return tokens


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "").lower()
    if "'" not in text:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    size, value = text.split("'", 1)
    value = value.lstrip("s")
    base, digits = value[0], value[1:]
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit * per_digit if digit in "xz?" else format(int(digit, 16), f"0{per_digit}b")
                       for digit in digits)
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{'x' if bit == '?' else bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (name, direction)
        self.ranges = {}         # name -> (msb, lsb)
        self.instances = []      # (cell, name, {pin: [bits, msb first]})
        self.assigns = []        # (lhs bits, rhs bits)
        self.places = {}         # instance name -> (start, end) in its file
        self.nets = set()
        self.path = None

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def width(self, name):
        return len(self.bits(name))


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", 0, 0)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise CheckError(f"{self.path}: expected {value or 'more text'} near token {self.index}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def number(self):
        kind, value = self.peek()[:2]
        if kind != "number":
            raise CheckError(f"{self.path}: expected a number, found {value!r}")
        self.index += 1
        return int(value)

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            if self.take() == "module":
                found.append(self.module())
        return found

    def module(self):
        module = Module(self.take())
        module.path = self.path
        if self.peek()[1] == "#":
            self.skip_group()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.declaration(module, ansi=True)
                elif self.peek()[1] == ",":
                    self.take()
                else:
                    self.take()
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif self.peek()[0] == "name":
                self.instance(module)
            else:
                raise CheckError(f"{self.path}: unexpected {word!r} in module {module.name}")

    def skip_group(self):
        self.take("#")
        depth = 0
        while True:
            value = self.take()
            depth += value == "("
            depth -= value == ")"
            if depth == 0:
                return

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def declaration(self, module, ansi=False):
        direction = self.take()
        while self.peek()[1] in ("wire", "reg", "signed"):
            self.take()
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            module.nets.add(name)
            if bounds:
                module.ranges[name] = bounds
            if direction in ("input", "output", "inout"):
                module.ports = [port for port in module.ports if port[0] != name] + [(name, direction)]
            if self.peek()[1] != ",":
                break
            if ansi and self.peek(1)[1] in ("input", "output", "inout"):
                break
            self.take(",")
        if not ansi:
            self.take(";")

    def expression(self, module):
        kind, value = self.peek()[:2]
        if value == "{":
            self.take()
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind != "name":
            raise CheckError(f"{self.path}: unexpected {value!r} in an expression")
        self.take()
        if self.peek()[1] != "[":
            return module.bits(value)
        self.take("[")
        high = self.number()
        if self.peek()[1] == ":":
            self.take()
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{value}[{high}]"]

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            self.skip_group()
        module.places[self.peek()[1]] = self.peek()[2:4]
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] != ".":
                raise CheckError(f"{self.path}: instance {name} connects by position")
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for module in Parser(tokenize(text, path), path).modules():
            if module.name in modules:
                raise CheckError(f"module {module.name} is defined twice")
            modules[module.name] = module
    return modules


# CELL LIBRARY

class Library:
    def __init__(self, lib_json, functional_json):
        self.pins = {}
        self.widths = {}
        for name, module in lib_json["modules"].items():
            self.pins[name] = {pin: port["direction"] for pin, port in module["ports"].items()}
            self.widths[name] = {pin: len(port["bits"]) for pin, port in module["ports"].items()}
        self.modelled = set(functional_json["modules"])
        self.kind = {}
        self.inverts = {}
        for name, pins in self.pins.items():
            inputs = [pin for pin, direction in pins.items() if direction == "input"]
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            if {"SI", "SE", "CLK"} <= set(inputs) and len(outputs) == 1:
                self.kind[name] = "scan"
                self.inverts[name] = outputs[0] == "QN"
            elif "CLK" in inputs and "D" in inputs and len(outputs) == 1:
                self.kind[name] = "flop"
            elif "GCLK" in outputs and "CLK" in inputs:
                self.kind[name] = "gate"
            elif len(inputs) == 1 and len(outputs) == 1 and name in functional_json["modules"]:
                model = functional_json["modules"][name]
                source = model["ports"][inputs[0]]["bits"]
                target = model["ports"][outputs[0]]["bits"]
                cells = list(model["cells"].values())
                if not cells and source == target:
                    self.kind[name] = "buffer"
                    self.inverts[name] = False
                elif len(cells) == 1 and cells[0]["type"] in ("$_NOT_", "$not") \
                        and cells[0]["connections"]["A"] == source and cells[0]["connections"]["Y"] == target:
                    self.kind[name] = "buffer"
                    self.inverts[name] = True

    def output_pin(self, cell):
        return next(pin for pin, direction in self.pins[cell].items() if direction == "output")

    def input_pin(self, cell):
        return next(pin for pin, direction in self.pins[cell].items() if direction == "input")


def build_library(work, models, timeout):
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lib_dir = Path(home) / "platforms" / "asap7" / "lib" / "NLDM"
    libraries = [lib_dir / f"asap7sc7p5t_{group.format(vt=vt)}" for vt in THRESHOLDS for group in LIBERTY_GROUPS]
    missing = [str(path) for path in libraries if not path.is_file()]
    if missing:
        raise CheckError("missing Liberty files (is FLOW_HOME set?): " + ", ".join(missing))
    reads = [f"read_liberty -lib {path}" for path in libraries]
    functional = [f"read_liberty -ignore_miss_func {path}" for path in libraries]
    script = work / "cells.ys"
    script.write_text("\n".join(
        reads + [f"read_verilog -lib {path}" for path in models] + [f"write_json {work / 'cells_lib.json'}", "design -reset"]
        + functional + [f"write_json {work / 'cells_functional.json'}", f"write_verilog -noattr {work / 'cells.v'}"])
        + "\n")
    seconds = run(["yosys", "-q", "-s", str(script)], work / "cells.log", timeout)
    library = Library(json.loads((work / "cells_lib.json").read_text()),
                      json.loads((work / "cells_functional.json").read_text()))
    return library, seconds


# CONNECTIVITY

class Design:
    def __init__(self, module, library, blocks):
        self.module = module
        self.library = library
        self.blocks = blocks
        self.parent = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise CheckError(f"{module.name}: assign of {len(right)} bits to {len(left)} bits")
            for target, source in zip(left, right):
                self.union(target, source)

        self.loads = {}
        self.driver = {}
        self.cells = []
        for cell, name, pins in module.instances:
            if cell in blocks:
                directions = dict(blocks[cell].ports)
                connections = {}
                for pin, bits in pins.items():
                    port_bits = blocks[cell].bits(pin)
                    if pin not in directions or len(bits) != len(port_bits):
                        raise CheckError(f"{module.name}: pin {pin} of {name} does not match block {cell}")
                    for port_bit, bit in zip(port_bits, bits):
                        connections[port_bit] = (self.find(bit), directions[pin])
            elif cell in library.pins:
                directions = library.pins[cell]
                connections = {}
                for pin, bits in pins.items():
                    width = library.widths[cell].get(pin)
                    if pin not in directions or (bits and len(bits) != width):
                        raise CheckError(f"{module.name}: pin {pin} of {name} does not match cell {cell}")
                    if width == 1 and bits:
                        connections[pin] = (self.find(bits[0]), directions[pin])
                    else:
                        for offset, bit in enumerate(bits):
                            connections[f"{pin}[{width - 1 - offset}]"] = (self.find(bit), directions[pin])
            else:
                continue
            index = len(self.cells)
            self.cells.append((cell, name, connections))
            for pin, (net, direction) in connections.items():
                if direction == "output":
                    if net in self.driver and not net.startswith("1'b"):
                        raise CheckError(f"{module.name}: net {net} has two drivers")
                    self.driver[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
        for name, direction in module.ports:
            if direction == "input":
                for bit in module.bits(name):
                    self.driver[self.find(bit)] = (None, bit)

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first.startswith("1'b"):
            self.parent[second] = first
        else:
            self.parent[first] = second

    def kind(self, index):
        cell = self.cells[index][0]
        return "block" if cell in self.blocks else self.library.kind.get(cell, "logic")

    def pin_net(self, index, pin):
        connection = self.cells[index][2].get(pin)
        return connection[0] if connection else None

    def source(self, net, through_gates=True):
        """Walks back through buffers, inverters and clock gates to a port."""
        inverted = False
        seen = set()
        while net not in seen:
            seen.add(net)
            if net.startswith("1'b"):
                return net, inverted
            if net not in self.driver:
                return f"undriven net {net}", inverted
            index, pin = self.driver[net]
            if index is None:
                return pin, inverted
            cell = self.cells[index][0]
            kind = self.kind(index)
            if kind == "buffer":
                inverted ^= self.library.inverts[cell]
                net = self.pin_net(index, self.library.input_pin(cell))
            elif kind == "gate" and through_gates:
                net = self.pin_net(index, "CLK")
            else:
                return f"{cell} {self.cells[index][1]}", inverted
            if net is None:
                return f"unconnected input of {self.cells[index][1]}", inverted
        return f"loop at net {net}", inverted


# CHAIN TRACE

def trace(design, block_chains, top, errors, notes):
    module = design.module
    chain_in = module.bits("scan_in") if "scan_in" in dict(module.ports) else []
    chain_out = module.bits("scan_out") if "scan_out" in dict(module.ports) else []
    if not chain_in or len(chain_in) != len(chain_out):
        raise CheckError(f"{module.name}: scan_in and scan_out ports missing or of different widths")
    count = len(chain_in)
    chain_in.reverse()
    chain_out.reverse()
    if top in CHAIN_COUNTS and CHAIN_COUNTS[top] != count:
        errors.append(f"{count} chains, expected {CHAIN_COUNTS[top]}")
    out_index = {design.find(bit): chain for chain, bit in enumerate(chain_out)}

    scan_cells = {index for index in range(len(design.cells)) if design.kind(index) == "scan"}
    owner = {}
    chains = []
    for chain in range(count):
        net = design.find(chain_in[chain])
        length = 0
        inversions = 0
        flops = []
        blocks = []
        through = []
        complete = False
        while True:
            ends = {}
            conflict = None
            stack = [(net, 0)]
            seen = {}
            while stack:
                current, parity = stack.pop()
                if current in seen:
                    if seen[current] != parity:
                        conflict = current
                    continue
                seen[current] = parity
                if current in out_index:
                    ends[("out", out_index[current])] = parity
                for index, pin in design.loads.get(current, ()):
                    kind = design.kind(index)
                    cell = design.cells[index][0]
                    if kind == "buffer":
                        target = design.pin_net(index, design.library.output_pin(cell))
                        if target is not None:
                            stack.append((target, parity ^ design.library.inverts[cell]))
                    elif kind == "scan" and pin == "SI":
                        ends[("flop", index)] = parity
                    elif kind == "block" and pin.startswith("scan_in["):
                        ends[("block", index, int(pin[8:-1]))] = parity
            where = f"after {len(flops)} flops" + (f" ({design.cells[flops[-1]][1]})" if flops else "")
            if conflict:
                errors.append(f"chain {chain}: net {conflict} is reached both inverted and not, {where}")
                break
            if not ends:
                errors.append(f"chain {chain}: broken {where}, net {net} reaches no scan input")
                break
            if len(ends) > 1:
                names = ", ".join(describe(design, end) for end in list(ends)[:4])
                errors.append(f"chain {chain}: forks {where} into {names}")
                break
            (end, parity), = ends.items()
            inversions += parity
            if end[0] == "out":
                if end[1] != chain:
                    errors.append(f"chain {chain}: ends at scan_out[{end[1]}]")
                    break
                complete = True
                break
            index = end[1]
            key = end[1:]
            if key in owner:
                errors.append(f"chain {chain}: reaches {describe(design, end)}, already on chain {owner[key]}")
                break
            owner[key] = chain
            if end[0] == "flop":
                cell = design.cells[index][0]
                flops.append(index)
                length += 1
                inversions += design.library.inverts[cell]
                net = design.pin_net(index, design.library.output_pin(cell))
            else:
                inner = end[2]
                block_name = design.cells[index][0]
                inner_length, inner_inversions = block_chains[block_name][inner]
                length += inner_length
                inversions += inner_inversions
                blocks.append((index, inner, inner_length))
                through.append(f"{design.cells[index][1]}.{inner}")
                net = design.pin_net(index, f"scan_out[{inner}]")
            if net is None:
                errors.append(f"chain {chain}: output of {design.cells[index][1]} is unconnected")
                break
        chains.append({"chain": chain, "length": length, "inverted": inversions % 2, "complete": complete,
                       "flops": flops, "blocks": blocks, "through": through})

    orphans = sorted(design.cells[index][1] for index in scan_cells if (index,) not in owner)
    if orphans:
        errors.append(f"{len(orphans)} scan flops on no chain: " + ", ".join(orphans[:10])
                      + (" ..." if len(orphans) > 10 else ""))

    # CLOCK AND SCAN ENABLE
    expected_clocks = CHAIN_CLOCKS.get(top, {})
    for entry in chains:
        chain = entry["chain"]
        clock = expected_clocks.get(chain, DEFAULT_CHAIN_CLOCK)
        sources = {}
        for index in entry["flops"]:
            source = design.source(design.pin_net(index, "CLK") or "unconnected")
            sources.setdefault(source, design.cells[index][1])
        for index, _, _ in entry["blocks"]:
            source = design.source(design.pin_net(index, "clk") or "unconnected")
            sources.setdefault(source, design.cells[index][1])
        entry["clocks"] = sorted({source[0] for source in sources})
        for (source, inverted), example in sources.items():
            if source != clock or inverted:
                errors.append(f"chain {chain}: {example} is clocked from {'inverted ' if inverted else ''}{source}, "
                              f"expected {clock}")
        wanted = expected_block(top, chain)
        found = [(design.cells[index][1], inner) for index, inner, _ in entry["blocks"]]
        if wanted and found != [wanted]:
            errors.append(f"chain {chain}: passes through {found or 'no block'}, expected {wanted[0]} chain {wanted[1]}")

    enables = [index for index in range(len(design.cells)) if design.kind(index) in ("scan", "gate", "block")]
    wrong = {}
    for index in enables:
        pin = "scan_en" if design.kind(index) == "block" else "SE"
        source = design.source(design.pin_net(index, pin) or "unconnected", through_gates=False)
        if source != ("scan_en", False):
            wrong.setdefault(source, []).append(design.cells[index][1])
    for (source, inverted), names in wrong.items():
        errors.append(f"{len(names)} scan enables from {'inverted ' if inverted else ''}{source}, "
                      f"not scan_en: " + ", ".join(names[:5]))
    plain = sum(1 for index in range(len(design.cells)) if design.kind(index) == "flop")
    notes.append(f"{module.name}: {len(scan_cells)} scan flops, {plain} plain flops, "
                 f"{sum(1 for index in range(len(design.cells)) if design.kind(index) == 'gate')} clock gates")
    return chains


def describe(design, end):
    if end[0] == "out":
        return f"scan_out[{end[1]}]"
    if end[0] == "flop":
        return design.cells[end[1]][1]
    return f"{design.cells[end[1]][1]} chain {end[2]}"


# SHIFT SIMULATION

def cell_models(modules, library, work, macros):
    used = {}
    for module in modules.values():
        for cell, _, pins in module.instances:
            used.setdefault(cell, []).append(pins)
    models = []
    missing = []
    gate_template = (ROOT / "tb" / "scan" / "clock_gate_model.v").read_text()
    for cell, uses in sorted(used.items()):
        if cell in modules or cell in macros or cell in library.modelled:
            continue
        if library.kind.get(cell) == "gate":
            models.append(gate_template.replace("ICG_CELL", cell))
        elif cell in library.pins:
            missing.append(cell)
        else:
            if all(not pins for pins in uses):
                models.append(f"module {cell};\nendmodule\n")
            else:
                missing.append(cell)
    if missing:
        raise CheckError("no simulation model for cells: " + ", ".join(missing))
    path = work / "extra_cells.v"
    path.write_text("\n".join(models))
    return path


def stimulus(lengths, seed):
    longest = max(lengths)
    segment = (longest + 16 + 3) // 4 * 4
    cycles = 2 * segment + longest + 8
    streams = []
    generator = random.Random(seed)
    for _ in lengths:
        bits = [int(bit) for bit in "0011" * (segment // 4)]
        bits += [generator.randint(0, 1) for _ in range(cycles - segment)]
        streams.append(sum(bit << cycle for cycle, bit in enumerate(bits)))
    return streams, cycles, segment


def testbench(module, cycles):
    ports = module.ports
    chains = module.width("scan_in")
    clocks = [name for name, direction in ports if direction == "input" and CLOCK_PORT.search(name)]
    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", ""]
    for name, direction in ports:
        width = module.width(name)
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name in clocks or name == "scan_in":
            lines.append(f"  reg {vector}{name} = '0;")
        else:
            value = next(value for pattern, value in SHIFT_INPUTS if pattern.search(name))
            lines.append(f"  wire {vector}{name} = {{{width}{{1'b{value}}}}};")
    lines += ["", f"  reg [{chains - 1}:0] stimulus [0:{cycles - 1}];", "  integer cycle;", "  integer handle;", "",
              f"  {module.name} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for name, _ in ports))
    lines += ["  );", "", "  initial begin", "    $readmemh(\"stimulus.hex\", stimulus);",
              "    handle = $fopen(\"observed.hex\", \"w\");",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin", "      #5;"]
    lines += [f"      {name} = 1'b0;" for name in clocks]
    lines += ["      scan_in = stimulus[cycle];", "      #1;", "      $fwrite(handle, \"%h\\n\", scan_out);", "      #4;"]
    lines += [f"      {name} = 1'b1;" for name in clocks]
    lines += ["    end", "    $fclose(handle);", f"    $display(\"SCAN SIM END %0d\", {cycles});", "    $finish;",
              "  end", "", "endmodule", ""]
    return "\n".join(lines), clocks


def simulate(modules, top, chains, library, netlists, macro_models, work, args):
    lengths = [entry["length"] for entry in chains]
    streams, cycles, segment = stimulus(lengths, args.seed)
    count = len(chains)
    digits = (count + 3) // 4
    with open(work / "stimulus.hex", "w") as handle:
        for cycle in range(cycles):
            value = sum(((streams[chain] >> cycle) & 1) << chain for chain in range(count))
            handle.write(f"{value:0{digits}x}\n")
    bench, clocks = testbench(modules[top], cycles)
    (work / "scan_tb.sv").write_text(bench)
    macros = set()
    for path in macro_models:
        macros.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    extra = cell_models(modules, library, work, macros)

    # Verilator refuses an instance named like a net, which is illegal Verilog anyway, so such
    # instances are renamed in a copy of the netlist.
    sources = []
    for path in netlists:
        places = sorted(module.places[name] for module in modules.values() if module.path == path
                        for _, name, _ in module.instances if name in module.nets)
        if not places:
            sources.append(path)
            continue
        text = path.read_text(errors="replace")
        pieces = []
        last = 0
        for start, end in places:
            pieces += [text[last:end], "_cell"]
            last = end
        pieces.append(text[last:])
        copy = work / f"renamed_{path.name}"
        copy.write_text("".join(pieces))
        sources.append(copy)
        print(f"{path.name}: {len(places)} instances share a name with a net, renamed in {copy.name}: "
              + ", ".join(text[start:end] for start, end in places[:5]))

    # The shift run takes seconds, so the C++ is compiled without optimization. Verilator's own
    # optimization must stay on, because without it the build and run are each twenty times longer.
    objects = work / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_tb", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTITOP", "--x-assign", "unique", "--x-initial", "unique",
               "-j", str(args.threads), "--build-jobs", str(args.threads),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", str(objects), "-o", "scan_sim"]
    # Each block is verilated once as a hierarchical block. Inlined, the eight slices of the top
    # did not finish verilating within 20 minutes.
    blocks = [name for name in modules if name != top and any(
        cell == name for module in modules.values() for cell, _, _ in module.instances)]
    if blocks:
        control = work / "blocks.vlt"
        control.write_text("`verilator_config\n" + "".join(f'hier_block -module "{name}"\n' for name in blocks))
        command += ["--hierarchical", str(control)]
    command += [str(work / "scan_tb.sv"), str(work / "cells.v"),
               str(extra)] + [str(path) for path in macro_models] + [str(path) for path in sources]
    build_seconds = run(command, work / "verilator.log", args.timeout)
    run_seconds = run([str(objects / "scan_sim"), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"],
                      work / "sim.log", args.timeout, cwd=work)
    if f"SCAN SIM END {cycles}" not in (work / "sim.log").read_text(errors="replace"):
        raise CheckError(f"simulation stopped before its end (log {work / 'sim.log'})")
    observed_lines = (work / "observed.hex").read_text().split()
    if len(observed_lines) != cycles:
        raise CheckError(f"observed {len(observed_lines)} cycles of {cycles}")
    observed = [0] * count
    for cycle, line in enumerate(observed_lines):
        if any(digit in line.lower() for digit in "xz"):
            raise CheckError(f"scan_out unknown at cycle {cycle}")
        value = int(line, 16)
        for chain in range(count):
            observed[chain] |= ((value >> chain) & 1) << cycle

    results = []
    full = (1 << cycles) - 1
    for entry in chains:
        chain, length, inverted = entry["chain"], entry["length"], entry["inverted"]
        window = full & ~((1 << length) - 1)
        expected = ((streams[chain] << length) ^ (full if inverted else 0)) & window
        difference = (observed[chain] ^ expected) & window
        errors = difference.bit_count()
        first = (difference & -difference).bit_length() - 1 if errors else None
        fit = None
        if errors:
            fit = best_fit(streams[chain], observed[chain], cycles, full)
        results.append((chain, length, inverted, cycles - length, errors, first, fit))
    return results, cycles, segment, build_seconds, run_seconds, clocks


def best_fit(stream, observed, cycles, full):
    best = None
    for delay in range(0, cycles - 32):
        window = full & ~((1 << delay) - 1)
        for inverted in (0, 1):
            expected = ((stream << delay) ^ (full if inverted else 0)) & window
            misses = ((observed ^ expected) & window).bit_count()
            if best is None or misses < best[2]:
                best = (delay, inverted, misses, cycles - delay)
    return best


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist and shift through them.")
    parser.add_argument("netlists", nargs="+", help="netlist of the level, then the netlists of its blocks")
    parser.add_argument("--top", help="top module (default: the one module that no other instantiates)")
    parser.add_argument("--out", help="output folder (default $SCAN_SIM_OUT or build/checks/scan_shift_sim, "
                                      "then the top's name)")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains without simulating")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=int(os.environ.get("SCAN_SIM_TIMEOUT", "1200")),
                        help="seconds for each tool run")
    args = parser.parse_args()
    started = time.monotonic()
    try:
        return check(args, started)
    except CheckError as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1
    except (OSError, ValueError, KeyError, IndexError, RecursionError) as error:
        print(f"SCAN SHIFT FAIL: {type(error).__name__}: {error}")
        return 1


def check(args, started):
    tools = ["yosys"] + ([] if args.trace_only else ["verilator", "make", "g++"])
    for tool in tools:
        if shutil.which(tool) is None:
            raise CheckError(f"tool not found: {tool}")
    netlists = [Path(path).resolve() for path in args.netlists]
    missing = [str(path) for path in netlists if not path.is_file()]
    if missing:
        raise CheckError("missing netlist: " + ", ".join(missing))
    macro_models = sorted((ROOT / "rtl" / "models").glob("*.v"))
    gate_model = ROOT / "tb" / "scan" / "clock_gate_model.v"
    if not macro_models or not gate_model.is_file():
        raise CheckError("missing models under rtl/models or tb/scan")

    modules = read_netlists(netlists)
    instantiated = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [args.top] if args.top else [name for name in modules if name not in instantiated]
    if len(tops) != 1 or tops[0] not in modules:
        raise CheckError(f"cannot tell the top module among {sorted(modules)}; use --top")
    top = tops[0]
    base = Path(args.out or os.environ.get("SCAN_SIM_OUT") or ROOT / "build" / "checks" / "scan_shift_sim" / top)
    work = base.resolve()
    work.mkdir(parents=True, exist_ok=True)
    read_seconds = time.monotonic() - started

    library, cell_seconds = build_library(work, macro_models, args.timeout)
    print(f"{top}: read {len(netlists)} netlists in {read_seconds:.1f} s, cell models in {cell_seconds:.1f} s")

    # Blocks are traced first, so that the level above can count through them.
    order = []

    def visit(name):
        for cell, _, _ in modules[name].instances:
            if cell in modules and cell not in order:
                visit(cell)
        if name not in order:
            order.append(name)
    visit(top)

    errors = []
    notes = []
    block_chains = {}
    traced = {}
    for name in order:
        blocks = {cell: modules[cell] for cell in order if cell != name}
        design = Design(modules[name], library, blocks)
        found = []
        chains = trace(design, block_chains, name, found, notes)
        errors += [f"{name}: {item}" for item in found]
        block_chains[name] = [(entry["length"], entry["inverted"]) for entry in chains]
        traced[name] = chains

    for note in notes:
        print(note)
    chains = traced[top]
    for name in order:
        print(f"{name}:")
        print(f"{'chain':>5} {'length':>7} {'inverted':>8} {'clock':8} {'through':14} {'complete':>8}")
        for entry in traced[name]:
            through = ", ".join(entry["through"]) or "-"
            print(f"{entry['chain']:5d} {entry['length']:7d} {'yes' if entry['inverted'] else 'no':>8} "
                  f"{','.join(entry.get('clocks', [])) or '-':8} {through:14} "
                  f"{'yes' if entry['complete'] else 'NO':>8}")
    for error in errors:
        print(f"  error: {error}")

    complete = all(entry["complete"] for name in order for entry in traced[name])
    if args.trace_only or not complete:
        reason = "--trace-only" if args.trace_only else "a chain is incomplete"
        print(f"shift simulation not run ({reason})")
        if errors:
            print(f"SCAN SHIFT FAIL: {len(errors)} structural errors in {top}")
            return 1
        if not args.trace_only:
            raise CheckError("no simulation result")
        print(f"SCAN SHIFT TRACE PASS: {top}, {len(chains)} chains, simulation not run")
        return 0

    results, cycles, segment, build_seconds, run_seconds, clocks = simulate(
        modules, top, chains, library, netlists, macro_models, work, args)
    print(f"shift simulation: {cycles} cycles at 10 ns on {', '.join(clocks)}, pattern 0011 for {segment} cycles "
          f"then random (seed {args.seed}); build {build_seconds:.0f} s, run {run_seconds:.0f} s")
    failed = 0
    for chain, length, inverted, compared, misses, first, fit in results:
        if misses:
            failed += 1
            text = f"  chain {chain}: {misses} of {compared} bits wrong, first at cycle {first}"
            if fit:
                delay, fit_inverted, fit_misses, _ = fit
                text += (f"; closest fit is a delay of {delay}{' inverted' if fit_inverted else ''} "
                         f"with {fit_misses} bits wrong")
            print(text)
    print(f"compared {sum(result[3] for result in results)} bits over {len(results)} chains, "
          f"{failed} chains wrong; total {time.monotonic() - started:.0f} s")
    if errors or failed:
        print(f"SCAN SHIFT FAIL: {len(errors)} structural errors, {failed} chains shift wrongly in {top}")
        return 1
    print(f"SCAN SHIFT PASS: {top}, {len(chains)} chains of {min(r[1] for r in results)} to "
          f"{max(r[1] for r in results)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
