#!/usr/bin/env python3
"""Netlist patch of a functional ECO, found by simulation and proved by combinational equivalence."""
import argparse
import gzip
import hashlib
import importlib.util
import os
import re
import sys
import time


class EcoError(Exception):
    pass


# Liberty

class LibCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.buses = {}
        self.ff = None
        self.latch = False
        self.statetable = False
        self.icg = None
        self.icg_pins = {}
        self.memory = False
        self.source = ""

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def bit_pins(self, pin):
        if pin not in self.buses:
            return [pin]
        first, last = self.buses[pin]
        step = -1 if first > last else 1
        return [f"{pin}[{index}]" for index in range(first, last + step, step)]

    @property
    def kind(self):
        if self.icg:
            return "icg"
        if self.ff:
            return "flop"
        if self.latch or self.statetable:
            return "latch"
        if self.memory:
            return "macro"
        outputs = self.outputs
        if outputs and all(pin in self.functions for pin in outputs):
            if all(self.functions[pin].strip() in ("0", "1") for pin in outputs):
                return "tie"
            return "comb"
        if outputs and not self.functions:
            return "macro"
        return "unknown"


GROUP = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*("([^"]*)"|[^;]*?)\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        types = {}
        stack = []
        cell = None
        pin_names = []
        type_name = None
        with opener(path, "rt") as handle:
            for line in handle:
                if "/*" in line:
                    line = re.sub(r"/\*.*?\*/", "", line)
                stripped = line.lstrip()
                if stripped.startswith('"') or not stripped:
                    continue
                opens = line.count("{")
                closes = line.count("}")
                group = GROUP.match(line) if opens else None
                if group:
                    kind, argument = group.group(1), group.group(2).strip().strip('"')
                    if kind == "cell":
                        cell = LibCell(argument)
                        cell.source = path
                        cells[argument] = cell
                    elif kind == "type" and cell is None:
                        type_name = argument
                        types[type_name] = {}
                    elif cell is not None and stack and stack[-1] == "cell":
                        if kind in ("pin", "bus"):
                            pin_names = [name.strip() for name in argument.split(",")]
                        elif kind == "ff":
                            cell.ff = {"vars": [name.strip() for name in argument.split(",")]}
                        elif kind == "latch":
                            cell.latch = True
                        elif kind == "statetable":
                            cell.statetable = True
                        elif kind == "memory":
                            cell.memory = True
                    stack.append(kind)
                else:
                    simple = SIMPLE.match(line)
                    if simple and stack:
                        key = simple.group(1)
                        value = simple.group(3) if simple.group(3) is not None else simple.group(2)
                        where = stack[-1]
                        if where == "type" and type_name is not None:
                            types[type_name][key] = value
                        elif cell is not None and where in ("pin", "bus") and len(stack) >= 2 and stack[-2] == "cell":
                            for name in pin_names:
                                if key == "direction":
                                    cell.directions[name] = value
                                elif key == "function":
                                    cell.functions[name] = value
                                elif key == "state_function":
                                    cell.functions[name] = value
                                elif key == "bus_type":
                                    info = types.get(value)
                                    if info is None:
                                        raise EcoError(f"{path}: bus type {value} is not defined")
                                    cell.buses[name] = (int(info["bit_from"]), int(info["bit_to"]))
                                elif key.startswith("clock_gate_") and value == "true":
                                    cell.icg_pins[key] = name
                        elif cell is not None and where == "ff" and cell.ff is not None:
                            cell.ff[key] = value
                        elif cell is not None and where == "cell" and key == "clock_gating_integrated_cell":
                            cell.icg = value
                balance = opens - closes
                if group:
                    balance -= 1
                while balance < 0 and stack:
                    kind = stack.pop()
                    if kind == "cell":
                        cell = None
                    balance += 1
                while balance > 0:
                    stack.append("?")
                    balance -= 1
    for cell in cells.values():
        for pin, direction in list(cell.directions.items()):
            if direction == "internal":
                del cell.directions[pin]
    return cells


# Boolean functions

class Expression:
    TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|(\d)|(.))")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        for match in self.TOKEN.finditer(text.strip()):
            name, digit, symbol = match.groups()
            if name:
                self.tokens.append(("name", name))
            elif digit:
                self.tokens.append(("const", digit))
            elif symbol and not symbol.isspace():
                self.tokens.append(("op", symbol))
        self.position = 0
        self.names = []
        self.python = self.parse_or()
        if self.position != len(self.tokens):
            raise EcoError(f"cannot parse the function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        factors = [self.parse_xor()]
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.take()
            elif not (kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!"))):
                break
            factors.append(self.parse_xor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor(self):
        factors = [self.parse_unary()]
        while self.peek() == ("op", "^"):
            self.take()
            factors.append(self.parse_unary())
        return factors[0] if len(factors) == 1 else "(" + " ^ ".join(factors) + ")"

    def parse_unary(self):
        kind, value = self.take()
        if (kind, value) == ("op", "!"):
            result = f"(MASK ^ {self.parse_unary()})"
        elif (kind, value) == ("op", "("):
            result = self.parse_or()
            if self.take() != ("op", ")"):
                raise EcoError(f"unbalanced function '{self.text}'")
        elif kind == "name":
            if value not in self.names:
                self.names.append(value)
            result = "v_" + re.sub(r"\W", "_", value)
        elif kind == "const":
            result = "MASK" if value == "1" else "0"
        else:
            raise EcoError(f"cannot parse the function '{self.text}'")
        while self.peek() == ("op", "'"):
            self.take()
            result = f"(MASK ^ {result})"
        return result

    def compile(self, arguments):
        names = ", ".join("v_" + re.sub(r"\W", "_", name) for name in arguments)
        return eval(f"lambda {names}{', ' if names else ''}MASK: {self.python}")


class CellModel:
    """Evaluation view of one library cell."""

    def __init__(self, lib):
        self.lib = lib
        self.kind = lib.kind
        self.inputs = []
        self.outputs = []
        self.function = None
        if self.kind in ("comb", "tie"):
            self.outputs = list(lib.outputs)
            self.inputs = list(lib.inputs)
            parts = [Expression(lib.functions[pin]) for pin in self.outputs]
            for part in parts:
                for name in part.names:
                    if name not in self.inputs:
                        raise EcoError(f"{lib.name}: function uses unknown pin {name}")
            arguments = ", ".join("v_" + re.sub(r"\W", "_", name) for name in self.inputs)
            body = ", ".join(part.python for part in parts)
            self.function = eval(f"lambda {arguments}{', ' if arguments else ''}MASK: ({body},)")
            self.single = None
            if len(self.inputs) == 1 and len(self.outputs) == 1:
                table = self.truth_table(0)
                self.single = {0b10: "buffer", 0b01: "inverter"}.get(table)
        elif self.kind == "flop":
            ff = lib.ff
            variables = ff["vars"]
            if "clocked_on" not in ff or "next_state" not in ff or len(variables) != 2:
                raise EcoError(f"{lib.name}: flip-flop without clocked_on or next_state")
            if "clear" in ff or "preset" in ff:
                raise EcoError(f"{lib.name}: flip-flop with a clear or preset")
            if ff["clocked_on"].strip() != "CLK":
                raise EcoError(f"{lib.name}: flip-flop clocked on '{ff['clocked_on']}'")
            if "D" not in lib.directions:
                raise EcoError(f"{lib.name}: flip-flop without a D pin")
            self.inputs = [pin for pin in lib.inputs if pin != "CLK"]
            self.outputs = list(lib.outputs)
            state = Expression(ff["next_state"])
            self.next_state = state.compile(self.inputs)
            self.output_functions = [Expression(lib.functions[pin]).compile(variables) for pin in self.outputs]
            # state s is the value that D loads with the scan enable low
            held = {pin: 0 for pin in self.inputs}
            polarity = set()
            for data in (0, 1):
                for scan in (0, 1):
                    values = dict(held, D=data)
                    if "SI" in values:
                        values["SI"] = scan
                    loaded = self.next_state(*[values[pin] for pin in self.inputs], 1)
                    polarity.add(loaded ^ data)
            if len(polarity) != 1:
                raise EcoError(f"{lib.name}: the first state variable does not follow D")
            self.inverted_state = polarity.pop() == 1
        elif self.kind == "icg":
            if lib.icg != "latch_posedge_precontrol":
                raise EcoError(f"{lib.name}: clock gate of kind {lib.icg}")
            roles = lib.icg_pins
            self.clock_pin = roles.get("clock_gate_clock_pin")
            self.enable_pin = roles.get("clock_gate_enable_pin")
            self.test_pin = roles.get("clock_gate_test_pin")
            self.out_pin = roles.get("clock_gate_out_pin")
            if not (self.clock_pin and self.enable_pin and self.out_pin):
                raise EcoError(f"{lib.name}: clock gate pins not marked")
            self.inputs = [self.clock_pin, self.enable_pin] + ([self.test_pin] if self.test_pin else [])
            self.outputs = [self.out_pin]
            self.function = (lambda clock, enable, test=0, MASK=0: (clock & (enable | test),))
        elif self.kind == "macro":
            self.inputs = [bit for pin in lib.inputs for bit in lib.bit_pins(pin)]
            self.outputs = [bit for pin in lib.outputs for bit in lib.bit_pins(pin)]
        else:
            raise EcoError(f"{lib.name}: unknown cell function")

    def truth_table(self, output):
        count = len(self.inputs)
        width = 1 << count
        mask = (1 << width) - 1
        patterns = []
        for position in range(count):
            pattern = 0
            for row in range(width):
                if row >> position & 1:
                    pattern |= 1 << row
            patterns.append(pattern)
        return self.function(*patterns, mask)[output]


# Verilog netlists

class Instance:
    __slots__ = ("name", "master", "pins", "order")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}
        self.order = []


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.port_order = []
        self.ports = {}
        self.port_ranges = {}
        self.buses = {}
        self.wires = []
        self.instances = {}
        self.aliases = {}


VERILOG_TOKEN = re.compile(
    r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{};,.:=#])|(\S)")


def tokenize_verilog(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, name, based, number, symbol, other = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped, match.start()))
        elif name is not None:
            tokens.append(("id", name, match.start()))
        elif based is not None:
            tokens.append(("const", based, match.start()))
        elif number is not None:
            tokens.append(("num", number, match.start()))
        elif symbol is not None:
            tokens.append(("sym", symbol, match.start()))
        else:
            tokens.append(("bad", other, match.start()))
    return text, tokens


def constant_bits(text):
    width, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    if any(char in "xXzZ" for char in digits):
        raise EcoError(f"unknown constant {text}")
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    width = int(width)
    return ["1'b1" if value >> index & 1 else "1'b0" for index in range(width - 1, -1, -1)]


def read_netlist(path, library):
    netlist = Netlist(path)
    text, tokens = tokenize_verilog(open(path).read())
    position = 0

    def fail(message):
        offset = tokens[min(position, len(tokens) - 1)][2] if tokens else 0
        line = text.count("\n", 0, offset) + 1
        raise EcoError(f"{path}:{line}: {message}")

    def peek(shift=0):
        index = position + shift
        return tokens[index][:2] if index < len(tokens) else (None, None)

    def take(kind=None, value=None):
        nonlocal position
        token = peek()
        if kind and token[0] != kind or value and token[1] != value:
            fail(f"expected {value or kind}, found '{token[1]}'")
        position += 1
        return token[1]

    def read_range():
        take("sym", "[")
        first = int(take("num"))
        take("sym", ":")
        last = int(take("num"))
        take("sym", "]")
        return first, last

    def bits_of(name, first, last):
        step = -1 if first > last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def read_expression():
        kind, value = peek()
        if kind == "sym" and value == "{":
            take()
            bits = []
            while True:
                bits.extend(read_expression())
                if peek() == ("sym", ","):
                    take()
                    continue
                take("sym", "}")
                return bits
        if kind == "const":
            take()
            return constant_bits(value)
        if kind == "id":
            take()
            if peek() == ("sym", "["):
                take()
                first = int(take("num"))
                if peek() == ("sym", ":"):
                    take()
                    last = int(take("num"))
                    take("sym", "]")
                    return bits_of(value, first, last)
                take("sym", "]")
                return [f"{value}[{first}]"]
            if value in netlist.buses:
                return bits_of(value, *netlist.buses[value])
            return [value]
        fail(f"cannot read the expression at '{value}'")

    take("id", "module")
    netlist.module = take("id")
    take("sym", "(")
    while peek() != ("sym", ")"):
        netlist.port_order.append(take("id"))
        if peek() == ("sym", ","):
            take()
    take("sym", ")")
    take("sym", ";")
    while True:
        kind, value = peek()
        if kind is None:
            fail("no endmodule")
        if value == "endmodule":
            take()
            break
        if value in ("input", "output", "inout", "wire"):
            take()
            span = read_range() if peek() == ("sym", "[") else None
            while True:
                name = take("id")
                if span:
                    netlist.buses[name] = span
                if value == "wire":
                    netlist.wires.append(name)
                else:
                    netlist.ports[name] = value
                    if span:
                        netlist.port_ranges[name] = span
                if peek() == ("sym", ","):
                    take()
                    continue
                take("sym", ";")
                break
            continue
        if value == "assign":
            take()
            left = read_expression()
            take("sym", "=")
            right = read_expression()
            take("sym", ";")
            if len(left) != len(right):
                fail("assign of unequal widths")
            for target, origin in zip(left, right):
                netlist.aliases[target] = origin
            continue
        if kind == "id":
            master = take("id")
            if peek() == ("sym", "#"):
                fail("parameterized instance")
            name = take("id")
            if name in netlist.instances:
                fail(f"instance {name} appears twice")
            instance = Instance(name, master)
            take("sym", "(")
            lib = library.get(master)
            while peek() != ("sym", ")"):
                take("sym", ".")
                pin = take("id")
                take("sym", "(")
                bits = [] if peek() == ("sym", ")") else read_expression()
                take("sym", ")")
                if lib is None:
                    fail(f"instance {name} of {master}, which no library holds, has connections")
                if pin not in lib.directions:
                    fail(f"{master} has no pin {pin}")
                pin_bits = lib.bit_pins(pin)
                if bits and len(bits) != len(pin_bits):
                    fail(f"{name}.{pin} takes {len(pin_bits)} bits, given {len(bits)}")
                for pin_bit, net in zip(pin_bits, bits):
                    instance.pins[pin_bit] = net
                instance.order.append(pin)
                if peek() == ("sym", ","):
                    take()
            take("sym", ")")
            take("sym", ";")
            netlist.instances[name] = instance
            continue
        fail(f"cannot read the statement at '{value}'")
    if position != len(tokens):
        fail("text after endmodule")
    resolve_aliases(netlist)
    return netlist


def resolve_aliases(netlist):
    if not netlist.aliases:
        return

    def final(net):
        seen = set()
        while net in netlist.aliases and net not in seen:
            seen.add(net)
            net = netlist.aliases[net]
        return net

    port_bits = set(port_bit_names(netlist))
    for target in list(netlist.aliases):
        if target in port_bits and netlist.ports.get(port_base(target)) == "output":
            continue
        origin = final(target)
        for instance in netlist.instances.values():
            for pin, net in instance.pins.items():
                if net == target:
                    instance.pins[pin] = origin
    netlist.aliases = {target: final(target) for target in netlist.aliases
                       if target in port_bits and netlist.ports.get(port_base(target)) == "output"}


def port_base(bit):
    return bit.split("[", 1)[0] if "[" in bit else bit


def port_bit_names(netlist):
    names = []
    for port in netlist.port_order:
        if port in netlist.port_ranges:
            first, last = netlist.port_ranges[port]
            step = -1 if first > last else 1
            names.extend(f"{port}[{index}]" for index in range(first, last + step, step))
        else:
            names.append(port)
    return names


# Connectivity

class Design:
    """A netlist with its drivers, loads, sources and evaluation order."""

    def __init__(self, netlist, models, label):
        self.netlist = netlist
        self.label = label
        self.models = models
        self.driver = {}
        self.loads = {}
        self.inputs = []
        self.outputs = {}
        self.physical = []
        self.kind = {}
        self.enable_cache = {}
        for bit in port_bit_names(netlist):
            direction = netlist.ports[port_base(bit)]
            if direction == "input":
                self.inputs.append(bit)
                self.driver[bit] = ("port", bit)
            elif direction == "output":
                self.outputs[bit] = netlist.aliases.get(bit, bit)
                self.loads.setdefault(self.outputs[bit], []).append(("port", bit))
            else:
                raise EcoError(f"{netlist.path}: inout port {bit}")
        for instance in netlist.instances.values():
            model = models.get(instance.master)
            if model is None:
                if instance.pins:
                    raise EcoError(f"{netlist.path}: {instance.name} of unknown cell {instance.master}")
                self.physical.append(instance.name)
                self.kind[instance.name] = "physical"
                continue
            self.kind[instance.name] = model.kind
            for pin, net in instance.pins.items():
                direction = model.lib.directions[port_base(pin)]
                if net in ("1'b0", "1'b1"):
                    if direction == "output":
                        raise EcoError(f"{netlist.path}: output {instance.name}/{pin} tied to a constant")
                    continue
                if direction == "output":
                    if net in self.driver:
                        raise EcoError(f"{netlist.path}: net {net} has several drivers")
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))
        self.registers = sorted(name for name, kind in self.kind.items() if kind == "flop")
        self.macros = sorted(name for name, kind in self.kind.items() if kind == "macro")
        for kind in ("latch",):
            found = [name for name, cell_kind in self.kind.items() if cell_kind == kind]
            if found:
                raise EcoError(f"{netlist.path}: {len(found)} latch cells, such as {found[0]}")
        for net in self.loads:
            if net not in self.driver:
                raise EcoError(f"{netlist.path}: net {net} has loads but no driver")
        self.order = self.evaluation_order()
        self.clock_nets, self.scan_nets, self.tie_nets = self.classify_nets()

    def instance(self, name):
        return self.netlist.instances[name]

    def model(self, name):
        return self.models[self.netlist.instances[name].master]

    def evaluation_order(self):
        gates = [name for name, kind in self.kind.items() if kind in ("comb", "tie", "icg")]
        waiting = {}
        users = {}
        ready = []
        for name in gates:
            instance = self.netlist.instances[name]
            model = self.models[instance.master]
            count = 0
            for pin in model.inputs:
                net = instance.pins.get(pin)
                if net is None:
                    raise EcoError(f"{self.netlist.path}: input {name}/{pin} is not connected")
                source = self.driver.get(net)
                if source and source[0] != "port" and self.kind[source[0]] in ("comb", "tie", "icg"):
                    count += 1
                    users.setdefault(source[0], []).append(name)
            waiting[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, ()):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(gates):
            stuck = sorted(name for name, count in waiting.items() if count)
            raise EcoError(f"{self.netlist.path}: combinational loop through {len(stuck)} cells, such as {stuck[0]}")
        return order

    def classify_nets(self):
        def forward(starts, through_clock_gates):
            found = set(starts)
            pending = list(starts)
            while pending:
                net = pending.pop()
                for name, pin in self.loads.get(net, ()):
                    if name == "port":
                        continue
                    model = self.model(name)
                    instance = self.instance(name)
                    step = None
                    if model.kind == "comb" and model.single:
                        step = instance.pins.get(model.outputs[0])
                    elif through_clock_gates and model.kind == "icg" and pin == model.clock_pin:
                        step = instance.pins.get(model.out_pin)
                    if step and step not in found:
                        found.add(step)
                        pending.append(step)
            return found

        clock = forward([net for net in self.inputs if net == "clk"], True)
        scan = forward([net for net in self.inputs if net == "scan_en" or net.startswith("scan_in")], False)
        tie = set()
        for name, kind in self.kind.items():
            if kind == "tie":
                tie.update(self.instance(name).pins.values())
        return clock, scan, tie

    def clock_enables(self, register):
        """The clock gates' enable nets on the clock path of a register, root last."""
        if register not in self.enable_cache:
            self.enable_cache[register] = self.trace_clock(register)
        return self.enable_cache[register]

    def trace_clock(self, register):
        instance = self.instance(register)
        net = instance.pins.get("CLK")
        enables = []
        tests = []
        inversions = 0
        path = []
        while True:
            if net is None:
                raise EcoError(f"{self.label}: {register} has no clock")
            source = self.driver.get(net)
            if source is None:
                raise EcoError(f"{self.label}: clock net {net} of {register} has no driver")
            if source[0] == "port":
                if net != "clk":
                    raise EcoError(f"{self.label}: {register} is clocked from port {net}")
                break
            name = source[0]
            model = self.model(name)
            gate = self.instance(name)
            path.append(name)
            if model.kind == "icg":
                enables.append(gate.pins[model.enable_pin])
                if model.test_pin:
                    tests.append(gate.pins[model.test_pin])
                net = gate.pins.get(model.clock_pin)
            elif model.kind == "comb" and model.single:
                if model.single == "inverter":
                    inversions += 1
                net = gate.pins.get(model.inputs[0])
            else:
                raise EcoError(f"{self.label}: clock path of {register} passes {name} ({gate.master})")
        if inversions % 2:
            raise EcoError(f"{self.label}: {register} is clocked on the falling edge")
        return enables, tests, path


# Bit-parallel simulation

def source_value(key, seed, width):
    digest = hashlib.shake_256(f"{seed}/{key}".encode()).digest(width // 8)
    return int.from_bytes(digest, "little")


class Simulation:
    def __init__(self, design, seed, width, held):
        self.design = design
        self.mask = (1 << width) - 1
        mask = self.mask
        values = {"1'b0": 0, "1'b1": mask}
        self.values = values
        self.state = {}
        for net in design.inputs:
            values[net] = held[net] * mask if net in held else source_value("port:" + net, seed, width)
        netlist = design.netlist
        for name in design.registers:
            instance = netlist.instances[name]
            model = design.models[instance.master]
            state = source_value("reg:" + name, seed, width)
            self.state[name] = state
            variable = (mask ^ state) if model.inverted_state else state
            for pin, function in zip(model.outputs, model.output_functions):
                net = instance.pins.get(pin)
                if net is not None:
                    values[net] = function(variable, mask ^ variable, mask)
        for name in design.macros:
            instance = netlist.instances[name]
            model = design.models[instance.master]
            for pin in model.outputs:
                net = instance.pins.get(pin)
                if net is not None:
                    values[net] = source_value(f"macro:{name}/{pin}", seed, width)
        for name in design.order:
            instance = netlist.instances[name]
            model = design.models[instance.master]
            pins = instance.pins
            results = model.function(*[values[pins[pin]] for pin in model.inputs], mask)
            for pin, value in zip(model.outputs, results):
                net = pins.get(pin)
                if net is not None:
                    values[net] = value

    def register_next(self, name):
        design = self.design
        mask = self.mask
        instance = design.instance(name)
        model = design.model(name)
        values = self.values
        state = self.state[name]
        arguments = []
        for pin in model.inputs:
            net = instance.pins.get(pin)
            if net is None:
                raise EcoError(f"{design.label}: {name}/{pin} is not connected")
            arguments.append(values[net])
        loaded = model.next_state(*arguments, mask)
        loaded_state = (mask ^ loaded) if model.inverted_state else loaded
        enables, tests, _ = design.clock_enables(name)
        enable = mask
        for net in enables:
            enable &= values[net]
        for net in tests:
            if values[net]:
                raise EcoError(f"{design.label}: clock gate test enable {net} is not held low")
        return (enable & loaded_state) | (~enable & mask & state)


# Cones and proofs

class Cone:
    """Combinational fan-in of one net down to the design's sources, one truth table per gate."""

    def __init__(self, design, net, held):
        self.tables = []
        self.sources = set()
        self.gates = 0
        names = {}
        counter = [0]

        def local(net_name):
            if net_name not in names:
                names[net_name] = f"w{counter[0]}"
                counter[0] += 1
            return names[net_name]

        done = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in done:
                continue
            done.add(current)
            output = local(current)
            if current in ("1'b0", "1'b1"):
                self.tables.append(([], output, [""] if current == "1'b1" else []))
                continue
            source = design.driver.get(current)
            if source is None:
                raise EcoError(f"{design.label}: net {current} has no driver")
            if source[0] == "port":
                if current in held:
                    self.tables.append(([], output, [""] if held[current] else []))
                else:
                    key = "port:" + current
                    self.sources.add(key)
                    self.tables.append(([source_name(key)], output, ["1"]))
                continue
            name, pin = source
            model = design.model(name)
            instance = design.instance(name)
            if model.kind == "flop":
                key = "reg:" + name
                self.sources.add(key)
                index = model.outputs.index(pin)
                function = model.output_functions[index]
                state_high = function(0 if model.inverted_state else 1, 1 if model.inverted_state else 0, 1)
                state_low = function(1 if model.inverted_state else 0, 0 if model.inverted_state else 1, 1)
                if state_high == state_low:
                    self.tables.append(([], output, [""] if state_high else []))
                else:
                    self.tables.append(([source_name(key)], output, ["1" if state_high else "0"]))
                continue
            if model.kind == "macro":
                key = f"macro:{name}/{pin}"
                self.sources.add(key)
                self.tables.append(([source_name(key)], output, ["1"]))
                continue
            self.gates += 1
            inputs = [instance.pins[input_pin] for input_pin in model.inputs]
            index = model.outputs.index(pin)
            table = model.truth_table(index)
            rows = []
            for row in range(1 << len(inputs)):
                if table >> row & 1:
                    rows.append("".join("1" if row >> position & 1 else "0" for position in range(len(inputs))))
            self.tables.append(([local(input_net) for input_net in inputs], output, rows))
            pending.extend(inputs)
        self.root = local(net)

    def verilog(self, sources, invert):
        """The cone as a module 'cone' with one input per source and the output 'result', as sums of products."""
        inputs = [source_name(key) for key in sorted(sources)]
        lines = ["module cone(" + ", ".join(inputs + ["result"]) + ");"]
        lines += [f"  input {name};" for name in inputs]
        lines.append("  output result;")
        lines += [f"  wire {output};" for _, output, _ in self.tables]
        for table_inputs, output, rows in self.tables:
            terms = []
            for row in rows:
                literals = [name if bit == "1" else "~" + name for name, bit in zip(table_inputs, row)]
                terms.append("(" + " & ".join(literals) + ")" if literals else "1'b1")
            value = " | ".join(terms) if terms else "1'b0"
            lines.append(f"  assign {output} = {value};")
        lines.append(f"  assign result = {'~' if invert else ''}{self.root};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def source_name(key):
    return "s_" + hashlib.sha1(key.encode()).hexdigest()[:16]


def load_prover(path):
    """The cone prover: a Python file whose class ConeProver finds its tool and proves one pair of cones."""
    if not os.path.isfile(path):
        raise EcoError(f"the cone prover {path} does not exist")
    spec = importlib.util.spec_from_file_location("cone_prover", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    try:
        return module.ConeProver()
    except RuntimeError as error:
        raise EcoError(f"the cone prover {path} cannot run: {error}")


class Prover:
    def __init__(self, workdir, backend, timeout):
        self.workdir = workdir
        self.backend = backend
        self.timeout = timeout
        self.count = 0
        self.results = {"equivalent": 0, "not equivalent": 0, "undecided": 0}
        os.makedirs(workdir, exist_ok=True)

    def prove(self, new_design, new_net, old_design, old_net, invert, held):
        self.count += 1
        stem = f"proof{self.count:04d}"
        new_cone = Cone(new_design, new_net, held)
        old_cone = Cone(old_design, old_net, held)
        sources = new_cone.sources | old_cone.sources
        try:
            verdict = self.backend.prove(os.path.join(self.workdir, stem), new_cone.verilog(sources, False),
                                         old_cone.verilog(sources, invert), "cone", self.timeout)
        except RuntimeError as error:
            raise EcoError(f"the prover failed on {stem}: {error}")
        if verdict not in self.results:
            raise EcoError(f"the prover gave no verdict on {stem}: {verdict}")
        self.results[verdict] += 1
        return verdict, f"{new_cone.gates}/{old_cone.gates} gates", stem


# Patch

class Patch:
    def __init__(self, prefix):
        self.prefix = prefix
        self.nets = []
        self.instances = []
        self.taps = []
        self.connects = []
        self.moves = []
        self.flops = []
        self.gates = []
        self.removes = []

    def lines(self):
        lines = [f"net {net}" for net in sorted(self.nets, key=natural_key)]
        lines += [f"inst {name} {master}" for name, master in sorted(self.instances, key=lambda item: natural_key(item[0]))]
        lines += [f"tap {name} {net}" for name, net in sorted(self.taps, key=lambda item: natural_key(item[0]))]
        order = {name: natural_key(name) for name, _ in self.instances}
        lines += [f"connect {name} {pin} {net}" for name, pin, net in
                  sorted(self.connects, key=lambda item: (order[item[0]], item[1]))]
        for name, pin, net in sorted(self.moves, key=lambda item: (natural_key(item[0]), item[1])):
            lines.append(f"disconnect {name} {pin}")
            lines.append(f"connect {name} {pin} {net}")
        lines += [f"flop {name}" for name in self.flops]
        lines += [f"gate {name} {' '.join(gates)}" for name, gates in self.gates]
        lines += [f"remove {name}" for name in self.removes]
        return lines


def read_patch(path):
    patch = Patch("")
    pending = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        word = fields[0]
        shape = {"net": 2, "inst": 3, "tap": 3, "connect": 4, "disconnect": 3, "flop": 2, "remove": 2}
        if word == "gate" and len(fields) >= 3:
            patch.gates.append((fields[1], fields[2:]))
            continue
        if word not in shape or len(fields) != shape[word]:
            raise EcoError(f"{path}:{number}: cannot read '{line.rstrip()}'")
        if word == "net":
            patch.nets.append(fields[1])
        elif word == "inst":
            patch.instances.append((fields[1], fields[2]))
        elif word == "tap":
            patch.taps.append((fields[1], fields[2]))
        elif word == "disconnect":
            pending[(fields[1], fields[2])] = True
        elif word == "connect":
            key = (fields[1], fields[2])
            if pending.pop(key, False):
                patch.moves.append((fields[1], fields[2], fields[3]))
            else:
                patch.connects.append((fields[1], fields[2], fields[3]))
        elif word == "flop":
            patch.flops.append(fields[1])
        elif word == "remove":
            patch.removes.append(fields[1])
    if pending:
        raise EcoError(f"{path}: disconnect without its connect: {sorted(pending)[0]}")
    return patch


def rvt_master(master, library):
    match = re.match(r"^(.*_ASAP7_75t_)(R|L|SL|SRAM)$", master)
    if not match:
        raise EcoError(f"cannot find the RVT version of {master}")
    rvt = match.group(1) + "R"
    if rvt not in library:
        raise EcoError(f"no library holds {rvt}")
    return rvt


class Engine:
    def __init__(self, old, new, library, models, args, log, backend):
        self.old = old
        self.new = new
        self.library = library
        self.models = models
        self.args = args
        self.log = log
        self.backend = backend
        self.prefix = args.prefix
        self.held = {"scan_en": 0}
        self.width = args.bits
        self.patch = Patch(self.prefix)
        self.report = []
        self.errors = []
        self.used_names = set(old.netlist.instances) | set(old.driver) | set(old.loads)
        self.taken = set()
        self.resolved = {}
        self.copied = {}
        self.taps = {}
        self.tap_count = 0
        self.cuts = []
        self.failed_cuts = {}
        self.proof_log = []
        self.targets_new = []
        self.targets_changed = []
        self.target_cells = {}
        self.target_cuts = {}
        self.change_reasons = {}
        self.hold_muxes = []
        self.gate_choices = {}

    # naming
    def fresh(self, stem):
        base = self.prefix + re.sub(r"[^A-Za-z0-9]+", "_", stem).strip("_")
        name = base
        serial = 1
        while name in self.used_names or name in self.taken:
            serial += 1
            name = f"{base}_{serial}"
        self.taken.add(name)
        return name

    # signatures
    def simulate(self):
        start = time.time()
        self.old_sim = Simulation(self.old, self.args.seed, self.width, self.held)
        self.new_sim = Simulation(self.new, self.args.seed, self.width, self.held)
        self.mask = self.old_sim.mask
        self.signatures = {}
        for net, value in self.old_sim.values.items():
            if net in self.old.driver:
                self.signatures.setdefault(value, []).append(net)
        self.log(f"simulated both netlists with {self.width} random vectors in {time.time() - start:.1f} s")

    def find_targets(self):
        old_registers = set(self.old.registers)
        new_registers = set(self.new.registers)
        self.targets_new = sorted(new_registers - old_registers, key=natural_key)
        removed = sorted(old_registers - new_registers, key=natural_key)
        for name in removed:
            self.errors.append(f"register {name} of the old netlist is not in the new one")
        shared = sorted(old_registers & new_registers, key=natural_key)

        # a register that reads a new register has changed even where random vectors miss it
        reached = self.reached_from(self.targets_new)
        reasons = {}
        for name in shared:
            enables, _, _ = self.new.clock_enables(name)
            if self.new.instance(name).pins.get("D") in reached or any(net in reached for net in enables):
                reasons.setdefault(name, []).append("reads a new register")
        differing = set()
        for round_index in range(self.args.detect_rounds):
            if round_index == 0:
                old_sim, new_sim = self.old_sim, self.new_sim
            else:
                old_sim = Simulation(self.old, f"{self.args.seed}/detect{round_index}", self.width, self.held)
                new_sim = Simulation(self.new, f"{self.args.seed}/detect{round_index}", self.width, self.held)
            for name in shared:
                if name not in differing and old_sim.register_next(name) != new_sim.register_next(name):
                    differing.add(name)
                    reasons.setdefault(name, []).append(f"next state differs in detection round {round_index}")
            for bit, net in self.old.outputs.items():
                if bit.startswith("scan_out"):
                    continue
                if bit not in self.new.outputs:
                    self.errors.append(f"output {bit} is missing from the new netlist")
                elif old_sim.values.get(net, 0) != new_sim.values.get(self.new.outputs[bit], 0):
                    self.errors.append(f"output {bit} differs between the netlists (round {round_index})")
            for name in self.old.macros:
                if name not in self.new.netlist.instances:
                    self.errors.append(f"macro {name} is missing from the new netlist")
                elif not self.macro_inputs_equal(old_sim, new_sim, name, name):
                    self.errors.append(f"inputs of macro {name} differ between the netlists (round {round_index})")
        self.log(f"compared next states over {self.args.detect_rounds} x {self.width} random vectors")
        for bit, net in self.new.outputs.items():
            if net in reached and not bit.startswith("scan_out"):
                self.errors.append(f"output {bit} reads a new register")
        allowed = set(self.args.allow_changed)
        for name in shared:
            if name in reasons:
                self.targets_changed.append(name)
                self.change_reasons[name] = reasons[name]
                if name not in allowed:
                    self.errors.append(f"register {name} changed, and it is not one that the change may touch")
        for name in self.args.allow_changed:
            if name not in self.targets_changed:
                self.report.append(f"note: {name} was allowed to change but did not")

    def reached_from(self, registers):
        """Nets of the new netlist that new registers reach through combinational logic."""
        reached = set()
        pending = []
        for name in registers:
            for pin, net in self.new.instance(name).pins.items():
                if self.new.model(name).lib.directions[pin] == "output":
                    reached.add(net)
                    pending.append(net)
        while pending:
            net = pending.pop()
            for name, _ in self.new.loads.get(net, ()):
                if name == "port" or self.new.kind[name] not in ("comb", "icg"):
                    continue
                model = self.new.model(name)
                for pin in model.outputs:
                    output = self.new.instance(name).pins.get(pin)
                    if output is not None and output not in reached:
                        reached.add(output)
                        pending.append(output)
        return reached

    @staticmethod
    def macro_inputs_equal(first, second, name, other):
        first_instance = first.design.instance(name)
        second_instance = second.design.instance(other)
        model = first.design.model(name)
        first_enable = macro_enable(first, name)
        second_enable = macro_enable(second, other)
        if first_enable != second_enable:
            return False
        for pin in model.inputs:
            if pin == "clk":
                continue
            a = first.values.get(first_instance.pins.get(pin), None)
            b = second.values.get(second_instance.pins.get(pin), None)
            if a is None or b is None:
                if a is not b:
                    return False
                continue
            if a & first_enable != b & first_enable:
                return False
        return True

    # sources that both netlists share
    def matched_source(self, net):
        source = self.new.driver.get(net)
        if source is None:
            return None
        if source[0] == "port":
            if net in self.old.driver and self.old.driver[net][0] == "port":
                return net, 0, "port"
            return None
        name, pin = source
        kind = self.new.kind[name]
        if kind == "flop" and name in self.old.netlist.instances and self.old.kind[name] == "flop":
            new_model = self.new.model(name)
            old_model = self.old.model(name)
            new_polarity = output_polarity(new_model, pin)
            old_instance = self.old.instance(name)
            for old_pin in old_model.outputs:
                old_net = old_instance.pins.get(old_pin)
                if old_net is None:
                    continue
                old_polarity = output_polarity(old_model, old_pin)
                return old_net, new_polarity ^ old_polarity, "register"
            raise EcoError(f"register {name} drives no net in the old netlist")
        if kind == "macro" and name in self.old.netlist.instances:
            old_net = self.old.instance(name).pins.get(pin)
            if old_net is None:
                raise EcoError(f"macro output {name}/{pin} drives no net in the old netlist")
            return old_net, 0, "macro"
        return None

    def candidates(self, net):
        value = self.new_sim.values[net]
        found = [(old, 0) for old in self.signatures.get(value, ())]
        found += [(old, 1) for old in self.signatures.get(self.mask ^ value, ())]

        def rank(item):
            old, polarity = item
            special = old in self.old.clock_nets or old in self.old.scan_nets or old in self.old.tie_nets
            port = self.old.driver[old][0] == "port"
            return (special, (old, polarity) not in self.taps, polarity, port, natural_key(old))

        return sorted(found, key=rank)

    def tap(self, old_net, polarity, user):
        key = (old_net, polarity)
        if key not in self.taps:
            self.tap_count += 1
            name = self.fresh(f"tap{self.tap_count}")
            out = self.fresh(f"tap{self.tap_count}_out")
            master = "INVx1_ASAP7_75t_R" if polarity else "BUFx2_ASAP7_75t_R"
            self.patch.nets.append(out)
            self.patch.instances.append((name, master))
            self.patch.taps.append((name, old_net))
            model = self.models[master]
            self.patch.connects.append((name, model.inputs[0], old_net))
            self.patch.connects.append((name, model.outputs[0], out))
            self.taps[key] = (name, out, master, [])
        self.taps[key][3].append(user)
        return self.taps[key][1]

    def try_cut(self, net, target):
        if net in ("1'b0", "1'b1"):
            return net
        matched = self.matched_source(net)
        if matched:
            old_net, polarity, kind = matched
            self.target_cuts[target].append((net, old_net, polarity, f"matched {kind}", "-"))
            return ("tap", old_net, polarity)
        if net in self.failed_cuts:
            return None
        tried = 0
        for old_net, polarity in self.candidates(net):
            if tried >= self.args.max_candidates:
                break
            tried += 1
            verdict, detail, stem = self.prover.prove(self.new, net, self.old, old_net, polarity, self.held)
            self.proof_log.append((target, net, old_net, polarity, verdict, detail, stem))
            if verdict == "equivalent":
                self.target_cuts[target].append((net, old_net, polarity, "proved", f"{verdict} ({stem}, {detail})"))
                return ("tap", old_net, polarity)
        self.failed_cuts[net] = tried
        return None

    def walk(self, root, target):
        """Resolve a net of the new netlist to a net of the patched one, copying gates where needed."""
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if net in self.resolved:
                continue
            source = self.new.driver.get(net)
            if source is None:
                raise EcoError(f"new netlist: net {net} has no driver")
            if not expanded:
                cut = self.try_cut(net, target)
                if cut is not None:
                    if isinstance(cut, tuple):
                        self.resolved[net] = ("tap", cut[1], cut[2])
                    else:
                        self.resolved[net] = cut
                    continue
                if source[0] == "port":
                    raise EcoError(f"port {net} of the new netlist is not in the old one")
                name = source[0]
                kind = self.new.kind[name]
                if kind in ("flop", "macro", "icg"):
                    raise EcoError(f"cannot copy {kind} {name} into the patch")
                stack.append((net, True))
                model = self.new.model(name)
                instance = self.new.instance(name)
                for pin in model.inputs:
                    stack.append((instance.pins[pin], False))
                continue
            name, pin = source
            model = self.new.model(name)
            instance = self.new.instance(name)
            if model.kind == "comb" and model.single == "buffer":
                self.resolved[net] = self.resolved[instance.pins[model.inputs[0]]]
                self.target_cells[target].append((name, instance.master, "buffer"))
                continue
            if name not in self.copied:
                copy_name = self.fresh(name)
                master = rvt_master(instance.master, self.library)
                outputs = {}
                for output_pin in model.outputs:
                    output_net = instance.pins.get(output_pin)
                    if output_net is not None:
                        outputs[output_pin] = self.fresh(output_net)
                        self.patch.nets.append(outputs[output_pin])
                self.copied[name] = (copy_name, master, outputs)
                self.patch.instances.append((copy_name, master))
                for input_pin in model.inputs:
                    self.patch.connects.append((copy_name, input_pin, self.bind(instance.pins[input_pin], copy_name)))
                for output_pin, output_net in outputs.items():
                    self.patch.connects.append((copy_name, output_pin, output_net))
                self.target_cells[target].append((name, master, copy_name))
                for output_pin, output_net in outputs.items():
                    self.resolved.setdefault(instance.pins[output_pin], output_net)
            self.resolved[net] = self.copied[name][2][pin]

    def bind(self, new_net, user):
        """The patched netlist's net for a new net, adding a tap where it is an old net."""
        resolved = self.resolved[new_net]
        if isinstance(resolved, tuple):
            return self.tap(resolved[1], resolved[2], user)
        return resolved

    def run(self):
        self.simulate()
        self.find_targets()
        self.prover = Prover(os.path.join(self.args.out, "proofs"), self.backend, self.args.proof_timeout)
        self.new_flops = {}
        targets = self.targets_new + self.targets_changed
        for name in self.targets_new:
            model = self.new.model(name)
            instance = self.new.instance(name)
            outputs = {}
            for pin in model.outputs:
                net = instance.pins.get(pin)
                if net is not None:
                    outputs[pin] = self.fresh(net)
                    self.patch.nets.append(outputs[pin])
                    self.resolved[net] = outputs[pin]
            self.new_flops[name] = outputs
        for name in targets:
            self.target_cells[name] = []
            self.target_cuts[name] = []
            instance = self.new.instance(name)
            model = self.new.model(name)
            enables, tests, _ = self.new.clock_enables(name)
            data = instance.pins["D"]
            self.walk(data, name)
            if name in self.new_flops:
                # Layout takes the scan flop; a synthesis view keeps the new netlist's own flop
                if self.args.synthesis_view:
                    flop = rvt_master(self.new.instance(name).master, self.library)
                else:
                    flop = rvt_master("SDFHx1_ASAP7_75t_L", self.library)
                self.patch.instances.append((name, flop))
                gates = self.matching_gates(name, enables) if enables else []
                if gates:
                    self.patch.gates.append((name, gates))
                    data_net = self.bind(data, name)
                elif enables:
                    data_net = self.hold_mux(name, data, enables)
                else:
                    data_net = self.bind(data, name)
                self.patch.connects.append((name, "D", data_net))
                for pin, net in self.new_flops[name].items():
                    if pin not in self.models[flop].lib.directions:
                        raise EcoError(f"{flop} has no pin {pin}")
                    self.patch.connects.append((name, pin, net))
                self.patch.flops.append(name)
            else:
                old_enables, _, _ = self.old.clock_enables(name)
                if enables or old_enables:
                    self.check_enables(name, enables, old_enables)
                self.patch.moves.append((name, "D", self.bind(data, name)))
        self.sweep()

    def matching_gates(self, name, enables):
        """Old clock gates on an ungated clock whose enable is proved equal to the new register's.
        A register hung below one of them captures in exactly the cycles of the new netlist, so it
        needs no hold mux."""
        if len(enables) != 1:
            return []
        value = self.new_sim.values[enables[0]]
        by_net = {}
        for gate, kind in sorted(self.old.kind.items()):
            if kind != "icg":
                continue
            net = self.old.instance(gate).pins.get(self.old.model(gate).enable_pin)
            if net is None or self.old_sim.values.get(net) != value:
                continue
            upstream, _, _ = self.old.trace_clock(gate)
            if upstream:
                continue
            by_net.setdefault(net, []).append(gate)
        gates = []
        for net, names in sorted(by_net.items()):
            verdict, detail, stem = self.prover.prove(self.new, enables[0], self.old, net, 0, self.held)
            self.proof_log.append((name, enables[0], net, 0, verdict, detail, stem))
            if verdict == "equivalent":
                gates += names
        self.gate_choices[name] = gates
        return sorted(gates, key=natural_key)

    def check_enables(self, name, new_enables, old_enables):
        new_enable = self.mask
        for net in new_enables:
            new_enable &= self.new_sim.values[net]
        old_enable = self.mask
        for net in old_enables:
            old_enable &= self.old_sim.values[net]
        if new_enable != old_enable:
            raise EcoError(f"the clock enable of {name} changed, which a change of its D pin cannot give")

    def hold_mux(self, name, data, enables):
        """D = enable ? D : Q for a new register that leaves its clock gate for an ungated leaf."""
        for net in enables:
            self.walk(net, name)
        enable = self.bind(enables[0], name)
        for index, net in enumerate(enables[1:], 1):
            combined = self.fresh(f"{name}_enable{index}")
            gate = self.fresh(f"{name}_enable_and{index}")
            self.patch.nets.append(combined)
            self.patch.instances.append((gate, "AND2x2_ASAP7_75t_R"))
            self.patch.connects += [(gate, "A", enable), (gate, "B", self.bind(net, name)), (gate, "Y", combined)]
            self.target_cells[name].append(("hold mux enable", "AND2x2_ASAP7_75t_R", gate))
            enable = combined
        state = self.fresh(f"{name}_state")
        enable_low = self.fresh(f"{name}_enable_low")
        held = self.fresh(f"{name}_held")
        self.patch.nets += [state, enable_low, held]
        cells = [(self.fresh(f"{name}_state_inv"), "INVx1_ASAP7_75t_R", [("A", self.new_flops[name]["QN"]), ("Y", state)]),
                 (self.fresh(f"{name}_enable_inv"), "INVx1_ASAP7_75t_R", [("A", enable), ("Y", enable_low)]),
                 (self.fresh(f"{name}_hold"), "AO22x1_ASAP7_75t_R",
                  [("A1", enable), ("A2", self.bind(data, name)), ("B1", enable_low), ("B2", state), ("Y", held)])]
        for cell, master, pins in cells:
            self.patch.instances.append((cell, master))
            self.patch.connects += [(cell, pin, net) for pin, net in pins]
            self.target_cells[name].append(("hold mux", master, cell))
        self.hold_muxes.append(name)
        return held

    def sweep(self):
        loads = {net: len(users) for net, users in self.old.loads.items()}
        removed = set()
        pending = []
        for name, pin, _ in self.patch.moves:
            net = self.old.instance(name).pins.get(pin)
            if net is not None:
                loads[net] -= 1
                pending.append(net)
        protected = {"flop", "macro", "physical", "icg", "tie"}
        while pending:
            net = pending.pop()
            if loads.get(net, 0) > 0:
                continue
            source = self.old.driver.get(net)
            if source is None or source[0] == "port":
                continue
            name = source[0]
            if name in removed or self.old.kind[name] in protected:
                continue
            instance = self.old.instance(name)
            model = self.old.model(name)
            outputs = [instance.pins[pin] for pin in model.outputs if pin in instance.pins]
            if any(loads.get(output, 0) > 0 for output in outputs):
                continue
            if any(output in self.old.clock_nets or output in self.old.scan_nets for output in outputs):
                continue
            removed.add(name)
            for pin in model.inputs:
                input_net = instance.pins.get(pin)
                if input_net in loads:
                    loads[input_net] -= 1
                    pending.append(input_net)
        tapped = {old for old, _ in self.taps}
        for net in tapped:
            source = self.old.driver.get(net)
            if source and source[0] in removed:
                raise EcoError(f"the sweep would remove {source[0]}, which drives tapped net {net}")
        self.patch.removes = sorted(removed, key=natural_key)


def output_polarity(model, pin):
    """0 where the output pin gives the state s, 1 where it gives its complement."""
    index = model.outputs.index(pin)
    function = model.output_functions[index]
    variable_for_one = 0 if model.inverted_state else 1
    value = function(variable_for_one, 1 - variable_for_one, 1)
    low = function(1 - variable_for_one, variable_for_one, 1)
    if value == low:
        raise EcoError(f"{model.lib.name}/{pin} does not follow the state")
    return 0 if value else 1


def macro_enable(simulation, name):
    design = simulation.design
    instance = design.instance(name)
    mask = simulation.mask
    net = instance.pins.get("clk")
    enable = mask
    while True:
        source = design.driver.get(net)
        if source is None:
            raise EcoError(f"{design.label}: clock of macro {name} has no driver")
        if source[0] == "port":
            break
        model = design.model(source[0])
        gate = design.instance(source[0])
        if model.kind == "icg":
            enable &= simulation.values[gate.pins[model.enable_pin]]
            net = gate.pins[model.clock_pin]
        elif model.kind == "comb" and model.single:
            net = gate.pins[model.inputs[0]]
        else:
            raise EcoError(f"{design.label}: clock path of macro {name} passes {source[0]}")
    return enable


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# Applying a patch and writing Verilog

def apply_patch(netlist, patch, library, clock="clk", scan_enable="scan_en"):
    instances = netlist.instances
    for name, master in patch.instances:
        if name in instances:
            raise EcoError(f"patch adds {name}, which exists")
        if master not in library:
            raise EcoError(f"patch uses unknown cell {master}")
        instances[name] = Instance(name, master)
    for name, pin, net in patch.connects + patch.moves:
        if name not in instances:
            raise EcoError(f"patch connects unknown instance {name}")
        instance = instances[name]
        lib = library[instance.master]
        if port_base(pin) not in lib.directions:
            raise EcoError(f"{instance.master} has no pin {pin}")
        instance.pins[pin] = net
        if port_base(pin) not in instance.order:
            instance.order.append(port_base(pin))
    # the layout stage hangs new flops on a leaf and a chain; for the check they take the root and
    # scan_en, or the output of the first clock gate that the patch names for them
    for name, gates in patch.gates:
        gate = instances.get(gates[0])
        if gate is None or "GCLK" not in gate.pins:
            raise EcoError(f"patch hangs {name} on clock gate {gates[0]}, which has no output net")
        instances[name].pins["CLK"] = gate.pins["GCLK"]
        instances[name].order.append("CLK")
    for name in patch.flops:
        instance = instances[name]
        for pin, net in (("CLK", clock), ("SE", scan_enable), ("SI", scan_enable)):
            if pin not in library[instance.master].directions:
                continue
            if pin not in instance.pins:
                instance.pins[pin] = net
                instance.order.append(pin)
    for name in patch.removes:
        if name not in instances:
            raise EcoError(f"patch removes unknown instance {name}")
        del instances[name]
    for net in patch.nets:
        netlist.wires.append(net)


SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def verilog_name(net, netlist):
    if net in ("1'b0", "1'b1"):
        return net
    match = re.match(r"^(.*)\[(\d+)\]$", net)
    if match and match.group(1) in netlist.buses and SIMPLE_NAME.match(match.group(1)):
        return net
    if SIMPLE_NAME.match(net):
        return net
    return "\\" + net + " "


def write_netlist(netlist, path, library):
    ports = set(port_bit_names(netlist))
    used = set()
    for instance in netlist.instances.values():
        used.update(instance.pins.values())
    with open(path, "w") as handle:
        handle.write(f"module {netlist.module} (" + ",\n    ".join(netlist.port_order) + ");\n")
        for port in netlist.port_order:
            span = netlist.port_ranges.get(port)
            width = f" [{span[0]}:{span[1]}]" if span else ""
            handle.write(f" {netlist.ports[port]}{width} {port};\n")
        declared = set()
        for name, span in netlist.buses.items():
            if name not in netlist.ports:
                handle.write(f" wire [{span[0]}:{span[1]}] {name};\n")
                declared.add(name)
        for net in sorted(used, key=natural_key):
            if net in ports or net in ("1'b0", "1'b1"):
                continue
            match = re.match(r"^(.*)\[(\d+)\]$", net)
            if match and match.group(1) in declared:
                continue
            handle.write(f" wire {verilog_name(net, netlist)};\n")
        for target, origin in netlist.aliases.items():
            handle.write(f" assign {verilog_name(target, netlist)} = {verilog_name(origin, netlist)};\n")
        for instance in netlist.instances.values():
            lib = library.get(instance.master)
            parts = []
            if lib is not None:
                for pin in instance.order:
                    bits = lib.bit_pins(pin)
                    nets = [instance.pins.get(bit) for bit in bits]
                    if all(net is None for net in nets):
                        parts.append(f".{pin}()")
                        continue
                    if any(net is None for net in nets):
                        raise EcoError(f"{instance.name}.{pin} is partly connected")
                    names = [verilog_name(net, netlist) for net in nets]
                    parts.append(f".{pin}({names[0]})" if len(names) == 1 else f".{pin}({{{', '.join(names)}}})")
            handle.write(f" {instance.master} {verilog_name(instance.name, netlist)} ("
                         + ",\n    ".join(parts) + ");\n")
        handle.write("endmodule\n")


# Check of the patched netlist

def compare_designs(patched, new, rounds, width, seed, held, log):
    """Random simulation of every register's next state and every output against the new netlist."""
    problems = []
    patched_registers = set(patched.registers)
    new_registers = set(new.registers)
    for name in sorted(patched_registers ^ new_registers, key=natural_key):
        where = "patched" if name in patched_registers else "new"
        problems.append(f"register {name} is only in the {where} netlist")
    shared = sorted(patched_registers & new_registers, key=natural_key)
    outputs = [bit for bit in new.outputs if not bit.startswith("scan_out")]
    differing = {}
    for round_index in range(rounds):
        patched_sim = Simulation(patched, f"{seed}/check{round_index}", width, held)
        new_sim = Simulation(new, f"{seed}/check{round_index}", width, held)
        for name in shared:
            if patched_sim.register_next(name) != new_sim.register_next(name):
                differing.setdefault(f"register {name}", round_index)
        for bit in outputs:
            if bit not in patched.outputs:
                differing.setdefault(f"output {bit} is missing", round_index)
                continue
            if patched_sim.values.get(patched.outputs[bit], 0) != new_sim.values.get(new.outputs[bit], 0):
                differing.setdefault(f"output {bit}", round_index)
        for name in new.macros:
            if name not in patched.netlist.instances:
                differing.setdefault(f"macro {name} is missing", round_index)
            elif not Engine.macro_inputs_equal(patched_sim, new_sim, name, name):
                differing.setdefault(f"macro {name} inputs", round_index)
    for item, round_index in sorted(differing.items()):
        problems.append(f"{item} differs (first in round {round_index})")
    log(f"compared {len(shared)} registers, {len(outputs)} outputs and {len(new.macros)} macros "
        f"over {rounds} x {width} random vectors")
    return problems, len(shared), len(outputs)


# Main

def load_models(library, masters):
    models = {}
    for master in masters:
        if master in library:
            models[master] = CellModel(library[master])
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="final netlist of the released layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file (repeat)")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--allow-changed", action="append", default=[],
                        help="register that the change may alter (repeat)")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--bits", type=int, default=8192, help="random vectors for the signatures")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--max-candidates", type=int, default=8)
    parser.add_argument("--proof-timeout", type=int, default=60)
    parser.add_argument("--detect-rounds", type=int, default=4)
    parser.add_argument("--check-rounds", type=int, default=32)
    parser.add_argument("--prover", required=True,
                        help="Python file whose ConeProver proves a pair of combinational cones")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--synthesis-view", action="store_true",
                        help="keep the new netlist's flops, for a patched copy of a synthesized netlist")
    args = parser.parse_args()

    # A missing prover stops the run here, before the netlists are read
    try:
        backend = load_prover(args.prover)
    except EcoError as error:
        print(f"ERROR: {error}", file=sys.stderr, flush=True)
        return 1

    os.makedirs(args.out, exist_ok=True)
    times = []
    clock = time.time()
    messages = []

    def log(text):
        stamp = f"[{time.time() - clock:7.1f} s] {text}"
        messages.append(stamp)
        print(stamp, flush=True)

    try:
        status = run(args, log, times, backend)
    except EcoError as error:
        log(f"ERROR: {error}")
        status = 1
    with open(os.path.join(args.out, "self_test.log" if args.self_test else "run.log"), "w") as handle:
        handle.write("\n".join(messages) + "\n")
    return status


def run(args, log, times, backend):
    start = time.time()
    library = read_liberty(args.lib)
    log(f"read {len(library)} cells from {len(args.lib)} Liberty files")
    old_netlist = read_netlist(args.old, library)
    new_netlist = read_netlist(args.new, library)
    masters = {instance.master for netlist in (old_netlist, new_netlist) for instance in netlist.instances.values()}
    masters |= {"BUFx2_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R", "AND2x2_ASAP7_75t_R",
                "AO22x1_ASAP7_75t_R"}
    masters |= {rvt_master(master, library) for master in masters if master in library
                and re.search(r"_ASAP7_75t_(L|SL)$", master)}
    models = load_models(library, masters)
    old = Design(old_netlist, models, "old netlist")
    new = Design(new_netlist, models, "new netlist")
    log(f"old netlist: {len(old_netlist.instances)} instances ({len(old.physical)} physical), "
        f"{len(old.registers)} registers, {len(old.macros)} macros")
    log(f"new netlist: {len(new_netlist.instances)} instances, {len(new.registers)} registers, {len(new.macros)} macros")
    times.append(("read", time.time() - start))

    engine = Engine(old, new, library, models, args, log, backend)
    engine.run()
    times.append(("patch", time.time() - start))
    gates = len(engine.patch.instances) - len(engine.patch.flops) - len(engine.taps)
    log(f"patch: {len(engine.patch.flops)} flops, {gates} gates, {len(engine.taps)} taps, "
        f"{len(engine.patch.removes)} removed; proofs {engine.prover.results}")

    if args.self_test:
        return self_test(engine, args, log)

    patch_path = os.path.join(args.out, "eco1.patch")
    with open(patch_path, "w") as handle:
        handle.write("\n".join(engine.patch.lines()) + "\n")

    # check: apply the written patch, write Verilog, read it back and simulate
    patch = read_patch(patch_path)
    patched_netlist = read_netlist(args.old, library)
    apply_patch(patched_netlist, patch, library)
    patched_path = os.path.join(args.out, "patched.v")
    write_netlist(patched_netlist, patched_path, library)
    patched = Design(read_netlist(patched_path, library), models, "patched netlist")
    problems, registers, outputs = compare_designs(patched, new, args.check_rounds, args.bits, args.seed,
                                                   engine.held, log)
    times.append(("check", time.time() - start))
    write_report(engine, args, problems, registers, outputs, times)
    for error in engine.errors:
        log(f"ERROR: {error}")
    for problem in problems:
        log(f"CHECK FAILED: {problem}")
    if not problems:
        log("check: the patched netlist equals the new netlist in every register, output and macro input")
    return 1 if engine.errors or problems else 0


def write_report(engine, args, problems, registers, outputs, times):
    lines = ["Functional ECO patch", ""]
    lines.append(f"Old netlist: {args.old}")
    lines.append(f"New netlist: {args.new}")
    lines.append(f"Signatures: {args.bits} random vectors, seed {args.seed}, scan_en held at 0")
    lines.append("")
    lines.append("Targets")
    lines.append(f"  new registers ({len(engine.targets_new)}):")
    lines += [f"    {name}" for name in engine.targets_new]
    lines.append(f"  changed registers ({len(engine.targets_changed)}):")
    lines += [f"    {name} ({'; '.join(engine.change_reasons[name])})" for name in engine.targets_changed]
    lines.append("")
    lines.append("Errors" if engine.errors else "Errors: none")
    lines += [f"  {error}" for error in engine.errors]
    lines += engine.report
    lines.append("")
    lines.append("Cones")
    for name in engine.targets_new + engine.targets_changed:
        lines.append(f"  {name}")
        for new_net, old_net, polarity, kind, result in engine.target_cuts.get(name, ()):
            sense = "complement" if polarity else "same"
            lines.append(f"    cut {new_net} -> old {old_net} ({kind}, {sense}) {result}")
        for original, master, copy in engine.target_cells.get(name, ()):
            if original.startswith("hold mux"):
                lines.append(f"    added {copy} ({master}) for the {original}")
            elif copy.startswith("buffer"):
                lines.append(f"    passed buffer {original} ({master}), not copied")
            else:
                lines.append(f"    copied {original} as {copy} ({master})")
    lines.append("")
    lines.append("Proofs")
    lines.append(f"  {engine.prover.count} run: " + ", ".join(f"{key} {value}" for key, value in engine.prover.results.items()))
    for target, net, old_net, polarity, verdict, detail, stem in engine.proof_log:
        sense = "complement" if polarity else "same"
        lines.append(f"  {stem}: new {net} against old {old_net} ({sense}): {verdict} ({detail})")
    lines.append("")
    lines.append("Taps")
    for (old_net, polarity), (name, out, master, users) in sorted(engine.taps.items(), key=lambda item: natural_key(item[1][0])):
        lines.append(f"  {name} {master} on {old_net} -> {out}, {len(users)} loads")
    lines.append("")
    lines.append("Gated new registers")
    for name, gates in engine.patch.gates:
        lines.append(f"  {name}: below any of {len(gates)} old clock gates with the proved enable, such as {gates[0]}")
    if not engine.patch.gates:
        lines.append("  none")
    lines.append("")
    lines.append(f"Removed cells ({len(engine.patch.removes)})")
    for name in engine.patch.removes:
        lines.append(f"  {name} {engine.old.instance(name).master}")
    gates = len(engine.patch.instances) - len(engine.patch.flops) - len(engine.taps)
    lines.append("")
    lines.append("Totals")
    lines.append(f"  flops {len(engine.patch.flops)}, gates {gates} ({len(engine.copied)} copied, "
                 f"{gates - len(engine.copied)} in hold muxes), taps {len(engine.taps)}, removed {len(engine.patch.removes)}")
    lines.append("")
    lines.append("Check of the patched netlist against the new netlist")
    lines.append(f"  {registers} registers, {outputs} outputs, macro inputs; {args.check_rounds} x {args.bits} random vectors")
    lines.append("  result: " + ("FAILED" if problems else "equal"))
    lines += [f"    {problem}" for problem in problems]
    lines.append("")
    lines.append("Run times")
    previous = 0.0
    for stage, stamp in times:
        lines.append(f"  {stage}: {stamp - previous:.1f} s")
        previous = stamp
    with open(os.path.join(args.out, "eco1_report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def self_test(engine, args, log):
    """The prover must reject a wrong pair and accept the right one, and the check must catch a bad patch."""
    proved = [item for item in engine.proof_log if item[4] == "equivalent"]
    if not proved:
        log("SELF-TEST FAILED: the run proved no net, so there is no pair to test")
        return 1
    failures = 0
    prover = Prover(os.path.join(args.out, "self_test_proofs"), engine.backend, args.proof_timeout)
    # the pair with the largest cones (a clip signal on this change), and another bit's net
    proved.sort(key=lambda item: -int(item[5].split("/")[0]))
    target, net, old_net, polarity, _, _, _ = proved[0]
    others = [item for item in proved if item[0] != target and engine.old_sim.values[item[2]] not in
              (engine.old_sim.values[old_net], engine.mask ^ engine.old_sim.values[old_net])]
    cases = [("right pair", old_net, polarity, "equivalent"),
             ("complement", old_net, 1 - polarity, "not equivalent")]
    if others:
        cases.append(("another net", others[0][2], others[0][3], "not equivalent"))
    for label, candidate, sense, expected in cases:
        verdict, detail, stem = prover.prove(engine.new, net, engine.old, candidate, sense, engine.held)
        good = verdict == expected
        failures += not good
        log(f"self-test {label}: new {net} against old {candidate} "
            f"({'complement' if sense else 'same'}) for {target}: {verdict} ({stem}) "
            + ("as expected" if good else f"EXPECTED {expected}"))

    # a patch with one tap of the wrong polarity must fail the check
    patch = engine.patch
    flipped = None
    for index, (name, master) in enumerate(patch.instances):
        if name in {tap for tap, _ in patch.taps}:
            other = "INVx1_ASAP7_75t_R" if master.startswith("BUF") else "BUFx2_ASAP7_75t_R"
            patch.instances[index] = (name, other)
            flipped = name
            break
    if flipped is None:
        log("self-test bad patch: no tap to flip")
        failures += 1
    else:
        bad_path = os.path.join(args.out, "self_test_bad.patch")
        with open(bad_path, "w") as handle:
            handle.write("\n".join(patch.lines()) + "\n")
        bad = read_netlist(args.old, engine.library)
        apply_patch(bad, read_patch(bad_path), engine.library)
        design = Design(bad, engine.models, "bad patched netlist")
        problems, _, _ = compare_designs(design, engine.new, 1, args.bits, args.seed, engine.held, log)
        good = bool(problems)
        failures += not good
        log(f"self-test bad patch (tap {flipped} of the wrong polarity): check "
            + (f"failed as expected ({problems[0]})" if good else "PASSED, which it must not"))
    log("SELF-TEST " + ("FAILED" if failures else "PASSED"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
