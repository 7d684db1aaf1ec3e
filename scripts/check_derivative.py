#!/usr/bin/env python3
# ==============================================================================
# check_derivative.py         ame_top_wide against ame_top in one run
# ==============================================================================

import argparse
import json
import math
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
BUILD = ROOT / "build"

# ------------------------------------------------------------------------------
# Fixed figures
# ------------------------------------------------------------------------------
PERIOD_PS = 889
RECORD_MACROS = ["u_rec_a_lo/u_ram", "u_rec_a_hi/u_ram", "u_rec_b_lo/u_ram", "u_rec_b_hi/u_ram"]

# One wide macro replaces each lo/hi pair, so two macros' leakage is saved.
MACROS_SAVED = 2
INTERNAL_SAVED = 0.5

CAUSE_TABLE = "hold-repair cells, by cause"
SRAM_CAUSE = "  into SRAM macro inputs"
SERIES_TABLE = "hold-repair cells in series ahead of each macro"
ESTIMATE_NOTE = ("block powers are estimates, because the macros have typical-only, "
                 "abstract views")

NUMBER = r"-?[\d,]+(?:\.\d+)?"


class CheckError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise CheckError(f"{path} not found")
    return path.read_text(errors="replace")


def to_float(text, where):
    try:
        value = float(text.replace(",", ""))
    except ValueError:
        raise CheckError(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise CheckError(f"{where}: {text!r} is not a finite number")
    return value


# ------------------------------------------------------------------------------
# Cell growth tables
# ------------------------------------------------------------------------------
def table_lines(path, lines, heading):
    starts = [index for index, line in enumerate(lines) if line.startswith(heading)]
    if len(starts) != 1:
        raise CheckError(f"{path}: {len(starts)} tables '{heading}', expected one")
    body = []
    for line in lines[starts[0] + 1:]:
        if not line.strip():
            break
        body.append(line)
    return lines[starts[0]], body


def read_sram_hold(path):
    lines = read_text(path).splitlines()
    header, body = table_lines(path, lines, CAUSE_TABLE)
    if "area um2" not in header or "leakage nW" not in header:
        raise CheckError(f"{path}: table '{CAUSE_TABLE}' has no area and leakage columns")
    rows = [line for line in body if line.startswith(SRAM_CAUSE + " ")]
    if len(rows) != 1:
        raise CheckError(f"{path}: {len(rows)} lines '{SRAM_CAUSE.strip()}' in '{CAUSE_TABLE}', expected one")
    match = re.match(rf"^{SRAM_CAUSE}\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})(\s+\S.*)?$", rows[0])
    if not match:
        raise CheckError(f"{path}: unparsed line: {rows[0].strip()}")
    count, area, leakage = (to_float(value, path) for value in match.groups()[:3])
    if count != int(count) or count < 0:
        raise CheckError(f"{path}: count {match.group(1)} is not a cell count")
    return {"count": int(count), "area_um2": area, "leakage_nw": leakage}


def read_series(path):
    lines = read_text(path).splitlines()
    header, body = table_lines(path, lines, SERIES_TABLE)
    rows = []
    for line in body:
        if line.startswith("hold-repair cells ahead of a macro pin") or line.startswith("series:"):
            break
        match = re.match(rf"^(  \S+|total)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})(\s+\S+)?$", line)
        if not match:
            raise CheckError(f"{path}: unparsed line in '{SERIES_TABLE}': {line.strip()}")
        rows.append(line.rstrip())
    macros = [row for row in rows if row.startswith("  ")]
    if not macros or not rows[-1].startswith("total"):
        raise CheckError(f"{path}: table '{SERIES_TABLE}' has no macro rows and total")
    return [header.rstrip()] + rows


# ------------------------------------------------------------------------------
# Sign-off report
# ------------------------------------------------------------------------------
def read_cell_area(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise CheckError(f"{path}: not JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise CheckError(f"{path}: no figures")
    value = figures.get("cell_area_um2")
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise CheckError(f"{path}: no figure cell_area_um2")
    if not math.isfinite(value) or value <= 0:
        raise CheckError(f"{path}: cell_area_um2 is {value}")
    return float(value)


# ------------------------------------------------------------------------------
# Power summary
# ------------------------------------------------------------------------------
def read_power_summary(path):
    figures = {}
    period = []
    for line in read_text(path).splitlines():
        if line.startswith("FIGURE"):
            match = re.match(r"^FIGURE (\w+) (-?\d+(?:\.\d+)?)( estimate)?\s*$", line)
            if not match:
                raise CheckError(f"{path}: unparsed line: {line.strip()}")
            if match.group(1) in figures:
                raise CheckError(f"{path}: FIGURE {match.group(1)} given twice")
            figures[match.group(1)] = float(match.group(2))
        match = re.match(r"^power_check: clk at (\d+) ps\b", line)
        if match:
            period.append(int(match.group(1)))
    if len(period) != 1:
        raise CheckError(f"{path}: {len(period)} lines giving the clk period, expected one")
    if period[0] != PERIOD_PS:
        raise CheckError(f"{path}: power runs at {period[0]} ps, not {PERIOD_PS} ps")
    return figures


def summary_figure(figures, name, path):
    if name not in figures:
        raise CheckError(f"{path}: no FIGURE {name}")
    return figures[name]


# ------------------------------------------------------------------------------
# Instance power of the record macros
# ------------------------------------------------------------------------------
def read_instances(path, macros):
    lines = read_text(path).splitlines()
    heading = [line.split() for line in lines[:3]]
    if len(heading) < 3 or heading[0] != ["Internal", "Switching", "Leakage", "Total"] \
            or heading[1] != ["Power", "Power", "Power", "Power", "(Watts)"] or set(lines[2].strip()) != {"-"}:
        raise CheckError(f"{path}: not an instance power report")
    found = {}
    for line in lines[3:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            raise CheckError(f"{path}: unparsed line: {line.strip()}")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[:4])
        except ValueError:
            raise CheckError(f"{path}: unparsed line: {line.strip()}")
        name = fields[4].replace("\\", "")
        if name in macros:
            if name in found:
                raise CheckError(f"{path}: instance {name} given twice")
            found[name] = {"internal_mw": 1e3 * internal, "leakage_mw": 1e3 * leakage}
    missing = [name for name in macros if name not in found]
    if missing:
        raise CheckError(f"{path}: no line for macro instance {', '.join(missing)}")
    return found


def expected_saving(path, macros, run):
    found = read_instances(path, macros)
    leakage = sum(entry["leakage_mw"] for entry in found.values()) / len(found)
    internal = sum(entry["internal_mw"] for entry in found.values())
    saving = MACROS_SAVED * leakage + INTERNAL_SAVED * internal
    print(f"  {run} saving = {MACROS_SAVED} x {leakage:.4f} mW (one macro's leakage, mean of "
          f"{len(found)}) + {INTERNAL_SAVED} x {internal:.4f} mW (internal of {len(found)} record "
          f"macros) = {MACROS_SAVED * leakage:.4f} + {INTERNAL_SAVED * internal:.4f} = {saving:.4f} mW")
    return saving


# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
def sram_hold(args):
    base = read_sram_hold(args.base_growth)
    wide = read_sram_hold(args.growth)
    print(f"  series of the derivative, from {args.growth}:")
    for row in read_series(args.growth):
        print(f"  | {row}")
    met = wide["count"] <= args.max_sram_hold
    return met, (f"{wide['count']} cells ({wide['area_um2']:.2f} um2, {wide['leakage_nw']:.2f} nW), "
                 f"at most {args.max_sram_hold}; ame_top's in the same run {base['count']} "
                 f"({base['area_um2']:.2f} um2, {base['leakage_nw']:.2f} nW)")


def at_most_above(base, wide, tolerance_pct, unit, digits):
    limit = base * (1.0 + tolerance_pct / 100.0)
    change = 100.0 * (wide - base) / base
    text = (f"{wide:.{digits}f} {unit} against ame_top's {base:.{digits}f} {unit} ({change:+.2f}%), "
            f"limit {limit:.{digits}f} {unit} (+{tolerance_pct:g}%)")
    return wide <= limit, text


def cell_area(args):
    return at_most_above(read_cell_area(args.base_report), read_cell_area(args.report),
                         args.tolerance_pct, "um2", 2)


def cell_power(args):
    base = summary_figure(read_power_summary(args.base_power_summary), "power_full_mw", args.base_power_summary)
    wide = summary_figure(read_power_summary(args.power_summary), "power_full_mw", args.power_summary)
    if base <= 0:
        raise CheckError(f"{args.base_power_summary}: power_full_mw is {base}")
    met, text = at_most_above(base, wide, args.tolerance_pct, "mW", 3)
    return met, f"{text} at {PERIOD_PS} ps"


def block_saving(args, figure, run, report):
    saving = expected_saving(args.base_power_dir / report, args.record_macros, run)
    base = summary_figure(read_power_summary(args.base_power_summary), figure, args.base_power_summary)
    wide = summary_figure(read_power_summary(args.power_summary), figure, args.power_summary)
    required = args.saving_share * saving
    print(f"  {run} required = {args.saving_share:g} x {saving:.4f} = {required:.4f} mW, "
          f"measured = {base:.3f} - {wide:.3f} = {base - wide:.3f} mW")
    return base - wide >= required, (f"{wide:.3f} mW against ame_top's {base:.3f} mW, "
                                     f"{base - wide:.3f} mW lower, at least {required:.3f} mW "
                                     f"({args.saving_share:g} of {saving:.3f} mW), estimate")


def sustained_block(args):
    return block_saving(args, "power_full_block_mw", "full-load", "full.instances.rpt")


def idle_block(args):
    return block_saving(args, "power_idle_block_mw", "idle", "idle.instances.rpt")


TARGETS = [
    ("SRAM input hold-repair cells", sram_hold),
    ("final standard-cell area", cell_area),
    ("full-load standard-cell power", cell_power),
    ("sustained block power", sustained_block),
    ("idle block power", idle_block),
]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Targets of ame_top_wide against ame_top in the same run")
    parser.add_argument("--base-report", type=pathlib.Path, default=BUILD / "signoff" / "ame_top" / "report.json")
    parser.add_argument("--report", type=pathlib.Path, default=BUILD / "signoff" / "ame_top_wide" / "report.json")
    parser.add_argument("--base-power-summary", type=pathlib.Path,
                        default=BUILD / "ame_top" / "power_summary_ame_top.txt")
    parser.add_argument("--power-summary", type=pathlib.Path,
                        default=BUILD / "ame_top_wide" / "power_summary_ame_top_wide.txt")
    parser.add_argument("--base-power-dir", type=pathlib.Path, default=BUILD / "ame_top" / "power" / "ame_top",
                        help="ame_top's power folder with full.instances.rpt and idle.instances.rpt")
    parser.add_argument("--base-growth", type=pathlib.Path, required=True,
                        help="saved output of make cell-growth for ame_top")
    parser.add_argument("--growth", type=pathlib.Path, required=True,
                        help="saved output of make cell-growth for ame_top_wide")
    parser.add_argument("--record-macros", nargs="+", default=RECORD_MACROS,
                        help="ame_top's record macro instances")
    parser.add_argument("--max-sram-hold", type=int, required=True,
                        help="the specification's limit on the derivative's SRAM input hold-repair cells")
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    parser.add_argument("--saving-share", type=float, default=0.75)
    args = parser.parse_args(argv)
    args.record_macros = [name.replace("\\", "") for name in args.record_macros]

    missed = []
    for name, target in TARGETS:
        try:
            met, text = target(args)
        except (CheckError, OSError, UnicodeError) as error:
            met, text = False, f"not measured, {error}"
        print(f"{'PASS' if met else 'FAIL'}  {name}: {text}")
        if not met:
            missed.append(name)

    print(f"check_derivative: note, {ESTIMATE_NOTE}")
    if missed:
        print(f"check_derivative: FAIL, {len(missed)} of {len(TARGETS)} targets missed ({', '.join(missed)})")
        return 1
    print(f"check_derivative: PASS, {len(TARGETS)} targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
