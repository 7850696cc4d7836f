#!/usr/bin/env python3
# =============================================================================
# scan_chains.py  Scan chains traced through a stitched netlist
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

from cell_models import read_models

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]|\S")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
PASS_CELL = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
INVERTING_CELL = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
STUB_FLOPS = 2
CHAIN_LIMIT = 1200


# -----------------------------------------------------------------------------
# Netlist reader
# -----------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, bits)
        self.widths = {}       # name -> bits, for ports and wires
        self.instances = []    # [cell, name, {pin: [net or None]}]


def bus_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(token):
    size, value = token.split("'")
    value = value.lstrip("sS")
    radix, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if radix == "b":
        bits = list(digits)
    elif radix == "h":
        bits = [bit for digit in digits for bit in (f"{int(digit, 16):04b}" if digit not in "xz?" else digit * 4)]
    elif radix == "o":
        bits = [bit for digit in digits for bit in (f"{int(digit, 8):03b}" if digit not in "xz?" else digit * 3)]
    else:
        bits = list(f"{int(digits):b}")
    width = int(size) if size else len(bits)
    bits = (["0"] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
        text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise SyntaxError(f"expected {expected or 'a token'} near token {self.position}, found {token}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.skip_group()
        if self.peek() == "(":
            self.skip_group()
        self.take(";")
        while self.peek() != "endmodule":
            if self.peek() is None:
                raise SyntaxError(f"{module.name}: no endmodule")
            self.statement(module)
        self.take("endmodule")
        return module

    def skip_group(self):
        if self.peek() == "#":
            self.take()
        depth = 0
        while True:
            token = self.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def statement(self, module):
        head = self.peek()
        if head in KEYWORDS:
            self.declaration(module)
        elif head == "assign":
            self.take()
            while True:
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                if len(target) != len(source):
                    raise SyntaxError(f"{module.name}: assign of {len(source)} bits to {len(target)}")
                for left, right in zip(target, source):
                    module.instances.append(["assign", f"assign {left}", {"A": [right], "Y": [left]}])
                if self.peek() != ",":
                    break
                self.take()
            self.take(";")
        else:
            self.instance(module)

    def declaration(self, module):
        kind = self.take()
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        msb = lsb = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
        while True:
            name = self.take()
            bits = bus_bits(name, msb, lsb) if msb is not None else [name]
            module.widths[name] = bits
            if kind in ("input", "output", "inout"):
                module.ports[name] = (kind, bits)
            if self.peek() == "=":
                raise SyntaxError(f"{module.name}: assignment in declaration of {name}")
            if self.take() == ";":
                return

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            self.skip_group()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else [None]
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append([cell, name, pins])

    def expression(self, module):
        token = self.take()
        if token == "{":
            if re.fullmatch(r"\d+", self.peek()) and self.peek(1) == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take()
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.take("]")
                return bus_bits(token, msb, lsb)
            self.take("]")
            return [f"{token}[{msb}]"]
        return list(module.widths.get(token, [token]))


def read_netlist(path):
    modules = Parser(Path(path).read_text()).modules()
    if not modules:
        raise SystemExit(f"{path}: no module")
    return modules


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------
class Design:
    def __init__(self, top, cells, macros):
        self.top = top
        self.cells = cells
        self.macros = macros
        self.sinks = {}
        self.driver = {}
        self.unknown_cells = set()
        self.scan_outputs = {bit for bit in self.port_bits("output") if bit.split("[")[0] == "scan_out"}
        for direction, bits in top.ports.values():
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = ("port", bit)
        for index, (cell, name, pins) in enumerate(top.instances):
            directions = self.directions(cell)
            if directions is None:
                self.unknown_cells.add(cell)
                continue
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    if net is None or net.startswith("1'b"):
                        continue
                    label = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                    if directions.get(pin) == "output":
                        self.driver[net] = (index, label)
                    else:
                        self.sinks.setdefault(net, []).append((index, label))

    def directions(self, cell):
        if cell == "assign":
            return {"A": "input", "Y": "output"}
        if cell in self.macros:
            return {pin: direction for pin, (direction, _) in self.macros[cell].ports.items()}
        base = re.sub(r"_ASAP7_75t_(L|SL|R)$", "", cell)
        if base in self.cells:
            return dict(self.cells[base])
        return None

    def base(self, index):
        return re.sub(r"_ASAP7_75t_(L|SL|R)$", "", self.top.instances[index][0])

    def pass_output(self, index):
        cell, _, pins = self.top.instances[index]
        if cell == "assign":
            return pins["Y"][0], False
        base = self.base(index)
        if not PASS_CELL.match(base):
            return None, False
        outputs = [nets[0] for pin, nets in pins.items() if self.directions(cell).get(pin) == "output"]
        return (outputs[0] if outputs else None), bool(INVERTING_CELL.match(base))

    def pin_net(self, index, pin):
        nets = self.top.instances[index][2].get(pin)
        return nets[0] if nets else None

    def successors(self, net, macro_pin="scan_in"):
        """Scan inputs, scan output ports and macro scan pins reached from a
        net through buffers and inverters, each with its inversion count."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in self.scan_outputs:
                found.append(("port", net, inversions))
            for index, pin in self.sinks.get(net, []):
                cell = self.top.instances[index][0]
                if cell in self.macros:
                    if pin.split("[")[0] == macro_pin:
                        found.append(("macro", (index, pin), inversions))
                    continue
                if SCAN_FLOP.match(self.base(index)) and pin == "SI":
                    found.append(("flop", index, inversions))
                    continue
                output, inverting = self.pass_output(index)
                if output is not None and pin in ("A", "I"):
                    stack.append((output, inversions + inverting))
        return found

    def port_bits(self, direction):
        return {bit for kind, bits in self.top.ports.values() if kind == direction for bit in bits}

    def root(self, net, through_gates=False, memo=None):
        """Port that drives a net through buffers, inverters and, for clocks,
        clock gates: (port or None, inversions, clock gates passed)."""
        inversions = 0
        gates = 0
        seen = set()
        path = []
        while net is not None and net not in seen:
            if memo is not None and net in memo:
                port, more, more_gates = memo[net]
                result = (port, inversions + more, gates + more_gates)
                break
            seen.add(net)
            path.append((net, inversions, gates))
            driver = self.driver.get(net)
            if driver is None:
                result = (None, inversions, gates)
                break
            if driver[0] == "port":
                result = (driver[1], inversions, gates)
                break
            index = driver[0]
            output, inverting = self.pass_output(index)
            if output is not None:
                nets = self.top.instances[index][2]
                net = (nets.get("A") or nets.get("I") or [None])[0]
                inversions += inverting
                continue
            if through_gates and CLOCK_GATE.match(self.base(index)):
                net = self.top.instances[index][2].get("CLK", [None])[0]
                gates += 1
                continue
            result = (None, inversions, gates)
            break
        else:
            result = (None, inversions, gates)
        if memo is not None:
            for step, step_inversions, step_gates in path:
                memo[step] = (result[0], result[1] - step_inversions, result[2] - step_gates)
        return result


# -----------------------------------------------------------------------------
# Chain report
# -----------------------------------------------------------------------------
def read_report(path):
    chains = []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split()[:4] != ["group", "input", "output", "flops"]:
        raise SystemExit(f"{path}: no chain table")
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[3].isdigit():
            raise SystemExit(f"{path}: unparsed line: {line}")
        chains.append({"group": fields[0], "input": fields[1], "output": fields[2], "flops": int(fields[3])})
    if not chains:
        raise SystemExit(f"{path}: no chains")
    return chains


def port_index(bit):
    match = re.fullmatch(r"\w+\[(\d+)\]", bit)
    return int(match.group(1)) if match else 0


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
class Rules:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def rule(self, passed, name, detail):
        self.lines.append(f"{'pass' if passed else 'FAIL'}  {name:<30} {detail}")
        self.failures += not passed


def trace_chain(design, chain):
    """Follows one chain from its input port. Returns flops, inversions, end."""
    flops = []
    visited = set()
    net = chain["input"]
    inversions = 0
    while True:
        found = design.successors(net)
        if len(found) != 1:
            ends = ", ".join(describe(design, item) for item in found[:3]) or "nothing"
            return flops, inversions, f"after {len(flops)} flops reaches {ends}"
        kind, target, more = found[0]
        inversions += more
        if kind == "port":
            return flops, inversions, target
        if kind == "macro":
            return flops, inversions, f"enters {describe(design, found[0])}"
        if target in visited:
            return flops, inversions, f"loops at {design.top.instances[target][1]}"
        visited.add(target)
        flops.append(target)
        inversions += 1
        net = design.pin_net(target, "QN")
        if net is None:
            return flops, inversions, f"{design.top.instances[target][1]} has no QN"


def describe(design, item):
    kind, target, _ = item
    if kind == "port":
        return target
    if kind == "macro":
        return f"{design.top.instances[target[0]][1]}.{target[1]}"
    return design.top.instances[target][1]


def check(design, report, rules):
    chains = []
    on_chain = {}
    clock_memo = {}
    enable_memo = {}

    # Own chains
    for chain in report:
        flops, inversions, end = trace_chain(design, chain)
        for flop in flops:
            on_chain.setdefault(flop, []).append(chain["input"])
        reached = end == chain["output"]
        rules.rule(reached, f"chain {chain['input']}", f"to {end}" if reached else end)
        rules.rule(len(flops) == chain["flops"], f"chain {chain['input']} length",
                   f"{len(flops)} flops in the netlist, {chain['flops']} in the report")
        rules.rule(len(flops) <= CHAIN_LIMIT, f"chain {chain['input']} limit", f"{len(flops)} of {CHAIN_LIMIT}")

        roots = {}
        for flop in flops:
            port, clock_inversions, _ = design.root(design.pin_net(flop, "CLK"), True, clock_memo)
            roots[(port, clock_inversions % 2)] = roots.get((port, clock_inversions % 2), 0) + 1
        clock_ok = set(roots) == {(chain["group"], 0)} if flops else True
        rules.rule(clock_ok, f"chain {chain['input']} clock",
                   ", ".join(f"{count} on {port or 'no port'}{' inverted' if odd else ''}"
                             for (port, odd), count in sorted(roots.items(), key=str)))
        if not reached:
            inversions = len(flops) if len(flops) == chain["flops"] else chain["flops"]
        chains.append({"port": port_index(chain["input"]), "output": port_index(chain["output"]),
                       "length": chain["flops"], "traced": len(flops), "inversions": inversions,
                       "reached": reached, "group": chain["group"], "clock": chain["group"]})

    # Every scan flop on one chain, no plain flop left
    scan_flops = [index for index in range(len(design.top.instances))
                  if design.top.instances[index][0] not in design.macros and design.top.instances[index][0] != "assign"
                  and SCAN_FLOP.match(design.base(index))]
    plain = [design.top.instances[index][1] for index in range(len(design.top.instances))
             if design.top.instances[index][0] not in ("assign", *design.macros)
             and PLAIN_SEQUENTIAL.match(design.base(index))]
    missing = [design.top.instances[index][1] for index in scan_flops if index not in on_chain]
    twice = [design.top.instances[index][1] for index, ports in on_chain.items() if len(ports) > 1]
    rules.rule(not missing, "every scan flop on a chain",
               f"{len(scan_flops) - len(missing)} of {len(scan_flops)}" + (f", first off: {missing[0]}" if missing else ""))
    rules.rule(not twice, "no flop on two chains", f"{len(twice)} shared")
    rules.rule(not plain, "no plain flop or latch", f"{len(plain)}" + (f", first {plain[0]}" if plain else ""))

    # Scan enable of flops, clock gates and macros
    wrong = []
    checked = 0
    for index, (cell, name, pins) in enumerate(design.top.instances):
        if cell == "assign":
            continue
        pin = "scan_en" if cell in design.macros else "SE"
        if cell not in design.macros and not (SCAN_FLOP.match(design.base(index)) or CLOCK_GATE.match(design.base(index))):
            continue
        checked += 1
        port, inversions, _ = design.root((pins.get(pin) or [None])[0], False, enable_memo)
        if port != "scan_en" or inversions % 2:
            wrong.append(f"{name}.{pin}")
    rules.rule(checked > 0 and not wrong, "scan enable", f"{checked - len(wrong)} of {checked} pins from scan_en"
               + (f", first wrong {wrong[0]}" if wrong else ""))

    # Tile scan ports at the top
    tiles = sorted((index for index, (cell, _, _) in enumerate(design.top.instances) if cell in design.macros),
                   key=lambda index: design.top.instances[index][1])
    macro_clocks = {}
    for index in tiles:
        cell, name, pins = design.top.instances[index]
        match = re.fullmatch(r"u_tile_(\d+)", name)
        rules.rule(match is not None, f"tile {name}", "named u_tile_N" if match else "not named u_tile_N")
        if match is None:
            continue
        number = int(match.group(1))
        width = len(pins.get("scan_in", []))
        for position in range(width):
            bit = width - 1 - position
            port = f"scan_in[{number * width + bit}]"
            found = design.successors(port)
            wanted = (index, f"scan_in[{bit}]")
            good = len(found) == 1 and found[0][0] == "macro" and found[0][1] == wanted and found[0][2] % 2 == 0
            rules.rule(good, f"{name}.scan_in[{bit}]",
                       f"from {port}" if good else f"{port} reaches " + (", ".join(describe(design, item) for item in found) or "nothing"))
            out_net = pins.get("scan_out", [None] * width)[position]
            found = design.successors(out_net) if out_net else []
            wanted = f"scan_out[{number * width + bit}]"
            good = len(found) == 1 and found[0][0] == "port" and found[0][1] == wanted and found[0][2] % 2 == 0
            rules.rule(good, f"{name}.scan_out[{bit}]",
                       f"to {wanted}" if good else "reaches " + (", ".join(describe(design, item) for item in found) or "nothing"))
            chains.append({"port": number * width + bit, "output": number * width + bit, "length": STUB_FLOPS,
                           "traced": None, "inversions": 0, "reached": True, "group": name, "clock": None})
        clock_pins = [pin for pin, nets in pins.items()
                      if len(nets) == 1 and design.root(nets[0], True, clock_memo)[0] in {c["clock"] for c in chains if c["clock"]}]
        macro_clocks[index] = clock_pins
        rules.rule(len(clock_pins) == 1, f"{name} clock pin", ", ".join(clock_pins) or "none from a chain clock")

    ports = design.port_bits("input")
    scan_inputs = sorted(port_index(bit) for bit in ports if bit.startswith("scan_in"))
    covered = sorted(chain["port"] for chain in chains)
    rules.rule(covered == scan_inputs, "every scan input checked", f"{len(covered)} of {len(scan_inputs)} ports")
    return chains, macro_clocks


# -----------------------------------------------------------------------------
# Testbench files
# -----------------------------------------------------------------------------
def write_parameters(path, chains, period_ps, width):
    chains = sorted(chains, key=lambda chain: chain["port"])

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    lines = [
        f"localparam int SHIFT_PERIOD_PS = {period_ps};",
        f"localparam int SCAN_PORTS      = {width};",
        f"localparam int CHAINS          = {len(chains)};",
        f"localparam int LONGEST         = {max(chain['length'] for chain in chains)};",
        f"localparam int CHAIN_IN     [CHAINS] = {array(chain['port'] for chain in chains)};",
        f"localparam int CHAIN_OUT    [CHAINS] = {array(chain['output'] for chain in chains)};",
        f"localparam int CHAIN_LENGTH [CHAINS] = {array(chain['length'] for chain in chains)};",
        f"localparam bit CHAIN_INVERTED [CHAINS] = {array(chain['inversions'] % 2 for chain in chains)};",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def write_instance(path, design, clocks):
    # Functional inputs are held unknown, so that a shift path that depends
    # on them shows X at its scan output
    lines = [f"{design.top.name} dut ("]
    connections = []
    for name, (direction, bits) in design.top.ports.items():
        if name in ("scan_in", "scan_out", "scan_en"):
            connections.append(f"  .{name}({name})")
        elif name in clocks:
            connections.append(f"  .{name}(shift_clock)")
        elif direction == "input":
            connections.append(f"  .{name}({len(bits)}'bx)" if len(bits) > 1 else f"  .{name}(1'bx)")
        else:
            connections.append(f"  .{name}()")
    lines.append(",\n".join(connections))
    lines.append(");")
    Path(path).write_text("\n".join(lines) + "\n")


def write_stubs(path, macros, clock_pins):
    text = ["`timescale 1ns/1ps", ""]
    for name, module in macros.items():
        clock = clock_pins.get(name)
        if clock is None:
            continue
        ports = list(module.ports)
        text.append(f"module {name} ({', '.join(ports)});")
        for port, (direction, bits) in module.ports.items():
            width = f"[{len(bits) - 1}:0] " if len(bits) > 1 else ""
            text.append(f"  {direction} {width}{port};")
        width = len(module.ports["scan_in"][1])
        text.append(f"  reg [{width - 1}:0] stage [0:{STUB_FLOPS - 1}];")
        text.append(f"  always @(posedge {clock}) begin")
        text.append("    stage[0] <= (scan_en === 1'b1) ? scan_in : 'x;")
        for step in range(1, STUB_FLOPS):
            text.append(f"    stage[{step}] <= (scan_en === 1'b1) ? stage[{step - 1}] : 'x;")
        text.append("  end")
        text.append(f"  assign scan_out = stage[{STUB_FLOPS - 1}];")
        for port, (direction, bits) in module.ports.items():
            if direction == "output" and port != "scan_out":
                text.append(f"  assign {port} = 'x;")
        text.append("endmodule")
        text.append("")
    Path(path).write_text("\n".join(text))


def shift_period(sdc):
    match = re.search(r"^\s*set\s+shift_period\s+(\d+)", Path(sdc).read_text(), re.M)
    if match is None:
        raise SystemExit(f"{sdc}: no shift_period")
    return int(match.group(1))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True, help="chain report of the stitching step")
    parser.add_argument("--sdc", required=True, help="shift mode constraints")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro", action="append", default=[], help="netlist whose module is a black box here")
    parser.add_argument("--out", required=True, help="folder for the testbench files and the table")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise SystemExit(f"{args.netlist}: no module {args.top}")
    macros = {}
    for path in args.macro:
        for name, module in read_netlist(path).items():
            if name != args.top:
                macros[name] = module
    design = Design(modules[args.top], read_models(args.models), macros)
    report = read_report(args.report)

    rules = Rules()
    rules.rule(not design.unknown_cells, "cells with a model",
               f"{len(design.unknown_cells)} unknown" + (f": {sorted(design.unknown_cells)[0]}" if design.unknown_cells else ""))
    chains, macro_clocks = check(design, report, rules)

    clocks = {chain["clock"] for chain in chains if chain["clock"]}
    clock_pins = {design.top.instances[index][0]: pins[0] for index, pins in macro_clocks.items() if len(pins) == 1}
    write_parameters(out / "scan_chains.svh", chains, shift_period(args.sdc), len(design.top.ports["scan_in"][1]))
    write_instance(out / "scan_dut.svh", design, clocks)
    write_stubs(out / "scan_macros.sv", macros, clock_pins)

    table = [f"{'input':<14} {'output':<14} {'group':<10} {'flops':>6} {'inverting':>10}  polarity"]
    for chain in sorted(chains, key=lambda chain: chain["port"]):
        if chain["traced"] is None:
            continue
        inverting = chain["inversions"] if chain["reached"] else "-"
        polarity = ("inverted" if chain["inversions"] % 2 else "true") if chain["reached"] else "broken"
        table.append(f"{'scan_in[' + str(chain['port']) + ']':<14} {'scan_out[' + str(chain['output']) + ']':<14} "
                     f"{chain['group']:<10} {chain['traced']:>6} {inverting:>10}  {polarity}")
    macro_chains = sum(1 for chain in chains if chain["traced"] is None)
    if macro_chains:
        table.append(f"{macro_chains} chains pass through tiles, each modelled by {STUB_FLOPS} flops")
    summary = f"scan chains {args.top}: {rules.failures} rules failed" if rules.failures else f"scan chains {args.top}: pass"
    text = "\n".join(table + [""] + rules.lines + ["", summary]) + "\n"
    (out / "chains.rpt").write_text(text)
    for line in table + [line for line in rules.lines if line.startswith("FAIL")][:20] + [summary]:
        print(line)
    return 1 if rules.failures else 0


if __name__ == "__main__":
    sys.exit(main())
