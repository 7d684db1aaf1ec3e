# ===========================================================================
# test_reset_check.py : four-state reset check on good and broken RTL
# ===========================================================================

import json
import pathlib
import re
import shutil
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[2]
DESIGN = json.loads((ROOT / "design.json").read_text())

RESULT_RESET = re.compile(r"if \(rst\) begin\s*res_valid_q <= 1'b0;\s*end else if \(leave\)")
SEQUENCER_RESET = re.compile(r"(\) u_seq \((?:(?!\);).)*?\.rst\s*\()rst\)", re.S)
APB_READY = re.compile(r"assign apb_pready\s*=\s*~port_prst;")


def reset_check(rtl_root, out):
    files = " ".join(str(rtl_root / name) for name in DESIGN["files"])
    command = ["make", "--no-print-directory", "-s", "reset-check", f"RTL_FILES={files}", f"RESET_DIR={out}"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def broken_copy(tmp_path, module, pattern, replacement):
    shutil.copytree(ROOT / "rtl", tmp_path / "rtl")
    source = tmp_path / "rtl" / module
    text, count = pattern.subn(replacement, source.read_text())
    assert count == 1
    source.write_text(text)
    return tmp_path


def test_design_passes(tmp_path):
    result = reset_check(ROOT, tmp_path / "out")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "RESET_X PASS" in result.stdout


def test_result_register_without_reset_fails(tmp_path):
    broken = broken_copy(tmp_path, "ame_seq.sv", RESULT_RESET, "if (leave)")
    result = reset_check(broken, tmp_path / "out")
    assert result.returncode != 0
    assert "res_valid x" in result.stdout
    assert "RESET_X FAIL" in result.stdout


# Both faults below pass with the two resets together and fail only when the
# reset of the faulty domain comes alone.
def test_sequencer_on_the_apb_reset_fails(tmp_path):
    broken = broken_copy(tmp_path, "ame_top.sv", SEQUENCER_RESET, r"\1prst)")
    result = reset_check(broken, tmp_path / "out")
    assert result.returncode != 0
    assert re.search(r"RESET_X: core reset alone, .* res_valid x", result.stdout)
    assert "(both resets 0, core reset alone " in result.stdout
    assert "APB reset alone 0)" in result.stdout


def test_apb_ready_from_the_core_fails(tmp_path):
    broken = broken_copy(tmp_path, "ame_apb.sv", APB_READY, "assign apb_pready = ~port_prst & ~config_wanted_seen;")
    result = reset_check(broken, tmp_path / "out")
    assert result.returncode != 0
    assert re.search(r"RESET_X: APB reset alone, .* apb_pready x", result.stdout)
    assert "(both resets 0, core reset alone 0, APB reset alone " in result.stdout
