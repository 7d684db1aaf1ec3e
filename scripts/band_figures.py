#!/usr/bin/env python3
# ==============================================================================
# band_figures.py             Logic band, channel and M6 figures of a layout
# ==============================================================================
"""Reads a placed DEF, and optionally the global-route dump of
scripts/congestion_dump.tcl, and prints the figures by which two layouts of
ame_top are compared: the logic band's density, the fill of the regions below
it, the cells below the band that drive a load in it, M6 usage over the
macros and horizontal usage in the band. The dump adds M5 and M6 usage over
each macro, and the usage of every layer in each gap of the macro row.

Usage: band_figures.py --def PLACED --platform DIR [--dump CONGESTION] [--json OUT]
"""

import argparse
import glob
import json
import os
import sys

import numpy

from check_spares import DefError, Design, Layout, Library
from congestion_map import DumpError, Grid

HALO_UM = 1.0
SPARE_PREFIXES = ("spare_", "u_apb/u_revision/")


# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
def core_box(layout, library):
    if not layout.rows:
        raise DefError("no rows")
    x0 = min(row[2] for row in layout.rows)
    y0 = min(row[3] for row in layout.rows)
    x1 = max(row[2] + row[4] * row[6] for row in layout.rows)
    heights = [library.sites[row[1]][1] for row in layout.rows if row[1] in library.sites]
    if not heights:
        raise DefError("no site of the rows is in the LEFs")
    y1 = max(row[3] for row in layout.rows) + heights[0]
    return x0, y0, x1, y1


def macro_boxes(layout, library):
    boxes = []
    for name, (master, x, y, orientation, _) in layout.components.items():
        if master not in library.sizes or x is None:
            continue
        width, height = library.sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if width > 10.0 and height > 10.0:
            boxes.append((name, (x, y, x + width, y + height)))
    if not boxes:
        raise DefError("no macro placed")
    return sorted(boxes, key=lambda item: item[1][0])


def region_of(point, band_low, macros):
    """band, over a macro (the original's shorter one), or channel."""
    x, y = point
    if y >= band_low:
        return "band"
    for _, (x0, y0, x1, y1) in macros:
        if x0 - HALO_UM <= x <= x1 + HALO_UM:
            return "over macro" if y >= y1 + HALO_UM else "macro"
    return "channel"


# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
def placement_figures(layout, library):
    core = core_box(layout, library)
    macros = macro_boxes(layout, library)
    band_low = max(box[3] for _, box in macros) + HALO_UM
    band_area = (core[2] - core[0]) * (core[3] - band_low)

    # free area below the band, from the rows that stand there
    below = {"channel": 0.0, "over macro": 0.0}
    for _, site, x, y, columns, count, step_x, _ in layout.rows:
        if y >= band_low or site not in library.sites:
            continue
        width, height = library.sites[site]
        for column in range(columns):
            kind = region_of((x + (column + 0.5) * (step_x or width), y + height / 2), band_low, macros)
            if kind in below:
                below[kind] += width * height * count

    area = {"band": 0.0, "channel": 0.0, "over macro": 0.0}
    spare_area = dict.fromkeys(area, 0.0)
    cells = dict.fromkeys(area, 0)
    places = {}
    for name, (master, x, y, orientation, _) in layout.components.items():
        if x is None or master not in library.sizes:
            continue
        width, height = library.sizes[master]
        if width > 10.0 and height > 10.0:
            continue
        kind = region_of((x + width / 2, y + height / 2), band_low, macros)
        if kind == "macro":
            raise DefError(f"{name} stands on a macro")
        places[name] = kind
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        area[kind] += width * height
        cells[kind] += 1
        if name.startswith(SPARE_PREFIXES):
            spare_area[kind] += width * height

    # cells below the band that drive a load in it
    design = Design(library, layout)
    drivers_of_band = 0
    for name, kind in places.items():
        if kind == "band":
            continue
        for pin in design.signal_pins(name, "OUTPUT"):
            net = layout.connections.get(name, {}).get(pin)
            if net is None or net in layout.supplies:
                continue
            loads = [other for other, _ in design.others(net, name, pin) if other is not None]
            if any(places.get(other) == "band" for other in loads):
                drivers_of_band += 1
                break

    return {
        "core_um": [round(value, 3) for value in core],
        "band_um": [round(core[0], 3), round(band_low, 3), round(core[2], 3), round(core[3], 3)],
        "band_area_um2": round(band_area, 1),
        "band_cell_area_um2": round(area["band"], 1),
        "band_density": round(area["band"] / band_area, 4),
        "band_density_without_spares": round((area["band"] - spare_area["band"]) / band_area, 4),
        "channel_area_um2": round(below["channel"], 1),
        "channel_cell_area_um2": round(area["channel"], 1),
        "channel_fill": round(area["channel"] / below["channel"], 4) if below["channel"] else None,
        "channel_fill_without_spares": round((area["channel"] - spare_area["channel"]) / below["channel"], 4)
        if below["channel"] else None,
        "over_macro_area_um2": round(below["over macro"], 1),
        "over_macro_cell_area_um2": round(area["over macro"], 1),
        "cells": cells,
        "below_band_driving_band": drivers_of_band,
    }


# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
def tracks(grid, layer):
    """Wires and free tracks of a layer per gcell."""
    wires = numpy.maximum(grid.wires(layer), 0)
    room = grid.values["capacity", layer] - grid.values["blocked", layer]
    return wires, room


def macro_layer_figures(grid, layer, inside):
    wires, room = tracks(grid, layer)
    return {
        "wires": int(wires[inside].sum()),
        "free_tracks": int(room[inside].sum()),
        "usage": round(float(wires[inside].sum() / max(room[inside].sum(), 1)), 4),
        "gcells_full": int(((wires >= room) & (wires > 0) & inside).sum()),
        "gcells_over": int(((wires > room) & inside).sum()),
    }


def gap_figures(grid, inside):
    figures = {}
    over_any = numpy.zeros(inside.shape, dtype=bool)
    total_wires = total_room = 0
    for layer in grid.layers:
        wires, room = tracks(grid, layer)
        over = (wires > room) & inside
        over_any |= over
        layer_wires, layer_room = int(wires[inside].sum()), int(room[inside].sum())
        total_wires += layer_wires
        total_room += layer_room
        figures[layer] = {"wires": layer_wires, "free_tracks": layer_room,
                          "usage": round(layer_wires / layer_room, 4) if layer_room > 0 else None,
                          "gcells_over": int(over.sum())}
    figures["all"] = {"wires": total_wires, "free_tracks": total_room,
                      "usage": round(total_wires / total_room, 4) if total_room > 0 else None,
                      "gcells_over": int(over_any.sum())}
    return figures


def row_gaps(grid, core, centres_x, centres_y):
    """Gaps of the macro row west to east, the two end slots included.

    A gap holds the gcells whose centre lies within it, edges included, from
    the core's south edge up to the top of its taller neighbour.
    """
    if not grid.macros:
        raise DumpError("the dump lists no macros")
    macros = sorted(grid.macros, key=lambda macro: macro[3][0])
    gaps = []
    west = None
    for east in macros + [None]:
        x0 = core[0] if west is None else west[3][2]
        x1 = core[2] if east is None else east[3][0]
        names = [None if macro is None else macro[0] for macro in (west, east)]
        if x1 < x0:
            raise DumpError(f"{' and '.join(name or 'the core edge' for name in names)} overlap in x "
                            f"({x0:.3f} > {x1:.3f} um), so the macros form no single row")
        top = max(macro[3][3] for macro in (west, east) if macro is not None)
        inside = numpy.outer((centres_y >= core[1]) & (centres_y <= top), (centres_x >= x0) & (centres_x <= x1))
        gaps.append({
            "west": names[0],
            "east": names[1],
            "x_um": [round(x0, 3), round(x1, 3)],
            "width_um": round(x1 - x0, 3),
            "top_um": round(top, 3),
            "gcells": int(inside.sum()),
            "layers": gap_figures(grid, inside),
        })
        west = east
    return gaps


def route_figures(grid, band_low, core):
    centres_x = (grid.xs + numpy.append(grid.xs[1:], grid.die[2])) / 2
    centres_y = (grid.ys + numpy.append(grid.ys[1:], grid.die[3])) / 2
    over_macro = numpy.zeros((len(grid.ys), len(grid.xs)), dtype=bool)
    for _, _, _, (x0, y0, x1, y1), _ in grid.macros:
        inside_x = (centres_x > x0) & (centres_x < x1)
        inside_y = (centres_y > y0) & (centres_y < y1)
        over_macro |= numpy.outer(inside_y, inside_x)
    in_band = numpy.outer(centres_y > band_low, numpy.ones(len(grid.xs), dtype=bool))

    figures = {}
    for layer in ("M6", "M5"):
        if layer not in grid.layers:
            raise DumpError(f"the dump has no {layer}")
    figures["m6_over_macros"] = macro_layer_figures(grid, "M6", over_macro)
    horizontal = {}
    for layer, direction in grid.layers.items():
        if direction != "HORIZONTAL":
            continue
        wires, room = tracks(grid, layer)
        if room[in_band].sum() <= 0:
            continue
        horizontal[layer] = round(float(wires[in_band].sum() / room[in_band].sum()), 4)
    wires = sum(tracks(grid, layer)[0][in_band].sum() for layer in horizontal)
    room = sum(tracks(grid, layer)[1][in_band].sum() for layer in horizontal)
    horizontal["all"] = round(float(wires / room), 4) if room else None
    figures["band_horizontal_usage"] = horizontal

    # each macro alone, and the gaps of its row
    figures["over_macro"] = {}
    for name, _, _, (x0, y0, x1, y1), _ in grid.macros:
        inside = numpy.outer((centres_y > y0) & (centres_y < y1), (centres_x > x0) & (centres_x < x1))
        figures["over_macro"][name] = {layer: macro_layer_figures(grid, layer, inside) for layer in ("M5", "M6")}
    figures["row_gaps"] = row_gaps(grid, core, centres_x, centres_y)
    return figures


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def ratio(value):
    return "-" if value is None else f"{value:.3f}"


def print_over_macro(table):
    print()
    print("Global route over each macro, gcells whose centre lies on it")
    print(f"{'macro':24s} {'layer':5s} {'wires':>8s} {'free tracks':>11s} {'usage':>6s} {'full':>6s} {'over':>6s}")
    for name, layers in table.items():
        for layer, values in layers.items():
            print(f"{name:24s} {layer:5s} {values['wires']:8d} {values['free_tracks']:11d} "
                  f"{ratio(values['usage']):>6s} {values['gcells_full']:6d} {values['gcells_over']:6d}")


def print_row_gaps(gaps):
    layers = list(gaps[0]["layers"])
    print()
    print("Global route in the gaps of the macro row, core south edge to the taller neighbour's top")
    print(f"{'west':24s} {'east':24s} {'x from':>8s} {'x to':>8s} {'width':>7s} {'gcells':>6s} "
          + " ".join(f"{layer:>6s}" for layer in layers) + f" {'over':>5s}")
    for gap in gaps:
        usage = " ".join(f"{ratio(gap['layers'][layer]['usage']):>6s}" for layer in layers)
        print(f"{gap['west'] or '(core edge)':24s} {gap['east'] or '(core edge)':24s} "
              f"{gap['x_um'][0]:8.3f} {gap['x_um'][1]:8.3f} {gap['width_um']:7.3f} {gap['gcells']:6d} "
              f"{usage} {gap['layers']['all']['gcells_over']:5d}")
    print("Usage is wires over free tracks. The over column counts gcells over capacity on any layer.")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--dump", help="global-route dump of scripts/congestion_dump.tcl")
    parser.add_argument("--json", help="write the figures here as well")
    args = parser.parse_args()

    library = Library()
    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(args.platform, "lef", "fakeram*.lef")))
    try:
        for path in lefs:
            library.read(path)
        layout = Layout(args.layout)
        figures = placement_figures(layout, library)
        if args.dump:
            figures.update(route_figures(Grid(args.dump), figures["band_um"][1], figures["core_um"]))
    except (OSError, DefError, DumpError) as error:
        print(f"band_figures: FAIL {error}")
        return 1

    for key, value in figures.items():
        if key not in ("over_macro", "row_gaps"):
            print(f"{key:30s} {value}")
    if "over_macro" in figures:
        print_over_macro(figures["over_macro"])
        print_row_gaps(figures["row_gaps"])
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=2)
    return 0


if __name__ == "__main__":
    sys.exit(main())
