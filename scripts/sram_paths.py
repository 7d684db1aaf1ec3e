#!/usr/bin/env python3
# ==============================================================================
# sram_paths.py               SRAM macro clocks and paths by macro
# ==============================================================================
"""Joins the SRAM read-outs of scripts/sram_readout.tcl into tables by
macro: clock arrivals against the register mean, hold at FF, setup at SS
at 889 and 800 ps, and the hold cells that an earlier macro clock would
make unneeded.

The bare slack of a pin is its hold slack less the delay of the hold
cells on its worst path. The wire is not estimated again without those
cells, so the bare slack is approximate. A pin's hold is taken from the
worse of the functional and shift modes.

The estimate moves every macro clock earlier by the same amount. A hold
cell counts as unneeded when every path end that it reaches is a macro
input whose bare slack, plus that amount, reaches the target."""

import argparse
import json
import math
import sys

COLUMNS = ["kind", "macro", "item", "count", "value", "early", "late", "min", "max", "name", "delay", "cells"]
# label: corner, mode, period (None where the period does not matter)
SESSIONS = {
    "slow_889": ("slow", "func", 889),
    "slow_800": ("slow", "func", 800),
    "fast_func": ("fast", "func", None),
    "fast_shift": ("fast", "shift", None),
}
MACRO_COUNT = 9
CLASS_ORDER = ["addr_in", "ce_in", "we_in", "wd_in", "w_mask_in"]
STEPS = range(0, 101, 10)


class InputError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: unparsed number '{text}'")
    if not math.isfinite(value):
        raise InputError(f"{where}: unparsed number '{text}'")
    return value


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------
def read_lines(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != COLUMNS:
        raise InputError(f"{path}: not an SRAM read-out (header {lines[:1]})")
    rows = []
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise InputError(f"{path}:{line_number}: {len(fields)} fields, expected {len(COLUMNS)}")
        rows.append((f"{path}:{line_number}", dict(zip(COLUMNS, fields))))
    return rows


def parse_arrival(where, row):
    result = {key: number(row[key], where) for key in ("value", "early", "late", "min", "max")}
    result["count"] = int(number(row["count"], where))
    if row["name"] != "-":
        result["name"] = row["name"]
    return result


def parse_path(where, row, kind):
    """A hold or setup row; a search that found no path says none."""
    if row["name"].startswith("none"):
        if row["value"] != "-":
            raise InputError(f"{where}: {kind} row without a path has slack {row['value']}")
        return {"slack": None, "point": None, "source": row["name"].partition(":")[2] or None}
    result = {"slack": number(row["value"], where), "point": row["name"], "hold_delay": number(row["delay"], where),
              "cells": [] if row["cells"] == "-" else row["cells"].split(",")}
    if kind == "hold" and len(result["cells"]) != int(number(row["count"], where)):
        raise InputError(f"{where}: {row['count']} hold cells counted, {len(result['cells'])} named")
    return result


def read_session(label, path):
    corner, mode, period = SESSIONS[label]
    session = {"corner": None, "mode": None, "period": None, "registers": None, "macros": {}, "cells": {}}
    for where, row in read_lines(path):
        kind, macro, item = row["kind"], row["macro"], row["item"]
        if kind == "session":
            if item in ("corner", "mode"):
                session[item] = row["name"]
            elif item == "period":
                session["period"] = number(row["value"], where)
            else:
                raise InputError(f"{where}: unknown session item {item}")
            continue
        if kind == "arrival" and item == "registers":
            session["registers"] = parse_arrival(where, row)
            continue
        if kind == "cell" and corner == "fast":
            session["cells"][item] = {"ends": int(number(row["count"], where)),
                                      "others": int(number(row["value"], where)), "master": row["name"],
                                      "pins": [] if row["cells"] == "-" else row["cells"].split(",")}
            continue
        if macro == "-":
            raise InputError(f"{where}: {kind} row without a macro")
        entry = session["macros"].setdefault(macro, {"pins": {}, "arrival": {}, "hold": {}, "setup": {}})
        if kind == "pins":
            entry["pins"][item] = int(number(row["count"], where))
        elif kind == "arrival" and item in ("clk", "gate", "launch"):
            entry["arrival"][item] = parse_arrival(where, row)
        elif kind == "hold" and corner == "fast":
            if item in entry["hold"]:
                raise InputError(f"{where}: second hold row for {macro} {item}")
            entry["hold"][item] = parse_path(where, row, "hold")
        elif kind == "setup" and corner == "slow":
            entry["setup"][item] = parse_path(where, row, "setup")
        else:
            raise InputError(f"{where}: unexpected {kind} row {item} in a {corner} read-out")

    if session["corner"] != corner or session["mode"] != mode:
        raise InputError(f"{path}: read-out of {session['corner']} {session['mode']}, "
                         f"session {label} wants {corner} {mode}")
    if period is not None and session["period"] != period:
        raise InputError(f"{path}: read-out at {session['period']} ps, session {label} wants {period} ps")
    if session["registers"] is None:
        raise InputError(f"{path}: no register arrival")
    if len(session["macros"]) != MACRO_COUNT:
        raise InputError(f"{path}: {len(session['macros'])} macros, expected {MACRO_COUNT}")
    for macro, entry in session["macros"].items():
        check_macro(path, macro, entry, corner)
        for pin, hold in entry["hold"].items():
            missing = [cell for cell in hold.get("cells", []) if cell not in session["cells"]]
            if missing:
                raise InputError(f"{path}: hold cell {missing[0]} on {macro} {pin} has no cell row")
    for name, cell in session["cells"].items():
        for pin in cell["pins"]:
            macro, _, item = pin.partition(":")
            if item not in session["macros"].get(macro, {}).get("hold", {}):
                raise InputError(f"{path}: hold cell {name} reaches {pin}, which has no hold row")
    return session


def check_macro(path, macro, entry, corner):
    if not entry["pins"]:
        raise InputError(f"{path}: {macro} has no pin classes")
    for item in ("clk", "gate", "launch"):
        if item not in entry["arrival"]:
            raise InputError(f"{path}: {macro} has no {item} arrival")
    if corner == "fast":
        for pin_class, count in entry["pins"].items():
            found = sum(pin.split("[")[0] == pin_class for pin in entry["hold"])
            if found != count:
                raise InputError(f"{path}: {macro} has hold rows for {found} of its {count} {pin_class} pins")
        stray = [pin for pin in entry["hold"] if pin.split("[")[0] not in entry["pins"]]
        if stray:
            raise InputError(f"{path}: {macro} has hold rows for unknown pins {stray[:3]}")
    else:
        for item in list(entry["pins"]) + ["enable", "read"]:
            if item not in entry["setup"]:
                raise InputError(f"{path}: {macro} has no setup row for {item}")


def read_sessions(texts):
    paths = {}
    for text in texts:
        label, _, path = text.partition("=")
        if label not in SESSIONS or not path:
            raise InputError(f"--session {text}: expected one of {', '.join(SESSIONS)} as LABEL=PATH")
        if label in paths:
            raise InputError(f"--session {label} given twice")
        paths[label] = path
    missing = [label for label in SESSIONS if label not in paths]
    if missing:
        raise InputError(f"missing session {', '.join(missing)}")
    sessions = {label: read_session(label, path) for label, path in paths.items()}
    names = set(sessions["slow_889"]["macros"])
    for label, session in sessions.items():
        if set(session["macros"]) != names:
            other = sorted(names.symmetric_difference(session["macros"]))
            raise InputError(f"session {label} differs in its macros: {', '.join(other)}")
        for macro in names:
            if session["macros"][macro]["pins"] != sessions["slow_889"]["macros"][macro]["pins"]:
                raise InputError(f"session {label} differs in the pins of {macro}")
    return sessions


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
def percentile(values, fraction):
    values = sorted(values)
    return values[min(len(values) - 1, int(fraction * len(values)))]


def arrivals(session, macro):
    mean = session["registers"]["value"]
    entry = session["macros"][macro]["arrival"]
    clk, gate, launch = entry["clk"], entry["gate"], entry["launch"]
    return {"register_mean": mean, "clk": clk["value"] - mean, "clk_early": clk["early"], "clk_late": clk["late"],
            "gate": gate["value"] - mean, "gate_name": gate.get("name"),
            "launch_count": launch["count"], "launch_mean": launch["value"] - mean,
            "launch_min": launch["min"] - mean, "launch_max": launch["max"] - mean,
            "clk_minus_launch": clk["value"] - launch["value"]}


def hold_pins(sessions, macro):
    """Each pin's worst path over both modes, by bare slack, with the hold
    cells of both modes' paths."""
    pins = {}
    for mode in ("fast_func", "fast_shift"):
        for pin, path in sessions[mode]["macros"][macro]["hold"].items():
            record = pins.setdefault(pin, {"slack": None, "bare": None, "mode": None, "startpoint": None,
                                           "delay": 0.0, "cells": set(), "source": None})
            if path["slack"] is None:
                record["source"] = record["source"] or path["source"]
                continue
            bare = path["slack"] - path["hold_delay"]
            record["cells"].update(path["cells"])
            if record["slack"] is None or path["slack"] < record["slack"]:
                record["slack"] = path["slack"]
                record["mode"] = mode.split("_")[1]
                record["startpoint"] = path["point"]
            if record["bare"] is None or bare < record["bare"]:
                record["bare"] = bare
                record["delay"] = path["hold_delay"]
    return pins


def hold_summary(pins):
    timed = {pin: record for pin, record in pins.items() if record["slack"] is not None}
    result = {"pins": len(pins), "timed": len(timed),
              "no_path": sorted((pin for pin in pins if pin not in timed), key=pin_key),
              "no_path_sources": sorted({pins[pin]["source"] or "?" for pin in pins if pin not in timed}),
              "cells": len(set().union(*(record["cells"] for record in timed.values()))) if timed else 0,
              "delay": round(sum(record["delay"] for record in timed.values()), 2)}
    if timed:
        worst = min(timed, key=lambda pin: timed[pin]["slack"])
        bare = [record["bare"] for record in timed.values()]
        result.update({"worst": round(timed[worst]["slack"], 2), "worst_pin": worst,
                       "worst_mode": timed[worst]["mode"], "worst_startpoint": timed[worst]["startpoint"],
                       "worst_bare": round(min(bare), 2), "p5_bare": round(percentile(bare, 0.05), 2)})
    return result


def estimate(pins_by_macro, cells, early, target):
    """Hold cells made unneeded and pins still short of the target, with
    every macro clock earlier by the same amount."""
    reached = set()
    lacking = {}
    for macro, pins in pins_by_macro.items():
        lacking[macro] = []
        for pin, record in pins.items():
            if record["bare"] is None or record["bare"] + early >= target:
                reached.add(f"{macro}:{pin}")
            else:
                lacking[macro].append(pin)
    removed = {name for name, cell in cells.items()
               if cell["others"] == 0 and cell["pins"] and all(pin in reached for pin in cell["pins"])}
    step = {"early": early, "removed": len(removed), "lacking": sum(len(pins) for pins in lacking.values()),
            "macros": {}}
    for macro in pins_by_macro:
        own = {name for name in removed if any(pin.startswith(macro + ":") for pin in cells[name]["pins"])}
        step["macros"][macro] = {"removed": len(own), "lacking": sorted(lacking[macro], key=pin_key)}
    return step


def setup(session, macro):
    result = {}
    for item, path in session["macros"][macro]["setup"].items():
        key = "endpoint" if item == "read" else "startpoint"
        result[item] = {"slack": path["slack"], key: path["point"], "hold_cells": len(path.get("cells", [])),
                        "hold_delay": path.get("hold_delay", 0.0)}
    return result


def early_needed(macro, target):
    """The early amount that brings the macro's worst bare pin to the
    target, and the setup left after it."""
    hold = macro["hold"]
    if not hold["timed"]:
        return None
    amount = max(0.0, target - hold["worst_bare"])
    result = {"amount": round(amount, 2)}
    for key, period, bare in (("setup_889", "889", False), ("setup_800", "800", False),
                              ("setup_800_bare", "800", True)):
        slacks = [path["slack"] + (path["hold_delay"] if bare else 0.0)
                  for item, path in macro["setup"][period].items() if item != "read" and path["slack"] is not None]
        result[key] = round(min(slacks) - amount, 2) if slacks else None
    read = macro["setup"]["800"]["read"]["slack"]
    result["read_800"] = None if read is None else round(read + amount, 2)
    return result


def pin_key(pin):
    name, _, index = pin.partition("[")
    return (name, int(index.rstrip("]")) if index.rstrip("]").isdigit() else -1)


def summarize(sessions, target):
    macros = sorted(sessions["slow_889"]["macros"])
    result = {"target": target,
              "registers": {"slow": sessions["slow_889"]["registers"], "fast": sessions["fast_func"]["registers"]},
              "macros": {}, "estimate": []}
    pins_by_macro = {}
    for macro in macros:
        pins = hold_pins(sessions, macro)
        pins_by_macro[macro] = pins
        hold = hold_summary(pins)
        hold["by_pin"] = {pin: {"slack": record["slack"], "bare": None if record["bare"] is None
                                else round(record["bare"], 2), "mode": record["mode"],
                                "startpoint": record["startpoint"], "hold_delay": record["delay"],
                                "cells": sorted(record["cells"])}
                          for pin, record in sorted(pins.items(), key=lambda item: pin_key(item[0]))}
        result["macros"][macro] = {
            "pins": sessions["slow_889"]["macros"][macro]["pins"],
            "arrival": {"slow": arrivals(sessions["slow_889"], macro), "fast": arrivals(sessions["fast_func"], macro)},
            "hold": hold,
            "setup": {"889": setup(sessions["slow_889"], macro), "800": setup(sessions["slow_800"], macro)},
        }
    cells = dict(sessions["fast_func"]["cells"])
    cells.update(sessions["fast_shift"]["cells"])
    for macro in macros:
        hold = result["macros"][macro]["hold"]
        names = {name for record in pins_by_macro[macro].values() for name in record["cells"]}
        hold["shared"] = sum(cells[name]["others"] > 0 or any(not pin.startswith(macro + ":")
                                                                for pin in cells[name]["pins"]) for name in names)
    result["cells"] = {"total": len(cells), "other_ends": sum(cell["others"] > 0 for cell in cells.values()),
                       "masters": {}}
    for cell in cells.values():
        result["cells"]["masters"][cell["master"]] = result["cells"]["masters"].get(cell["master"], 0) + 1
    for macro in macros:
        result["macros"][macro]["early"] = early_needed(result["macros"][macro], target)
    for early in STEPS:
        result["estimate"].append(estimate(pins_by_macro, cells, early, target))
    result["notes"] = notes(sessions, result)
    return result


def notes(sessions, result):
    """Arrivals that the two slow or the two fast sessions disagree on."""
    lines = []
    for first, second in (("slow_889", "slow_800"), ("fast_func", "fast_shift")):
        for macro in result["macros"]:
            for item in ("clk", "gate", "launch"):
                one = sessions[first]["macros"][macro]["arrival"][item]["value"]
                other = sessions[second]["macros"][macro]["arrival"][item]["value"]
                if abs(one - other) > 0.5:
                    lines.append(f"{macro} {item} arrival {one:.1f} ps in {first}, {other:.1f} ps in {second}")
    return lines


# ------------------------------------------------------------------------------
# Text
# ------------------------------------------------------------------------------
def plain(value):
    return "none" if value is None else f"{value:.1f}"


def through(path):
    if not path["hold_cells"]:
        return ""
    cells = "1 hold cell" if path["hold_cells"] == 1 else f"{path['hold_cells']} hold cells"
    return f", through {cells} of {path['hold_delay']:.1f} ps"


def pin_ranges(pins):
    """wd_in[40] .. wd_in[63] written as wd_in[40:63]"""
    groups = {}
    for pin in sorted(pins, key=pin_key):
        name, _, index = pin.partition("[")
        groups.setdefault(name, []).append(int(index.rstrip("]")) if index else None)
    parts = []
    for name, indices in groups.items():
        if indices == [None]:
            parts.append(name)
            continue
        runs = []
        for index in indices:
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        parts.extend(f"{name}[{low}]" if low == high else f"{name}[{low}:{high}]" for low, high in runs)
    return " ".join(parts)


def table(result, title):
    lines = [f"SRAM macros{' of ' + title if title else ''}, hold target {result['target']:g} ps", ""]
    macros = result["macros"]
    width = max(len(name) for name in macros)

    lines.append("Clock arrival against the register mean (ps)")
    for corner, label in (("slow", "SS"), ("fast", "FF")):
        registers = result["registers"][corner]
        lines.append(f"  {label}: register mean {registers['value']:.1f} ps over {registers['count']:,} registers, "
                     f"{registers['min']:.1f} to {registers['max']:.1f}")
    lines.append(f"  {'macro':<{width}}  corner  {'clk':>7} {'spread':>6} {'gate':>7}   {'launch':>6} {'mean':>7} "
                 f"{'min':>7} {'max':>7}   {'clk-launch':>10}")
    for name, macro in macros.items():
        for corner, label in (("slow", "SS"), ("fast", "FF")):
            arrival = macro["arrival"][corner]
            lines.append(f"  {name if corner == 'slow' else '':<{width}}  {label:<6}  {arrival['clk']:>+7.1f} "
                         f"{arrival['clk_late'] - arrival['clk_early']:>6.1f} {arrival['gate']:>+7.1f}   "
                         f"{arrival['launch_count']:>6} {arrival['launch_mean']:>+7.1f} "
                         f"{arrival['launch_min']:>+7.1f} {arrival['launch_max']:>+7.1f}   "
                         f"{arrival['clk_minus_launch']:>+10.1f}")
    lines.append("")

    lines.append("Hold at FF, worse of the functional and shift modes (ps)")
    lines.append(f"  {'macro':<{width}}  {'pins':>9} {'worst':>7} {'mode':<5} {'bare':>7} {'p5 bare':>7} "
                 f"{'cells':>6} {'shared':>6} {'delay':>8}   worst pin and startpoint")
    for name, macro in macros.items():
        hold = macro["hold"]
        pins = f"{hold['timed']}/{hold['pins']}"
        if hold["timed"]:
            lines.append(f"  {name:<{width}}  {pins:>9} {hold['worst']:>7.1f} {hold['worst_mode']:<5} "
                         f"{hold['worst_bare']:>7.1f} {hold['p5_bare']:>7.1f} {hold['cells']:>6} "
                         f"{hold['shared']:>6} {hold['delay']:>8.1f}   {hold['worst_pin']} from "
                         f"{hold['worst_startpoint']}")
        else:
            lines.append(f"  {name:<{width}}  {pins:>9}  no hold path")
    cells = result["cells"]
    masters = ", ".join(f"{count} {master}" for master, count in sorted(cells["masters"].items()))
    lines.append(f"  {cells['total']} hold cells on these paths ({masters}), {cells['other_ends']} of them "
                 "also reaching ends other than macro inputs")
    for name, macro in macros.items():
        hold = macro["hold"]
        if hold["no_path"]:
            lines.append(f"  no hold path at {name}: {pin_ranges(hold['no_path'])} "
                         f"(driven by {', '.join(hold['no_path_sources'])})")
    lines.append("")

    classes = sorted({item for macro in macros.values() for item in macro["pins"]},
                     key=lambda item: (CLASS_ORDER.index(item) if item in CLASS_ORDER else len(CLASS_ORDER), item))
    lines.append("Setup at SS by input class, at the gate's enable and from the read data (ps)")
    lines.append(f"  {'macro':<{width}}  {'period':>6} " + " ".join(f"{item:>9}" for item in classes)
                 + f" {'enable':>9} {'read':>9}")
    for name, macro in macros.items():
        for period in ("889", "800"):
            paths = macro["setup"][period]
            cells = [plain(paths[item]["slack"]) if item in paths else "-" for item in classes + ["enable", "read"]]
            lines.append(f"  {name if period == '889' else '':<{width}}  {period:>6} "
                         + " ".join(f"{cell:>9}" for cell in cells))
    lines.append("  Worst paths at 800 ps:")
    for name, macro in macros.items():
        paths = macro["setup"]["800"]
        inputs = [(paths[item]["slack"], item) for item in classes if item in paths and paths[item]["slack"] is not None]
        if inputs:
            slack, item = min(inputs)
            lines.append(f"    {name:<{width}}  input {item} {slack:.1f} from {paths[item]['startpoint']}"
                         f"{through(paths[item])}")
        lines.append(f"    {'':<{width}}  enable {plain(paths['enable']['slack'])} from {paths['enable']['startpoint']}"
                     f"{through(paths['enable'])}")
        lines.append(f"    {'':<{width}}  read {plain(paths['read']['slack'])} to {paths['read']['endpoint']}"
                     f"{through(paths['read'])}")
    lines.append("")

    lines.append(f"Hold cells unneeded with every macro clock earlier at FF, target {result['target']:g} ps "
                 "(cells removed / pins lacking; the total counts each cell once)")
    short = [name.replace("u_", "", 1) for name in macros]
    column = max(9, max(len(name) for name in short))
    lines.append(f"  {'early':>5}  " + " ".join(f"{name:>{column}}" for name in short) + f"  {'total':>11}")
    for step in result["estimate"]:
        cells = [f"{entry['removed']}/{len(entry['lacking'])}" for entry in step["macros"].values()]
        lines.append(f"  {step['early']:>5}  " + " ".join(f"{cell:>{column}}" for cell in cells)
                     + f"  {str(step['removed']) + '/' + str(step['lacking']):>11}")
    lines.append("")

    lines.append("Early amount for each macro's pins to reach the target, and the worst setup of its inputs and")
    lines.append("enable less that amount at SS; bare adds back the hold cells' delay on each worst path (ps)")
    lines.append(f"  {'macro':<{width}}  {'early':>6} {'889':>8} {'800':>8} {'800 bare':>9} {'read 800':>9}")
    for name, macro in macros.items():
        need = macro["early"]
        if need is None:
            continue
        lines.append(f"  {name:<{width}}  {need['amount']:>6.1f} {plain(need['setup_889']):>8} "
                     f"{plain(need['setup_800']):>8} {plain(need['setup_800_bare']):>9} {plain(need['read_800']):>9}")
    if result["notes"]:
        lines.append("")
        lines.append("Notes")
        lines.extend(f"  {note}" for note in result["notes"])
    return "\n".join(lines)


def main(argv=None):
    global MACRO_COUNT
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--session", action="append", default=[], metavar="LABEL=PATH",
                        help=f"a read-out, labelled {', '.join(SESSIONS)}")
    parser.add_argument("--target", type=float, default=27.0,
                        help="hold slack wanted at FF in ps (default 27, the repair's SRAM margin and 10 ps)")
    parser.add_argument("--title", default="", help="layout named in the heading")
    parser.add_argument("--macro-count", type=int, default=9, help="macros of the layout")
    parser.add_argument("--json", metavar="PATH", help="also write the figures as JSON")
    args = parser.parse_args(argv)
    MACRO_COUNT = args.macro_count
    try:
        sessions = read_sessions(args.session)
    except InputError as error:
        print(f"sram_paths: {error}", file=sys.stderr)
        return 2
    result = summarize(sessions, args.target)
    print(table(result, args.title))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
