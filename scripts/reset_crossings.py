#!/usr/bin/env python3
# Reset crossing check

import argparse
import re
import sys
import time
import tomllib


class CheckError(Exception):
    pass


def progress(text):
    print(f"reset-check: {text}", flush=True)


# Liberty

LIBERTY_TOKEN = re.compile(r'[ \t\r\f\v]+|\\[ \t\r]*\n|/\*.*?\*/|\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|\\', re.S)
LIBERTY_CELL = re.compile(r'^[ \t]*cell[ \t]*\([ \t]*"?([^")\s]+)"?[ \t]*\)', re.M)
LIBERTY_TYPE = re.compile(r'^[ \t]*type[ \t]*\(', re.M)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def walk(self):
        yield self
        for group in self.groups:
            yield from group.walk()


def unquote(text):
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def liberty_tokens(text):
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group()
        if token == "\n":
            tokens.append(token)
        elif token[0] in " \t\r\f\v\\" or token.startswith("/*"):
            continue
        else:
            tokens.append(token)
    return tokens


def parse_group(tokens, index, where):
    # Read one group statement: kind ( args ) { body }
    kind = tokens[index]
    index += 1
    while tokens[index] == "\n":
        index += 1
    if tokens[index] != "(":
        raise CheckError(f"{where}: expected '(' after {kind}")
    args, index = parse_args(tokens, index + 1, where)
    while tokens[index] == "\n":
        index += 1
    if tokens[index] != "{":
        raise CheckError(f"{where}: expected '{{' after {kind} ({', '.join(args)})")
    group = Group(kind, args)
    index = parse_body(tokens, index + 1, group, where)
    return group, index


def parse_args(tokens, index, where):
    args = []
    piece = []
    while True:
        if index >= len(tokens):
            raise CheckError(f"{where}: unclosed '('")
        token = tokens[index]
        index += 1
        if token == ")":
            break
        if token == "\n":
            continue
        if token == ",":
            args.append(unquote("".join(piece)))
            piece = []
        else:
            piece.append(token)
    if piece or args:
        args.append(unquote("".join(piece)))
    return args, index


def parse_body(tokens, index, group, where):
    while True:
        while index < len(tokens) and tokens[index] in ("\n", ";"):
            index += 1
        if index >= len(tokens):
            raise CheckError(f"{where}: group {group.kind} ({', '.join(group.args)}) is not closed")
        token = tokens[index]
        if token == "}":
            return index + 1
        name = token
        index += 1
        if tokens[index] == ":":
            index += 1
            parts = []
            while tokens[index] not in (";", "}", "\n"):
                parts.append(tokens[index])
                index += 1
            group.attrs[name] = unquote(" ".join(parts))
        elif tokens[index] == "(":
            args, index = parse_args(tokens, index + 1, where)
            while tokens[index] == "\n":
                index += 1
            if tokens[index] == "{":
                child = Group(name, args)
                group.groups.append(child)
                index = parse_body(tokens, index + 1, child, where)
            else:
                group.attrs.setdefault(name, args)
        else:
            raise CheckError(f"{where}: cannot read Liberty statement at '{name} {tokens[index]}'")


def read_liberty(paths, wanted):
    found = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read Liberty {path}: {error.strerror}")
        cells = list(LIBERTY_CELL.finditer(text))
        if not cells:
            raise CheckError(f"{path}: no cells found")

        # Read the bus types ahead of the cells
        types = {}
        header = text[:cells[0].start()]
        for match in LIBERTY_TYPE.finditer(header):
            tokens = liberty_tokens(header[match.start():])
            group, _ = parse_group(tokens, 0, path)
            types[group.args[0]] = group

        # Read only the cells the netlist uses
        for number, match in enumerate(cells):
            name = match.group(1)
            if name not in wanted or name in found:
                continue
            end = cells[number + 1].start() if number + 1 < len(cells) else len(text)
            tokens = liberty_tokens(text[match.start():end])
            group, _ = parse_group(tokens, 0, f"{path}, cell {name}")
            found[name] = (group, types, path)
    return found


# Boolean functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&*|+^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    names = []
    index = 0

    def operand_start(token):
        return token not in ("&", "*", "|", "+", "^", ")", "'")

    def parse_or():
        nonlocal index
        left = parse_and()
        while index < len(tokens) and tokens[index] in ("|", "+"):
            index += 1
            left = f"({left} or {parse_and()})"
        return left

    def parse_and():
        nonlocal index
        left = parse_xor()
        while index < len(tokens) and (tokens[index] in ("&", "*") or operand_start(tokens[index])):
            if tokens[index] in ("&", "*"):
                index += 1
            left = f"({left} and {parse_xor()})"
        return left

    def parse_xor():
        nonlocal index
        left = parse_unary()
        while index < len(tokens) and tokens[index] == "^":
            index += 1
            left = f"({left} != {parse_unary()})"
        return left

    def parse_unary():
        nonlocal index
        if index >= len(tokens):
            raise CheckError(f"function '{text}' ends early")
        token = tokens[index]
        index += 1
        if token == "!":
            value = f"(not {parse_unary()})"
        elif token == "(":
            value = parse_or()
            if index >= len(tokens) or tokens[index] != ")":
                raise CheckError(f"function '{text}' has an unclosed '('")
            index += 1
        elif token in ("0", "1"):
            value = "True" if token == "1" else "False"
        elif re.match(r"[A-Za-z_]", token):
            if token not in names:
                names.append(token)
            value = f"v[{names.index(token)}]"
        else:
            raise CheckError(f"cannot read function '{text}' at '{token}'")
        while index < len(tokens) and tokens[index] == "'":
            index += 1
            value = f"(not {value})"
        return value

    source = parse_or()
    if index != len(tokens):
        raise CheckError(f"cannot read function '{text}' past '{tokens[index]}'")
    evaluate = eval(f"lambda v: bool({source})")
    return names, evaluate


def truth_table(names, evaluate):
    count = len(names)
    return [int(evaluate([(row >> bit) & 1 == 1 for bit in range(count)])) for row in range(1 << count)]


# Cell models

class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.functions = {}
        self.clock_pins = []
        self.data_pins = []
        self.async_pins = []
        self.enable_pin = None
        self.pin_clock = {}


def function_names(text):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text or ""))


def build_cell(name, group, types, path, ignored_pins):
    where = f"{path}, cell {name}"
    pins = {}
    buses = {}
    for child in group.groups:
        if child.kind == "pin":
            pins[child.args[0]] = child
        elif child.kind == "bus":
            bus_type = child.attrs.get("bus_type")
            if bus_type not in types:
                raise CheckError(f"{where}: bus {child.args[0]} has unknown type {bus_type}")
            first = int(types[bus_type].attrs["bit_from"])
            last = int(types[bus_type].attrs["bit_to"])
            step = -1 if first > last else 1
            bits = [f"{child.args[0]}[{bit}]" for bit in range(first, last + step, step)]
            buses[child.args[0]] = bits
            for bit in bits:
                pins[bit] = child
        elif child.kind == "bundle":
            raise CheckError(f"{where}: bundles are not handled")

    directions = {}
    for pin, pin_group in pins.items():
        direction = pin_group.attrs.get("direction")
        if direction is None:
            for inner in pin_group.children("pin"):
                direction = direction or inner.attrs.get("direction")
        if direction is None:
            raise CheckError(f"{where}: pin {pin} has no direction")
        directions[pin] = direction

    registers = [child for child in group.groups if child.kind in ("ff", "latch", "ff_bank", "latch_bank")]
    if any(child.kind.endswith("_bank") for child in registers) or len(registers) > 1:
        raise CheckError(f"{where}: register banks and multiple registers are not handled")
    inputs = [pin for pin, direction in directions.items() if direction == "input"]
    outputs = [pin for pin, direction in directions.items() if direction == "output"]
    if any(direction == "inout" for direction in directions.values()):
        raise CheckError(f"{where}: inout pins are not handled")

    # Flip-flops and latches
    if registers:
        register = registers[0]
        cell = Cell(name, "ff" if register.kind == "ff" else "latch")
        state = set(register.args)
        if register.kind == "ff":
            clock_text = register.attrs.get("clocked_on", "")
            data_text = register.attrs.get("next_state", "")
        else:
            clock_text = register.attrs.get("enable", "")
            data_text = register.attrs.get("data_in", "")
        async_text = register.attrs.get("clear", "") + " " + register.attrs.get("preset", "")
        cell.clock_pins = sorted(function_names(clock_text) - state)
        cell.data_pins = sorted(function_names(data_text) - state - set(ignored_pins))
        cell.async_pins = sorted(function_names(async_text) - state)
        if not cell.clock_pins:
            raise CheckError(f"{where}: register without a clock pin")
        for pin in cell.clock_pins + cell.data_pins + cell.async_pins:
            if pin not in inputs:
                raise CheckError(f"{where}: register pin {pin} is not an input")

    # Integrated clock gates
    elif "clock_gating_integrated_cell" in group.attrs:
        cell = Cell(name, "gate")
        for pin, pin_group in pins.items():
            if pin_group.attrs.get("clock_gate_clock_pin") == "true":
                cell.clock_pins.append(pin)
            elif pin_group.attrs.get("clock_gate_enable_pin") == "true":
                cell.enable_pin = pin
        if len(cell.clock_pins) != 1 or cell.enable_pin is None:
            raise CheckError(f"{where}: clock gate without one clock pin and one enable pin")

    # Combinational cells and constants
    elif all("function" in pins[pin].attrs for pin in outputs) and not group.children("statetable"):
        cell = Cell(name, "comb")
        for pin in outputs:
            names, evaluate = parse_function(pins[pin].attrs["function"])
            for variable in names:
                if variable not in inputs:
                    raise CheckError(f"{where}: function of {pin} reads {variable}, which is not an input")
            cell.functions[pin] = (names, truth_table(names, evaluate))

    # Memories, clocked at their clock pins
    elif not group.children("statetable"):
        cell = Cell(name, "macro")
        cell.clock_pins = [pin for pin in inputs if pins[pin].attrs.get("clock") == "true"]
        if not cell.clock_pins:
            raise CheckError(f"{where}: outputs without function and no clock pin")
        for pin in inputs + outputs:
            if pin in cell.clock_pins:
                continue
            related = set()
            for inner in pins[pin].walk():
                if inner.kind == "timing" and "related_pin" in inner.attrs:
                    related.update(inner.attrs["related_pin"].split())
            related &= set(cell.clock_pins)
            if len(related) == 1:
                cell.pin_clock[pin] = related.pop()
            elif not related and len(cell.clock_pins) == 1:
                cell.pin_clock[pin] = cell.clock_pins[0]
            else:
                raise CheckError(f"{where}: cannot tell the clock pin of {pin}")
        cell.data_pins = [pin for pin in inputs if pin not in cell.clock_pins]
    else:
        raise CheckError(f"{where}: state table cells are not handled")

    cell.inputs = inputs
    cell.outputs = outputs
    cell.buses = buses
    return cell


# Netlist

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=#])
  | (?P<other>.)
""", re.S | re.X)


class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = []
        self.outputs = []
        self.vectors = {}
        self.instances = []
        self.assigns = []


class TokenStream:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = []
        for match in NETLIST_TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                raise CheckError(f"{path}:{self.line(match.start())}: unexpected character '{match.group()}'")
            self.tokens.append((kind, match.group(), match.start()))
        self.index = 0

    def line(self, position):
        return self.text.count("\n", 0, position) + 1

    def fail(self, message):
        if self.index < len(self.tokens):
            position = self.tokens[self.index][2]
            raise CheckError(f"{self.path}:{self.line(position)}: {message}, at '{self.tokens[self.index][1]}'")
        raise CheckError(f"{self.path}: {message}, at the end of the file")

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index]
        return (None, None, None)

    def take(self):
        token = self.peek()
        if token[0] is None:
            self.fail("unexpected end")
        self.index += 1
        return token

    def expect(self, text):
        token = self.take()
        if token[1] != text:
            self.index -= 1
            self.fail(f"expected '{text}'")

    def identifier(self):
        kind, text, _ = self.take()
        if kind == "name":
            return text
        if kind == "escaped":
            return text[1:]
        self.index -= 1
        self.fail("expected a name")

    def integer(self):
        kind, text, _ = self.take()
        if kind != "number" or not text.isdigit():
            self.index -= 1
            self.fail("expected a number")
        return int(text)


def constant_bits(text, stream):
    match = re.fullmatch(r"(\d+)\s*'\s*[sS]?([bBoOdDhH])\s*([0-9a-fA-F_]+)", text)
    if not match:
        stream.fail(f"cannot read constant {text}")
    width = int(match.group(1))
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    value = int(match.group(3).replace("_", ""), base)
    return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


def parse_expression(stream, netlist):
    kind, text, _ = stream.peek()
    if text == "{":
        stream.take()
        if stream.peek()[0] == "number" and stream.tokens[stream.index + 1][1] == "{":
            count = stream.integer()
            stream.expect("{")
            inner = parse_expression(stream, netlist)
            stream.expect("}")
            stream.expect("}")
            return inner * count
        bits = parse_expression(stream, netlist)
        while stream.peek()[1] == ",":
            stream.take()
            bits += parse_expression(stream, netlist)
        stream.expect("}")
        return bits
    if kind == "number":
        stream.take()
        if "'" not in text:
            stream.fail("unsized constants are not handled")
        return constant_bits(text, stream)
    name = stream.identifier()
    if stream.peek()[1] == "[":
        stream.take()
        first = stream.integer()
        last = first
        if stream.peek()[1] == ":":
            stream.take()
            last = stream.integer()
        stream.expect("]")
        step = -1 if first > last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
    if name in netlist.vectors:
        first, last = netlist.vectors[name]
        step = -1 if first > last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
    return [name]


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error.strerror}")
    stream = TokenStream(text, path)
    netlist = Netlist()

    # Read the module header
    if stream.peek()[1] != "module":
        stream.fail("expected a module")
    stream.take()
    netlist.module = stream.identifier()
    if stream.peek()[1] == "(":
        stream.take()
        while stream.peek()[1] != ")":
            stream.identifier()
            if stream.peek()[1] == ",":
                stream.take()
        stream.take()
    stream.expect(";")

    # Read declarations, assignments and cells
    while True:
        kind, text, _ = stream.peek()
        if text == "endmodule":
            stream.take()
            break
        if text in ("input", "output", "inout", "wire"):
            stream.take()
            if text == "inout":
                stream.fail("inout ports are not handled")
            declared = None
            if stream.peek()[1] == "[":
                stream.take()
                first = stream.integer()
                stream.expect(":")
                last = stream.integer()
                stream.expect("]")
                declared = (first, last)
            while True:
                name = stream.identifier()
                if declared:
                    netlist.vectors[name] = declared
                    step = -1 if declared[0] > declared[1] else 1
                    bits = [f"{name}[{bit}]" for bit in range(declared[0], declared[1] + step, step)]
                else:
                    bits = [name]
                if text == "input":
                    netlist.inputs += bits
                elif text == "output":
                    netlist.outputs += bits
                if stream.peek()[1] == ",":
                    stream.take()
                    continue
                break
            stream.expect(";")
        elif text == "assign":
            stream.take()
            target = parse_expression(stream, netlist)
            stream.expect("=")
            source = parse_expression(stream, netlist)
            stream.expect(";")
            if len(target) != len(source):
                stream.fail("assignment widths differ")
            netlist.assigns += list(zip(target, source))
        elif kind in ("name", "escaped"):
            cell = stream.identifier()
            if stream.peek()[1] == "#":
                stream.fail("cell parameters are not handled")
            instance = stream.identifier()
            stream.expect("(")
            connections = {}
            while stream.peek()[1] != ")":
                if stream.peek()[1] != ".":
                    stream.fail("only named pin connections are handled")
                stream.take()
                pin = stream.identifier()
                stream.expect("(")
                bits = [] if stream.peek()[1] == ")" else parse_expression(stream, netlist)
                stream.expect(")")
                connections[pin] = bits
                if stream.peek()[1] != ")":
                    stream.expect(",")
            stream.take()
            stream.expect(";")
            netlist.instances.append((instance, cell, connections))
        else:
            stream.fail("cannot read this statement")
    if stream.peek()[0] is not None:
        stream.fail("a second module is not handled in a flat netlist")
    return netlist


# Names

def register_name(instance):
    return re.sub(r"\$_[A-Za-z0-9_]*$", "", instance)


def split_bit(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def bit_ranges(bits):
    bits = sorted(bits)
    ranges = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        ranges.append(str(start) if start == previous else f"{start}-{previous}")
        if bit is not None:
            start = previous = bit
    return ",".join(ranges)


def glob_pattern(pattern):
    parts = []
    for character in pattern:
        if character == "*":
            parts.append(".*")
        elif character == "?":
            parts.append(".")
        else:
            parts.append(re.escape(character))
    return re.compile("".join(parts))


def glob_patterns(patterns):
    if isinstance(patterns, str):
        patterns = [patterns]
    return [glob_pattern(pattern) for pattern in patterns]


def pattern_text(patterns):
    return patterns if isinstance(patterns, str) else ", ".join(patterns)


# Design graph

CONSTANT = "constant"
PORT = "port"


class Design:
    def __init__(self, netlist, cells):
        self.net_ids = {}
        self.net_names = []
        self.driver = []
        self.loads = []
        self.instances = []
        self.ports = set(netlist.inputs)

        # Give each net a number and its driver
        for name in netlist.inputs:
            self.set_driver(self.net(name), (PORT, name), name)
        for value in ("1'b0", "1'b1"):
            self.set_driver(self.net(value), (CONSTANT, int(value[-1])), value)

        buffer = Cell("assign", "comb")
        buffer.inputs = ["A"]
        buffer.outputs = ["X"]
        buffer.functions["X"] = (["A"], [0, 1])
        for target, source in netlist.assigns:
            netlist.instances.append((f"assign {target}", buffer, {"A": [source], "X": [target]}))

        for instance, cell_name, connections in netlist.instances:
            cell = cell_name if isinstance(cell_name, Cell) else cells.get(cell_name)
            if cell is None:
                raise CheckError(f"no pin directions for cell {cell_name} (instance {instance})")
            pins = {}
            for pin, bits in connections.items():
                if pin in cell.buses:
                    names = cell.buses[pin]
                    if len(bits) != len(names):
                        raise CheckError(f"{instance}: {len(bits)} nets on the {len(names)}-bit bus {pin} of {cell.name}")
                    pins.update(zip(names, bits))
                elif pin in cell.inputs or pin in cell.outputs:
                    if len(bits) > 1:
                        raise CheckError(f"{instance}: {len(bits)} nets on the pin {pin} of {cell.name}")
                    if bits:
                        pins[pin] = bits[0]
                else:
                    raise CheckError(f"{instance}: cell {cell.name} has no pin {pin}")
            number = len(self.instances)
            bound = {}
            for pin, bit in pins.items():
                net = self.net(bit)
                bound[pin] = net
                if pin in cell.outputs:
                    self.set_driver(net, (number, pin), bit)
                else:
                    self.loads[net].append((number, pin))
            for pin in cell.inputs:
                if pin not in bound:
                    raise CheckError(f"{instance}: input {pin} of {cell.name} is not connected")
            self.instances.append((instance, cell, bound))

        # Every loaded net needs a driver
        for net, loads in enumerate(self.loads):
            if loads and self.driver[net] is None:
                instance, pin = loads[0]
                raise CheckError(f"net {self.net_names[net]} has no driver and is not a port or constant "
                                 f"(it drives {self.instances[instance][0]}/{pin})")

    def net(self, name):
        number = self.net_ids.get(name)
        if number is None:
            number = len(self.net_names)
            self.net_ids[name] = number
            self.net_names.append(name)
            self.driver.append(None)
            self.loads.append([])
        return number

    def set_driver(self, net, driver, name):
        if self.driver[net] is not None:
            raise CheckError(f"net {name} has more than one driver")
        self.driver[net] = driver


def propagate_constants(design, port_values):
    value = {}
    for port, level in port_values.items():
        if port not in design.ports:
            raise CheckError(f"constant {port} is not an input port")
        value[design.net_ids[port]] = level
    value[design.net_ids["1'b0"]] = 0
    value[design.net_ids["1'b1"]] = 1

    restricted = {}

    def restrict(cell, pin, pins):
        names, table = cell.functions[pin]
        fixed = tuple(value.get(pins[name]) for name in names)
        key = (cell.name, pin, fixed)
        if key not in restricted:
            free = [bit for bit, level in enumerate(fixed) if level is None]
            base = sum(1 << bit for bit, level in enumerate(fixed) if level == 1)
            rows = []
            for combination in range(1 << len(free)):
                row = base
                for place, bit in enumerate(free):
                    if (combination >> place) & 1:
                        row |= 1 << bit
                rows.append(row)
            outputs = {table[row] for row in rows}
            sensitive = [names[bit] for bit in free if any(table[row] != table[row ^ (1 << bit)] for row in rows)]
            restricted[key] = (outputs.pop() if len(outputs) == 1 else None, sensitive)
        return restricted[key]

    # Fold constants forward through the logic
    pending = [number for number, (_, cell, _) in enumerate(design.instances) if cell.kind == "comb"]
    while pending:
        number = pending.pop()
        _, cell, pins = design.instances[number]
        for pin in cell.outputs:
            net = pins.get(pin)
            if net is None or net in value:
                continue
            level, _ = restrict(cell, pin, pins)
            if level is not None:
                value[net] = level
                for load, _ in design.loads[net]:
                    if design.instances[load][1].kind == "comb":
                        pending.append(load)

    # Keep only the inputs that can still change each output
    fanin = {}
    for number, (_, cell, pins) in enumerate(design.instances):
        if cell.kind != "comb":
            continue
        for pin in cell.outputs:
            net = pins.get(pin)
            if net is None or net in value:
                continue
            _, sensitive = restrict(cell, pin, pins)
            fanin[net] = [pins[name] for name in sensitive if pins[name] not in value]
    return value, fanin


# Analysis

class Element:
    def __init__(self, name, kind, clock):
        self.name = name
        self.kind = kind
        self.clock = clock
        self.resets = frozenset()
        self.assumed = False
        self.output_nets = []
        self.input_nets = []
        group, bit = split_bit(name)
        self.group = group
        self.bit = bit


def analyse(design, config):
    constants, fanin = propagate_constants(design, config["constants"])
    domains = {clock: frozenset(resets) for clock, resets in config["domains"].items()}
    progress(f"{len(constants)} constant nets with {', '.join(f'{port} = {level}' for port, level in config['constants'].items())}")

    # Trace a net back to the ports that can change it
    def trace(start, what):
        ports = set()
        seen = {start}
        stack = [start]
        while stack:
            net = stack.pop()
            if net in constants:
                continue
            driver = design.driver[net]
            if driver[0] == PORT:
                ports.add(driver[1])
                continue
            number, pin = driver
            instance, cell, pins = design.instances[number]
            if cell.kind == "comb":
                following = fanin[net]
            elif cell.kind == "gate" and what == "clock":
                following = [pins[cell.clock_pins[0]]]
            elif cell.kind in ("ff", "latch") and what == "reset":
                following = [pins[pin] for pin in cell.async_pins]
            elif cell.kind == "macro" and what == "reset":
                following = []
            else:
                raise CheckError(f"{what} net {design.net_names[start]} is driven through {instance}/{pin} ({cell.name})")
            for net in following:
                if net not in seen:
                    seen.add(net)
                    stack.append(net)
        return ports

    clock_cache = {}

    def clock_of(net, owner):
        if net not in clock_cache:
            ports = trace(net, "clock")
            if len(ports) > 1 or (ports and not ports <= domains.keys()):
                raise CheckError(f"clock of {owner} comes from {', '.join(sorted(ports))}, not one clock of the domains")
            clock_cache[net] = next(iter(ports)) if ports else None
        return clock_cache[net]

    reset_cache = {}

    def resets_of(nets):
        ports = set()
        for net in nets:
            if net not in reset_cache:
                reset_cache[net] = frozenset(trace(net, "reset"))
            ports |= reset_cache[net]
        return frozenset(ports)

    # Collect the sequential elements
    sources = []
    sinks = []
    counts = {"ff": 0, "async": 0, "latch": 0, "gate": 0, "macro": 0}
    for instance, cell, pins in design.instances:
        if cell.kind == "comb":
            continue
        counts[cell.kind] += 1
        name = register_name(instance)
        if cell.kind in ("ff", "latch"):
            element = Element(name, cell.kind, clock_of(pins[cell.clock_pins[0]], instance))
            for pin in cell.clock_pins[1:]:
                if clock_of(pins[pin], instance) != element.clock:
                    raise CheckError(f"{instance} has clock pins on two clocks")
            async_nets = [pins[pin] for pin in cell.async_pins if pins[pin] not in constants]
            element.resets = resets_of(async_nets)
            if async_nets:
                counts["async"] += 1
            element.output_nets = [pins[pin] for pin in cell.outputs if pin in pins]
            element.input_nets = [pins[pin] for pin in cell.data_pins + cell.async_pins]
            sources.append(element)
            sinks.append(element)
        elif cell.kind == "gate":
            element = Element(name, "gate", clock_of(pins[cell.clock_pins[0]], instance))
            element.input_nets = [pins[cell.enable_pin]]
            sinks.append(element)
        else:
            by_clock = {}
            for pin in cell.clock_pins:
                clock = clock_of(pins[pin], instance) if pin in pins else None
                by_clock.setdefault(clock, []).append(pin)
            clocked = [clock for clock in by_clock if clock is not None]
            for clock, clock_pins in by_clock.items():
                label = name if len(clocked) <= 1 else f"{name}/{'/'.join(clock_pins)}"
                element = Element(label, "macro", clock)
                element.group = label
                element.bit = None
                element.output_nets = [pins[pin] for pin in cell.outputs if pin in pins and cell.pin_clock[pin] in clock_pins]
                element.input_nets = [pins[pin] for pin in cell.data_pins if cell.pin_clock[pin] in clock_pins]
                sources.append(element)
                sinks.append(element)

    # Take the domain's reset where no port clears the element at once
    for element in sinks:
        if element.clock is None:
            continue
        if not element.resets:
            element.resets = domains[element.clock]
            element.assumed = True
    sources = [element for element in sources if element.clock is not None]
    progress(f"{counts['ff']} flip-flops ({counts['async']} with an asynchronous clear or preset), "
             f"{counts['latch']} latches, {counts['gate']} clock gates, {counts['macro']} memories")
    if counts["ff"] + counts["latch"] == 0:
        raise CheckError("no registers found")

    # Carry each source's bit forward through the logic
    reach = {}
    for index, element in enumerate(sources):
        for net in element.output_nets:
            reach[net] = reach.get(net, 0) | (1 << index)
    fanout = {}
    waiting = {}
    for net, inputs in fanin.items():
        waiting[net] = len(inputs)
        for source in inputs:
            fanout.setdefault(source, []).append(net)
    ready = [net for net, count in waiting.items() if count == 0]
    ready += [net for net in range(len(design.net_names)) if net not in fanin]
    done = 0
    while ready:
        net = ready.pop()
        if net in fanin:
            done += 1
            mask = reach.get(net, 0)
            for source in fanin[net]:
                mask |= reach.get(source, 0)
            if mask:
                reach[net] = mask
        for following in fanout.get(net, ()):
            waiting[following] -= 1
            if waiting[following] == 0:
                ready.append(following)
    if done != len(fanin):
        stuck = sorted(design.net_names[net] for net, count in waiting.items() if count > 0)
        raise CheckError(f"combinational loop through {len(stuck)} nets, such as {stuck[0]}")
    progress(f"traced {len(sources)} sources through {len(fanin)} logic nets")

    # Sort each pair by clock and reset
    classes = {}
    for index, element in enumerate(sources):
        key = (element.clock, element.resets)
        classes[key] = classes.get(key, 0) | (1 << index)
    safe = 0
    findings = []
    for sink in sinks:
        mask = 0
        for net in sink.input_nets:
            mask |= reach.get(net, 0)
        if not mask:
            continue
        if sink.clock is None:
            raise CheckError(f"{sink.name} has no clock but is fed by registers")
        for (clock, resets), members in classes.items():
            shared = mask & members
            if not shared:
                continue
            if clock == sink.clock and resets <= sink.resets:
                safe += shared.bit_count()
                continue
            kind = "hazard" if clock == sink.clock else "crossing"
            while shared:
                low = shared & -shared
                findings.append((kind, sources[low.bit_length() - 1], sink))
                shared ^= low
    return findings, safe, counts


# Report

def pairs_text(count):
    return f"{count} pair{'' if count == 1 else 's'}"


def reset_text(element):
    text = "{" + ", ".join(sorted(element.resets)) + "}"
    return text + "*" if element.assumed else text


def element_text(group, bits):
    bits = [bit for bit in bits if bit is not None]
    return f"{group}[{bit_ranges(bits)}]" if bits else group


def pair_lines(pairs):
    lines = {}
    for source, sink, waiver in pairs:
        clock = source.clock if source.clock == sink.clock else f"{source.clock} -> {sink.clock}"
        key = (source.group, reset_text(source), sink.group, reset_text(sink), clock, waiver)
        entry = lines.setdefault(key, [set(), set(), 0])
        entry[0].add(source.bit)
        entry[1].add(sink.bit)
        entry[2] += 1
    text = []
    for (source_group, source_resets, sink_group, sink_resets, clock, waiver), (source_bits, sink_bits, count) in sorted(lines.items()):
        line = (f"{element_text(source_group, source_bits)} {source_resets} -> "
                f"{element_text(sink_group, sink_bits)} {sink_resets} ({clock}), {pairs_text(count)}")
        if waiver is not None:
            line += f", waived by entry {waiver + 1}"
        text.append(line)
    return text


def section(title, pairs):
    lines = [f"{title}: {pairs_text(len(pairs))}"]
    groups = {}
    for pair in pairs:
        groups.setdefault(pair[0].group, []).append(pair)
    for group in sorted(groups):
        lines.append("")
        lines.append(f"{group}: {pairs_text(len(groups[group]))}")
        lines += ["  " + line for line in pair_lines(groups[group])]
    return lines, groups


def main():
    parser = argparse.ArgumentParser(description="List register pairs across reset domains in a gate netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--waivers", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    start = time.time()

    try:
        # Read the settings and waivers
        try:
            with open(options.waivers, "rb") as handle:
                config = tomllib.load(handle)
        except OSError as error:
            raise CheckError(f"cannot read {options.waivers}: {error.strerror}")
        except tomllib.TOMLDecodeError as error:
            raise CheckError(f"cannot read {options.waivers}: {error}")
        for key in ("domains", "constants", "ignored_pins"):
            if key not in config:
                raise CheckError(f"{options.waivers} has no {key}")
        waivers = config.get("waiver", [])
        for number, waiver in enumerate(waivers):
            missing = [key for key in ("kind", "from", "to", "reason") if not waiver.get(key)]
            if missing or waiver["kind"] not in ("hazard", "crossing"):
                raise CheckError(f"waiver {number + 1} needs kind (hazard or crossing), from, to and reason")

        # Read the netlist and the cells it uses
        progress(f"reading {options.netlist}")
        netlist = read_netlist(options.netlist)
        # Leave out cells with no connections, such as taps
        bare = [instance for instance in netlist.instances if not any(instance[2].values())]
        if bare:
            netlist.instances = [instance for instance in netlist.instances if any(instance[2].values())]
            kinds = sorted({cell for _, cell, _ in bare})
            progress(f"left out {len(bare)} instances without connections, of {', '.join(kinds)}")
        used = {cell for _, cell, _ in netlist.instances}
        progress(f"{len(netlist.instances)} instances of {len(used)} cells in module {netlist.module}")
        found = read_liberty(options.liberty, used)
        missing = sorted(used - found.keys())
        if missing:
            raise CheckError(f"no pin directions for {len(missing)} cells, such as {missing[0]}")
        cells = {name: build_cell(name, group, types, path, config["ignored_pins"])
                 for name, (group, types, path) in found.items()}
        progress(f"read {len(cells)} cells from {len(options.liberty)} Liberty files")
        design = Design(netlist, cells)
        progress(f"{len(design.net_names)} nets")

        findings, safe, counts = analyse(design, config)
    except CheckError as error:
        print(f"reset-check: FAIL, cannot check: {error}")
        return 1

    # Match the waivers
    patterns = [(glob_patterns(waiver["from"]), glob_patterns(waiver["to"])) for waiver in waivers]
    used_waivers = [0] * len(waivers)
    sorted_findings = {"hazard": [], "crossing": []}
    for kind, source, sink in findings:
        match = None
        for number, (source_pattern, sink_pattern) in enumerate(patterns):
            if (waivers[number]["kind"] == kind and any(pattern.fullmatch(source.name) for pattern in source_pattern)
                    and any(pattern.fullmatch(sink.name) for pattern in sink_pattern)):
                match = number
                used_waivers[number] += 1
                break
        sorted_findings[kind].append((source, sink, match))
    hazards = sorted_findings["hazard"]
    crossings = sorted_findings["crossing"]
    open_hazards = [pair for pair in hazards if pair[2] is None]
    open_crossings = [pair for pair in crossings if pair[2] is None]
    stale = [number for number, count in enumerate(used_waivers) if count == 0]

    # Write the report
    lines = [
        f"Reset crossing check of {options.netlist}",
        f"Liberty: {' '.join(options.liberty)}",
        f"Waivers: {options.waivers}",
        f"Constants: {', '.join(f'{port} = {level}' for port, level in config['constants'].items())}",
        f"Elements: {counts['ff']} flip-flops ({counts['async']} with an asynchronous clear or preset), "
        f"{counts['latch']} latches, {counts['gate']} clock gates, {counts['macro']} memories",
        f"Same-clock pairs whose sink shares every asynchronous reset of the source: {safe}",
        "A reset set marked * is the domain's reset, taken for a register without an asynchronous clear or preset,",
        "a clock gate or a memory port.",
        "",
    ]
    hazard_lines, hazard_groups = section("Same-clock hazards", hazards)
    crossing_lines, crossing_groups = section("Clock-domain crossings", crossings)
    lines += hazard_lines + [""] + crossing_lines + ["", "Waivers"]
    for number, waiver in enumerate(waivers):
        lines.append(f"  {number + 1}. {waiver['kind']} from {pattern_text(waiver['from'])} to {pattern_text(waiver['to'])}: "
                     f"{pairs_text(used_waivers[number])}" + (", matches nothing" if number in stale else ""))
        lines.append(f"     {waiver['reason']}")
    failed = bool(open_hazards or open_crossings or stale)
    summary = (f"{len(hazards)} same-clock hazards in {len(hazard_groups)} register groups ({len(open_hazards)} unwaived), "
               f"{len(crossings)} crossings ({len(open_crossings)} unwaived), {len(stale)} stale waivers, "
               f"{safe} safe pairs, {time.time() - start:.0f} s")
    lines += ["", f"reset-check: {'FAIL' if failed else 'PASS'} {summary}"]
    try:
        with open(options.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"reset-check: FAIL, cannot write {options.report}: {error.strerror}")
        return 1

    # Show the open pairs by source group
    for title, pairs in (("same-clock hazard", open_hazards), ("crossing", open_crossings)):
        groups = {}
        for pair in pairs:
            groups.setdefault(pair[0].group, []).append(pair)
        for group in sorted(groups):
            group_lines = pair_lines(groups[group])
            progress(f"{title}s from {group}: {pairs_text(len(groups[group]))}, for example")
            for line in group_lines[:2]:
                print(f"  {line}")
    for number in stale:
        progress(f"waiver {number + 1} ({pattern_text(waivers[number]['from'])} to "
                 f"{pattern_text(waivers[number]['to'])}) matches nothing")
    progress(f"report in {options.report}")
    print(f"reset-check: {'FAIL' if failed else 'PASS'} {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
