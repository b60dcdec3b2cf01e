#!/usr/bin/env python3
"""Congestion map of a global route as a PNG, from the gcell table of flow/congestion.tcl."""

import argparse
import csv
import struct
import sys
import zlib

# Colour ramp from 0% to 100% and above
RAMP = [
    (0.0, (0, 0, 96)),
    (0.3, (0, 96, 255)),
    (0.55, (0, 200, 160)),
    (0.75, (255, 230, 0)),
    (1.0, (230, 0, 0)),
]
OUTLINES = {"over macros": (255, 255, 255), "channels": (160, 160, 160), "band": (160, 160, 160),
            "centre": (160, 160, 160)}
LEGEND_HEIGHT = 12


def colour(percent):
    share = min(max(percent / 100.0, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(round(a + weight * (b - a)) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def read_rows(path, columns):
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        missing = [name for name in columns if name not in (reader.fieldnames or [])]
        if missing:
            sys.exit(f"{path}: no column {', '.join(missing)}")
        rows = []
        for number, row in enumerate(reader, start=2):
            try:
                rows.append([float(row[name]) if name != "region" else row[name] for name in columns])
            except (TypeError, ValueError):
                sys.exit(f"{path}:{number}: unreadable row {row}")
    if not rows:
        sys.exit(f"{path}: no rows")
    return rows


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    lines = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(lines, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="congestion_map.csv")
    parser.add_argument("--boxes", help="congestion_boxes.csv, to outline the macros and regions")
    parser.add_argument("--value", choices=["usage_percent", "max_layer_percent"], default="max_layer_percent",
                        help="colour by the summed usage or by the fullest layer")
    parser.add_argument("--scale", type=float, default=5.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    gcells = read_rows(args.map, ["x0", "y0", "x1", "y1", args.value])
    die_width = max(gcell[2] for gcell in gcells)
    die_height = max(gcell[3] for gcell in gcells)
    width = round(die_width * args.scale)
    height = round(die_height * args.scale)
    pixels = bytearray(width * (height + LEGEND_HEIGHT) * 3)

    # Image rows run from the die top down
    def fill(x0, y0, x1, y1, rgb):
        for row in range(height - round(y1 * args.scale), height - round(y0 * args.scale)):
            start = (row * width + round(x0 * args.scale)) * 3
            end = (row * width + round(x1 * args.scale)) * 3
            pixels[start:end] = bytes(rgb) * ((end - start) // 3)

    for x0, y0, x1, y1, percent in gcells:
        fill(x0, y0, x1, y1, colour(percent))

    if args.boxes:
        line = 1.0 / args.scale
        for region, x0, y0, x1, y1 in read_rows(args.boxes, ["region", "x0", "y0", "x1", "y1"]):
            rgb = OUTLINES.get(region, (255, 255, 255))
            fill(x0, y0, x1, y0 + line, rgb)
            fill(x0, y1 - line, x1, y1, rgb)
            fill(x0, y0, x0 + line, y1, rgb)
            fill(x1 - line, y0, x1, y1, rgb)

    # Ramp under the map, 0% at the left and 100% at the right, with a tick every 10%
    for column in range(width):
        rgb = bytes(colour(100.0 * column / (width - 1)))
        if column % max(1, (width - 1) // 10) == 0:
            for row in range(height, height + 4):
                pixels[(row * width + column) * 3:(row * width + column + 1) * 3] = b"\xff\xff\xff"
        for row in range(height + 4, height + LEGEND_HEIGHT):
            pixels[(row * width + column) * 3:(row * width + column + 1) * 3] = rgb

    write_png(args.out, width, height + LEGEND_HEIGHT, pixels)
    print(f"{args.out}: {width} x {height + LEGEND_HEIGHT} pixels, {len(gcells)} gcells by {args.value}")


if __name__ == "__main__":
    main()
