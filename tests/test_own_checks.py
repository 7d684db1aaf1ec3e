# ===========================================================================
# test_own_checks.py : own checks fail on bad inputs
# ===========================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "netlists"


def run(script, *args):
    command = [sys.executable, str(ROOT / "scripts" / script), *map(str, args)]
    return subprocess.run(command, capture_output=True, text=True)


def test_clock_gating_passes_on_gated_netlist():
    result = run("check_clock_gating.py", CASES / "gated_ok.v", "--min-gated-pct", "70")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FIGURE gated_flops_pct 75.00" in result.stdout


def test_clock_gating_fails_on_ungated_netlist():
    result = run("check_clock_gating.py", CASES / "gated_bad.v", "--min-gated-pct", "70")
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_vt_mix_fails_above_limit():
    result = run("check_vt_mix.py", CASES / "gated_ok.v", "--max-slvt-pct", "10")
    assert result.returncode == 1
    assert "FIGURE slvt_pct 16.67" in result.stdout


def test_vt_mix_passes_within_limit():
    result = run("check_vt_mix.py", CASES / "gated_ok.v", "--max-slvt-pct", "28")
    assert result.returncode == 0, result.stdout + result.stderr


def test_unparsed_netlist_is_an_error(tmp_path):
    broken = tmp_path / "broken.v"
    broken.write_text("module x (a); input a; this is not verilog ; endmodule\n")
    result = run("check_vt_mix.py", broken)
    assert result.returncode != 0
