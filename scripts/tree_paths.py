#!/usr/bin/env python3
# ==============================================================================
# tree_paths.py               Port registers and port paths, two builds
# ==============================================================================
"""Compares the tree read-outs (scripts/tree_readout.tcl) of two builds of
one netlist: the port registers' spread about the register mean, how far
each port register moved against the mean and in absolute time, and the
worst port, scan_out and overall setup paths."""

import argparse
import sys

KINDS = ["ref_valid_setup", "input_setup", "output_setup", "scan_out_setup", "worst_setup", "clock_slew"]


class InputError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["kind", "name", "value"]:
        raise InputError(f"{path}: not a tree read-out (header {lines[:1]})")
    result = {"registers": {}, "mean": None, "paths": {}}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3:
            raise InputError(f"{path}:{number}: {len(fields)} fields, expected 3")
        kind, name, value = fields
        try:
            value = float(value)
        except ValueError:
            raise InputError(f"{path}:{number}: value {value!r} is not a number")
        if kind == "port_register":
            result["registers"][name] = value
        elif kind == "register_mean":
            result["mean"] = value
        elif kind in KINDS:
            result["paths"][kind] = (value, name)
        else:
            raise InputError(f"{path}:{number}: unknown kind {kind!r}")
    if result["mean"] is None:
        raise InputError(f"{path}: no register mean")
    if not result["registers"]:
        raise InputError(f"{path}: no port register")
    missing = [kind for kind in KINDS if kind not in result["paths"]]
    if missing:
        raise InputError(f"{path}: missing {', '.join(missing)}")
    return result


def spread(readout):
    deviations = {name: value - readout["mean"] for name, value in readout["registers"].items()}
    worst = max(deviations, key=lambda name: abs(deviations[name]))
    return deviations, worst


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="read-out of the reference build")
    parser.add_argument("--new", required=True, help="read-out of the changed build")
    parser.add_argument("--move-limit", type=float, default=3.0, help="largest move of a port register, ps")
    args = parser.parse_args(argv)
    try:
        base, new = read(args.base), read(args.new)
    except InputError as error:
        print(f"tree_paths: {error}", file=sys.stderr)
        return 2
    if set(base["registers"]) != set(new["registers"]):
        print("tree_paths: the two builds have different port registers", file=sys.stderr)
        return 2

    base_dev, base_worst = spread(base)
    new_dev, new_worst = spread(new)
    print(f"{'':34s} {'base':>10s} {'new':>10s}")
    print(f"{'register mean (ps)':34s} {base['mean']:10.1f} {new['mean']:10.1f}")
    print(f"{'port registers':34s} {len(base_dev):10d} {len(new_dev):10d}")
    print(f"{'largest port register offset (ps)':34s} {base_dev[base_worst]:+10.1f} {new_dev[new_worst]:+10.1f}")
    for kind in KINDS:
        print(f"{kind + ' (ps)':34s} {base['paths'][kind][0]:10.1f} {new['paths'][kind][0]:10.1f}   {new['paths'][kind][1]}")

    moves = {name: new_dev[name] - base_dev[name] for name in new_dev}
    shifts = {name: new["registers"][name] - base["registers"][name] for name in new_dev}
    over = sorted((name for name in moves if abs(moves[name]) > args.move_limit), key=lambda name: -abs(moves[name]))
    print(f"port registers moved against the mean by more than {args.move_limit:.1f} ps: {len(over)}")
    for name in over[:10]:
        print(f"  {moves[name]:+7.1f}  {name}")
    largest = max(moves, key=lambda name: abs(moves[name]))
    print(f"largest move against the mean {moves[largest]:+.1f} ps ({largest}), "
          f"in absolute time {min(shifts.values()):+.1f} to {max(shifts.values()):+.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
