#!/usr/bin/env python3
# ==============================================================================
# hold_paths.py               Hold paths by cause, scan links and stage loss
# ==============================================================================
"""Summarizes the hold read-outs of scripts/hold_readout.tcl: the path ends
by cause, the scan links by the clock skew between their flops, and the
loss of hold slack of each cause from one stage to a later one.

Causes, first match: a scan link (a flop's SI), an SRAM macro input, a
port (the path starts at an input port or ends at an output port), else
register to register. The launch and capture arrivals are the early
clock arrivals at the two flops, so a link's skew excludes the derate."""

import argparse
import collections
import json
import statistics
import sys

CAUSES = ["scan links", "SRAM inputs", "ports", "register to register"]
COLUMNS = ["endpoint", "startpoint", "slack", "skew", "launch", "capture", "crpr", "cells", "hold_cells",
           "hold_delay", "hold_names"]
SKEW_BINS = [(-1e9, -10), (-10, -5), (-5, 0), (0, 5), (5, 10), (10, 20), (20, 40), (40, 1e9)]


class InputError(Exception):
    pass


def cause(row):
    end, start = row["endpoint"], row["startpoint"]
    if end.endswith("/SI"):
        return CAUSES[0]
    if "/u_ram/" in end:
        return CAUSES[1]
    if "/" not in start or "/" not in end:
        return CAUSES[2]
    return CAUSES[3]


def read_paths(path, mode):
    """Path ends of one read-out; the scan links come from the shift mode's
    and every other end from the functional mode's."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != COLUMNS:
        raise InputError(f"{path}: not a hold read-out (header {lines[:1]})")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        try:
            for key in ("slack", "skew", "launch", "capture", "crpr", "hold_delay"):
                row[key] = float(row[key])
            for key in ("cells", "hold_cells"):
                row[key] = int(row[key])
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed number")
        row["cause"] = cause(row)
        if (row["cause"] == CAUSES[0]) == (mode == "shift"):
            rows[row["endpoint"]] = row
    if not rows:
        raise InputError(f"{path}: no path ends of mode {mode}")
    return rows


def read_stage(text):
    label, _, files = text.partition("=")
    paths = files.split(",")
    if not label or len(paths) != 2:
        raise InputError(f"--stage {text}: expected LABEL=FUNC.tsv,SHIFT.tsv")
    rows = read_paths(paths[0], "func")
    rows.update(read_paths(paths[1], "shift"))
    return label, rows


def quantiles(values):
    if not values:
        return None
    values = sorted(values)
    pick = lambda q: round(values[min(len(values) - 1, int(q * len(values)))], 2)
    return {"n": len(values), "min": round(values[0], 2), "median": pick(0.5), "p90": pick(0.9),
            "p99": pick(0.99), "max": round(values[-1], 2)}


def by_cause(rows, bar):
    result = {}
    for name in CAUSES:
        group = [r for r in rows.values() if r["cause"] == name]
        cells = {c for r in group for c in r["hold_names"].split(",") if c}
        result[name] = {"ends": len(group), "under_bar": sum(r["slack"] < bar for r in group),
                        "ends_with_hold_cells": sum(r["hold_cells"] > 0 for r in group),
                        "hold_cells": len(cells), "slack": quantiles([r["slack"] for r in group])}
    return result


def scan_links(rows):
    """Links between two flops: skew bins, with the slack that each would
    have without its hold cells (their delay taken off)."""
    links = [r for r in rows.values() if r["cause"] == CAUSES[0] and "/" in r["startpoint"]]
    bare_zero = [r["slack"] - r["hold_delay"] + r["skew"] for r in links]
    bins = []
    for low, high in SKEW_BINS:
        group = [r for r in links if low <= r["skew"] < high]
        bins.append({"skew": [low, high], "links": len(group),
                     "buffered": sum(r["hold_cells"] > 0 for r in group),
                     "hold_cells": sum(r["hold_cells"] for r in group),
                     "bare_slack": quantiles([r["slack"] - r["hold_delay"] for r in group])})
    return {"links": len(links), "skew": quantiles([r["skew"] for r in links]),
            "bare_slack_at_zero_skew": quantiles(bare_zero), "bins": bins,
            "hold_cells": sum(r["hold_cells"] for r in links)}


def loss(early, late):
    """Slack lost by each cause from the earlier stage to the later, over
    the ends in both, and over those whose hold cells did not change."""
    result = {}
    for name in CAUSES:
        both = [(early[k], late[k]) for k in early if k in late and early[k]["cause"] == name]
        same = [(a, b) for a, b in both if a["hold_names"] == b["hold_names"]]
        result[name] = {"all": quantiles([a["slack"] - b["slack"] for a, b in both]),
                        "same_hold_cells": quantiles([a["slack"] - b["slack"] for a, b in same])}
    return result


def table(result):
    lines = []
    for label, stage in result["stages"].items():
        lines.append(f"Stage {label}: hold path ends within the read-out's slack limit, by cause")
        lines.append(f"  {'cause':<22} {'ends':>7} {'<bar':>6} {'buffered':>9} {'cells':>7} "
                     f"{'worst':>8} {'median':>8}")
        for name, row in stage["causes"].items():
            slack = row["slack"] or {"min": float("nan"), "median": float("nan")}
            lines.append(f"  {name:<22} {row['ends']:>7,} {row['under_bar']:>6,} {row['ends_with_hold_cells']:>9,} "
                         f"{row['hold_cells']:>7,} {slack['min']:>8.2f} {slack['median']:>8.2f}")
        links = stage["scan_links"]
        lines.append(f"  scan links between flops: {links['links']:,}, hold cells on them {links['hold_cells']:,}")
        zero = links["bare_slack_at_zero_skew"]
        if zero:
            lines.append(f"  bare link slack at zero skew (slack - hold cells' delay + skew): median {zero['median']}, "
                         f"p90 {zero['p90']}, min {zero['min']}")
        lines.append(f"    {'skew (ps)':<16} {'links':>7} {'buffered':>9} {'cells':>7} {'bare slack median':>18}")
        for row in links["bins"]:
            low, high = row["skew"]
            span = f"{'' if low < -1e8 else low:>5} .. {'' if high > 1e8 else high:<5}"
            bare = row["bare_slack"]["median"] if row["bare_slack"] else float("nan")
            lines.append(f"    {span:<16} {row['links']:>7,} {row['buffered']:>9,} {row['hold_cells']:>7,} {bare:>18.2f}")
    for pair, causes in result["loss"].items():
        lines.append(f"Loss of hold slack {pair} (earlier minus later; positive is lost)")
        lines.append(f"  {'cause':<22} {'ends':>7} {'median':>8} {'p90':>8} {'p99':>8}   "
                     f"{'same cells':>10} {'median':>8} {'p90':>8} {'p99':>8}")
        for name, row in causes.items():
            a = row["all"] or {"n": 0, "median": float("nan"), "p90": float("nan"), "p99": float("nan")}
            s = row["same_hold_cells"] or {"n": 0, "median": float("nan"), "p90": float("nan"), "p99": float("nan")}
            lines.append(f"  {name:<22} {a['n']:>7,} {a['median']:>8.2f} {a['p90']:>8.2f} {a['p99']:>8.2f}   "
                         f"{s['n']:>10,} {s['median']:>8.2f} {s['p90']:>8.2f} {s['p99']:>8.2f}")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--stage", action="append", required=True, metavar="LABEL=FUNC.tsv,SHIFT.tsv",
                        help="read-outs of a stage in both modes, in flow order")
    parser.add_argument("--bar", type=float, default=10.0, help="hold slack bar in ps (default 10)")
    parser.add_argument("--json", action="store_true")
    args = parser.parse_args(argv)
    try:
        stages = collections.OrderedDict(read_stage(text) for text in args.stage)
    except InputError as error:
        print(f"hold_paths: {error}", file=sys.stderr)
        return 2
    result = {"stages": {label: {"causes": by_cause(rows, args.bar), "scan_links": scan_links(rows)}
                         for label, rows in stages.items()},
              "loss": {}}
    labels = list(stages)
    for early, late in zip(labels, labels[1:]):
        result["loss"][f"{early} to {late}"] = loss(stages[early], stages[late])
    print(json.dumps(result, indent=1) if args.json else table(result))
    return 0


if __name__ == "__main__":
    sys.exit(main())
