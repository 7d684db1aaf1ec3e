#!/usr/bin/env python3
# ===========================================================================
# check_vt_mix.py : SLVT share of standard cells in a netlist
# ===========================================================================
"""Fails when SLVT cells exceed the specification's share of all cells."""

import argparse
import collections
import re
import sys

from netlist import read

FLAVOURS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILLERxp5")


def flavour(cell):
    for suffix, name in FLAVOURS.items():
        if cell.endswith(suffix):
            return name
    return None


# ------------------------------------------------------------------------------
# Share by unit
# ------------------------------------------------------------------------------
# Only registers keep their unit's name in the flat netlist. A logic cell
# counts for the unit of the first named cell that its output reaches, and a
# buffer at a port, in the clock tree or of the spare clusters for a group
# of its own.
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
UNIT = re.compile(r"^\\?(u_[a-z0-9_]+)[/.]")
GROUPS = [(re.compile(r"^(input|output|port_buffer_)\d+"), "port buffers"),
          (re.compile(r"^(clkbuf|clkload|cts|free_clock_delay)"), "clock tree"),
          (re.compile(r"^\\?spare_"), "spare clusters")]
SEARCH_DEPTH = 40


def nets(connection):
    """The nets of a pin's connection; a macro's bus pin takes a concatenation."""
    return [net.strip() for net in connection.strip("{} ").split(",") if net.strip()]


def units(instances):
    loads = collections.defaultdict(list)
    for name, (_, pins) in instances.items():
        for pin, connection in pins.items():
            if pin not in OUTPUTS:
                for net in nets(connection):
                    loads[net].append(name)

    def named(name):
        match = UNIT.match(name)
        if match:
            return match.group(1)
        for pattern, group in GROUPS:
            if pattern.match(name):
                return group
        return None

    result = {}
    for name, (_, pins) in instances.items():
        unit = named(name)
        frontier = [net for pin, net in pins.items() if pin in OUTPUTS]
        seen = set()
        depth = 0
        while unit is None and frontier and depth < SEARCH_DEPTH:
            following = []
            for net in frontier:
                for load in loads.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    unit = named(load)
                    if unit is not None and unit not in ("port buffers", "clock tree"):
                        break
                    unit = None
                    following += [n for pin, n in instances[load][1].items() if pin in OUTPUTS]
                if unit is not None:
                    break
            frontier = following
            depth += 1
        result[name] = unit or "outputs and ties"
    return result


def by_unit(instances):
    owners = units(instances)
    table = collections.defaultdict(lambda: [0, 0])
    for name, (cell, _) in instances.items():
        if cell.startswith(PHYSICAL) or flavour(cell) is None:
            continue
        row = table[owners[name]]
        row[0] += 1
        row[1] += flavour(cell) == "SLVT"
    print(f"vt_mix: {'unit':<16} {'cells':>7} {'SLVT':>6} {'share':>7}")
    for unit, (cells, slvt) in sorted(table.items(), key=lambda item: -item[1][1]):
        print(f"vt_mix: {unit:<16} {cells:7d} {slvt:6d} {100.0 * slvt / cells:6.2f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=28.0)
    parser.add_argument("--by-unit", action="store_true", help="also give the SLVT share of each unit")
    args = parser.parse_args()

    _, instances = read(args.netlist)
    if args.by_unit:
        by_unit(instances)
    counts = {}
    for cell, _ in instances.values():
        if cell.startswith(PHYSICAL):
            continue
        kind = flavour(cell)
        if kind is None:
            continue
        counts[kind] = counts.get(kind, 0) + 1
    total = sum(counts.values())
    if total == 0:
        print("vt_mix: no standard cells found", file=sys.stderr)
        return 1

    share = 100.0 * counts.get("SLVT", 0) / total
    print(f"vt_mix: cells {total} " + " ".join(f"{k} {v}" for k, v in sorted(counts.items())))
    print(f"FIGURE slvt_pct {share:.2f}")
    if share > args.max_slvt_pct:
        print(f"vt_mix: FAIL, SLVT {share:.2f}% above {args.max_slvt_pct}%")
        return 1
    print("vt_mix: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
