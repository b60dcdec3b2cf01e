#!/usr/bin/env python3
"""Workload power of a per-instance table, summed by group and by unit over the netlist."""

import argparse
import collections
import csv
import json
import math
import os
import re
import sys
import tempfile
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
TIE = re.compile(r"^TIE")

# Names that the layout tool gives the cells it adds
REPAIR_BUFFER = re.compile(r"^(rebuffer|split|wire|max_cap|max_length|load_|clone)")
PORT_BUFFER = re.compile(r"^(input|output)[0-9]")
HOLD_BUFFER = re.compile(r"^hold[0-9]")
SPARE = re.compile(r"^spare_")

GROUPS = [
    ("clock buffers", "clock"),
    ("clock gates", "clock"),
    ("registers", "sequential"),
    ("repair buffers", "combinational"),
    ("port buffers", "combinational"),
    ("hold buffers", "combinational"),
    ("tie cells", "combinational"),
    ("spare logic", "combinational"),
    ("spare registers", "sequential"),
    ("other logic", "combinational"),
    ("macro accesses", "macro"),
    ("macro leakage", "macro"),
    ("fill, decap and tap cells", "combinational"),
]
SIGNOFF_GROUPS = ["clock", "sequential", "combinational", "macro"]
UNIT_PARTS = ["clock network", "registers", "logic", "macros", "macro estimates"]


class BreakdownError(Exception):
    pass


# Per-instance table

def read_table(path):
    rows = collections.OrderedDict()
    with open(path, newline="") as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        raise BreakdownError(f"{path}: empty table")
    if lines[0].split("\t") != COLUMNS:
        raise BreakdownError(f"{path}: header is not {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise BreakdownError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        name, cell = fields[0], fields[1]
        if not name or not cell:
            raise BreakdownError(f"{path}:{number}: no instance or cell name")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise BreakdownError(f"{path}:{number}: a power value is not a number") from None
        values = (internal, switching, leakage, total)
        if not all(math.isfinite(value) and value >= 0.0 for value in values):
            raise BreakdownError(f"{path}:{number}: a power value is negative or not finite")
        # The sign-off writes single-precision values, so the parts miss the total by up to 1e-12 W
        if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-11:
            raise BreakdownError(f"{path}:{number}: internal, switching and leakage do not add up to the total")
        if name in rows:
            raise BreakdownError(f"{path}:{number}: instance {name} is listed twice")
        rows[name] = (cell, internal, switching, leakage, total)
    return rows


def read_register_clock(path):
    clock = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != ["instance", "cell", "clock_internal_w"]:
            raise BreakdownError(f"{path}: header is not instance cell clock_internal_w")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != 3:
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields, not 3")
            try:
                clock[fields[0]] = float(fields[2])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: the clock power is not a number") from None
    return clock


# Cell pins and netlist

def read_lef_directions(paths):
    directions = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = re.sub(r"\[[0-9]+\]$", "", words[1])
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin and re.sub(r"\[[0-9]+\]$", "", words[1]) == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, blocks


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[bBhHdD][0-9a-fA-FxXzZ_]+|\[[0-9:]+\]|[0-9]+|[(){},.;]")


def read_netlist(path, directions):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    if tokens.count("module") != 1:
        raise BreakdownError(f"{path}: not a flat netlist of one module")
    position = tokens.index(";") + 1
    inputs, outputs = set(), set()
    instances = {}
    while position < len(tokens):
        try:
            end = tokens.index(";", position)
        except ValueError:
            end = len(tokens)
        statement = tokens[position:end]
        position = end + 1
        if not statement or statement[0] == "endmodule":
            continue
        head = statement[0]
        if head in ("input", "output", "inout"):
            ports = outputs if head == "output" else inputs
            if statement[1].startswith("["):
                high, low = (int(value) for value in statement[1][1:-1].split(":"))
                for name in statement[2::2]:
                    ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.update(statement[1::2])
            continue
        if head in ("wire", "supply0", "supply1", "tri"):
            continue
        if head == "assign":
            raise BreakdownError(f"{path}: assign statements are not supported")
        cell, name = head, statement[1].lstrip("\\")
        if cell not in directions:
            raise BreakdownError(f"{path}: cell {cell} of {name} is in no LEF")
        instances[name] = (cell, parse_connections(statement[2:], path, name))
    return instances, inputs, outputs


def parse_connections(tokens, path, name):
    pins = []
    index = 1
    while index < len(tokens) - 1:
        if tokens[index] == ",":
            index += 1
            continue
        if tokens[index] != "." or tokens[index + 2] != "(":
            raise BreakdownError(f"{path}: connection of {name} not understood near {' '.join(tokens[index:index + 4])}")
        pin = tokens[index + 1]
        depth, stop = 1, index + 3
        while depth:
            depth += {"(": 1, ")": -1}.get(tokens[stop], 0)
            stop += 1
        nets = []
        for token in tokens[index + 3:stop - 1]:
            if token in ("{", "}", ","):
                continue
            if token.startswith("[") and nets:
                nets[-1] += token
            elif re.match(r"[0-9]+'", token):
                nets.append(None)
            else:
                nets.append(token.lstrip("\\"))
        pins.append((pin, nets))
        index = stop
    return pins


# Grouping

def unit_of(name, merged):
    unit = []
    for part in name.split("."):
        unit.append(part)
        if part.startswith("u_"):
            break
    else:
        return "(top)"
    joined = ".".join(unit)
    if merged:
        joined = re.sub(r"g_echo\[[0-9]+\]", "g_echo[*]", joined)
    return joined


class Design:
    def __init__(self, instances, inputs, outputs, directions, blocks):
        self.instances = instances
        self.blocks = blocks
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.outputs = outputs
        for name, (cell, pins) in instances.items():
            for pin, nets in pins:
                direction = directions[cell].get(pin)
                if direction is None:
                    raise BreakdownError(f"pin {pin} of {cell} ({name}) is in no LEF")
                for net in nets:
                    if net is None:
                        continue
                    if direction == "OUTPUT":
                        self.driver[net] = name
                    elif direction == "INPUT":
                        self.loads[net].append((name, pin))
        self.output_nets = {
            name: [net for pin, nets in pins if directions[cell].get(pin) == "OUTPUT" for net in nets if net]
            for name, (cell, pins) in instances.items()}
        self.kind = {name: self.kind_of(name, cell) for name, (cell, _) in instances.items()}
        if "clk" not in inputs:
            raise BreakdownError("the netlist has no clk port")
        self.trace_clock()

    def kind_of(self, name, cell):
        if PHYSICAL.match(cell):
            return "physical"
        if cell in self.blocks:
            return "macro"
        if CLOCK_GATE.match(cell):
            return "gate"
        if REGISTER.match(cell):
            return "spare register" if SPARE.match(name) else "register"
        return "logic"

    # Buffers and clock gates from clk down to the registers and macros, each with the sinks below it
    def trace_clock(self):
        self.clock_cells = {}
        self.clock_sinks = collections.defaultdict(list)
        stack = [("clk", None)]
        while stack:
            net, parent = stack.pop()
            for load, pin in self.loads.get(net, []):
                cell = self.instances[load][0]
                kind = self.kind[load]
                if kind == "logic" and BUFFER.match(cell):
                    self.clock_cells[load] = ("clock buffers", parent)
                elif kind == "gate" and pin == "CLK":
                    self.clock_cells[load] = ("clock gates", parent)
                elif kind in ("register", "spare register", "macro"):
                    ancestor = parent
                    while ancestor:
                        self.clock_sinks[ancestor].append(load)
                        ancestor = self.clock_cells[ancestor][1]
                    continue
                else:
                    continue
                for output in self.output_nets[load]:
                    stack.append((output, load))

    def group_of(self, name):
        kind = self.kind[name]
        cell = self.instances[name][0]
        if name in self.clock_cells:
            return self.clock_cells[name][0]
        if kind == "physical":
            return "fill, decap and tap cells"
        if kind == "macro":
            return None
        if kind == "register":
            return "registers"
        if kind == "spare register":
            return "spare registers"
        if SPARE.match(name):
            return "spare logic"
        if TIE.match(cell):
            return "tie cells"
        if BUFFER.match(cell):
            if HOLD_BUFFER.match(name):
                return "hold buffers"
            if REPAIR_BUFFER.match(name):
                return "repair buffers"
            if PORT_BUFFER.match(name):
                return "port buffers"
        return "other logic"

    # Units: registers and macros by name, clock cells by the sinks they clock, logic by the first
    # registers, clock gates, macros and outputs that its output cone reaches
    def units(self, merged):
        units = {}
        for name, kind in self.kind.items():
            if kind in ("register", "macro"):
                units[name] = unit_of(name, merged)
            elif kind == "spare register" or SPARE.match(name):
                units[name] = "(spares)"
        for name in self.clock_cells:
            counts = collections.Counter(units[sink] for sink in self.clock_sinks[name])
            if not counts:
                units[name] = "(clock, no sinks)"
                continue
            unit, count = max(counts.items(), key=lambda item: (item[1], item[0]))
            units[name] = unit if 2 * count > sum(counts.values()) else "(clock, shared)"
        for name, kind in self.kind.items():
            if kind == "gate" and name not in self.clock_cells:
                units[name] = "(clock, unreached)"

        endpoints = {}
        unit_masks = collections.defaultdict(int)

        def endpoint(key, unit):
            if key not in endpoints:
                endpoints[key] = len(endpoints)
                unit_masks[unit] |= 1 << endpoints[key]
            return 1 << endpoints[key]

        # Cones as bit sets of endpoints, children first. A combinational loop is cut where the
        # walk meets a cell that is still open.
        reach = {}
        logic = [name for name, kind in self.kind.items() if kind == "logic" and name not in units]
        opened = set()
        for start in logic:
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in reach or (name in opened and not expanded):
                    continue
                if not expanded:
                    opened.add(name)
                    pending = [load for net in self.output_nets[name] for load, _ in self.loads.get(net, [])
                               if self.kind[load] == "logic" and load not in units
                               and load not in reach and load not in opened]
                    if pending:
                        stack.append((name, True))
                        stack.extend((load, False) for load in pending)
                        continue
                mask = 0
                for net in self.output_nets[name]:
                    if net in self.outputs:
                        mask |= endpoint(("port", net), "(top)")
                    for load, _ in self.loads.get(net, []):
                        if load in units or self.kind[load] in ("register", "macro", "gate"):
                            mask |= endpoint(load, units.get(load, "(clock, unreached)"))
                        elif self.kind[load] == "logic":
                            mask |= reach.get(load, 0)
                reach[name] = mask
        for name in logic:
            counts = {unit: (reach[name] & mask).bit_count() for unit, mask in unit_masks.items()}
            counts = {unit: count for unit, count in counts.items() if count}
            if counts:
                units[name] = max(counts.items(), key=lambda item: (item[1], item[0]))[0]
            else:
                units[name] = "(unloaded)"
        return units


# Sums and reports

def macro_estimates(config_path):
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    estimates = {}
    base = os.path.dirname(os.path.dirname(os.path.abspath(config_path)))
    for include in config.get("include", []):
        with open(os.path.join(base, include), "rb") as handle:
            included = tomllib.load(handle)
        estimates.update(included.get("power", {}).get("macro_mw", {}))
    estimates.update(config.get("power", {}).get("macro_mw", {}))
    return estimates


def breakdown(table, design, estimates, register_clock):
    names = set(design.instances)
    missing = [name for name in table if name not in names]
    if missing:
        raise BreakdownError(f"{len(missing)} instances of the table are not in the netlist, such as {missing[0]}")
    absent = [name for name in names if name not in table]
    if absent:
        raise BreakdownError(f"{len(absent)} instances of the netlist are not in the table, such as {absent[0]}")
    for name, row in table.items():
        if row[0] != design.instances[name][0]:
            raise BreakdownError(f"{name} is {row[0]} in the table and {design.instances[name][0]} in the netlist")
    if register_clock is not None:
        registers = {name for name, kind in design.kind.items() if kind in ("register", "spare register")}
        if set(register_clock) != registers:
            raise BreakdownError("the register clock table does not list exactly the netlist's registers")

    groups = collections.defaultdict(float)
    counts = collections.Counter()
    for name, (cell, internal, switching, leakage, total) in table.items():
        group = design.group_of(name)
        if group is None:
            groups["macro accesses"] += internal + switching
            groups["macro leakage"] += leakage
            counts["macro accesses"] += 1
            counts["macro leakage"] += 1
        else:
            groups[group] += total
            counts[group] += 1
    if register_clock is not None:
        groups["register clock pins"] = sum(register_clock[name] for name in register_clock
                                            if design.kind[name] == "register")
        counts["register clock pins"] = counts["registers"]

    macros = collections.Counter(cell for name, (cell, *_) in table.items() if design.kind[name] == "macro")
    unknown = [cell for cell in macros if cell not in estimates]
    if unknown:
        raise BreakdownError(f"no fixed power estimate for macro {unknown[0]} in the limits")
    fixed = sum(estimates[cell] * count for cell, count in macros.items()) * 1e-3
    groups["macro estimates"] = fixed
    counts["macro estimates"] = sum(macros.values())

    by_unit = {}
    for merged in (True, False):
        units = design.units(merged)
        sums = collections.defaultdict(lambda: collections.defaultdict(float))
        for name, (cell, internal, switching, leakage, total) in table.items():
            kind = design.kind[name]
            if kind == "physical":
                continue
            if name in design.clock_cells:
                part = "clock network"
            elif kind in ("register", "spare register"):
                part = "registers"
                if register_clock is not None:
                    sums[units[name]]["register clock pins"] += register_clock[name]
            elif kind == "macro":
                part = "macros"
                sums[units[name]]["macro estimates"] += estimates[cell] * 1e-3
            else:
                part = "logic"
            sums[units[name]][part] += total
        by_unit[merged] = sums
    return groups, counts, by_unit


def signoff_groups(groups):
    sums = collections.defaultdict(float)
    for group, signoff in GROUPS:
        sums[signoff] += groups.get(group, 0.0)
    sums["macro"] += groups["macro estimates"]
    return sums


def write_reports(args, groups, counts, by_unit, report, cells):
    lines = []
    rows = []
    milli = 1e3
    total = sum(groups[group] for group, _ in GROUPS) + groups["macro estimates"]
    lines.append(f"Workload power of {args.instances}")
    lines.append(f"on the netlist {args.netlist}, in mW")
    lines.append("")
    lines.append(f"{'group':<34} {'cells':>8} {'mW':>10}")
    for group, _ in GROUPS + [("macro estimates", "macro")]:
        lines.append(f"{group:<34} {counts[group]:>8} {groups[group] * milli:>10.3f}")
        rows.append(["group", group, "total", counts[group], f"{groups[group] * milli:.6f}"])
        if group == "registers":
            if "register clock pins" in groups:
                clock = groups["register clock pins"]
                lines.append(f"{'  clock pins (data held)':<34} {'':>8} {clock * milli:>10.3f}")
                lines.append(f"{'  data, output and leakage':<34} {'':>8} {(groups['registers'] - clock) * milli:>10.3f}")
                rows.append(["group", "registers", "clock pins", counts[group], f"{clock * milli:.6f}"])
                rows.append(["group", "registers", "data", counts[group], f"{(groups['registers'] - clock) * milli:.6f}"])
            else:
                lines.append("  (clock pins and data are not apart in a table of whole instances)")
    lines.append(f"{'total':<34} {cells:>8} {total * milli:>10.3f}")
    rows.append(["group", "total", "total", "", f"{total * milli:.6f}"])

    lines.append("")
    lines.append("Sign-off groups (mW)")
    sums = signoff_groups(groups)
    figures = report.get("figures", {}) if report else {}
    header = f"{'group':<34} {'this sum':>10}"
    if report:
        header += f" {'report':>10} {'difference':>10}"
    lines.append(header)
    for group in SIGNOFF_GROUPS + ["total"]:
        value = total if group == "total" else sums[group]
        line = f"{group:<34} {value * milli:>10.3f}"
        key = "power_mw" if group == "total" else f"{group}_power_mw"
        if report:
            if key not in figures:
                raise BreakdownError(f"the sign-off report has no figure {key}")
            line += f" {figures[key]:>10.3f} {value * milli - figures[key]:>+10.3f}"
        lines.append(line)
        rows.append(["signoff", group, "total", "", f"{value * milli:.6f}"])
    if report:
        gap = total * milli - figures["power_mw"]
        if abs(gap) > 0.01:
            raise BreakdownError(f"the table and the fixed estimates give {total * milli:.3f} mW, the report {figures['power_mw']:.3f} mW")
        lines.append("The table and the fixed macro estimates add up to the report's power_mw.")

    parts = list(UNIT_PARTS)
    if "register clock pins" in groups:
        parts.insert(parts.index("registers") + 1, "register clock pins")
    for merged, title in ((True, "Power by unit, echo taps merged (mW)"), (False, "Power by unit, echo taps apart (mW)")):
        sums = by_unit[merged]
        lines.append("")
        lines.append(title)
        lines.append(f"{'unit':<34}" + "".join(f" {part:>16}" for part in parts) + f" {'total':>10}")
        for unit in sorted(sums, key=lambda name: -sum(value for part, value in sums[name].items() if part != "register clock pins")):
            values = sums[unit]
            unit_total = sum(values[part] for part in UNIT_PARTS)
            lines.append(f"{unit:<34}" + "".join(f" {values[part] * milli:>16.3f}" for part in parts) + f" {unit_total * milli:>10.3f}")
            for part in parts + ["total"]:
                value = unit_total if part == "total" else values[part]
                rows.append(["unit" if merged else "unit_apart", unit, part, "", f"{value * milli:.6f}"])
        overall = sum(sum(values[part] for part in UNIT_PARTS) for values in sums.values())
        lines.append(f"{'total':<34}" + "".join(f" {sum(values[part] for values in sums.values()) * milli:>16.3f}" for part in parts) + f" {overall * milli:>10.3f}")
        if abs(overall - total) > 1e-8:
            raise BreakdownError("the units do not add up to the groups")
    if "register clock pins" in groups:
        lines.append("")
        lines.append("Register clock pins are part of the registers column, so the total leaves them out.")
    text = "\n".join(lines) + "\n"
    if args.text:
        with open(args.text, "w") as handle:
            handle.write(text)
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["view", "name", "part", "cells", "mw"])
            writer.writerows(rows)
    return text


def run(args, design=None):
    table = read_table(args.instances)
    register_clock = read_register_clock(args.register_clock) if args.register_clock else None
    if design is None:
        design = load_design(args)
    estimates = macro_estimates(args.config)
    report = None
    if args.report:
        with open(args.report) as handle:
            report = json.load(handle)
    groups, counts, by_unit = breakdown(table, design, estimates, register_clock)
    return write_reports(args, groups, counts, by_unit, report, len(table))


def load_design(args):
    directions, blocks = read_lef_directions(args.lef)
    instances, inputs, outputs = read_netlist(args.netlist, directions)
    return Design(instances, inputs, outputs, directions, blocks)


# The good inputs must pass, and each damaged table must fail
def self_test(args):
    design = load_design(args)
    run(argparse.Namespace(**{**vars(args), "text": None, "csv": None}), design)
    with open(args.instances) as handle:
        lines = handle.read().split("\n")
    body = [line for line in lines[1:] if line]
    damages = {
        "a table cut in its last row": lines[:-2] + [lines[-2][:len(lines[-2]) // 2]],
        "an instance that is not in the netlist": [lines[0], "no_such_instance\t" + body[0].split("\t", 1)[1]] + body[1:],
        "an instance of the netlist left out": [lines[0]] + body[1:],
        "a value that is not a number": [lines[0], "\t".join(body[0].split("\t")[:2] + ["x"] + body[0].split("\t")[3:])] + body[1:],
        "parts that do not add up": [lines[0], "\t".join(body[0].split("\t")[:5] + ["1.0"])] + body[1:],
    }
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for label, damaged in damages.items():
            path = os.path.join(folder, "instances.tsv")
            with open(path, "w") as handle:
                handle.write("\n".join(damaged) + "\n")
            try:
                run(argparse.Namespace(**{**vars(args), "instances": path, "text": None, "csv": None}), design)
            except BreakdownError as error:
                print(f"rejected {label}: {error}")
            else:
                print(f"SELF-TEST FAIL: accepted {label}")
                failures += 1
    if failures:
        return 1
    print("SELF-TEST PASS: the breakdown rejects every damaged table")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="per-instance table (instance, cell, internal_w, switching_w, leakage_w, total_w)")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist of the same design")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for pin directions")
    parser.add_argument("--config", required=True, help="sign-off configuration, whose limits give the macros' fixed estimates")
    parser.add_argument("--register-clock", help="register clock-pin table of the flow's estimate")
    parser.add_argument("--report", help="sign-off report.json, whose power_mw the sums must give")
    parser.add_argument("--text", help="plain text output")
    parser.add_argument("--csv", help="CSV output")
    parser.add_argument("--self-test", action="store_true", help="show that damaged tables are rejected")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test(args)
        print(run(args), end="")
    except (BreakdownError, OSError, KeyError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"POWER BREAKDOWN FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
