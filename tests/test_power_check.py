# ===========================================================================
# test_power_check.py : power targets on prepared reports
# ===========================================================================

import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import power_check  # noqa: E402


def group_table(sequential, combinational, clock, macro):
    rows = [("Sequential", sequential), ("Combinational", combinational), ("Clock", clock),
            ("Macro", macro), ("Pad", 0.0)]
    total = sum(value for _, value in rows)
    lines = [
        "Group                    Internal    Switching      Leakage        Total",
        "                            Power        Power        Power        Power (Watts)",
        "-" * 72,
    ]
    for name, value in rows + [("Total", total)]:
        if name == "Total":
            lines.append("-" * 72)
        share = 100.0 * value / total
        lines.append(f"{name:<20} {0.8 * value:.6e} {0.15 * value:.6e} {0.05 * value:.6e} "
                     f"{value:.6e} {share:5.1f}%")
    lines.append("                            80.0%        15.0%         5.0%")
    return "\n".join(lines) + "\n"


MACROS_MW = {"full": 20.0, "idle": 1.2, "partial": 5.0}


def write_reports(folder, full_mw, idle_mw, partial_mw, macros_mw=MACROS_MW):
    # Each figure in mW is split over flops, logic and clock as 5:4:1.
    for measure, power_mw in (("full", full_mw), ("idle", idle_mw), ("partial", partial_mw)):
        watts = power_mw * 1e-3
        text = group_table(0.5 * watts, 0.4 * watts, 0.1 * watts, macros_mw[measure] * 1e-3)
        (folder / f"{measure}.total.rpt").write_text(text)


def judge(folder):
    command = [sys.executable, str(ROOT / "scripts" / "power_check.py"), "--reports", str(folder)]
    return subprocess.run(command, capture_output=True, text=True)


# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
def test_figures_within_targets_pass(tmp_path):
    write_reports(tmp_path, full_mw=12.0, idle_mw=0.4, partial_mw=2.4)
    result = judge(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FIGURE power_full_mw 12.000" in result.stdout
    assert "FIGURE idle_pct 3.333" in result.stdout
    assert "FIGURE partial_pct 20.000" in result.stdout
    assert "FIGURE power_full_block_mw 32.000 estimate" in result.stdout
    assert "FIGURE power_idle_block_mw 1.600 estimate" in result.stdout
    assert "estimates: power_full_block_mw, power_idle_block_mw" in result.stdout
    assert "power_check: PASS" in result.stdout


def test_idle_above_specification_fails(tmp_path):
    write_reports(tmp_path, full_mw=8.8, idle_mw=1.5, partial_mw=1.2)
    result = judge(tmp_path)
    assert result.returncode == 1
    assert "FIGURE idle_pct 17.045" in result.stdout
    assert "idle power is 17.0% of full load, specification limit 15.0%" in result.stdout


def test_idle_above_release_target_fails(tmp_path):
    # 10% meets the specification's 15% but not the release's 5%.
    write_reports(tmp_path, full_mw=12.0, idle_mw=1.2, partial_mw=2.4)
    result = judge(tmp_path)
    assert result.returncode == 1
    assert re.search(r"idle power, specification +15\.0 % +10\.000 % +met", result.stdout)
    assert "FAIL: idle power is 10.0% of full load, release 1.1 limit 5.0%" in result.stdout
    assert "specification limit" not in result.stdout


def test_partial_above_limit_fails(tmp_path):
    write_reports(tmp_path, full_mw=8.8, idle_mw=0.4, partial_mw=4.5)
    result = judge(tmp_path)
    assert result.returncode == 1
    assert "partial-load power is 51.1% of full load, specification limit 50.0%" in result.stdout


def test_idle_block_above_target_fails(tmp_path):
    macros = dict(MACROS_MW, idle=2.8)
    write_reports(tmp_path, full_mw=12.0, idle_mw=0.4, partial_mw=2.4, macros_mw=macros)
    result = judge(tmp_path)
    assert result.returncode == 1
    assert "FIGURE power_idle_block_mw 3.200 estimate" in result.stdout
    assert "FAIL: idle block power is 3.200 mW (estimate), release 1.1 limit 3.0 mW" in result.stdout


def test_sustained_block_above_target_fails(tmp_path):
    macros = dict(MACROS_MW, full=28.5)
    write_reports(tmp_path, full_mw=12.0, idle_mw=0.4, partial_mw=2.4, macros_mw=macros)
    result = judge(tmp_path)
    assert result.returncode == 1
    assert "FAIL: sustained block power is 40.500 mW (estimate), release 1.1 limit 32.7 mW" in result.stdout


def test_macros_do_not_count_in_ratios(tmp_path):
    # A large macro share must not dilute the idle ratio.
    macros = {"full": 500.0, "idle": 500.0, "partial": 500.0}
    write_reports(tmp_path, full_mw=8.8, idle_mw=1.5, partial_mw=1.2, macros_mw=macros)
    result = judge(tmp_path)
    assert result.returncode == 1
    assert "FIGURE idle_pct 17.045" in result.stdout


# ---------------------------------------------------------------------------
# Reports that cannot be read
# ---------------------------------------------------------------------------
def test_missing_report_fails(tmp_path):
    write_reports(tmp_path, full_mw=12.0, idle_mw=0.4, partial_mw=2.4)
    (tmp_path / "partial.total.rpt").unlink()
    result = judge(tmp_path)
    assert result.returncode == 1
    assert "not found" in result.stdout


def test_missing_group_line_fails(tmp_path):
    write_reports(tmp_path, full_mw=12.0, idle_mw=0.4, partial_mw=2.4)
    report = tmp_path / "full.total.rpt"
    report.write_text("".join(line for line in report.read_text().splitlines(keepends=True)
                              if not line.startswith("Macro")))
    result = judge(tmp_path)
    assert result.returncode == 1
    assert "no line for Macro" in result.stdout


def test_missing_table_fails(tmp_path):
    write_reports(tmp_path, full_mw=12.0, idle_mw=0.4, partial_mw=2.4)
    (tmp_path / "idle.total.rpt").write_text("")
    result = judge(tmp_path)
    assert result.returncode == 1
    assert "no group table" in result.stdout


def test_unparsed_report_fails(tmp_path):
    write_reports(tmp_path, full_mw=12.0, idle_mw=0.4, partial_mw=2.4)
    report = tmp_path / "idle.total.rpt"
    report.write_text(report.read_text().replace("Clock ", "Clock n/a n/a n/a n/a #"))
    result = judge(tmp_path)
    assert result.returncode == 1
    assert "unparsed line" in result.stdout


def test_unknown_line_fails(tmp_path):
    write_reports(tmp_path, full_mw=12.0, idle_mw=0.4, partial_mw=2.4)
    report = tmp_path / "full.total.rpt"
    report.write_text(report.read_text().replace("(Watts)", "(mW)"))
    result = judge(tmp_path)
    assert result.returncode == 1
    assert "unparsed line: Power" in result.stdout


def test_zero_full_load_fails(tmp_path):
    write_reports(tmp_path, full_mw=0.0, idle_mw=0.0, partial_mw=0.0)
    result = judge(tmp_path)
    assert result.returncode == 1


# ---------------------------------------------------------------------------
# Activity dump
# ---------------------------------------------------------------------------
def test_scope_names_are_escaped():
    line = "$scope module u_apb/cfg_iterations[0]$_DFFE_PP_ $end\n"
    assert power_check.escape_scope(line) == "$scope module u_apb\\/cfg_iterations\\[0\\]$_DFFE_PP_ $end\n"
    assert power_check.escape_scope("$var wire 1 ! clk $end\n") == "$var wire 1 ! clk $end\n"


def test_dump_is_cut_at_window_end(tmp_path):
    raw = tmp_path / "raw.vcd"
    raw.write_text("$timescale 1 ps $end\n$scope module u_a/b $end\n$var wire 1 ! A $end\n"
                   "$upscope $end\n$enddefinitions $end\n#1000\n$dumpvars\n0!\n$end\n"
                   "#2000\n1!\n#3000\n$dumpoff\nx!\n$end\n#9000\n")
    fixed = tmp_path / "fixed.vcd"
    power_check.prepare_dump(raw, fixed)
    text = fixed.read_text()
    assert "$scope module u_a\\/b $end" in text
    assert text.endswith("#3000\n")
    assert "x!" not in text


def test_unclosed_dump_fails(tmp_path):
    raw = tmp_path / "raw.vcd"
    raw.write_text("$enddefinitions $end\n#1000\n$dumpvars\n0!\n$end\n#2000\n1!\n")
    try:
        power_check.prepare_dump(raw, tmp_path / "fixed.vcd")
    except power_check.CheckError as error:
        assert "never closed" in str(error)
    else:
        raise AssertionError("an unclosed dump was accepted")
