#!/usr/bin/env python3
"""Cells of final DEFs by kind, from the instance names that the flow gives them."""
import argparse
import re
import sys

# Name prefixes of the flow's own cells; everything else comes from synthesis
KINDS = [
    ("spares", r"spare_"),
    ("clock tree", r"(clkbuf|clock)_"),
    ("hold buffers", r"hold_?\d"),
    ("repair buffers", r"(rebuffer|input|output|load)\d"),
    ("taps", r"(PHY_|TAP_)"),
    ("fill and decap", r"FILLER_"),
]


def count(path):
    text = open(path).read()
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not body:
        raise SystemExit(f"{path}: no COMPONENTS section")
    counts = {kind: 0 for kind, _ in KINDS}
    counts.update({"registers": 0, "macros": 0, "logic": 0})
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", body.group(1), re.M):
        name = name.lstrip("\\")
        kind = next((kind for kind, pattern in KINDS if re.match(pattern, name)), None)
        if kind is None:
            if master.startswith("fakeram"):
                kind = "macros"
            elif re.match(r"(SDF|DFF)", master):
                kind = "registers"
            else:
                kind = "logic"
        counts[kind] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", metavar="LABEL=DEF")
    args = parser.parse_args()
    columns = []
    for entry in args.defs:
        label, _, path = entry.partition("=")
        columns.append((label, count(path)))
    rows = ["logic", "registers", "repair buffers", "hold buffers", "clock tree", "spares", "taps", "macros"]
    print("| cells | " + " | ".join(label for label, _ in columns) + " |")
    print("|---" * (len(columns) + 1) + "|")
    for row in rows:
        print(f"| {row} | " + " | ".join(f"{counts[row]:,}" for _, counts in columns) + " |")
    print("| standard cells without taps and fill | " + " | ".join(
        f"{sum(counts[row] for row in rows[:6]):,}" for _, counts in columns) + " |")


if __name__ == "__main__":
    sys.exit(main())
