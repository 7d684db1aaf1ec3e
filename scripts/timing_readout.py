#!/usr/bin/env python3
# ==============================================================================
# timing_readout.py           Worst paths by group, latency and skew tables
# ==============================================================================
"""Tables of the worst setup and hold paths, with group, depth and limit.

Usage: timing_readout.py DIR
"""

import json
import os
import re
import sys

PS = 1e12


def load_paths(path):
    text = open(path).read()
    if not text.strip():
        raise SystemExit(f"{path}: empty report")
    checks = json.loads(text)["checks"]
    if not checks:
        raise SystemExit(f"{path}: no paths")
    return checks


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def kind(cell, pin, is_end):
    if "/" not in pin:
        return "output" if is_end else "input"
    if cell.startswith("fakeram"):
        return "SRAM"
    if is_end and cell.startswith("ICG"):
        return "gate enable"
    return "register"


GROUPS = {
    ("register", "register"): "reg to reg",
    ("input", "register"): "in to reg",
    ("register", "output"): "reg to out",
    ("input", "output"): "in to out",
    ("SRAM", "register"): "out of SRAM",
    ("register", "SRAM"): "into SRAM",
    ("input", "SRAM"): "into SRAM",
    ("SRAM", "output"): "out of SRAM",
    ("register", "gate enable"): "gate enable",
    ("input", "gate enable"): "gate enable",
    ("SRAM", "gate enable"): "gate enable",
}


def summarize(check):
    points = check["source_path"]
    names = [point["pin"] for point in points]
    if check["startpoint"] not in names:
        raise SystemExit(f"startpoint {check['startpoint']} not on its own path")
    first = names.index(check["startpoint"])
    data = points[first:]
    start_cell = data[0]["cell"]
    end_cell = data[-1]["cell"]
    start = kind(start_cell, check["startpoint"], False)
    end = kind(end_cell, check["endpoint"], True)
    group = GROUPS.get((start, end), f"{start} to {end}")
    # stages: (instance, cell, input arrival, output arrival)
    cells = []
    wires = 0.0
    wire_length = 0.0
    for before, after in zip(data, data[1:]):
        step = (after["arrival"] - before["arrival"]) * PS
        if after["instance"] == before["instance"] and after["instance"]:
            cells.append((after["instance"], after["cell"], step))
        else:
            wires += step
            wire_length += (abs(after["x"] - before["x"]) + abs(after["y"] - before["y"])) * 1e6
    start_instance = instance_of(check["startpoint"])
    end_instance = instance_of(check["endpoint"])
    logic = [entry for entry in cells if entry[0] not in (start_instance, end_instance)]
    buffers = sum(1 for entry in logic if re.match(r"(BUF|INV|HB)", entry[1]))
    launch_clock = check["source_clock_path"][-1]["arrival"] * PS if check.get("source_clock_path") else 0.0
    capture_clock = check["target_clock_path"][-1]["arrival"] * PS if check.get("target_clock_path") else 0.0
    launch = data[0]["arrival"] * PS - launch_clock if start != "input" else 0.0
    worst = max(logic, key=lambda entry: entry[2]) if logic else None
    total = (data[-1]["arrival"] - data[0]["arrival"]) * PS + launch
    if check["path_type"] == "min":
        limit = f"data {total:.0f} ps, capture clock {capture_clock - launch_clock:+.0f} ps"
    elif start == "SRAM" and launch > 0.3 * total:
        limit = f"SRAM access {launch:.0f} of {total:.0f} ps"
    elif wires > 0.3 * total:
        limit = f"wire {wires:.0f} ps over {wire_length:.0f} um"
    elif worst:
        limit = f"slowest stage {worst[1].split('_ASAP7')[0]} {worst[2]:.0f} ps"
    else:
        limit = f"launch {launch:.0f} ps"
    return {
        "slack": check["slack"] * PS,
        "group": group,
        "start": check["startpoint"],
        "end": check["endpoint"],
        "depth": len(logic) - buffers,
        "buffers": buffers,
        "limit": limit,
    }


def table(title, checks, count):
    rows = sorted((summarize(check) for check in checks), key=lambda row: row["slack"])[:count]
    lines = [title, ""]
    lines.append(f"{'slack':>8}  {'group':12}  {'depth':>5}  {'buf':>3}  {'limit':36}  start -> end")
    lines.append("  depth counts logic cells between the registers, buf their buffers and inverters")
    for row in rows:
        lines.append(f"{row['slack']:8.1f}  {row['group']:12}  {row['depth']:5d}  {row['buffers']:3d}  "
                     f"{row['limit']:36}  {row['start']} -> {row['end']}")
    return lines


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    folder = sys.argv[1]
    lines = []
    lines += table("Setup at SS, functional mode, ten worst endpoints (ps)",
                   load_paths(os.path.join(folder, "func_setup_slow.json")), 10)
    lines += [""]
    lines += table("Hold at FF, functional mode, five worst endpoints (ps)",
                   load_paths(os.path.join(folder, "func_hold_fast.json")), 5)
    lines += [""]
    for report, title, count in (("core_gate_setup_slow", "Core gate enable, setup at SS (ps)", 1),
                                 ("macro_gate_setup_slow", "Macro gate enables, setup at SS (ps)", 9),
                                 ("wake_ready_setup_slow", "Wake logic to the ready outputs, setup at SS (ps)", 3),
                                 ("always_on_hold_fast", "Always-on group into the core, hold at FF (ps)", 5)):
        lines += table(title, load_paths(os.path.join(folder, f"{report}.json")), count)
        lines += [""]
    for corner, name in (("slow", "SS"), ("fast", "FF")):
        for side, title in (("setup", "setup"), ("hold", "hold")):
            rows = [summarize(check) for check in load_paths(os.path.join(folder, f"shift_{side}_{corner}.json"))]
            worst = min(rows, key=lambda row: row["slack"])
            lines.append(f"Scan shift {title} at {name}: {worst['slack']:.1f} ps, {worst['start']} -> {worst['end']}")
    lines += [""]
    for corner, name in (("slow", "SS"), ("fast", "FF")):
        for report in ("clock_latency", "clock_skew_setup", "clock_skew_hold"):
            path = os.path.join(folder, f"{report}_{corner}.rpt")
            text = open(path).read().strip()
            if not text:
                raise SystemExit(f"{path}: empty report")
            lines.append(f"{report.replace('_', ' ').capitalize()} at {name} (ps)")
            lines += ["  " + line for line in text.splitlines() if not line.startswith("[")]
            lines.append("")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
