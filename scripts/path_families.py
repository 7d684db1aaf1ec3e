#!/usr/bin/env python3
# ==============================================================================
# path_families.py            Setup paths grouped by family and cause
# ==============================================================================
"""Groups the setup paths of a path_families.tcl report into families and
gives each its count, worst slack and cause."""

import argparse
import json
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------
# A register's family name drops bit indices, the synthesis suffix and the
# cell pin, and keeps the hierarchy: u_update/g_list[0].divisor[12]$_DFF_P_/QN
# becomes u_update/g_list[*].divisor.
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
INDEX = re.compile(r"\[\d+\]")


def register(point):
    name = point.rsplit("/", 1)[0] if "/" in point else point
    name = SUFFIX.sub("", name)
    name = INDEX.sub("[*]", name)
    if name.endswith("[*]"):
        name = name[:-3]
    return name


def unit(name):
    return name.split("/", 1)[0] if "/" in name else "port"


# ------------------------------------------------------------------------------
# Cause of one path
# ------------------------------------------------------------------------------
# The thresholds are those of a path at 800 ps in this block: a net of more
# than 20 fF is a broadcast, more than 40% of the delay in wires or 120 um
# from start to end is distance, and a register that feeds itself is a loop.
BIG_NET_F = 20e-15
WIRE_SHARE = 0.40
FAR_M = 120e-6


def path_facts(check):
    points = check["source_path"]
    cells = set()
    wire = 0.0
    cell = 0.0
    biggest = 0.0
    macro = False
    previous = None
    for point in points:
        if "fakeram" in point.get("cell", ""):
            macro = True
        if point.get("capacitance") is not None:
            biggest = max(biggest, point["capacitance"])
        if previous is not None:
            step = point["arrival"] - previous["arrival"]
            if point["instance"] == previous["instance"]:
                cell += step
            else:
                wire += step
        cells.add(point["instance"])
        previous = point
    start, end = points[0], points[-1]
    distance = abs(start.get("x", 0) - end.get("x", 0)) + abs(start.get("y", 0) - end.get("y", 0))
    depth = len([p for p in points if p.get("pin", "").endswith(("/Y", "/QN", "/Q", "/CON", "/SN"))]) - 1
    return {"depth": max(depth, 0), "wire": wire, "cell": cell, "biggest": biggest, "macro": macro,
            "distance": distance}


def cause(check, facts):
    start = register(check["startpoint"])
    end = register(check["endpoint"])
    if facts["macro"]:
        return "macro"
    if start == end:
        return "loop"
    if facts["biggest"] > BIG_NET_F:
        return "fanout"
    total = facts["wire"] + facts["cell"]
    if facts["distance"] > FAR_M or (total > 0 and facts["wire"] / total > WIRE_SHARE):
        return "wire"
    return "logic depth"


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="JSON paths of path_families.tcl")
    parser.add_argument("--worst", type=int, default=10, help="paths listed one by one")
    args = parser.parse_args()

    try:
        with open(args.report) as stream:
            checks = json.load(stream)["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"path_families: cannot read {args.report}: {error}")

    families = defaultdict(list)
    for check in checks:
        facts = path_facts(check)
        start = register(check["startpoint"])
        end = register(check["endpoint"])
        key = (unit(start), unit(end), end)
        families[key].append((check["slack"], check, facts))

    rows = []
    for (start_unit, end_unit, end), paths in families.items():
        paths.sort(key=lambda item: item[0])
        causes = defaultdict(int)
        for slack, check, facts in paths:
            causes[cause(check, facts)] += 1
        main_cause = max(causes, key=causes.get)
        worst_slack, worst_check, worst_facts = paths[0]
        rows.append((worst_slack, len(paths), f"{start_unit} -> {end}", main_cause, worst_facts["depth"],
                     register(worst_check["startpoint"])))
    rows.sort()

    print(f"{len(checks)} endpoints in {len(rows)} families")
    print(f"{'worst ps':>9}  {'count':>5}  {'depth':>5}  {'cause':<12} family (worst start)")
    for slack, count, family, main_cause, depth, start in rows:
        print(f"{slack * 1e12:9.1f}  {count:5d}  {depth:5d}  {main_cause:<12} {family}  ({start})")

    print()
    print(f"The {args.worst} worst paths")
    print(f"{'slack ps':>9}  {'depth':>5}  {'wire ps':>7}  {'um':>5}  start -> end")
    for check in sorted(checks, key=lambda c: c["slack"])[:args.worst]:
        facts = path_facts(check)
        print(f"{check['slack'] * 1e12:9.1f}  {facts['depth']:5d}  {facts['wire'] * 1e12:7.1f}  "
              f"{facts['distance'] * 1e6:5.0f}  {check['startpoint']} -> {check['endpoint']}")


if __name__ == "__main__":
    main()
