#!/usr/bin/env python3
"""Check that output ports of a flat netlist leave straight from registers.

Every bit of a port named by --require must be driven by a flip-flop through
buffers and inverters only, or be tied where --constant allows it. The table
printed covers every output port of the top module.
"""

import argparse
import gzip
import re
import sys
from collections import defaultdict


class CheckError(Exception):
    pass


# Liberty

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", encoding="utf-8", errors="replace")
    return open(path, encoding="utf-8", errors="replace")


GROUP = re.compile(r"^\s*(\w+)\s*\((.*?)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;")


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.sequential = False
        self.clock_gate = False

    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == "input"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        with open_text(path) as text:
            for line in text:
                opens, closes = line.count("{"), line.count("}")
                group = GROUP.match(line) if opens else None
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    stack.append((kind, name))
                    opens -= 1
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, Cell(name))
                    elif cell is not None and kind in ("ff", "ff_bank"):
                        cell.sequential = True
                else:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and cell is not None and stack and stack[-1][0] in ("pin", "bus"):
                        pin = re.sub(r"\[.*\]$", "", stack[-1][1])
                        if attribute.group(1) == "direction":
                            cell.direction[pin] = attribute.group(2).strip()
                        else:
                            cell.function[pin] = attribute.group(2).strip()
                    elif cell is not None and "clock_gating_integrated_cell" in line:
                        cell.clock_gate = True
                stack.extend([("", "")] * opens)
                for _ in range(closes):
                    if not stack:
                        raise CheckError(f"{path}: unbalanced braces")
                    kind, _name = stack.pop()
                    if kind == "cell" and len(stack) == 1:
                        cell = None
        if stack:
            raise CheckError(f"{path}: file ends inside a group")
    if not cells:
        raise CheckError("no cell found in the Liberty files")
    return cells


def one_input(function, inputs):
    """The input pin of a buffer ('A') or an inverter ('!A'), else None."""
    text = function.replace(" ", "")
    while text.startswith("(") and text.endswith(")"):
        text = text[1:-1]
    if text.startswith("!"):
        text = text[1:]
    elif text.endswith("'"):
        text = text[:-1]
    while text.startswith("(") and text.endswith(")"):
        text = text[1:-1]
    return text if text in inputs else None


# Netlist

TOKEN = re.compile(r"\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\\\S+|\w+(?:\s*\[[^\]]*\])?|[{},]")


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_statements(body):
    statement = []
    escaped = False
    for char in body:
        if escaped:
            statement.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            statement.append(char)
        elif char == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(char)
    if "".join(statement).strip():
        raise CheckError("text after the last statement of the module")


RANGE = re.compile(r"^\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]$")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[[^\]]*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^(\\\S+|\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.\s*(\w+)\s*\(")


def read_netlist(path, top):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = strip_comments(handle.read())
    netlist = Netlist()
    modules = list(re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(\(.*?\))?\s*;(.*?)\bendmodule\b", text, flags=re.S))
    if not modules:
        raise CheckError(f"{path}: no module")
    chosen = [match for match in modules if top is None or match.group(1) == top]
    if len(chosen) != 1:
        raise CheckError(f"{path}: expected one module {top or ''}, found {len(chosen)}")
    module = chosen[0]
    netlist.top = module.group(1)
    for statement in split_statements(module.group(3)):
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, width, names = declaration.groups()
            msb, lsb = 0, 0
            vector = False
            if width:
                bounds = RANGE.match(width)
                if not bounds:
                    raise CheckError(f"unparsed width in: {statement[:120]}")
                msb, lsb = int(bounds.group(1)), int(bounds.group(2))
                vector = True
            for name in names.split(","):
                name = name.strip()
                if not name:
                    raise CheckError(f"unparsed declaration: {statement[:120]}")
                if vector:
                    netlist.widths[name] = (msb, lsb)
                if kind != "wire":
                    netlist.ports[name] = kind
            continue
        if statement.startswith("assign "):
            parts = statement[len("assign "):].split("=", 1)
            if len(parts) != 2:
                raise CheckError(f"unparsed assign: {statement[:120]}")
            netlist.assigns.append((parts[0].strip(), parts[1].strip()))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise CheckError(f"unparsed statement: {statement[:120]}")
        cell, name, body = instance.groups()
        connections = {}
        starts = list(CONNECTION.finditer(body))
        if not starts and body.strip():
            raise CheckError(f"{name}: connections by order are not read")
        for number, start in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(body)
            segment = body[start.end():end].rstrip().rstrip(",").rstrip()
            if not segment.endswith(")"):
                raise CheckError(f"{name}: unparsed connection of pin {start.group(1)}")
            connections[start.group(1)] = segment[:-1].strip()
        netlist.instances.append((cell, name.lstrip("\\"), connections))
    return netlist


def constant_bits(token):
    size, _, digits = token.partition("'")
    base, digits = digits[0].lower(), digits[1:].replace("_", "")
    width = int(size)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


def expand(expression, widths):
    """Bits of a connection, most significant first."""
    bits = []
    tokens = TOKEN.findall(expression)
    if "".join(tokens).replace(" ", "") != re.sub(r"\s+", "", expression):
        raise CheckError(f"unparsed connection: {expression[:120]}")
    for token in tokens:
        if token in "{},":
            continue
        if "'" in token:
            bits.extend(constant_bits(token))
            continue
        if token.startswith("\\"):
            bits.append(token)
            continue
        select = re.match(r"^(\w+)\s*\[\s*(-?\d+)\s*(?::\s*(-?\d+)\s*)?\]$", token)
        if select:
            name, high = select.group(1), int(select.group(2))
            low = int(select.group(3)) if select.group(3) is not None else high
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
        elif token in widths:
            high, low = widths[token]
            step = -1 if high >= low else 1
            bits.extend(f"{token}[{index}]" for index in range(high, low + step, step))
        else:
            bits.append(token)
    return bits


def port_bits(netlist, port):
    if port in netlist.widths:
        high, low = netlist.widths[port]
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]
    return [port]


# Tracing

def build_drivers(netlist, cells):
    drivers = {}

    def claim(net, driver):
        if net.startswith("1'b"):
            raise CheckError(f"{driver[1]} drives a constant")
        if net in drivers:
            raise CheckError(f"net {net} has two drivers: {drivers[net][1]} and {driver[1]}")
        drivers[net] = driver

    for cell_name, instance, connections in netlist.instances:
        cell = cells.get(cell_name)
        if cell is None:
            if connections:
                raise CheckError(f"cell {cell_name} of {instance} is in no Liberty file")
            continue
        for pin, expression in connections.items():
            if pin not in cell.direction:
                raise CheckError(f"{instance}: pin {pin} is not a pin of {cell_name}")
            if cell.direction[pin] != "output":
                continue
            for net in expand(expression, netlist.widths):
                claim(net, ("cell", instance, cell, pin))
    for left, right in netlist.assigns:
        targets = expand(left, netlist.widths)
        sources = expand(right, netlist.widths)
        if len(targets) != len(sources):
            raise CheckError(f"assign {left} = {right}: widths differ")
        for target, source in zip(targets, sources):
            claim(target, ("assign", f"assign {target}", source))
    return drivers


def register_group(instance):
    """u_finish.cph_nonce[50]$_DFF_P_ -> u_finish.cph_nonce"""
    name = instance.split("$")[0]
    return re.sub(r"\[\d+\]$", "", name)


def trace(net, netlist, drivers, connections, limit=64):
    """Follow one bit back through buffers and inverters: (kind, detail)."""
    for _ in range(limit):
        if net in ("1'b0", "1'b1"):
            return "constant", net
        if net.startswith("1'b"):
            return "logic", f"unknown value {net}"
        driver = drivers.get(net)
        if driver is None:
            base = re.sub(r"\[\d+\]$", "", net)
            if netlist.ports.get(base) == "input":
                return "logic", f"input port {net}"
            return "logic", f"undriven net {net}"
        if driver[0] == "assign":
            net = driver[2]
            continue
        _kind, instance, cell, pin = driver
        if cell.clock_gate:
            return "logic", f"clock gate {instance} ({cell.name})"
        if cell.sequential:
            return "register", instance
        function = cell.function.get(pin, "")
        if function in ("0", "1"):
            return "constant", f"{cell.name} {instance}"
        follow = one_input(function, cell.inputs()) if function else None
        if follow is None:
            return "logic", f"{cell.name} {instance}"
        expression = connections[instance].get(follow)
        if expression is None:
            raise CheckError(f"{instance}: pin {follow} is open")
        bits = expand(expression, netlist.widths)
        if len(bits) != 1:
            raise CheckError(f"{instance}: pin {follow} has {len(bits)} bits")
        net = bits[0]
    return "logic", f"more than {limit} buffers in a row"


# Report

def parse_allowance(text):
    match = re.match(r"^(\w+)(?:\[(\d+)(?::(\d+))?\])?$", text)
    if not match:
        raise CheckError(f"--constant {text}: expected PORT or PORT[MSB:LSB]")
    name = match.group(1)
    if match.group(2) is None:
        return name, None
    high = int(match.group(2))
    low = int(match.group(3)) if match.group(3) is not None else high
    return name, (min(high, low), max(high, low))


def bit_index(net):
    match = re.search(r"\[(\d+)\]$", net)
    return int(match.group(1)) if match else 0


def bit_ranges(indices):
    indices = sorted(set(indices), reverse=True)
    ranges = []
    for index in indices:
        if ranges and ranges[-1][1] == index + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return ",".join(f"{high}" if high == low else f"{high}:{low}" for high, low in ranges)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--top", help="top module, if the file holds several")
    parser.add_argument("--require", nargs="+", required=True, help="ports that must leave straight from registers")
    parser.add_argument("--constant", nargs="+", default=[],
                        help="PORT[MSB:LSB] bits of a required port that may be tied instead")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        netlist = read_netlist(args.netlist, args.top)
        drivers = build_drivers(netlist, cells)
        connections = {name: pins for _cell, name, pins in netlist.instances}
        allowed = defaultdict(list)
        for text in args.constant:
            name, span = parse_allowance(text)
            allowed[name].append(span)
        for name in list(args.require) + list(allowed):
            if netlist.ports.get(name) != "output":
                raise CheckError(f"{name} is not an output port of {netlist.top}")
    except (CheckError, OSError) as error:
        print(f"check_output_registers: {error}", file=sys.stderr)
        return 2

    failed = []
    rows = []
    outputs = [name for name, way in netlist.ports.items() if way == "output"]
    for port in outputs:
        kinds = defaultdict(list)
        registers = set()
        first_logic = None
        for net in port_bits(netlist, port):
            try:
                kind, detail = trace(net, netlist, drivers, connections)
            except CheckError as error:
                print(f"check_output_registers: {error}", file=sys.stderr)
                return 2
            index = bit_index(net)
            if kind == "register":
                registers.add(register_group(detail))
            if kind == "constant" and port in args.require:
                spans = allowed.get(port, [])
                if not any(span is None or span[0] <= index <= span[1] for span in spans):
                    kind = "logic"
                    detail = f"tied ({detail}) where no --constant allows it"
            if kind == "logic" and first_logic is None:
                first_logic = f"{net}: {detail}"
            kinds[kind].append(index)
        width = len(port_bits(netlist, port))
        if kinds["logic"]:
            straight = "no"
        elif kinds["register"]:
            straight = "yes"
        else:
            straight = "tied"
        notes = []
        if kinds["constant"]:
            notes.append(f"tied bits {bit_ranges(kinds['constant'])}")
        if kinds["logic"]:
            notes.append(f"logic on bits {bit_ranges(kinds['logic'])}, first {first_logic}")
        rows.append((port, width, straight, ", ".join(sorted(registers)) or "-", "; ".join(notes)))
        if port in args.require and kinds["logic"]:
            failed.append(port)

    print(f"{'port':<18} {'bits':>4}  {'from register':<13} registers / notes")
    for port, width, straight, registers, notes in rows:
        mark = "*" if port in args.require else " "
        print(f"{mark}{port:<17} {width:>4}  {straight:<13} {registers}" + (f"  ({notes})" if notes else ""))
    print("* required")
    if failed:
        print(f"FAIL: {', '.join(failed)} not straight from registers")
        return 1
    print(f"PASS: {len(args.require)} required ports straight from registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
