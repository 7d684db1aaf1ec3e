#!/usr/bin/env python3
# ===========================================================================
# check_clock_gating.py : gated share, gating plan, sleep and macro gates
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

# An unused spare flop has its clock, data and scan pins on tie cells and its
# output open. It is told apart by these connections, never by its name, so
# a spare that a change has put to use is counted like any other flop.
TIE = re.compile(r"^TIE(HI|LO)")
SPARE_TIED_PINS = ("CLK", "D", "SE", "SI")
FLOP_OUTPUTS = ("Q", "QN")

# Core sleep gate and macro gates. Every clk flop outside the always-on group
# must be behind the core gate, and each macro's clock must come through
# buffers from its own wrapper's gate.
CORE_CLOCK = "clk"
APB_CLOCK = "pclk"
CORE_GATE = "u_cg_core/u_icg"
MACRO = re.compile(r"^fakeram\w*$")
MACRO_CLOCK = "clk"
MACRO_GATE = "u_cg_macro/u_icg"

# Always-on group: clk flops without any gate, by module. Three gates sit on
# clk beside the core gate: the core side's configuration copy and status
# holding register, and the descriptor slot, which takes a descriptor during
# sleep.
ALWAYS_ON = {"u_core_reset": 2, "u_wake": 9, "u_apb": 11}
FREE_CLOCK_GATES = ["u_apb/u_cg_config/u_icg", "u_apb/u_cg_status/u_icg", "u_seq/u_cg_slot/u_icg"]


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


def clock_path(net, driver):
    """Gates up a clock net, nearest first, and the net where the path ends."""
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
    return gates, net.lstrip("\\")


def module_of(name):
    parts = name.lstrip("\\").split("/")
    return parts[0] if len(parts) > 1 else "the top"


# ---------------------------------------------------------------------------
# Unused spare flops
# ---------------------------------------------------------------------------
def read_ports(path):
    """Names of the top module's ports, without their bit ranges."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    ports = set()
    for declaration in re.findall(r"\b(?:input|output|inout)\b([^;]*);", text):
        declaration = re.sub(r"\[[^\]]*\]", " ", declaration)
        ports.update(name.strip().lstrip("\\") for name in declaration.split(",") if name.strip())
    return ports


def unused_spares(instances, ports):
    tie_nets = {net for cell, pins in instances.values() if TIE.match(cell) for net in pins.values() if net}
    uses = {}
    for _, pins in instances.values():
        for net in pins.values():
            uses[net] = uses.get(net, 0) + 1
    spares = set()
    for name, (cell, pins) in instances.items():
        if not FLOP.match(cell) or not all(pins.get(pin) in tie_nets for pin in SPARE_TIED_PINS):
            continue
        outputs = [pins[pin] for pin in FLOP_OUTPUTS if pins.get(pin)]
        if any(uses[net] > 1 or re.sub(r"\[.*", "", net.lstrip("\\")) in ports for net in outputs):
            continue
        spares.add(name)
    return spares


# ---------------------------------------------------------------------------
# Core sleep gate and macro gates
# ---------------------------------------------------------------------------
def check_core_gate(instances, driver, flops, macro_wrappers):
    failures = []
    names = {name.lstrip("\\"): (cell, pins) for name, (cell, pins) in instances.items()}

    # core gate next to the clk port
    if CORE_GATE not in names or not GATE.match(names[CORE_GATE][0]):
        failures.append(f"no core sleep gate {CORE_GATE}")
    else:
        gates, root = clock_path(names[CORE_GATE][1].get("CLK", ""), driver)
        if gates or root != CORE_CLOCK:
            failures.append(f"the core sleep gate is clocked through {' and '.join(gates) or root}, "
                            f"not from the {CORE_CLOCK} port through buffers")

    # clk flops and the always-on group
    always_on = {module: [] for module in ALWAYS_ON}
    free_gates = {gate: 0 for gate in FREE_CLOCK_GATES}
    outside = []
    unclocked = []
    behind_core = 0
    for name, pins in flops:
        gates, root = clock_path(pins.get("CLK", ""), driver)
        if root == APB_CLOCK:
            continue
        if root != CORE_CLOCK:
            unclocked.append(name.lstrip("\\"))
            continue
        if CORE_GATE in gates:
            behind_core += 1
        elif gates and gates[-1] in free_gates:
            free_gates[gates[-1]] += 1
        elif not gates and module_of(name) in ALWAYS_ON:
            always_on[module_of(name)].append(name.lstrip("\\"))
        else:
            outside.append(name.lstrip("\\"))
    print(f"clock_gating: {behind_core} clk flops behind the core gate, {len(outside)} outside it that should be behind it")
    if unclocked:
        failures.append(f"{len(unclocked)} flops take a clock from neither port through gates and buffers, "
                        f"such as {unclocked[0]}")
    by_module = {}
    for name in outside:
        by_module.setdefault(module_of(name), []).append(name)
    for module, flop_names in sorted(by_module.items()):
        failures.append(f"{len(flop_names)} clk flops of {module} are not behind {CORE_GATE}, "
                        f"such as {flop_names[0]}")

    total = sum(len(flop_names) for flop_names in always_on.values())
    print(f"clock_gating: {total} clk flops always on, {sum(ALWAYS_ON.values())} specified")
    for module, expected in ALWAYS_ON.items():
        print(f"clock_gating:   {module:<14} {len(always_on[module]):3d} of {expected}")
        for name in sorted(always_on[module]):
            print(f"clock_gating:     {name}")
        if len(always_on[module]) != expected:
            failures.append(f"{module} has {len(always_on[module])} always-on clk flops, specified {expected}")
    for gate, count in free_gates.items():
        print(f"clock_gating: {count} clk flops behind {gate}, on clk beside the core gate")

    # one gate per macro, behind the core gate
    wrappers = []
    for name, (cell, pins) in instances.items():
        if not MACRO.match(cell):
            continue
        name = name.lstrip("\\")
        wrappers.append(module_of(name))
        own = f"{module_of(name)}/{MACRO_GATE}"
        gates, _ = clock_path(pins.get(MACRO_CLOCK, ""), driver)
        if not gates or gates[0] != own:
            failures.append(f"macro {name} is clocked through {gates[0] if gates else 'no gate'}, not {own}")
        elif gates[1:] != [CORE_GATE]:
            # Another gate between the two would stop the macro's clock
            # while its own gate is open.
            failures.append(f"the macro gate {own} is clocked through {' and '.join(gates[1:]) or 'no gate'}, "
                            f"not through {CORE_GATE} alone")
    print(f"clock_gating: {len(wrappers)} macros in {', '.join(sorted(wrappers))}")
    if sorted(wrappers) != sorted(macro_wrappers):
        failures.append(f"the macros should be one in each of {', '.join(macro_wrappers)}")
    return failures


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--min-gated-pct", type=float, default=90.0)
    parser.add_argument("--plan", action="store_true", help="hold the netlist to the specified gates")
    parser.add_argument("--columns", type=int, default=4, help="interpolator columns (INTERP_WIDTH)")
    parser.add_argument("--macro-wrappers", nargs="+", help="wrappers that hold one macro each (with --plan)")
    args = parser.parse_args()

    _, instances = read(args.netlist)
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (name, cell, pins)

    # A gate can feed further gates, so a flop counts behind each gate up
    # its clock path.
    spares = unused_spares(instances, read_ports(args.netlist))
    flops = [(name, pins) for name, (cell, pins) in instances.items() if FLOP.match(cell) and name not in spares]
    print(f"clock_gating: {len(spares)} unused spare flops left out (clock, data and scan pins tied, output open)")
    if not flops:
        print("clock_gating: no flops found", file=sys.stderr)
        return 1
    behind = {}
    gated = 0
    for _, pins in flops:
        gates = clock_path(pins["CLK"], driver)[0] if "CLK" in pins else []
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
        if not args.macro_wrappers:
            print("clock_gating: FAIL, --plan needs the layout's --macro-wrappers")
            return 1
        failures = check_core_gate(instances, driver, flops, args.macro_wrappers)
        for failure in failures:
            print(f"clock_gating: FAIL, {failure}")
        failed = failed or bool(missing) or bool(failures)
    if failed:
        return 1
    print("clock_gating: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
