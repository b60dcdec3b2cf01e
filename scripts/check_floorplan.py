#!/usr/bin/env python3
"""Holds the placed design and the flow's settings to the floorplan and scan targets."""
import argparse
import json
import re
import statistics
import subprocess
import sys
from collections import defaultdict

# Largest step back towards the west between neighbours of a chain: legalization moves cells after stitching
CHAIN_BACKSTEP_UM = 25.0
# How far a macro may sit inside the core's north or south edge: one track of its pins
EDGE_SLACK_UM = 0.05
# How far the south-edge tap store may sit above the core's edge: asked one track up, place_macro lifts
# it up to half a track more to put its pins on the tracks
SOUTH_EDGE_SLACK_UM = 0.08
CHANNEL_TOLERANCE_UM = 0.5
# Abutted macros meet to within one database unit
ABUTMENT_TOLERANCE_UM = 0.001
ASPECT_TOLERANCE = 0.05
UTILIZATION_TOLERANCE = 0.01
TURNED = {"W", "E", "FW", "FE"}


class Unreadable(Exception):
    pass


def read_settings(path):
    script = (f"source {{{path}}}\n"
              "foreach name [lsort [info globals]] {\n"
              "  if {[array exists ::$name]} continue\n"
              "  puts \"$name\\t[string map {\\n { } \\t { }} [set ::$name]]\"\n"
              "}\n")
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if run.returncode:
        raise Unreadable(f"{path}: {run.stderr.strip()}")
    settings = {}
    for line in run.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(str(error))
        for kind, name, body in re.findall(r"^(MACRO|SITE)\s+(\S+)(.*?)^END\s+\2", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name if kind == "MACRO" else ("SITE", name)] = (float(size.group(1)), float(size.group(2)))
            if kind == "MACRO" and re.search(r"CLASS\s+CORE\s+SPACER", body):
                sizes[("SPACER", name)] = True
    if not sizes:
        raise Unreadable("no cell sizes in the LEF files")
    return sizes


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if not found:
        raise Unreadable(f"DEF has no {name} section")
    return found.group(1)


def read_def(text):
    design = {}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable("DEF has no units or die area")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        raise Unreadable("DEF has no rows")
    design["row_site"] = rows[0][0]
    design["rows"] = [(int(x) / scale, int(y) / scale, int(count), int(step) / scale)
                      for _, x, y, count, _, step, _ in rows]

    design["components"] = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        halo = re.search(r"\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
        design["components"][name] = {
            "master": master,
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(value) / scale for value in halo.groups()] if halo else None,
        }

    design["pins"] = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"][match.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
        }

    design["nets"] = {}
    for entry in section(text, "NETS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if match:
            # Connections come before the first '+', routing points after it
            design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+", 1)[0])

    layers = set()
    for name in ("VIAS", "SPECIALNETS", "NETS", "PINS"):
        try:
            body = section(text, name)
        except Unreadable:
            continue
        # A routed DEF's patches give RECT with no layer: names start with a letter
        for words in re.findall(r"(?:LAYER|ROUTED|NEW|RECT|POLYGON)\s+([A-Za-z]\S*)|LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body):
            layers.update(word for word in words if word)
    design["layers"] = layers
    return design


def spares_on_chains(settings):
    value = settings.get("spare_flops_on_chains", "0")
    if value not in ("0", "1"):
        raise Unreadable(f"spare_flops_on_chains is {value!r}, not 0 or 1")
    return value == "1"


def fanout(design, net, loads, outputs, port_nets):
    """Loads of a net through buffers and inverters, each with whether it sees the net inverted."""
    found, stack, visited = [], [(net, False)], set()
    while stack:
        current, inverted = stack.pop()
        if current is None or current in visited:
            continue
        visited.add(current)
        if current in port_nets:
            found.append(("PIN", port_nets[current], inverted))
        for owner, pin in loads[current]:
            master = design["components"].get(owner, {}).get("master", "")
            # Repair may put the clock kit's inverters (CKINVDC) on such a net too
            if pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master):
                stack.append((outputs.get((owner, "Y")), inverted != bool(re.match(r"(INV|CKINV)", master))))
            else:
                found.append((owner, pin, inverted))
    return found


def layer_rank(name):
    match = re.fullmatch(r"([MV])(\d+)", name)
    if not match:
        return None
    return int(match.group(2)) + (0.5 if match.group(1) == "V" else 0)


def copy_macros(settings):
    value = settings.get("copy_macros", "2")
    if value not in ("2", "4"):
        raise Unreadable(f"copy_macros is {value!r}, not 2 or 4")
    return int(value)


def read_lef_pins(paths, masters):
    """Signal and supply pin rectangles of the named macros, in the macro's own frame."""
    pins = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(str(error))
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            if name not in masters:
                continue
            found = {"signal": [], "supply": defaultdict(list)}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                use = re.search(r"\bUSE\s+(\w+)", pin_body)
                rects, layer = [], None
                for line in pin_body.splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        rects.append((layer, tuple(float(value) for value in words[1:5])))
                    elif words[:1] == ["POLYGON"]:
                        raise Unreadable(f"{path}: pin {pin} of {name} has a polygon")
                if not rects:
                    raise Unreadable(f"{path}: pin {pin} of {name} has no rectangle")
                if use and use.group(1) in ("POWER", "GROUND"):
                    found["supply"][pin] += rects
                else:
                    found["signal"] += rects
            pins[name] = found
    for name in masters:
        if name not in pins or not pins[name]["signal"]:
            raise Unreadable(f"no LEF pins for {name}")
    return pins


def oriented(rect, orient, width, height):
    """A rectangle of a macro's own frame after placement with the given DEF orientation."""
    turn = {"N": lambda x, y: (x, y), "FN": lambda x, y: (width - x, y), "S": lambda x, y: (width - x, height - y),
            "FS": lambda x, y: (x, height - y), "W": lambda x, y: (height - y, x), "E": lambda x, y: (y, width - x),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (height - y, width - x)}[orient]
    (x1, y1), (x2, y2) = turn(rect[0], rect[1]), turn(rect[2], rect[3])
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def pin_edge(pins, master, orient, width, height):
    """The one edge of the placed macro that all its signal pins touch, or None."""
    placed_width, placed_height = (height, width) if orient in TURNED else (width, height)
    edges = None
    for _, rect in pins[master]["signal"]:
        left, bottom, right, top = oriented(rect, orient, width, height)
        touched = {edge for edge, touches in (("west", left <= 1e-6), ("east", right >= placed_width - 1e-6),
                                              ("south", bottom <= 1e-6), ("north", top >= placed_height - 1e-6))
                   if touches}
        edges = touched if edges is None else edges & touched
    return next(iter(edges)) if edges and len(edges) == 1 else None


SPECIAL_ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP", "PROPERTY"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_special_wires(text, vias):
    """Wires of the DEF's special nets, with layer, width, shape, points and their place in the text.

    Anything in a net's routing other than a wire path with vias of known names or a plain
    attribute (a RECT, POLYGON, VIA or SHIELD statement among them) makes the design unreadable,
    so that no strap is overlooked."""
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    found = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.M | re.S)
    if not units or not found:
        raise Unreadable("DEF has no units or no SPECIALNETS section")
    scale = float(units.group(1))
    tokens = [(word.group(0), word.start()) for word in re.finditer(r"[();]|[^\s();]+", found.group(1))]
    base = found.start(1)
    tokens.append(("", len(found.group(1))))
    wires = []
    position = 0

    def word(offset=0):
        return tokens[min(position + offset, len(tokens) - 1)][0]

    def number(text_value, net):
        if not re.fullmatch(r"-?\d+", text_value):
            raise Unreadable(f"special net {net}: {text_value!r} is not a coordinate")
        return int(text_value) / scale

    while word():
        if word() != "-":
            raise Unreadable(f"SPECIALNETS: expected a net, found {word()!r}")
        net = word(1)
        position += 2
        while word() == "(":
            while word() not in (")", ""):
                position += 1
            position += 1
        chain = 0
        while word() != ";":
            if word() != "+":
                raise Unreadable(f"special net {net}: can't read {word()!r}")
            keyword = word(1)
            if keyword in ("ROUTED", "FIXED", "COVER"):
                chain += 1
                start = base + tokens[position][1]
                position += 2
                while True:
                    body = base + tokens[position][1]
                    layer, width = word(), word(1)
                    if not re.fullmatch(r"\d+", width):
                        raise Unreadable(f"special net {net}: wire on {layer!r} has no width")
                    position += 2
                    shape = None
                    while word() == "+" and word(1) in ("SHAPE", "STYLE", "MASK"):
                        shape = word(2) if word(1) == "SHAPE" else shape
                        position += 3
                    if word() != "(":
                        raise Unreadable(f"special net {net}: wire on {layer} has no points")
                    points = []
                    while word() not in ("NEW", "+", ";", ""):
                        if word() == "(":
                            if word(3) == ")":
                                values = [word(1), word(2)]
                                position += 4
                            elif word(4) == ")":
                                values = [word(1), word(2)]
                                number(word(3), net)
                                position += 5
                            else:
                                raise Unreadable(f"special net {net}: can't read a point of a wire on {layer}")
                            previous = points[-1] if points else None
                            if "*" in values and previous is None:
                                raise Unreadable(f"special net {net}: wire on {layer} starts with '*'")
                            points.append(tuple(previous[axis] if value == "*" else number(value, net)
                                                for axis, value in enumerate(values)))
                        elif word() == "MASK":
                            position += 2
                        elif word() in vias:
                            position += 1
                            if word() in ORIENTS:
                                position += 1
                            if word() == "DO":
                                position += 7
                        else:
                            raise Unreadable(f"special net {net}: can't read {word()!r} in a wire on {layer}")
                    wires.append({"net": net, "chain": chain, "keyword": keyword, "layer": layer,
                                  "width": int(width) / scale, "shape": shape, "points": points, "start": start,
                                  "body": body, "end": base + tokens[position][1]})
                    if word() != "NEW":
                        break
                    start = base + tokens[position][1]
                    position += 1
            elif keyword in SPECIAL_ATTRIBUTES:
                position += 2
                while word() not in ("+", ";", ""):
                    position += 1
            else:
                raise Unreadable(f"special net {net}: can't read + {keyword}")
            if word() == "":
                raise Unreadable(f"special net {net} has no closing ';'")
        position += 1
    return wires


def segments(wires, net, layer):
    """Straight pieces of a net's wires on one layer, as (x1, y1, x2, y2), fill left out."""
    found = []
    for wire in wires:
        if wire["net"] != net or wire["layer"] != layer or wire["shape"] == "DRCFILL":
            continue
        for (x1, y1), (x2, y2) in zip(wire["points"], wire["points"][1:]):
            found.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return found


# Grid layers of flow/pdn.tcl: horizontal straps that cross the abutted edges, vertical ones over the macros
STRAP_ACROSS_LAYER = "M6"
STRAP_OVER_LAYER = "M5"
PAIR_ORDER = (((0, 0), "FN"), ((1, 0), "N"), ((0, 1), "FN"), ((1, 1), "N"))


def check_abutted(design, settings, sizes, box, core, copies, stores, expect):
    """Copies of two facing pairs abutted along the north edge, pins towards the channels, straps
    across the abutments, and the tap store on the south edge west of the outputs."""
    core_left, core_bottom, core_right, core_top = core
    components = design["components"]
    pins = design["macro_pins"]
    channel_width = float(settings["bank_channel"])
    expect(len(copies) == 4 and all(len(names) == 4 for names in copies.values()),
           f"expected 4 history copies of 4 macros, found {({path: len(names) for path, names in copies.items()})}")

    # Copies by bank and half
    labels = {name: "the tap store" for name in stores}
    slots = {}
    order = []
    for index, path in enumerate(sorted(copies)):
        found = {}
        for name in copies[path]:
            match = re.search(r"bank\[(\d+)\]\.half\[(\d+)\]", name.replace("\\", ""))
            if not match:
                expect(False, f"history macro {name} names no bank and half")
                continue
            key = (int(match.group(1)), int(match.group(2)))
            expect(key not in found, f"copy {index} holds bank {key[0]} half {key[1]} twice")
            found[key] = name
            slots[name] = f"bank {key[0]} half {key[1]}"
            labels[name] = f"copy {index} {slots[name]}"
        names = [found.get(key) for key, _ in PAIR_ORDER]
        for (bank, half), name in zip((key for key, _ in PAIR_ORDER), names):
            expect(name is not None, f"copy {index} has no macro of bank {bank} half {half}")
        order.append(names)
    macros = [name for name in labels if components[name]["place"]]
    complete = len(order) == 4 and all(name in macros for names in order for name in names)

    # No two macros overlap
    for first, name in enumerate(macros):
        for other in macros[first + 1:]:
            a, b = box(name), box(other)
            width = min(a[2], b[2]) - max(a[0], b[0])
            height = min(a[3], b[3]) - max(a[1], b[1])
            expect(width <= 1e-6 or height <= 1e-6,
                   f"{labels[name]} and {labels[other]} overlap by {width:.3f} x {height:.3f} um")

    report = {}
    if complete:
        # Order, channels and abutments within a copy
        abutments = []
        for index, names in enumerate(order):
            west_to_east = sorted(names, key=lambda name: box(name)[0])
            expect(west_to_east == names, f"copy {index} runs {[slots[name] for name in west_to_east]} from "
                   "west to east, not even and odd of half 0, then of half 1")
            for name, (_, orient) in zip(names, PAIR_ORDER):
                expect(components[name]["orient"] == orient,
                       f"{labels[name]} is placed {components[name]['orient']}, not {orient}")
            for half in (0, 1):
                channel = box(names[2 * half + 1])[0] - box(names[2 * half])[2]
                expect(abs(channel - channel_width) <= CHANNEL_TOLERANCE_UM,
                       f"copy {index} half {half} has a channel of {channel:.3f} um between its banks")
            abutments.append((names[1], names[2]))
        for west, east in ((0, 1), (2, 3)):
            abutments.append((order[west][3], order[east][0]))
        for west, east in abutments:
            gap = box(east)[0] - box(west)[2]
            expect(abs(gap) <= ABUTMENT_TOLERANCE_UM,
                   f"{labels[west]} and {labels[east]} are {gap:.3f} um apart, not abutted")

        # Copies along the wings
        centres = [(min(box(name)[0] for name in names) + max(box(name)[2] for name in names)) / 2 for names in order]
        middle = (core_left + core_right) / 2
        expect(centres == sorted(centres), "history copies are not in order from west to east")
        expect(centres[1] < middle < centres[2], "copies 0 and 1 are not in the west wing, 2 and 3 in the east")
        west_wing = [box(name) for names in order[:2] for name in names]
        east_wing = [box(name) for names in order[2:] for name in names]
        start = min(edges[0] for edges in west_wing)
        end = max(edges[2] for edges in east_wing)
        expect(abs(start - core_left) <= ABUTMENT_TOLERANCE_UM,
               f"the west wing starts {start - core_left:.3f} um from the core's west edge")
        expect(abs(core_right - end) <= ABUTMENT_TOLERANCE_UM,
               f"the east wing ends {core_right - end:.3f} um from the core's east edge")

        # Pins towards the pair's channel
        for names in order:
            for half in (0, 1):
                even, odd = names[2 * half], names[2 * half + 1]
                for name, partner in ((even, odd), (odd, even)):
                    component = components[name]
                    width, height = sizes[component["master"]]
                    edge = pin_edge(pins, component["master"], component["orient"], width, height)
                    own = box(name)
                    beside = [other for other in macros if other != name
                              and min(own[3], box(other)[3]) - max(own[1], box(other)[1]) > 1e-6]
                    if edge == "east":
                        found = [(box(other)[0] - own[2], other) for other in beside if box(other)[2] > own[2]]
                    elif edge == "west":
                        found = [(own[0] - box(other)[2], other) for other in beside if box(other)[0] < own[0]]
                    else:
                        expect(False, f"{labels[name]} ({component['orient']}) has its pins on "
                               f"{'its ' + edge if edge else 'more than one'} edge")
                        continue
                    gap, nearest = min(found) if found else (None, None)
                    if nearest == partner and abs(gap - channel_width) <= CHANNEL_TOLERANCE_UM:
                        continue
                    at_core_edge = own[0] - core_left if edge == "west" else core_right - own[2]
                    if nearest is None:
                        facing = f"the core's {edge} edge" if at_core_edge <= ABUTMENT_TOLERANCE_UM \
                            else f"no macro to the {edge}"
                    elif gap <= ABUTMENT_TOLERANCE_UM:
                        facing = f"{labels[nearest]}, which it touches"
                    else:
                        facing = f"{labels[nearest]} {gap:.3f} um away"
                    expect(False, f"{labels[name]} ({component['orient']}) has its pins on its {edge} edge, facing "
                           f"{facing}, not its pair's channel")

        # Straps across every abutment and over every history macro
        wires = design["special_wires"]
        fewest_across, fewest_over = {}, {}
        for net in ("VDD", "VSS"):
            across = segments(wires, net, STRAP_ACROSS_LAYER)
            for west, east in abutments:
                a, b = box(west), box(east)
                low, high = max(a[1], b[1]), min(a[3], b[3])
                x_low, x_high = min(a[2], b[0]), max(a[2], b[0])
                count = sum(1 for x1, y1, x2, y2 in across if y1 == y2 and low <= y1 <= high
                            and x1 < x_low - ABUTMENT_TOLERANCE_UM and x2 > x_high + ABUTMENT_TOLERANCE_UM)
                expect(count, f"no {net} {STRAP_ACROSS_LAYER} strap runs across the abutment of {labels[west]} and "
                       f"{labels[east]} at x = {b[0]:.3f} um")
                fewest_across[net] = min(fewest_across.get(net, count), count)
            over = segments(wires, net, STRAP_OVER_LAYER)
            for name in (name for names in order for name in names):
                component = components[name]
                width, height = sizes[component["master"]]
                x, y = component["place"]
                supply = pins[component["master"]]["supply"].get(net)
                if not supply:
                    raise Unreadable(f"{component['master']} has no {net} pin in its LEF")
                rails = [oriented(rect, component["orient"], width, height) for _, rect in supply]
                rails = [(x + left, y + bottom, x + right, y + top) for left, bottom, right, top in rails]
                own = box(name)
                count = sum(1 for x1, y1, x2, y2 in over if x1 == x2 and own[0] < x1 < own[2]
                            and any(rail[0] <= x1 <= rail[2] and y1 <= rail[3] and y2 >= rail[1] for rail in rails))
                expect(count, f"no {net} {STRAP_OVER_LAYER} strap over {labels[name]} reaches its {net} pins")
                fewest_over[net] = min(fewest_over.get(net, count), count)
        report = {"abutments": len(abutments), "fewest_straps_across_an_abutment": fewest_across,
                  "fewest_straps_over_a_history_macro": fewest_over}

    # Tap store on the south edge, just west of the outputs
    if len(stores) == 1 and components[stores[0]]["place"]:
        component = components[stores[0]]
        store = box(stores[0])
        expect(store[1] - core_bottom <= SOUTH_EDGE_SLACK_UM,
               f"tap store is not on the south edge (bottom {store[1] - core_bottom:.3f} um above the core's edge)")
        outputs = [pin["place"][0] for name, pin in design["pins"].items() if name.startswith("out_") and pin["place"]]
        expect(outputs and store[2] <= min(outputs), f"tap store reaches x = {store[2]:.3f} um, east of the westmost "
               f"output pin at {min(outputs, default=0.0):.3f} um")
        gap = float(settings.get("tap_store_gap", "0"))
        expect(outputs and min(outputs) - store[2] <= gap + CHANNEL_TOLERANCE_UM,
               f"tap store ends at x = {store[2]:.3f} um, more than {gap} um west of the westmost output pin")
        width, height = sizes[component["master"]]
        edge = pin_edge(pins, component["master"], component["orient"], width, height)
        expect(component["orient"] == "FN" and edge == "east",
               f"tap store pins do not face east ({component['orient']}, pins on its {edge or 'several'} edge)")
    return report


def history_copies(history):
    """History macros by copy: the first level at which their instance paths part."""
    copies = defaultdict(list)
    level = 0
    while history and len({tuple(name.split(".")[:level + 1]) for name in history}) == 1:
        level += 1
    for name in history:
        copies[".".join(name.split(".")[:level + 1])].append(name)
    return copies


def known_vias(settings, text):
    vias = set(re.findall(r"^VIA\s+(\S+)", open(settings["tech_lef"]).read(), re.M))
    return vias | set(re.findall(r"^\s*-\s+(\S+)", section(text, "VIAS"), re.M))


class Check:
    def __init__(self):
        self.misses = []

    def expect(self, condition, message):
        if not condition:
            self.misses.append(message)


def check(design, settings, outline, sizes, extra_flops=0, used=None):
    used = used or {}
    result = Check()
    expect = result.expect
    number = lambda name: float(settings[name])
    for name in ("utilization", "aspect_ratio", "macro_halo", "bank_channel", "scan_chains", "west_wing_end",
                 "east_wing_start", "history_master", "tap_store_master", "pin_layer_north_south",
                 "pin_layer_east_west", "max_routing_layer", "min_routing_layer", "top_supply_layer",
                 "max_utilization", "pin_pitch"):
        if name not in settings:
            raise Unreadable(f"settings lack {name}")

    # Outline at the starting utilization, 5:1
    die_left, die_bottom, die_right, die_top = design["die"]
    die_width, die_height = die_right - die_left, die_top - die_bottom
    core_left = min(row[0] for row in design["rows"])
    core_bottom = min(row[1] for row in design["rows"])
    core_right = max(row[0] + row[2] * row[3] for row in design["rows"])
    if ("SITE", design["row_site"]) not in sizes:
        raise Unreadable(f"no LEF size for site {design['row_site']}")
    core_top = max(row[1] for row in design["rows"]) + sizes[("SITE", design["row_site"])][1]
    core_width, core_height = core_right - core_left, core_top - core_bottom
    core_area = core_width * core_height
    expect(abs(core_width - outline["core_width_um"]) < 0.01 and abs(core_height - outline["core_height_um"]) < 0.01,
           f"core {core_width:.2f} x {core_height:.2f} um differs from the floorplan's "
           f"{outline['core_width_um']:.2f} x {outline['core_height_um']:.2f} um")
    expect(abs(die_width - outline["die_width_um"]) < 0.01 and abs(die_height - outline["die_height_um"]) < 0.01,
           "die differs from the floorplan's")
    synthesized = (outline["cell_area_um2"] + outline["macro_area_um2"]) / core_area
    expect(abs(synthesized - number("utilization")) <= UTILIZATION_TOLERANCE,
           f"starting utilization {synthesized:.3f}, target {number('utilization')}")
    expect(abs(core_width / core_height - number("aspect_ratio")) <= ASPECT_TOLERANCE * number("aspect_ratio"),
           f"core aspect {core_width / core_height:.2f}, target {number('aspect_ratio')}")

    placed_area = 0.0
    for name, component in design["components"].items():
        if component["master"] not in sizes:
            raise Unreadable(f"no LEF size for {component['master']}")
        if component["place"] is None:
            result.misses.append(f"{name} is not placed")
        # Fill of a routed design takes no place from the logic
        if ("SPACER", component["master"]) in sizes:
            continue
        width, height = sizes[component["master"]]
        placed_area += width * height
    placed = placed_area / core_area
    expect(placed <= number("max_utilization") / 100, f"placed utilization {placed:.1%} over the limit")

    # Macros: history copies along the north edge and the tap store
    def box(name):
        component = design["components"][name]
        width, height = sizes[component["master"]]
        if component["orient"] in TURNED:
            width, height = height, width
        x, y = component["place"]
        return x, y, x + width, y + height

    history = sorted(name for name, component in design["components"].items()
                     if component["master"] == settings["history_master"])
    stores = [name for name, component in design["components"].items()
              if component["master"] == settings["tap_store_master"]]
    copies = history_copies(history)
    plan = copy_macros(settings)
    if plan == 2:
        expect(len(copies) == 4 and all(len(banks) == 2 for banks in copies.values()),
               f"expected 4 history copies of 2 banks, found {dict(copies)}")
    expect(len(stores) == 1, f"expected one tap store, found {len(stores)}")
    macros = history + stores
    for name in macros:
        component = design["components"][name]
        if component["place"] is None:
            continue
        left, bottom, right, top = box(name)
        expect(component["orient"] not in TURNED, f"{name} is turned by 90 degrees ({component['orient']})")
        expect(left >= core_left - 1e-6 and right <= core_right + 1e-6 and bottom >= core_bottom - 1e-6
               and top <= core_top + 1e-6, f"{name} lies outside the core")
        if plan == 2 or name in history:
            expect(core_top - top <= EDGE_SLACK_UM, f"{name} is not on the north edge (top at {top:.3f} um)")
        halo = component["halo"]
        expect(halo is not None and min(halo) >= number("macro_halo") - 1e-6, f"{name} has no keep-out of "
               f"{settings['macro_halo']} um")

    abutted = {}
    if plan == 4:
        abutted = check_abutted(design, settings, sizes, box, (core_left, core_bottom, core_right, core_top), copies,
                                stores, expect)
    else:
        centres = []
        for index, path in enumerate(sorted(copies)):
            banks = sorted(copies[path])
            if len(banks) != 2 or any(design["components"][bank]["place"] is None for bank in banks):
                continue
            bank_a, bank_b = banks
            expect(design["components"][bank_a]["orient"] == "FN", f"copy {index} bank A {bank_a} is not mirrored (MY)")
            expect(design["components"][bank_b]["orient"] == "N", f"copy {index} bank B {bank_b} is not R0")
            channel = box(bank_b)[0] - box(bank_a)[2]
            expect(abs(channel - number("bank_channel")) <= CHANNEL_TOLERANCE_UM,
                   f"copy {index} has a channel of {channel:.2f} um between its banks")
            centres.append((box(bank_a)[0] + box(bank_b)[2]) / 2)
        if len(centres) == 4 and len(stores) == 1 and design["components"][stores[0]]["place"]:
            store = box(stores[0])
            middle = (core_left + core_right) / 2
            expect(centres == sorted(centres), "history copies are not in order from west to east")
            expect(centres[1] < middle < centres[2], "copies 0 and 1 are not in the west wing, 2 and 3 in the east")
            expect(centres[1] < store[0] and store[2] < centres[2] and (store[0] + store[2]) / 2 < middle,
                   "tap store is not at the west end of the centre")
            expect(design["components"][stores[0]]["orient"] == "FN", "tap store pins do not face east")

    # Keep-outs: no standard cell inside a macro's box and halo
    keepouts = [(box(name), design["components"][name]["halo"] or [0, 0, 0, 0]) for name in macros
                if design["components"][name]["place"]]
    intruders = []
    for name, component in design["components"].items():
        if name in macros or component["place"] is None:
            continue
        width, height = sizes[component["master"]]
        x, y = component["place"]
        for (left, bottom, right, top), halo in keepouts:
            if x < right + halo[2] and x + width > left - halo[0] and y < top + halo[3] and y + height > bottom - halo[1]:
                intruders.append(name)
                break
    expect(not intruders, f"{len(intruders)} cells inside macro keep-outs, such as {intruders[:5]}")

    # Pins on their edges; stream pins in the centre zone, the clock at the middle of the north edge
    zone = (die_left + number("west_wing_end") * die_width, die_left + number("east_wing_start") * die_width)
    sides = {"north": lambda x, y: abs(y - die_top) < 0.2, "south": lambda x, y: abs(y - die_bottom) < 0.2,
             "west": lambda x, y: abs(x - die_left) < 0.2, "east": lambda x, y: abs(x - die_right) < 0.2}
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if pin["place"] is None:
            result.misses.append(f"pin {name} is not placed")
            continue
        x, y = pin["place"]
        bare = re.sub(r"\[\d+\]$", "", name)
        if bare in ("clk", "rst_n", "in_ready") or bare.startswith("in_"):
            side, layer, central = "north", settings["pin_layer_north_south"], True
        elif bare.startswith("out_"):
            side, layer, central = "south", settings["pin_layer_north_south"], True
        elif bare in ("scan_en", "scan_in"):
            side, layer, central = "west", settings["pin_layer_east_west"], False
        elif bare == "scan_out":
            side, layer, central = "east", settings["pin_layer_east_west"], False
        else:
            result.misses.append(f"pin {name} has no side in the plan")
            continue
        expect(sides[side](x, y), f"pin {name} is not on the {side} edge ({x:.2f}, {y:.2f})")
        expect(pin["layer"] == layer, f"pin {name} is on {pin['layer']}, not {layer}")
        if central:
            expect(zone[0] <= x <= zone[1], f"pin {name} is outside the centre of its edge")
    clock = design["pins"].get("clk")
    expect(clock and clock["place"] and abs(clock["place"][0] - (die_left + die_right) / 2) <= number("pin_pitch"),
           "clk is not at the centre of the north edge")

    # Scan chains from scan_in[k] to scan_out[k], through buffers, in bands from south to north
    loads = defaultdict(list)
    outputs = {}
    ports = {}
    for net, terminals in design["nets"].items():
        for owner, pin in terminals:
            if owner == "PIN":
                ports[pin] = net
            elif pin in ("QN", "Q", "Y"):
                outputs[(owner, pin)] = net
            else:
                loads[net].append((owner, pin))
    spares = {name for name in design["components"] if is_spare(name)}
    scan_flops = {name for name, component in design["components"].items()
                  if component["master"].startswith("SDF") and name not in spares}
    chained = spares_on_chains(settings)
    spare_flops = {name for name in spares if design["components"][name]["master"].startswith("SDF")}
    chain_of = {}
    seen = set()
    chain_rows = []
    chains = int(number("scan_chains"))
    for chain in range(chains):
        start = ports.get(f"scan_in[{chain}]")
        end = ports.get(f"scan_out[{chain}]")
        if start is None or end is None:
            result.misses.append(f"chain {chain} has no scan_in or scan_out net")
            continue
        net, flops, steps = start, [], 0
        while net != end and steps <= len(scan_flops) + 1000:
            steps += 1
            stack, found = [net], []
            while stack:
                current = stack.pop()
                if current == end:
                    found.append(None)
                for owner, pin in loads[current]:
                    master = design["components"].get(owner, {}).get("master", "")
                    if owner in spares and (owner in used or chained) and pin == "SI":
                        found.append(owner)
                    elif owner in spares and pin == "SI":
                        result.misses.append(f"spare flop {owner} is on chain {chain}")
                    elif owner in scan_flops and pin == "SI":
                        found.append(owner)
                    elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master):
                        stack.append(outputs.get((owner, "Y")))
            if len(found) != 1:
                result.misses.append(f"chain {chain} forks or breaks after {len(flops)} flops")
                break
            if found[0] is None:
                break
            flop = found[0]
            if flop in seen:
                result.misses.append(f"chain {chain} comes back to {flop}")
                break
            seen.add(flop)
            chain_of[flop] = chain
            flops.append(flop)
            net = outputs.get((flop, "QN"))
        if not flops:
            result.misses.append(f"chain {chain} holds no flops")
            continue
        xs = [design["components"][flop]["place"][0] for flop in flops]
        back = max((xs[i] - xs[i + 1] for i in range(len(xs) - 1)), default=0.0)
        expect(back <= CHAIN_BACKSTEP_UM, f"chain {chain} steps {back:.1f} um back to the west")
        chain_rows.append((chain, len(flops), statistics.median(design["components"][f]["place"][1] for f in flops)))
    # Spare flops are counted apart, each by name, on the chained rule and where an ECO used one and
    # joined it to the chain of its leaf, which makes that chain one flop longer
    functional = seen - spare_flops
    expect(len(functional) == len(scan_flops), f"{len(scan_flops) - len(functional)} scan flops are on no chain")
    medians = [row[2] for row in sorted(chain_rows)]
    expect(medians == sorted(medians), "chains are not in bands from south to north")
    lengths = [row[1] for row in chain_rows]
    joined = 0 if chained else len(spare_flops & seen & set(used))
    expect(len(lengths) == chains and max(lengths) - min(lengths) <= 1 + extra_flops + joined,
           f"chain lengths differ: {lengths}")

    spare_worst = None
    if "spare_group" in settings:
        chain_rule = None
        if chained:
            if "scan_en" not in ports:
                raise Unreadable("DEF has no scan_en net")
            port_nets = {net: pin for pin, net in ports.items()}
            sinks_of = lambda net: fanout(design, net, loads, outputs, port_nets)
            enabled = {(owner, pin) for owner, pin, inverted in sinks_of(ports["scan_en"]) if not inverted}
            chain_rule = (chain_of, enabled, sinks_of)
        spare_worst = round(check_spares(design, settings, outline, sizes, spares, keepouts, expect, used,
                                         chain_rule), 1)
    else:
        expect(not spares, f"{len(spares)} spare cells in a design without spare groups")

    # Routing and supply layers between M1 and M7
    top = layer_rank(settings["max_routing_layer"])
    expect(top is not None and top <= 7, f"routing reaches {settings['max_routing_layer']}")
    expect(layer_rank(settings["min_routing_layer"]) >= 1, "routing starts below M1")
    expect(layer_rank(settings["top_supply_layer"]) <= 7, f"supply straps reach {settings['top_supply_layer']}")
    high = sorted(layer for layer in design["layers"] if (layer_rank(layer) or 99) > 7)
    expect(not high, f"the layout uses layers above M7: {high}")

    report = {"core_um": [round(core_width, 3), round(core_height, 3)], "starting_utilization": round(synthesized, 4),
              "placed_utilization": round(placed, 4), "chains": [row[1] for row in sorted(chain_rows)]}
    report.update(abutted)
    if used:
        report["used_spares"] = used
        if joined:
            report["used_spare_flops_on_chains"] = joined
    if spare_worst is not None:
        report["spare_cells"] = len(spares)
        if chained:
            report["spare_flops_on_chains"] = len(spare_flops & seen)
        report["farthest_site_from_spares_um"] = spare_worst
    return result.misses, report


SPARE_INPUTS = {"SDFHx": {"CLK", "D", "SI", "SE"}, "TIELOx": set(), "NAND2x": {"A", "B"}, "NOR2x": {"A", "B"},
                "AOI21x": {"A1", "A2", "B"}, "OAI21x": {"A1", "A2", "B"}, "AOI22x": {"A1", "A2", "B1", "B2"},
                "OAI22x": {"A1", "A2", "B1", "B2"}, "INVx": {"A"}, "BUFx": {"A"}}


def is_spare(name):
    return name.lstrip("\\").startswith("spare_")


def check_spares(design, settings, outline, sizes, spares, keepouts, expect, used, chain_rule=None):
    """Spare groups: their cells and count, RVT, inputs on their own ties, flops on ungated clock
    leaves, and every logic site within reach of a group. Under a chain rule every spare flop is on
    a chain instead, with only its data input tied."""
    components = design["components"]
    planned = dict(zip(settings["spare_group"].split()[0::2], map(int, settings["spare_group"].split()[1::2])))
    groups = defaultdict(list)
    for name in spares:
        match = re.match(r"\\?(spare_g\d+)_", name)
        expect(match is not None, f"spare cell {name} belongs to no group")
        if match:
            groups[match.group(1)].append(name)
    expect(len(spares) == outline.get("spare_cells", -1),
           f"{len(spares)} spare cells, the floorplan placed {outline.get('spare_cells')}")
    expect(len(groups) == len(outline.get("spare_groups", [])),
           f"{len(groups)} spare groups, the floorplan placed {len(outline.get('spare_groups', []))}")
    for group, names in sorted(groups.items()):
        counts = defaultdict(int)
        for name in names:
            counts[components[name]["master"]] += 1
        for master, count in planned.items():
            expect(counts.get(master, 0) == count, f"{group} holds {counts.get(master, 0)} {master}, not {count}")
    for name in spares:
        master = components[name]["master"]
        expect(master.endswith("_ASAP7_75t_R"), f"spare cell {name} is {master}, not RVT")
        expect(components[name]["place"] is not None, f"spare cell {name} is not placed")

    # Connections: every input of a spare on a net that only a spare tie drives and only spares
    # load; outputs open; flop clocks on clock leaves without a gate
    pins_of = defaultdict(dict)
    nets_of = {}
    for net, terminals in design["nets"].items():
        for owner, pin in terminals:
            if owner != "PIN":
                pins_of[owner][pin] = net
        nets_of[net] = terminals
    driver_pins = ("Y", "QN", "Q", "L", "H", "GCLK")
    drivers = {}
    for net, terminals in nets_of.items():
        for owner, pin in terminals:
            if owner != "PIN" and pin in driver_pins:
                drivers[net] = owner
    for name in sorted(set(used) - spares):
        expect(False, f"used spare {name} is not a spare cell of the design")
    if chain_rule:
        chain_of, enabled, sinks_of = chain_rule
    for name in spares:
        master = components[name]["master"]
        if name in used:
            continue
        chain_flop = chain_rule is not None and master.startswith("SDF")
        if chain_flop:
            expect(name in chain_of, f"spare flop {name} is on no chain")
        for pin, net in pins_of.get(name, {}).items():
            if pin in ("VDD", "VSS"):
                continue
            if chain_flop and pin == "SI":
                # The chain walk reached it from scan_in or the previous flop's QN
                continue
            if chain_flop and pin == "SE":
                expect((name, pin) in enabled, f"spare flop {name} does not take scan_en on SE")
                continue
            if chain_flop and pin == "QN":
                sinks = sinks_of(net)
                link = len(sinks) == 1 and (sinks[0][1] == "SI" and sinks[0][0] in chain_of
                                            or sinks[0][0] == "PIN" and sinks[0][1].startswith("scan_out"))
                expect(link, f"spare flop {name} drives {len(sinks)} loads {[sink[:2] for sink in sinks[:3]]}, "
                       f"not exactly the next link of its chain")
                continue
            if pin in driver_pins:
                others = [owner for owner, _ in nets_of[net] if owner != name]
                if not master.startswith("TIE"):
                    expect(not others, f"spare output {name}/{pin} drives {others[:3]}")
                else:
                    expect(all(owner in spares for owner in others), f"spare tie {name} drives logic")
            elif pin == "CLK":
                # Before the tree the leaves are the clock port's own net
                driver = drivers.get(net)
                driver_master = components.get(driver, {}).get("master", "")
                on_port = ("PIN", "clk") in nets_of[net]
                expect(on_port or re.match(r"BUF", driver_master) is not None,
                       f"spare flop {name} is clocked by {driver} ({driver_master}), not by a clock leaf buffer")
            else:
                driver = drivers.get(net)
                expect(driver in spares and components[driver]["master"].startswith("TIE"),
                       f"spare input {name}/{pin} is not tied by a spare tie cell")
        kind = re.match(r"[A-Z]+[0-9]*x", master).group(0) if re.match(r"[A-Z]+[0-9]*x", master) else master
        expect(kind in SPARE_INPUTS, f"spare cell {name} is a {master}, which no group holds")
        open_inputs = SPARE_INPUTS.get(kind, set()) - set(pins_of.get(name, {}))
        expect(not open_inputs, f"spare cell {name} has open inputs {sorted(open_inputs)}")

    # Spread: sites of the logic rows, one a micron, against the groups' centres
    centres = []
    for names in groups.values():
        points = [components[name]["place"] for name in names if components[name]["place"]]
        if points:
            centres.append((statistics.fmean(x for x, _ in points), statistics.fmean(y for _, y in points)))
    reach = float(settings["spare_reach"])
    worst, worst_site = 0.0, None
    for x0, y, count, step in design["rows"]:
        x = x0
        while x <= x0 + count * step:
            inside = any(left - halo[0] <= x <= right + halo[2] and bottom - halo[1] <= y <= top + halo[3]
                         for (left, bottom, right, top), halo in keepouts)
            if not inside and centres:
                distance = min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres)
                if distance > worst:
                    worst, worst_site = distance, (x, y)
            x += 1.0
    expect(centres and worst <= reach, f"logic site at {worst_site} lies {worst:.1f} um from the nearest spare "
           f"group, over the reach of {reach:g} um")
    return worst


def run(args, text):
    settings = read_settings(args.settings)
    lefs = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()
    sizes = read_lef_sizes(lefs[1:])
    try:
        outline = json.load(open(args.outline))
    except (OSError, ValueError) as error:
        raise Unreadable(f"{args.outline}: {error}")
    design = read_def(text)
    if copy_macros(settings) == 4:
        design["macro_pins"] = read_lef_pins(settings["macro_lefs"].split(),
                                             {settings["history_master"], settings["tap_store_master"]})
        design["special_wires"] = read_special_wires(text, known_vias(settings, text))
    return check(design, settings, outline, sizes, args.extra_flops, read_used(args.used_spares))


def read_used(path):
    """Spares that an ECO took for logic, each with its reason: they may drive logic and be on a chain."""
    used = {}
    if path is None:
        return used
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        name, _, reason = line.partition(" ")
        if not reason.strip():
            raise Unreadable(f"{path}: used spare {name} has no reason")
        used[name] = reason.strip()
    if not used:
        raise Unreadable(f"{path}: no used spare is listed")
    return used


def spare_self_test(args, text):
    """Copies with the first spare group moved onto the second and with one spare input untied must fail."""
    place = r"(- (spare_g0[01])_\S+ \S+ \+ (?:FIXED|PLACED) \( )(-?\d+ -?\d+)( \))"
    target = next((found.group(3) for found in re.finditer(place, text) if found.group(2) == "spare_g01"), None)
    if target is None:
        raise Unreadable("no spare group spare_g01 to move onto")
    moved = re.sub(place, lambda found: found.group(1) + (target if found.group(2) == "spare_g00" else found.group(3))
                   + found.group(4), text)
    untied, count = re.subn(r"\( spare_g00_nand2x1_0 A \)", "", text, count=1)
    if count != 1:
        raise Unreadable("no tie connection of spare_g00_nand2x1_0/A to take away")
    results = []
    for label, copy, word in (("moved spare group", moved, "nearest spare group"),
                              ("untied spare input", untied, "open inputs")):
        bad, _ = run(args, copy)
        print(f"{label}: {len(bad)} misses")
        for miss in bad:
            print(f"  {miss}")
        results.append(any(word in miss for miss in bad))
    return all(results)


def abutment_self_test(args, text, base):
    """Copies of an abutted design with two macros overlapping, a macro's pins turned to its
    neighbour, the VDD straps across one abutment taken away and the tap store on the north edge
    must each fail on that fault with a miss that the design itself does not have."""
    settings = read_settings(args.settings)
    sizes = read_lef_sizes(settings["cell_lefs"].split() + settings["macro_lefs"].split())
    design = read_def(text)
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    components = design["components"]
    copies = history_copies(sorted(name for name, component in components.items()
                                   if component["master"] == settings["history_master"]))
    macros = {}
    for name in copies[min(copies)] if copies else []:
        match = re.search(r"bank\[(\d+)\]\.half\[(\d+)\]", name.replace("\\", ""))
        if match:
            macros[(int(match.group(1)), int(match.group(2)))] = name
    stores = [name for name, component in components.items() if component["master"] == settings["tap_store_master"]]
    if len(macros) != 4 or len(stores) != 1:
        raise Unreadable("no complete first history copy and tap store to take apart")

    def with_placement(copy, name, x=None, y=None, orient=None):
        line = re.compile(rf"^(\s*-\s+{re.escape(name)}\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)\s+(-?\d+)"
                          rf"(\s*\)\s+)(\S+)", re.M)
        found = line.search(copy)
        if not found:
            raise Unreadable(f"no placement of {name} to move")
        new_x = found.group(2) if x is None else str(x)
        new_y = found.group(3) if y is None else str(y)
        return (copy[:found.start(2)] + f"{new_x} {new_y}" + found.group(4) + (orient or found.group(5))
                + copy[found.end(5):])

    # Half 1's even macro 0.1 um into half 0's odd one
    even_high = macros[(0, 1)]
    x, _ = components[even_high]["place"]
    overlapping = with_placement(text, even_high, x=round((x - 0.1) * scale))

    # Half 0's odd macro mirrored, so that its pins face half 1's even macro
    odd_low = macros[(1, 0)]
    turned = with_placement(text, odd_low, orient={"N": "FN", "FN": "N"}.get(components[odd_low]["orient"], "FN"))

    # VDD straps across the abutment of the two pairs taken away
    edge = components[even_high]["place"][0]
    _, low = components[odd_low]["place"]
    high = low + sizes[components[odd_low]["master"]][1]
    wires = read_special_wires(text, known_vias(settings, text))
    crossing = {id(wire) for wire in wires if wire["net"] == "VDD" and wire["layer"] == STRAP_ACROSS_LAYER
                and any(y1 == y2 and low <= y1 <= high and min(x1, x2) < edge < max(x1, x2)
                        for (x1, y1), (x2, y2) in zip(wire["points"], wire["points"][1:]))}
    if not crossing:
        raise Unreadable("no VDD strap across the first abutment to take away")
    unstrapped, cut = text, 0
    chains = defaultdict(list)
    for wire in wires:
        chains[(wire["net"], wire["chain"])].append(wire)
    for chain in sorted(chains.values(), key=lambda chain: -chain[0]["start"]):
        if not any(id(wire) in crossing for wire in chain):
            continue
        kept = [wire for wire in chain if id(wire) not in crossing]
        statements = [("+ " + wire["keyword"] if index == 0 else "NEW") + " " + text[wire["body"]:wire["end"]].rstrip()
                      for index, wire in enumerate(kept)]
        rebuilt = "\n      ".join(statements) + ("\n      " if statements else "")
        unstrapped = unstrapped[:chain[0]["start"]] + rebuilt + unstrapped[chain[-1]["end"]:]
        cut += len(chain) - len(kept)

    # Tap store lifted to the north edge
    store = stores[0]
    north = max(components[name]["place"][1] + sizes[components[name]["master"]][1] for name in macros.values())
    lifted = with_placement(text, store, y=round((north - sizes[components[store]["master"]][1]) * scale))

    results = []
    for label, copy, words in (("overlapping macros", overlapping, ("overlap",)),
                               ("pins towards a neighbour", turned, ("has its pins on", "not its pair's channel")),
                               (f"VDD {STRAP_ACROSS_LAYER} straps across one abutment taken away ({cut} wires)",
                                unstrapped, (f"no VDD {STRAP_ACROSS_LAYER} strap runs across",)),
                               ("tap store on the north edge", lifted, ("tap store is not on the south edge",))):
        bad, _ = run(args, copy)
        hits = [miss for miss in bad if all(word in miss for word in words) and miss not in base]
        print(f"{label}: {len(bad)} misses, {'caught' if hits else 'NOT CAUGHT'}")
        for miss in bad:
            print(f"  {miss}")
        results.append(bool(hits))
    return all(results)


def connections(text, net):
    """Span of a net's connection list in the DEF text: after its name, up to its first '+' or ';'."""
    nets = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    found = nets and re.compile(rf"^\s*-\s+{re.escape(net)}(?=\s)([^+;]*)", re.M).search(text, nets.end())
    if not found:
        raise Unreadable(f"no net {net} to rewrite")
    return found.start(1), found.end(1)


def unchain(text, design, name):
    """The DEF text with one spare flop cut out of its chain, the chain joined round it and its scan
    input tied like its data input."""
    pins = {}
    for net, terminals in design["nets"].items():
        for owner, pin in terminals:
            if owner == name:
                pins[pin] = net
    if not {"SI", "QN", "D"} <= set(pins):
        raise Unreadable(f"spare flop {name} lacks SI, QN or D")
    link = lambda pin: re.compile(rf"\(\s*{re.escape(name)}\s+{pin}\s*\)")

    start, end = connections(text, pins["QN"])
    following = link("QN").sub("", text[start:end]).strip()
    text = text[:start] + f" ( {name} QN ) " + text[end:]

    start, end = connections(text, pins["SI"])
    text = text[:start] + link("SI").sub(following, text[start:end]) + text[end:]

    start, end = connections(text, pins["D"])
    return text[:start] + text[start:end].rstrip() + f" ( {name} SI ) " + text[end:]


def chain_self_test(args, text):
    """A copy with a spare flop taken off its chain must fail on that flop and on nothing that a
    broken rewrite would cause."""
    design = read_def(text)
    flops = sorted(name for name, component in design["components"].items()
                   if is_spare(name) and component["master"].startswith("SDF"))
    if not flops:
        raise Unreadable("no spare flop to take off its chain")
    scan_inputs = {owner: net for net, terminals in design["nets"].items() for owner, pin in terminals if pin == "SI"}
    drivers = {net: owner for net, terminals in design["nets"].items() for owner, pin in terminals if pin == "QN"}

    # A spare behind an ordinary flop shows the chain joined round it
    inner = []
    for name in flops:
        driver = drivers.get(scan_inputs.get(name))
        if driver is not None and not is_spare(driver):
            inner.append(name)
    name = (inner or flops)[0]
    bad, _ = run(args, unchain(text, design, name))
    print(f"spare flop {name} off its chain: {len(bad)} misses")
    for miss in bad:
        print(f"  {miss}")
    return f"spare flop {name} is on no chain" in bad and not any("forks or breaks" in miss for miss in bad)


def used_self_test(args, text):
    """Without its list of used spares, the design must fail on every one of them."""
    used = read_used(args.used_spares)
    bare = argparse.Namespace(**dict(vars(args), used_spares=None))
    bad, _ = run(bare, text)
    print(f"without the used spares: {len(bad)} misses")
    for miss in bad:
        print(f"  {miss}")
    named = {name for name in used if any(name in miss for miss in bad)}
    for name in sorted(set(used) - named):
        print(f"  no miss names used spare {name}")
    return named == set(used)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--extra-flops", type=int, default=0,
                        help="flops that an ECO added to the chains of their bands, by which the lengths may differ more")
    parser.add_argument("--used-spares", help="file of spares that an ECO took for logic, one with its reason a line")
    parser.add_argument("--self-test", action="store_true",
                        help="the placed design must pass, and copies with a history bank turned by 90 degrees, a spare "
                        "group moved or untied, or a chained spare flop taken off its chain fail, and with abutted "
                        "copies, two macros overlapping, a macro's pins towards its neighbour, the VDD straps across "
                        "one abutment taken away or the tap store on the north edge")
    args = parser.parse_args()
    try:
        text = open(args.def_file).read()
        misses, report = run(args, text)
        if args.self_test:
            master = re.escape(read_settings(args.settings)["history_master"])
            turned, count = re.subn(rf"({master} \+ FIXED \( -?\d+ -?\d+ \) )FN", r"\1W", text, count=1)
            if count != 1:
                raise Unreadable("no mirrored history bank to turn")
            bad, _ = run(args, turned)
            print(f"placed design: {len(misses)} misses; turned bank: {len(bad)} misses")
            for miss in bad:
                print(f"  {miss}")
            caught = not misses and any("turned" in miss for miss in bad)
            settings = read_settings(args.settings)
            if copy_macros(settings) == 4:
                caught = abutment_self_test(args, text, misses) and caught
            if "spare_group" in settings:
                caught = spare_self_test(args, text) and caught
            if spares_on_chains(settings):
                caught = chain_self_test(args, text) and caught
            if args.used_spares:
                caught = used_self_test(args, text) and caught
            sys.exit(0 if caught else 1)
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"check_floorplan: can't read the design: {error}")
        sys.exit(2)
    print(json.dumps(report))
    for miss in misses:
        print(f"MISS {miss}")
    print(f"floorplan check: {'PASS' if not misses else f'FAIL ({len(misses)} misses)'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
