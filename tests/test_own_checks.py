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


# ---------------------------------------------------------------------------
# Gating granularity
# ---------------------------------------------------------------------------
def planned_netlist(path, skip=None, nested=None):
    """One flop behind each specified gate; a nested gate sits behind another."""
    sys.path.insert(0, str(ROOT / "scripts"))
    from check_clock_gating import planned_gates
    lines = ["module ame_top (clk, d, q);", "  input clk, d;", "  output q;"]
    for index, (_, name) in enumerate(planned_gates(4)):
        if name == skip:
            continue
        clock = "clk"
        if name == nested:
            lines.append(f"  ICGx1_ASAP7_75t_L \\{name}/u_icg  (.CLK(clk), .ENA(d), .SE(1'b0), .GCLK(outer_{index}));")
            lines.append(f"  ICGx1_ASAP7_75t_L inner_{index} (.CLK(outer_{index}), .ENA(d), .SE(1'b0), .GCLK(g_{index}));")
        else:
            lines.append(f"  ICGx1_ASAP7_75t_L \\{name}/u_icg  (.CLK({clock}), .ENA(d), .SE(1'b0), .GCLK(g_{index}));")
        lines.append(f"  SDFHx1_ASAP7_75t_L r_{index} (.CLK(g_{index}), .D(d), .SI(1'b0), .SE(1'b0), .QN(q_{index}));")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return path


def test_clock_gating_plan_passes_with_every_gate(tmp_path):
    netlist = planned_netlist(tmp_path / "ok.v", nested="u_update/g_gate[1].u_cg_divide")
    result = run("check_clock_gating.py", netlist, "--plan", "--columns", "4")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "plan of 43 gates, 43 found" in result.stdout


def test_clock_gating_plan_fails_without_a_stage_gate(tmp_path):
    netlist = planned_netlist(tmp_path / "bad.v", skip="u_interp/u_cg_second")
    result = run("check_clock_gating.py", netlist, "--plan", "--columns", "4")
    assert result.returncode == 1
    assert "no flop behind the interpolator stage u_interp/u_cg_second" in result.stdout
