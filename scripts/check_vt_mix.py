#!/usr/bin/env python3
# ===========================================================================
# check_vt_mix.py : SLVT share of standard cells in a netlist
# ===========================================================================
"""Fails when SLVT cells exceed the specification's share of all cells."""

import argparse
import sys

from netlist import read

FLAVOURS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILLERxp5")


def flavour(cell):
    for suffix, name in FLAVOURS.items():
        if cell.endswith(suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=28.0)
    args = parser.parse_args()

    _, instances = read(args.netlist)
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
