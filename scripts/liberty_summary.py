#!/usr/bin/env python3
# ==============================================================================
# liberty_summary.py          Worst arcs of the block's timing models
# ==============================================================================
"""Prints the worst arc of each interface of the block's Liberty views.

Setup and hold are the largest of an interface's inputs, clock-to-output the
latest and the earliest of its outputs, each at zero slew and no load outside
the pin (the first entry of each table). The insertion delay of each clock
is the range of its clock tree paths.

Usage: liberty_summary.py SS.lib FF.lib
"""

import re
import sys

INTERFACES = ("desc_", "ref_", "org_", "res_", "apb_")
TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")


def first_value(text):
    match = re.search(r'values\s*\(\s*"\s*([-0-9.eE+]+)', text)
    if not match:
        raise SystemExit(f"table without values: {text[:80]}")
    return float(match.group(1))


def groups(text, keyword):
    """(argument, body) of each group 'keyword(argument) { ... }' at any depth."""
    found = []
    for match in re.finditer(keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    found.append((match.group(1), text[match.end():index]))
                    break
    return found


def arcs(path):
    """(pin, related pin, timing type, early, values) of every table."""
    text = open(path).read()
    result = []
    for pin, body in groups(text, r"\bpin"):
        for _, timing in groups(body, r"\btiming"):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            early = 'sdf_cond : "1\'b1"' in timing
            values = [first_value(table) for name in TABLES for _, table in groups(timing, name)]
            if kind and values and (related or kind.group(1).endswith("clock_tree_path")):
                result.append((pin, related.group(1) if related else pin, kind.group(1), early, values))
    if not result:
        raise SystemExit(f"{path}: no timing arcs")
    return result


def summary(path):
    table = {}
    clocks = {}
    for pin, related, kind, early, values in arcs(path):
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            clocks.setdefault(pin, []).extend(values)
            continue
        interface = next((name for name in INTERFACES if pin.startswith(name)), None)
        if interface is None:
            continue
        row = table.setdefault(interface, {"setup": [], "hold": [], "late": [], "early": []})
        if kind == "setup_rising":
            row["setup"].extend(values)
        elif kind == "hold_rising":
            row["hold"].extend(values)
        elif kind == "rising_edge":
            row["early" if early else "late"].extend(values)
    return table, clocks


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    corners = [summary(path) for path in sys.argv[1:]]
    print(f"{'Interface':10}" + "".join(f"{'Setup':>8}{'Hold':>8}{'Latest':>9}{'Earliest':>9}" for _ in corners))
    for interface in INTERFACES:
        line = f"{interface:10}"
        for table, _ in corners:
            row = table.get(interface)
            if row is None:
                raise SystemExit(f"no arcs of {interface}")
            early = row["early"] or row["late"]
            line += f"{max(row['setup']):8.1f}{max(row['hold']):8.1f}{max(row['late']):9.1f}{min(early):9.1f}"
        print(line)
    for name, (_, clocks) in zip(("SS", "FF"), corners):
        for clock, values in sorted(clocks.items()):
            print(f"insertion delay of {clock} at {name}: {min(values):.0f} to {max(values):.0f} ps")


if __name__ == "__main__":
    main()
