#!/usr/bin/env python3
# ==============================================================================
# congestion_map.py           Map of global-route usage per gcell
# ==============================================================================
"""Draws the global route's usage against capacity per gcell as a PNG.

The input is the dump of scripts/congestion_dump.tcl. For every routing layer
and gcell it holds the capacity (all tracks of the layer), the usage that the
router saved with its route (wires and blocked tracks) and the usage of an
empty route on the same database (blocked tracks alone). The map shows the
wires against the tracks left to them:

    usage = (saved usage - blocked) / (capacity - blocked)

which is the measure of the router's own congestion table, demand against
derated resources, so 100% is the last track before overflow. A gcell whose
tracks are all blocked (M2 to M4 over the macros) has no usage to show.
"""

import argparse
import sys

import numpy

from picture import Canvas, text_height, text_width

KINDS = ("capacity", "usage", "blocked")
BACKGROUND = (20, 20, 28)
NO_TRACKS = (72, 72, 80)
OVER = (255, 60, 255)
INK = (232, 232, 232)
MACRO_EDGE = (200, 200, 200)
PIN_FACE = (0, 255, 255)
STOPS = ((0.00, (14, 18, 64)), (0.25, (32, 84, 196)), (0.50, (28, 168, 150)), (0.70, (150, 210, 60)),
         (0.85, (250, 200, 30)), (1.00, (228, 36, 28)))
MARGIN = 16
PANEL_GAP = 14


class DumpError(Exception):
    pass


# ------------------------------------------------------------------------------
# Dump
# ------------------------------------------------------------------------------
class Grid:
    def __init__(self, path):
        self.dbu = None
        self.die = None
        self.xs = self.ys = None
        self.layers = {}          # layer: direction
        self.macros = []          # (name, master, orientation, box, pin box) um
        self.values = {}          # (kind, layer): array [y, x]
        self._read(path)

    def _read(self, path):
        rows = {}
        complete = False
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words:
                continue
            if complete:
                raise DumpError(f"line {number}: text after the end")
            key = words[0]
            try:
                if key == "dbu":
                    self.dbu = int(words[1])
                elif key == "die":
                    self.die = [int(value) / self.dbu for value in words[1:5]]
                elif key == "gcell_x":
                    self.xs = numpy.array([int(value) for value in words[1:]]) / self.dbu
                elif key == "gcell_y":
                    self.ys = numpy.array([int(value) for value in words[1:]]) / self.dbu
                elif key == "layer":
                    self.layers[words[1]] = words[2]
                elif key == "macro":
                    self._read_macro(words)
                elif key in KINDS:
                    if words[1] not in self.layers:
                        raise DumpError(f"line {number}: {key} of an undeclared layer {words[1]}")
                    values = [int(value) for value in words[3:]]
                    if len(values) != len(self.xs):
                        raise DumpError(f"line {number}: {len(values)} gcells, the grid has {len(self.xs)}")
                    rows.setdefault((key, words[1]), {})[int(words[2])] = values
                elif key == "end":
                    complete = True
                else:
                    raise DumpError(f"line {number}: unparsed '{line.strip()[:60]}'")
            except (IndexError, ValueError, TypeError) as error:
                raise DumpError(f"line {number}: unparsed '{line.strip()[:60]}' ({error})")
        if not complete:
            raise DumpError("the dump ends before its end line")
        if self.die is None or self.xs is None or self.ys is None:
            raise DumpError("the dump has no die or no gcell grid")
        if not self.layers:
            raise DumpError("the dump lists no layers")
        for kind in KINDS:
            for layer in self.layers:
                found = rows.get((kind, layer), {})
                if sorted(found) != list(range(len(self.ys))):
                    raise DumpError(f"{kind} of {layer}: {len(found)} of {len(self.ys)} gcell rows")
                self.values[kind, layer] = numpy.array([found[row] for row in range(len(self.ys))])

    def _read_macro(self, words):
        name = words[1].replace("\\", "")
        box = [int(value) / self.dbu for value in words[4:8]]
        pins = [int(value) / self.dbu for value in words[9:13]] if words[8:9] == ["pins"] else None
        self.macros.append((name, words[2], words[3], box, pins))

    def usage(self, layers):
        """Wires over free tracks of the given layers, and the gcells where no track is free."""
        wires = sum(numpy.maximum(self.wires(layer), 0) for layer in layers)
        room = sum(self.values["capacity", layer] - self.values["blocked", layer] for layer in layers)
        with numpy.errstate(divide="ignore", invalid="ignore"):
            ratio = numpy.where(room > 0, wires / numpy.maximum(room, 1), numpy.where(wires > 0, numpy.inf, 0.0))
        return ratio, (room <= 0) & (wires <= 0)

    def wires(self, layer):
        return self.values["usage", layer] - self.values["blocked", layer]


def pin_face(macro):
    """Side of the macro that its pins lie on, as the dump placed them."""
    _, _, _, (x0, y0, x1, y1), pins = macro
    if pins is None:
        return None
    gaps = {"west": pins[0] - x0, "east": x1 - pins[2], "south": pins[1] - y0, "north": y1 - pins[3]}
    return min(gaps, key=gaps.get)


# ------------------------------------------------------------------------------
# Colours
# ------------------------------------------------------------------------------
def colour_of(value):
    if value > 1.0:
        return OVER
    for (low, start), (high, end) in zip(STOPS, STOPS[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(round(a + (b - a) * share)) for a, b in zip(start, end))
    return STOPS[-1][1]


def colours(ratio, closed):
    steps = numpy.clip(numpy.round(ratio * 100), 0, 101).astype(int)
    table = numpy.array([colour_of(step / 100) for step in range(101)] + [OVER], dtype=numpy.uint8)
    image = table[steps]
    image[closed] = NO_TRACKS
    return image


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------
class Panel:
    def __init__(self, canvas, grid, left, top, scale):
        self.canvas = canvas
        self.grid = grid
        self.left = left
        self.top = top
        self.scale = scale
        self.width = int(round((grid.die[2] - grid.die[0]) * scale))
        self.height = int(round((grid.die[3] - grid.die[1]) * scale))

    def x(self, um):
        return self.left + (um - self.grid.die[0]) * self.scale

    def y(self, um):
        return self.top + (self.grid.die[3] - um) * self.scale

    def draw(self, ratio, closed, title, face_macro):
        canvas, grid = self.canvas, self.grid
        canvas.text(self.left, self.top - text_height(2) - 6, title, INK, scale=2)

        # gcells under each pixel centre
        centres_x = grid.die[0] + (numpy.arange(self.width) + 0.5) / self.scale
        centres_y = grid.die[3] - (numpy.arange(self.height) + 0.5) / self.scale
        columns = numpy.clip(numpy.searchsorted(grid.xs, centres_x, side="right") - 1, 0, len(grid.xs) - 1)
        rows = numpy.clip(numpy.searchsorted(grid.ys, centres_y, side="right") - 1, 0, len(grid.ys) - 1)
        canvas.paste(self.left, self.top, colours(ratio, closed)[rows[:, None], columns[None, :]])

        # die and macros
        canvas.frame(self.left - 1, self.top - 1, self.left + self.width + 1, self.top + self.height + 1, INK)
        for name, _, _, (x0, y0, x1, y1), _ in grid.macros:
            canvas.frame(self.x(x0), self.y(y1), self.x(x1), self.y(y0), MACRO_EDGE)
            label = name.split("/")[0]
            left = int(self.x((x0 + x1) / 2) - text_width(label) / 2)
            canvas.text(left, int(self.y(y0)) - text_height() - 4, label, INK, background=BACKGROUND)

        # the pin face, marked along the macro edge and named below the die
        if face_macro is not None:
            name, _, _, (x0, y0, x1, y1), _ = face_macro
            side = pin_face(face_macro)
            edge = {"west": (x0, y0, x0, y1), "east": (x1, y0, x1, y1),
                    "south": (x0, y0, x1, y0), "north": (x0, y1, x1, y1)}[side]
            canvas.line(self.x(edge[0]), self.y(edge[1]), self.x(edge[2]), self.y(edge[3]), PIN_FACE, width=3)
            label = f"{name.split('/')[0]} pin face ({side})"
            anchor_x = self.x((edge[0] + edge[2]) / 2)
            label_y = self.top + self.height + 8
            canvas.line(anchor_x, self.y(min(edge[1], edge[3])), anchor_x, label_y, PIN_FACE)
            canvas.text(int(anchor_x) + 4, label_y, label, PIN_FACE, scale=2)


def scale_bar(canvas, left, top, width):
    height = 18
    for offset in range(width):
        canvas.fill(left + offset, top, left + offset + 1, top + height, colour_of(offset / (width - 1)))
    canvas.frame(left - 1, top - 1, left + width + 1, top + height + 1, INK)
    for percent in (0, 25, 50, 75, 100):
        x = left + (width - 1) * percent / 100
        canvas.fill(x, top + height, x + 1, top + height + 5, INK)
        label = f"{percent}%"
        canvas.text(int(x - text_width(label, 2) / 2), top + height + 8, label, INK, scale=2)
    x = left + width + 30
    canvas.fill(x, top, x + 40, top + height, OVER)
    canvas.text(x + 48, top + 2, "over 100%", INK, scale=2)
    x += 48 + text_width("over 100%", 2) + 30
    canvas.fill(x, top, x + 40, top + height, NO_TRACKS)
    canvas.text(x + 48, top + 2, "every track blocked", INK, scale=2)


def peak(grid, ratio):
    finite = numpy.where(numpy.isfinite(ratio), ratio, 0.0)
    row, column = numpy.unravel_index(int(finite.argmax()), finite.shape)
    return float(finite[row, column]), grid.xs[column], grid.ys[row], int(numpy.count_nonzero(ratio > 1.0))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dump", required=True, help="output of scripts/congestion_dump.tcl")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--layer", default="M6", help="layer of the upper panel")
    parser.add_argument("--pin-face", default="u_ref_l1_even", help="macro whose pin face is marked")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    args = parser.parse_args()

    try:
        grid = Grid(args.dump)
    except (DumpError, OSError) as error:
        print(f"congestion map: cannot read {args.dump}: {error}")
        return 1
    if args.layer not in grid.layers:
        print(f"congestion map: the dump has no layer {args.layer}, only {', '.join(grid.layers)}")
        return 1
    face_macro = [macro for macro in grid.macros if macro[0].split("/")[0] == args.pin_face]
    if len(face_macro) != 1 or pin_face(face_macro[0]) is None:
        print(f"congestion map: no macro {args.pin_face} with pins in the dump")
        return 1

    # A blocked count above the saved usage means that the empty route blocked
    # a track more than the saved one, mostly where later repairs added pins.
    # Those gcells count as holding no wire.
    for layer in grid.layers:
        wires = grid.wires(layer)
        room = grid.values["capacity", layer] - grid.values["blocked", layer]
        short = int(numpy.count_nonzero(wires < 0))
        print(f"{layer} {grid.layers[layer].lower():10s} wires {int(numpy.maximum(wires, 0).sum()):8d} "
              f"of {int(room.sum()):8d} free tracks"
              + (f", {short} gcells with more blocked than saved usage, taken as 0" if short else ""))

    # two panels, one above the other, and the scale bar
    scale = (args.width - 2 * MARGIN) / (grid.die[2] - grid.die[0])
    panel_height = int(round((grid.die[3] - grid.die[1]) * scale))
    title_room = text_height(2) + 12
    label_room = text_height(2) + 14
    height = MARGIN + 2 * (title_room + panel_height + label_room) + PANEL_GAP + 84
    canvas = Canvas(args.width, height, BACKGROUND)

    horizontal = [layer for layer, direction in grid.layers.items() if direction == "HORIZONTAL"]
    vertical = [layer for layer, direction in grid.layers.items() if direction == "VERTICAL"]
    single, single_closed = grid.usage([args.layer])
    across_h, closed_h = grid.usage(horizontal)
    across_v, closed_v = grid.usage(vertical)
    across = numpy.maximum(numpy.where(closed_h, 0.0, across_h), numpy.where(closed_v, 0.0, across_v))
    layers = sorted(grid.layers, key=lambda name: int(name[1:]) if name[1:].isdigit() else 0)

    top = MARGIN + title_room
    upper = Panel(canvas, grid, MARGIN, top, scale)
    upper.draw(single, single_closed, f"Global route usage of {args.layer} per gcell, "
               f"wires against the tracks free to the router", face_macro[0])
    top += panel_height + label_room + PANEL_GAP + title_room
    lower = Panel(canvas, grid, MARGIN, top, scale)
    lower.draw(across, closed_h & closed_v, f"Global route usage of {layers[0]} to {layers[-1]}, "
               f"the larger of horizontal and vertical", face_macro[0])
    bar_top = top + panel_height + label_room + 8
    scale_bar(canvas, MARGIN, bar_top, 520)
    gcell = grid.xs[1] - grid.xs[0] if len(grid.xs) > 1 else grid.die[2] - grid.die[0]
    canvas.text(MARGIN, bar_top + 52, f"Wires of the saved global route against the tracks left after the layer "
                f"adjustment, the power grid and the obstructions, per gcell of {gcell:.2f} um.", INK)
    canvas.write_png(args.out)

    for name, ratio in ((args.layer, single), (f"{layers[0]} to {layers[-1]}", across)):
        value, x, y, over = peak(grid, ratio)
        print(f"congestion map: {name} peak {value * 100:.0f}% at gcell ({x:.2f}, {y:.2f}) um, "
              f"{over} gcells over 100%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
