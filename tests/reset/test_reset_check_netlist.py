# ===========================================================================
# test_reset_check_netlist.py : four-state reset check on netlists
# ===========================================================================

import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

from netlist import read  # noqa: E402

SMALL = ROOT / "tests" / "cases" / "reset_netlist" / "ame_top.v"
FINAL = ROOT / "build" / "ame_top" / "final.v"

RESULT_FLOP = "\\u_seq/res_valid_q$_DFFE_PP_"
CORE_HELD = "\\u_core_reset/held$_DFF_PN1_"
CORE_BYPASS = "\\u_core_reset/bypass"
BOUNDARY = re.compile(r"^(SDF|DFF|ICG|TIE|fakeram)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def reset_check(netlist, out):
    command = ["make", "--no-print-directory", "-s", "reset-check-netlist", f"RESET_NETLIST={netlist}",
               f"RESET_NETLIST_DIR={out}"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


# ---------------------------------------------------------------------------
# One flop without reset
# ---------------------------------------------------------------------------
# Scan flops have no reset pin, so synthesis folds the synchronous reset into
# each flop's D logic. The edit copies the combinational cone of one flop's D
# and, in the copy only, holds the synchronizer's output and the test bypass
# at their released values. Every other flop keeps its reset.
def remove_reset(source, target, flop):
    _, instances = read(source)
    text = source.read_text()
    released = {instances[CORE_HELD][1]["QN"]: "1'b1", CORE_BYPASS: "1'b0"}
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


# The routed netlist is built outside the repository, so these two run where
# the layout has been built and are skipped in a fresh clone.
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
