# ===========================================================================
# test_reset_check_netlist.py : four-state reset check on netlists
# ===========================================================================

import os
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

from netlist import read  # noqa: E402

SMALL = ROOT / "tests" / "cases" / "reset_netlist" / "ame_top.v"
FINAL = pathlib.Path(os.environ.get("RESET_NETLIST", ROOT / "build" / "ame_top" / "final.v"))

RESULT_FLOP = "\\u_seq/res_valid_q$_DFFE_PP_"
CORE_HELD = "\\u_core_reset/held$_DFF_PN1_"
CORE_BYPASS = "\\u_core_reset/bypass"
APB_HELD = "\\u_apb_reset/held$_DFF_PN1_"
BOUNDARY = re.compile(r"^(SDF|DFF|ICG|TIE|fakeram)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def reset_check(netlist, out):
    command = ["make", "--no-print-directory", "-s", "reset-check-netlist", f"RESET_NETLIST={netlist}",
               f"RESET_NETLIST_DIR={out}", "MACRO_RECORD="]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


# ---------------------------------------------------------------------------
# One flop without its reset
# ---------------------------------------------------------------------------
# Scan flops have no reset pin, so synthesis folds the synchronous reset into
# each flop's D logic. The edit copies the combinational cone of one flop's D
# and, in the copy only, holds the synchronizer's output and the test bypass
# at their released values, or takes the APB reset in their place. Every
# other flop keeps its reset.
def remove_reset(source, target, flop, apb_reset=False):
    _, instances = read(source)
    text = source.read_text()
    held = instances[APB_HELD][1]["QN"] if apb_reset else "1'b1"
    released = {instances[CORE_HELD][1]["QN"]: held, CORE_BYPASS: "1'b0"}
    driver = {}
    for name, (cell, pins) in instances.items():
        if not BOUNDARY.match(cell):
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    driver[net] = name

    cone, stack, seen = [], [instances[flop][1]["D"]], set()
    uses = 0
    while stack:
        net = stack.pop()
        if net in released:
            uses += 1
            continue
        if net in seen or net not in driver:
            continue
        seen.add(net)
        name = driver[net]
        if name not in cone:
            cone.append(name)
            stack += [net for pin, net in instances[name][1].items() if pin not in OUTPUTS]
    assert uses, f"the D cone of {flop} does not see the core reset"

    renamed = {}
    for name in cone:
        for pin, net in instances[name][1].items():
            if pin in OUTPUTS:
                renamed[net] = f"noreset_net_{len(renamed)}"
    copies = []
    for index, name in enumerate(cone):
        cell, pins = instances[name]
        connections = ", ".join(f".{pin}({released.get(net, renamed.get(net, net))} )" for pin, net in pins.items())
        copies.append(f"  {cell} noreset_{index} ({connections});")

    start = text.index(flop)
    end = text.index(";", start)
    statement = re.sub(r"\.D\(\s*[^()]*?\s*\)", f".D({renamed[instances[flop][1]['D']]})", text[start:end])
    text = text[:start] + statement + text[end:]
    header = text.index(";", text.index("module ame_top")) + 1
    wires = "".join(f"\n  wire {net};" for net in renamed.values())
    text = text[:header] + wires + text[header:]
    last = text.rindex("endmodule")
    text = text[:last] + "\n".join(copies) + "\n" + text[last:]
    target.write_text(text)
    return len(cone)


# ---------------------------------------------------------------------------
# An APB output that depends on a core flop
# ---------------------------------------------------------------------------
# The port's driver is renamed, and the port becomes its OR with the flop's
# true output, which leaves the port's value unchanged while the flop is 0.
def drive_from_core(source, target, port, flop):
    _, instances = read(source)
    text = source.read_text()
    drivers = [name for name, (_, pins) in instances.items() if pins.get("Y") == port]
    assert len(drivers) == 1, f"{port} has no single driver"
    start = text.index(drivers[0])
    end = text.index(";", start)
    statement = re.sub(r"\.Y\(\s*%s\s*\)" % port, f".Y(fault_{port})", text[start:end])
    text = text[:start] + statement + text[end:]
    header = text.index(";", text.index("module ame_top")) + 1
    text = text[:header] + f"\n  wire fault_{port};\n  wire fault_flop;" + text[header:]
    last = text.rindex("endmodule")
    text = (text[:last]
            + f"  INVx1_ASAP7_75t_L fault_inverter (.A({instances[flop][1]['QN']}), .Y(fault_flop));\n"
            + f"  OR2x2_ASAP7_75t_L fault_or (.A(fault_{port}), .B(fault_flop), .Y({port}));\n"
            + text[last:])
    target.write_text(text)


# ---------------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------------
def test_small_netlist_passes(tmp_path):
    result = reset_check(SMALL, tmp_path / "out")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "RESET_X PASS" in result.stdout


def test_small_netlist_without_result_reset_fails(tmp_path):
    broken = tmp_path / "ame_top.v"
    assert remove_reset(SMALL, broken, RESULT_FLOP) == 8
    result = reset_check(broken, tmp_path / "out")
    assert result.returncode != 0
    assert "res_valid x" in result.stdout
    assert "RESET_X FAIL" in result.stdout


# Both faults below pass with the two resets together and fail only when the
# reset of the faulty domain comes alone.
def test_small_netlist_with_result_on_the_apb_reset_fails(tmp_path):
    broken = tmp_path / "ame_top.v"
    remove_reset(SMALL, broken, RESULT_FLOP, apb_reset=True)
    result = reset_check(broken, tmp_path / "out")
    assert result.returncode != 0
    assert re.search(r"RESET_X: core reset alone, .* res_valid x", result.stdout)
    assert "(both resets 0, core reset alone " in result.stdout


def test_small_netlist_with_apb_error_from_the_core_fails(tmp_path):
    broken = tmp_path / "ame_top.v"
    drive_from_core(SMALL, broken, "apb_pslverr", RESULT_FLOP)
    result = reset_check(broken, tmp_path / "out")
    assert result.returncode != 0
    assert re.search(r"RESET_X: APB reset alone, .* apb_pslverr x", result.stdout)
    assert "(both resets 0, core reset alone 0, APB reset alone " in result.stdout


# The routed netlist is built outside the repository, so these run where the
# layout has been built, or on the netlist named by RESET_NETLIST, and are
# skipped in a fresh clone.
needs_final = pytest.mark.skipif(not FINAL.is_file(), reason=f"no routed netlist at {FINAL}")


@needs_final
def test_final_netlist_passes(tmp_path):
    result = reset_check(FINAL, tmp_path / "out")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "RESET_X PASS" in result.stdout


@needs_final
def test_final_netlist_without_result_reset_fails(tmp_path):
    broken = tmp_path / "final.v"
    remove_reset(FINAL, broken, RESULT_FLOP)
    result = reset_check(broken, tmp_path / "out")
    assert result.returncode != 0
    assert "res_valid x" in result.stdout
    assert "RESET_X FAIL" in result.stdout


@needs_final
def test_final_netlist_with_result_on_the_apb_reset_fails(tmp_path):
    broken = tmp_path / "final.v"
    remove_reset(FINAL, broken, RESULT_FLOP, apb_reset=True)
    result = reset_check(broken, tmp_path / "out")
    assert result.returncode != 0
    assert "(both resets 0, core reset alone " in result.stdout


@needs_final
def test_final_netlist_with_apb_error_from_the_core_fails(tmp_path):
    broken = tmp_path / "final.v"
    drive_from_core(FINAL, broken, "apb_pslverr", RESULT_FLOP)
    result = reset_check(broken, tmp_path / "out")
    assert result.returncode != 0
    assert "(both resets 0, core reset alone 0, APB reset alone " in result.stdout
