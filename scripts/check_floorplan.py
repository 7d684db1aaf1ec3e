#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py          Placed layout against the floorplan targets
# ==============================================================================
"""Holds a placed DEF and the flow settings to the floorplan of a layout of ame_top.

Usage: check_floorplan.py --def PLACED --floorplan-def FLOORPLAN --config CONFIG --platform DIR
"""

import argparse
import glob
import math
import os
import re
import sys

# Utilization at floorplan may differ from the target by this many points. The
# outline is snapped to whole rows and sites and its south edge to the M4 track
# grid (under 0.3 points), and the floorplan's own repair resizes and removes
# cells after the outline is measured (about 0.1 points so far).
UTILIZATION_TOLERANCE = 1.0
ASPECT_TOLERANCE = 0.01

# The die that the layout's settings state (FLOORPLAN_DIE_AREA), held to the
# DEF's database unit.
DIE_TOLERANCE_UM = 0.0005

WEST_INTERFACES = ("desc_", "ref_", "org_")
EAST_INTERFACES = ("res_",)
# Every macro is flipped north to south, so its read data pins lie next to
# the logic band, and the row may stand up to one M4 pitch above the core's
# south edge to put the flipped pins on the track grid.
FLIPPED = ("S", "FS")
ROW_LIFT_UM = 0.048
# A channel may differ from its set width by placement on the site grid.
CHANNEL_TOLERANCE_UM = 0.25
RESERVED_EVERY = 3

# The reservation is measured on M7 and on the cuts either side of it.
M7_LAYERS = ("M7", "V6", "V7")

# DEF orientation: (x, y) of a via's shape as placed
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}

# Net attributes that carry no geometry
NET_ATTRIBUTES = ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "PROPERTY", "FIXEDBUMP",
                  "FREQUENCY", "XTALK", "SHIELDNET", "NONDEFAULTRULE", "VOLTAGE", "SYNTHESIZED")


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
def read_config(path, platform, settings=None):
    """Variables of a make include and the files it includes, with
    $(PLATFORM_DIR) resolved. An include is found from the working folder."""
    settings = {} if settings is None else settings
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        included = re.match(r"\s*include\s+(\S+)", line)
        if included:
            read_config(included.group(1), platform, settings)
            continue
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).split("#")[0].strip()
    for name, value in settings.items():
        settings[name] = value.replace("$(PLATFORM_DIR)", platform)
    return settings


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
class Library:
    def __init__(self):
        self.sizes = {}           # master: (width, height) in um
        self.classes = {}         # master: CLASS words
        self.pin_faces = {}       # master: edge that holds its signal pins, unturned
        self.clock_pins = {}      # master: centre of its clk pin, unturned
        self.layers = {}          # layer: {width, spacing table, direction}
        self.vias = {}            # tech via: [(layer, rect um)]
        self.sites = {}           # site: (width, height) in um

    def read(self, path):
        lines = open(path).read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                index = self._read_macro(lines, index, words[1])
            elif words[:1] == ["LAYER"] and len(words) == 2:
                index = self._read_layer(lines, index, words[1])
            elif words[:1] == ["VIA"] and len(words) >= 2:
                index = self._read_via(lines, index, words[1])
            elif words[:1] == ["SITE"] and len(words) == 2:
                index = self._read_site(lines, index, words[1])
            else:
                index += 1

    def _read_macro(self, lines, index, name):
        pins_x = []
        width = height = 0.0
        in_signal_pin = False
        pin = None
        for index in range(index + 1, len(lines)):
            words = lines[index].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                break
            if words[0] == "SIZE":
                width, height = float(words[1]), float(words[3])
            elif words[0] == "CLASS":
                self.classes[name] = words[1:]
            elif words[0] == "PIN":
                in_signal_pin = True
                pin = words[1]
            elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                in_signal_pin = False
            elif words[0] == "RECT" and in_signal_pin:
                pins_x.append((float(words[1]) + float(words[3])) / 2.0)
                if pin == "clk":
                    self.clock_pins[name] = ((float(words[1]) + float(words[3])) / 2.0,
                                             (float(words[2]) + float(words[4])) / 2.0)
            elif words[0] == "OBS":
                in_signal_pin = False
        self.sizes[name] = (width, height)
        if pins_x and width:
            middle = sum(pins_x) / len(pins_x)
            self.pin_faces[name] = "west" if middle < width / 4 else "east" if middle > 3 * width / 4 else "none"
        return index + 1

    def _read_layer(self, lines, index, name):
        layer = {"width": None, "spacing": [], "direction": None}
        table = False
        for index in range(index + 1, len(lines)):
            words = lines[index].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "END" and words[1:2] == [name]:
                break
            if words[0] == "WIDTH" and not table and layer["width"] is None:
                layer["width"] = float(words[1])
            elif words[0] == "DIRECTION":
                layer["direction"] = words[1]
            elif words[0] == "SPACING" and len(words) == 2 and not layer["spacing"]:
                layer["spacing"] = [(0.0, float(words[1]))]
            elif words[0] == "SPACINGTABLE":
                table = True
                layer["spacing"] = []
            elif table and words[0] == "WIDTH":
                layer["spacing"].append((float(words[1]), float(words[2])))
        if name not in self.layers or self.layers[name]["width"] is None:
            self.layers[name] = layer
        return index + 1

    def _read_site(self, lines, index, name):
        for index in range(index + 1, len(lines)):
            words = lines[index].replace(";", " ").split()
            if words[:1] == ["SIZE"]:
                self.sites[name] = (float(words[1]), float(words[3]))
            if words[:1] == ["END"]:
                break
        return index + 1

    def _read_via(self, lines, index, name):
        shapes = []
        layer = None
        for index in range(index + 1, len(lines)):
            words = lines[index].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "END" and words[1:2] == [name]:
                break
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        self.vias[name] = shapes
        return index + 1

    def spacing(self, layer, width):
        """Spacing that the layer asks between a wire of this width and a neighbour."""
        rows = self.layers[layer]["spacing"]
        required = rows[0][1]
        for least_width, value in rows:
            if width >= least_width - 1e-9:
                required = value
        return required


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
class DefError(Exception):
    pass


class Layout:
    def __init__(self, path, library):
        self.library = library
        self.dbu = 1000
        self.die = None
        self.rows = []            # (x1, y1, x2, y2) in um
        self.tracks = {}          # (layer, axis): (start, count, step) in dbu
        self.components = {}      # name: (master, x, y, orientation, status)
        self.pins = {}            # name: [(layer, x, y)]
        self.pin_use = {}
        self.blockages = []       # (layer or None, rect um, kind)
        self.vias = {}            # design via: [(layer, rect um)]
        self.special = []         # (net, use, layer, rect um) of special wires
        self.rules = {}           # non-default rule: {layer: (width, spacing) um}
        self.shapes = []          # (net, use, layer, rect um, rule) on M7_LAYERS, wires and vias
        self.routed_layers = set()
        self._read(path)

    def um(self, value):
        return float(value) / self.dbu

    def _read(self, path):
        section = None
        statement = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.dbu = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                        self.die = tuple(self.um(value) for value in numbers[:4])
                    elif words[0] == "ROW":
                        self._read_row(words)
                    elif words[0] == "TRACKS":
                        self.tracks[(words[words.index("LAYER") + 1], words[1])] = (
                            int(words[2]), int(words[4]), int(words[6]))
                    elif words[0] in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "NONDEFAULTRULES",
                                      "SPECIALNETS", "NETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    if statement:
                        self._read_statement(section, statement)
                    section = None
                    statement = []
                    continue
                if words[0] == "-" and statement:
                    self._read_statement(section, statement)
                    statement = []
                statement.extend(words)
                if section in ("COMPONENTS", "VIAS", "BLOCKAGES") and words[-1] == ";":
                    self._read_statement(section, statement)
                    statement = []

    def _read_row(self, words):
        x, y = int(words[3]), int(words[4])
        count_x = int(words[7])
        step_x = int(words[11]) if len(words) > 11 else 0
        self.rows.append((words[2], x, y, x + count_x * step_x))

    def _read_statement(self, section, words):
        if section == "COMPONENTS":
            self._read_component(words)
        elif section == "PINS":
            self._read_pin(words)
        elif section == "VIAS":
            self._read_design_via(words)
        elif section == "BLOCKAGES":
            self._read_blockage(words)
        elif section == "NONDEFAULTRULES":
            self._read_rule(words)
        elif section in ("SPECIALNETS", "NETS"):
            try:
                self._read_net(words, section == "SPECIALNETS")
            except (IndexError, ValueError, KeyError) as error:
                raise DefError(f"{section} {words[1]}: unreadable routing ({error!r})")

    def _read_component(self, words):
        name, master = words[1], words[2]
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                at = words.index(status)
                self.components[name] = (master, self.um(words[at + 2]), self.um(words[at + 3]),
                                         words[at + 5], status)
                return
        self.components[name] = (master, None, None, None, "UNPLACED")

    def _read_pin(self, words):
        name = words[1]
        self.pin_use[name] = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        ports = []
        layer = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
            elif word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index + 1] == "(":
                ports.append((layer, self.um(words[index + 2]), self.um(words[index + 3])))
        self.pins[name] = ports

    def _read_design_via(self, words):
        name = words[1]
        shapes = []
        if "PATTERN" in words or "POLYGON" in words:
            raise DefError(f"via {name}: cut patterns and polygons are not read")
        if "VIARULE" in words:
            value = lambda key, count: [int(item) for item in words[words.index(key) + 1:words.index(key) + 1 + count]]
            cut_w, cut_h = value("CUTSIZE", 2)
            layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
            space_x, space_y = value("CUTSPACING", 2)
            bottom_x, bottom_y, top_x, top_y = value("ENCLOSURE", 4)
            rows, columns = value("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
            offset = value("OFFSET", 4) if "OFFSET" in words else [0, 0, 0, 0]
            origin = value("ORIGIN", 2) if "ORIGIN" in words else [0, 0]
            array_w = columns * cut_w + (columns - 1) * space_x
            array_h = rows * cut_h + (rows - 1) * space_y
            for layer, enclosure_x, enclosure_y, shift in (
                    (layers[0], bottom_x, bottom_y, offset[0:2]), (layers[2], top_x, top_y, offset[2:4])):
                x1 = origin[0] + shift[0] - array_w / 2 - enclosure_x
                y1 = origin[1] + shift[1] - array_h / 2 - enclosure_y
                shapes.append((layer, (self.um(x1), self.um(y1),
                                       self.um(x1 + array_w + 2 * enclosure_x),
                                       self.um(y1 + array_h + 2 * enclosure_y))))
            for row in range(rows):
                for column in range(columns):
                    x1 = origin[0] - array_w / 2 + column * (cut_w + space_x)
                    y1 = origin[1] - array_h / 2 + row * (cut_h + space_y)
                    shapes.append((layers[1], (self.um(x1), self.um(y1), self.um(x1 + cut_w), self.um(y1 + cut_h))))
        else:
            for index, word in enumerate(words):
                if word == "RECT":
                    start = words.index("(", index)
                    numbers = [int(item) for item in words[start:start + 6] if item not in ("(", ")")]
                    shapes.append((words[index + 1], tuple(self.um(item) for item in numbers[:4])))
        self.vias[name] = shapes

    def _read_blockage(self, words):
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        kind = "soft" if "SOFT" in words else "placement" if "PLACEMENT" in words else "routing"
        numbers = []
        for index, word in enumerate(words):
            if word == "RECT":
                numbers = [int(item) for item in words[index + 1:index + 8] if re.match(r"-?\d+$", item)]
        if len(numbers) >= 4:
            self.blockages.append((layer, tuple(self.um(item) for item in numbers[:4]), kind))

    def _read_rule(self, words):
        layers = {}
        index = 0
        while index < len(words):
            if words[index] == "LAYER":
                layer = words[index + 1]
                values = {}
                index += 2
                while index + 1 < len(words) and words[index] not in ("+", ";"):
                    values[words[index]] = words[index + 1]
                    index += 2
                layers[layer] = (self.um(values["WIDTH"]), self.um(values["SPACING"]) if "SPACING" in values else None)
            else:
                index += 1
        self.rules[words[1]] = layers

    # --------------------------------------------------------------------------
    # Routing of NETS and SPECIALNETS
    # --------------------------------------------------------------------------
    # Every wire, patch and via of a net is read; the shapes that fall on
    # M7_LAYERS are kept. Anything the reader does not know is an error, so
    # that no shape can slip past the M7 check unmeasured.
    def _read_net(self, words, special):
        net = words[1]
        use, rule = "SIGNAL", None
        for index in range(len(words) - 2):
            if words[index] == "+" and words[index + 1] == "USE":
                use = words[index + 2]
            elif words[index] == "+" and words[index + 1] == "NONDEFAULTRULE":
                rule = words[index + 2]
        if rule is not None and rule not in self.rules:
            raise DefError(f"net {net}: unknown non-default rule {rule}")

        index = 2
        while index < len(words) and words[index] not in ("+", ";"):
            index = words.index(")", index) + 1 if words[index] == "(" else index + 1
        while index < len(words) and words[index] != ";":
            if words[index] != "+":
                raise DefError(f"net {net}: unexpected '{words[index]}'")
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD") or (special and key == "SHIELD"):
                index += 3 if key == "SHIELD" else 2
                index = self._read_paths(net, use, rule, words, index, special)
            elif special and key == "RECT":
                index = self._read_special_rect(net, use, words, index + 2)
            elif special and key == "POLYGON":
                if words[index + 2] in M7_LAYERS:
                    raise DefError(f"net {net}: polygon on {words[index + 2]}")
                index = self._skip_attribute(words, index + 2)
            elif special and key == "VIA":
                index = self._read_special_via_list(net, use, words, index + 2)
            elif key in NET_ATTRIBUTES:
                index = self._skip_attribute(words, index + 2)
            else:
                raise DefError(f"net {net}: unknown statement '+ {key}'")

    @staticmethod
    def _skip_attribute(words, index):
        while index < len(words) and words[index] not in ("+", ";"):
            index += 1
        return index

    def _wire_width(self, layer, rule, tapered):
        if rule and not tapered and layer in self.rules[rule]:
            return round(self.rules[rule][layer][0] * self.dbu)
        width = self.library.layers.get(layer, {}).get("width")
        if width is None:
            raise DefError(f"layer {layer} has no width in the LEF")
        return round(width * self.dbu)

    def _read_paths(self, net, use, rule, words, index, special):
        while True:
            layer = words[index]
            index += 1
            tapered = False
            if special:
                width = int(words[index])
                index += 1
            else:
                while words[index] in ("TAPER", "TAPERRULE", "STYLE"):
                    if words[index] == "STYLE":
                        raise DefError(f"net {net}: styled wire on {layer}")
                    tapered = True
                    index += 1 if words[index] == "TAPER" else 2
                width = None
            index = self._read_points(net, use, rule, tapered, words, index, layer, width, special)
            if words[index] != "NEW":
                return index
            index += 1

    def _read_points(self, net, use, rule, tapered, words, index, layer, width, special):
        last = None
        joined = False
        wire_rule = None if special else rule
        if not special:
            self.routed_layers.add(layer)
        while index < len(words):
            word = words[index]
            if word in ("NEW", ";") or (word == "+" and not (special and words[index + 1] in ("SHAPE", "STYLE", "MASK"))):
                break
            if word == "+":
                if words[index + 1] == "STYLE":
                    raise DefError(f"net {net}: styled wire on {layer}")
                index += 3
            elif word == "MASK":
                index += 2
            elif word in ("(", "VIRTUAL"):
                if word == "VIRTUAL":
                    index += 1
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) not in (2, 3):
                    raise DefError(f"net {net}: point ( {' '.join(values)} )")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                point = (x, y, int(values[2]) if len(values) == 3 else None)
                if last is not None and joined and word == "(":
                    wire = width if special else self._wire_width(layer, rule, tapered)
                    if wire > 0:
                        rect = self._segment(net, last, point, wire, 0 if special else wire // 2)
                        self._add_shape(net, use, layer, rect, wire_rule, special)
                last = point
                joined = True
                index = close + 1
            elif word == "RECT":
                values = [int(value) for value in words[index + 2:index + 6]]
                if last is None or words[index + 1] != "(" or words[index + 6] != ")":
                    raise DefError(f"net {net}: patch without a point")
                rect = (last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3])
                self._add_shape(net, use, layer, rect, wire_rule, special)
                index += 7
            else:
                if last is None:
                    raise DefError(f"net {net}: via {word} without a point")
                index += 1
                orientation = "N"
                if index < len(words) and words[index] in ORIENTATIONS:
                    orientation = words[index]
                    index += 1
                columns = rows = 1
                step_x = step_y = 0
                if special and words[index] == "DO":
                    columns, rows = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = int(words[index + 5]), int(words[index + 6])
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        layers = self._add_via(net, use, word, orientation, last[0] + column * step_x,
                                               last[1] + row * step_y, special)
                others = [name for name in layers if name != layer]
                if layer not in layers or len(others) != 1:
                    raise DefError(f"net {net}: via {word} does not join {layer} to one other layer")
                layer = others[0]
                if not special:
                    self.routed_layers.add(layer)
        return index

    def _segment(self, net, start, end, width, extension):
        half = width // 2 if width % 2 == 0 else width / 2
        ends = [extension if point[2] is None else point[2] for point in (start, end)]
        if start[0] == end[0]:
            (low, low_end), (high, high_end) = sorted(zip((start, end), ends), key=lambda item: item[0][1])
            return (start[0] - half, low[1] - low_end, start[0] + half, high[1] + high_end)
        if start[1] == end[1]:
            (low, low_end), (high, high_end) = sorted(zip((start, end), ends), key=lambda item: item[0][0])
            return (low[0] - low_end, start[1] - half, high[0] + high_end, start[1] + half)
        raise DefError(f"net {net}: diagonal wire from {start[:2]} to {end[:2]}")

    def _add_shape(self, net, use, layer, rect, rule, special):
        box = tuple(self.um(value) for value in (min(rect[0], rect[2]), min(rect[1], rect[3]),
                                                 max(rect[0], rect[2]), max(rect[1], rect[3])))
        if special:
            self.special.append((net, use, layer, box))
        if layer in M7_LAYERS:
            self.shapes.append((net, use, layer, box, rule))

    def _add_via(self, net, use, name, orientation, x, y, special):
        shapes = self.vias.get(name) or self.library.vias.get(name)
        if not shapes:
            raise DefError(f"net {net}: via {name} is in neither the DEF nor the LEF")
        turn = ORIENTATIONS[orientation]
        origin = (self.um(x), self.um(y))
        layers = []
        for layer, rect in shapes:
            if self.library.layers.get(layer, {}).get("direction") and layer not in layers:
                layers.append(layer)
            if layer not in M7_LAYERS:
                continue
            corners = [turn(rect[0], rect[1]), turn(rect[2], rect[3])]
            box = (origin[0] + min(c[0] for c in corners), origin[1] + min(c[1] for c in corners),
                   origin[0] + max(c[0] for c in corners), origin[1] + max(c[1] for c in corners))
            self.shapes.append((net, use, layer, box, None))
        return layers

    def _read_special_rect(self, net, use, words, index):
        layer = words[index]
        index += 1
        if words[index] == "+":
            index += 3
        numbers = []
        while len(numbers) < 4:
            if words[index] not in ("(", ")"):
                numbers.append(int(words[index]))
            index += 1
        self._add_shape(net, use, layer, tuple(numbers), None, True)
        return index + 1

    def _read_special_via_list(self, net, use, words, index):
        name = words[index]
        index += 1
        orientation = "N"
        if words[index] in ORIENTATIONS:
            orientation = words[index]
            index += 1
        while index < len(words) and words[index] == "(":
            self._add_via(net, use, name, orientation, int(words[index + 1]), int(words[index + 2]), True)
            index += 4
        return index

    def core(self, library):
        """Core area as the extent of the rows, in um."""
        site_height = max(library.sites[row[0]][1] for row in self.rows)
        x1 = min(row[1] for row in self.rows)
        y1 = min(row[2] for row in self.rows)
        x2 = max(row[3] for row in self.rows)
        y2 = max(row[2] for row in self.rows)
        return (self.um(x1), self.um(y1), self.um(x2), self.um(y2) + site_height)


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def placed_box(library, master, x, y, orientation):
    width, height = library.sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def pin_face(library, master, orientation):
    face = library.pin_faces.get(master, "none")
    if orientation in ("FN", "S") and face in ("west", "east"):
        face = "east" if face == "west" else "west"
    return face


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, faults, detail=""):
        if faults:
            self.failed += 1
            print(f"FAIL  {name}: {faults[0]}")
            for fault in faults[1:5]:
                print(f"        {fault}")
            if len(faults) > 5:
                print(f"        and {len(faults) - 5} more")
        else:
            self.passed += 1
            print(f"PASS  {name}" + (f": {detail}" if detail else ""))


def check_utilization(report, library, floorplan, settings):
    target = float(settings["UTILIZATION_TARGET"])
    cell_area = macro_area = 0.0
    for master, *_ in floorplan.components.values():
        width, height = library.sizes[master]
        words = library.classes.get(master, [])
        if words[:1] == ["BLOCK"]:
            macro_area += width * height
        elif "WELLTAP" not in words and "ENDCAP" not in words:
            cell_area += width * height
    core = floorplan.core(library)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    measured = 100.0 * (cell_area + macro_area) / core_area
    faults = []
    if abs(measured - target) > UTILIZATION_TOLERANCE:
        faults.append(f"{measured:.2f}% against {target:g}% +- {UTILIZATION_TOLERANCE}")
    report.result("utilization", faults, f"{measured:.2f}% of {core_area:.0f} um2 at floorplan")


def check_outline(report, layout, settings):
    target = float(settings["ASPECT_TARGET"])
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    aspect = width / height
    faults = []
    die = [float(value) for value in settings["FLOORPLAN_DIE_AREA"].split()]
    frozen = (die[2] - die[0], die[3] - die[1])
    if abs(width - frozen[0]) > DIE_TOLERANCE_UM or abs(height - frozen[1]) > DIE_TOLERANCE_UM:
        faults.append(f"die {width:.3f} x {height:.3f} um against the layout's "
                      f"{frozen[0]:.3f} x {frozen[1]:.3f} um")
    if abs(aspect / target - 1.0) > ASPECT_TOLERANCE:
        faults.append(f"die {width:.3f} x {height:.3f} um is {aspect:.3f}:1 against {target:.2f}:1")
    report.result("outline", faults, f"{width:.3f} x {height:.3f} um, {aspect:.4f}:1")


def macro_top(library, layout):
    tops = [placed_box(library, master, x, y, orientation)[3]
            for master, x, y, orientation, _ in layout.components.values()
            if library.classes.get(master, [])[:1] == ["BLOCK"] and x is not None]
    return max(tops) if tops else layout.core(library)[1]


def check_pins(report, library, layout):
    die = layout.die
    band_low = macro_top(library, layout)
    faults = []
    counts = {"west": 0, "east": 0, "north": 0}
    for name, ports in sorted(layout.pins.items()):
        if layout.pin_use.get(name) in ("POWER", "GROUND"):
            continue
        if name.startswith(WEST_INTERFACES):
            wanted = "west"
        elif name.startswith(EAST_INTERFACES):
            wanted = "east"
        else:
            wanted = "north"
        if not ports:
            faults.append(f"{name} is not placed")
            continue
        for layer, x, y in ports:
            distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            edge = min(distances, key=distances.get)
            if edge != wanted:
                faults.append(f"{name} is on the {edge} edge, wanted {wanted}")
            elif wanted in ("west", "east") and y < band_low:
                faults.append(f"{name} at y {y:.3f} um lies below the logic band ({band_low:.3f} um)")
            else:
                counts[wanted] += 1
    report.result("pin sides", faults, ", ".join(f"{count} {edge}" for edge, count in counts.items()))


def check_macros(report, library, layout, settings):
    core = layout.core(library)
    faults = []
    macros = []
    # the layout's pin channels from west to east, each with the wrappers of
    # the macros that face it (west member first) and its width
    try:
        channel_list = [tuple(members.split("+")) for members in settings["MACRO_CHANNELS"].split()]
        widths = [float(width) for width in settings["MACRO_CHANNEL_WIDTHS"].split()]
    except (KeyError, ValueError) as error:
        report.result("macro row", [f"the settings give no usable MACRO_CHANNELS and MACRO_CHANNEL_WIDTHS ({error})"])
        return
    if not channel_list or len(widths) != len(channel_list):
        report.result("macro row", [f"{len(widths)} channel widths for {len(channel_list)} channels"])
        return
    channel_of = {}
    for channel, members in enumerate(channel_list):
        for position, wrapper in enumerate(members):
            role = "single" if len(members) == 1 else ("west", "east")[position]
            channel_of[wrapper] = (channel, role)
    for name, (master, x, y, orientation, status) in layout.components.items():
        if library.classes.get(master, [])[:1] != ["BLOCK"]:
            continue
        if x is None:
            faults.append(f"{name} is not placed")
            continue
        wrapper = name.replace("\\", "").split("/")[0]
        if wrapper not in channel_of:
            faults.append(f"{name} belongs to no channel of the row")
            continue
        channel, role = channel_of[wrapper]
        macros.append((x, name, master, y, orientation, wrapper, channel, role))
    macros.sort()
    if not macros:
        report.result("macro row", ["no macros"])
        return
    order = [macro[5] for macro in macros]
    wanted = [wrapper for members in channel_list for wrapper in members]
    if order != wanted:
        faults.append(f"row order west to east is {' '.join(order)}, wanted {' '.join(wanted)}")
    for x, name, master, y, orientation, wrapper, channel, role in macros:
        if not core[1] - 1e-3 <= y < core[1] + ROW_LIFT_UM - 1e-3:
            faults.append(f"{name} at y {y:.3f} um is not within {ROW_LIFT_UM} um above the core's south edge "
                          f"({core[1]:.3f} um)")
        if orientation not in FLIPPED:
            faults.append(f"{name} ({orientation}) is not flipped north to south, so its read data pins "
                          f"lie away from the logic band")
    boxes = [(name, placed_box(library, master, x, y, orientation)) for x, name, master, y, orientation, *_ in macros]
    for index, (name, box) in enumerate(boxes):
        if box[0] < core[0] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.append(f"{name} leaves the core")
        for other, other_box in boxes[index + 1:]:
            if overlaps(box, other_box):
                faults.append(f"{name} overlaps {other}")
    channels = []
    for index, (x, name, master, y, orientation, wrapper, channel, role) in enumerate(macros):
        face = pin_face(library, master, orientation)
        if role == "west" and face != "east":
            faults.append(f"{name} ({orientation}) faces {face}; the west member of a pair must face east")
        if role == "east" and face != "west":
            faults.append(f"{name} ({orientation}) faces {face}; the east member of a pair must face west")
        if role == "single" and face not in ("west", "east"):
            faults.append(f"{name} has no pin face to the west or east")
        gap = None
        if role == "west" and index + 1 < len(macros) and macros[index + 1][6] == channel:
            gap = macros[index + 1][0] - boxes[index][1][2]
        elif role == "single" and face == "west":
            gap = boxes[index][1][0] - (boxes[index - 1][1][2] if index > 0 else core[0])
        elif role == "single" and face == "east":
            gap = (boxes[index + 1][1][0] if index + 1 < len(boxes) else core[2]) - boxes[index][1][2]
        if gap is not None:
            channels.append(gap)
            if abs(gap - widths[channel]) > CHANNEL_TOLERANCE_UM:
                faults.append(f"pin channel of {wrapper} is {gap:.2f} um, set to {widths[channel]:.2f} um")
    rows = sorted({round(macro[3], 3) for macro in macros})
    detail = f"{len(macros)} macros flipped at y {' '.join(f'{row:.3f}' for row in rows)} um, channels " + \
        " ".join(f"{gap:.2f}" for gap in channels) + " um"
    report.result("macro row", faults, detail)


def check_keepouts(report, library, layout, settings):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    keepouts = []
    for name, (master, x, y, orientation, _) in layout.components.items():
        if library.classes.get(master, [])[:1] == ["BLOCK"] and x is not None:
            box = placed_box(library, master, x, y, orientation)
            keepouts.append((name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
    faults = []
    for name, (master, x, y, orientation, _) in layout.components.items():
        if library.classes.get(master, [])[:1] == ["BLOCK"] or x is None:
            continue
        box = placed_box(library, master, x, y, orientation)
        for macro, keepout in keepouts:
            if overlaps(box, keepout):
                faults.append(f"{name} lies in the keep-out of {macro}")
    for row in layout.rows:
        box = (layout.um(row[1]), layout.um(row[2]), layout.um(row[3]), layout.um(row[2]) + 0.001)
        for macro, keepout in keepouts:
            if overlaps(box, keepout):
                faults.append(f"a row at y {box[1]:.3f} um enters the keep-out of {macro}")
    report.result("keep-outs", faults, f"halo {halo_x} x {halo_y} um round {len(keepouts)} macros")


def check_routing_layers(report, layout, settings):
    faults = []
    if settings.get("MIN_ROUTING_LAYER") != "M2" or settings.get("MAX_ROUTING_LAYER") != "M7":
        faults.append(f"signal layers are {settings.get('MIN_ROUTING_LAYER')} to "
                      f"{settings.get('MAX_ROUTING_LAYER')}, wanted M2 to M7")
    for layer in ("M8", "M9"):
        if layer in layout.routed_layers:
            faults.append(f"a signal net is routed on {layer}")
        for name, ports in layout.pins.items():
            if layout.pin_use.get(name) not in ("POWER", "GROUND") and any(port[0] == layer for port in ports):
                faults.append(f"signal pin {name} is on {layer}")
    for net, use, layer, _ in layout.special:
        if layer in ("M8", "M9") and use not in ("POWER", "GROUND"):
            faults.append(f"special net {net} ({use}) uses {layer}")
    report.result("routing layers", faults, "signals on M2 to M7, M8 and M9 power only")


def reserved_tracks(layout, library):
    """Indices of the M7 tracks under a full-height minimum-width obstruction."""
    start, count, step = layout.tracks[("M7", "X")]
    dbu_width = round(library.layers["M7"]["width"] * layout.dbu)
    die = layout.die
    reserved = {}
    for layer, rect, kind in layout.blockages:
        if layer != "M7" or kind != "routing":
            continue
        centre = round((rect[0] + rect[2]) / 2 * layout.dbu)
        index = (centre - start) / step
        if index == round(index) and round((rect[2] - rect[0]) * layout.dbu) == dbu_width and \
                rect[1] <= die[1] + 1e-6 and rect[3] >= die[3] - 1e-6:
            reserved[int(round(index))] = rect
    return reserved


def check_m7(report, library, layout):
    faults = []
    start, count, step = layout.tracks[("M7", "X")]
    width = library.layers["M7"]["width"]
    reserved = reserved_tracks(layout, library)
    phases = {index % RESERVED_EVERY for index in reserved}
    if len(phases) != 1:
        faults.append(f"reserved M7 tracks fall in {len(phases)} phases of {RESERVED_EVERY}")
        phase = 0
    else:
        phase = phases.pop()
    missing = [index for index in range(count) if index % RESERVED_EVERY == phase and index not in reserved]
    if missing:
        faults.append(f"{len(missing)} of {len(range(phase, count, RESERVED_EVERY))} M7 tracks to reserve have no "
                      f"full-height minimum-width obstruction, first at x "
                      f"{layout.um(start + missing[0] * step):.3f} um")

    # Every shape against the reserved tracks within its reach
    counts = {"signal": 0, "supply": 0, "cut": 0}
    nearest = None
    close_rules = []
    reach = max(value for _, value in library.layers["M7"]["spacing"]) + width
    for net, use, layer, rect, rule in layout.shapes:
        supply = use in ("POWER", "GROUND")
        counts["cut" if layer != "M7" else "supply" if supply else "signal"] += 1
        where = f"{net} {layer} shape at ({rect[0]:.3f} {rect[1]:.3f}) ({rect[2]:.3f} {rect[3]:.3f})"
        shape_width = min(rect[2] - rect[0], rect[3] - rect[1])
        required = library.spacing("M7", max(shape_width, width))
        first = math.floor((rect[0] - reach - layout.um(start)) / layout.um(step))
        last = math.ceil((rect[2] + reach - layout.um(start)) / layout.um(step))
        for track in range(max(first, 0), min(last, count - 1) + 1):
            if track % RESERVED_EVERY != phase:
                continue
            wire = layout.um(start + track * step)
            gap = max(rect[0] - (wire + width / 2), (wire - width / 2) - rect[2])
            if gap < -1e-6:
                faults.append(f"{where} sits on the reserved track at {wire:.3f} um")
            elif layer == "M7" and gap < required - 1e-6:
                faults.append(f"{where} is {gap:.3f} um from the reserved track at {wire:.3f} um, "
                              f"the rule asks {required:.3f} um")
            if layer == "M7" and (nearest is None or gap < nearest[0]):
                nearest = (gap, required)
            if layer == "M7" and rule and layout.rules[rule].get("M7", (0, None))[1] and \
                    gap < layout.rules[rule]["M7"][1] - 1e-6:
                close_rules.append(net)

        # Supply stays in one minimum-width column on a free track.
        if supply and layer == "M7":
            centre = (rect[0] + rect[2]) / 2 * layout.dbu
            index = (centre - start) / step
            if abs(rect[2] - rect[0] - width) > 1e-6:
                faults.append(f"{where} is {rect[2] - rect[0]:.3f} um wide, not one minimum-width column")
            if abs(index - round(index)) > 1e-6:
                faults.append(f"{where} is off the M7 tracks")

    measured = sum(counts.values())
    if measured == 0:
        faults.append("no M7 wire, via or cut was found to measure")
    detail = (f"{len(reserved)} of {count} tracks reserved, {measured} shapes measured "
              f"({counts['signal']} signal, {counts['supply']} supply on M7, {counts['cut']} V6 and V7 cuts)")
    if nearest:
        detail += f", nearest M7 shape {nearest[0]:.3f} um from a reserved track (rule {nearest[1]:.3f} um)"
    report.result("M7 reservation", faults, detail)
    if close_rules:
        print(f"note: {len(close_rules)} M7 shapes of {len(set(close_rules))} nets keep the LEF spacing to a "
              f"reserved track but not their non-default rule's spacing; that rule is not judged here")


# The core gate stands beside the clk pin, and each macro's clock gate in its
# macro's channel beside the macro's clock pin (block specification, section
# 6). The check reads the routed layout, since the clock-tree stage places
# the gates.
GATE_DISTANCE_UM = 10.0
CORE_GATE = "u_cg_core/u_icg"
MACRO_GATE = "/u_cg_macro/u_icg"


def placed_point(library, master, x, y, orientation, point):
    width, height = library.sizes[master]
    px, py = point
    if orientation in ("S", "FN"):
        px = width - px
    if orientation in ("S", "FS"):
        py = height - py
    return x + px, y + py


def check_clock_gates(report, library, layout):
    faults = []
    names = {name.replace("\\", ""): name for name in layout.components}
    clock_ports = layout.pins.get("clk") or []
    core = names.get(CORE_GATE)
    if core is None or layout.components[core][1] is None:
        faults.append(f"no placed {CORE_GATE}")
    elif not clock_ports:
        faults.append("clk pin not placed")
    else:
        _, x, y, _, _ = layout.components[core]
        distance = min(abs(x - px) + abs(y - py) for _, px, py in clock_ports)
        if distance > GATE_DISTANCE_UM:
            faults.append(f"{CORE_GATE} stands {distance:.1f} um from the clk pin, at most {GATE_DISTANCE_UM}")
    macros = 0
    worst = 0.0
    for name, (master, x, y, orientation, _) in layout.components.items():
        if library.classes.get(master, [])[:1] != ["BLOCK"] or x is None:
            continue
        macros += 1
        wrapper = name.replace("\\", "").split("/")[0]
        gate = names.get(wrapper + MACRO_GATE)
        if gate is None or layout.components[gate][1] is None:
            faults.append(f"no placed {wrapper}{MACRO_GATE}")
            continue
        if master not in library.clock_pins:
            faults.append(f"{master} has no clk pin in its LEF")
            continue
        pin_x, pin_y = placed_point(library, master, x, y, orientation, library.clock_pins[master])
        _, gate_x, gate_y, _, _ = layout.components[gate]
        box = placed_box(library, master, x, y, orientation)
        distance = abs(gate_x - pin_x) + abs(gate_y - pin_y)
        worst = max(worst, distance)
        if distance > GATE_DISTANCE_UM:
            faults.append(f"{wrapper}{MACRO_GATE} stands {distance:.1f} um from its macro's clock pin, "
                          f"at most {GATE_DISTANCE_UM}")
        elif box[0] < gate_x < box[2]:
            faults.append(f"{wrapper}{MACRO_GATE} lies over its macro, not in the channel")
    report.result("clock gates", faults,
                  f"core gate beside clk, {macros} macro gates within {worst:.1f} um of their clock pins")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--clock-gates", action="store_true", help="hold the placed clock gates too (after the tree)")
    arguments = parser.parse_args()

    settings = read_config(arguments.config, arguments.platform)
    library = Library()
    lefs = [os.path.join(arguments.platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    # every macro of the kit, so that the layout's own macros are among them
    lefs += sorted(glob.glob(os.path.join(arguments.platform, "lef", "fakeram*.lef")))
    for path in lefs:
        library.read(path)

    try:
        placed = Layout(arguments.placed, library)
        floorplan = Layout(arguments.floorplan_def, library)
    except (DefError, OSError) as error:
        print(f"FAIL  reading the DEF: {error}")
        return 1

    report = Report()
    check_utilization(report, library, floorplan, settings)
    check_outline(report, placed, settings)
    check_pins(report, library, placed)
    check_macros(report, library, placed, settings)
    check_keepouts(report, library, placed, settings)
    check_routing_layers(report, placed, settings)
    check_m7(report, library, placed)
    if arguments.clock_gates:
        check_clock_gates(report, library, placed)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
