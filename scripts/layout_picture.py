#!/usr/bin/env python3
# ==============================================================================
# layout_picture.py           Layout picture with wires, macros and legend
# ==============================================================================
"""Draws a routed DEF: standard cells, the SRAM macros by name and the signal
wires of each routing layer in a colour of its own, with a legend; or, with
--slvt, the cells by threshold voltage without wires."""

import argparse
import re
import sys

import numpy

from check_spares import DefError
from picture import Canvas, text_height, text_width
from spare_image import BACKGROUND, DIE, INK, MACRO, MACRO_EDGE, MARGIN, PHYSICAL, die_area
from spare_list import SpareError, Spares, macro_name

CELL = (78, 82, 94)
SLVT_CELL = (255, 80, 60)

# one colour a signal layer, drawn from the lowest layer up
LAYERS = {
    "M2": (70, 130, 255),
    "M3": (255, 90, 90),
    "M4": (90, 220, 90),
    "M5": (250, 200, 60),
    "M6": (200, 110, 255),
    "M7": (60, 220, 230),
}
WIRE_ALPHA = 0.55

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)|(\S+)")


# ------------------------------------------------------------------------------
# Signal wires of the DEF
# ------------------------------------------------------------------------------
def wires(path):
    """Straight segments (layer, x0, y0, x1, y1) in database units."""
    segments = []
    units = None
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["NETS"]:
                    inside = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            for marker in ("ROUTED", "NEW", "FIXED", "COVER"):
                if marker in words:
                    start = line.index(marker) + len(marker)
                    break
            else:
                continue
            rest = line[start:].split(None, 1)
            if len(rest) < 2 or rest[0] not in LAYERS:
                continue
            layer = rest[0]
            previous = None
            for x, y, word in POINT.findall(rest[1]):
                if word:
                    # a via or a patch ends the wire
                    break
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)) \
                    if previous else (int(x), int(y))
                if previous is not None and point != previous:
                    segments.append((layer, *previous, *point))
                previous = point
    if units is None:
        raise DefError(f"{path} has no UNITS")
    if not inside:
        raise DefError(f"{path} has no NETS section")
    return units, segments


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------
def draw_layout(spares, die, units, segments, scale, slvt=False):
    width = int(round((die[2] - die[0]) * scale))
    height = int(round((die[3] - die[1]) * scale))
    canvas = Canvas(width, height, DIE)

    def x_px(um):
        return (um - die[0]) * scale

    def y_px(um):
        return (die[3] - um) * scale

    for name, (master, x, y, orientation, _) in spares.layout.components.items():
        if x is None or master.startswith(PHYSICAL) or master.startswith("fakeram"):
            continue
        size_x, size_y = spares.library.sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        colour = SLVT_CELL if slvt and master.endswith("_ASAP7_75t_SL") else CELL
        canvas.fill(x_px(x), y_px(y + size_y), max(x_px(x + size_x), x_px(x) + 1),
                    max(y_px(y), y_px(y + size_y) + 1), colour)
    for name, _, box, _ in spares.macros:
        canvas.fill(x_px(box[0]), y_px(box[3]), x_px(box[2]), y_px(box[1]), MACRO)

    # each layer is drawn on a mask and laid over what is below it
    pixels = canvas.pixels.astype(numpy.float32)
    for layer, colour in LAYERS.items():
        mask = numpy.zeros((height, width), dtype=bool)
        for name, x0, y0, x1, y1 in segments:
            if name != layer:
                continue
            c0 = int(x_px(min(x0, x1) / units))
            c1 = int(x_px(max(x0, x1) / units)) + 1
            r0 = int(y_px(max(y0, y1) / units))
            r1 = int(y_px(min(y0, y1) / units)) + 1
            mask[max(r0, 0):min(r1, height), max(c0, 0):min(c1, width)] = True
        pixels[mask] = pixels[mask] * (1 - WIRE_ALPHA) + numpy.array(colour, dtype=numpy.float32) * WIRE_ALPHA
    canvas.pixels = pixels.astype(numpy.uint8)

    for name, _, box, _ in spares.macros:
        canvas.frame(x_px(box[0]), y_px(box[3]), x_px(box[2]), y_px(box[1]), MACRO_EDGE, width=2)
        label = macro_name(name)
        room = x_px(box[2]) - x_px(box[0]) - 6
        lines = [label]
        if text_width(label, 2) > room and "_" in label[2:]:
            # a narrow macro takes its name in two lines
            lines = label.rsplit("_", 1)
            lines[1] = "_" + lines[1]
        size = 2 if max(text_width(line, 2) for line in lines) <= room else 1
        middle_x = x_px((box[0] + box[2]) / 2)
        middle_y = y_px((box[1] + box[3]) / 2)
        for index, line in enumerate(lines):
            canvas.text(int(middle_x - text_width(line, size) / 2),
                        int(middle_y + (index - len(lines) / 2) * (text_height(size) + 4)), line, INK,
                        scale=size, background=MACRO)
    return canvas


def legend(canvas, left, top, counts, cells=None):
    if cells:
        entries = [("fill", CELL, f"LVT cell, {cells['LVT']:,}"), ("fill", SLVT_CELL, f"SLVT cell, {cells['SLVT']:,}"),
                   ("frame", MACRO_EDGE, "SRAM macro, by instance")]
    else:
        entries = [("fill", CELL, "standard cell"), ("frame", MACRO_EDGE, "SRAM macro, by instance")]
        entries += [("fill", colour, f"{layer} signal wires, {counts[layer] / 1000:.1f} mm")
                    for layer, colour in LAYERS.items()]
    column = 0
    y = top
    for index, (kind, colour, words) in enumerate(entries):
        x = left + column
        if kind == "fill":
            canvas.fill(x, y, x + 28, y + 16, colour)
        else:
            canvas.fill(x, y, x + 28, y + 16, MACRO)
            canvas.frame(x, y, x + 28, y + 16, colour, width=2)
        canvas.text(x + 40, y + 1, words, INK, scale=2)
        y += 26
        if index == 3:
            column += 520
            y = top
    return 4 * 26


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--title", required=True, help="title line, naming the run")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--slvt", action="store_true", help="mark the SLVT cells and draw no wires")
    args = parser.parse_args()

    try:
        spares = Spares(args.layout, args.platform)
        die = die_area(args.layout)
        units, segments = wires(args.layout)
    except (DefError, SpareError, OSError) as error:
        print(f"layout picture: FAIL {error}")
        return 1
    counts = {layer: 0.0 for layer in LAYERS}
    for layer, x0, y0, x1, y1 in segments:
        counts[layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
    if not segments or not all(counts.values()):
        print(f"layout picture: FAIL no wires on {[layer for layer, length in counts.items() if not length]}")
        return 1

    cells = None
    if args.slvt:
        cells = {"LVT": 0, "SLVT": 0}
        for master, _, _, _, _ in spares.layout.components.values():
            if not master.startswith(PHYSICAL) and master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL")):
                cells["SLVT" if master.endswith("_SL") else "LVT"] += 1
        segments = []

    scale = (args.width - 2 * MARGIN) / (die[2] - die[0])
    layout = draw_layout(spares, die, units, segments, scale, args.slvt)
    title_room = text_height(2) + 14
    height = MARGIN + title_room + layout.height + 24 + 4 * 26 + MARGIN
    canvas = Canvas(args.width, height, BACKGROUND)
    canvas.text(MARGIN, MARGIN, args.title, INK, scale=2)
    top = MARGIN + title_room
    canvas.paste(MARGIN, top, layout.pixels)
    canvas.frame(MARGIN - 1, top - 1, MARGIN + layout.width + 1, top + layout.height + 1, INK)
    label = f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um"
    canvas.text(args.width - MARGIN - text_width(label, 2), MARGIN, label, INK, scale=2)
    legend(canvas, MARGIN, top + layout.height + 24, counts, cells)
    canvas.write_png(args.out)
    print(f"layout picture: {len(segments)} wire segments drawn, {len(spares.macros)} macros, "
          f"{args.width} x {height} pixels, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
