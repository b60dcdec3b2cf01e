#!/usr/bin/env python3
"""Stage-by-stage table of one path timed twice (report_checks -format full_clock_expanded with input pins)."""

import argparse
import re
import sys

OUTPUT = re.compile(r"^\s*(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
INPUT = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
ADJUST = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time)\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def parse(path):
    """Stages in order as (section, pin, cell, load, wire, cell delay), adjustments and slack."""
    stages, adjust, slack = [], {}, None
    section, wire, edges = "launch clock", 0.0, 0
    start = end = None
    with open(path) as report:
        for line in report:
            if line.startswith("Startpoint:"):
                start = line.split()[1] + "/CLK"
            if line.startswith("Endpoint:"):
                end = line.split()[1]
            if re.search(r"clock \S+ \((rise|fall) edge\)", line):
                edges += 1
                section = "launch clock" if edges == 1 else "capture clock"
                wire = 0.0
                continue
            match = OUTPUT.match(line)
            if match:
                fanout, load, slew, delay, time, edge, pin, cell = match.groups()
                stages.append([section, pin, cell, float(load), wire, float(delay)])
                wire = 0.0
                continue
            match = INPUT.match(line)
            if match:
                slew, delay, time, edge, pin, cell = match.groups()
                if pin.endswith("(in)") or pin == "clk":
                    continue
                wire += float(delay)
                if section == "launch clock" and pin == start:
                    stages.append([section, pin, cell or "", None, wire, 0.0])
                    wire, section = 0.0, "data"
                elif section == "data" and pin.startswith(end + "/"):
                    stages.append([section, pin, cell or "", None, wire, 0.0])
                    wire = 0.0
                elif section == "capture clock" and pin == end + "/CLK":
                    stages.append([section, pin, cell or "", None, wire, 0.0])
                    wire = 0.0
                continue
            match = ADJUST.match(line)
            if match:
                adjust[match.group(3)] = float(match.group(1))
                continue
            match = SLACK.match(line)
            if match:
                slack = float(match.group(1))
    if slack is None or not stages:
        sys.exit(f"{path}: no path found")
    return stages, adjust, slack


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="report on the first SPEF")
    parser.add_argument("after", help="report on the second SPEF")
    parser.add_argument("--labels", default="flow,sign-off")
    args = parser.parse_args()
    first, second = args.labels.split(",")
    stages_a, adjust_a, slack_a = parse(args.before)
    stages_b, adjust_b, slack_b = parse(args.after)
    if [s[:2] for s in stages_a] != [s[:2] for s in stages_b]:
        sys.exit("the two reports follow different paths")

    print(f"{'section':14} {'stage':52} {'load ' + first:>10} {'load ' + second:>10} "
          f"{first + ' ps':>10} {second + ' ps':>10} {'slack':>7}")
    totals = {}
    for a, b in zip(stages_a, stages_b):
        section, pin, cell, load_a, wire_a, delay_a = a
        load_b, wire_b, delay_b = b[3], b[4], b[5]
        total_a, total_b = wire_a + delay_a, wire_b + delay_b
        # Later launch or data, or an earlier capture, costs slack
        sign = 1 if section == "capture clock" else -1
        effect = sign * (total_b - total_a)
        totals[section] = totals.get(section, 0.0) + effect
        loads = ("", "") if load_a is None else (f"{load_a:.2f}", f"{load_b:.2f}")
        print(f"{section:14} {pin + ' (' + cell + ')':52} {loads[0]:>10} {loads[1]:>10} "
              f"{total_a:10.2f} {total_b:10.2f} {effect:+7.2f}")
    for name in ("clock uncertainty", "clock reconvergence pessimism", "library setup time"):
        effect = adjust_b.get(name, 0.0) - adjust_a.get(name, 0.0)
        totals[name] = effect
        print(f"{'adjustment':14} {name:52} {'':>10} {'':>10} {adjust_a.get(name, 0.0):10.2f} "
              f"{adjust_b.get(name, 0.0):10.2f} {effect:+7.2f}")
    print()
    for name, effect in totals.items():
        print(f"{name:32} {effect:+7.2f} ps")
    print(f"{'slack':32} {slack_a:.2f} and {slack_b:.2f} ps, {slack_b - slack_a:+.2f} ps")
    if abs(sum(totals.values()) - (slack_b - slack_a)) > 0.05:
        sys.exit("the stages do not add up to the change in slack")


if __name__ == "__main__":
    main()
