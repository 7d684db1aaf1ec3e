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


def reset_check(rtl_root, out):
    files = " ".join(str(rtl_root / name) for name in DESIGN["files"])
    command = ["make", "--no-print-directory", "-s", "reset-check", f"RTL_FILES={files}", f"RESET_DIR={out}"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def test_design_passes(tmp_path):
    result = reset_check(ROOT, tmp_path / "out")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "RESET_X PASS" in result.stdout


def test_result_register_without_reset_fails(tmp_path):
    shutil.copytree(ROOT / "rtl", tmp_path / "rtl")
    sequencer = tmp_path / "rtl" / "ame_seq.sv"
    text, count = RESULT_RESET.subn("if (leave)", sequencer.read_text())
    assert count == 1
    sequencer.write_text(text)

    result = reset_check(tmp_path, tmp_path / "out")
    assert result.returncode != 0
    assert "res_valid x" in result.stdout
    assert "RESET_X FAIL" in result.stdout
