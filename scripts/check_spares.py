#!/usr/bin/env python3
# ==============================================================================
# check_spares.py             Spare clusters and revision cells on a layout
# ==============================================================================
"""Holds a routed DEF to the spare-cell grid and the revision cells of ame_top.

Usage: check_spares.py --def FINAL --chains SCAN_CHAINS --platform DIR --clusters N
                       [--max-distance UM] [--revision 0xNN]
"""

import argparse
import glob
import os
import re
import sys

import numpy

# Contents of one cluster: kind in the cell name, master, count
CLUSTER = {
    "nand":  ("NAND2x1_ASAP7_75t_L", 4),
    "nor":   ("NOR2x1_ASAP7_75t_L", 4),
    "inv":   ("INVx1_ASAP7_75t_L", 2),
    "aoi":   ("AOI22x1_ASAP7_75t_L", 2),
    "oai":   ("OAI22x1_ASAP7_75t_L", 2),
    "xor":   ("XOR2x1_ASAP7_75t_L", 1),
    "buf":   ("BUFx2_ASAP7_75t_L", 2),
    "flop":  ("SDFHx1_ASAP7_75t_L", 2),
    "tielo": ("TIELOx1_ASAP7_75t_L", 1),
    "tiehi": ("TIEHIx1_ASAP7_75t_L", 1),
}
CLUSTER_CELLS = sum(count for _, count in CLUSTER.values())
SPARE = re.compile(r"^spare_(\d+)_(\d+)_(%s)(\d+)$" % "|".join(CLUSTER))
TIE_KINDS = ("tielo", "tiehi")
TIED_HIGH = ("nor", "oai")
FLOP_CLOCK = "CLK"
TIE_MASTER = re.compile(r"^TIE(HI|LO)x")

# Revision cells: one TIEHI and one TIELO per bit of the revision byte
REVISION = re.compile(r"(^|/)u_apb[/.]u_revision[/.]")
REVISION_HIGH = "TIEHIx1_ASAP7_75t_L"
REVISION_LOW = "TIELOx1_ASAP7_75t_L"
REVISION_BITS = 8

SUPPLY_USES = ("POWER", "GROUND")
SITES_PER_CHUNK = 100000
EPSILON = 1e-6


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
class Library:
    def __init__(self):
        self.sizes = {}           # master: (width, height) um
        self.pins = {}            # master: {signal pin: direction}
        self.sites = {}           # site: (width, height) um

    def read(self, path):
        master = pin = site = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and len(words) == 2:
                master = words[1]
                self.pins[master] = {}
            elif key == "SITE" and len(words) == 2 and master is None:
                site = words[1]
            elif key == "SIZE" and len(words) >= 4 and pin is None:
                size = (float(words[1]), float(words[3]))
                if master:
                    self.sizes[master] = size
                elif site:
                    self.sites[site] = size
            elif key == "PIN" and master and len(words) == 2:
                pin = words[1]
                self.pins[master][pin] = None
            elif key == "DIRECTION" and pin:
                self.pins[master][pin] = words[1]
            elif key == "USE" and pin and words[1] in SUPPLY_USES:
                del self.pins[master][pin]
                pin = None
            elif key == "END" and len(words) == 2:
                if pin and words[1] == pin:
                    pin = None
                elif master and words[1] == master:
                    master = None
                elif site and words[1] == site:
                    site = None


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
class DefError(Exception):
    pass


HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "TRACKS", "GCELLGRID",
          "TECHNOLOGY", "HISTORY", "COMPONENTMASKSHIFT")
READ_SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
SKIPPED_SECTIONS = ("VIAS", "NONDEFAULTRULES", "BLOCKAGES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS",
                    "SCANCHAINS", "FILLS", "STYLES", "PINPROPERTIES", "SLOTS")
PLACEMENT = ("PLACED", "FIXED", "COVER")
COMPONENT_ATTRIBUTES = PLACEMENT + ("UNPLACED", "SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "REGION",
                                    "PROPERTY", "EEQMASTER", "GENERATE", "MASKSHIFT", "FOREIGN")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Layout:
    def __init__(self, path):
        self.dbu = None
        self.rows = []            # (name, site, x, y, columns, count, step x, step y) um
        self.components = {}      # name: (master, x, y, orientation, status) um
        self.ports = {}           # port: direction
        self.nets = {}            # net: [(instance or None for a port, pin)]
        self.supplies = set()
        self.connections = {}     # instance: {pin: net}
        self.sections = set()
        self.complete = False
        self._read(path)

    def um(self, value):
        return int(value) / self.dbu

    def _read(self, path):
        section = None
        statement = []
        routing = False
        statement_net = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    section = self._read_header(words, number)
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    if statement or routing:
                        raise DefError(f"line {number}: {section} ends inside a statement")
                    self.sections.add(section)
                    section = None
                    continue
                if section in SKIPPED_SECTIONS:
                    continue

                # wiring of a net, skipped up to its closing semicolon
                if routing:
                    if words[0] == "+":
                        self._read_use(statement_net, words)
                    elif words[0] != "NEW":
                        raise DefError(f"line {number}: unparsed '{line.strip()[:60]}'")
                    if words[-1] == ";":
                        routing = False
                    continue

                if (words[0] == "-") == bool(statement):
                    raise DefError(f"line {number}: unparsed '{line.strip()[:60]}'")
                statement.extend(words)
                if words[-1] == ";":
                    self._read_statement(section, statement, number)
                    statement = []
                elif section in ("NETS", "SPECIALNETS") and "+" in words:
                    statement_net = self._read_net(statement, number)
                    statement = []
                    routing = True
        if section is not None:
            raise DefError(f"file ends inside {section}")
        if not self.complete:
            raise DefError("file ends before END DESIGN")
        missing = [name for name in READ_SECTIONS if name not in self.sections]
        if missing:
            raise DefError(f"no {' and no '.join(missing)} section")
        if not self.rows:
            raise DefError("no ROW statements")

    def _read_header(self, words, number):
        key = words[0]
        if key in READ_SECTIONS + SKIPPED_SECTIONS:
            return key
        if key == "END" and words[1:2] == ["DESIGN"]:
            self.complete = True
        elif key == "UNITS":
            self.dbu = int(words[3])
        elif key == "ROW":
            self._read_row(words, number)
        elif key not in HEADER:
            raise DefError(f"line {number}: unknown statement {key}")
        return None

    def _read_row(self, words, number):
        try:
            name, site, x, y = words[1], words[2], int(words[3]), int(words[4])
            columns = rows = 1
            step_x = step_y = 0
            if "DO" in words:
                at = words.index("DO")
                columns, rows = int(words[at + 1]), int(words[at + 3])
            if "STEP" in words:
                at = words.index("STEP")
                step_x, step_y = int(words[at + 1]), int(words[at + 2])
        except (IndexError, ValueError, TypeError):
            raise DefError(f"line {number}: unparsed ROW {' '.join(words[1:3])}")
        self.rows.append((name, site, self.um(x), self.um(y), columns, rows, self.um(step_x), self.um(step_y)))

    def _read_statement(self, section, words, number):
        if section == "COMPONENTS":
            self._read_component(words, number)
        elif section == "PINS":
            self._read_pin(words, number)
        else:
            self._read_net(words, number)

    def _read_component(self, words, number):
        if len(words) < 4 or words[3] not in ("+", ";"):
            raise DefError(f"line {number}: unparsed component '{' '.join(words[:6])}'")
        name, master = unescape(words[1]), words[2]
        place = (master, None, None, None, "UNPLACED")
        index = 3
        while words[index] == "+":
            key = words[index + 1]
            if key not in COMPONENT_ATTRIBUTES:
                raise DefError(f"line {number}: component {name}: unknown attribute {key}")
            if key in PLACEMENT:
                if words[index + 2] != "(" or words[index + 5] != ")":
                    raise DefError(f"line {number}: component {name}: unparsed place")
                place = (master, self.um(words[index + 3]), self.um(words[index + 4]), words[index + 6], key)
            index += 2
            while words[index] not in ("+", ";"):
                index += 1
        self.components[name] = place

    def _read_pin(self, words, number):
        name = unescape(words[1])
        direction = "INPUT"
        net = use = None
        for index in range(2, len(words) - 1):
            if words[index - 1] != "+":
                continue
            if words[index] == "NET":
                net = unescape(words[index + 1])
            elif words[index] == "DIRECTION":
                direction = words[index + 1]
            elif words[index] == "USE":
                use = words[index + 1]
        if net is None:
            raise DefError(f"line {number}: pin {name} has no net")
        self.ports[name] = direction
        if use in SUPPLY_USES:
            self.supplies.add(net)

    def _read_net(self, words, number):
        name = unescape(words[1])
        pins = self.nets.setdefault(name, [])
        index = 2
        while index < len(words) and words[index] not in ("+", ";"):
            if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                raise DefError(f"line {number}: net {name}: unparsed connection "
                               f"'{' '.join(words[index:index + 4])}'")
            instance, pin = words[index + 1], unescape(words[index + 2])
            if instance == "PIN":
                pins.append((None, pin))
            elif instance != "*":
                instance = unescape(instance)
                pins.append((instance, pin))
                self.connections.setdefault(instance, {})[pin] = name
            index += 4
        self._read_use(name, words[index:])
        return name

    def _read_use(self, net, words):
        for index in range(1, len(words) - 1):
            if words[index - 1] == "+" and words[index] == "USE" and words[index + 1] in SUPPLY_USES:
                self.supplies.add(net)


# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
class Design:
    """Pins of the layout, sorted into drivers and loads by the LEF."""

    def __init__(self, library, layout):
        self.library = library
        self.layout = layout
        for instance in layout.connections:
            if instance not in layout.components:
                raise DefError(f"a net joins {instance}, which is no component")

    def master(self, instance):
        return self.layout.components[instance][0]

    def direction(self, instance, pin):
        """OUTPUT for a pin that drives its net, INPUT for a load, None when unknown."""
        if instance is None:
            port = self.layout.ports.get(pin)
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port)
        return self.library.pins.get(self.master(instance), {}).get(pin)

    def others(self, net, instance, pin):
        return [item for item in self.layout.nets.get(net, []) if item != (instance, pin)]

    def drivers(self, net, instance=None, pin=None):
        """Pins that drive the net, or may, their direction being unknown."""
        return [(other, other_pin) for other, other_pin in self.others(net, instance, pin)
                if self.direction(other, other_pin) != "INPUT"]

    def tied(self, net):
        drivers = self.drivers(net)
        return bool(drivers) and all(item is not None and TIE_MASTER.match(self.master(item))
                                     for item, _ in drivers)

    def signal_pins(self, instance, direction):
        pins = self.library.pins.get(self.master(instance), {})
        return [pin for pin, way in pins.items() if way == direction]


def describe(instance, pin):
    return f"port {pin}" if instance is None else f"{instance} {pin}"


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, faults, detail=""):
        if faults:
            self.failed += 1
            print(f"FAIL  {name}: {faults[0]}")
            for fault in faults[1:8]:
                print(f"        {fault}")
            if len(faults) > 8:
                print(f"        and {len(faults) - 8} more")
        else:
            self.passed += 1
            print(f"PASS  {name}" + (f": {detail}" if detail else ""))


# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------
def find_spares(layout):
    """{(column, row): {kind + number: instance}} of the cells named as spares."""
    clusters = {}
    for name in layout.components:
        match = SPARE.match(name)
        if match:
            column, row, kind, number = match.groups()
            clusters.setdefault((column, row), {})[kind + number] = name
    return clusters


def cluster_name(key):
    return f"spare_{key[0]}_{key[1]}"


def centre(library, layout, instance):
    master, x, y, orientation, _ = layout.components[instance]
    width, height = library.sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def check_clusters(report, library, layout, clusters, expected):
    faults = []
    if not clusters:
        report.result("clusters", ["no spare cells found"])
        return {}
    if len(clusters) != expected:
        faults.append(f"{len(clusters)} clusters, the grid asks {expected}")

    # kinds, masters and placement
    centres = {}
    for key, cells in sorted(clusters.items()):
        wanted = {f"{kind}{number}" for kind, (_, count) in CLUSTER.items() for number in range(count)}
        missing = sorted(wanted - set(cells))
        extra = sorted(set(cells) - wanted)
        if missing:
            faults.append(f"{cluster_name(key)} lacks {', '.join(missing)}")
        if extra:
            faults.append(f"{cluster_name(key)} has extra cells {', '.join(extra)}")
        points = []
        for label, instance in sorted(cells.items()):
            master, x, _, _, status = layout.components[instance]
            kind = SPARE.match(instance).group(3)
            if master != CLUSTER[kind][0]:
                faults.append(f"{instance} is a {master}, not a {CLUSTER[kind][0]}")
            if status != "FIXED":
                faults.append(f"{instance} is {status}, not FIXED")
            if master not in library.sizes:
                faults.append(f"{instance}: {master} is in no LEF read")
            elif x is not None:
                points.append(centre(library, layout, instance))
        if points:
            centres[key] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # columns west to east, rows south to north
    columns = {}
    for key, point in centres.items():
        columns.setdefault(int(key[0]), []).append((int(key[1]), point))
    if sorted(columns) != list(range(len(columns))):
        faults.append(f"columns are numbered {sorted(columns)}, not from 0 without gaps")
    last_x = None
    for column in sorted(columns):
        members = sorted(columns[column])
        if [row for row, _ in members] != list(range(len(members))):
            faults.append(f"rows of column {column} are numbered {[row for row, _ in members]}, not from 0")
        heights = [point[1] for _, point in members]
        if heights != sorted(heights):
            faults.append(f"rows of column {column} do not run south to north")
        mean_x = sum(point[0] for _, point in members) / len(members)
        if last_x is not None and mean_x <= last_x:
            faults.append(f"column {column} (x {mean_x:.2f} um) is not east of the column before it")
        last_x = mean_x
    report.result("clusters", faults, f"{len(clusters)} clusters of {CLUSTER_CELLS} cells, all FIXED")
    return centres


# ------------------------------------------------------------------------------
# Distance from every site to the nearest cluster centre
# ------------------------------------------------------------------------------
def check_distance(report, library, layout, centres, limit):
    faults = []
    if not centres:
        report.result("distance", ["no cluster centres to measure from"])
        return
    xs, ys, owners = [], [], []
    for index, (name, site, x, y, columns, rows, step_x, step_y) in enumerate(layout.rows):
        if site not in library.sites:
            faults.append(f"row {name}: site {site} is in no LEF read")
            continue
        width, height = library.sites[site]
        grid_x, grid_y = numpy.meshgrid(numpy.arange(columns), numpy.arange(rows))
        xs.append((x + width / 2 + grid_x * step_x).ravel())
        ys.append((y + height / 2 + grid_y * step_y).ravel())
        owners.append(numpy.full(columns * rows, index))
    if faults:
        report.result("distance", faults)
        return
    xs, ys, owners = numpy.concatenate(xs), numpy.concatenate(ys), numpy.concatenate(owners)
    keys = sorted(centres)
    points = numpy.array([centres[key] for key in keys])

    worst, worst_site, worst_cluster, over = -1.0, 0, 0, 0
    for start in range(0, len(xs), SITES_PER_CHUNK):
        chunk_x = xs[start:start + SITES_PER_CHUNK, None]
        chunk_y = ys[start:start + SITES_PER_CHUNK, None]
        squares = (chunk_x - points[:, 0]) ** 2 + (chunk_y - points[:, 1]) ** 2
        nearest = squares.min(axis=1)
        over += int(numpy.count_nonzero(nearest > (limit + EPSILON) ** 2))
        site = int(nearest.argmax())
        if nearest[site] > worst:
            worst, worst_site = float(nearest[site]), start + site
            worst_cluster = int(squares[site].argmin())
    worst = worst ** 0.5
    row = layout.rows[owners[worst_site]][0]
    where = (f"site ({xs[worst_site]:.3f}, {ys[worst_site]:.3f}) of {row}, nearest "
             f"{cluster_name(keys[worst_cluster])} centred at ({points[worst_cluster][0]:.3f}, "
             f"{points[worst_cluster][1]:.3f})")
    print(f"distance: {len(xs)} sites in {len(layout.rows)} rows, largest distance {worst:.3f} um at {where}")
    if over:
        faults.append(f"{over} sites lie over {limit} um from every cluster centre, "
                      f"the farthest {worst:.3f} um at {where}")
    report.result("distance", faults, f"largest {worst:.3f} um, at most {limit} um")


# ------------------------------------------------------------------------------
# Ties and open outputs
# ------------------------------------------------------------------------------
def find_used(design, clusters):
    """Spare cells joined to logic, directly or through other used spares.

    Nets driven by tie cells are left out of the walk, so a cell put to use
    does not carry the rest of its cluster with it through the shared tie.
    """
    layout = design.layout
    spares = {instance for cells in clusters.values() for label, instance in cells.items()
              if not label.startswith(TIE_KINDS)}
    every_spare = {instance for cells in clusters.values() for instance in cells.values()}
    used = set()
    changed = True
    while changed:
        changed = False
        for instance in sorted(spares - used):
            for pin, net in layout.connections.get(instance, {}).items():
                if net in layout.supplies or design.tied(net):
                    continue
                if any(other is None or other not in every_spare or other in used
                       for other, _ in design.others(net, instance, pin)):
                    used.add(instance)
                    changed = True
                    break
    return used


def check_ties(report, design, clusters):
    layout = design.layout
    if not clusters:
        report.result("ties and open outputs", ["no spare cells to check"])
        return set()
    faults = []
    used_lines = []

    # tie cells of every cluster and the nets they drive
    tie_nets = set()
    for cells in clusters.values():
        for kind in TIE_KINDS:
            instance = cells.get(f"{kind}0")
            if instance is None:
                continue
            outputs = design.signal_pins(instance, "OUTPUT")
            net = layout.connections.get(instance, {}).get(outputs[0]) if outputs else None
            if net is None:
                continue
            if net in layout.supplies:
                faults.append(f"{instance} drives the supply net {net}")
                continue
            tie_nets.add(net)
            others = design.drivers(net, instance, outputs[0])
            if others:
                faults.append(f"{instance} shares its net {net} with the driver {describe(*others[0])}")
            foreign = [item for item in design.others(net, instance, outputs[0])
                       if item[0] is None or not SPARE.match(item[0])]
            if foreign:
                used_lines.append(f"{instance} also ties {', '.join(describe(*item) for item in foreign[:3])}")

    used = find_used(design, clusters)
    unused = 0
    for _, cells in sorted(clusters.items()):
        own_ties = {cells.get("tielo0"), cells.get("tiehi0")} - {None}
        for label, instance in sorted(cells.items()):
            kind = SPARE.match(instance).group(3)
            if kind in TIE_KINDS:
                continue
            cell_faults, joins = check_cell(design, instance, kind, cells, own_ties, tie_nets, instance in used)
            faults += cell_faults
            if instance in used:
                used_lines.append(f"{instance} used, joins {', '.join(joins) or 'nothing'}")
            else:
                unused += 1
    for line in used_lines:
        print(f"used: {line}")
    report.result("ties and open outputs", faults,
                  f"{unused} unused spare cells tied in their own cluster with open outputs, {len(used)} used")
    return used


def check_cell(design, instance, kind, cells, own_ties, tie_nets, used):
    layout = design.layout
    pins = layout.connections.get(instance, {})
    wanted = cells.get("tiehi0" if kind in TIED_HIGH else "tielo0")
    faults = []
    joins = []
    tied = []

    # inputs on the cluster's own tie
    inputs = design.signal_pins(instance, "INPUT")
    for pin in inputs:
        net = pins.get(pin)
        if net is None:
            faults.append(f"{instance} {pin} floats")
            continue
        if net in layout.supplies:
            faults.append(f"{instance} {pin} is on the supply net {net}, not on a tie cell")
            continue
        drivers = design.drivers(net, instance, pin)
        ties = [driver for driver, _ in drivers if driver is not None and TIE_MASTER.match(design.master(driver))]
        if not drivers:
            faults.append(f"{instance} {pin} is on {net}, which nothing drives")
        elif len(ties) == len(drivers) or own_ties & set(ties):
            # A second driver on a cluster's tie net is reported at the tie.
            tie = ties[0]
            if len(ties) > 1:
                faults.append(f"{instance} {pin} is on {net}, driven by {len(ties)} tie cells")
            elif tie not in own_ties:
                faults.append(f"{instance} {pin} is tied by {tie}, not by a tie cell of its own cluster")
            elif not used and wanted and tie != wanted:
                faults.append(f"{instance} {pin} is tied by {tie}, the plan ties it to {wanted}")
            tied.append(pin)
        elif used:
            joins.append(f"{net} ({pin})")
        else:
            faults.append(f"{instance} {pin} is driven by {describe(*drivers[0])}, not by a tie cell")

    # outputs open
    driving = False
    for pin in design.signal_pins(instance, "OUTPUT"):
        net = pins.get(pin)
        if net is None or not design.others(net, instance, pin):
            continue
        if net in layout.supplies or net in tie_nets:
            faults.append(f"{instance} {pin} drives {net}, a supply or tie net")
        elif design.drivers(net, instance, pin):
            faults.append(f"{instance} {pin} shares {net} with the driver "
                          f"{describe(*design.drivers(net, instance, pin)[0])}")
        elif used:
            driving = True
            joins.append(f"{net} ({pin})")
        else:
            faults.append(f"{instance} {pin} is not open, it joins "
                          f"{describe(*design.others(net, instance, pin)[0])}")

    # a spare put to use must take a live input
    if used and kind == "flop" and FLOP_CLOCK in tied:
        faults.append(f"{instance} joins logic while its clock is still tied")
    elif used and driving and tied == inputs:
        faults.append(f"{instance} drives logic with every input tied")
    return faults, joins


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
def check_chains(report, clusters, used, path):
    if not clusters:
        report.result("scan chains", ["no spare flops to look for"])
        return
    faults = []
    chained = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        report.result("scan chains", [f"cannot read the chain file: {error}"])
        return
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) >= 2 and words[1].isdigit():
            continue
        if len(words) != 4 or not (words[0].isdigit() and words[1].isdigit()):
            faults.append(f"{path} line {number}: unparsed '{line.strip()[:60]}'")
            continue
        chained[words[2]] = int(words[0])
    if not chained and not faults:
        faults.append(f"{path} lists no flops")

    flops = [instance for cells in clusters.values() for label, instance in cells.items()
             if label.startswith("flop")]
    for instance in sorted(flops):
        if instance in chained and instance not in used:
            faults.append(f"unused spare {instance} stands on chain {chained[instance]}")
        elif instance in chained:
            print(f"scan chains: used spare {instance} on chain {chained[instance]}")
    report.result("scan chains", faults,
                  f"{len(chained)} chained flops, none of the {len(flops) - len(used & set(flops))} unused spare flops")


# ------------------------------------------------------------------------------
# Revision cells
# ------------------------------------------------------------------------------
def check_revision(report, library, design, expected):
    layout = design.layout
    faults = []
    bits = {}
    for instance, (master, *_) in layout.components.items():
        match = REVISION.search(instance)
        if not match:
            continue
        index = re.search(r"\[(\d+)\]", instance[match.end():])
        if master not in (REVISION_HIGH, REVISION_LOW):
            faults.append(f"{instance} is a {master}, not a tie cell")
        elif index is None:
            faults.append(f"{instance}: no bit index in the name")
        else:
            bits.setdefault(int(index.group(1)), []).append(instance)
    if sorted(bits) != list(range(REVISION_BITS)):
        faults.append(f"revision cells found for bits {sorted(bits)}, expected 0 to {REVISION_BITS - 1}")

    value = 0
    for bit, cells in sorted(bits.items()):
        masters = sorted(layout.components[cell][0] for cell in cells)
        if masters != sorted((REVISION_HIGH, REVISION_LOW)):
            faults.append(f"bit {bit} has {', '.join(sorted(cells))}, not one TIEHI and one TIELO")
            continue
        faults += check_pair(library, layout, bit, cells)

        # one cell drives the read path, its partner stays open
        driving = []
        for cell in cells:
            output = design.signal_pins(cell, "OUTPUT")[0]
            net = layout.connections.get(cell, {}).get(output)
            loads = design.others(net, cell, output) if net else []
            if loads:
                driving.append((cell, net, loads))
        if len(driving) != 1:
            faults.append(f"bit {bit}: {len(driving)} of its two revision cells drive a net, exactly one should")
            continue
        cell, net, loads = driving[0]
        logic = [item for item in loads if item[0] is None or not TIE_MASTER.match(design.master(item[0]))]
        if not logic:
            faults.append(f"bit {bit}: {cell} drives {net}, which reaches no logic")
        if net in layout.supplies:
            faults.append(f"bit {bit}: {cell} drives the supply net {net}")
        level = int(layout.components[cell][0] == REVISION_HIGH)
        value |= level << bit
        print(f"revision: bit {bit} = {level} from {cell} on {net} ({len(loads)} loads)")
    print(f"revision: byte 0x{value:02X}")
    if expected is not None and value != expected:
        faults.append(f"the revision byte reads 0x{value:02X}, expected 0x{expected:02X}")
    report.result("revision cells", faults,
                  f"{2 * len(bits)} cells in {len(bits)} abutting FIXED pairs, byte 0x{value:02X}")


def check_pair(library, layout, bit, cells):
    faults = []
    for cell in cells:
        if layout.components[cell][4] != "FIXED":
            faults.append(f"bit {bit}: {cell} is {layout.components[cell][4]}, not FIXED")
    if any(layout.components[cell][1] is None for cell in cells):
        return faults
    placed = sorted((layout.components[cell][1], layout.components[cell][2], cell) for cell in cells)
    (west_x, west_y, west), (east_x, east_y, east) = placed
    if abs(west_y - east_y) > EPSILON:
        faults.append(f"bit {bit}: {west} and {east} stand in different rows")
        return faults
    site = library.sites.get(layout.rows[0][1], (0.0, 0.0))[0]
    gap = east_x - (west_x + library.sizes[layout.components[west][0]][0])
    if gap < -EPSILON or gap > site + EPSILON:
        faults.append(f"bit {bit}: {west} and {east} are {gap:.3f} um apart, not abutting")
    return faults


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the same layout")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs beyond the kit's standard cells")
    parser.add_argument("--clusters", type=int, required=True, help="cluster count of the spare grid")
    parser.add_argument("--max-distance", type=float, default=15.0, help="um from any site to a cluster centre")
    parser.add_argument("--revision", type=lambda text: int(text, 0), help="expected revision byte")
    arguments = parser.parse_args()

    library = Library()
    lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    try:
        if not lefs:
            raise OSError(f"no standard-cell LEF under {arguments.platform}/lef")
        for path in lefs + arguments.lef:
            library.read(path)
        layout = Layout(arguments.layout)
        design = Design(library, layout)
    except (DefError, OSError) as error:
        print(f"FAIL  reading the inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    report = Report()
    clusters = find_spares(layout)
    centres = check_clusters(report, library, layout, clusters, arguments.clusters)
    check_distance(report, library, layout, centres, arguments.max_distance)
    used = check_ties(report, design, clusters)
    check_chains(report, clusters, used, arguments.chains)
    check_revision(report, library, design, arguments.revision)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
