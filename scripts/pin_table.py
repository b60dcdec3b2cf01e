#!/usr/bin/env python3
"""Prints the block's pins by side as an RST list-table, from its DEF or its LEF abstract."""
import argparse
import os
import re
import sys
from collections import defaultdict

SIDES = ("north", "south", "west", "east")
SUPPLY_USES = {"POWER", "GROUND"}

# A shape that reaches into the die by more than this share of its height or width is not an edge
# pin, such as the M7 supply straps
EDGE_SHARE = 0.25


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise Unreadable(str(error))


# Shape offsets of a DEF pin are given in its own frame and turned by its orientation
def orient(x, y, orientation):
    turns = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    if orientation not in turns:
        raise Unreadable(f"unknown orientation {orientation}")
    return turns[orientation]


def placed_rect(rect, origin, orientation):
    x0, y0 = orient(rect[0], rect[1], orientation)
    x1, y1 = orient(rect[2], rect[3], orientation)
    return (origin[0] + min(x0, x1), origin[1] + min(y0, y1),
            origin[0] + max(x0, x1), origin[1] + max(y0, y1))


# DEF
def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise Unreadable(f"{path}: no UNITS, rectangular DIEAREA or PINS section")
    scale = float(units.group(1))
    outline = tuple(int(value) / scale for value in die.groups())

    pins = []
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not head:
            raise Unreadable(f"{path}: unparsed pin entry '{entry.strip()[:60]}'")
        name = head.group(1)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        shapes = []
        ports = re.split(r"\+\s+PORT\b", entry)
        for port in ports[1:] if len(ports) > 1 else ports:
            place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            rects = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+\w+\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not place or not rects:
                raise Unreadable(f"{path}: pin {name} has a port with no placement or no shape")
            if re.search(r"\+\s+(POLYGON|VIA)\b", port):
                raise Unreadable(f"{path}: pin {name} has a polygon or via, which this script does not read")
            origin = (int(place.group(1)), int(place.group(2)))
            for layer, *corners in rects:
                box = placed_rect([int(value) for value in corners], origin, place.group(3))
                shapes.append((layer, tuple(value / scale for value in box)))
        pins.append({
            "name": name,
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        })
    if len(pins) != int(section.group(1)):
        raise Unreadable(f"{path}: PINS {section.group(1)} announced, {len(pins)} read")
    return outline, pins


# LEF abstract
def read_lef(path):
    text = read_text(path)
    macros = re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, expected one")
    body = macros[0][1]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: no SIZE")
    outline = (0.0, 0.0, float(size.group(1)), float(size.group(2)))

    pins = []
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", pin, re.M)
        shapes = []
        layer = None
        for line in pin.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
            if found:
                if layer is None:
                    raise Unreadable(f"{path}: pin {name} has a RECT before any LAYER")
                shapes.append((layer, tuple(float(value) for value in found.groups())))
            elif re.match(r"\s*(POLYGON|VIA)\b", line):
                raise Unreadable(f"{path}: pin {name} has a {line.split()[0]}, which this script does not read")
        if not shapes:
            raise Unreadable(f"{path}: pin {name} has no shape")
        pins.append({
            "name": name,
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        })
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return outline, pins


# Sides and positions
def bounding_box(shapes):
    return (min(box[0] for _, box in shapes), min(box[1] for _, box in shapes),
            max(box[2] for _, box in shapes), max(box[3] for _, box in shapes))


def side_of(pin, outline):
    x0, y0, x1, y1 = bounding_box(pin["shapes"])
    left, bottom, right, top = outline
    if x1 - x0 > EDGE_SHARE * (right - left) or y1 - y0 > EDGE_SHARE * (top - bottom):
        raise Unreadable(f"pin {pin['name']} spans the die and lies on no edge")
    centre = ((x0 + x1) / 2, (y0 + y1) / 2)
    distances = {
        "north": top - y1, "south": y0 - bottom,
        "west": x0 - left, "east": right - x1,
    }
    side = min(distances, key=distances.get)
    position = centre[0] if side in ("north", "south") else centre[1]
    return side, position


def split_bit(name):
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def signal_rows(outline, pins):
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            continue
        side, position = side_of(pin, outline)
        base, bit = split_bit(pin["name"])
        layers = sorted({layer for layer, _ in pin["shapes"]})
        groups[(base, side)].append((position, bit, pin["direction"].lower(), layers))

    rows = []
    for (base, side), members in groups.items():
        members.sort()
        bits = [bit for _, bit, _, _ in members]
        directions = sorted({direction for _, _, direction, _ in members})
        layers = sorted({layer for *_, found in members for layer in found})
        axis = "x" if side in ("north", "south") else "y"
        first, last = members[0][0], members[-1][0]
        if bits[0] is None:
            if len(members) > 1:
                raise Unreadable(f"pin {base} appears {len(members)} times on the {side} side")
            label = f"``{base}``"
            where = f"{axis} {first:.3f}"
        else:
            label = f"``{base}[{max(bits)}:{min(bits)}]``"
            if sorted(bits) != list(range(min(bits), max(bits) + 1)):
                label = f"``{base}`` bits {', '.join(str(bit) for bit in sorted(bits))}"
            if bits == sorted(bits) or bits == sorted(bits, reverse=True):
                where = f"{axis} {first:.3f} (bit {bits[0]}) to {last:.3f} (bit {bits[-1]})"
            else:
                where = f"{axis} {first:.3f} to {last:.3f}, bits not in order"
        rows.append((SIDES.index(side), first, label, "/".join(directions), side, ", ".join(layers), where))
    rows.sort()
    return [row[2:] for row in rows]


def supply_rows(pins):
    rows = []
    for pin in pins:
        if pin["use"] not in SUPPLY_USES:
            continue
        by_layer = defaultdict(list)
        for layer, box in pin["shapes"]:
            by_layer[layer].append(box)
        for layer, boxes in sorted(by_layer.items()):
            upright = all(box[3] - box[1] > box[2] - box[0] for box in boxes)
            across = sorted(((box[0] + box[2]) / 2 if upright else (box[1] + box[3]) / 2) for box in boxes)
            widths = sorted({round((box[2] - box[0]) if upright else (box[3] - box[1]), 3) for box in boxes})
            steps = sorted({round(b - a, 3) for a, b in zip(across, across[1:])})
            low = min(box[1] if upright else box[0] for box in boxes)
            high = max(box[3] if upright else box[2] for box in boxes)
            axis, span = ("x", "y") if upright else ("y", "x")
            rows.append((
                f"``{pin['name']}``", layer,
                f"{len(boxes)} {'upright' if upright else 'horizontal'}",
                ", ".join(f"{width:g}" for width in widths),
                ", ".join(f"{step:g}" for step in steps) if steps else "one strap",
                f"{axis} {across[0]:.3f} to {across[-1]:.3f}, {span} {low:.3f} to {high:.3f}",
            ))
    if not rows:
        raise Unreadable("no supply pins")
    return rows


def list_table(header, rows, source):
    lines = [f".. Generated by scripts/pin_table.py from {os.path.basename(source)}: do not edit", "",
             ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path", help="routed DEF of the block")
    source.add_argument("--lef", dest="lef_path", help="LEF abstract of the block")
    parser.add_argument("--supplies", action="store_true", help="the supply pins instead of the signal pins")
    args = parser.parse_args()

    path = args.def_path or args.lef_path
    try:
        outline, pins = read_def(path) if args.def_path else read_lef(path)
        if args.supplies:
            header = ("net", "layer", "straps", "width (um)", "pitch (um)", "position (um)")
            table = list_table(header, supply_rows(pins), path)
        else:
            header = ("pin or bus", "direction", "side", "layer", "position (um)")
            table = list_table(header, signal_rows(outline, pins), path)
    except Unreadable as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1
    print(table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
