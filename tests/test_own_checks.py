# ===========================================================================
# test_own_checks.py : own checks fail on bad inputs
# ===========================================================================

import pathlib
import subprocess
import sys

import pytest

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
# Gating plan
# ---------------------------------------------------------------------------
sys.path.insert(0, str(ROOT / "scripts"))

from check_clock_gating import ALWAYS_ON, planned_gates  # noqa: E402

MACRO_WRAPPERS = ["u_ref_l0_even", "u_ref_l0_odd", "u_ref_l1_even", "u_ref_l1_odd", "u_org",
                  "u_rec_a_lo", "u_rec_a_hi", "u_rec_b_lo", "u_rec_b_hi"]


def planned_netlist(path, skip=None, nested=None, core_gate=True, macro_gates=True, always_on=ALWAYS_ON,
                    ungated=None, macro_clocks=None):
    """One flop behind each planned gate, the always-on group, and the nine macros behind their gates."""
    lines = ["module ame_top (clk, pclk, d, q);", "  input clk, pclk, d;", "  output q;",
             "  BUFx4_ASAP7_75t_L clk_root (.A(clk), .Y(clk_tree));"]
    if core_gate:
        lines.append("  ICGx1_ASAP7_75t_L \\u_cg_core/u_icg  (.CLK(clk_tree), .ENA(d), .SE(1'b0), .GCLK(core_clk));")
    else:
        lines.append("  BUFx4_ASAP7_75t_L core_tree (.A(clk_tree), .Y(core_clk));")

    # planned gates below the core gate
    for index, (_, name) in enumerate(planned_gates(4)):
        if name == skip:
            continue
        if name == nested:
            lines.append(f"  ICGx1_ASAP7_75t_L \\{name}/u_icg  (.CLK(core_clk), .ENA(d), .SE(1'b0), .GCLK(outer_{index}));")
            lines.append(f"  ICGx1_ASAP7_75t_L inner_{index} (.CLK(outer_{index}), .ENA(d), .SE(1'b0), .GCLK(g_{index}));")
        else:
            lines.append(f"  ICGx1_ASAP7_75t_L \\{name}/u_icg  (.CLK(core_clk), .ENA(d), .SE(1'b0), .GCLK(g_{index}));")
        module = name.split("/")[0]
        lines.append(f"  SDFHx1_ASAP7_75t_L \\{module}/r_{index}  (.CLK(g_{index}), .D(d), .SI(1'b0), .SE(1'b0), "
                     f".QN(q_{index}));")
    if ungated:
        lines.append(f"  SDFHx1_ASAP7_75t_L \\{ungated}  (.CLK(clk_tree), .D(d), .SI(1'b0), .SE(1'b0), .QN(q_ungated));")

    # always-on group, two gates on clk beside the core gate and one APB flop
    for module, count in always_on.items():
        for index in range(count):
            lines.append(f"  DFFHQNx1_ASAP7_75t_L \\{module}/on_{index}  (.CLK(clk), .D(d), .QN(on_{module}_{index}));")
    lines.append("  ICGx1_ASAP7_75t_L \\u_apb/u_cg_config/u_icg  (.CLK(clk), .ENA(d), .SE(1'b0), .GCLK(config_clk));")
    lines.append("  SDFHx1_ASAP7_75t_L \\u_apb/cfg_threshold_0  (.CLK(config_clk), .D(d), .SI(1'b0), .SE(1'b0), .QN(c0));")
    lines.append("  SDFHx1_ASAP7_75t_L \\u_apb/iterations_0  (.CLK(pclk), .D(d), .SI(1'b0), .SE(1'b0), .QN(p0));")
    lines.append("  ICGx1_ASAP7_75t_L \\u_seq/u_cg_slot/u_icg  (.CLK(clk_tree), .ENA(d), .SE(1'b0), .GCLK(slot_clk));")
    lines.append("  SDFHx1_ASAP7_75t_L \\u_seq/slot_mv_0  (.CLK(slot_clk), .D(d), .SI(1'b0), .SE(1'b0), .QN(s0));")

    # macros, each clocked through a buffer from its wrapper's gate
    for wrapper in MACRO_WRAPPERS:
        macro = "fakeram_256x64" if wrapper == "u_org" else "fakeram_256x128"
        if macro_gates:
            lines.append(f"  ICGx1_ASAP7_75t_L \\{wrapper}/u_cg_macro/u_icg  (.CLK(core_clk), .ENA(d), .SE(1'b0), "
                         f".GCLK(gclk_{wrapper}));")
        else:
            lines.append(f"  BUFx2_ASAP7_75t_L gate_{wrapper} (.A(clk_tree), .Y(gclk_{wrapper}));")
        clock = (macro_clocks or {}).get(wrapper, f"gclk_{wrapper}")
        lines.append(f"  BUFx2_ASAP7_75t_L buffer_{wrapper} (.A({clock}), .Y(mclk_{wrapper}));")
        lines.append(f"  {macro} \\{wrapper}/u_ram  (.clk(mclk_{wrapper}), .ce_in(d), .we_in(d));")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return path


def gating_plan(netlist):
    # The always-on group is a third of this netlist's flops.
    return run("check_clock_gating.py", netlist, "--plan", "--columns", "4", "--min-gated-pct", "60",
               "--macro-wrappers", *MACRO_WRAPPERS)


def test_clock_gating_plan_passes_with_every_gate(tmp_path):
    result = gating_plan(planned_netlist(tmp_path / "ok.v", nested="u_update/g_gate[1].u_cg_divide"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "plan of 43 gates, 43 found" in result.stdout
    assert "22 clk flops always on, 22 specified" in result.stdout
    assert "1 clk flops behind u_apb/u_cg_config/u_icg, on clk beside the core gate" in result.stdout
    assert "1 clk flops behind u_seq/u_cg_slot/u_icg, on clk beside the core gate" in result.stdout
    assert "9 macros in" in result.stdout


def test_clock_gating_plan_fails_without_a_stage_gate(tmp_path):
    result = gating_plan(planned_netlist(tmp_path / "bad.v", skip="u_interp/u_cg_second"))
    assert result.returncode == 1
    assert "no flop behind the interpolator stage u_interp/u_cg_second" in result.stdout


def test_release_1_0_structure_fails(tmp_path):
    # Release 1.0 had neither the core sleep gate nor the macro gates.
    netlist = planned_netlist(tmp_path / "bad.v", core_gate=False, macro_gates=False)
    result = gating_plan(netlist)
    assert result.returncode == 1
    assert "FAIL, no core sleep gate u_cg_core/u_icg" in result.stdout
    assert "FAIL, 7 clk flops of u_corr are not behind u_cg_core/u_icg" in result.stdout
    assert "clk flops of u_seq" not in result.stdout
    assert "FAIL, macro u_org/u_ram is clocked through no gate, not u_org/u_cg_macro/u_icg" in result.stdout


def test_flop_outside_the_core_gate_fails(tmp_path):
    result = gating_plan(planned_netlist(tmp_path / "bad.v", ungated="u_seq/slot_valid"))
    assert result.returncode == 1
    assert "FAIL, 1 clk flops of u_seq are not behind u_cg_core/u_icg, such as u_seq/slot_valid" in result.stdout


def test_extra_always_on_flop_fails(tmp_path):
    result = gating_plan(planned_netlist(tmp_path / "bad.v", always_on=dict(ALWAYS_ON, u_apb=12)))
    assert result.returncode == 1
    assert "FAIL, u_apb has 12 always-on clk flops, specified 11" in result.stdout


def test_macro_on_another_wrappers_gate_fails(tmp_path):
    netlist = planned_netlist(tmp_path / "bad.v", macro_clocks={"u_ref_l0_odd": "gclk_u_ref_l0_even"})
    result = gating_plan(netlist)
    assert result.returncode == 1
    assert ("FAIL, macro u_ref_l0_odd/u_ram is clocked through u_ref_l0_even/u_cg_macro/u_icg, "
            "not u_ref_l0_odd/u_cg_macro/u_icg") in result.stdout


def test_macro_gate_outside_the_core_gate_fails(tmp_path):
    netlist = planned_netlist(tmp_path / "bad.v")
    text = netlist.read_text().replace("u_org/u_cg_macro/u_icg  (.CLK(core_clk)", "u_org/u_cg_macro/u_icg  (.CLK(clk)")
    netlist.write_text(text)
    result = gating_plan(netlist)
    assert result.returncode == 1
    assert "FAIL, the macro gate u_org/u_cg_macro/u_icg is clocked through no gate, not through u_cg_core/u_icg alone" \
        in result.stdout


def test_macro_gate_behind_a_stage_gate_fails(tmp_path):
    # A macro gate hung on a stage gate's branch loses edges whenever that
    # stage is idle.
    netlist = planned_netlist(tmp_path / "bad.v")
    text = netlist.read_text().replace("u_rec_a_lo/u_cg_macro/u_icg  (.CLK(core_clk)",
                                       "u_rec_a_lo/u_cg_macro/u_icg  (.CLK(g_0)")
    netlist.write_text(text)
    result = gating_plan(netlist)
    assert result.returncode == 1
    assert ("FAIL, the macro gate u_rec_a_lo/u_cg_macro/u_icg is clocked through u_fetch/u_cg_capture/u_icg "
            "and u_cg_core/u_icg, not through u_cg_core/u_icg alone") in result.stdout


def test_stage_gate_beside_the_core_gate_fails(tmp_path):
    netlist = planned_netlist(tmp_path / "bad.v")
    text = netlist.read_text().replace("u_fetch/u_cg_capture/u_icg  (.CLK(core_clk)",
                                       "u_fetch/u_cg_capture/u_icg  (.CLK(clk_tree)")
    netlist.write_text(text)
    result = gating_plan(netlist)
    assert result.returncode == 1
    assert "FAIL, 1 clk flops of u_fetch are not behind u_cg_core/u_icg" in result.stdout


def test_flop_clocked_from_logic_fails(tmp_path):
    netlist = planned_netlist(tmp_path / "bad.v")
    text = netlist.read_text().replace("endmodule", "  AND2x2_ASAP7_75t_L clock_and (.A(clk), .B(d), .Y(clk_and));\n"
                                       "  SDFHx1_ASAP7_75t_L \\u_satd/odd  (.CLK(clk_and), .D(d), .SI(1'b0), .SE(1'b0), "
                                       ".QN(q_odd));\nendmodule")
    netlist.write_text(text)
    result = gating_plan(netlist)
    assert result.returncode == 1
    assert "FAIL, 1 flops take a clock from neither port through gates and buffers, such as u_satd/odd" in result.stdout


# ---------------------------------------------------------------------------
# Spare flops in the gated share
# ---------------------------------------------------------------------------
SPARE_TIE = "  TIELOx1_ASAP7_75t_L spare_00_0_tielo0 (.L(spare_00_0_low));"
TIED = ".D(spare_00_0_low), .SE(spare_00_0_low), .SI(spare_00_0_low)"


def spare_netlist(path, *flops):
    """gated_ok.v with the cluster's tie and the given flop lines."""
    text = (CASES / "gated_ok.v").read_text()
    path.write_text(text.replace("endmodule", "\n".join((SPARE_TIE,) + flops) + "\nendmodule"))
    return path


UNUSED = f"  SDFHx1_ASAP7_75t_L spare_00_0_flop0 (.CLK(spare_00_0_low), {TIED});"
UNUSED_UNNAMED = f"  SDFHx1_ASAP7_75t_L \\u_fix/r9  (.CLK(spare_00_0_low), {TIED}, .QN());"


@pytest.mark.parametrize("flop, share, left_out", [
    (f"  SDFHx1_ASAP7_75t_L spare_00_0_flop1 (.CLK(spare_00_0_low), {TIED});", "flops 4 gated 3", 2),
    (UNUSED_UNNAMED, "flops 4 gated 3", 2),
    (f"  SDFHx1_ASAP7_75t_L spare_00_0_flop1 (.CLK(gclk_buf), {TIED}, .QN(fix));", "flops 5 gated 4", 1),
    (f"  SDFHx1_ASAP7_75t_L spare_00_0_flop1 (.CLK(clk), .D(n3), .SE(spare_00_0_low), .SI(spare_00_0_low));",
     "flops 5 gated 3", 1),
    # tied, but its output drives logic
    (f"  SDFHx1_ASAP7_75t_L spare_00_0_flop1 (.CLK(spare_00_0_low), {TIED}, .QN(n1));", "flops 5 gated 3", 1),
])
def test_clock_gating_counts_spare_flops_by_connection(tmp_path, flop, share, left_out):
    result = run("check_clock_gating.py", spare_netlist(tmp_path / "spares.v", UNUSED, flop), "--min-gated-pct", "50")
    assert result.returncode == 0, result.stdout + result.stderr
    assert f"clock_gating: {share}" in result.stdout, result.stdout
    assert f"clock_gating: {left_out} unused spare flops left out" in result.stdout, result.stdout


def test_clock_gating_fails_on_used_spare_outside_the_gates(tmp_path):
    flop = f"  SDFHx1_ASAP7_75t_L spare_00_0_flop1 (.CLK(clk), {TIED}, .QN(fix));"
    result = run("check_clock_gating.py", spare_netlist(tmp_path / "spares.v", UNUSED, flop), "--min-gated-pct", "70")
    assert result.returncode == 1
    assert "FIGURE gated_flops_pct 60.00" in result.stdout and "FAIL, 60.00% below 70.0%" in result.stdout
