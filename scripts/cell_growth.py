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
  ICG* added        clock gates that the tree added
  hold*             hold buffers of each repair_timing (RSZ-0032 in the
                    floorplan, cts and grt logs) and of the ECO stage. By
                    where their chain of hold buffers leads, first match:
                    an SRAM macro input, a scan flop's SI, a port (the chain
                    starts at an input port or its buffer, or ends at an
                    output port or its buffer), else register to register.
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
"""

import argparse
import collections
import hashlib
import json
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
PHYSICAL = [("tap and end cap cells", re.compile(r"^TAPCELL")), ("fill cells", re.compile(r"^FILLER")),
            ("decap cells", re.compile(r"^DECAP"))]
MACRO = re.compile(r"^fakeram")
BUFFER = re.compile(r"^(BUF|INV|HB)")
SCAN_ENABLE = "scan_en"

# Kinds in the order of the table, each (group, label); the patterns go on
# the plain instance name, and the first that matches wins.
CLOCK_BUFFERS = ("clock tree", "tree buffers and inverters (clkbuf_*)")
CLOCK_ROOT = ("clock tree", "always-on root and delay chain (free_clock_*)")
CLOCK_GATES = ("clock tree", "clock gates added (ICG*)")
HOLD_CAUSES = ["into SRAM macro inputs", "on scan links (SI)", "at ports", "register to register, other"]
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
KINDS = ([CLOCK_BUFFERS, CLOCK_ROOT, CLOCK_GATES] + [("hold buffers", c) for c in HOLD_CAUSES]
         + [SETUP_REBUFFER, REMAP, SPLIT, CLONE, PLACE_REBUFFER, LOAD_SLEW, INPUTS, OUTPUTS, PORT_BUFFERS,
            SCAN_PORTS, SCAN_EN_BUFFER, SCAN_EN_TREE, TIES, SPARES, REVISION])
GROUPS = list(dict.fromkeys(group for group, _ in KINDS)) + ["other"]
NAMED = [(CLOCK_BUFFERS, r"clkbuf_"), (CLOCK_ROOT, r"free_clock_(root|delay_\d+)$"),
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
                    if pin in OUTPUT_PINS:
                        self.driver[net] = name
                    else:
                        self.loads[net].append((name, pin))
        return self

    def net(self, name, output):
        pins = [n for p, n in self.pins.get(name, {}).items() if (p in OUTPUT_PINS) == output and n]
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
    if not layout.cells:
        raise InputError(f"{path}: no cells in module {layout.design}")
    return layout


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


def read_eco_report(path):
    """Names of the cells that the ECO stage added, from its eco.rpt."""
    text = read_text(path)
    changes = re.search(r"^Changes: (\d+) added, \d+ resized, \d+ removed, \d+ moved$", text, re.M)
    if not text.startswith("ECO on ") or not changes:
        raise InputError(f"{path}: not an ECO stage report (no 'ECO on' header or 'Changes:' line)")
    added = re.findall(r"^  Added (\S+) \S+$", text, re.M)
    if len(added) != int(changes.group(1)):
        raise InputError(f"{path}: {len(added)} Added lines, the Changes line counts {changes.group(1)}")
    return {plain(name) for name in added}


# ---------------------------------------------------------------------------
# Kinds
# ---------------------------------------------------------------------------
def hold_cause(final, hold, name):
    """Cause of a hold buffer by where its chain of hold buffers leads: an
    SRAM input, a scan input (SI), a port or its buffer, or anything else."""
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
    if any(MACRO.match(final.cells[cell]) for cell, _ in ends):
        return HOLD_CAUSES[0]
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


def count(synth, final, eco=None, stages=()):
    if synth.design != final.design:
        raise InputError(f"{final.path}: design {final.design}, the synthesized netlist's is {synth.design}")
    added = [n for n in final.cells if n not in synth.cells]
    removed = [n for n in synth.cells if n not in final.cells]
    if not added and not removed:
        raise InputError(f"{final.path}: the same cells as {synth.path}: not a layout of it")
    if len(synth.cells) - len(removed) < len(synth.cells) / 2:
        raise InputError(f"{final.path}: holds only {len(synth.cells) - len(removed)} of the "
                         f"{len(synth.cells)} synthesized cells: not a layout of {synth.path}")
    if eco is not None and eco - set(final.cells):
        missing = sorted(eco - set(final.cells))
        raise InputError(f"ECO report: {len(missing)} added cells not in the final layout, such as {missing[0]}")
    final.graph()
    hold = {n for n in added if re.match(r"hold\d+$", n)}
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
            return ("hold buffers", hold_cause(final, hold, name))
        if name in scan_tree:
            return SCAN_EN_TREE
        if re.match(r"rebuffer\d+$", name):
            return (PLACE_REBUFFER if stage == "place" else SETUP_REBUFFER) if split else ANY_REBUFFER
        kind = next((k for k, pattern in REPAIR if re.match(pattern, name)), None)
        if kind is None and re.match(r"TIE(HI|LO)", final.cells[name]):
            return TIES
        return kind or ("other", prefix(name) + "*")

    other = collections.defaultdict(collections.Counter)
    for name in added:
        stage = stage_of(name, eco, stages)
        kind = kind_of(name, stage)
        (rows if kind in rows else other)[kind][stage or "all"] += 1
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
    kinds = [{"group": g, "kind": l, "count": sum(c.values()), "share": share(sum(c.values())),
              "stages": in_order(c)} for (g, l), c in rows.items()]
    groups = collections.OrderedDict()
    for group in GROUPS:
        total = sum(k["count"] for k in kinds if k["group"] == group)
        groups[group] = {"count": total, "share": share(total)}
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
    }


def table(result):
    def number(n):
        return f"{n:+,}" if n < 0 else f"{n:,}"

    def percent(value):
        return "" if value is None else f"{value:.1f}%"

    def stages(counts):
        return ", ".join(f"{k} {v:,}" for k, v in counts.items() if v and k != "all")
    lines = [f"Cell growth of {result['design']}: {result['synthesized']['cells']:,} synthesized cells "
             f"({result['synthesized']['path']}), {result['final']['cells']:,} in the layout "
             f"({result['final']['path']})",
             f"{'kind':<52} {'count':>8} {'share':>7}  by stage" if result["stages"] else
             f"{'kind':<52} {'count':>8} {'share':>7}"]
    for group, figures in result["groups"].items():
        lines.append(f"{group:<52} {number(figures['count']):>8} {percent(figures['share']):>7}")
        for kind in (k for k in result["kinds"] if k["group"] == group):
            lines.append(f"  {kind['kind']:<50} {number(kind['count']):>8} {percent(kind['share']):>7}  "
                         f"{stages(kind['stages'])}".rstrip())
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
        eco = read_eco_report(args.eco_report) if args.eco_report else None
        stages = []
        for entry in args.stage_def:
            label, _, path = entry.partition("=")
            if not label or not path:
                raise InputError(f"--stage-def {entry}: expected STAGE=DEF")
            stages.append((label, set(read_def_components(path, design=final.design))))
        result = count(synth, final, eco, stages)
    except InputError as error:
        print(f"cell_growth: {error}", file=sys.stderr)
        return 2
    print(json.dumps(result, indent=1) if args.json else table(result))
    return 0


if __name__ == "__main__":
    sys.exit(main())
