#!/usr/bin/env python3
"""Scan chains of a netlist, traced back from each scan_out along the SI pins."""

import argparse
import fnmatch
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class NetlistError(Exception):
    pass


def net_name(tokens, position):
    """One net expression: a name, a bit of a bus, or a constant. Returns (name, next position)."""
    token = tokens[position]
    if token.startswith("\\"):
        name = token
    elif re.match(r"[A-Za-z_]", token) or token[0].isdigit():
        name = token
    else:
        raise NetlistError(f"unexpected '{token}' in a connection")
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        close = tokens.index("]", position)
        name += "[" + "".join(tokens[position + 1:close]) + "]"
        position = close + 1
    return name, position


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    tokens = [t for t in TOKEN.findall(text) if not t.startswith("//") and not t.startswith("/*")]

    cells = {}
    aliases = {}
    position = 0
    in_top = False
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            in_top = tokens[position + 1] == top
            position = tokens.index(";", position) + 1
            continue
        if token == "endmodule":
            in_top = False
            position += 1
            continue
        if not in_top or token in ("input", "output", "inout", "wire", "supply0", "supply1"):
            position = tokens.index(";", position) + 1
            continue
        if token == "assign":
            target, position = net_name(tokens, position + 1)
            if tokens[position] != "=":
                raise NetlistError(f"assign to {target} is not a plain copy")
            source, position = net_name(tokens, position + 1)
            if tokens[position] != ";":
                raise NetlistError(f"assign to {target} is not a plain copy")
            aliases[target] = source
            position += 1
            continue

        # Instance: MASTER NAME ( .PIN(NET), ... );
        master = token
        name = tokens[position + 1]
        if name.startswith("\\"):
            name = name[1:]
        if tokens[position + 2] != "(":
            raise NetlistError(f"cannot read the statement at '{master} {name}'")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise NetlistError(f"{name}: connections must be by name")
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise NetlistError(f"{name}: cannot read pin {pin}")
            position += 3
            if tokens[position] == ")":
                position += 1
                continue
            if tokens[position] == "{":
                depth = 0
                while True:
                    if tokens[position] == "{":
                        depth += 1
                    elif tokens[position] == "}":
                        depth -= 1
                        if depth == 0:
                            break
                    position += 1
                position += 2
                continue
            net, position = net_name(tokens, position)
            if tokens[position] != ")":
                raise NetlistError(f"{name}: cannot read the net on pin {pin}")
            pins[pin] = net
            position += 1
        if tokens[position + 1] != ";":
            raise NetlistError(f"{name}: missing ';'")
        position += 2
        cells[name] = (master, pins)
    if not cells:
        raise NetlistError(f"no instance found in module {top}")
    return cells, aliases


def cell_kind(master):
    if re.match(r"SDF", master):
        return "scan"
    if re.match(r"(BUF|HB)", master):
        return "buffer"
    if re.match(r"(INV|CKINV)", master):
        return "inverter"
    return "other"


def trace(cells, aliases, chains):
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                if net in drivers:
                    raise NetlistError(f"net {net} has two drivers")
                drivers[net] = (name, pin)

    def driver_of(net):
        seen = set()
        while net in aliases and net not in drivers:
            if net in seen:
                raise NetlistError(f"assign loop at {net}")
            seen.add(net)
            net = aliases[net]
        return net, drivers.get(net)

    results = []
    for chain in range(chains):
        flops = []
        inversions = 0
        problems = []
        net = f"scan_out[{chain}]"
        visited = set()
        while True:
            net, driver = driver_of(net)
            port = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if port:
                if int(port.group(1)) != chain:
                    problems.append(f"starts at {net}, not scan_in[{chain}]")
                break
            if driver is None:
                problems.append(f"net {net} has no driver")
                break
            name, pin = driver
            if name in visited:
                problems.append(f"loop through {name}")
                break
            visited.add(name)
            master, pins = cells[name]
            kind = cell_kind(master)
            if kind == "scan":
                if pin not in ("Q", "QN"):
                    problems.append(f"{name} drives the chain from pin {pin}")
                    break
                flops.append(name)
                inversions += pin == "QN"
                if "SI" not in pins:
                    problems.append(f"{name} has no SI connection")
                    break
                net = pins["SI"]
            elif kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                if "A" not in pins:
                    problems.append(f"{name} ({master}) has no input A")
                    break
                net = pins["A"]
            else:
                problems.append(f"the chain passes {name} ({master})")
                break
        flops.reverse()
        results.append({"chain": chain, "flops": flops, "inverting": inversions % 2 == 1, "problems": problems})
    return results


def read_record(path):
    record = {}
    pattern = re.compile(r"chain (\d+): (\d+) flops, from (\S+) to (\S+)")
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = pattern.fullmatch(line.strip())
            if not match:
                raise NetlistError(f"{path}: cannot read '{line.strip()}'")
            chain, length, first, last = match.groups()
            record[int(chain)] = (int(length), first.replace("\\", ""), last.replace("\\", ""))
    return record


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="balas_req")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--record", help="the stitch report: chain N: LENGTH flops, from FIRST to LAST")
    parser.add_argument("--spares", default="spare_*", help="names of spare flops, which no chain may hold")
    parser.add_argument("--chained-spares", action="store_true",
                        help="every spare flop must be on a chain instead, as in the speed grade")
    parser.add_argument("--joined-spares", default="",
                        help="spare flops, comma-separated, that an ECO joined to a chain: each must be on one, "
                             "and its chain holds one flop more than the stitch report")
    parser.add_argument("--plusargs", help="file for the simulation's +length_N and +invert_N")
    options = parser.parse_args()

    try:
        cells, aliases = read_netlist(options.netlist, options.top)
        results = trace(cells, aliases, options.chains)
        record = read_record(options.record) if options.record else None
    except IndexError:
        print(f"scan chains: {options.netlist} ends inside a statement")
        return 1
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan chains: {error}")
        return 1

    failed = False
    scan_flops = {name for name, (master, _) in cells.items() if cell_kind(master) == "scan"}
    joined = {name for name in options.joined_spares.split(",") if name}
    added = {result["chain"]: len(joined & set(result["flops"])) for result in results}
    on_chains = {}
    print(f"{'chain':>5} {'flops':>6} {'parity':>10}  first flop .. last flop")
    for result in results:
        flops = result["flops"]
        parity = "inverting" if result["inverting"] else "direct"
        ends = f"{flops[0]} .. {flops[-1]}" if flops else "-"
        print(f"{result['chain']:>5} {len(flops):>6} {parity:>10}  {ends}")
        for name in flops:
            on_chains.setdefault(name, []).append(result["chain"])
        for problem in result["problems"]:
            print(f"chain {result['chain']}: {problem}")
            failed = True
        if record is not None:
            if result["chain"] not in record:
                print(f"chain {result['chain']}: not in the stitch report")
                failed = True
                continue
            length, first, last = record[result["chain"]]
            length += added[result["chain"]]
            if len(flops) != length:
                print(f"chain {result['chain']}: {len(flops)} flops traced, the stitch report has {length}")
                failed = True
            elif flops[0] != first or flops[-1] != last:
                print(f"chain {result['chain']}: ends {flops[0]} .. {flops[-1]}, the stitch report has {first} .. {last}")
                failed = True

    # Spare flops are kept off the chains for metal-only fixes, unless the design chains them
    spares = {name for name in scan_flops if fnmatch.fnmatchcase(name.lstrip("\\"), options.spares)}
    chained_spares = sorted(spares & on_chains.keys() - joined)
    missing = scan_flops - spares - on_chains.keys()
    for name in sorted(joined - on_chains.keys()):
        print(f"joined spare flop {name} is on no chain")
        failed = True
    if options.chained_spares:
        missing = scan_flops - on_chains.keys()
        if len(chained_spares) != len(spares):
            print(f"{len(spares) - len(chained_spares)} spare flops are on no chain")
        chained_spares = []
    repeated = [name for name, chains in on_chains.items() if len(chains) > 1]
    print(f"scan flops: {len(scan_flops)} in the netlist, {len(spares)} of them spares, {len(on_chains)} on the chains")
    if chained_spares:
        print(f"{len(chained_spares)} spare flops are on a chain, such as {chained_spares[0]}")
        failed = True
    if missing:
        print(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
        failed = True
    if repeated:
        print(f"{len(repeated)} scan flops are on more than one chain, such as {repeated[0]}")
        failed = True

    if options.plusargs:
        # The simulation expects the stitched lengths where a report is given, so a broken chain shows there too
        with open(options.plusargs, "w") as handle:
            handle.write(f"+chains={options.chains}\n")
            for result in results:
                chain = result["chain"]
                length = record[chain][0] + added[chain] if record and chain in record else len(result["flops"])
                handle.write(f"+length_{chain}={length}\n+invert_{chain}={int(result['inverting'])}\n")

    print("scan chain trace: " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
