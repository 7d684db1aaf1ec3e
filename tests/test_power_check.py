# ===========================================================================
# test_power_check.py : power ratio check on prepared reports
# ===========================================================================

import pathlib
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
        share = 100.0 * value / total
        lines.append(f"{name:<20} {0.8 * value:.6e} {0.15 * value:.6e} {0.05 * value:.6e} "
                     f"{value:.6e} {share:5.1f}%")
    return "\n".join(lines) + "\n"


def write_reports(folder, full_mw, idle_mw, partial_mw, macro_mw=28.0):
    # Each figure in mW is split over flops, logic and clock as 5:4:1.
    for measure, power_mw in (("full", full_mw), ("idle", idle_mw), ("partial", partial_mw)):
        watts = power_mw * 1e-3
        text = group_table(0.5 * watts, 0.4 * watts, 0.1 * watts, macro_mw * 1e-3)
        (folder / f"{measure}.total.rpt").write_text(text)


def judge(folder):
    command = [sys.executable, str(ROOT / "scripts" / "power_check.py"), "--reports", str(folder)]
    return subprocess.run(command, capture_output=True, text=True)


def test_ratios_within_limits_pass(tmp_path):
    write_reports(tmp_path, full_mw=8.8, idle_mw=0.7, partial_mw=1.2)
    result = judge(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FIGURE power_full_mw 8.800" in result.stdout
    assert "FIGURE idle_pct 7.955" in result.stdout
    assert "power_check: PASS" in result.stdout


def test_idle_above_limit_fails(tmp_path):
    write_reports(tmp_path, full_mw=8.8, idle_mw=1.5, partial_mw=1.2)
    result = judge(tmp_path)
    assert result.returncode == 1
    assert "FIGURE idle_pct 17.045" in result.stdout
    assert "idle power is 17.0% of full load" in result.stdout


def test_partial_above_limit_fails(tmp_path):
    write_reports(tmp_path, full_mw=8.8, idle_mw=0.7, partial_mw=4.5)
    result = judge(tmp_path)
    assert result.returncode == 1
    assert "partial-load power is 51.1% of full load" in result.stdout


def test_macros_do_not_count(tmp_path):
    # A large macro share must not dilute the idle ratio.
    write_reports(tmp_path, full_mw=8.8, idle_mw=1.5, partial_mw=1.2, macro_mw=500.0)
    result = judge(tmp_path)
    assert result.returncode == 1
    assert "FIGURE idle_pct 17.045" in result.stdout


def test_missing_report_fails(tmp_path):
    write_reports(tmp_path, full_mw=8.8, idle_mw=0.7, partial_mw=1.2)
    (tmp_path / "partial.total.rpt").unlink()
    result = judge(tmp_path)
    assert result.returncode == 1
    assert "not found" in result.stdout


def test_unparsed_report_fails(tmp_path):
    write_reports(tmp_path, full_mw=8.8, idle_mw=0.7, partial_mw=1.2)
    report = tmp_path / "idle.total.rpt"
    report.write_text(report.read_text().replace("Clock ", "Clock n/a n/a n/a n/a #"))
    result = judge(tmp_path)
    assert result.returncode == 1
    assert "unparsed line" in result.stdout


def test_zero_full_load_fails(tmp_path):
    write_reports(tmp_path, full_mw=0.0, idle_mw=0.0, partial_mw=0.0)
    result = judge(tmp_path)
    assert result.returncode == 1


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
