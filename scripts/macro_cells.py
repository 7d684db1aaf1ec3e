#!/usr/bin/env python3
# ==============================================================================
# macro_cells.py              Macro instances of a netlist and their cells
# ==============================================================================
"""Lists every instance of a macro cell in a Verilog netlist or in the
elaboration lines of a simulation log, and fails unless the cells found are
exactly the macros of the design description."""

import argparse
import re
import sys

# A kit macro is any fakeram cell, whatever its size.
INSTANCE = re.compile(r"^\s*(fakeram\w*)\s+(\\\S+|\w+)\s*\(")
ELABORATED = re.compile(r"^MACRO (fakeram\w*) (.+?)\s*$")


def instances(path, log):
    found = []
    pattern = ELABORATED if log else INSTANCE
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if match:
                cell, name = match.groups()
                name = name.replace("\\", "")
                if log:
                    # The path runs through the bench; a flat netlist keeps
                    # wrapper/u_ram as one escaped name.
                    parts = name.split(".")
                    name = parts[-1] if "/" in parts[-1] else "/".join(parts[-2:])
                found.append((name, cell))
    return found


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--log", help="simulation log with the models' MACRO lines")
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    path = args.netlist or args.log
    try:
        found = instances(path, bool(args.log))
    except OSError as error:
        print(f"macro_cells: FAIL, {error}")
        return 1

    failures = []
    if not found:
        failures.append(f"no macro instance in {path}")
    cells = {cell for _, cell in found}
    for cell in sorted(cells - set(args.macros)):
        failures.append(f"{cell} is not a macro of the design description")
    for cell in sorted(set(args.macros) - cells):
        failures.append(f"no instance of {cell}")

    for name, cell in sorted(found):
        print(f"{args.label}: {name} {cell}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"macro_cells: FAIL, {args.label}")
        return 1
    print(f"macro_cells: PASS, {args.label}: {len(found)} macros of {len(cells)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
