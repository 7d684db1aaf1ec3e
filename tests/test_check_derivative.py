# ==============================================================================
# test_check_derivative.py    Derivative targets on small made-up inputs
# ==============================================================================

import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import check_derivative  # noqa: E402

RECORD = ["u_rec_a_lo", "u_rec_a_hi", "u_rec_b_lo", "u_rec_b_hi"]
OTHER = ["u_org", "u_ref_l0_even"]


# ------------------------------------------------------------------------------
# Input files
# ------------------------------------------------------------------------------
def growth_text(sram_count, macros):
    lines = [
        "Cell growth of ame_top: 40,845 synthesized cells (synth.v), 48,067 in the layout (final.v)",
        "kind                                                    count   share    area um2  leakage nW  by stage",
        "hold buffers                                            2,330   32.3%      196.22    3,207.38",
        f"  into SRAM macro inputs                              {sram_count:>6,}    4.8%       29.48      608.76",
        "",
        "hold-repair cells, by cause                             count    area um2  leakage nW  by stage",
        f"  into SRAM macro inputs                                {sram_count:>5,}       29.48      608.76"
        "  cts 165, grt 178, eco 5",
        "  on scan links (SI)                                      328       26.10      434.09  cts 140, eco 188",
        "total                                                   2,330      196.22    3,207.38  cts 1,039",
        "cause: SRAM if any path reaches a macro input pin",
        "",
        "hold-repair cells in series ahead of each macro        inputs  with hold  in series  most on one",
    ]
    for macro in macros:
        lines.append(f"  {macro + '/u_ram':<50} {138:>8,} {100:>10,} {150:>10,} {2:>12,}  wd_in[99]")
    lines += [
        f"{'total':<52} {138 * len(macros):>8,} {100 * len(macros):>10,} {150 * len(macros):>10,} {2:>12,}",
        "hold-repair cells ahead of a macro pin, each once: 346",
        "series: hold-repair cells walking back from each macro input pin",
        "",
    ]
    return "\n".join(lines) + "\n"


def summary_text(cell_mw, full_block_mw, idle_block_mw, period_ps=889):
    return "\n".join([
        f"power_check: clk at {period_ps} ps from design.json",
        f"FIGURE power_full_mw {cell_mw:.3f}",
        "FIGURE power_idle_mw 0.419",
        f"FIGURE power_full_block_mw {full_block_mw:.3f} estimate",
        f"FIGURE power_idle_block_mw {idle_block_mw:.3f} estimate",
        "power_check: PASS",
    ]) + "\n"


def instances_text(internal_w, macros):
    lines = [
        "     Internal    Switching      Leakage        Total",
        "        Power        Power        Power        Power (Watts)",
        "-" * 52,
    ]
    for macro in macros:
        lines.append(f" {internal_w:.6e} 1.000000e-06 1.289000e-04 {internal_w + 1.299e-4:.6e} {macro}\\/u_ram")
    lines.append(" 9.091894e-06 1.549070e-05 5.030874e-09 2.458762e-05 clkbuf_leaf_0__07732_")
    lines.append(f" 0.000000e+00 0.000000e+00 2.124090e-12 2.124090e-12 {RECORD[0]}\\/u_ram_217")
    return "\n".join(lines) + "\n"


def report_text(cell_area):
    figures = {"placed_cells": 48058, "macro_area_um2": 11938.08}
    if cell_area is not None:
        figures["cell_area_um2"] = cell_area
    return json.dumps({"version": "1.6d", "name": "ame_top", "verdict": "PASS", "figures": figures}, indent=1)


# Derivative figures that meet every target. With macros of 0.1289 mW
# leakage, the expected savings are 2.1195 mW at full load and 0.2578 mW
# idle, so three quarters of them are 1.5896 mW and 0.1933 mW.
BASE = {"sram": 348, "area": 6919.87, "cell_mw": 12.048, "full_mw": 22.970, "idle_mw": 1.579}
GOOD = {"sram": 340, "area": 6980.0, "cell_mw": 12.150, "full_mw": 21.300, "idle_mw": 1.380}


def write_inputs(folder, wide=None, base_macros=RECORD + OTHER, base_report_area=BASE["area"]):
    wide = dict(GOOD, **(wide or {}))
    power = folder / "power"
    power.mkdir()
    (power / "full.instances.rpt").write_text(instances_text(9.308577e-4, base_macros))
    (power / "idle.instances.rpt").write_text(instances_text(0.0, base_macros))
    files = {
        "base-report": report_text(base_report_area),
        "report": report_text(wide["area"]),
        "base-power-summary": summary_text(BASE["cell_mw"], BASE["full_mw"], BASE["idle_mw"]),
        "power-summary": summary_text(wide["cell_mw"], wide["full_mw"], wide["idle_mw"]),
        "base-growth": growth_text(BASE["sram"], RECORD + OTHER),
        "growth": growth_text(wide["sram"], ["u_rec_a", "u_rec_b"] + OTHER),
    }
    argv = ["--base-power-dir", str(power), "--max-sram-hold", "348"]
    for option, text in files.items():
        path = folder / option
        path.write_text(text)
        argv += [f"--{option}", str(path)]
    return argv


def run(argv, capsys):
    code = check_derivative.main(argv)
    return code, capsys.readouterr().out


def verdicts(out):
    return {line.split(":")[0][6:]: line[:4] for line in out.splitlines() if line.startswith(("PASS  ", "FAIL  "))}


def only_failing(out, name):
    found = verdicts(out)
    assert len(found) == 5, out
    assert [target for target, verdict in found.items() if verdict == "FAIL"] == [name], out
    assert out.splitlines()[-1].startswith("check_derivative: FAIL, 1 of 5 targets missed"), out


# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
def test_all_targets_met(tmp_path, capsys):
    code, out = run(write_inputs(tmp_path), capsys)
    assert code == 0, out
    assert set(verdicts(out).values()) == {"PASS"}, out
    assert out.splitlines()[-1] == "check_derivative: PASS, 5 targets met"
    assert "full-load saving = 2 x 0.1289 mW" in out
    assert "= 2.1195 mW" in out and "= 0.2578 mW" in out
    assert "u_rec_a/u_ram" in out
    assert "estimate" in out


def test_more_sram_hold_cells_fail(tmp_path, capsys):
    code, out = run(write_inputs(tmp_path, {"sram": 349}), capsys)
    assert code == 1
    only_failing(out, "SRAM input hold-repair cells")


def test_sram_hold_cells_against_the_limit_not_ame_top(tmp_path, capsys):
    argv = write_inputs(tmp_path, {"sram": 219})
    (tmp_path / "base-growth").write_text(growth_text(113, RECORD + OTHER))
    code, out = run(argv, capsys)
    assert code == 0, out
    assert "219 cells" in out and "at most 348; ame_top's in the same run 113" in out


def test_cell_area_above_tolerance_fails(tmp_path, capsys):
    code, out = run(write_inputs(tmp_path, {"area": BASE["area"] * 1.0101}), capsys)
    assert code == 1
    only_failing(out, "final standard-cell area")


def test_cell_power_above_tolerance_fails(tmp_path, capsys):
    code, out = run(write_inputs(tmp_path, {"cell_mw": 12.175}), capsys)
    assert code == 1
    only_failing(out, "full-load standard-cell power")


def test_small_sustained_saving_fails(tmp_path, capsys):
    code, out = run(write_inputs(tmp_path, {"full_mw": BASE["full_mw"] - 1.585}), capsys)
    assert code == 1
    only_failing(out, "sustained block power")


def test_small_idle_saving_fails(tmp_path, capsys):
    code, out = run(write_inputs(tmp_path, {"idle_mw": BASE["idle_mw"] - 0.190}), capsys)
    assert code == 1
    only_failing(out, "idle block power")


# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
def test_missing_file_fails(tmp_path, capsys):
    argv = write_inputs(tmp_path)
    (tmp_path / "power-summary").unlink()
    code, out = run(argv, capsys)
    assert code == 1
    assert "not found" in out
    assert verdicts(out)["full-load standard-cell power"] == "FAIL"
    assert out.splitlines()[-1].startswith("check_derivative: FAIL")


def test_report_without_cell_area_fails(tmp_path, capsys):
    code, out = run(write_inputs(tmp_path, base_report_area=None), capsys)
    assert code == 1
    assert "no figure cell_area_um2" in out
    only_failing(out, "final standard-cell area")


def test_instances_without_record_macros_fail(tmp_path, capsys):
    code, out = run(write_inputs(tmp_path, base_macros=RECORD[:2] + OTHER), capsys)
    assert code == 1
    assert "no line for macro instance u_rec_b_lo/u_ram, u_rec_b_hi/u_ram" in out
    found = verdicts(out)
    assert found["sustained block power"] == "FAIL" and found["idle block power"] == "FAIL"


def test_unparsed_summary_line_fails(tmp_path, capsys):
    argv = write_inputs(tmp_path)
    path = tmp_path / "power-summary"
    path.write_text(path.read_text().replace("FIGURE power_full_mw 12.150", "FIGURE power_full_mw 12,150"))
    code, out = run(argv, capsys)
    assert code == 1
    assert "unparsed line: FIGURE power_full_mw 12,150" in out


def test_other_period_fails(tmp_path, capsys):
    argv = write_inputs(tmp_path)
    path = tmp_path / "base-power-summary"
    path.write_text(path.read_text().replace("clk at 889 ps", "clk at 800 ps"))
    code, out = run(argv, capsys)
    assert code == 1
    assert "at 800 ps, not 889 ps" in out
