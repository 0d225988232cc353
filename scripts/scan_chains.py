#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from pathlib import Path

SUPPLIES = {"VPWR": "1'b1", "VGND": "1'b0", "VPB": "1'b1", "VNB": "1'b0",
            "vccd1": "1'b1", "vssd1": "1'b0", "vccd2": "1'b1", "vssd2": "1'b0",
            "VDD": "1'b1", "VSS": "1'b0"}

BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|probe_p|probec_p|lpflow_clkbufkapwr)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv|lpflow_clkinvkapwr)_\d+$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__(sdlclkp|dlclkp)_\d+$")
PLAIN_SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(df|edf|dlx|dlr)\w+$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.X | re.S)

DIRECTIVES = ("`timescale", "`default_nettype", "`celldefine", "`endcelldefine")


class Failure(Exception):
    pass


class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.items = []
        position = 0
        line = 1
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise Failure(f"{path}:{line}: cannot read '{text[position:position + 30]}'")
            kind = match.lastgroup
            value = match.group()
            if kind == "directive" and not value.startswith(DIRECTIVES):
                raise Failure(f"{path}:{line}: unexpected directive {value.strip()}")
            if kind not in ("space", "comment", "attribute", "directive"):
                self.items.append((kind, value, line, position, match.end()))
            line += value.count("\n")
            position = match.end()
        self.index = 0

    def peek(self, ahead=0):
        if self.index + ahead < len(self.items):
            return self.items[self.index + ahead]
        return ("end", "", self.items[-1][2] if self.items else 0, 0, 0)

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end":
            raise Failure(f"{self.path}: unexpected end of file")
        if expected is not None and item[1] != expected:
            raise Failure(f"{self.path}:{item[2]}: expected '{expected}', found '{item[1]}'")
        self.index += 1
        return item

    def where(self):
        return f"{self.path}:{self.peek()[2]}"


def identifier(item):
    kind, value = item[0], item[1]
    if kind == "escaped":
        return value[1:]
    if kind == "name":
        return value
    raise Failure(f"line {item[2]}: expected a name, found '{value}'")


class Instance:
    def __init__(self, master, name, line):
        self.master = master
        self.name = name
        self.line = line
        self.parameters = ""
        self.pins = {}
        self.spans = {}


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.supplies = {}
        self.wires = []
        self.assigns = []
        self.instances = []


def number_value(text):
    if "'" not in text:
        return int(text)
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise Failure(f"unknown value {text} where a number is needed")
    return int(digits, base)


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [("const", c) for c in format(value, "032b")]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("z" if digit == "?" else digit) * per_digit
            else:
                bits += format(int(digit, 16), f"0{per_digit}b")
    if len(bits) < width:
        pad = bits[0] if bits and bits[0] in "xz" else "0"
        bits = pad * (width - len(bits)) + bits
    return [("const", c) for c in bits[-width:]]


def parse_range(tokens):
    tokens.take("[")
    left = number_value(tokens.take()[1])
    right = left
    if tokens.peek()[1] == ":":
        tokens.take(":")
        right = number_value(tokens.take()[1])
    tokens.take("]")
    return left, right


def parse_expression(tokens):
    # bits, most significant first
    item = tokens.peek()
    if item[1] == "{":
        tokens.take("{")
        if tokens.peek()[0] == "number" and tokens.peek(1)[1] == "{":
            count = number_value(tokens.take()[1])
            inner = parse_expression(tokens)
            tokens.take("}")
            return inner * count
        bits = parse_expression(tokens)
        while tokens.peek()[1] == ",":
            tokens.take(",")
            bits += parse_expression(tokens)
        tokens.take("}")
        return bits
    if item[0] == "number":
        tokens.take()
        return constant_bits(item[1])
    name = identifier(tokens.take())
    if tokens.peek()[1] == "[":
        left, right = parse_range(tokens)
        step = -1 if left >= right else 1
        return [("net", name, index) for index in range(left, right + step, step)]
    return [("net", name, None)]


def parse_netlist(path):
    text = Path(path).read_text()
    tokens = Tokens(path, text)
    modules = {}
    while tokens.peek()[0] != "end":
        item = tokens.take()
        if item[1] != "module":
            raise Failure(f"{path}:{item[2]}: expected 'module', found '{item[1]}'")
        module = Module(identifier(tokens.take()), path)
        if tokens.peek()[1] == "(":
            tokens.take("(")
            while tokens.peek()[1] != ")":
                if tokens.peek()[1] in ("input", "output", "inout"):
                    raise Failure(f"{tokens.where()}: port declarations in the module header are not read")
                module.ports.append(identifier(tokens.take()))
                if tokens.peek()[1] == ",":
                    tokens.take(",")
            tokens.take(")")
        tokens.take(";")
        parse_body(tokens, module)
        if module.name in modules:
            raise Failure(f"{path}: module {module.name} is defined twice")
        modules[module.name] = module
    return modules, text


def parse_body(tokens, module):
    while True:
        item = tokens.peek()
        keyword = item[1] if item[0] == "name" else None
        if keyword == "endmodule":
            tokens.take()
            return
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            tokens.take()
            if tokens.peek()[1] in ("wire", "reg"):
                tokens.take()
            bounds = parse_range(tokens) if tokens.peek()[1] == "[" else None
            while True:
                name = identifier(tokens.take())
                if keyword in ("input", "output", "inout"):
                    module.direction[name] = keyword
                if keyword in ("supply0", "supply1"):
                    module.supplies[name] = "1'b0" if keyword == "supply0" else "1'b1"
                if keyword in ("wire", "tri") and name not in module.wires:
                    module.wires.append(name)
                if bounds is not None:
                    module.ranges[name] = bounds
                if tokens.peek()[1] == "=":
                    raise Failure(f"{tokens.where()}: a declaration with a value is not read")
                if tokens.peek()[1] != ",":
                    break
                tokens.take(",")
            tokens.take(";")
            continue
        if keyword == "assign":
            tokens.take()
            while True:
                start = tokens.index
                left = parse_expression(tokens)
                tokens.take("=")
                middle = tokens.index
                right = parse_expression(tokens)
                module.assigns.append((left, right, tokens.items[start:middle - 1], tokens.items[middle:tokens.index]))
                if tokens.peek()[1] != ",":
                    break
                tokens.take(",")
            tokens.take(";")
            continue
        if item[0] in ("name", "escaped"):
            parse_instance(tokens, module)
            continue
        raise Failure(f"{tokens.where()}: statement not read, starting '{item[1]}'")


def parse_instance(tokens, module):
    master_item = tokens.take()
    instance_line = master_item[2]
    master = identifier(master_item)
    parameters = ""
    if tokens.peek()[1] == "#":
        tokens.take("#")
        depth = 0
        start = tokens.index
        while True:
            symbol = tokens.take()[1]
            depth += {"(": 1, ")": -1}.get(symbol, 0)
            if depth == 0:
                break
        parameters = "#" + " ".join(item[1] for item in tokens.items[start:tokens.index])
    instance = Instance(master, identifier(tokens.take()), instance_line)
    instance.parameters = parameters
    if tokens.peek()[1] == "[":
        raise Failure(f"{tokens.where()}: instance arrays are not read")
    tokens.take("(")
    while tokens.peek()[1] != ")":
        if tokens.peek()[1] != ".":
            raise Failure(f"{tokens.where()}: connection by position in {instance.name} is not read")
        tokens.take(".")
        pin = identifier(tokens.take())
        tokens.take("(")
        start = tokens.index
        bits = [] if tokens.peek()[1] == ")" else parse_expression(tokens)
        instance.spans[pin] = tokens.items[start:tokens.index]
        tokens.take(")")
        if pin in instance.pins:
            raise Failure(f"{tokens.where()}: pin {pin} of {instance.name} is connected twice")
        instance.pins[pin] = bits
        if tokens.peek()[1] == ",":
            tokens.take(",")
    tokens.take(")")
    tokens.take(";")
    module.instances.append(instance)


class Model:
    def __init__(self, name):
        self.name = name
        self.direction = {}


# pin directions of the cell and macro models, in the branches that Icarus reads
def read_models(paths, defines):
    models = {}
    for path in paths:
        active = [True]
        known = set(defines)
        current = None
        for line in Path(path).read_text().splitlines():
            stripped = line.strip()
            word = stripped.split()[0] if stripped else ""
            if word in ("`ifdef", "`ifndef"):
                name = stripped.split()[1]
                state = (name in known) == (word == "`ifdef")
                active.append(active[-1] and state)
                continue
            if word == "`else":
                parent = active[-2]
                active[-1] = parent and not active[-1]
                continue
            if word == "`endif":
                active.pop()
                continue
            if not active[-1]:
                continue
            if word == "`define":
                known.add(stripped.split()[1])
                continue
            if word == "module":
                current = Model(re.match(r"module\s+([A-Za-z0-9_$]+)", stripped).group(1))
                continue
            if current is None:
                continue
            declaration = re.match(r"(input|output|inout)\b\s*(?:wire|reg)?\s*(\[([^\]:]+):([^\]]+)\])?\s*([^;]*);", stripped)
            if declaration:
                for name in declaration.group(5).split(","):
                    current.direction[name.strip()] = declaration.group(1)
            if word == "endmodule":
                models[current.name] = current
                current = None
    return models


class Design:
    def __init__(self, modules, models):
        self.modules = modules
        self.models = models
        self.drivers = {}
        self.chain_cache = {}
        self.clock_cache = {}

    def kind(self, master):
        if master in self.modules:
            return "module"
        model = self.models.get(master)
        if model is None:
            return "unknown"
        if "SCD" in model.direction and ("Q" in model.direction or "Q_N" in model.direction):
            return "scan"
        if CLOCK_GATE.match(master):
            return "gate"
        if PLAIN_SEQUENTIAL.match(master):
            return "plain"
        if BUFFER.match(master):
            return "buffer"
        if INVERTER.match(master):
            return "inverter"
        return "cell"

    def pin_direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].direction.get(pin)
        model = self.models.get(master)
        return model.direction.get(pin) if model else None

    def port_bits(self, module, name):
        bounds = module.ranges.get(name)
        if bounds is None:
            return [("net", name, None)]
        left, right = bounds
        step = -1 if left >= right else 1
        return [("net", name, index) for index in range(left, right + step, step)]

    def expand(self, module, bits):
        result = []
        for bit in bits:
            if bit[0] == "net" and bit[2] is None and bit[1] in module.ranges:
                result += self.port_bits(module, bit[1])
            else:
                result.append(bit)
        return result

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}

        def add(bit, source):
            if bit[0] != "net":
                return
            key = (bit[1], bit[2])
            drivers.setdefault(key, []).append(source)

        for name, direction in module.direction.items():
            if direction == "input":
                for bit in self.port_bits(module, name):
                    add(bit, ("port", name, bit[2]))
        for name, value in module.supplies.items():
            add(("net", name, None), ("const", value))
        for left, right, _, _ in module.assigns:
            left = self.expand(module, left)
            right = self.expand(module, right)
            if len(left) != len(right):
                raise Failure(f"{module.path}: assign of {len(right)} bits to {len(left)} bits")
            for target, source in zip(left, right):
                add(target, ("assign", source))
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if self.pin_direction(instance.master, pin) != "output":
                    continue
                bits = self.expand(module, bits)
                if instance.master in self.modules:
                    child = self.modules[instance.master]
                    pin_bits = self.port_bits(child, pin)
                    if len(pin_bits) != len(bits):
                        raise Failure(f"{module.path}:{instance.line}: {instance.name}.{pin} has {len(bits)} bits, the port {len(pin_bits)}")
                    for bit, pin_bit in zip(bits, pin_bits):
                        add(bit, ("instance", instance, pin, pin_bit[2]))
                else:
                    if len(bits) == 1:
                        add(bits[0], ("instance", instance, pin, None))
                    else:
                        for position, bit in enumerate(bits):
                            add(bit, ("instance", instance, pin, len(bits) - 1 - position))
        self.drivers[module.name] = drivers
        return drivers

    def input_bit(self, module, instance, pin, index):
        bits = self.expand(module, instance.pins.get(pin, []))
        if instance.master in self.modules:
            pin_bits = self.port_bits(self.modules[instance.master], pin)
            if len(bits) != len(pin_bits):
                raise Failure(f"{module.path}:{instance.line}: {instance.name}.{pin} has {len(bits)} bits, the port {len(pin_bits)}")
            for bit, pin_bit in zip(bits, pin_bits):
                if pin_bit[2] == index:
                    return bit
            raise Failure(f"{instance.name}.{pin}[{index}] is not a port bit")
        if len(bits) != 1:
            return None
        return bits[0]

    def source(self, module, bit):
        if bit is None:
            return ("fail", "pin not connected")
        if bit[0] == "const":
            return ("fail", f"tied to {bit[1]}")
        drivers = self.driver_map(module).get((bit[1], bit[2]), [])
        if not drivers:
            return ("fail", f"net {net_name(bit)} has no driver")
        if len(drivers) > 1:
            return ("fail", f"net {net_name(bit)} has {len(drivers)} drivers")
        return drivers[0]

    # from a net bit back to an input port: (port bit, flops from the port, inversions)
    def chain(self, module, bit):
        flops = []
        inversions = 0
        seen = set()
        while True:
            driver = self.source(module, bit)
            if driver[0] == "fail":
                raise Failure(driver[1])
            if driver[0] == "port":
                return (driver[1], driver[2]), flops[::-1], inversions
            if driver[0] == "const":
                raise Failure(f"net {net_name(bit)} is a supply")
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, instance, pin, index = driver
            kind = self.kind(instance.master)
            if kind == "buffer":
                bit = self.input_bit(module, instance, "A", None)
                continue
            if kind == "inverter":
                inversions += 1
                bit = self.input_bit(module, instance, "A", None)
                continue
            if kind == "scan" and pin in ("Q", "Q_N"):
                if instance.name in seen:
                    raise Failure(f"the chain loops at {instance.name}")
                seen.add(instance.name)
                flops.append(instance.name)
                if pin == "Q_N":
                    inversions += 1
                bit = self.input_bit(module, instance, "SCD", None)
                continue
            if kind == "module":
                child = self.modules[instance.master]
                start, inner, inner_inversions = self.module_chain(child, (pin, index))
                for name in reversed(inner):
                    if name in seen:
                        raise Failure(f"the chain loops at {name}")
                    seen.add(name)
                    flops.append(f"{instance.name}/{name}")
                inversions += inner_inversions
                bit = self.input_bit(module, instance, start[0], start[1])
                continue
            raise Failure(f"net {net_name(bit)} is driven by {instance.master} {instance.name} pin {pin}")

    def module_chain(self, module, port):
        key = (module.name, port)
        if key not in self.chain_cache:
            bits = [bit for bit in self.port_bits(module, port[0]) if bit[2] == port[1]]
            try:
                self.chain_cache[key] = ("ok", self.chain(module, bits[0]))
            except Failure as failure:
                self.chain_cache[key] = ("fail", str(failure))
        state, value = self.chain_cache[key]
        if state == "fail":
            raise Failure(f"in {module.name} from {port[0]}[{port[1]}]: {value}")
        return value

    # the input port behind a clock pin, through buffers, inverters and clock gates
    def clock(self, module, bit):
        key = (module.name, bit)
        if key in self.clock_cache:
            return self.clock_cache[key]
        result = ("fail", "the clock path does not end")
        current = bit
        for _ in range(10000):
            driver = self.source(module, current)
            if driver[0] == "fail":
                result = ("fail", driver[1])
                break
            if driver[0] == "port":
                result = ("port", driver[1])
                break
            if driver[0] == "assign":
                current = driver[1]
                continue
            if driver[0] == "const":
                result = ("fail", "clock tied to a supply")
                break
            _, instance, pin, index = driver
            kind = self.kind(instance.master)
            if kind in ("buffer", "inverter"):
                current = self.input_bit(module, instance, "A", None)
                continue
            if kind == "gate":
                current = self.input_bit(module, instance, "CLK", None)
                continue
            result = ("fail", f"clock driven by {instance.master} {instance.name}")
            break
        self.clock_cache[key] = result
        return result

    # every scan flop below a module, with its clock port or the reason for none
    def flops(self, module, prefix="", parent_clock=None):
        result = []
        plain = []
        for instance in module.instances:
            kind = self.kind(instance.master)
            if kind == "scan":
                pin = "CLK" if "CLK" in instance.pins else "CLK_N"
                root = self.clock(module, self.input_bit(module, instance, pin, None))
                result.append((prefix + instance.name, resolve(root, parent_clock)))
            elif kind == "plain":
                plain.append(prefix + instance.name)
            elif kind == "module":
                child = self.modules[instance.master]

                def child_clock(port, instance=instance, child=child):
                    bits = self.port_bits(child, port)
                    root = self.clock(module, self.input_bit(module, instance, port, bits[0][2]))
                    return resolve(root, parent_clock)

                inner, inner_plain = self.flops(child, f"{prefix}{instance.name}/", child_clock)
                result += inner
                plain += inner_plain
        return result, plain


def resolve(root, parent_clock):
    if root[0] == "port" and parent_clock is not None:
        return parent_clock(root[1])
    return root


def net_name(bit):
    if bit[0] == "const":
        return bit[1]
    return bit[1] if bit[2] is None else f"{bit[1]}[{bit[2]}]"


def text_of(items, module):
    words = []
    for item in items:
        if item[0] == "name" and item[1] in SUPPLIES and item[1] not in module.ranges:
            words.append(SUPPLIES[item[1]])
        elif item[0] == "escaped":
            words.append(item[1] + " ")
        else:
            words.append(item[1])
    return " ".join(words)


# the netlist without supply pins, and without the cells that then have no pins
def write_netlist(design, order, path):
    lines = []
    dropped = 0
    for module in order:
        ports = [port for port in module.ports if port not in SUPPLIES]
        lines.append(f"module {escape(module.name)} ({', '.join(escape(port) for port in ports)});")
        declared = set()
        for name in module.direction:
            if name in SUPPLIES:
                continue
            bounds = module.ranges.get(name)
            width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
            lines.append(f"  {module.direction[name]}{width} {escape(name)};")
            declared.add(name)
        for name in module.wires:
            if name not in declared and name not in SUPPLIES:
                bounds = module.ranges.get(name)
                width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
                lines.append(f"  wire{width} {escape(name)};")
                declared.add(name)
        for name, value in module.supplies.items():
            if name not in declared and name not in SUPPLIES:
                lines.append(f"  supply{value[-1]} {escape(name)};")
        for _, _, left_items, right_items in module.assigns:
            lines.append(f"  assign {text_of(left_items, module)} = {text_of(right_items, module)};")
        for instance in module.instances:
            if instance.master in design.modules:
                known = set(design.modules[instance.master].direction)
            elif instance.master in design.models:
                known = set(design.models[instance.master].direction)
            else:
                raise Failure(f"{module.path}:{instance.line}: no model for {instance.master}")
            connections = []
            for pin, items in instance.spans.items():
                if pin in SUPPLIES:
                    continue
                if pin not in known:
                    raise Failure(f"{module.path}:{instance.line}: {instance.master} has no pin {pin}")
                connections.append(f".{pin}({text_of(items, module)})")
            if not known - set(SUPPLIES):
                dropped += 1
                continue
            parameters = f" {instance.parameters}" if instance.parameters else ""
            lines.append(f"  {escape(instance.master)}{parameters} {escape(instance.name)} ({', '.join(connections)});")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))
    return dropped


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def load(arguments):
    modules = {}
    for path in arguments.netlist:
        found, _ = parse_netlist(path)
        for name, module in found.items():
            # a module with ports alone is a stand-in for a block read from another file
            if name in modules and stub(modules[name]):
                modules[name] = module
            elif name in modules and not stub(module):
                raise Failure(f"module {name} is defined in {modules[name].path} and in {path}")
            elif name not in modules:
                modules[name] = module
    models = read_models(arguments.model, {"FUNCTIONAL"})
    if arguments.top not in modules:
        raise Failure(f"no module {arguments.top} in {', '.join(arguments.netlist)}")
    return Design(modules, models)


def stub(module):
    return not module.instances and not module.assigns


def used_modules(design, name, order):
    module = design.modules[name]
    for instance in module.instances:
        if instance.master in design.modules and design.modules[instance.master] not in order:
            used_modules(design, instance.master, order)
    if module not in order:
        order.append(module)
    return order


def prepare(arguments):
    design = load(arguments)
    top = design.modules[arguments.top]
    order = used_modules(design, arguments.top, [])

    for module in order:
        for instance in module.instances:
            if design.kind(instance.master) == "unknown":
                raise Failure(f"{module.path}:{instance.line}: no model or module for {instance.master} ({instance.name})")

    scan_in, scan_out = arguments.scan_in, arguments.scan_out
    if top.direction.get(scan_in) != "input" or top.direction.get(scan_out) != "output":
        raise Failure(f"{top.name} has no input {scan_in} and output {scan_out}")
    outputs = design.port_bits(top, scan_out)
    chains = sorted(bit[2] if bit[2] is not None else 0 for bit in outputs)
    if chains != list(range(len(chains))) or len(design.port_bits(top, scan_in)) != len(chains):
        raise Failure(f"{scan_in} and {scan_out} of {top.name} are not two buses of equal width from bit 0")
    expected_clock = {}
    for item in arguments.chain_clock:
        chain, port = item.split("=")
        expected_clock[int(chain)] = port
    default_clock = arguments.clock[0]

    flops, plain = design.flops(top)
    clock_of = dict(flops)
    placed = {}
    results = []
    for chain in chains:
        bit = ("net", scan_out, chain if top.ranges.get(scan_out) else None)
        entry = {"chain": chain, "length": None, "problems": [], "path": []}
        try:
            start, members, inversions = design.chain(top, bit)
            entry["length"] = len(members)
            if start != (scan_in, bit[2]):
                entry["problems"].append(f"starts at {start[0]}[{start[1]}], not {scan_in}[{chain}]")
            if inversions % 2:
                entry["problems"].append(f"inverts the data ({inversions} inversions)")
            clocks = set()
            for name in members:
                placed.setdefault(name, []).append(chain)
                root = clock_of.get(name)
                clocks.add(root[1] if root and root[0] == "port" else f"unknown clock ({root[1] if root else 'none'})")
            wanted = expected_clock.get(chain, default_clock)
            if members and clocks != {wanted}:
                entry["problems"].append(f"clocked by {', '.join(sorted(clocks))}, not {wanted} alone")
            entry["path"] = blocks(design, top, members)
        except Failure as failure:
            entry["problems"].append(f"not traced: {failure}")
        results.append(entry)

    missing = [name for name, _ in flops if name not in placed]
    repeated = [name for name, where in placed.items() if len(where) > 1]
    unclocked = [name for name, root in flops if root[0] != "port"]
    summary = {"top": top.name, "chains": results, "flops": len(flops), "missing": missing,
               "repeated": repeated, "plain": plain, "unclocked": unclocked}

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    dropped = write_netlist(design, order, out / "netlist.v")
    summary["dropped_cells"] = dropped

    longest = max([entry["length"] or 0 for entry in results] + [0])
    cycles = longest + arguments.margin + arguments.window
    summary["cycles"] = cycles
    generator = random.Random(arguments.seed)
    pattern = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles)]
    with open(out / "pattern.mem", "w") as handle:
        for row in pattern:
            handle.write("".join(str(value) for value in reversed(row)) + "\n")
    summary["width"] = len(chains)
    (out / "chains.json").write_text(json.dumps(summary, indent=1))

    connections = []
    for port in top.ports:
        direction = top.direction.get(port)
        if port in SUPPLIES or direction is None:
            continue
        width = len(design.port_bits(top, port))
        if port in arguments.clock:
            connections.append(f".{port}(clk)")
        elif port == scan_in:
            connections.append(f".{port}(scan_in)")
        elif port == scan_out:
            connections.append(f".{port}(scan_out)")
        elif direction == "input":
            value = arguments.hold.get(port, 0)
            connections.append(f".{port}({width}'d{value})")
    instance = f"{escape(top.name)} dut (\n  " + ",\n  ".join(connections) + "\n);\n"
    (out / "dut.svh").write_text(instance)
    (out / "settings.svh").write_text(
        f"`define CHAINS {len(chains)}\n`define CYCLES {cycles}\n`define PATTERN \"{out / 'pattern.mem'}\"\n")
    print(f"{top.name}: {len(chains)} chains, {len(flops)} scan flops, {cycles} shift cycles, {dropped} cells without pins left out")


# the instances of blocks that a chain passes, in order
def blocks(design, module, members):
    inside = {instance.name for instance in module.instances if instance.master in design.modules}
    names = []
    for name in members:
        owner = name.split("/")[0]
        owner = owner if owner in inside else module.name
        if not names or names[-1] != owner:
            names.append(owner)
    return names


def judge(arguments):
    summary = json.loads(Path(arguments.chains).read_text())
    width = summary["width"]
    cycles = summary["cycles"]
    pattern = [line.strip() for line in Path(arguments.pattern).read_text().splitlines() if line.strip()]
    samples = {}
    finished = False
    for line in Path(arguments.log).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["SHIFT"] and len(fields) == 3:
            samples[int(fields[1])] = fields[2]
        elif fields[:1] == ["SHIFT"] and fields[1:2] == ["DONE"]:
            finished = True
    if not finished or len(samples) != cycles or len(pattern) != cycles:
        raise Failure(f"the simulation gave {len(samples)} of {cycles} samples{'' if finished else ' and did not finish'}")

    failed = False
    print(f"{'chain':>5}  {'length':>6}  {'through':<12}  result")
    for entry in summary["chains"]:
        chain = entry["chain"]
        column = width - 1 - chain
        sent = "".join(pattern[cycle][column] for cycle in range(cycles))
        seen = "".join(samples[cycle][column].lower() for cycle in range(cycles))
        flipped = sent.translate(str.maketrans("01", "10"))
        measured = None
        inverted = None
        for delay in range(0, cycles - arguments.window + 1):
            if seen[delay:] == sent[:cycles - delay]:
                measured = delay
                break
            if inverted is None and seen[delay:] == flipped[:cycles - delay]:
                inverted = delay
        problems = list(entry["problems"])
        if measured is None:
            if inverted is not None:
                problems.append(f"the pattern comes out inverted after {inverted} cycles")
            else:
                unknown = seen.count("x") + seen.count("z")
                problems.append(f"the pattern does not come out ({unknown} of {cycles} samples unknown)")
        elif entry["length"] is not None and measured != entry["length"]:
            problems.append(f"the netlist has {entry['length']} scan flops on the chain")
        length = measured if measured is not None else "-"
        result = "pass" if not problems else "FAIL: " + "; ".join(problems)
        failed |= bool(problems)
        print(f"{chain:>5}  {length:>6}  {' '.join(entry['path']) or '-':<12}  {result}")

    total = sum(entry["length"] or 0 for entry in summary["chains"])
    print(f"scan flops: {summary['flops']} in the netlist, {total} on the chains")
    for label, names in (("on no chain", summary["missing"]), ("on more than one chain", summary["repeated"]),
                         ("without a clock port", summary["unclocked"]),
                         ("flops or latches without scan", summary["plain"])):
        if names:
            failed = True
            shown = ", ".join(names[:5]) + (", ..." if len(names) > 5 else "")
            print(f"FAIL: {len(names)} {label}: {shown}")
    print(f"scan flush {summary['top']}: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


# a copy of the netlist in which one flop drops out of its chain, or its scan data is inverted
def break_chain(arguments):
    modules, text = parse_netlist(arguments.netlist[0])
    models = read_models(arguments.model, {"FUNCTIONAL"})
    design = Design(modules, models)
    module = modules[arguments.top]
    flops = [instance for instance in module.instances if design.kind(instance.master) == "scan"]
    chained = []
    for instance in flops:
        driver = design.source(module, design.input_bit(module, instance, "SCD", None))
        if driver[0] == "instance" and design.kind(driver[1].master) == "scan" and driver[1] is not instance:
            chained.append((instance, driver[1]))
    if not chained:
        raise Failure(f"no flop of {module.name} takes its scan data from another flop")
    victim, previous = chained[len(chained) // 2]
    span = victim.spans["SCD"]
    start, end = span[0][3], span[-1][4]
    if arguments.kind == "skip":
        # the flop before the previous one now feeds the victim, so the previous one drops out
        before = design.input_bit(module, previous, "SCD", None)
        replacement = escape(before[1]) if before[2] is None else f"{escape(before[1])}[{before[2]}]"
        text = text[:start] + replacement + " " + text[end:]
        note = f"{victim.name} skips {previous.name}"
    else:
        net = "scan_break_inverted"
        original = text[start:end]
        text = text[:start] + net + text[end:]
        close = text.find("endmodule", start)
        text = text[:close] + f"  wire {net};\n  sky130_fd_sc_hd__inv_1 scan_break_inverter (.A({original} ), .Y({net}));\n" + text[close:]
        note = f"an inverter before {victim.name}"
    Path(arguments.out).write_text(text)
    print(f"broken copy: {note}")


def main():
    parser = argparse.ArgumentParser(description="scan chains of a gate-level netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    first = commands.add_parser("prepare")
    first.add_argument("--top", required=True)
    first.add_argument("--netlist", action="append", required=True)
    first.add_argument("--model", action="append", required=True)
    first.add_argument("--out", required=True)
    first.add_argument("--clock", action="append", required=True)
    first.add_argument("--chain-clock", action="append", default=[])
    first.add_argument("--hold", action="append", default=[])
    first.add_argument("--scan-in", default="scan_in")
    first.add_argument("--scan-out", default="scan_out")
    first.add_argument("--margin", type=int, default=100)
    first.add_argument("--window", type=int, default=200)
    first.add_argument("--seed", type=int, default=1)

    second = commands.add_parser("judge")
    second.add_argument("--chains", required=True)
    second.add_argument("--pattern", required=True)
    second.add_argument("--log", required=True)
    second.add_argument("--window", type=int, default=200)

    third = commands.add_parser("break")
    third.add_argument("--top", required=True)
    third.add_argument("--netlist", action="append", required=True)
    third.add_argument("--model", action="append", required=True)
    third.add_argument("--kind", choices=("skip", "invert"), required=True)
    third.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            arguments.hold = dict((item.split("=")[0], int(item.split("=")[1])) for item in arguments.hold)
            prepare(arguments)
            return 0
        if arguments.command == "judge":
            return judge(arguments)
        break_chain(arguments)
        return 0
    except (Failure, OSError) as failure:
        print(f"scan chains: {failure}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
