#!/usr/bin/env python3
"""Holds the block's abstract and timing models to the ports of its netlist."""
import argparse
import bisect
import re
import sys

# Operating point at which the models' tables are compared: a clean clock and data edge, and the
# output load of the functional constraints
EDGE_PS = 20.0
LOAD_FF = 10.0
SUPPLY_USES = {"POWER", "GROUND"}

# A fast figure within 5% of the slow one is taken for the slow corner leaking into the fast
# model. On ASAP7 the fast corner is near half the slow one.
FAST_SHARE = 0.95


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise Unreadable(str(error))


# Netlist
def read_netlist_ports(path, top):
    text = read_text(path)
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise Unreadable(f"{path}: no module {top}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        for name in re.split(r"\s*,\s*", names.strip()):
            if msb == "":
                ports[name] = direction
                continue
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise Unreadable(f"{path}: module {top} has no ports")
    return ports


# LEF abstract
def read_lef(path):
    text = read_text(path)
    macros = re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, expected one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: macro {name} has no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        layers = set(re.findall(r"LAYER\s+(\S+)\s*;", pin_body))
        pins[pin] = {
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1).upper() if use else "SIGNAL",
            "layers": layers,
        }
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
    blocked = set(re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1))) if obstruction else set()
    return {"name": name, "size": (float(size.group(1)), float(size.group(2))), "pins": pins, "blocked": blocked}


# Liberty: a small reader of groups and attributes
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}: unreadable at character {position}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token[1:-1] if token.startswith('"') else token)
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(read_text(path), path)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path}: ends inside a group")
        position += 1
        return tokens[position - 1]

    def statements(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = take()
            mark = take()
            if mark == ":":
                value = []
                while tokens[position] not in (";", "}"):
                    value.append(take())
                if tokens[position] == ";":
                    take()
                group.attributes[name] = " ".join(value)
            elif mark == "(":
                args = []
                while tokens[position] != ")":
                    token = take()
                    if token != ",":
                        args.append(token)
                take()
                if position < len(tokens) and tokens[position] == "{":
                    take()
                    child = Group(name, args)
                    statements(child)
                    if take() != "}":
                        raise Unreadable(f"{path}: group {name} is not closed")
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        take()
                    group.attributes[name] = args
            else:
                raise Unreadable(f"{path}: unexpected '{mark}' after '{name}'")

    root = Group("", [])
    statements(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} libraries, expected one")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.split(r"[\s,]+", " ".join(text).strip()) if value]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


class Table:
    """An NLDM table looked up by its template's variable names."""

    def __init__(self, group, templates, path):
        template = templates.get(group.args[0] if group.args else "scalar")
        variables = []
        indexes = []
        for number in (1, 2):
            variable = template.get(f"variable_{number}") if template else None
            index = group.get(f"index_{number}") or (template.get(f"index_{number}") if template else None)
            if variable is None:
                break
            if index is None:
                raise Unreadable(f"{path}: table {group.kind} has no index_{number}")
            variables.append(variable)
            indexes.append(numbers(index))
        self.variables = variables
        self.indexes = indexes
        values = group.get("values")
        if values is None:
            raise Unreadable(f"{path}: table {group.kind} has no values")
        self.rows = [numbers([row]) for row in values]
        expected = len(indexes[0]) if indexes else 1
        if len(indexes) == 2 and (len(self.rows) != expected or any(len(row) != len(indexes[1]) for row in self.rows)):
            raise Unreadable(f"{path}: table {group.kind} does not match its index")

    def at(self, point):
        if not self.variables:
            return self.rows[0][0]
        try:
            first = point[self.variables[0]]
            if len(self.variables) == 1:
                values = self.rows[0] if len(self.rows) == 1 else [row[0] for row in self.rows]
                return interpolate(self.indexes[0], values, first)
            second = point[self.variables[1]]
        except KeyError as missing:
            raise Unreadable(f"no value for table variable {missing}")
        column = [interpolate(self.indexes[1], row, second) for row in self.rows]
        return interpolate(self.indexes[0], column, first)


POINT = {
    "input_net_transition": EDGE_PS,
    "related_pin_transition": EDGE_PS,
    "constrained_pin_transition": EDGE_PS,
    "total_output_net_capacitance": LOAD_FF,
}


def read_model(path, top):
    library = parse_liberty(path)
    units = (library.get("time_unit"), library.get("capacitive_load_unit"))
    if units != ("1ps", ["1", "fF"]):
        raise Unreadable(f"{path}: units {units}, expected ps and fF")
    templates = {group.args[0]: group.attributes for group in library.children("lu_table_template")}
    cells = [cell for cell in library.children("cell") if cell.args == [top]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: no cell {top}")
    cell = cells[0]
    pin_groups = list(cell.children("pin"))
    for bus in cell.children("bus"):
        pin_groups += bus.children("pin")
    pins = {}
    for pin in pin_groups:
        arcs = []
        for timing in pin.children("timing"):
            tables = {table.kind: Table(table, templates, path) for table in timing.groups
                      if table.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")}
            arcs.append({
                "related": timing.get("related_pin", ""),
                "type": timing.get("timing_type", "combinational"),
                "early": timing.get("sdf_cond") is not None,
                "tables": tables,
            })
        pins[pin.args[0]] = {
            "direction": pin.get("direction", ""),
            "clock": pin.get("clock") == "true",
            "arcs": arcs,
        }
    return pins


def arc_figure(arcs, timing_type, clock, kinds, early=None):
    """Worst figure of the arcs of one type at the operating point: the largest, or for early
    clock-to-output arcs the smallest."""
    values = []
    for arc in arcs:
        if arc["type"] != timing_type or arc["related"] != clock:
            continue
        if early is not None and arc["early"] != early:
            continue
        values += [arc["tables"][kind].at(POINT) for kind in kinds if kind in arc["tables"]]
    if not values:
        return None
    return min(values) if early else max(values)


def clock_to_output(pins, clock, name):
    arcs = pins[name]["arcs"]
    late = arc_figure(arcs, "rising_edge", clock, ("cell_rise", "cell_fall"), early=False)
    early = arc_figure(arcs, "rising_edge", clock, ("cell_rise", "cell_fall"), early=True)
    return late, early


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs="+", required=True, metavar="CORNER=FILE",
                        help="timing models by corner; SS and FF are required")
    args = parser.parse_args()

    faults = []
    try:
        lef = read_lef(args.lef)
        top = lef["name"]
        ports = read_netlist_ports(args.netlist, top)
        models = {}
        for item in args.lib:
            corner, _, path = item.partition("=")
            if not path:
                raise Unreadable(f"--lib {item}: expected CORNER=FILE")
            models[corner] = read_model(path, top)
        for corner in ("SS", "FF"):
            if corner not in models:
                raise Unreadable(f"no {corner} model given")
    except Unreadable as error:
        print(f"VIEWS FAIL: {error}")
        return 1

    inputs = sorted(name for name, direction in ports.items() if direction == "input")
    outputs = sorted(name for name, direction in ports.items() if direction == "output")
    print(f"netlist {top}: {len(ports)} ports ({len(inputs)} inputs, {len(outputs)} outputs)")

    # Abstract
    width, height = lef["size"]
    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in SUPPLY_USES}
    supply_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] in SUPPLY_USES}
    supplies = ", ".join(f"{name} on {'/'.join(sorted(pin['layers']))}" for name, pin in sorted(supply_pins.items()))
    print(f"LEF {top}: {width} x {height} um, {len(signal_pins)} signal pins, supplies {supplies}, "
          f"blocked {' '.join(sorted(lef['blocked']))}")
    for name in sorted(set(ports) - set(signal_pins)):
        faults.append(f"LEF: port {name} has no pin")
    for name in sorted(set(signal_pins) - set(ports)):
        faults.append(f"LEF: pin {name} is no port of the netlist")
    for name in sorted(set(ports) & set(signal_pins)):
        if signal_pins[name]["direction"] != ports[name]:
            faults.append(f"LEF: pin {name} is {signal_pins[name]['direction']}, the netlist has {ports[name]}")
    if {pin["use"] for pin in supply_pins.values()} != SUPPLY_USES:
        faults.append("LEF: no power or no ground pin")

    # Timing models
    clocks = {}
    for corner, pins in models.items():
        for name in sorted(set(ports) - set(pins)):
            faults.append(f"{corner}: port {name} has no pin")
        for name in sorted(set(pins) - set(ports)):
            faults.append(f"{corner}: pin {name} is no port of the netlist")
        clock_pins = [name for name, pin in pins.items() if pin["clock"]]
        if len(clock_pins) != 1:
            faults.append(f"{corner}: {len(clock_pins)} clock pins, expected one")
            continue
        clock = clocks[corner] = clock_pins[0]
        for name in sorted(set(ports) & set(pins)):
            if pins[name]["direction"] != ports[name]:
                faults.append(f"{corner}: pin {name} is {pins[name]['direction']}, the netlist has {ports[name]}")
            elif name == clock:
                continue
            elif ports[name] == "input":
                for check in ("setup_rising", "hold_rising"):
                    if arc_figure(pins[name]["arcs"], check, clock, ("rise_constraint", "fall_constraint")) is None:
                        faults.append(f"{corner}: input {name} has no {check} arc to {clock}")
            elif ports[name] == "output" and None in clock_to_output(pins, clock, name):
                faults.append(f"{corner}: output {name} lacks an early or a late arc from {clock}")

    # The fast corner must be faster on every output, early and late, and inside the block
    if "SS" in clocks and "FF" in clocks:
        periods = [arc_figure(models[corner][clocks[corner]]["arcs"], "minimum_period", clocks[corner],
                              ("rise_constraint",)) for corner in ("SS", "FF")]
        if None in periods:
            faults.append("SS or FF model has no minimum period")
        elif not periods[1] < FAST_SHARE * periods[0]:
            faults.append(f"minimum period at FF ({periods[1]:.2f} ps) is not below SS ({periods[0]:.2f} ps)")
        for name in outputs:
            if name not in models["SS"] or name not in models["FF"]:
                continue
            slow = clock_to_output(models["SS"], clocks["SS"], name)
            fast = clock_to_output(models["FF"], clocks["FF"], name)
            for side, slow_value, fast_value in zip(("late", "early"), slow, fast):
                if slow_value is not None and fast_value is not None and not fast_value < FAST_SHARE * slow_value:
                    faults.append(f"{name}: {side} clock-to-output at FF ({fast_value:.2f} ps) "
                                  f"is not below SS ({slow_value:.2f} ps)")

    # Figures by corner at the operating point
    print(f"figures in ps at {EDGE_PS:g} ps edges and {LOAD_FF:g} fF: worst of all ports (port)")
    for corner, pins in models.items():
        clock = clocks.get(corner)
        if clock is None:
            continue
        figures = []
        for label, names, timing_type, kinds, early in (
                ("setup", inputs, "setup_rising", ("rise_constraint", "fall_constraint"), None),
                ("hold", inputs, "hold_rising", ("rise_constraint", "fall_constraint"), None),
                ("clock-to-output late", outputs, "rising_edge", ("cell_rise", "cell_fall"), False),
                ("clock-to-output early", outputs, "rising_edge", ("cell_rise", "cell_fall"), True)):
            found = [(arc_figure(pins[name]["arcs"], timing_type, clock, kinds, early), name)
                     for name in names if name in pins and name != clock]
            found = [item for item in found if item[0] is not None]
            if found:
                value, name = (min if early else max)(found)
                figures.append(f"{label} {value:.1f} ({name})")
        insertion = [arc_figure(pins[clock]["arcs"], f"{side}_clock_tree_path", "", ("cell_rise",))
                     for side in ("min", "max")]
        if None not in insertion:
            figures.append(f"clock insertion {insertion[0]:.1f} to {insertion[1]:.1f}")
        period = arc_figure(pins[clock]["arcs"], "minimum_period", clock, ("rise_constraint",))
        if period is not None:
            figures.append(f"minimum period {period:.1f}")
        print(f"  {corner}: " + ", ".join(figures))

    for fault in faults[:40]:
        print(f"  {fault}")
    if len(faults) > 40:
        print(f"  and {len(faults) - 40} more")
    if faults:
        print(f"VIEWS FAIL: {len(faults)} faults")
        return 1
    print(f"VIEWS PASS: {len(ports)} ports in the LEF and {len(models)} models, FF faster than SS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
