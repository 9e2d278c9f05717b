#!/usr/bin/env python3
"""Localize an extra connection in a netlist against its specification (the reference on diagnosing
extra-connection faults, section 3.2)."""

import argparse
import heapq
import json
import os
import random
import re
import sys
import time
from fnmatch import fnmatchcase
from itertools import product

STARTED = time.time()


def say(text):
    print(f"localize: {text}", flush=True)


def fail(text):
    print(f"localize: error: {text}", flush=True)
    sys.exit(1)


# Liberty reader

LIBERTY_TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[A-Za-z0-9_.\-+!*&|^\'$]+(?:\[\d+(?::\d+)?\])?|[(){};,:]')


def read_liberty_groups(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            # A simple attribute holds one token, and some files end it with a newline instead of ';'.
            stack[-1]["attrs"][name] = tokens[position + 2].strip('"')
            position += 3
            continue
        if following == "(":
            depth = 0
            args = []
            position += 1
            while position < count:
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                elif token != ",":
                    args.append(token.strip('"'))
                position += 1
            position += 1
            if position < count and tokens[position] == "{":
                group = {"type": name, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1]["attrs"].setdefault(name, args)
            continue
        position += 1
    return root


# Boolean functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        node = terms[0]
        for term in terms[1:]:
            node = ("xor", [node, term])
        return node

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        if peek() == "!":
            take()
            node = ("not", parse_unary())
        elif peek() == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise ValueError(text)
        else:
            token = take()
            node = ("const", int(token)) if token in ("0", "1") else ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = parse_or()
    if position[0] != len(tokens):
        raise ValueError(f"cannot parse function '{text}'")
    return node


def function_code(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "M" if node[1] else "0"
    if kind == "not":
        return f"(M ^ {function_code(node[1], names)})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(function_code(term, names) for term in node[1]) + ")"


def function_inputs(node, found=None):
    found = [] if found is None else found
    if node[0] == "var":
        if node[1] not in found:
            found.append(node[1])
    elif node[0] == "not":
        function_inputs(node[1], found)
    elif node[0] in ("and", "or", "xor"):
        for term in node[1]:
            function_inputs(term, found)
    return found


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    results = [evaluate(term, values) for term in node[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    value = 0
    for result in results:
        value ^= result
    return value


def forcing_values(node, pins):
    """Forcing value of every pin, or None where the pin has none.

    The forcing value is the one under which the output depends on fewer of the other inputs: 0 on
    an AND input, 1 on an OR input, 0 on A1 of an a21oi. Mux and XOR inputs have none, so they stay
    out of the search space."""
    forcing = {}
    for pin in pins:
        others = [other for other in pins if other != pin]
        cofactors = []
        for value in (0, 1):
            table = []
            for row in product((0, 1), repeat=len(others)):
                values = dict(zip(others, row))
                values[pin] = value
                table.append(evaluate(node, values))
            support = set()
            for index, other in enumerate(others):
                step = 1 << (len(others) - 1 - index)
                if any(table[row] != table[row ^ step] for row in range(len(table))):
                    support.add(other)
            cofactors.append(support)
        if cofactors[0] < cofactors[1]:
            forcing[pin] = 0
        elif cofactors[1] < cofactors[0]:
            forcing[pin] = 1
        else:
            forcing[pin] = None
    return forcing


BUFFER = ("var", "A")
INVERTER = ("not", ("var", "A"))


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "none"
        self.inputs = []
        self.outputs = {}
        self.next_state = None
        self.clock = None
        self.cut_outputs = []
        self.pin_bits = {}


def liberty_cells(paths):
    cells = {}
    for path in paths:
        root = read_liberty_groups(path)
        for library in root["groups"]:
            types = {}
            for group in library["groups"]:
                if group["type"] == "type" and group["args"]:
                    attrs = group["attrs"]
                    types[group["args"][0]] = (int(attrs.get("bit_from", 0)), int(attrs.get("bit_to", 0)))
            for group in library["groups"]:
                if group["type"] != "cell" or not group["args"]:
                    continue
                cells[group["args"][0]] = liberty_cell(group, types)
    return cells


def liberty_cell(group, types):
    cell = Cell(group["args"][0])
    pins = {}
    ff = None
    sequential = "clock_gating_integrated_cell" in group["attrs"]
    for child in group["groups"]:
        if child["type"] == "pin":
            pins[child["args"][0]] = child["attrs"]
            cell.pin_bits[child["args"][0]] = [child["args"][0]]
        elif child["type"] == "bus":
            name = child["args"][0]
            high, low = types[child["attrs"]["bus_type"]]
            step = -1 if high >= low else 1
            cell.pin_bits[name] = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            for bit in cell.pin_bits[name]:
                pins[bit] = child["attrs"]
        elif child["type"] == "ff":
            ff = child["attrs"]
        elif child["type"] in ("latch", "statetable"):
            sequential = True
    directions = {pin: attrs.get("direction", "").strip('"') for pin, attrs in pins.items()}
    cell.inputs = [pin for pin, direction in directions.items() if direction == "input"]
    outputs = [pin for pin, direction in directions.items() if direction == "output"]
    if not outputs:
        return cell
    if any("three_state" in pins[pin] for pin in outputs):
        cell.kind = "unsupported"
        return cell
    if ff is not None:
        cell.kind = "register"
        states = group["groups"][[child["type"] for child in group["groups"]].index("ff")]["args"]
        for pin in outputs:
            function = pins[pin].get("function", "").strip('"')
            if function == states[0]:
                cell.outputs[pin] = "Q"
            elif len(states) > 1 and function == states[1]:
                cell.outputs[pin] = "QN"
            else:
                cell.kind = "unsupported"
        next_state = parse_function(ff["next_state"])
        if "preset" in ff:
            next_state = ("or", [parse_function(ff["preset"]), next_state])
        if "clear" in ff:
            next_state = ("and", [("not", parse_function(ff["clear"])), next_state])
        cell.next_state = next_state
        cell.clock = parse_function(ff["clocked_on"])
        return cell
    if sequential or any("function" not in pins[pin] for pin in outputs):
        cell.kind = "cut"
        cell.cut_outputs = outputs
        return cell
    cell.kind = "comb"
    for pin in outputs:
        cell.outputs[pin] = parse_function(pins[pin]["function"])
    return cell


GENERIC_GATES = {
    "$_BUF_": "A", "$_NOT_": "!A", "$_AND_": "A*B", "$_NAND_": "!(A*B)", "$_OR_": "A+B",
    "$_NOR_": "!(A+B)", "$_XOR_": "A^B", "$_XNOR_": "!(A^B)", "$_ANDNOT_": "A*!B", "$_ORNOT_": "A+!B",
    "$_MUX_": "(A*!S)+(B*S)", "$_NMUX_": "!((A*!S)+(B*S))", "$_AOI3_": "!((A*B)+C)", "$_OAI3_": "!((A+B)*C)",
    "$_AOI4_": "!((A*B)+(C*D))", "$_OAI4_": "!((A+B)*(C+D))",
}


def generic_cell(name):
    """Yosys fine-grained gates and flip-flops."""
    cell = Cell(name)
    if name in GENERIC_GATES:
        node = parse_function(GENERIC_GATES[name])
        cell.kind = "comb"
        cell.inputs = function_inputs(node)
        cell.outputs = {"Y": node}
        return cell
    match = re.match(r"\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE)_([NP01]+)_$", name)
    if not match:
        return None
    kind, flags = match.groups()
    clock = ("var", "C") if flags[0] == "P" else ("not", ("var", "C"))

    def active(pin, flag):
        return ("var", pin) if flag == "P" else ("not", ("var", pin))

    data = ("var", "D")
    hold = ("var", "Q")
    if kind == "DFF" and len(flags) == 1:
        next_state = data
    elif kind == "DFF" and len(flags) == 3:
        reset = active("R", flags[1])
        next_state = ("or", [("and", [reset, ("const", int(flags[2]))]), ("and", [("not", reset), data])])
    elif kind == "DFFE":
        enable = active("E", flags[-1])
        loaded = ("or", [("and", [enable, data]), ("and", [("not", enable), hold])])
        if len(flags) == 2:
            next_state = loaded
        else:
            reset = active("R", flags[1])
            next_state = ("or", [("and", [reset, ("const", int(flags[2]))]), ("and", [("not", reset), loaded])])
    elif kind in ("SDFF", "SDFFE", "SDFFCE"):
        reset = active("R", flags[1])
        value = ("const", int(flags[2]))
        reset_or_data = ("or", [("and", [reset, value]), ("and", [("not", reset), data])])
        if kind == "SDFF":
            next_state = reset_or_data
        else:
            enable = active("E", flags[3])
            if kind == "SDFFE":
                loaded = ("or", [("and", [enable, data]), ("and", [("not", enable), hold])])
                next_state = ("or", [("and", [reset, value]), ("and", [("not", reset), loaded])])
            else:
                next_state = ("or", [("and", [enable, reset_or_data]), ("and", [("not", enable), hold])])
    else:
        set_pin = active("S", flags[1])
        reset = active("R", flags[2])
        loaded = data
        if kind == "DFFSRE":
            enable = active("E", flags[3])
            loaded = ("or", [("and", [enable, data]), ("and", [("not", enable), hold])])
        next_state = ("and", [("not", reset), ("or", [set_pin, loaded])])
    cell.kind = "register"
    cell.outputs = {"Q": "Q"}
    cell.next_state = next_state
    cell.clock = clock
    return cell


# Netlist readers

VERILOG_TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[(){}\[\];:,.#=]")


class Design:
    def __init__(self, source):
        self.source = source
        self.inputs = {}
        self.outputs = {}
        self.instances = []
        self.net_names = {}
        self.aliases = {}

    def display(self, net):
        return self.net_names.get(net, net)


def bit_names(name, bounds):
    if bounds is None:
        return [name]
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.*)", token)
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "").lower()
    if re.search(r"[xz?]", digits):
        value = 0
    else:
        value = int(digits, base)
    return ["<1>" if (value >> bit) & 1 else "<0>" for bit in range(width - 1, -1, -1)]


def read_verilog(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    modules = {}
    position = 0
    count = len(tokens)

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    while position < count:
        if tokens[position] != "module":
            position += 1
            continue
        module = {"name": name_of(tokens[position + 1]), "ports": [], "ranges": {}, "directions": {},
                  "instances": [], "assigns": []}
        modules[module["name"]] = module
        position += 2
        if tokens[position] == "#":
            fail(f"{path}: parameterized module {module['name']} is not supported")
        depth = 0
        while True:
            token = tokens[position]
            position += 1
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif token == ";" and depth == 0:
                break
            elif depth == 1 and token not in (",",):
                if token in ("input", "output", "inout", "wire", "reg", "logic"):
                    fail(f"{path}: ANSI port declarations in {module['name']} are not supported")
                module["ports"].append(name_of(token))

        def read_range():
            nonlocal position
            if tokens[position] != "[":
                return None
            high = int(tokens[position + 1])
            low = int(tokens[position + 3])
            position += 5
            return (high, low)

        def read_expression():
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                bits = []
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    bits.extend(read_expression())
                position += 1
                return bits
            if "'" in token:
                position += 1
                return constant_bits(token)
            if token.isdigit():
                position += 1
                return constant_bits(f"32'd{token}")
            name = name_of(token)
            position += 1
            if position < count and tokens[position] == "[":
                high = int(tokens[position + 1])
                if tokens[position + 2] == ":":
                    low = int(tokens[position + 3])
                    position += 5
                    return bit_names(name, (high, low))
                position += 3
                return [f"{name}[{high}]"]
            return bit_names(name, module["ranges"].get(name))

        while tokens[position] != "endmodule":
            token = tokens[position]
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                position += 1
                if tokens[position] in ("wire", "reg", "signed"):
                    position += 1
                rng = read_range()
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = name_of(tokens[position])
                        if rng is not None:
                            module["ranges"][name] = rng
                        if token in ("input", "output", "inout"):
                            module["directions"][name] = token
                        if token in ("supply0", "supply1"):
                            module["assigns"].append(([name], ["<0>" if token == "supply0" else "<1>"]))
                    position += 1
                position += 1
            elif token == "assign":
                position += 1
                left = read_expression()
                if tokens[position] != "=":
                    fail(f"{path}: unexpected '{tokens[position]}' in an assign of {module['name']}")
                position += 1
                right = read_expression()
                if tokens[position] != ";":
                    fail(f"{path}: only plain assigns are supported, found '{tokens[position]}'")
                position += 1
                module["assigns"].append((left, right))
            else:
                cell_type = name_of(token)
                position += 1
                if tokens[position] == "#":
                    fail(f"{path}: parameterized instance of {cell_type} is not supported")
                instance = name_of(tokens[position])
                position += 1
                if tokens[position] != "(":
                    fail(f"{path}: cannot read the statement at '{cell_type} {instance}' in {module['name']}")
                position += 1
                connections = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        fail(f"{path}: {instance} connects by position, which is not supported")
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        bits = []
                    else:
                        bits = read_expression()
                    position += 1
                    connections[pin] = bits
                position += 2
                module["instances"].append((cell_type, instance, connections))
        position += 1

    if top not in modules:
        fail(f"{path}: no module {top}")
    design = Design(path)
    root = modules[top]
    for port in root["ports"]:
        direction = root["directions"].get(port)
        for bit in bit_names(port, root["ranges"].get(port)):
            if direction == "input":
                design.inputs[bit] = bit
            elif direction == "output":
                design.outputs[bit] = bit
            else:
                fail(f"{path}: port {port} of {top} is {direction}, which is not supported")

    # flatten submodules
    def elaborate(module, prefix, port_map):
        def net(bit):
            if bit.startswith("<"):
                return bit
            if bit in port_map:
                return port_map[bit]
            return prefix + bit

        for left, right in module["assigns"]:
            if len(left) != len(right):
                fail(f"{path}: assign width mismatch in {module['name']}")
            for target, source in zip(left, right):
                design.instances.append((f"{prefix}assign:{target}", "$_BUF_", {"A": [net(source)], "Y": [net(target)]}))
        for cell_type, instance, connections in module["instances"]:
            if cell_type in modules:
                child = modules[cell_type]
                child_map = {}
                for pin, bits in connections.items():
                    pin_bits = bit_names(pin, child["ranges"].get(pin))
                    if len(pin_bits) != len(bits):
                        fail(f"{path}: {prefix}{instance} pin {pin} has {len(bits)} bits, {cell_type} has "
                             f"{len(pin_bits)}")
                    for pin_bit, bit in zip(pin_bits, bits):
                        child_map[pin_bit] = net(bit)
                elaborate(child, f"{prefix}{instance}/", child_map)
            else:
                design.instances.append((prefix + instance, cell_type,
                                         {pin: [net(bit) for bit in bits] for pin, bits in connections.items()}))

    elaborate(root, "", {})
    return design


def read_yosys_json(path, top):
    data = json.load(open(path))
    if top not in data["modules"]:
        fail(f"{path}: no module {top}")
    module = data["modules"][top]
    design = Design(path)

    def net(bit):
        if isinstance(bit, str):
            return "<1>" if bit == "1" else "<0>"
        return f"n{bit}"

    names = module["netnames"]
    for name, entry in sorted(names.items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
        offset = entry.get("offset", 0)
        width = len(entry["bits"])
        for index, bit in enumerate(entry["bits"]):
            if not isinstance(bit, int):
                continue
            number = offset + (width - 1 - index if entry.get("upto") else index)
            label = name if width == 1 else f"{name}[{number}]"
            design.net_names.setdefault(f"n{bit}", label)
            if not entry.get("hide_name"):
                design.aliases.setdefault(f"n{bit}", []).append(label)
    for name, port in module["ports"].items():
        entry = names.get(name, {})
        offset = entry.get("offset", 0)
        width = len(port["bits"])
        for index, bit in enumerate(port["bits"]):
            number = offset + (width - 1 - index if entry.get("upto") else index)
            label = name if width == 1 else f"{name}[{number}]"
            if port["direction"] == "input":
                design.inputs[label] = net(bit)
            elif port["direction"] == "output":
                design.outputs[label] = net(bit)
            else:
                fail(f"{path}: port {name} is {port['direction']}, which is not supported")
    for name, cell in module["cells"].items():
        if cell["type"] == "$scopeinfo":
            continue
        connections = {}
        for pin, bits in cell["connections"].items():
            if len(bits) == 1:
                connections[pin] = [net(bits[0])]
            else:
                connections[pin] = [net(bit) for bit in reversed(bits)]
        design.instances.append((name, cell["type"], connections))
    return design


# Names shared by the two netlists

def instance_key(name):
    return re.sub(r"\s+", "", name.lstrip("\\")).replace(".", "/")


def register_key(name):
    key = instance_key(name)
    match = re.match(r"(.*?)\$_[A-Z0-9_]+_$", key)
    return match.group(1) if match else key


# Combinational model of one netlist

class Gate:
    __slots__ = ("name", "cell", "pins", "inputs", "output", "function", "level", "order", "forcing", "node",
                 "is_point")


class Model:
    def __init__(self, design, cells, label, spare_pattern):
        self.design = design
        self.label = label
        self.net_index = {"<0>": 0, "<1>": 1}
        self.net_list = ["<0>", "<1>"]
        self.variables = {}
        self.points = {}
        self.gates = []
        self.registers = 0
        self.register_aliases = {}
        self.spare_registers = 0
        self.cell_count = 0
        self.ignored = 0
        self.undriven = []
        drivers = {}
        functions = {}

        def index(net):
            if net not in self.net_index:
                self.net_index[net] = len(self.net_list)
                self.net_list.append(net)
            return self.net_index[net]

        def drive(net, what):
            number = index(net)
            if number < 2:
                fail(f"{label}: {what} drives a constant")
            if number in drivers:
                fail(f"{label}: net {design.display(net)} has more than one driver ({what})")
            drivers[number] = what
            return number

        def compiled(key, node, pins):
            if key not in functions:
                arguments = "".join(f"a{n}, " for n in range(len(pins)))
                body = function_code(node, {pin: f"a{n}" for n, pin in enumerate(pins)})
                functions[key] = eval(f"lambda {arguments}M: {body}")
            return functions[key]

        def add_gate(name, cell_name, node, pins, nets, output, is_point=False):
            gate = Gate()
            gate.name = name
            gate.cell = cell_name
            gate.pins = pins
            gate.inputs = [index(net) for net in nets]
            gate.output = output
            gate.node = node
            gate.function = compiled((cell_name, id(node)), node, pins)
            gate.forcing = None
            gate.is_point = is_point
            self.gates.append(gate)
            return gate

        for bit, net in design.inputs.items():
            self.variables[("input", bit)] = drive(net, f"input {bit}")

        forcing_cache = {}
        for name, cell_type, connections in design.instances:
            cell = cells.get(cell_type)
            if cell is None and cell_type.startswith("$"):
                cell = generic_cell(cell_type)
                if cell is not None:
                    cells[cell_type] = cell
            if cell is None:
                fail(f"{label}: no function for cell {cell_type} ({name})")
            bits = {}
            for pin, nets in connections.items():
                pin_bits = cell.pin_bits.get(pin, [pin]) if cell.pin_bits else [pin]
                if len(pin_bits) != len(nets):
                    fail(f"{label}: {name} pin {pin} has {len(nets)} bits, {cell_type} has {len(pin_bits)}")
                bits.update(zip(pin_bits, nets))
            if cell.kind == "none":
                self.ignored += 1
                continue
            if cell.kind == "unsupported":
                fail(f"{label}: {name} is a {cell_type}, whose function is not supported")
            self.cell_count += 1
            if cell.kind == "comb":
                for pin, output_node in cell.outputs.items():
                    if pin not in bits:
                        continue
                    used = function_inputs(output_node)
                    missing = [p for p in used if bits.get(p) is None]
                    if missing:
                        fail(f"{label}: {name} ({cell_type}) leaves input {missing[0]} open")
                    gate = add_gate(name, cell_type, output_node, used, [bits[p] for p in used],
                                    drive(bits[pin], name))
                    key = (cell_type, pin)
                    if key not in forcing_cache:
                        forcing_cache[key] = forcing_values(output_node, used) if len(used) > 1 else {}
                    gate.forcing = forcing_cache[key]
            elif cell.kind == "register":
                self.registers += 1
                key = register_key(name)
                q_pins = [pin for pin, role in cell.outputs.items() if role == "Q" and pin in bits]
                qn_pins = [pin for pin, role in cell.outputs.items() if role == "QN" and pin in bits]
                variable = ("register", key)
                if variable in self.variables or ("point", key) in self.points:
                    fail(f"{label}: two registers are named {key}")
                if re.match(spare_pattern, key):
                    self.spare_registers += 1
                state = f"<state {key}>"
                if q_pins:
                    state_net = drive(bits[q_pins[0]], name)
                    for pin in q_pins[1:]:
                        add_gate(name, "$_BUF_", BUFFER, ["A"], [bits[q_pins[0]]], drive(bits[pin], name))
                else:
                    state_net = drive(state, name)
                self.variables[variable] = state_net
                names = design.aliases.get(self.net_list[state_net], [self.net_list[state_net]])
                self.register_aliases[key] = {key} | {instance_key(alias) for alias in names}
                for pin in qn_pins:
                    add_gate(name, "$_NOT_", INVERTER, ["A"], [self.net_list[state_net]],
                             drive(bits[pin], name))
                for role, node in (("next", cell.next_state), ("clock", cell.clock)):
                    used = function_inputs(node)
                    nets = []
                    for pin in used:
                        if pin == "Q":
                            nets.append(self.net_list[state_net])
                        elif bits.get(pin) is None:
                            fail(f"{label}: register {name} leaves {pin} open")
                        else:
                            nets.append(bits[pin])
                    output = drive(f"<{role} {key}>", name)
                    add_gate(name, f"{cell_type}:{role}", node, used, nets, output, is_point=True)
                    self.points[(role, key)] = output
            else:
                key = instance_key(name)
                for pin, net in bits.items():
                    if pin in cell.inputs:
                        self.points[("pin", key, pin)] = index(net)
                    elif pin in cell.cut_outputs:
                        self.variables[("pin", key, pin)] = drive(net, name)
                    else:
                        fail(f"{label}: {name} ({cell_type}) has no pin {pin}")

        for bit, net in design.outputs.items():
            self.points[("output", bit)] = index(net)

        # undriven nets become free variables of this netlist alone
        for number in range(2, len(self.net_list)):
            if number not in drivers:
                self.undriven.append(number)
                self.variables[("undriven", label, self.net_list[number])] = number

        self.sort()
        self.variable_of_net = {net: key for key, net in self.variables.items()}

    def sort(self):
        producer = {gate.output: gate for gate in self.gates}
        level = {net: 0 for net in range(len(self.net_list)) if net not in producer}
        fanout = {}
        for gate in self.gates:
            for net in set(gate.inputs):
                fanout.setdefault(net, []).append(gate)
        waiting = {id(gate): len(set(gate.inputs)) for gate in self.gates}
        ordered = [gate for gate in self.gates if not gate.inputs]
        for gate in ordered:
            gate.level = 1
            level[gate.output] = 1
        ready = list(level)
        while ready:
            net = ready.pop()
            for gate in fanout.get(net, []):
                waiting[id(gate)] -= 1
                if waiting[id(gate)] == 0:
                    gate.level = 1 + max(level[n] for n in gate.inputs)
                    level[gate.output] = gate.level
                    ordered.append(gate)
                    ready.append(gate.output)
        if len(ordered) != len(self.gates):
            stuck = [gate.name for gate in self.gates if waiting[id(gate)] > 0][:5]
            fail(f"{self.label}: combinational loop through {', '.join(stuck)}")
        ordered.sort(key=lambda gate: gate.level)
        for number, gate in enumerate(ordered):
            gate.order = number
        self.gates = ordered
        self.fanout = {}
        for gate in ordered:
            for net in set(gate.inputs):
                self.fanout.setdefault(net, []).append(gate)
        self.producer = {gate.output: gate for gate in ordered}
        self.level = level
        self.point_of_net = {}
        for key, net in self.points.items():
            self.point_of_net.setdefault(net, []).append(key)

        # whole-netlist simulation as generated code
        chunks = []
        lines = []
        for gate in ordered:
            names = {pin: f"v[{net}]" for pin, net in zip(gate.pins, gate.inputs)}
            lines.append(f"    v[{gate.output}] = {function_code(gate.node, names)}")
            if len(lines) == 4000:
                chunks.append(lines)
                lines = []
        chunks.append(lines)
        self.runners = []
        for lines in chunks:
            namespace = {}
            exec("def run(v, M):\n" + ("\n".join(lines) if lines else "    pass") + "\n", namespace)
            self.runners.append(namespace["run"])

    def rename_registers(self, mapping):
        for old, new in mapping.items():
            self.variables[("register", new)] = self.variables.pop(("register", old))
            for role in ("next", "clock"):
                self.points[(role, new)] = self.points.pop((role, old))
        self.point_of_net = {}
        for key, net in self.points.items():
            self.point_of_net.setdefault(net, []).append(key)

    def simulate(self, assignment, mask):
        values = [0] * len(self.net_list)
        values[1] = mask
        for key, net in self.variables.items():
            values[net] = assignment(key)
        for run in self.runners:
            run(values, mask)
        return values

    def net_name(self, net):
        return self.design.display(self.net_list[net])


# Vectors and comparison

ALIASES = {}


class Batch:
    def __init__(self, width, seed, ties):
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.ties = ties
        self.values = {}

    def assignment(self, key):
        if key in ALIASES:
            return self.assignment(ALIASES[key])
        if key not in self.values:
            if key[0] == "input" and key[1] in self.ties:
                self.values[key] = self.mask if self.ties[key[1]] else 0
            else:
                self.values[key] = self.random.getrandbits(self.width)
        return self.values[key]


class Comparison:
    def __init__(self, implementation, specification, batch):
        self.batch = batch
        self.impl_values = implementation.simulate(batch.assignment, batch.mask)
        self.spec_values = specification.simulate(batch.assignment, batch.mask)
        self.mismatch = {}
        self.failing = 0
        for key in compared_points(implementation, specification):
            difference = self.impl_values[implementation.points[key]] ^ self.spec_values[specification.points[key]]
            if difference:
                self.mismatch[key] = difference
                self.failing |= difference


IGNORED = []


def comparison_keys(implementation, specification):
    if not hasattr(implementation, "_compared_set"):
        implementation._compared_set = set(compared_points(implementation, specification))
    return implementation._compared_set


def compared_points(implementation, specification):
    if not hasattr(implementation, "_compared"):
        keys = []
        for key in implementation.points:
            if key not in specification.points:
                continue
            if key[0] == "output" and any(fnmatchcase(key[1], pattern) for pattern in IGNORED):
                continue
            keys.append(key)
        implementation._compared = sorted(keys, key=str)
    return implementation._compared


def point_label(key):
    if key[0] == "output":
        return f"output {key[1]}"
    if key[0] == "next":
        return f"{key[1]} (next state)"
    if key[0] == "clock":
        return f"{key[1]} (clock)"
    return f"{key[1]}/{key[2]}"


# Removal of one connection
# Both netlists are cut at registers, macros and clock gates, so every compared point is a
# combinational function of the same free variables. An input explains a failing vector when tying
# it to its non-forcing value, as if it were not connected, repairs every failing point.

def neutral(gate, position, mask):
    return mask if gate.forcing[gate.pins[position]] == 0 else 0


def activation(gate, position, values, mask):
    """Vectors under which the input decides the gate output, from its forcing value."""
    inputs = [values[net] for net in gate.inputs]
    actual = gate.function(*inputs, mask)
    inputs[position] = neutral(gate, position, mask)
    return actual ^ gate.function(*inputs, mask)


def removal(model, values, gate, position, mask):
    """Nets that change when the input is tied to its non-forcing value, as if it were not there."""
    inputs = [values[net] for net in gate.inputs]
    inputs[position] = neutral(gate, position, mask)
    output = gate.function(*inputs, mask)
    if output == values[gate.output]:
        return {}
    changed = {gate.output: output}
    queue = [(follower.order, follower) for follower in model.fanout.get(gate.output, [])]
    heapq.heapify(queue)
    done = set()
    while queue:
        order, follower = heapq.heappop(queue)
        if order in done:
            continue
        done.add(order)
        result = follower.function(*[changed.get(net, values[net]) for net in follower.inputs], mask)
        if result != values[follower.output]:
            changed[follower.output] = result
            for next_gate in model.fanout.get(follower.output, []):
                if next_gate.order not in done:
                    heapq.heappush(queue, (next_gate.order, next_gate))
    return changed


class Suspect:
    def __init__(self, gate, position):
        self.gate = gate
        self.position = position
        self.example = None

    @property
    def pin(self):
        return self.gate.pins[self.position]


def judge(suspect, implementation, specification, comparison):
    """Failing vectors that the removal repairs, passing vectors that it breaks, and the changed nets."""
    mask = comparison.batch.mask
    changed = removal(implementation, comparison.impl_values, suspect.gate, suspect.position, mask)
    compared = comparison_keys(implementation, specification)
    remaining = 0
    touched = set()
    for net, value in changed.items():
        for key in implementation.point_of_net.get(net, []):
            if key in compared:
                touched.add(key)
                remaining |= value ^ comparison.spec_values[specification.points[key]]
    for key, difference in comparison.mismatch.items():
        if key not in touched:
            remaining |= difference
    return comparison.failing & ~remaining, remaining & ~comparison.failing, changed


def holds(suspect, implementation, specification, comparison):
    """The removal repairs every failing vector of the batch and breaks no passing one."""
    if not activation(suspect.gate, suspect.position, comparison.impl_values, comparison.batch.mask):
        return not comparison.failing
    repaired, broken, changed = judge(suspect, implementation, specification, comparison)
    if repaired != comparison.failing or broken:
        return False
    if comparison.failing and suspect.example is None:
        suspect.example = (comparison, changed)
    return True


def sensitized_path(implementation, comparison, suspect, changed):
    """Gates from the suspect to a failing point along nets that change under one failing vector."""
    lane = (comparison.failing & -comparison.failing).bit_length() - 1
    failing_here = {key for key, difference in comparison.mismatch.items() if (difference >> lane) & 1}
    values = comparison.impl_values

    def flips(net):
        return net in changed and ((changed[net] ^ values[net]) >> lane) & 1

    start = suspect.gate.output
    previous = {start: None}
    queue = [start]
    target = None
    while queue and target is None:
        following = []
        for net in queue:
            keys = [key for key in implementation.point_of_net.get(net, []) if key in failing_here]
            if keys:
                target = (net, keys[0])
                break
            for gate in implementation.fanout.get(net, []):
                if gate.output not in previous and flips(gate.output):
                    previous[gate.output] = net
                    following.append(gate.output)
        queue = following
    if target is None:
        return []
    chain = []
    net = target[0]
    while net is not None:
        chain.append(net)
        net = previous[net]
    steps = []
    for net in reversed(chain):
        gate = implementation.producer.get(net)
        if gate is not None and not gate.is_point:
            steps.append(f"{gate.name} ({gate.cell})")
    steps.append(point_label(target[1]))
    return steps


# Test vectors for one suspect input (Proposition 3.4)

def activating_rows(gate, position):
    """Input values of the gate under which the input decides the output."""
    forcing = gate.forcing[gate.pins[position]]
    rows = []
    for row in product((0, 1), repeat=len(gate.pins)):
        if row[position] != forcing:
            continue
        other = list(row)
        other[position] = 1 - forcing
        if gate.function(*row, 1) != gate.function(*other, 1):
            rows.append(row)
    return rows


def justify(model, values, lane, net, wanted, rng, limit=200):
    """Free variable whose flip in this lane moves the net towards the wanted value, by backtrace."""
    for _ in range(limit):
        gate = model.producer.get(net)
        if gate is None:
            return net
        inputs = [(values[n] >> lane) & 1 for n in gate.inputs]
        if not inputs or gate.function(*inputs, 1) == wanted:
            return None
        sensitive = []
        for position in range(len(inputs)):
            trial = list(inputs)
            trial[position] ^= 1
            if gate.function(*trial, 1) == wanted:
                sensitive.append(position)
        # With no single sensitive input, two inputs hold the output, so one of them is moved first.
        position = rng.choice(sensitive) if sensitive else rng.randrange(len(inputs))
        wanted = 1 - inputs[position]
        net = gate.inputs[position]
    return None


def opening(model, values, changed, lane, rng):
    """A side input to flip so that a gate that stops the change lets it through."""
    def differs(net):
        return net in changed and ((changed[net] ^ values[net]) >> lane) & 1

    options = []
    for net in changed:
        if not differs(net):
            continue
        for follower in model.fanout.get(net, []):
            if differs(follower.output):
                continue
            old = [(values[n] >> lane) & 1 for n in follower.inputs]
            new = [(changed.get(n, values[n]) >> lane) & 1 for n in follower.inputs]
            for position, side in enumerate(follower.inputs):
                if differs(side):
                    continue
                old_trial = list(old)
                new_trial = list(new)
                old_trial[position] ^= 1
                new_trial[position] ^= 1
                if follower.function(*old_trial, 1) != follower.function(*new_trial, 1):
                    options.append((side, 1 - old[position]))
    return rng.choice(options) if options else None


def generate(implementation, specification, gate, position, ties, seed, width, rounds):
    """A batch with vectors that put the forcing value on the input and carry the gate output to a
    compared point, found by backtrace from random starts."""
    rng = random.Random(seed)
    rows = activating_rows(gate, position)
    free = {net: key for key, net in implementation.variables.items()
            if not (key[0] == "input" and key[1] in ties)}
    compared = comparison_keys(implementation, specification)
    batch = Batch(width, rng.getrandbits(32), ties)
    for _ in range(rounds):
        values = implementation.simulate(batch.assignment, batch.mask)
        active = activation(gate, position, values, batch.mask)
        changed = removal(implementation, values, gate, position, batch.mask) if active else {}
        seen = 0
        for net, value in changed.items():
            if any(key in compared for key in implementation.point_of_net.get(net, [])):
                seen |= value ^ values[net]
        if seen:
            return batch, seen
        flips = {}
        for lane in range(width):
            if (active >> lane) & 1:
                target = opening(implementation, values, changed, lane, rng)
            else:
                current = [(values[net] >> lane) & 1 for net in gate.inputs]
                row = min(rows, key=lambda candidate: sum(a != b for a, b in zip(candidate, current)))
                wrong = [(gate.inputs[p], row[p]) for p in range(len(row)) if row[p] != current[p]]
                target = rng.choice(wrong) if wrong else None
            if target is None:
                continue
            variable = justify(implementation, values, lane, target[0], target[1], rng)
            if variable in free:
                flips[variable] = flips.get(variable, 0) | (1 << lane)
        if not flips:
            batch = Batch(width, rng.getrandbits(32), ties)
            continue
        for variable, bits in flips.items():
            key = free[variable]
            while key in ALIASES:
                key = ALIASES[key]
            batch.values[key] = batch.assignment(key) ^ bits
    return None, 0


def match_registers(implementation, specification, spare_pattern, ties, seed):
    """Pair the registers by name, renaming the specification's to the implementation's."""
    impl_registers = {key[1] for key in implementation.variables if key[0] == "register"}
    spec_registers = {key[1] for key in specification.variables if key[0] == "register"}
    exact = impl_registers & spec_registers

    # A register that the flow names after a module port keeps its own name as an alias in the
    # specification, since both wires stay on the same net there.
    by_alias = {}
    for key in spec_registers - exact:
        for alias in specification.register_aliases[key]:
            by_alias.setdefault(alias, set()).add(key)
    claimed = {}
    for key in sorted(impl_registers - exact):
        found = set()
        for alias in implementation.register_aliases[key]:
            found |= by_alias.get(alias, set())
        if len(found) == 1:
            claimed.setdefault(found.pop(), []).append(key)
    renames = {spec_key: impl_keys[0] for spec_key, impl_keys in claimed.items() if len(impl_keys) == 1}
    specification.rename_registers(renames)
    spec_registers = {key[1] for key in specification.variables if key[0] == "register"}
    matched = impl_registers & spec_registers
    impl_only = sorted(key for key in impl_registers - spec_registers if not re.match(spare_pattern, key))
    spec_only = sorted(spec_registers - impl_registers)
    spares = len(impl_registers - spec_registers) - len(impl_only)
    say(f"registers matched by name: {len(exact)}, through a net alias: {len(renames)}, "
        f"implementation only: {len(impl_only)} and {spares} spares, specification only: {len(spec_only)}")

    # Synthesis may merge registers that load the same next state, so an unmatched register takes
    # the state of a matched one whose next state and clock agree with it under random vectors.
    for model, unmatched in ((implementation, impl_only), (specification, spec_only)):
        if not unmatched:
            continue
        probe = Batch(256, seed + 7, ties)
        values = model.simulate(probe.assignment, probe.mask)

        def signature(key):
            return values[model.points[("next", key)]], values[model.points[("clock", key)]]

        first = {}
        for key in sorted(matched):
            first.setdefault(signature(key), key)
        for key in list(unmatched):
            twin = first.get(signature(key))
            if twin is not None:
                ALIASES[("register", key)] = ("register", twin)
                unmatched.remove(key)
                say(f"  {model.label} register {key} loads the next state of {twin} and shares its state")
    for key in impl_only[:10]:
        say(f"  implementation only: {key}")
    for key in spec_only[:10]:
        say(f"  specification only: {key}")
    return impl_only, spec_only


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--implementation", required=True, help="structural Verilog of kit cells")
    parser.add_argument("--specification", required=True, help="Yosys JSON or structural Verilog")
    parser.add_argument("--top", default="lpc")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty files (default: the kit's typical standard cells and SRAMs)")
    parser.add_argument("--tie", action="append", default=[], metavar="PORT=0|1")
    parser.add_argument("--ignore-output", action="append", default=[], metavar="GLOB")
    parser.add_argument("--spare-pattern", default=r"spare_\d+_\d+_")
    parser.add_argument("--vectors", type=int, default=65536)
    parser.add_argument("--generate-width", type=int, default=256)
    parser.add_argument("--generate-rounds", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    IGNORED.extend(args.ignore_output)

    # cell functions
    liberty = args.liberty
    if not liberty:
        if not os.environ.get("LPC_LIBERTY_TYP"):
            fail("no --liberty and no library list LPC_LIBERTY_TYP (flow/libraries.mk)")
        liberty = os.environ["LPC_LIBERTY_TYP"].split()
    for path in liberty:
        if not os.path.isfile(path):
            fail(f"no Liberty file {path}")
    cells = liberty_cells(liberty)
    say(f"{len(cells)} cells from {len(liberty)} Liberty files")

    # netlists
    ties = {}
    for tie in args.tie:
        name, _, value = tie.partition("=")
        if value not in ("0", "1"):
            fail(f"--tie {tie}: expected PORT=0 or PORT=1")
        ties[name] = int(value)
    implementation_design = read_verilog(args.implementation, args.top)
    if args.specification.endswith(".json"):
        specification_design = read_yosys_json(args.specification, args.top)
    else:
        specification_design = read_verilog(args.specification, args.top)
    implementation = Model(implementation_design, cells, "implementation", args.spare_pattern)
    specification = Model(specification_design, cells, "specification", args.spare_pattern)
    for name in ties:
        if ("input", name) not in implementation.variables:
            fail(f"--tie {name}: no such input")
    say(f"implementation {args.implementation}: {implementation.cell_count} cells "
        f"({implementation.registers} registers, {implementation.spare_registers} of them spares), "
        f"{len(implementation.gates)} gates, {implementation.ignored} cells without a logic function left out")
    say(f"specification {args.specification}: {specification.cell_count} cells "
        f"({specification.registers} registers), {len(specification.gates)} gates")

    impl_only, spec_only = match_registers(implementation, specification, args.spare_pattern, ties, args.seed)
    points = compared_points(implementation, specification)
    one_sided = sorted((key for key in set(implementation.points) ^ set(specification.points)
                        if key[0] not in ("next", "clock")), key=str)
    ignored = [key for key in implementation.points if key[0] == "output" and key in specification.points
               and key not in comparison_keys(implementation, specification)]
    say(f"compared points: {len(points)}, outputs left out: {len(ignored)}, "
        f"points in one netlist only: {len(one_sided)}")
    for key in one_sided[:10]:
        say(f"  one netlist only: {point_label(key)}")
    if implementation.undriven:
        say(f"undriven implementation nets, simulated as free variables: {len(implementation.undriven)}, "
            f"for example {implementation.net_name(implementation.undriven[0])}")
    if impl_only or spec_only:
        fail("every register must match by name before the comparison means anything")

    # random vectors
    comparison = Comparison(implementation, specification, Batch(args.vectors, args.seed, ties))
    failing_count = bin(comparison.failing).count("1")
    say(f"{args.vectors} random vectors simulated in {time.time() - STARTED:.1f} s, "
        f"{failing_count} fail at {len(comparison.mismatch)} compared points")
    if not comparison.failing:
        print(f"result: no compared output differs under {args.vectors} vectors at {len(points)} points")
        say(f"elapsed {time.time() - STARTED:.1f} s")
        return
    for key, difference in sorted(comparison.mismatch.items(), key=lambda item: str(item[0]))[:12]:
        say(f"  differs: {point_label(key)} under {bin(difference).count('1')} vectors")

    # search space, the inputs with a forcing value of gates with two or more inputs
    space = [(gate, position) for gate in implementation.gates if not gate.is_point and gate.forcing
             for position, pin in enumerate(gate.pins) if gate.forcing.get(pin) is not None]
    say(f"search space: {len(space)} inputs of {len({gate.order for gate, _ in space})} gates")

    # Under every failing vector a suspect input carries the forcing value of its gate, and the gate
    # reaches every point that fails. These cheap conditions come before the exact check.
    point_bits = {key: 1 << number for number, key in enumerate(sorted(comparison.mismatch, key=str))}
    everything = (1 << len(point_bits)) - 1
    reach = {}
    for gate in reversed(implementation.gates):
        bits = 0
        for key in implementation.point_of_net.get(gate.output, []):
            bits |= point_bits.get(key, 0)
        for follower in implementation.fanout.get(gate.output, []):
            bits |= reach.get(follower.output, 0)
        reach[gate.output] = bits
    structural = [(gate, position) for gate, position in space if reach[gate.output] == everything]
    forced = [(gate, position) for gate, position in structural
              if activation(gate, position, comparison.impl_values, comparison.batch.mask) & comparison.failing
              == comparison.failing]
    say(f"suspects reaching every failing point: {len(structural)}, "
        f"with the forcing value under every failing vector: {len(forced)}")

    # exact check by removal
    explaining = []
    survivors = []
    for gate, position in forced:
        suspect = Suspect(gate, position)
        repaired, broken, changed = judge(suspect, implementation, specification, comparison)
        if repaired == comparison.failing:
            explaining.append(suspect)
            if not broken:
                suspect.example = (comparison, changed)
                survivors.append(suspect)
    say(f"suspects explaining every failing vector: {len(explaining)}, "
        f"left after the passing vectors: {len(survivors)} ({time.time() - STARTED:.1f} s)")

    if 1 < len(survivors) <= 12:
        for suspect in survivors:
            say(f"  suspect {suspect.gate.name} ({suspect.gate.cell}) input {suspect.pin}, level {suspect.gate.level}")

    # more vectors for the gates left, nearest the inputs first
    tested = set()
    batches = 0
    while len({suspect.gate.order for suspect in survivors}) > 1:
        untested = [suspect for suspect in survivors if suspect.gate.order not in tested]
        if not untested:
            break
        gate = min(untested, key=lambda suspect: (suspect.gate.level, suspect.gate.name)).gate
        tested.add(gate.order)
        for suspect in [s for s in survivors if s.gate is gate]:
            batch, seen = generate(implementation, specification, gate, suspect.position, ties,
                                   args.seed + batches + 1, args.generate_width, args.generate_rounds)
            batches += 1
            if batch is None:
                say(f"  no detecting vector found for {gate.name} input {suspect.pin}")
                continue
            extra = Comparison(implementation, specification, batch)
            survivors = [s for s in survivors if holds(s, implementation, specification, extra)]
            say(f"  {gate.name} input {suspect.pin}: {bin(seen).count('1')} of {batch.width} vectors detect it, "
                f"{bin(extra.failing).count('1')} fail, suspects left: {len(survivors)}")
    if tested:
        say(f"vector generation: {len(tested)} gates, {batches} batches")

    # report
    groups = {}
    for suspect in survivors:
        groups.setdefault(suspect.gate.order, []).append(suspect)
    if not survivors:
        print(f"result: outputs differ under {failing_count} vectors, and no single extra connection explains them")
    else:
        print(f"result: {len(groups)} candidate gate{'s' if len(groups) != 1 else ''}")
    for group in sorted(groups.values(), key=lambda group: group[0].gate.name):
        gate = group[0].gate
        print(f"candidate: {gate.name} ({gate.cell}) input{'s' if len(group) > 1 else ''} "
              f"{', '.join(s.pin for s in group)}")
        for suspect in group:
            net = gate.inputs[suspect.position]
            driver = implementation.producer.get(net)
            variable = implementation.variable_of_net.get(net)
            if driver is not None:
                source = f", driven by {driver.name} ({driver.cell})"
            elif variable is not None and variable[0] in ("register", "input"):
                source = f", from {variable[0]} {variable[1]}"
            elif variable is not None and variable[0] == "pin":
                source = f", from {variable[1]}/{variable[2]}"
            else:
                source = ""
            print(f"  input {suspect.pin}: forcing value {gate.forcing[suspect.pin]}, "
                  f"net {implementation.net_name(net)}{source}")
            if suspect.example is not None:
                path = sensitized_path(implementation, suspect.example[0], suspect, suspect.example[1])
                if path:
                    print(f"    path: {' -> '.join(path)}")
    say(f"elapsed {time.time() - STARTED:.1f} s")


if __name__ == "__main__":
    main()
