#!/usr/bin/env python3
# ==============================================================================
# cell_growth.py              Cells that the layout added, by kind
# ==============================================================================
"""Counts the cell growth from the synthesized netlist to a routed layout of
it by kind, from the text files alone, so that two layouts of one netlist can
be compared. Physical-only cells (taps, end caps, fill, decap) are counted
apart from the final DEF and left out of the growth; synthesized cells that
the layout took out count against it, so the kinds add up to the growth.

What each name means, from the flow scripts and the stage logs:
  clkbuf_*          clock tree buffers (4_1_cts.log, CTS-0018)
  free_clock_*      always-on clock root and delay chain (cts_prepare.tcl,
                    cts_repair.tcl)
  sram_clock_*      tap, repeaters and drop buffers of the SRAM clock
                    trunk (cts_repair.tcl)
  ICG* added        clock gates that the tree added
  hold*             hold buffers of each repair_timing (RSZ-0032 in the
                    floorplan, cts and grt logs) and of the ECO stage, by
                    cause as below
  rebuffer*         setup repair buffers (repair rows "b"), and in the
                    place stage the design-rule buffering of timing-driven
                    global placement (3_3_place_gp.log); only the stage DEFs
                    tell these apart
  remap*            logic that setup repair rebuilt (rows "r", RSZ-9903)
  load_slew*        slew buffers of repair_design (3_4_place_resized.log)
  input*, output*   stock port buffers (3_3_place_gp.log, RSZ-0027/0028)
  port_buffer_*     port buffers put back at the pins (post_global_place.tcl)
  scan_*_buffer*    scan port buffers (scan_stitch.tcl); buffers of the
                    scan_en tree count as scan whatever their name
  spare_*           spare cluster cells (spare_cells.tcl)
  TIEHI/TIELO       one tie per load (floorplan repair_tie_fanout, RSZ-0042),
                    named after the load
split* and clone* are the names that load splitting and gate cloning would
take; no build so far has had one. Any other added cell is listed by its
name prefix under "other".

Stages: with --eco-report the cells that the ECO stage added count for
"eco", the rest for "before eco". With --stage-def a cell counts for the
first stage from which it stands in every later DEF, else for "after" the
last; the names' numbers alone do not say where a stage ends.

Cause of a hold buffer: it counts into SRAM macro inputs if any path from
its output through combinational cells reaches an input pin of a macro
(fakeram*). Flops, latches, clock gates, macros and output ports end a
path. Else its chain of hold buffers decides, first match: a scan flop's SI,
a port (the chain starts at an input port or its buffer, or ends at an
output port or its buffer), else register to register. The launch register
of a macro is mostly a scan flop that also drives the next flop's SI, and
setup buffers or logic may stand between a hold buffer and the macro pin,
so the macro path is tried first and whole.

Series ahead of the macros: for every macro input pin but clk, the
hold-repair cells met walking back from the pin through buffers, inverters
and delay cells (BUF*, INV*, HB*). A cell ahead of two pins counts for
each. The walk stops at any other cell or a port, and fails on a loop.

Hold-repair cells (--stage-log): a buffer or delay cell (BUF*, HB*) named
hold<N> that first stands in a stage's DEF, tied to the RSZ-0032 lines of
that stage's logs, which must count at least as many. The final layout is
stage "route" beside the ECO's own cells. The ECO stage also runs
repair_design and the setup repair, which may add buffers of other names,
so only its hold<N> cells count as its hold repair. A hold-repair cell that
stands in one DEF and not in the next counts as taken out by that stage.

Area and leakage (--liberty) come from the cells' area and
cell_leakage_power in nW. Where a cell has no cell_leakage_power, as in the
kit's standard cell libraries, its leakage_power groups without a when
condition stand in for it, else the mean of its state-dependent ones.
Static power analysis weights the states by pin activity, so its leakage
of the same cells reads lower.
"""

import argparse
import collections
import gzip
import hashlib
import json
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
MACRO_INPUTS = {"clk", "we_in", "ce_in", "addr_in", "wd_in"}
MACRO_CLOCK = "clk"
PHYSICAL = [("tap and end cap cells", re.compile(r"^TAPCELL")), ("fill cells", re.compile(r"^FILLER")),
            ("decap cells", re.compile(r"^DECAP"))]
MACRO = re.compile(r"^fakeram")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG|fakeram)")
BUFFER = re.compile(r"^(BUF|INV|HB)")
DELAY = re.compile(r"^(BUF|HB)")
HOLD_NAME = re.compile(r"hold\d+$")
HOLD_LOGGED = re.compile(r"^\[INFO RSZ-0032\] Inserted (\d+) hold buffers\.\s*$", re.M)
BESIDE_HOLD = ["clock tree", "setup repair", "design-rule repair"]
SCAN_ENABLE = "scan_en"

# Kinds in the order of the table, each (group, label); the patterns go on
# the plain instance name, and the first that matches wins.
CLOCK_BUFFERS = ("clock tree", "tree buffers and inverters (clkbuf_*)")
CLOCK_ROOT = ("clock tree", "always-on root and delay chain (free_clock_*)")
CLOCK_GATES = ("clock tree", "clock gates added (ICG*)")
SRAM_CLOCK = ("clock tree", "SRAM clock trunk (sram_clock_*)")
HOLD_CAUSES = ["into SRAM macro inputs", "on scan links (SI)", "at ports", "register to register, other"]
CAUSE_RULE = ("SRAM if any path from the cell's output through combinational cells reaches a macro input "
              "pin, else by its chain of hold buffers: SI, port, register to register")
SERIES_RULE = ("hold-repair cells walking back from each macro input pin but clk through BUF*, INV* and HB* "
               "cells, a cell ahead of two pins counted for each")
SETUP_REBUFFER = ("setup repair", "rebuffer (rebuffer*)")
ANY_REBUFFER = ("setup repair", "rebuffer* (placement's buffers included)")
REMAP = ("setup repair", "logic rebuilt (remap*)")
SPLIT = ("setup repair", "load splits (split*)")
CLONE = ("setup repair", "gate clones (clone*)")
PLACE_REBUFFER = ("design-rule repair", "rebuffer at placement (rebuffer*)")
LOAD_SLEW = ("design-rule repair", "slew buffers (load_slew*)")
INPUTS = ("port buffers", "input buffers (input*)")
OUTPUTS = ("port buffers", "output buffers (output*)")
PORT_BUFFERS = ("port buffers", "buffers put back at the pins (port_buffer_*)")
SCAN_PORTS = ("scan", "scan in and out buffers (scan_in/out_buffer_*)")
SCAN_EN_BUFFER = ("scan", "scan_en buffer (scan_en_buffer)")
SCAN_EN_TREE = ("scan", "scan_en tree buffers")
TIES = ("tie cells", "one tie per load (TIEHI/TIELO)")
SPARES = ("spares and revision cells", "spare cluster cells (spare_*)")
REVISION = ("spares and revision cells", "revision cells (u_apb/u_revision/*)")
KINDS = ([CLOCK_BUFFERS, CLOCK_ROOT, SRAM_CLOCK, CLOCK_GATES] + [("hold buffers", c) for c in HOLD_CAUSES]
         + [SETUP_REBUFFER, REMAP, SPLIT, CLONE, PLACE_REBUFFER, LOAD_SLEW, INPUTS, OUTPUTS, PORT_BUFFERS,
            SCAN_PORTS, SCAN_EN_BUFFER, SCAN_EN_TREE, TIES, SPARES, REVISION])
GROUPS = list(dict.fromkeys(group for group, _ in KINDS)) + ["other"]
NAMED = [(CLOCK_BUFFERS, r"clkbuf_"), (CLOCK_ROOT, r"free_clock_(root|delay_\d+)$"),
         (SRAM_CLOCK, r"sram_clock_(tap|trunk_\d+|drop_\d+)$"),
         (SCAN_PORTS, r"scan_(in|out)_buffer_\d+$"), (SCAN_EN_BUFFER, r"scan_en_buffer$"),
         (INPUTS, r"input\d+$"), (OUTPUTS, r"output\d+$"), (PORT_BUFFERS, r"port_buffer_\d+$"),
         (SPARES, r"spare_\d+_\d+_"), (REVISION, r"u_apb/u_revision/")]
REPAIR = [(REMAP, r"remap\d+$"), (SPLIT, r"split\d+$"), (CLONE, r"clone_?\d+$"), (LOAD_SLEW, r"load_slew\d+$")]
REMOVED = [("buffers and inverters", BUFFER), ("tie cells", re.compile(r"^TIE")), ("other cells", re.compile(""))]


class InputError(Exception):
    pass


def plain(name):
    """Instance and net names without the escapes of Verilog and DEF."""
    return name.strip().lstrip("\\").replace("\\", "")


def base_pin(pin):
    return pin.split("[")[0]


def is_output(pin):
    return base_pin(pin) in OUTPUT_PINS


class Layout:
    """Cells, physical-only cells, pins and ports of one flat block."""

    def __init__(self, path):
        self.path = path
        self.design = None
        self.cells = {}       # name: master, logic cells
        self.physical = {}    # name: master, physical-only cells
        self.pins = {}        # name: {pin: [net]}
        self.ports = {}       # net: direction of the port on it
        self.port_nets = {}   # port: net
        self.from_def = False  # whether the physical-only cells are known

    def graph(self):
        self.driver, self.loads = {}, collections.defaultdict(list)
        for name, pins in self.pins.items():
            for pin, nets in pins.items():
                for net in nets:
                    if is_output(pin):
                        self.driver[net] = name
                    else:
                        self.loads[net].append((name, pin))
        return self

    def net(self, name, output):
        pins = [n for p, n in self.pins.get(name, {}).items() if is_output(p) == output and n]
        return pins[0][0] if pins else None


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.\s*([A-Za-z_]\w*)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^(input|output|inout)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)


def read_verilog(path):
    text = read_text(path)
    sha256 = hashlib.sha256(text.encode()).hexdigest()
    text = re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", text, flags=re.S))
    modules = re.findall(r"\bmodule\s+([^\s(;]+)[^;]*;(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise InputError(f"{path}: {len(modules)} modules, expected one flat module")
    layout = Layout(path)
    layout.design, body = modules[0]
    layout.sha256 = sha256
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word in ("wire", "assign", "reg", "supply0", "supply1"):
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            direction, high, low, names = declaration.groups()
            for name in (plain(n) for n in names.split(",")):
                bits = [name] if high is None else \
                    [f"{name}[{bit}]" for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1)]
                for bit in bits:
                    layout.ports[bit] = direction
                    layout.port_nets[bit] = bit
            continue
        match = INSTANCE.match(statement)
        if not match or PIN.sub("", match.group(3)).strip(" ,\t\n"):
            raise InputError(f"{path}: unparsed statement: {statement[:80]}")
        master, name, pins = match.groups()
        name = plain(name)
        target = layout.physical if any(p.match(master) for _, p in PHYSICAL) else layout.cells
        target[name] = master
        layout.pins[name] = {pin: [plain(n) for n in nets.strip("{} ").split(",") if n.strip() and "'" not in n]
                             for pin, nets in PIN.findall(pins)}
        if MACRO.match(master):
            layout.pins[name] = macro_bits(path, name, PIN.findall(pins))
    if not layout.cells:
        raise InputError(f"{path}: no cells in module {layout.design}")
    return layout


def macro_bits(path, name, connections):
    """A macro's pins bit by bit, named as in the DEF (addr_in[7]), so that
    the series of each macro pin reads the same from either file."""
    pins = {}
    for pin, nets in connections:
        if not nets.startswith("{"):
            pins[pin] = [plain(nets)] if nets.strip() and "'" not in nets else []
            continue
        bits = nets.strip("{} ").split(",")
        for index, net in enumerate(bits):
            if ":" in net:
                raise InputError(f"{path}: part select {net.strip()} on pin {pin} of macro {name}")
            pins[f"{pin}[{len(bits) - 1 - index}]"] = [plain(net)] if "'" not in net else []
    return pins


def def_section(text, path, name):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise InputError(f"{path}: no {name} section")
    statements = [s.strip() for s in match.group(2).split(";") if s.strip()]
    if len(statements) != int(match.group(1)):
        raise InputError(f"{path}: {name} announces {match.group(1)} entries, holds {len(statements)}")
    return statements


def read_def_components(path, text=None, design=None):
    text = read_text(path) if text is None else text
    named = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if design is not None and (not named or named.group(1) != design):
        raise InputError(f"{path}: not a DEF of {design}")
    components = {}
    for statement in def_section(text, path, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise InputError(f"{path}: unparsed component: {statement[:80]}")
        components[plain(match.group(1))] = match.group(2)
    return components


def read_def(path):
    text = read_text(path)
    layout = Layout(path)
    layout.from_def = True
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not design:
        raise InputError(f"{path}: no DESIGN statement")
    layout.design = design.group(1)
    for name, master in read_def_components(path, text).items():
        physical = any(p.match(master) for _, p in PHYSICAL)
        (layout.physical if physical else layout.cells)[name] = master
        if not physical:
            layout.pins[name] = {}
    directions = {}
    for statement in def_section(text, path, "PINS"):
        match = re.match(r"-\s+(\S+).*?\+\s*DIRECTION\s+(\w+)", statement, re.S)
        if match:
            directions[plain(match.group(1))] = match.group(2).lower()
    for statement in def_section(text, path, "NETS"):
        head = re.split(r"\s\+\s(?![^()]*\))", statement, maxsplit=1)[0]
        match = re.match(r"-\s+(\S+)(.*)$", head, re.S)
        if not match:
            raise InputError(f"{path}: unparsed net: {statement[:80]}")
        net = plain(match.group(1))
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+?)(?:\s+\+\s*SYNTHESIZED)?\s*\)", match.group(2)):
            if owner == "PIN":
                layout.ports[net] = directions.get(plain(pin))
                layout.port_nets[plain(pin)] = net
            elif plain(owner) in layout.pins:
                layout.pins[plain(owner)].setdefault(plain(pin), []).append(net)
    if not layout.cells:
        raise InputError(f"{path}: no cells")
    return layout


class EcoReport(dict):
    """Cells that the ECO stage added (name: master), from its eco.rpt, and
    in .removed those that it took out."""

    def __init__(self, path):
        text = read_text(path)
        changes = re.search(r"^Changes: (\d+) added, \d+ resized, (\d+) removed, \d+ moved$", text, re.M)
        if not text.startswith("ECO on ") or not changes:
            raise InputError(f"{path}: not an ECO stage report (no 'ECO on' header or 'Changes:' line)")
        added = re.findall(r"^  Added (\S+) (\S+)$", text, re.M)
        removed = re.findall(r"^  Removed (\S+) (\S+)$", text, re.M)
        if len(added) != int(changes.group(1)):
            raise InputError(f"{path}: {len(added)} Added lines, the Changes line counts {changes.group(1)}")
        if len(removed) != int(changes.group(2)):
            raise InputError(f"{path}: {len(removed)} Removed lines, the Changes line counts {changes.group(2)}")
        super().__init__((plain(name), master) for name, master in added)
        self.removed = {plain(name): master for name, master in removed}


def read_stage_log(path):
    """Hold buffers that one stage log says its repair inserted."""
    return sum(int(n) for n in HOLD_LOGGED.findall(read_text(path)))


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
POWER_UNITS = {"W": 1e9, "mW": 1e6, "uW": 1e3, "nW": 1.0, "pW": 1e-3, "fW": 1e-6}
NUMBER = r"([-+]?\d*\.?\d+(?:[eE][-+]?\d+)?)"


class Liberty:
    """Area (um2) and leakage (nW) of the cells of one or more Liberty files."""

    def __init__(self, paths):
        self.cells = {}    # master: (area, leakage or None)
        self.source = {}   # master: file
        for path in paths:
            self.read(path)

    def read(self, path):
        try:
            with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
                text = handle.read()
        except (OSError, EOFError) as error:
            raise InputError(f"{path}: {getattr(error, 'strerror', None) or error}")
        unit = re.search(r"^\s*leakage_power_unit\s*:\s*\"?\s*(\d*\.?\d+)\s*([munpf]?W)\s*\"?\s*;", text, re.M)
        if not unit:
            raise InputError(f"{path}: no leakage_power_unit")
        scale = float(unit.group(1)) * POWER_UNITS[unit.group(2)]
        heads = list(re.finditer(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text, re.M))
        if not heads:
            raise InputError(f"{path}: no cells")
        for head, following in zip(heads, heads[1:] + [None]):
            master = head.group(1)
            body = text[head.end():following.start() if following else len(text)]
            area = re.search(rf"^\s*area\s*:\s*{NUMBER}\s*;?\s*$", body, re.M)
            if not area:
                raise InputError(f"{path}: cell {master} has no area")
            figures = (float(area.group(1)), self.leakage(body, scale))
            if master in self.cells and self.cells[master] != figures:
                raise InputError(f"{path}: cell {master} differs from its other definition in "
                                 f"{self.source[master]}: give one corner")
            self.cells[master] = figures
            self.source.setdefault(master, path)

    @staticmethod
    def leakage(body, scale):
        total = re.search(rf"^\s*cell_leakage_power\s*:\s*{NUMBER}\s*;?\s*$", body, re.M)
        if total:
            return float(total.group(1)) * scale
        states, always = collections.Counter(), []
        for group in re.findall(r"\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}", body):
            value = re.search(rf"\bvalue\s*:\s*\"?{NUMBER}\"?\s*(;|$)", group, re.M)
            if not value:
                continue
            when = re.search(r"\bwhen\s*:\s*\"([^\"]*)\"", group)
            if when:
                states[when.group(1).replace(" ", "")] += float(value.group(1))
            else:
                always.append(float(value.group(1)))
        if always:
            return sum(always) * scale
        if states:
            return sum(states.values()) / len(states) * scale
        return None

    def figures(self, cells):
        """Area and leakage summed over {name: master}."""
        area = leakage = 0.0
        for name, master in cells.items():
            if master not in self.cells:
                raise InputError(f"master {master} of {name} is in no given Liberty file")
            if self.cells[master][1] is None:
                raise InputError(f"{self.source[master]}: cell {master} (of {name}) has no leakage")
            area += self.cells[master][0]
            leakage += self.cells[master][1]
        return {"area_um2": round(area, 4), "leakage_nw": round(leakage, 4)}


# ---------------------------------------------------------------------------
# Kinds
# ---------------------------------------------------------------------------
def macro_inputs(final):
    """Input pins of each macro with their nets, clk included."""
    macros = {}
    for name, master in final.cells.items():
        if not MACRO.match(master):
            continue
        pins = final.pins.get(name, {})
        if not pins:
            raise InputError(f"{final.path}: macro {name} ({master}) has no pin on a net")
        unknown = sorted(p for p in pins if base_pin(p) not in MACRO_INPUTS and not is_output(p))
        if unknown:
            raise InputError(f"{final.path}: pin {unknown[0]} of macro {name} ({master}) is neither a known "
                             f"input ({', '.join(sorted(MACRO_INPUTS))}) nor an output")
        macros[name] = [(pin, nets[0]) for pin, nets in pins.items() if not is_output(pin) and nets]
    if not macros:
        raise InputError(f"{final.path}: no SRAM macro (fakeram*): neither the SRAM cause of hold cells "
                         f"nor their series ahead of the macros can be counted")
    return macros


def macro_reach(final, macros):
    """Nets from which a path through combinational cells reaches a macro
    input, found in one walk back from every macro input pin."""
    reach, queue = set(), [net for pins in macros.values() for _, net in pins]
    while queue:
        net = queue.pop()
        if net in reach:
            continue
        reach.add(net)
        driver = final.driver.get(net)
        if driver is None or SEQUENTIAL.match(final.cells[driver]):
            continue
        queue.extend(n for pin, nets in final.pins[driver].items() if not is_output(pin) for n in nets)
    return reach


def macro_series(final, macros, repair):
    """Hold-repair cells in series ahead of each macro input pin but clk."""
    ahead, met = {}, set()

    def count_ahead(macro, pin, net):
        chain, seen = [], set()
        while net not in ahead:
            driver = final.driver.get(net)
            if driver is None or not BUFFER.match(final.cells[driver]):
                ahead[net] = 0
                break
            if driver in seen:
                raise InputError(f"{final.path}: the walk back from pin {pin} of macro {macro} "
                                 f"meets a loop at {driver}")
            seen.add(driver)
            met.add(driver)
            chain.append((net, driver))
            net = final.net(driver, False)
        total = ahead[net]
        for net, driver in reversed(chain):
            total += driver in repair
            ahead[net] = total
        return total

    rows = []
    for macro, pins in sorted(macros.items()):
        counts = {pin: count_ahead(macro, pin, net) for pin, net in pins if base_pin(pin) != MACRO_CLOCK}
        most = max(counts, key=lambda pin: (counts[pin], pin), default=None)
        largest = counts[most] if most else 0
        rows.append({"macro": macro, "master": final.cells[macro], "input_pins": len(counts),
                     "pins_with_hold": sum(1 for n in counts.values() if n), "series": sum(counts.values()),
                     "largest": largest, "largest_pin": most if largest else None})
    total = {key: sum(row[key] for row in rows) for key in ("input_pins", "pins_with_hold", "series")}
    total.update(largest=max(row["largest"] for row in rows), cells=len(met & repair))
    return {"rule": SERIES_RULE, "macros": rows, "total": total}


def hold_cause(final, hold, name, reach):
    """Cause of a hold buffer: an SRAM input if its output reaches one, else
    by where its chain of hold buffers leads: a scan input (SI), a port or
    its buffer, or anything else."""
    if any(net in reach for pin, nets in final.pins[name].items() if is_output(pin) for net in nets):
        return HOLD_CAUSES[0]
    ends, nets, queue, seen = [], [], [name], {name}
    while queue:
        net = final.net(queue.pop(), True)
        nets.append(net)
        for load, pin in final.loads.get(net, []):
            if load not in hold:
                ends.append((load, pin))
            elif load not in seen:
                seen.add(load)
                queue.append(load)
    root, seen = name, {name}
    while final.driver.get(final.net(root, False)) in hold:
        driver = final.driver[final.net(root, False)]
        if driver in seen:
            break
        root = driver
        seen.add(root)
    start = final.net(root, False)
    first = final.driver.get(start)

    def at_port(cell, side):
        net = final.net(cell, side == "output")
        return bool(BUFFER.match(final.cells[cell])) and final.ports.get(net) == side
    if any(pin == "SI" for _, pin in ends):
        return HOLD_CAUSES[1]
    if (final.ports.get(start) == "input" or (first is not None and at_port(first, "input"))
            or any(final.ports.get(net) == "output" for net in nets)
            or any(at_port(cell, "output") for cell, _ in ends)):
        return HOLD_CAUSES[2]
    return HOLD_CAUSES[3]


def scan_enable_tree(final):
    if SCAN_ENABLE not in final.port_nets:
        raise InputError(f"{final.path}: no port {SCAN_ENABLE}")
    tree, queue = set(), [final.port_nets[SCAN_ENABLE]]
    while queue:
        for load, _ in final.loads.get(queue.pop(), []):
            if load not in tree and BUFFER.match(final.cells[load]):
                tree.add(load)
                queue.append(final.net(load, True))
    return tree


def prefix(name):
    return name.split("/")[0] + "/" if "/" in name else (re.match(r"[^\d\[.$]*", name).group() or name[:1])


def stage_of(name, eco, stages):
    if eco is not None and name in eco:
        return "eco"
    for index, (label, names) in enumerate(stages):
        if all(name in later for _, later in stages[index:]):
            return label
    if stages:
        return f"after {stages[-1][0]}" + ("" if eco is not None else " (with eco)")
    return None if eco is None else "before eco"


def hold_repair(synth, final, eco, stages, logs, cause_of, liberty):
    """Hold-repair cells of each stage, tied to its logs, by cause, and those
    that a later stage took out."""
    last = "route" if eco is not None else "final"
    sequence = [("synthesis", synth.cells)] + list(stages) + [(last, final.cells)]
    known = [label for label, _ in sequence[1:]] + (["eco"] if eco is not None else [])
    for label in logs:
        if label not in known:
            raise InputError(f"--stage-log {label}: no such stage (stages: {', '.join(known)})")

    # Stage by stage
    standing, new, taken_out = {}, collections.Counter(), collections.defaultdict(dict)
    for (_, before), (label, after) in zip(sequence, sequence[1:]):
        for name in [n for n in standing if n not in after]:
            by = "eco" if label == last and eco is not None and name in eco.removed else label
            taken_out[by][name] = before[name]
            del standing[name]
        for name, master in after.items():
            if name in before or not HOLD_NAME.match(name) or not DELAY.match(master):
                continue
            origin = "eco" if label == last and eco is not None and name in eco else label
            standing[name] = origin
            new[origin] += 1

    # Ties to the logs
    record = collections.OrderedDict()
    for label in known:
        logged = logs.get(label)
        if label == "eco" and logged is None:
            record[label] = {"logged": None, "new": new[label]}
            continue
        if new[label] and logged is None:
            raise InputError(f"{new[label]:,} hold cells first stand in stage {label}, "
                             f"and no --stage-log {label}= ties them to its repair")
        if new[label] and not logged:
            raise InputError(f"{new[label]:,} hold cells first stand in stage {label}, "
                             f"and its logs record no hold insertion (RSZ-0032): something else made them")
        if logged is not None and new[label] > logged:
            raise InputError(f"{new[label]:,} hold cells first stand in stage {label}, "
                             f"its log inserted only {logged:,}: something else made the rest")
        if logged is not None or new[label]:
            record[label] = {"logged": logged, "new": new[label]}

    # By cause
    stage_order = [label for label in known if new[label] or label in taken_out]
    causes = collections.OrderedDict((cause, {}) for cause in HOLD_CAUSES)
    for name in standing:
        causes[cause_of(name)][name] = final.cells[name]

    def row(cells, by_stage=True):
        entry = {"count": len(cells)}
        if liberty is not None:
            entry.update(liberty.figures(cells))
        if by_stage:
            stages_of = collections.Counter(standing[name] for name in cells)
            entry["stages"] = {label: stages_of[label] for label in stage_order if stages_of[label]}
        return entry
    rows = [dict(cause=cause, **row(cells)) for cause, cells in causes.items()]
    return {"causes": rows, "total": row({name: final.cells[name] for name in standing}),
            "taken_out": {label: row(taken_out[label], False) for label in stage_order if label in taken_out},
            "taken_out_total": row({n: m for cells in taken_out.values() for n, m in cells.items()}, False),
            "by_stage": record}


def count(synth, final, eco=None, stages=(), logs=None, liberty=None):
    if synth.design != final.design:
        raise InputError(f"{final.path}: design {final.design}, the synthesized netlist's is {synth.design}")
    added = [n for n in final.cells if n not in synth.cells]
    removed = [n for n in synth.cells if n not in final.cells]
    if not added and not removed:
        raise InputError(f"{final.path}: the same cells as {synth.path}: not a layout of it")
    if len(synth.cells) - len(removed) < len(synth.cells) / 2:
        raise InputError(f"{final.path}: holds only {len(synth.cells) - len(removed)} of the "
                         f"{len(synth.cells)} synthesized cells: not a layout of {synth.path}")
    if eco is not None and set(eco) - set(final.cells):
        missing = sorted(set(eco) - set(final.cells))
        raise InputError(f"ECO report: {len(missing)} added cells not in the final layout, such as {missing[0]}")
    final.graph()
    hold = {n for n in added if re.match(r"hold\d+$", n)}
    macros = macro_inputs(final)
    reach = macro_reach(final, macros)
    series = macro_series(final, macros, {n for n in hold if DELAY.match(final.cells[n])})
    scan_tree = scan_enable_tree(final)
    split = any(label == "place" for label, _ in stages)
    rows = collections.OrderedDict((ANY_REBUFFER if kind == SETUP_REBUFFER and not split else kind,
                                    collections.Counter()) for kind in KINDS if split or kind != PLACE_REBUFFER)

    def kind_of(name, stage):
        kind = next((k for k, pattern in NAMED if re.match(pattern, name)), None)
        if kind is not None:
            return kind
        if final.cells[name].startswith("ICG"):
            return CLOCK_GATES
        if name in hold:
            return ("hold buffers", hold_cause(final, hold, name, reach))
        if name in scan_tree:
            return SCAN_EN_TREE
        if re.match(r"rebuffer\d+$", name):
            return (PLACE_REBUFFER if stage == "place" else SETUP_REBUFFER) if split else ANY_REBUFFER
        kind = next((k for k, pattern in REPAIR if re.match(pattern, name)), None)
        if kind is None and re.match(r"TIE(HI|LO)", final.cells[name]):
            return TIES
        return kind or ("other", prefix(name) + "*")

    other = collections.defaultdict(collections.Counter)
    members = collections.defaultdict(dict)
    for name in added:
        stage = stage_of(name, eco, stages)
        kind = kind_of(name, stage)
        (rows if kind in rows else other)[kind][stage or "all"] += 1
        members[kind][name] = final.cells[name]
    for kind in sorted(other):
        rows[kind] = other[kind]
    taken = collections.OrderedDict((label, 0) for label, _ in REMOVED)
    for name in removed:
        taken[next(label for label, p in REMOVED if p.match(synth.cells[name]))] += 1
    physical = None
    if final.from_def:
        physical = collections.OrderedDict((label, 0) for label, _ in PHYSICAL)
        for master in final.physical.values():
            physical[next(label for label, p in PHYSICAL if p.match(master))] += 1
    growth = len(final.cells) - len(synth.cells)
    share = (lambda n: round(100.0 * n / growth, 2)) if growth else (lambda n: None)
    order = [label for label, _ in stages]
    order += [f"after {order[-1]}" + ("" if eco is not None else " (with eco)")] if stages else []
    order += ([] if stages else ["before eco"]) + ["eco"] if eco is not None else []
    order += ["all"]

    def in_order(counts):
        return {stage: counts[stage] for stage in order if counts[stage]}
    def figures(cells):
        return {} if liberty is None else liberty.figures(cells)
    kinds = [dict({"group": g, "kind": l, "count": sum(c.values()), "share": share(sum(c.values()))},
                  **figures(members[(g, l)]), stages=in_order(c)) for (g, l), c in rows.items()]
    groups = collections.OrderedDict()
    for group in GROUPS:
        total = sum(k["count"] for k in kinds if k["group"] == group)
        cells = {n: m for (g, _), names in members.items() if g == group for n, m in names.items()}
        groups[group] = dict({"count": total, "share": share(total)}, **figures(cells))
    beside = collections.OrderedDict((group, dict({"count": groups[group]["count"]}, **figures(
        {n: m for (g, _), names in members.items() if g == group for n, m in names.items()})))
        for group in BESIDE_HOLD)
    standard = {n: m for n, m in final.cells.items() if not MACRO.match(m)}
    beside["standard cells of the final layout"] = dict({"count": len(standard)}, **figures(standard))
    repair = None
    if logs:
        repair = hold_repair(synth, final, eco, stages, logs, lambda n: hold_cause(final, hold, n, reach),
                             liberty)
    hold_stages = collections.Counter()
    for k in kinds:
        if k["group"] == "hold buffers":
            hold_stages.update(k["stages"])
    return {
        "design": final.design,
        "synthesized": {"path": synth.path, "cells": len(synth.cells),
                        "sha256": synth.sha256},
        "final": {"path": final.path, "cells": len(final.cells)},
        "growth": growth, "added": len(added), "removed": len(removed),
        "share_of": "growth (final cells - synthesized cells)",
        "groups": groups, "kinds": kinds,
        "removed_synthesized": {"count": -len(removed), "share": share(-len(removed)), "by_kind": taken},
        "hold_by_stage": in_order(hold_stages) if (eco is not None or stages) else None,
        "physical_only": physical,
        "stages": order[:-1],
        "hold_cause_rule": CAUSE_RULE,
        "hold_repair": repair,
        "macro_series": series,
        "beside_hold": beside,
    }


def table(result):
    def number(n):
        return f"{n:+,}" if n < 0 else f"{n:,}"

    def percent(value):
        return "" if value is None else f"{value:.1f}%"

    def stages(counts):
        return ", ".join(f"{k} {v:,}" for k, v in counts.items() if v and k != "all")

    def power(entry):
        if "area_um2" not in entry:
            return ""
        return f" {entry['area_um2']:>11,.2f} {entry['leakage_nw']:>11,.2f}"
    costed = bool(result["kinds"]) and "area_um2" in result["kinds"][0]
    heading = f"{'kind':<52} {'count':>8} {'share':>7}" + (f" {'area um2':>11} {'leakage nW':>11}" if costed else "")
    lines = [f"Cell growth of {result['design']}: {result['synthesized']['cells']:,} synthesized cells "
             f"({result['synthesized']['path']}), {result['final']['cells']:,} in the layout "
             f"({result['final']['path']})",
             heading + "  by stage" if result["stages"] else heading]
    for group, figures in result["groups"].items():
        lines.append(f"{group:<52} {number(figures['count']):>8} {percent(figures['share']):>7}{power(figures)}")
        for kind in (k for k in result["kinds"] if k["group"] == group):
            lines.append(f"  {kind['kind']:<50} {number(kind['count']):>8} {percent(kind['share']):>7}"
                         f"{power(kind)}  {stages(kind['stages'])}".rstrip())
    taken = result["removed_synthesized"]
    lines.append(f"{'synthesized cells taken out':<52} {number(taken['count']):>8} {percent(taken['share']):>7}")
    for label, n in taken["by_kind"].items():
        lines.append(f"  {label:<50} {number(-n):>8}")
    label = f"growth (added {result['added']:,}, taken out {result['removed']:,})"
    lines.append(f"{label:<52} {number(result['growth']):>8} {percent(100.0 if result['growth'] else None):>7}")
    if result["hold_by_stage"]:
        lines.append("hold buffers by stage: " + stages(result["hold_by_stage"]))
    if result["physical_only"] is None:
        lines.append("physical-only cells: not counted (no DEF given; the netlist leaves them out)")
    else:
        lines.append("physical-only cells, left out of the growth: " +
                     ", ".join(f"{k} {v:,}" for k, v in result["physical_only"].items()))

    # Hold-repair cells
    repair = result["hold_repair"]
    lines.append("")
    if repair is None:
        lines.append("hold-repair cells: not tied to stages (no --stage-log)")
    else:
        heading = f"{'hold-repair cells, by cause':<52} {'count':>8}" + \
            (f" {'area um2':>11} {'leakage nW':>11}" if costed else "") + "  by stage"
        lines.append(heading)
        for entry in repair["causes"] + [dict(repair["total"], cause="total")]:
            indent = "" if entry["cause"] == "total" else "  "
            lines.append(f"{indent}{entry['cause']:<{52 - len(indent)}} {entry['count']:>8,}{power(entry)}  "
                         f"{stages(entry['stages'])}".rstrip())
        lines.append(f"{'taken out by a later stage':<52} {repair['taken_out_total']['count']:>8,}"
                     f"{power(repair['taken_out_total'])}")
        for label, entry in repair["taken_out"].items():
            lines.append(f"  {'by ' + label:<50} {entry['count']:>8,}{power(entry)}")
        for label, entry in repair["by_stage"].items():
            where = {"eco": "added by the ECO report", "route": "stand in the final layout only",
                     "final": "stand in the final layout only"}.get(label, "stand in the stage's DEF")
            logged = "no log" if entry["logged"] is None else f"{entry['logged']:,} inserted by the log"
            lines.append(f"{label}: {logged}, {entry['new']:,} {where}")
    lines.append("cause: " + result["hold_cause_rule"])

    # Hold-repair cells in series ahead of the macros
    series = result["macro_series"]
    lines.append("")
    lines.append(f"{'hold-repair cells in series ahead of each macro':<52} {'inputs':>8} {'with hold':>10} "
                 f"{'in series':>10} {'most on one':>12}")
    for entry in series["macros"] + [dict(series["total"], macro="total")]:
        indent = "" if entry["macro"] == "total" else "  "
        lines.append(f"{indent}{entry['macro']:<{52 - len(indent)}} {entry['input_pins']:>8,} "
                     f"{entry['pins_with_hold']:>10,} {entry['series']:>10,} {entry['largest']:>12,}"
                     + (f"  {entry['largest_pin']}" if entry.get("largest_pin") else ""))
    lines.append(f"hold-repair cells ahead of a macro pin, each once: {series['total']['cells']:,}")
    lines.append("series: " + series["rule"])

    # Other kinds beside hold
    lines.append("")
    lines.append(f"{'other kinds beside hold':<52} {'count':>8}" +
                 (f" {'area um2':>11} {'leakage nW':>11}" if costed else ""))
    for label, entry in result["beside_hold"].items():
        lines.append(f"  {label:<50} {entry['count']:>8,}{power(entry)}")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0],
                                     formatter_class=argparse.RawDescriptionHelpFormatter, epilog=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist (synth/ame_top.v)")
    parser.add_argument("--netlist", help="final netlist (final.v)")
    parser.add_argument("--def", dest="def_file", help="final DEF (final.def); counts the physical-only cells")
    parser.add_argument("--eco-report", help="the ECO stage's eco/eco.rpt: its added cells count for stage eco")
    parser.add_argument("--stage-def", action="append", default=[], metavar="STAGE=DEF",
                        help="DEF of an earlier stage, in flow order (floorplan=, place=, cts=); a cell counts "
                             "for the first stage from which it stands in every later one, and a rebuffer "
                             "of stage place for the design-rule repair of placement")
    parser.add_argument("--stage-log", action="append", default=[], metavar="STAGE=LOG",
                        help="flow log of a stage (same labels as --stage-def, route for the final layout, "
                             "eco); its RSZ-0032 lines count the hold buffers that the stage inserted; "
                             "repeat for a stage of several logs")
    parser.add_argument("--liberty", action="append", default=[], metavar="FILE",
                        help="Liberty file (plain or .gz) for the area and leakage of the cells; repeat for each")
    parser.add_argument("--json", action="store_true", help="write the result as JSON")
    args = parser.parse_args(argv)
    try:
        if not args.netlist and not args.def_file:
            raise InputError("give the final netlist (--netlist), the final DEF (--def) or both")
        synth = read_verilog(args.synth)
        final = read_verilog(args.netlist) if args.netlist else read_def(args.def_file)
        if args.netlist and args.def_file:
            placed = read_def(args.def_file)
            if placed.cells != final.cells:
                differ = sorted(set(placed.cells.items()) ^ set(final.cells.items()))
                raise InputError(f"{args.def_file} and {args.netlist} differ in {len(differ)} cells, "
                                 f"such as {differ[0][0]}: not one layout")
            final.physical, final.from_def = placed.physical, True
            final.path = f"{args.netlist}, {args.def_file}"
        eco = EcoReport(args.eco_report) if args.eco_report else None
        stages = []
        for entry in args.stage_def:
            label, _, path = entry.partition("=")
            if not label or not path:
                raise InputError(f"--stage-def {entry}: expected STAGE=DEF")
            if label in [s for s, _ in stages] + ["route", "final", "eco"]:
                raise InputError(f"--stage-def {entry}: stage {label} given twice or reserved")
            stages.append((label, read_def_components(path, design=final.design)))
        logs = {}
        for entry in args.stage_log:
            label, _, path = entry.partition("=")
            if not label or not path:
                raise InputError(f"--stage-log {entry}: expected STAGE=LOG")
            logs[label] = logs.get(label, 0) + read_stage_log(path)
        liberty = Liberty(args.liberty) if args.liberty else None
        result = count(synth, final, eco, stages, logs, liberty)
    except InputError as error:
        print(f"cell_growth: {error}", file=sys.stderr)
        return 2
    print(json.dumps(result, indent=1) if args.json else table(result))
    return 0


if __name__ == "__main__":
    sys.exit(main())
