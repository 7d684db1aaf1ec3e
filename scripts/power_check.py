#!/usr/bin/env python3
# ===========================================================================
# power_check.py : cell and block power against the power targets
# ===========================================================================

import argparse
import collections
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

from netlist import read as read_netlist  # noqa: E402

# ---------------------------------------------------------------------------
# Limits and runs
# ---------------------------------------------------------------------------
MIN_ANNOTATED_PCT = 99.0

# figure, limit, whose target, measure
TARGETS = [
    ("idle_pct",            15.0, "specification", "idle power"),
    ("idle_pct",             5.0, "release 1.1",   "idle power"),
    ("partial_pct",         50.0, "specification", "partial-load power"),
    ("power_idle_block_mw",  3.0, "release 1.1",   "idle block power"),
    ("power_full_block_mw", 32.7, "release 1.1",   "sustained block power"),
]

# The macros have a typical view only, so every figure that holds their
# power is an estimate.
ESTIMATES = ("power_full_block_mw", "power_idle_block_mw")

# measure: (testbench run, FIGURE names of its window)
RUNS = {
    "full":    ("workload", "load_from_ns", "load_to_ns"),
    "idle":    ("idle", "idle_from_ns", "idle_to_ns"),
    "partial": ("partial", "partial_from_ns", "partial_to_ns"),
}

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
POWER_TOP = "ame_power_top"
DUMP_SCOPE = "ame_power_top/bench/dut"
SDC = "constraints/ame_top_func.sdc"


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Report parsing
# ---------------------------------------------------------------------------
SHARES = re.compile(r"^(\d+\.\d+%\s*)+$")


# Every line of the table must be known, so that a changed report format
# fails here rather than giving a figure from the wrong column.
def read_groups(path):
    if not path.is_file():
        raise CheckError(f"{path} not found")
    groups = {}
    header = False
    for line in path.read_text().splitlines():
        text = line.strip()
        fields = text.split()
        if not text or set(text) == {"-"} or SHARES.match(text):
            continue
        if fields[0] == "Group" and not header:
            header = True
            continue
        if header and fields[0] == "Power" and text.endswith("(Watts)"):
            continue
        if fields[0] in GROUPS and fields[0] not in groups and len(fields) == 6 and fields[5].endswith("%"):
            try:
                groups[fields[0]] = [float(value) for value in fields[1:5]]
                continue
            except ValueError:
                pass
        raise CheckError(f"{path}: unparsed line: {text}")
    if not header:
        raise CheckError(f"{path}: no group table")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise CheckError(f"{path}: no line for {', '.join(missing)}")
    return groups


def cell_power_mw(groups):
    # Standard cells are every group but the macros and pads.
    total = groups["Total"][3]
    parts = sum(groups[group][3] for group in GROUPS[:-1])
    if abs(parts - total) > 1e-3 * max(total, 1e-12):
        raise CheckError(f"groups add up to {parts:.6e} W, not the total {total:.6e} W")
    return 1e3 * (total - groups["Macro"][3] - groups["Pad"][3])


def block_power_mw(groups):
    # The block has no pads, so this is the report's total.
    return 1e3 * (groups["Total"][3] - groups["Pad"][3])


def read_annotation(path):
    if not path.is_file():
        raise CheckError(f"{path} not found")
    counts = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^\s*(\w[\w ]*?)\s+(\d+)\s*$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts:
        raise CheckError(f"{path}: no count of unannotated pins")
    annotated = sum(count for source, count in counts.items() if source != "unannotated")
    return annotated, annotated + counts["unannotated"]


def figures(report_dir):
    power = {}
    block = {}
    for measure in RUNS:
        groups = read_groups(report_dir / f"{measure}.total.rpt")
        power[measure] = cell_power_mw(groups)
        block[measure] = block_power_mw(groups)
    if power["full"] <= 0.0:
        raise CheckError("full-load power is not positive")
    return {
        "power_full_mw": power["full"],
        "power_idle_mw": power["idle"],
        "power_partial_mw": power["partial"],
        "idle_pct": 100.0 * power["idle"] / power["full"],
        "partial_pct": 100.0 * power["partial"] / power["full"],
        "power_full_block_mw": block["full"],
        "power_idle_block_mw": block["idle"],
    }


def judge(values):
    for name, value in values.items():
        print(f"FIGURE {name} {value:.3f}" + (" estimate" if name in ESTIMATES else ""))

    # targets
    failures = []
    print(f"power_check: {'target':<36} {'limit':>10} {'value':>12}")
    for name, limit, owner, measure in TARGETS:
        share = name.endswith("_pct")
        unit = "%" if share else "mW"
        value = values[name]
        print(f"power_check: {measure + ', ' + owner:<36} {limit:>7.1f} {unit:<2} {value:>9.3f} {unit:<2}  "
              + ("met" if value <= limit else "missed"))
        if value <= limit:
            continue
        if share:
            failures.append(f"{measure} is {value:.1f}% of full load, {owner} limit {limit:.1f}%")
        else:
            estimate = " (estimate)" if name in ESTIMATES else ""
            failures.append(f"{measure} is {value:.3f} mW{estimate}, {owner} limit {limit:.1f} mW")
    print(f"power_check: estimates: {', '.join(ESTIMATES)}, because the macros have a typical view only")
    for failure in failures:
        print(f"power_check: FAIL: {failure}")
    return failures


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
def run_logged(command, log, env=None):
    started = time.monotonic()
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT, env=env)
    return result.returncode, time.monotonic() - started


def bench_figures(log):
    text = log.read_text()
    if "BENCH PASS" not in text:
        raise CheckError(f"the testbench did not pass, see {log}")
    return {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)", text, re.M)}


def window(log, measure):
    _, first, last = RUNS[measure]
    values = bench_figures(log)
    if first not in values or last not in values:
        raise CheckError(f"{log}: no FIGURE {first} and {last}")
    if values[last] <= values[first]:
        raise CheckError(f"{log}: empty window {values[first]} to {values[last]} ns")
    return values[first], values[last]


def elaborated(log, macros):
    """The macro cells that a run's models named, which must be the design's."""
    found = {}
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"MACRO (\S+) (.+)$", line)
        if match:
            parts = match.group(2).strip().replace("\\", "").split(".")
            found.setdefault(match.group(1), []).append(parts[-1] if "/" in parts[-1] else "/".join(parts[-2:]))
    if set(found) != set(macros):
        raise CheckError(f"{log}: the run elaborated {sorted(found) or 'no macro'}, not {sorted(macros)}")
    names = ", ".join(f"{cell} {' '.join(sorted(found[cell]))}" for cell in sorted(found))
    print(f"power_check: {log.name} elaborated {names}")


def write_list(path, files):
    for name in files:
        if not (ROOT / name).is_file():
            raise CheckError(f"{name} not found")
    path.write_text("".join(f"{name}\n" for name in files))


# ---------------------------------------------------------------------------
# Activity dump
# ---------------------------------------------------------------------------
# The flat netlist names instances with '/' and brackets inside one name, and
# the simulator writes those scopes unescaped. They are escaped here, because
# the power tool would otherwise read them as hierarchy and leave those pins
# without activity.
def escape_scope(line):
    prefix = "$scope module "
    if not line.startswith(prefix):
        return line
    name = line[len(prefix):].rsplit(" $end", 1)[0]
    return prefix + re.sub(r"(?<!\\)([/\[\]])", r"\\\1", name) + " $end\n"


def tail_offset(path, marker):
    size = path.stat().st_size
    with open(path, "rb") as stream:
        position = size
        carry = b""
        while position > 0:
            step = min(1 << 22, position)
            position -= step
            stream.seek(position)
            chunk = stream.read(step) + carry
            found = chunk.rfind(marker)
            if found >= 0:
                return position + found
            carry = chunk[:len(marker)]
    return -1


def prepare_dump(raw, fixed):
    # The dump stops with $dumpoff at the end of the window; everything from
    # there on is cut, so that the last time stamp closes the window.
    end = tail_offset(raw, b"\n$dumpoff")
    if end < 0:
        raise CheckError(f"{raw}: the window was never closed ($dumpoff missing)")
    with open(raw, "rb") as source, open(fixed, "wb") as target:
        for line in source:
            target.write(escape_scope(line.decode()).encode())
            if line.startswith(b"$enddefinitions"):
                break
        else:
            raise CheckError(f"{raw}: no $enddefinitions")
        remaining = end + 1 - source.tell()
        if remaining <= 0:
            raise CheckError(f"{raw}: no value changes in the window")
        while remaining > 0:
            chunk = source.read(min(1 << 24, remaining))
            if not chunk:
                break
            target.write(chunk)
            remaining -= len(chunk)
    raw.unlink()


# ---------------------------------------------------------------------------
# Breakdown
# ---------------------------------------------------------------------------
def breakdown(instances_report, cells, clock_source, tree):
    by_class = collections.Counter()
    by_clock = collections.Counter()
    flop_count = collections.Counter()
    for line in instances_report.read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            continue
        try:
            total_mw = 1e3 * float(fields[3])
        except ValueError:
            continue
        name = fields[4].replace("\\", "")
        cell = cells.get(name, "")
        if cell.startswith("fakeram"):
            kind = "macros"
        elif cell.startswith("ICG"):
            kind = "clock gates"
        elif name in tree:
            kind = "clock tree"
        elif cell.startswith(("DFF", "SDF")):
            kind = "flops"
            source = clock_source.get(name, "unknown")
            by_clock[source] += total_mw
            flop_count[source] += 1
        else:
            kind = "other cells"
        by_class[kind] += total_mw
    if not by_class:
        raise CheckError(f"{instances_report}: no instance lines")
    return by_class, by_clock, flop_count


def netlist_maps(netlist):
    try:
        _, instances = read_netlist(netlist)
    except ValueError as error:
        raise CheckError(str(error))
    cells = {}
    driver = {}
    for name, (cell, pins) in instances.items():
        cells[name.lstrip("\\")] = cell
        for pin in ("Y", "GCLK"):
            if pin in pins:
                driver[pins[pin]] = (name.lstrip("\\"), cell, pins)

    # A clock pin is traced back through the tree's buffers and inverters
    # to its clock gate or port, and the cells passed on the way are the tree.
    tree = set()

    def source(net):
        for _ in range(64):
            if net not in driver:
                return net.lstrip("\\")
            name, cell, pins = driver[net]
            if cell.startswith("ICG") or not cell.startswith(("BUF", "INV", "CKINV", "HB")):
                return name
            tree.add(name)
            net = pins.get("A", "")
        return net

    clock_source = {}
    for name, (cell, pins) in instances.items():
        clock = pins.get("CLK", pins.get("clk"))
        if clock is None:
            continue
        origin = source(clock)
        if cell.startswith(("DFF", "SDF")):
            clock_source[name.lstrip("\\")] = origin
    return cells, clock_source, tree


# ---------------------------------------------------------------------------
# Excerpts
# ---------------------------------------------------------------------------
def write_excerpt(path, measure, context, cell_mw, block_mw, annotated, split):
    run, _, _ = RUNS[measure]
    by_class, by_clock, flop_count = split
    lines = [
        f"Power of ame_top, {measure} ({run} run of the testbench), typical corner",
        "",
        f"netlist      {shown(context['netlist'])}",
        f"parasitics   {shown(context['spef']) if context['spef'] else 'none (pin loads only)'}",
        f"window       {context['window'][0]} to {context['window'][1]} ns",
        f"activity     {annotated[0]} of {annotated[1]} pins from the dump",
        "",
    ]
    lines += context["table"]
    lines += [
        "",
        f"standard cells  {cell_mw:9.3f} mW  (total less macros and pads)",
        f"block           {block_mw:9.3f} mW  (total with macros, an estimate)",
        "",
        "By cell class            mW",
    ]
    for kind in ("flops", "clock gates", "clock tree", "other cells", "macros"):
        lines.append(f"  {kind:<20} {by_class[kind]:9.3f}")
    lines += ["", "Flops by clock                               flops        mW"]
    for source, power_mw in by_clock.most_common(8):
        lines.append(f"  {source:<42} {flop_count[source]:6d} {power_mw:9.3f}")
    path.write_text("\n".join(lines) + "\n")


def table_lines(report):
    lines = report.read_text().splitlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("Group")), None)
    if start is None:
        raise CheckError(f"{report}: no group table")
    return [line.rstrip() for line in lines[start:start + 11] if line.strip()]


# ---------------------------------------------------------------------------
# Whole check
# ---------------------------------------------------------------------------
def shown(path):
    try:
        return path.relative_to(ROOT)
    except ValueError:
        return path


def measure_all(args):
    out = args.out.absolute()
    out.mkdir(parents=True, exist_ok=True)
    netlist = args.netlist.absolute()
    spef = args.spef.absolute() if args.spef else None
    for path in [netlist, *([spef] if spef else []), *args.kit]:
        if not path.is_file():
            raise CheckError(f"{path} not found")

    # file lists and the grade's core period
    design = json.loads((ROOT / args.design).read_text())
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"]
    if len(periods) != 1:
        raise CheckError(f"{args.design} gives no single clk period")
    period_ns = periods[0]
    period_ps = round(period_ns * 1000)
    grade = [f"+period_ns={period_ns}"]
    print(f"power_check: clk at {period_ps} ps from {args.design}")
    models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl" / "models").glob("*.sv"))
    bench = design["bench"]["files"]
    rtl_list = out / "rtl.f"
    write_list(rtl_list, design["files"] + models + bench)
    defines = design.get("defines") or []
    macros = design.get("macros") or []
    if not macros:
        raise CheckError(f"{args.design} names no macros")
    rtl_list.write_text("".join(f"+define+{name}\n" for name in defines) + rtl_list.read_text())

    # Cell aliases come from a copy of the netlist, so that a synthesis
    # running beside this check cannot change it halfway.
    netlist_copy = out / "netlist.v"
    netlist_copy.write_bytes(netlist.read_bytes())
    aliases = out / "cells.v"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "power_cells.py"),
                             "--netlist", str(netlist_copy), "--kit", *map(str, args.kit),
                             "--have", *[str(ROOT / name) for name in models], "--out", str(aliases)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(result.stderr.strip() or result.stdout.strip())
    gate_list = out / "gate.f"
    gate_list.write_text("".join(f"{name}\n" for name in
                                 [netlist_copy, aliases, *args.kit,
                                  *[ROOT / name for name in models + bench],
                                  ROOT / "tests" / "power" / f"{POWER_TOP}.sv"]))

    simulate = shlex.split(args.simulate)
    analyze = shlex.split(args.analyze)
    maps = netlist_maps(netlist_copy)
    for measure, (run, _, _) in RUNS.items():
        # window from the RTL
        rtl_log = out / f"{measure}.rtl.log"
        code, seconds = run_logged(simulate + ["-f", str(rtl_list), "--top", design["bench"]["top"],
                                               f"+test={run}", *grade], rtl_log)
        if code != 0:
            raise CheckError(f"RTL run {run} exited {code}, see {rtl_log}")
        elaborated(rtl_log, macros)
        first, last = window(rtl_log, measure)
        print(f"power_check: {measure}: window {first} to {last} ns from the RTL ({seconds:.0f} s)")

        # gate-level run and dump
        raw = out / f"{measure}.raw.vcd"
        gate_log = out / f"{measure}.gate.log"
        code, seconds = run_logged(simulate + ["-f", str(gate_list), "--top", POWER_TOP, f"+test={run}",
                                               *grade, f"+dump_file={raw}", f"+window_from_ns={first}",
                                               f"+window_to_ns={last}"], gate_log)
        if code != 0:
            raise CheckError(f"gate-level run {run} exited {code}, see {gate_log}")
        elaborated(gate_log, macros)
        if window(gate_log, measure) != (first, last):
            raise CheckError(f"{gate_log}: window differs from the RTL run")
        if not raw.is_file():
            raise CheckError(f"{raw} was not written")
        dump = out / f"{measure}.vcd"
        prepare_dump(raw, dump)
        print(f"power_check: {measure}: gate-level run passed ({seconds:.0f} s), "
              f"{dump.stat().st_size / 1e6:.0f} MB of activity")

        # power
        report = out / measure
        env = dict(os.environ, DESIGN_NAME=design["top"], PLATFORM_DIR=str(args.platform),
                   POWER_NETLIST=str(netlist_copy), POWER_SPEF=str(spef or ""), POWER_SDC=SDC,
                   CLK_PERIOD_PS=str(period_ps), POWER_MACROS=" ".join(macros),
                   POWER_SCOPE=DUMP_SCOPE, POWER_VCD=str(dump), POWER_REPORT=str(report))
        power_log = out / f"{measure}.power.log"
        code, seconds = run_logged(analyze + [str(ROOT / "scripts" / "power_report.tcl")], power_log, env)
        if code != 0:
            raise CheckError(f"power analysis of {measure} exited {code}, see {power_log}")
        groups = read_groups(out / f"{measure}.total.rpt")
        annotated = read_annotation(out / f"{measure}.annotation.rpt")
        if annotated[1] == 0 or annotated[0] == 0:
            raise CheckError(f"{measure}: the dump gave no pin any activity")
        share = 100.0 * annotated[0] / annotated[1]
        if share < MIN_ANNOTATED_PCT:
            raise CheckError(f"{measure}: only {share:.1f}% of pins have activity from the dump "
                             f"(at least {MIN_ANNOTATED_PCT:.0f}%), so names do not match")
        dump.unlink()
        split = breakdown(out / f"{measure}.instances.rpt", *maps)
        context = {"netlist": netlist, "spef": spef, "window": (first, last),
                   "table": table_lines(out / f"{measure}.total.rpt")}
        excerpt = out / f"power_{measure}.rpt"
        write_excerpt(excerpt, measure, context, cell_power_mw(groups), block_power_mw(groups), annotated, split)
        print(f"power_check: {measure}: {cell_power_mw(groups):.3f} mW in standard cells ({seconds:.0f} s), "
              f"{shown(excerpt)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", type=pathlib.Path,
                        help="only judge the reports FULL/IDLE/PARTIAL.total.rpt in this folder")
    parser.add_argument("--netlist", type=pathlib.Path)
    parser.add_argument("--spef", type=pathlib.Path, nargs="?", const=None, default=None)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "power")
    parser.add_argument("--platform", type=pathlib.Path)
    parser.add_argument("--kit", type=pathlib.Path, nargs="*", default=[])
    parser.add_argument("--simulate", help="simulator command, without files and top")
    parser.add_argument("--analyze", help="power tool command, without the script")
    parser.add_argument("--design", default="design.json",
                        help="design description of the grade, whose clk period the runs take")
    args = parser.parse_args()
    if args.spef is not None and str(args.spef) in ("", "."):
        args.spef = None

    try:
        if args.reports is None:
            if not (args.netlist and args.platform and args.kit and args.simulate and args.analyze):
                parser.error("--netlist, --platform, --kit, --simulate and --analyze are needed")
            measure_all(args)
            report_dir = args.out
        else:
            report_dir = args.reports
        failures = judge(figures(report_dir))
    except CheckError as error:
        print(f"power_check: FAIL: {error}")
        return 1
    if args.reports is None:
        print(f"power_check: reports in {shown(args.out.absolute())}/power_{{full,idle,partial}}.rpt")
    if failures:
        return 1
    print("power_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
