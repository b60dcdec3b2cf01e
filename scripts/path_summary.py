#!/usr/bin/env python3
"""Short lines for the worst paths of an OpenSTA path report (report_checks -format full)."""

import argparse
import re
import sys

POINT = re.compile(r"^\s*((?:-?[\d.]+\s+){2,5})([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
NETWORK = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay")
ADJUST = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|"
                    r"library setup time|library hold time)\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")
EDGE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)")


def parse(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end = next(line.split()[1] for line in lines if line.startswith("Endpoint:"))
        kind = next(line.split()[2] for line in lines if line.startswith("Path Type:"))
        points, adjust, slack, edge, network = [], {}, None, 0.0, {}
        section = 0
        for line in lines:
            if "data arrival time" in line and section == 0:
                section = 1
            match = EDGE.match(line)
            if match:
                if section == 1:
                    edge = float(match[2])
                continue
            match = NETWORK.match(line)
            if match:
                network[section] = float(match[1])
                continue
            match = POINT.match(line)
            if match:
                numbers = [float(value) for value in match[1].split()]
                delay, time, pin, cell = numbers[-2], numbers[-1], match[3], match[4]
                points.append((section, delay, time, pin, cell))
                continue
            match = ADJUST.match(line)
            if match:
                adjust[match[3]] = float(match[1])
                continue
            match = SLACK.match(line)
            if match:
                slack = float(match[1])
        if slack is None or not points:
            raise ValueError(f"path {start} -> {end}: no slack or no points found")
        paths.append(summarize(start, end, points, adjust, slack, edge, network))
    return paths


def summarize(start, end, points, adjust, slack, edge, network):
    launch = [p for p in points if p[0] == 0]
    capture = [p for p in points if p[0] == 1]
    clock_pin = next(i for i, p in enumerate(launch) if p[3].endswith("/CLK") or p[3].endswith("/CLKW"))
    launch_clock = launch[clock_pin][2]
    data = launch[clock_pin + 1:]
    arrival = launch[-1][2]
    capture_clock = network.get(1, capture[-1][2] - edge if capture else 0.0)
    cells = [p for p in data if p[4]]
    worst = sorted(cells, key=lambda p: -p[1])[:2]
    # Reports in ns (sign-off) or in ps (the flow, whose constraints are in ps)
    scale = 1.0 if abs(edge) > 50 or abs(arrival) > 50 else 1000.0
    big = ", ".join(f"{p[4].split('_ASAP7')[0]} {scale * p[1]:.0f}" for p in worst)
    return {
        "start": start,
        "end": end,
        "slack_ps": scale * slack,
        "launch_ps": scale * launch_clock,
        "data_ps": scale * (arrival - launch_clock),
        "cells": len(cells),
        "capture_ps": scale * capture_clock,
        "largest": big,
        "setup_hold_ps": scale * adjust.get("library setup time", adjust.get("library hold time", 0.0)),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()
    with open(arguments.report) as handle:
        paths = parse(handle.read())
    if not paths:
        print(f"{arguments.report}: no path found", file=sys.stderr)
        return 1
    for path in paths[: arguments.count]:
        print(
            f"{path['slack_ps']:+7.1f} ps  {path['start']} -> {path['end']}\n"
            f"           launch clock {path['launch_ps']:.0f}, data {path['data_ps']:.0f} in {path['cells']} cells"
            f" (largest {path['largest']}), capture clock {path['capture_ps']:.0f},"
            f" library {path['setup_hold_ps']:+.0f}"
        )
    return 0


if __name__ == "__main__":
    sys.exit(main())
