#!/usr/bin/env python3
# ===========================================================================
# congestion_map.py : picture of global-route overflow over the floorplan
# ===========================================================================
"""Draws the die, the macros and each overflowing gcell edge as a PNG."""

import argparse
import re
import struct
import zlib

BACKGROUND = (24, 24, 32)
DIE = (90, 90, 100)
MACRO = (70, 110, 70)
LEVELS = ((1, (240, 200, 40)), (3, (240, 120, 30)), (6, (230, 30, 30)))


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    return units, die, text


def macro_boxes(text, units, sizes):
    boxes = []
    for master, x, y, orient in re.findall(r"- \S+ (fakeram_\w+) \+ FIXED \( (\d+) (\d+) \) (\w+) ;", text):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return boxes


def read_congestion(path):
    cells = []
    text = open(path).read()
    for comment, box in re.findall(r"comment: (.*?)\n\s*bbox = (.*?) on", text):
        overflow = int(re.search(r"congestion:(\d+)", comment).group(1))
        numbers = [float(v) for v in re.findall(r"-?\d+\.\d+", box)]
        cells.append((overflow, numbers))
    if not cells and "violation type" in text:
        raise SystemExit(f"{path}: unparsed congestion report")
    return cells


def colour(overflow):
    chosen = LEVELS[0][1]
    for level, value in LEVELS:
        if overflow >= level:
            chosen = value
    return chosen


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(v for pixel in pixels[y] for v in pixel) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    args = parser.parse_args()

    units, die, text = read_def(args.def_file)
    sizes = {"fakeram_256x128": (16.72, 84.0), "fakeram_256x64": (16.72, 42.0)}
    width = int(die[2] * args.scale) + 1
    height = int(die[3] * args.scale) + 1
    pixels = [[DIE for _ in range(width)] for _ in range(height)]

    def fill(box, value, grow=0):
        x0, y0, x1, y1 = (int(v * args.scale) for v in box)
        for y in range(max(0, y0 - grow), min(height, y1 + 1 + grow)):
            for x in range(max(0, x0 - grow), min(width, x1 + 1 + grow)):
                pixels[height - 1 - y][x] = value

    for box in macro_boxes(text, units, sizes):
        fill(box, MACRO)
    cells = read_congestion(args.report)
    for overflow, box in sorted(cells):
        fill(box, colour(overflow), grow=1)
    write_png(args.out, pixels, width, height)
    print(f"congestion map: {len(cells)} overflowing gcell edges, worst {max((c[0] for c in cells), default=0)}")


if __name__ == "__main__":
    main()
