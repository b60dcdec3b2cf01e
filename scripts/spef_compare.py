#!/usr/bin/env python3
"""Resistance and capacitance of nets in two SPEF files of one routed DEF, with each net's wire by layer."""

import argparse
import collections
import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def read_def(path):
    """Wire length (um) by layer, via count and routing rule of each net."""
    nets, net, scale = {}, None, None
    inside = False
    with open(path) as layout:
        for line in layout:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = {"length": collections.Counter(), "vias": 0, "rule": "-", "clock": False}
                nets[text.split()[1].replace("\\", "")] = net
            if net is None:
                continue
            rule = re.search(r"NONDEFAULTRULE (\S+)", text)
            if rule:
                net["rule"] = rule.group(1)
            if "+ USE CLOCK" in text:
                net["clock"] = True
            wire = re.search(r"(?:ROUTED|NEW) (\S+) (.*)", text)
            if not wire:
                continue
            layer, rest = wire.groups()
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            if len(points) == 2:
                (x1, y1), (x2, y2) = points
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                net["length"][layer] += (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / scale
            elif len(points) == 1 and re.search(r"\)\s+VIA\w*\s*;?\s*$", rest):
                net["vias"] += 1
    if scale is None or not nets:
        sys.exit(f"{path}: no units or no nets")
    return nets


def read_spef(path):
    """Total, ground and coupling capacitance (fF) and summed resistance (ohm) of each net."""
    names, nets, net, section = {}, {}, None, None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                net = [float(total) * 1000.0, 0.0, 0.0, 0.0]
                nets[names.get(key, key)] = net
                section = None
                continue
            if net is None:
                if line.startswith("*") and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip().replace("\\", "")
                continue
            fields = line.split()
            if not fields:
                continue
            if fields[0].startswith("*"):
                section = fields[0]
                continue
            if section == "*CAP":
                if len(fields) == 3:
                    net[1] += float(fields[2]) * 1000.0
                else:
                    net[2] += float(fields[3]) * 1000.0
            elif section == "*RES":
                net[3] += float(fields[3])
    if not nets:
        sys.exit(f"{path}: no nets")
    return nets


def fit(layout, first, second, names, label, labels):
    """Capacitance per um of each layer and per via, by least squares over the nets given."""
    matrix = numpy.array([[layout[n]["length"][l] for l in LAYERS] + [layout[n]["vias"]] for n in names])
    for title, source in zip(labels, (first, second)):
        for column, unit in ((0, "fF"), (3, "ohm")):
            values = numpy.array([source[n][column] for n in names])
            coefficients = numpy.linalg.lstsq(matrix, values, rcond=None)[0]
            per_layer = " ".join(f"{l} {c:.4f}" for l, c in zip(LAYERS[1:] + ["via"], coefficients[1:]))
            print(f"{label:8} {title:9} {unit}/um: {per_layer}")
    sums = [sum(source[n][column] for n in names) for source in (first, second) for column in range(4)]
    print(f"{label:8} {len(names)} nets: C {sums[0]:.0f} and {sums[4]:.0f} fF ({100 * (sums[4] / sums[0] - 1):+.1f}%), "
          f"ground {sums[1]:.0f} and {sums[5]:.0f}, coupling {sums[2]:.0f} and {sums[6]:.0f}, "
          f"R {100 * (sums[7] / sums[3] - 1):+.2f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--nets", help="file of net names to list one by one")
    parser.add_argument("--labels", default="flow,sign-off")
    args = parser.parse_args()
    labels = args.labels.split(",")
    layout = read_def(args.def_file)
    first, second = read_spef(args.first), read_spef(args.second)
    common = [n for n in layout if n in first and n in second]

    if args.nets:
        with open(args.nets) as listing:
            wanted = [line.strip() for line in listing if line.strip()]
        print(f"{'net':34} {'rule':12} {'C ' + labels[0]:>8} {'C ' + labels[1]:>8} {'change':>7} "
              f"{'cc ' + labels[0]:>8} {'cc ' + labels[1]:>8} {'R ' + labels[0]:>8} {'R ' + labels[1]:>8} vias  wire (um)")
        for name in wanted:
            if name not in layout or name not in first or name not in second:
                sys.exit(f"net {name} is missing from the DEF or a SPEF")
            a, b, net = first[name], second[name], layout[name]
            wire = " ".join(f"{l} {v:.1f}" for l, v in sorted(net["length"].items()) if v >= 0.05)
            print(f"{name:34} {net['rule']:12} {a[0]:8.2f} {b[0]:8.2f} {100 * (b[0] / a[0] - 1):+6.0f}% "
                  f"{a[2]:8.2f} {b[2]:8.2f} {a[3]:8.0f} {b[3]:8.0f} {net['vias']:4}  {wire}")
        print()

    signal = [n for n in common if not layout[n]["clock"]]
    clock = [n for n in common if layout[n]["clock"]]
    fit(layout, first, second, signal, "signal", labels)
    fit(layout, first, second, clock, "clock", labels)


if __name__ == "__main__":
    main()
