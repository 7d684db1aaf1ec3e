#!/usr/bin/env python3
# ===========================================================================
# check_clock_gating.py : share of flops behind clock gates
# ===========================================================================
"""Traces each flop's clock pin back through buffers to a gate or a port."""

import argparse
import re
import sys

from netlist import read

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|CKINV|INV|HB)")
OUTPUTS = {"Y", "Q", "QN", "GCLK"}

# Gates that the block specification asks for (sections 4.1 and 6): one per
# pipeline stage, per list and per interpolator column. Names are the RTL's
# gate instances; {lane}, {list} and {column} are filled in.
STAGE_GATES = [
    ("fetch stage", ["u_fetch/u_cg_capture", "u_fetch/u_cg_align", "u_fetch/u_cg_output"]),
    ("subblock vector stage", ["u_sbvec/u_cg_first", "u_sbvec/u_cg_second"]),
    ("interpolator stage", ["u_interp/u_cg_first", "u_interp/u_cg_second", "u_interp/u_cg_third",
                            "u_interp/u_cg_fourth"]),
    ("bi-prediction stage", ["u_bipred/u_cg_gy", "u_bipred/u_cg_record"]),
    ("correlation stage", ["u_corr/u_cg_meta", "u_corr/u_cg_pixel", "u_corr/u_cg_term",
                           "u_corr/g_gate[{lane}].u_cg_product", "u_corr/g_gate[{lane}].u_cg_accumulate"]),
    ("SATD stage", ["u_satd/u_cg_block", "u_satd/u_cg_sum", "u_satd/u_cg_total"]),
]
LIST_GATES = ["u_update/g_gate[{list}].u_cg_divide"]
COLUMN_GATES = ["u_interp/g_column[{column}].u_column/u_cg_" + stage
                for stage in ("row", "shift", "vertical", "pred", "select")]
LANES = 2
LISTS = 2


def planned_gates(columns):
    """(role, instance) of every gate that the specification places."""
    plan = []
    for role, names in STAGE_GATES:
        for name in names:
            for lane in range(LANES if "{lane}" in name else 1):
                plan.append((role, name.format(lane=lane)))
    for name in LIST_GATES:
        plan += [(f"list {number} gate", name.format(list=number)) for number in range(LISTS)]
    for name in COLUMN_GATES:
        plan += [(f"column {column} gate", name.format(column=column)) for column in range(columns)]
    return plan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--min-gated-pct", type=float, default=90.0)
    parser.add_argument("--plan", action="store_true", help="hold the netlist to the specified gates")
    parser.add_argument("--columns", type=int, default=4, help="interpolator columns (INTERP_WIDTH)")
    args = parser.parse_args()

    _, instances = read(args.netlist)
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (name, cell, pins)

    # A gate can feed further gates, so a flop counts behind each gate up
    # its clock path.
    def gates_of(net):
        gates = []
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                break
            name, cell, pins = source
            if GATE.match(cell) and "CLK" in pins:
                gates.append(name.lstrip("\\"))
                net = pins["CLK"]
            elif BUFFER.match(cell) and "A" in pins:
                net = pins["A"]
            else:
                break
        return gates

    flops = [(name, pins) for name, (cell, pins) in instances.items() if FLOP.match(cell)]
    if not flops:
        print("clock_gating: no flops found", file=sys.stderr)
        return 1
    behind = {}
    gated = 0
    for _, pins in flops:
        gates = gates_of(pins["CLK"]) if "CLK" in pins else []
        gated += bool(gates)
        for gate in gates:
            behind[gate] = behind.get(gate, 0) + 1
    share = 100.0 * gated / len(flops)
    print(f"clock_gating: flops {len(flops)} gated {gated}")
    print(f"FIGURE gated_flops_pct {share:.2f}")
    failed = False
    if share < args.min_gated_pct:
        print(f"clock_gating: FAIL, {share:.2f}% below {args.min_gated_pct}%")
        failed = True

    # Specified granularity
    if args.plan:
        plan = planned_gates(args.columns)
        missing = [(role, name) for role, name in plan if behind.get(f"{name}/u_icg", 0) == 0]
        print(f"clock_gating: plan of {len(plan)} gates, {len(plan) - len(missing)} found with flops behind them")
        for role, name in missing:
            print(f"clock_gating: FAIL, no flop behind the {role} {name}")
        failed = failed or bool(missing)
    if failed:
        return 1
    print("clock_gating: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
