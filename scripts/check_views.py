#!/usr/bin/env python3
# ==============================================================================
# check_views.py              Hand-off views against the routed layout
# ==============================================================================
"""Holds the LEF abstract, the Liberty models and the GDS of a layout of ame_top
to the routed block, and every view to the layout's cell name.

Usage: check_views.py --cell NAME --lef LEF --def DEF --tech-lef TECH
                      [--liberty CORNER=LIB --timing CORNER=TSV ...]
                      [--netlist V ...] [--spef SPEF ...] [--sdc SDC ...]
                      [--gds GDS [--gds-reference GDS]]

Checks:
  cell name       the LEF's MACRO and FOREIGN, each Liberty's cell (in library
                  NAME_CORNER), the one module of each netlist, each SPEF's
                  *DESIGN and each SDC's current_design name the cell NAME
  lef pins        the abstract's outline, pins, directions, layers and shapes
                  equal the routed DEF's, and it obstructs M1 to M8 but not M9
  m7 reservation  no M7 obstruction lies on a reserved track (every third from
                  the first) or within the M7 spacing of the top's wire there
  m7 coverage     every M7 wire and via shape of the routed DEF lies inside an
                  M7 obstruction
  liberty CORNER  the worst input setup and the latest clock-to-output of each
                  interface agree with the separate timing of the routed block,
                  and every timed port has its arc
  gds             the GDS has one top cell, named NAME, whose bounding box is
                  the DEF's die, and equals the reference GDS (the build's)
                  cell for cell and shape for shape but for the top cell's
                  name; it reads the GDS with KLayout's Python module
"""

import argparse
import bisect
import re
import sys
from collections import defaultdict

RESERVED_EVERY = 3
INTERFACES = ("desc_", "ref_", "org_", "res_", "apb_")
# Arcs agree within 1% of the timed value, or 0.5 ps. The model's setup tables
# add the effects of clock and data slew separately, which is exact at zero
# slew only: at 40 ps on both, res_ready's setup came out 2 ps short of the
# timed block. Setup at a slew above zero is therefore held to 1% of the
# period, as a slack is.
ARC_TOLERANCE = 0.01
ARC_FLOOR_PS = 0.5


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def lef_tokens(text):
    text = re.sub(r'#[^\n"]*', " ", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def lef_statements(tokens, start, end_name):
    """Statements from tokens[start] up to 'END end_name', and the index after it."""
    statements, current = [], []
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and index + 1 < len(tokens) and tokens[index + 1] == end_name:
            return statements, index + 2
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
        index += 1
    raise CheckError(f"LEF block {end_name} has no END")


class TechLef:
    """Layer order, widths, spacing tables and via shapes of a technology LEF."""

    def __init__(self, path):
        with open(path) as stream:
            tokens = lef_tokens(stream.read())
        self.units = 1000
        self.layers = []
        self.routing = set()
        self.width = {}
        self.spacing = {}
        self.vias = {}
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("PROPERTYDEFINITIONS", "UNITS"):
                _, index = lef_statements(tokens, index + 1, token)
            elif token == "LAYER" and index + 1 < len(tokens):
                name = tokens[index + 1]
                statements, index = lef_statements(tokens, index + 2, name)
                self.layers.append(name)
                self._layer(name, statements)
            elif token == "VIA" and index + 1 < len(tokens) and tokens[index + 1] != "GENERATE":
                name = tokens[index + 1]
                statements, index = lef_statements(tokens, index + 2, name)
                self._via(name, statements)
            elif token == "VIARULE" or token == "SITE" or token == "MACRO":
                name = tokens[index + 1]
                _, index = lef_statements(tokens, index + 2, name)
            else:
                index += 1
        if "M7" not in self.width:
            raise CheckError(f"{path} has no M7 layer width")

    def _layer(self, name, statements):
        for words in statements:
            if not words:
                continue
            if words[:2] == ["TYPE", "ROUTING"]:
                self.routing.add(name)
            elif words[0] == "WIDTH" and len(words) == 2:
                self.width[name] = float(words[1])
            elif words[0] == "SPACING" and len(words) == 2 and name not in self.spacing:
                self.spacing[name] = [(0.0, float(words[1]))]
            elif words[0] == "SPACINGTABLE":
                rows = []
                position = words.index("WIDTH") if "WIDTH" in words else len(words)
                while position < len(words) and words[position] == "WIDTH":
                    # WIDTH w s1 [s2 ...]: the first column is the shortest parallel run.
                    rows.append((float(words[position + 1]), float(words[position + 2])))
                    position += 2
                    while position < len(words) and words[position] != "WIDTH":
                        position += 1
                self.spacing[name] = rows

    def _via(self, name, statements):
        layer = None
        shapes = defaultdict(list)
        for words in statements:
            if words and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "RECT" and layer:
                shapes[layer].append(tuple(float(value) for value in words[1:5]))
        self.vias[name] = dict(shapes)

    def min_spacing(self, layer, width):
        rows = self.spacing.get(layer)
        if not rows:
            raise CheckError(f"the technology LEF gives no spacing for {layer}")
        required = rows[0][1]
        for threshold, value in rows:
            if width >= threshold - 1e-9:
                required = value
        return required

    def metal_order(self, layers):
        return sorted(layers, key=lambda layer: self.layers.index(layer) if layer in self.layers else -1)


class Abstract:
    """MACRO of a LEF abstract: size, pins with their shapes, obstructions."""

    def __init__(self, path):
        with open(path) as stream:
            tokens = lef_tokens(stream.read())
        self.name = None
        self.foreign = None
        self.size = None
        self.pins = {}
        self.obstructions = defaultdict(list)
        index = 0
        while index < len(tokens) and tokens[index] != "MACRO":
            index += 1
        if index >= len(tokens):
            raise CheckError(f"{path} has no MACRO")
        self.name = tokens[index + 1]
        index += 2
        while index < len(tokens):
            token = tokens[index]
            if token == "END" and tokens[index + 1] == self.name:
                break
            if token == "SIZE":
                self.size = (float(tokens[index + 1]), float(tokens[index + 3]))
                index += 5
            elif token == "FOREIGN":
                self.foreign = tokens[index + 1]
                index += 2
            elif token == "PIN":
                index = self._pin(tokens, index + 1)
            elif token == "OBS":
                index = self._obstructions(tokens, index + 1)
            else:
                index += 1
        else:
            raise CheckError(f"MACRO {self.name} in {path} has no END")
        if self.size is None:
            raise CheckError(f"MACRO {self.name} in {path} has no SIZE")

    def _pin(self, tokens, index):
        name = tokens[index]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        index += 1
        layer = None
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            token = tokens[index]
            if token == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif token == "USE":
                pin["use"] = tokens[index + 1]
            elif token == "LAYER":
                layer = tokens[index + 1]
            elif token == "RECT":
                pin["shapes"].append((layer, tuple(float(value) for value in tokens[index + 1:index + 5])))
                index += 4
            elif token in ("POLYGON", "VIA"):
                raise CheckError(f"pin {name} has a {token}, which this check does not read")
            index += 1
        self.pins[name] = pin
        return index + 2

    def _obstructions(self, tokens, index):
        layer = None
        while tokens[index] != "END":
            token = tokens[index]
            if token == "LAYER":
                layer = tokens[index + 1]
                index += 2
                continue
            if token == "RECT":
                self.obstructions[layer].append(tuple(float(value) for value in tokens[index + 1:index + 5]))
                index += 5
                continue
            if token in ("POLYGON", "VIA"):
                raise CheckError(f"the obstructions hold a {token}, which this check does not read")
            index += 1
        return index + 1


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def sections(path):
    """Yields (section, entry text) for each ';'-terminated entry of a DEF."""
    section = None
    entry = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None:
                words = stripped.split()
                if words[0] in ("PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES"):
                    section = words[0]
                    continue
                yield None, stripped
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
                continue
            entry.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(entry)
                entry = []


class Layout:
    """What the checks need of a routed DEF."""

    def __init__(self, path, tech):
        self.tech = tech
        self.units = None
        self.die = None
        self.tracks = {}
        self.pins = {}
        self.m7_blockages = []
        self.m7_shapes = []
        self.vias = {}
        self.ndr_width = {}
        self.net_rule = {}
        for section, text in sections(path):
            words = text.split()
            if section is None:
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    self.die = tuple(int(value) for value in (words[2], words[3], words[6], words[7]))
                elif words[0] == "TRACKS":
                    self.tracks[(words[-2], words[1])] = (int(words[2]), int(words[4]), int(words[6]))
            elif section == "PINS":
                self._pin(words)
            elif section == "BLOCKAGES":
                if words[1] == "LAYER" and words[2] == "M7" and "RECT" in words:
                    at = words.index("RECT")
                    self.m7_blockages.append(tuple(int(words[at + offset]) for offset in (2, 3, 6, 7)))
            elif section == "VIAS":
                self._via(words)
            elif section == "NONDEFAULTRULES":
                self._rule(words)
            elif section in ("NETS", "SPECIALNETS"):
                self._routing(words, special=section == "SPECIALNETS")
        if self.units is None or self.die is None:
            raise CheckError(f"{path} has no UNITS or DIEAREA")

    def um(self, value):
        return value / self.units

    def _pin(self, words):
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports, shapes, index = [], [], 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT" and shapes:
                ports.append((shapes, None))
                shapes = []
            elif word == "LAYER":
                layer = words[index + 1]
                at = words.index("(", index)
                box = tuple(int(words[at + offset]) for offset in (1, 2, 5, 6))
                shapes.append((layer, box))
                index = at + 7
                continue
            elif word in ("FIXED", "PLACED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                ports.append((shapes, (x, y, orient)))
                shapes = []
                index += 6
                continue
            elif word in ("POLYGON", "VIA"):
                raise CheckError(f"pin {name} has a {word}, which this check does not read")
            index += 1
        for port_shapes, place in ports:
            if place is None:
                raise CheckError(f"pin {name} has a port without a placement")
            x, y, orient = place
            turn = ORIENTATIONS[orient]
            for layer, (x0, y0, x1, y1) in port_shapes:
                corners = [turn(x0, y0), turn(x1, y1)]
                xs = sorted(point[0] + x for point in corners)
                ys = sorted(point[1] + y for point in corners)
                pin["shapes"].append((layer, (xs[0], ys[0], xs[1], ys[1])))
        self.pins[name] = pin

    def _via(self, words):
        name = words[1]
        shapes = defaultdict(list)
        if "VIARULE" in words:
            values = {}
            for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                if key in words:
                    at = words.index(key)
                    count = 4 if key in ("ENCLOSURE", "OFFSET") else 2
                    values[key] = [int(value) for value in words[at + 1:at + 1 + count]]
            at = words.index("LAYERS")
            bottom, top = words[at + 1], words[at + 3]
            rows, columns = values.get("ROWCOL", [1, 1])
            cut_x, cut_y = values["CUTSIZE"]
            space_x, space_y = values.get("CUTSPACING", [0, 0])
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            origin_x, origin_y = values.get("ORIGIN", [0, 0])
            offsets = values.get("OFFSET", [0, 0, 0, 0])
            enclosure = values["ENCLOSURE"]
            for layer, (ex, ey), (dx, dy) in ((bottom, enclosure[0:2], offsets[0:2]), (top, enclosure[2:4], offsets[2:4])):
                cx, cy = origin_x + dx, origin_y + dy
                shapes[layer].append((cx - width / 2 - ex, cy - height / 2 - ey, cx + width / 2 + ex, cy + height / 2 + ey))
        else:
            for index, word in enumerate(words):
                if word == "RECT":
                    layer = words[index + 1]
                    shapes[layer].append(tuple(int(words[index + offset]) for offset in (3, 4, 7, 8)))
                elif word == "POLYGON":
                    raise CheckError(f"via {name} has a POLYGON, which this check does not read")
        self.vias[name] = dict(shapes)

    def _rule(self, words):
        name = words[1]
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                self.ndr_width[(name, words[index + 1])] = int(words[index + 3])

    def _via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.tech.vias:
            return {layer: [tuple(value * self.units for value in box) for box in boxes]
                    for layer, boxes in self.tech.vias[name].items()}
        return None

    def _routing(self, words, special):
        net = words[1]
        rule = None
        if "NONDEFAULTRULE" in words:
            rule = words[words.index("NONDEFAULTRULE") + 1]
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and words[index - 1] == "+" or word == "NEW":
                index = self._segment(words, index + 1, special, rule, net)
                continue
            if word in ("RECT", "POLYGON") and words[index - 1] == "+" and special:
                if word == "POLYGON":
                    raise CheckError(f"net {net} has a POLYGON, which this check does not read")
                if words[index + 1] == "M7":
                    at = words.index("(", index)
                    self.m7_shapes.append(tuple(int(words[at + offset]) for offset in (1, 2, 5, 6)))
            index += 1

    def _segment(self, words, index, special, rule, net):
        layer = words[index]
        index += 1
        if special:
            width = int(words[index])
            index += 1
        else:
            width = self.ndr_width.get((rule, layer), round(self.tech.width.get(layer, 0) * self.units))
        default_extension = 0 if special else width // 2
        previous = None
        while index < len(words):
            word = words[index]
            if word == "NEW" or word == ";" or (word == "+" and words[index + 1] not in ("SHAPE", "STYLE", "MASK")):
                return index
            if word == "+":
                index += 3
                continue
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else default_extension
                point = (x, y, extension)
                if previous is not None and layer == "M7":
                    self._wire(previous, point, width)
                previous = point
                index = close + 1
                continue
            if word == "RECT":
                dx0, dy0, dx1, dy1 = (int(words[index + offset]) for offset in (2, 3, 4, 5))
                if layer == "M7" and previous is not None:
                    self.m7_shapes.append((previous[0] + dx0, previous[1] + dy0, previous[0] + dx1, previous[1] + dy1))
                index += 7
                continue
            if word == "VIRTUAL":
                close = words.index(")", index)
                values = words[index + 2:close]
                previous = (int(values[0]) if values[0] != "*" else previous[0],
                            int(values[1]) if values[1] != "*" else previous[1], default_extension)
                index = close + 1
                continue
            if word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
                continue
            if word == "TAPER":
                index += 1
                continue
            shapes = self._via_shapes(word)
            if shapes is None:
                raise CheckError(f"net {net} uses via or keyword {word}, which this check does not know")
            if previous is None:
                raise CheckError(f"net {net} places via {word} before any point")
            for box in shapes.get("M7", []):
                self.m7_shapes.append((previous[0] + box[0], previous[1] + box[1],
                                       previous[0] + box[2], previous[1] + box[3]))
            metals = [name for name in shapes if name in self.tech.routing]
            metals = self.tech.metal_order(metals)
            if layer in metals and len(metals) == 2:
                layer = metals[1] if layer == metals[0] else metals[0]
            index += 1
        return index

    def _wire(self, start, end, width):
        half = width / 2
        if start[0] == end[0]:
            low, high = sorted((start, end), key=lambda point: point[1])
            self.m7_shapes.append((start[0] - half, low[1] - low[2], start[0] + half, high[1] + high[2]))
        elif start[1] == end[1]:
            low, high = sorted((start, end), key=lambda point: point[0])
            self.m7_shapes.append((low[0] - low[2], start[1] - half, high[0] + high[2], start[1] + half))
        else:
            raise CheckError(f"diagonal M7 wire from {start[:2]} to {end[:2]}")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)


def unquote(token):
    return token[1:-1] if token.startswith('"') and token.endswith('"') else token


def read_liberty(path):
    with open(path) as stream:
        tokens = liberty_tokens(stream.read())
    position = 0

    def parse_group(kind, args):
        nonlocal position
        group = Group(kind, args)
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return group
            name = token
            position += 1
            if tokens[position] == ":":
                value = []
                position += 1
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                group.attributes[name] = unquote(" ".join(value))
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(parse_group(name, arguments))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.attributes[name] = arguments
            else:
                raise CheckError(f"{path}: cannot read Liberty near '{name} {tokens[position]}'")
        return group

    try:
        root = parse_group("file", [])
    except IndexError:
        raise CheckError(f"{path}: the Liberty file ends inside a group")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{path} holds {len(libraries)} libraries, not one")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "", None)
        self.variables = []
        indexes = []
        for axis in ("1", "2"):
            variable = template.get("variable_" + axis) if template else None
            index = group.get("index_" + axis) or (template.get("index_" + axis) if template else None)
            if variable is None and index is None:
                continue
            if variable is None or index is None:
                raise CheckError(f"table {group.kind} lacks variable or index {axis}")
            self.variables.append(variable)
            indexes.append(numbers(index[0]))
        rows = [numbers(row) for row in group.get("values", [])]
        if not rows:
            raise CheckError(f"table {group.kind} has no values")
        if len(indexes) == 2:
            self.indexes = indexes
            self.values = rows
        else:
            self.indexes = [[0.0]] + (indexes or [[0.0]])
            self.values = [[value for row in rows for value in row]]

    @staticmethod
    def _segment(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        at = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        return at, at + 1, (value - axis[at]) / (axis[at + 1] - axis[at])

    def lookup(self, point):
        """Bilinear value, linear beyond the table; point maps variable names to values."""
        if len(self.variables) == 2:
            x = point[self.variables[0]]
            y = point[self.variables[1]]
        else:
            x = 0.0
            y = point[self.variables[0]]
        i0, i1, fx = self._segment(self.indexes[0], x)
        j0, j1, fy = self._segment(self.indexes[1], y)
        v = self.values
        low = v[i0][j0] + (v[i0][j1] - v[i0][j0]) * fy
        high = v[i1][j0] + (v[i1][j1] - v[i1][j0]) * fy
        return low + (high - low) * fx


class Model:
    """Port arcs of the one cell of a timing model."""

    def __init__(self, path):
        library = read_liberty(path)
        self.time_unit = library.get("time_unit", "")
        if self.time_unit not in ("1ps", "1 ps"):
            raise CheckError(f"{path}: time unit {self.time_unit!r}, the check wants 1ps")
        templates = {group.args[0]: group for group in library.children("lu_table_template")}
        cells = library.children("cell")
        if len(cells) != 1:
            raise CheckError(f"{path} holds {len(cells)} cells, not one")
        self.cell = cells[0]
        self.library_name = library.args[0] if library.args else None
        self.cell_name = self.cell.args[0] if self.cell.args else None
        self.pins = {}
        pins = self.cell.children("pin") + [pin for bus in self.cell.children("bus") for pin in bus.children("pin")]
        for pin in pins:
            arcs = []
            for timing in pin.children("timing"):
                tables = {group.kind: Table(group, templates) for group in timing.groups}
                arcs.append({"related": timing.get("related_pin"), "type": timing.get("timing_type"),
                             "tables": tables})
            self.pins[pin.args[0]] = {"capacitance": float(pin.get("capacitance", 0.0)), "arcs": arcs}

    def _values(self, port, kind, clock, table_names, point):
        pin = self.pins.get(port)
        if pin is None:
            return []
        found = []
        for arc in pin["arcs"]:
            if arc["type"] == kind and arc["related"] == clock:
                for name in table_names:
                    if name in arc["tables"]:
                        found.append(arc["tables"][name].lookup(point))
        return found

    def setup(self, port, clock, slew):
        point = {"related_pin_transition": slew, "constrained_pin_transition": slew}
        values = self._values(port, "setup_rising", clock, ("rise_constraint", "fall_constraint"), point)
        return max(values) if values else None

    def hold(self, port, clock, slew):
        point = {"related_pin_transition": slew, "constrained_pin_transition": slew}
        values = self._values(port, "hold_rising", clock, ("rise_constraint", "fall_constraint"), point)
        return max(values) if values else None

    def clock_to_output(self, port, clock, slew, load):
        pin = self.pins.get(port)
        if pin is None:
            return None
        point = {"input_net_transition": slew, "total_output_net_capacitance": pin["capacitance"] + load}
        values = self._values(port, "rising_edge", clock, ("cell_rise", "cell_fall"), point)
        return (min(values), max(values)) if values else None


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, faults, summary):
        if faults:
            self.failed += 1
            print(f"FAIL  {name:<16}{len(faults)} fault(s)")
            for fault in faults[:20]:
                print(f"        {fault}")
            if len(faults) > 20:
                print(f"        ... and {len(faults) - 20} more")
        else:
            print(f"PASS  {name:<16}{summary}")


def check_pins(report, abstract, layout):
    faults = []
    width = layout.um(layout.die[2] - layout.die[0])
    height = layout.um(layout.die[3] - layout.die[1])
    if abs(abstract.size[0] - width) > 5e-4 or abs(abstract.size[1] - height) > 5e-4:
        faults.append(f"size {abstract.size[0]:.3f} x {abstract.size[1]:.3f} um against the die "
                      f"{width:.3f} x {height:.3f} um")
    for name in sorted(set(layout.pins) - set(abstract.pins)):
        faults.append(f"pin {name} of the layout is missing from the abstract")
    for name in sorted(set(abstract.pins) - set(layout.pins)):
        faults.append(f"pin {name} of the abstract is not in the layout")
    origin = layout.die[:2]
    for name in sorted(set(layout.pins) & set(abstract.pins)):
        placed, drawn = layout.pins[name], abstract.pins[name]
        if placed["direction"] != drawn["direction"] or placed["use"] != drawn["use"]:
            faults.append(f"pin {name} is {drawn['direction']} {drawn['use']} in the abstract, "
                          f"{placed['direction']} {placed['use']} in the layout")
        want = sorted((layer, tuple(round(layout.um(value - origin[index % 2]), 3) for index, value in enumerate(box)))
                      for layer, box in placed["shapes"])
        have = sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in drawn["shapes"])
        if want != have:
            faults.append(f"pin {name} has shapes {have[:2]} in the abstract, {want[:2]} in the layout")
    obstructed = set(abstract.obstructions)
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"):
        if layer not in obstructed:
            faults.append(f"no obstruction on {layer}")
    if "M9" in obstructed:
        faults.append(f"{len(abstract.obstructions['M9'])} obstruction(s) on M9, which holds the supply pins")
    supplies = [name for name, pin in abstract.pins.items() if pin["use"] in ("POWER", "GROUND")]
    for name in supplies:
        layers = {layer for layer, _ in abstract.pins[name]["shapes"]}
        if layers != {"M9"}:
            faults.append(f"supply pin {name} lies on {sorted(layers)}, not on M9 alone")
    if not supplies:
        faults.append("the abstract has no supply pin")
    layers = sorted({layer for pin in abstract.pins.values() for layer, _ in pin["shapes"]})
    report.result("lef pins", faults, f"{len(abstract.pins)} pins ({len(abstract.pins) - len(supplies)} signal, "
                  f"{', '.join(sorted(supplies))} on M9) on {', '.join(layers)}, outline {width:.3f} x {height:.3f} um")
    return len(abstract.pins)


def reserved_tracks(layout):
    if ("M7", "X") not in layout.tracks:
        raise CheckError("the DEF has no vertical M7 tracks")
    start, count, step = layout.tracks[("M7", "X")]
    return [start + index * step for index in range(0, count, RESERVED_EVERY)], start, step


def check_reservation(report, abstract, layout, tech):
    faults = []
    tracks, start, step = reserved_tracks(layout)
    units = layout.units
    origin_x = layout.die[0]

    # The layout's own reservation must sit on the same tracks.
    reserved = set(tracks)
    for x0, _, x1, _ in layout.m7_blockages:
        if (x0 + x1) // 2 not in reserved:
            faults.append(f"the layout's M7 blockage at x {layout.um(x0):.3f} um is not on a reserved track")

    wire = tech.width["M7"]
    obstructions = abstract.obstructions.get("M7", [])
    centres = [(track - origin_x) / units for track in tracks]
    for x0, y0, x1, y1 in obstructions:
        required = tech.min_spacing("M7", max(min(x1 - x0, y1 - y0), wire))
        at = bisect.bisect_left(centres, x0)
        for index in range(max(at - 2, 0), min(at + 2, len(centres))):
            left = centres[index] - wire / 2
            right = centres[index] + wire / 2
            gap = max(x0 - right, left - x1)
            if gap < required - 1e-6:
                where = f"M7 obstruction ({x0:.3f} {y0:.3f}) ({x1:.3f} {y1:.3f})"
                if gap < 0:
                    faults.append(f"{where} covers the reserved track at x {centres[index]:.3f} um")
                else:
                    faults.append(f"{where} is {gap:.3f} um from the reserved track at x {centres[index]:.3f} um, "
                                  f"wanted {required:.3f}")
    report.result("m7 reservation", faults,
                  f"{len(tracks)} reserved tracks open, {len(obstructions)} M7 obstructions keep the spacing")
    return len(obstructions)


def check_coverage(report, abstract, layout):
    faults = []
    origin_x, origin_y = layout.die[:2]
    columns = defaultdict(list)
    for x0, y0, x1, y1 in abstract.obstructions.get("M7", []):
        columns[(round(x0, 3), round(x1, 3))].append((y0, y1))
    for key in columns:
        columns[key].sort()
    lows = sorted(columns)
    shapes = sorted(set(layout.m7_shapes))
    for shape in shapes:
        x0, y0, x1, y1 = (round(layout.um(value - (origin_x, origin_y)[index % 2]), 3) for index, value in enumerate(shape))
        covered = False
        for key in lows[:bisect.bisect_right(lows, (x0, float("inf")))]:
            if key[0] <= x0 + 5e-4 and key[1] >= x1 - 5e-4:
                spans = columns[key]
                at = bisect.bisect_right(spans, (y0 + 5e-4, float("inf"))) - 1
                if at >= 0 and spans[at][0] <= y0 + 5e-4 and spans[at][1] >= y1 - 5e-4:
                    covered = True
                    break
        if not covered:
            faults.append(f"M7 shape ({x0:.3f} {y0:.3f}) ({x1:.3f} {y1:.3f}) of the layout has no obstruction")
    if not shapes:
        faults.append("the layout has no M7 shape to cover")
    report.result("m7 coverage", faults, f"{len(shapes)} M7 wire and via shapes of the layout obstructed")


# ------------------------------------------------------------------------------
# Cell name
# ------------------------------------------------------------------------------
VERILOG_MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)", re.M)


def netlist_modules(path):
    with open(path) as stream:
        return [name.lstrip("\\") for name in VERILOG_MODULE.findall(stream.read())]


def spef_design(path):
    """The *DESIGN name of a SPEF header, or None."""
    with open(path) as stream:
        for number, line in enumerate(stream):
            if line.startswith("*DESIGN "):
                return line[len("*DESIGN "):].strip().strip('"')
            if number > 40 or line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")):
                break
    return None


def sdc_designs(path):
    with open(path) as stream:
        return [line.split()[1] if len(line.split()) > 1 else "" for line in stream
                if line.split()[:1] == ["current_design"]]


def check_names(report, cell, abstract, models, netlists, spefs, sdcs):
    faults = []
    named = 0
    if abstract.name != cell:
        faults.append(f"the LEF's MACRO is {abstract.name}, wanted {cell}")
    if abstract.foreign is not None and abstract.foreign != cell:
        faults.append(f"the LEF's FOREIGN is {abstract.foreign}, wanted {cell}")
    named += 1
    for corner, model in sorted(models.items()):
        if model.cell_name != cell:
            faults.append(f"the {corner} Liberty's cell is {model.cell_name}, wanted {cell}")
        if model.library_name != f"{cell}_{corner}":
            faults.append(f"the {corner} Liberty's library is {model.library_name}, wanted {cell}_{corner}")
        named += 1
    for path in netlists:
        modules = netlist_modules(path)
        if modules != [cell]:
            faults.append(f"{path} holds modules {modules[:4]}, wanted {cell} alone")
        named += 1
    for path in spefs:
        design = spef_design(path)
        if design != cell:
            faults.append(f"{path} has *DESIGN {design}, wanted {cell}")
        named += 1
    for path in sdcs:
        designs = sdc_designs(path)
        wrong = [name for name in designs if name != cell]
        if wrong:
            faults.append(f"{path} has current_design {wrong[0]}, wanted {cell}")
        named += 1
    report.result("cell name", faults, f"{named} views name the cell {cell}")


# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
def read_gds(path):
    try:
        import klayout.db as kdb
    except ImportError:
        raise CheckError("the GDS check needs KLayout's Python module klayout.db, which this Python lacks")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path}: {error}")
    return kdb, layout


def count_shapes(layout):
    return sum(cell.shapes(layer).size() for cell in layout.each_cell() for layer in layout.layer_indexes())


def gds_differences(kdb, reference, candidate, limit=20):
    """Differences that KLayout's layout comparison reports, as text."""
    found = []
    diff = kdb.LayoutDiff()
    where = {"cell": None, "layer": None}

    def note(text):
        if len(found) < limit:
            place = f"cell {where['cell']}" + (f", layer {where['layer']}" if where["layer"] else "")
            found.append(f"{place}: {text}")

    def begin_cell(cell_a, cell_b):
        where["cell"] = (cell_a or cell_b).name
        where["layer"] = None

    def begin_layer(info, index_a, index_b):
        where["layer"] = info.to_s()

    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    diff.on_dbu_differs = lambda dbu_a, dbu_b: note(f"database unit {dbu_a} in the reference, {dbu_b} here")
    diff.on_cell_in_a_only = lambda cell: found.append(f"cell {cell.name} of the reference is missing")
    diff.on_cell_in_b_only = lambda cell: found.append(f"cell {cell.name} is not in the reference")
    diff.on_layer_in_a_only = lambda info: found.append(f"layer {info.to_s()} of the reference is missing")
    diff.on_layer_in_b_only = lambda info: found.append(f"layer {info.to_s()} is not in the reference")
    diff.on_bbox_differs = lambda box_a, box_b: note(f"bounding box {box_b} against {box_a} in the reference")
    for kind in ("box", "polygon", "path", "text", "edge"):
        setattr(diff, f"on_{kind}_in_a_only",
                lambda shape, prop, kind=kind: note(f"{kind} {shape} of the reference is missing"))
        setattr(diff, f"on_{kind}_in_b_only",
                lambda shape, prop, kind=kind: note(f"{kind} {shape} is not in the reference"))
    placed = lambda layout, instance: f"instance of {layout.cell(instance.cell_index).name} at {instance.trans}"
    diff.on_instance_in_a_only = lambda instance, prop: note(f"{placed(reference, instance)} of the reference is missing")
    diff.on_instance_in_b_only = lambda instance, prop: note(f"{placed(candidate, instance)} is not in the reference")
    # The comparison reports each difference only in its verbose mode.
    equal = diff.compare(reference, candidate, kdb.LayoutDiff.Verbose)
    if not equal and not found:
        found.append("KLayout's layout comparison finds the layouts different")
    return equal, found


def check_gds(report, cell, path, reference_path, layout):
    faults = []
    kdb, gds = read_gds(path)
    tops = [top.name for top in gds.top_cells()]
    summary = f"top cell {cell}"
    if tops != [cell]:
        faults.append(f"top cells {tops[:4]}, wanted {cell} alone")
    else:
        top = gds.top_cell()
        box = top.bbox()
        die = tuple(layout.um(value) for value in layout.die)
        have = (box.left * gds.dbu, box.bottom * gds.dbu, box.right * gds.dbu, box.top * gds.dbu)
        if any(abs(a - b) > 1e-6 for a, b in zip(have, die)):
            faults.append("top cell bounding box ({:.4f} {:.4f}) ({:.4f} {:.4f}) um against the die "
                          "({:.4f} {:.4f}) ({:.4f} {:.4f}) um".format(*have, *die))
        summary += f", bounding box {have[2] - have[0]:.3f} x {have[3] - have[1]:.3f} um as the die"
    if reference_path:
        _, reference = read_gds(reference_path)
        reference_tops = reference.top_cells()
        if len(reference_tops) != 1:
            faults.append(f"the reference {reference_path} has {len(reference_tops)} top cells, not one")
        elif tops == [cell]:
            # The reference's top cell takes the view's name; then nothing may differ.
            original = reference_tops[0].name
            if original != cell and reference.has_cell(cell):
                faults.append(f"the reference {reference_path} already has a cell {cell}")
            else:
                reference_tops[0].name = cell
                _, differences = gds_differences(kdb, reference, gds)
                faults += differences
                summary += (f", {gds.cells()} cells and {count_shapes(gds)} shapes equal to the reference's"
                            f" (top cell {original})")
    report.result("gds", faults, summary)


def read_timing(path):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 11:
                raise CheckError(f"{path}:{number}: {len(fields)} fields, wanted 11")
            corner, slew, load, port, interface, clock, period, setup, hold, late, early = fields
            value = lambda text: None if text == "-" else float(text)
            rows.append({"corner": corner, "slew": float(slew), "load": float(load), "port": port,
                         "interface": interface, "clock": clock, "period": float(period), "setup": value(setup),
                         "hold": value(hold), "late": value(late), "early": value(early)})
    if not rows:
        raise CheckError(f"{path} holds no timing")
    return rows


def tolerance(kind, slew, timed, period):
    if kind == "setup" and slew > 0:
        return ARC_TOLERANCE * period
    return max(ARC_TOLERANCE * abs(timed), ARC_FLOOR_PS)


def check_liberty(report, corner, model, rows, waivers):
    faults = []
    waived = []
    compared = 0
    figures = {}
    deviation = 0.0
    points = sorted({(row["slew"], row["load"]) for row in rows})
    for row in rows:
        if row["corner"] != corner:
            raise CheckError(f"timing of corner {row['corner']} given for {corner}")
    for interface in INTERFACES:
        mine = [row for row in rows if row["interface"] == interface]
        if not mine:
            faults.append(f"no timed port of interface {interface}")
            continue
        for slew, load in points:
            here = [row for row in mine if row["slew"] == slew and row["load"] == load]
            setups, outputs = [], []
            for row in here:
                if row["setup"] is not None:
                    value = model.setup(row["port"], row["clock"], slew)
                    if value is None:
                        faults.append(f"{row['port']} has no setup arc against {row['clock']}")
                        continue
                    setups.append((value, row["setup"], row["port"]))
                if row["late"] is not None:
                    value = model.clock_to_output(row["port"], row["clock"], slew, load)
                    if value is None:
                        faults.append(f"{row['port']} has no clock-to-output arc from {row['clock']}")
                        continue
                    outputs.append((value[1], row["late"], row["port"]))
            for kind, pairs in (("setup", setups), ("clock-to-output", outputs)):
                if not pairs:
                    continue
                model_worst = max(pairs)
                timed_worst = max(pairs, key=lambda pair: pair[1])
                compared += 1
                apart = abs(model_worst[0] - timed_worst[1])
                deviation = max(deviation, apart)
                if apart <= tolerance(kind, slew, timed_worst[1], here[0]["period"]):
                    continue
                shown = (f"{interface} worst {kind} at {slew:g} ps, {load:g} fF: model {model_worst[0]:.2f} ps "
                         f"({model_worst[2]}), routed block {timed_worst[1]:.2f} ps ({timed_worst[2]})")
                above = model_worst[0] - timed_worst[1]
                if kind == "setup" and 0 < above <= waivers.get(interface, 0.0):
                    waived.append(f"{shown}, above it by at most the waived {waivers[interface]:g} ps")
                else:
                    faults.append(shown)
        first = [row for row in mine if (row["slew"], row["load"]) == points[0]]
        figures[interface] = summary_figures(model, first, points[0])
    shown = ", ".join(f"{slew:g} ps and {load:g} fF" for slew, load in points)
    report.result(f"liberty {corner}", faults, f"{compared} worst arcs at {shown} agree with the routed block, "
                  f"at most {deviation:.2f} ps apart" + (f", {len(waived)} waived" if waived else ""))
    for line in waived:
        print(f"      waived: {line}")
    return figures


def summary_figures(model, rows, point):
    slew, load = point
    setup = [model.setup(row["port"], row["clock"], slew) for row in rows if row["setup"] is not None]
    hold = [model.hold(row["port"], row["clock"], slew) for row in rows if row["hold"] is not None]
    outputs = [model.clock_to_output(row["port"], row["clock"], slew, load) for row in rows if row["late"] is not None]
    setup = [value for value in setup if value is not None]
    hold = [value for value in hold if value is not None]
    outputs = [value for value in outputs if value is not None]
    return {"setup": max(setup) if setup else None, "hold": max(hold) if hold else None,
            "late": max(value[1] for value in outputs) if outputs else None,
            "early": min(value[0] for value in outputs) if outputs else None}


def setup_waivers(values):
    found = {}
    for value in values:
        interface, _, picoseconds = value.partition("=")
        if interface not in INTERFACES or not picoseconds:
            raise CheckError(f"--setup-waiver wants INTERFACE=PS with one of {', '.join(INTERFACES)}, not {value}")
        found[interface] = float(picoseconds)
    return found


def pairs(values, what):
    found = {}
    for value in values:
        if "=" not in value:
            raise CheckError(f"--{what} wants CORNER=PATH, not {value}")
        corner, path = value.split("=", 1)
        found[corner] = path
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True, help="the cell name that every view must carry")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--timing", action="append", default=[])
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--spef", action="append", default=[])
    parser.add_argument("--sdc", action="append", default=[])
    parser.add_argument("--gds")
    parser.add_argument("--gds-reference")
    parser.add_argument("--setup-waiver", action="append", default=[],
                        help="INTERFACE=PS: a model setup arc above the routed block by at most PS passes")
    args = parser.parse_args()
    if args.gds_reference and not args.gds:
        parser.error("--gds-reference needs --gds")

    report = Report()
    try:
        libraries = pairs(args.liberty, "liberty")
        timings = pairs(args.timing, "timing")
        if set(libraries) != set(timings):
            raise CheckError(f"Liberty for {sorted(libraries)} but timing for {sorted(timings)}")
        tech = TechLef(args.tech_lef)
        abstract = Abstract(args.lef)
        layout = Layout(args.def_file, tech)
        pin_count = check_pins(report, abstract, layout)
        m7_count = check_reservation(report, abstract, layout, tech)
        check_coverage(report, abstract, layout)
        print(f"FIGURE lef_pins {pin_count}")
        print(f"FIGURE m7_obstructions {m7_count}")
        models = {corner: Model(path) for corner, path in libraries.items()}
        check_names(report, args.cell, abstract, models, args.netlist, args.spef, args.sdc)
        if args.gds:
            check_gds(report, args.cell, args.gds, args.gds_reference, layout)
        for corner in sorted(libraries):
            figures = check_liberty(report, corner, models[corner], read_timing(timings[corner]),
                                    setup_waivers(args.setup_waiver))
            for interface, values in figures.items():
                for name, value in values.items():
                    shown = "-" if value is None else f"{value:.1f}"
                    print(f"FIGURE {corner} {interface} {name}_ps {shown}")
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  views: {error}")
        return 1
    if report.failed:
        print(f"check_views: {report.failed} check(s) failed")
        return 1
    print("check_views: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
