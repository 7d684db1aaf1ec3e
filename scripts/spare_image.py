#!/usr/bin/env python3
# ==============================================================================
# spare_image.py              Placement picture with spares and revision cells
# ==============================================================================
"""Draws the placed cells of a DEF with the spare clusters and revision cells marked."""

import argparse
import sys

from check_spares import DefError, SPARE
from picture import Canvas, text_height, text_width
from spare_list import SpareError, Spares, macro_name

BACKGROUND = (20, 20, 28)
DIE = (42, 44, 54)
CELL = (96, 100, 112)
CELL_EDGE = (60, 62, 72)
MACRO = (36, 62, 50)
MACRO_EDGE = (130, 180, 150)
SPARE_CELL = (255, 150, 30)
USED_CELL = (110, 230, 80)
CENTRE = (255, 255, 255)
REACH = (120, 110, 80)
REVISION = (255, 70, 200)
INK = (232, 232, 232)
DARK_INK = (20, 20, 28)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
MARGIN = 16
REACH_UM = 15.0

TIE_LABELS = {"tielo": "lo", "tiehi": "hi"}


class View:
    """A window of the layout drawn at a given scale on a canvas of its own."""

    def __init__(self, spares, window, scale):
        self.spares = spares
        self.window = window
        self.scale = scale
        self.width = int(round((window[2] - window[0]) * scale))
        self.height = int(round((window[3] - window[1]) * scale))
        self.canvas = Canvas(self.width, self.height, DIE)

    def x(self, um):
        return (um - self.window[0]) * self.scale

    def y(self, um):
        return (self.window[3] - um) * self.scale

    def box(self, instance):
        library, layout = self.spares.library, self.spares.layout
        master, x, y, orientation, _ = layout.components[instance]
        width, height = library.sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    def inside(self, box):
        return box[2] > self.window[0] and box[0] < self.window[2] and box[3] > self.window[1] and \
            box[1] < self.window[3]

    def cell(self, box, colour, edge=None):
        """A cell at least a pixel wide, so that the smallest cells stay visible."""
        x0, x1 = self.x(box[0]), max(self.x(box[2]), self.x(box[0]) + 1)
        y0, y1 = self.y(box[3]), max(self.y(box[1]), self.y(box[3]) + 1)
        self.canvas.fill(x0, y0, x1, y1, colour)
        if edge is not None:
            self.canvas.frame(x0, y0, x1, y1, edge)

    def draw(self, detail=False):
        canvas, spares = self.canvas, self.spares
        used = {cluster.cells[label] for cluster in spares.clusters for label in cluster.used}
        revision = {cell.name: cell for cell in spares.revision}

        # logic cells, then macros
        for name, (master, x, _, _, _) in spares.layout.components.items():
            if x is None or master.startswith(PHYSICAL) or master.startswith("fakeram"):
                continue
            if SPARE.match(name) or name in revision:
                continue
            box = self.box(name)
            if self.inside(box):
                self.cell(box, CELL, CELL_EDGE if detail else None)
        for name, _, box, _ in spares.macros:
            if self.inside(box):
                self.cell(box, MACRO)
                canvas.frame(self.x(box[0]), self.y(box[3]), self.x(box[2]), self.y(box[1]), MACRO_EDGE)
                if not detail:
                    label = macro_name(name)
                    canvas.text(int(self.x((box[0] + box[2]) / 2) - text_width(label) / 2),
                                int(self.y((box[1] + box[3]) / 2)), label, INK)

        # spare clusters
        for cluster in spares.clusters:
            for label, instance in cluster.cells.items():
                box = self.box(instance)
                if not self.inside(box):
                    continue
                self.cell(box, USED_CELL if instance in used else SPARE_CELL, DARK_INK if detail else None)
                if detail:
                    kind = SPARE.match(instance).group(3)
                    kind = TIE_LABELS.get(kind, kind)
                    if text_width(kind) + 2 <= self.x(box[2]) - self.x(box[0]):
                        middle = self.x((box[0] + box[2]) / 2)
                        canvas.text(int(middle - text_width(kind) / 2),
                                    int(self.y((box[1] + box[3]) / 2) - text_height() / 2), kind, DARK_INK)
        if not detail:
            for cluster in spares.clusters:
                canvas.circle(self.x(cluster.centre[0]), self.y(cluster.centre[1]), REACH_UM * self.scale, REACH)
        for cluster in spares.clusters:
            x, y = cluster.centre
            if self.window[0] <= x <= self.window[2] and self.window[1] <= y <= self.window[3]:
                size, width = (8, 2) if detail else (3, 1)
                canvas.cross(self.x(x), self.y(y), size + 1, DARK_INK, width=width + 2)
                canvas.cross(self.x(x), self.y(y), size, CENTRE, width=width)

        # revision cells, the driving cell filled and its partner outlined
        for cell in spares.revision:
            box = self.box(cell.name)
            if not self.inside(box):
                continue
            if cell.drives:
                self.cell(box, REVISION, DARK_INK if detail else None)
            else:
                self.cell(box, DIE)
                canvas.frame(self.x(box[0]), self.y(box[3]), self.x(box[2]), self.y(box[1]), REVISION)
            if detail:
                letter = "H" if cell.level else "L"
                canvas.text(int(self.x((box[0] + box[2]) / 2) - text_width(letter) / 2),
                            int(self.y((box[1] + box[3]) / 2) - text_height() / 2), letter,
                            DARK_INK if cell.drives else REVISION)

    def paste(self, canvas, left, top):
        canvas.paste(left, top, self.canvas.pixels)
        canvas.frame(left - 1, top - 1, left + self.width + 1, top + self.height + 1, INK)


def revision_box(spares):
    xs, ys = [], []
    for cell in spares.revision:
        width, height = spares.library.sizes[cell.master]
        xs += [cell.x, cell.x + width]
        ys += [cell.y, cell.y + height]
    return min(xs), min(ys), max(xs), max(ys)


def legend(canvas, left, top, used):
    entries = [("cell", CELL, "standard cell"), ("frame", MACRO_EDGE, "SRAM macro"),
               ("cell", SPARE_CELL, "spare cell"), ("cross", CENTRE, "cluster centre"),
               ("ring", REACH, f"{REACH_UM:g} um from a cluster centre"),
               ("cell", REVISION, "revision cell driving its bit"),
               ("frame", REVISION, "revision cell, output open")]
    if used:
        entries.insert(3, ("cell", USED_CELL, "spare cell put to use"))
    y = top
    width = 0
    for kind, colour, words in entries:
        if kind == "cell":
            canvas.fill(left, y, left + 28, y + 16, colour)
        elif kind == "frame":
            canvas.fill(left, y, left + 28, y + 16, MACRO if colour == MACRO_EDGE else DIE)
            canvas.frame(left, y, left + 28, y + 16, colour, width=2)
        elif kind == "cross":
            canvas.cross(left + 14, y + 8, 8, CENTRE, width=2)
        else:
            canvas.circle(left + 14, y + 8, 8, colour)
        width = max(width, 40 + canvas.text(left + 40, y + 1, words, INK, scale=2))
        y += 26
    return width


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--cluster", default="spare_07_2", help="cluster shown close up")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    args = parser.parse_args()

    try:
        spares = Spares(args.layout, args.platform)
        die = die_area(args.layout)
    except (DefError, SpareError, OSError) as error:
        print(f"spare image: FAIL {error}")
        return 1
    close = [cluster for cluster in spares.clusters if cluster.name == args.cluster]
    if not close:
        print(f"spare image: FAIL no cluster {args.cluster} in the layout")
        return 1

    scale = (args.width - 2 * MARGIN) / (die[2] - die[0])
    die_height = int(round((die[3] - die[1]) * scale))
    title_room = text_height(2) + 14
    height = MARGIN + title_room + die_height + 30 + 260 + MARGIN
    canvas = Canvas(args.width, height, BACKGROUND)
    pairs = len(spares.revision) // 2
    canvas.text(MARGIN, MARGIN, f"ame_top placement with {len(spares.clusters)} spare clusters and {pairs} "
                f"revision pairs", INK, scale=2)

    # whole die, with the revision cells framed
    top = MARGIN + title_room
    whole = View(spares, die, scale)
    whole.draw()
    view = whole.canvas
    group = revision_box(spares)
    view.frame(whole.x(group[0]) - 5, whole.y(group[3]) - 5, whole.x(group[2]) + 5, whole.y(group[1]) + 5,
               REVISION, width=2)
    view.text(int(whole.x(group[2])) + 10, int(whole.y((group[1] + group[3]) / 2)) - 4, "revision cells",
              REVISION, background=DIE)
    whole.paste(canvas, MARGIN, top)

    # legend and the two close-ups
    bottom = top + die_height + 24
    left = MARGIN + legend(canvas, MARGIN, bottom + 4, any(cluster.used for cluster in spares.clusters)) + 40

    cluster = close[0]
    cells = [whole.box(instance) for instance in cluster.cells.values()]
    window = (min(box[0] for box in cells) - 0.35, min(box[1] for box in cells) - 0.27,
              max(box[2] for box in cells) + 0.35, max(box[3] for box in cells) + 0.27)
    canvas.text(left, bottom, f"{cluster.name}, {len(cluster.cells)} cells", INK, scale=2)
    close_up = View(spares, window, 120.0)
    close_up.draw(detail=True)
    close_up.paste(canvas, left, bottom + 26)

    window = (group[0] - 0.9, group[1] - 0.27, group[2] + 0.5, group[3] + 0.27)
    revision = View(spares, window, 80.0)
    revision.draw(detail=True)
    left = args.width - MARGIN - revision.width - 8
    for cell in spares.revision:
        if cell.drives:
            label = f"bit {cell.bit}"
            box = revision.box(cell.name)
            revision.canvas.text(int(revision.x(group[0])) - 6 - text_width(label),
                                 int(revision.y((box[1] + box[3]) / 2) - text_height() / 2), label, INK)
    label = f"revision byte 0x{spares.byte():02X}"
    canvas.text(args.width - MARGIN - text_width(label, 2), bottom, label, INK, scale=2)
    revision.paste(canvas, left, bottom + 26)
    canvas.write_png(args.out)

    print(f"spare image: {len(spares.clusters)} clusters, {len(spares.revision)} revision cells, "
          f"written to {args.out}")
    return 0


def die_area(path):
    with open(path) as handle:
        units = None
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"] and units:
                numbers = [int(word) / units for word in words if word.lstrip("-").isdigit()]
                return min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])
            elif words[:1] == ["COMPONENTS"]:
                break
    raise SpareError(f"{path} has no DIEAREA")


if __name__ == "__main__":
    sys.exit(main())
