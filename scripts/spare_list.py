#!/usr/bin/env python3
# ==============================================================================
# spare_list.py               Spare cluster list from the routed layout
# ==============================================================================
"""Writes the spare cluster list, doc/spare_clusters.rst, from a routed DEF.

Usage: spare_list.py --def FINAL --platform DIR --run "run NNN" --out RST
"""

import argparse
import glob
import os
import re
import sys
import textwrap

from check_spares import (CLUSTER, REVISION, REVISION_HIGH, REVISION_LOW, DefError, Design, Layout,
                          Library, centre, find_spares, find_used)


class SpareError(Exception):
    pass


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
class Cluster:
    def __init__(self, key, cells, centre_xy, used):
        self.name = f"spare_{key[0]}_{key[1]}"
        self.key = (int(key[0]), int(key[1]))
        self.cells = cells            # label: instance
        self.centre = centre_xy
        self.used = used              # labels of spares put to use
        self.region = None


class RevisionCell:
    def __init__(self, bit, name, place, drives):
        self.bit = bit
        self.name = name
        self.master, self.x, self.y, self.orientation, self.status = place
        self.drives = drives
        self.level = int(self.master == REVISION_HIGH)


class Spares:
    """Spare clusters, revision cells and macros of one layout."""

    def __init__(self, def_path, platform):
        self.library = Library()
        lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
        lefs += sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef")))
        if not lefs:
            raise OSError(f"no LEF under {platform}/lef")
        for path in lefs:
            self.library.read(path)
        self.layout = Layout(def_path)
        self.design = Design(self.library, self.layout)
        self.macros = self._macros()
        self.clusters = self._clusters()
        self.revision = self._revision()
        self._regions()

    def _macros(self):
        macros = []
        for name, (master, x, y, orientation, _) in self.layout.components.items():
            if master.startswith("fakeram") and x is not None:
                width, height = self.library.sizes[master]
                if orientation in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((name, master, (x, y, x + width, y + height), orientation))
        return sorted(macros, key=lambda macro: macro[2][0])

    def _clusters(self):
        found = find_spares(self.layout)
        if not found:
            raise SpareError("the layout holds no spare cells")
        used = find_used(self.design, found)
        clusters = []
        for key, cells in found.items():
            points = []
            for instance in cells.values():
                master, x, _, _, _ = self.layout.components[instance]
                if x is None:
                    raise SpareError(f"{instance} is not placed")
                if master not in self.library.sizes:
                    raise SpareError(f"{instance}: {master} is in no LEF read")
                points.append(centre(self.library, self.layout, instance))
            middle = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
            clusters.append(Cluster(key, cells, middle, sorted(label for label, instance in cells.items()
                                                               if instance in used)))
        return sorted(clusters, key=lambda cluster: cluster.key)

    def _revision(self):
        cells = []
        for name, place in self.layout.components.items():
            match = REVISION.search(name)
            if not match:
                continue
            index = re.search(r"\[(\d+)\]", name[match.end():])
            if index is None or place[0] not in (REVISION_HIGH, REVISION_LOW):
                raise SpareError(f"{name} ({place[0]}) is no revision cell of a bit")
            if place[1] is None:
                raise SpareError(f"{name} is not placed")
            output = self.design.signal_pins(name, "OUTPUT")[0]
            net = self.layout.connections.get(name, {}).get(output)
            drives = bool(net and self.design.others(net, name, output))
            cells.append(RevisionCell(int(index.group(1)), name, place, drives))
        if not cells:
            raise SpareError("the layout holds no revision cells")
        for bit in sorted({cell.bit for cell in cells}):
            pair = [cell for cell in cells if cell.bit == bit]
            if sorted(cell.master for cell in pair) != sorted((REVISION_HIGH, REVISION_LOW)):
                raise SpareError(f"bit {bit} has {', '.join(cell.name for cell in pair)}, not one TIEHI and one TIELO")
            if sum(cell.drives for cell in pair) != 1:
                raise SpareError(f"bit {bit}: {sum(cell.drives for cell in pair)} of its two cells drive a net")
        return sorted(cells, key=lambda cell: (cell.bit, cell.master != REVISION_HIGH))

    def byte(self):
        return sum(cell.level << cell.bit for cell in self.revision if cell.drives)

    def _regions(self):
        """Band above the macro row, or the free rows below it, named by the macros about them."""
        top = max((box[3] for _, _, box, _ in self.macros), default=float("-inf"))
        self.channels = []
        for cluster in self.clusters:
            x, y = cluster.centre
            over = [name for name, _, box, _ in self.macros if box[0] <= x <= box[2]]
            if y > top:
                cluster.region = "band"
            elif over:
                cluster.region = f"over {macro_name(over[0])}"
            elif x < self.macros[0][2][0]:
                cluster.region = "west end slot"
            elif x > self.macros[-1][2][2]:
                cluster.region = "east end slot"
            else:
                west = max((macro for macro in self.macros if macro[2][2] < x), key=lambda macro: macro[2][2])
                east = min((macro for macro in self.macros if macro[2][0] > x), key=lambda macro: macro[2][0])
                cluster.region = (west, east)
                if cluster.region not in self.channels:
                    self.channels.append(cluster.region)

        # channels numbered west to east among the gaps that hold clusters
        self.channels.sort(key=lambda pair: pair[0][2][0])
        for cluster in self.clusters:
            if isinstance(cluster.region, tuple):
                cluster.region = f"channel {self.channels.index(cluster.region) + 1}"

    def regions(self):
        """(region, description, clusters), the band first and the rest west to east."""
        counts = {}
        for cluster in self.clusters:
            counts[cluster.region] = counts.get(cluster.region, 0) + 1
        west = {}
        for cluster in self.clusters:
            west[cluster.region] = min(west.get(cluster.region, cluster.centre[0]), cluster.centre[0])
        rows = []
        for region in sorted(counts, key=lambda name: (name != "band", west[name])):
            if region == "band":
                text = "logic band above the macro row"
            elif region.startswith("channel"):
                pair = self.channels[int(region.split()[1]) - 1]
                text = f"between {macro_name(pair[0][0])} and {macro_name(pair[1][0])}"
            elif region.startswith("over"):
                text = f"rows above {region[5:]}"
            else:
                text = f"{region.split()[0]} of the macro row"
            rows.append((region, text, counts[region]))
        return rows


def macro_name(instance):
    return instance.split("/")[0]


# ------------------------------------------------------------------------------
# reStructuredText
# ------------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(text, 76)


def cluster_cells(cluster):
    expected = sum(count for _, count in CLUSTER.values())
    missing = [f"{kind}{number}" for kind, (_, count) in CLUSTER.items() for number in range(count)
               if f"{kind}{number}" not in cluster.cells]
    missing += [f"{kind}0" for kind in ("tielo", "tiehi") if f"{kind}0" not in cluster.cells]
    text = f"{len(cluster.cells)}"
    if not cluster.used and not missing and len(cluster.cells) == expected:
        return f"{text}, all unused"
    if cluster.used:
        text += f", used: {' '.join(cluster.used)}"
    if missing:
        text += f", missing: {' '.join(missing)}"
    return text


def write(spares, def_path, run):
    clusters = spares.clusters
    size = sum(count for _, count in CLUSTER.values())
    cells = sum(len(cluster.cells) for cluster in clusters)
    used = sum(len(cluster.used) for cluster in clusters)

    lines = [".. " + "=" * 75,
             ".. spare_clusters.rst : spare clusters and revision cells of the layout",
             ".. " + "=" * 75,
             "",
             "#" * 18,
             "Spare cluster list",
             "#" * 18,
             ""]
    lines += paragraph(f"This list is generated by ``scripts/spare_list.py`` from the routed layout "
                       f"(``{os.path.basename(def_path)}``) of {run}. It gives the place of every spare cluster "
                       f"and of the sixteen revision cells, with the names that a change list uses.")

    # clusters
    lines += ["", "1. Spare clusters", "=================", ""]
    lines += paragraph(f"The layout holds {len(clusters)} clusters with {cells:,} cells, {size} to a complete "
                       f"cluster. "
                       + (f"{used} of the spare cells are put to use and are named in the table. " if used
                          else "No spare cell is put to use. ")
                       + "The clusters stand in the regions below.")
    lines += [""] + table(("Region", "Rows", "Clusters"), spares.regions() + [("Total", "", len(clusters))])
    lines += [""] + paragraph("The next table lists every cluster by its name prefix, west to east by column and "
                              "south to north within a column. The centre is the mean of the centres of the "
                              "cluster's cells. A spare counts as used when one of its pins is joined to logic, "
                              "whatever its name.")
    rows = [(f"``{cluster.name}``", f"{cluster.centre[0]:.3f}", f"{cluster.centre[1]:.3f}", cluster.region,
             cluster_cells(cluster)) for cluster in clusters]
    lines += [""] + table(("Cluster", "x (um)", "y (um)", "Region", "Cells"), rows)

    # revision cells
    lines += ["", "2. Revision cells", "=================", ""]
    lines += paragraph(f"The revision byte reads 0x{spares.byte():02X}. Each bit has a ``TIEHIx1_ASAP7_75t_L`` "
                       f"and a ``TIELOx1_ASAP7_75t_L``, of which one drives the bit's net and the other has its "
                       f"output open. The table gives each cell's lower left corner and orientation, and the "
                       f"bit's value.")
    rows = [(str(cell.bit), f"``{cell.name}``", f"``{cell.master}``", f"{cell.x:.3f}", f"{cell.y:.3f}",
             cell.orientation, "drives" if cell.drives else "open", str(cell.level) if cell.drives else "")
            for cell in spares.revision]
    lines += [""] + table(("Bit", "Instance", "Master", "x (um)", "y (um)", "Orientation", "Output", "Value"), rows)
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--run", required=True, help="run that made the layout, for example 'run 013'")
    parser.add_argument("--out", required=True, help="reStructuredText to write")
    arguments = parser.parse_args()

    try:
        spares = Spares(arguments.layout, arguments.platform)
    except (DefError, SpareError, OSError) as error:
        print(f"spare list: FAIL {error}")
        return 1
    text = write(spares, arguments.layout, arguments.run)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"spare list: {len(spares.clusters)} clusters, {len(spares.revision)} revision cells, "
          f"byte 0x{spares.byte():02X}, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
