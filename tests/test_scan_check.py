# ===========================================================================
# test_scan_check.py : scan shift check on good and broken chains
# ===========================================================================

import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "scan"


def scan_check(netlist, chains, out):
    command = ["make", "--no-print-directory", "-C", str(ROOT), "scan-check",
               f"SCAN_NETLIST={netlist}", f"SCAN_CHAINS={chains}", f"SCAN_DIR={out}", "MACRO_RECORD="]
    return subprocess.run(command, capture_output=True, text=True)


def broken_copy(tmp_path, old, new):
    text = (CASE / "ame_top.v").read_text()
    assert old in text
    path = tmp_path / "ame_top.v"
    path.write_text(text.replace(old, new))
    return path


def test_chains_shift_through(tmp_path):
    result = scan_check(CASE / "ame_top.v", CASE / "scan_chains.txt", tmp_path / "run")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "SCAN PASS: 2 chains" in result.stdout


def test_cut_link_fails(tmp_path):
    netlist = broken_copy(tmp_path, ".SI(f1_delayed)", ".SI(f2_d)")
    result = scan_check(netlist, CASE / "scan_chains.txt", tmp_path / "run")
    assert result.returncode != 0
    assert "SCAN chain 0 length 3 parity 1: 65 of 65 bits wrong" in result.stdout
    assert "SCAN chain 1 length 2 parity 0: shifted 66 bits" in result.stdout


def test_inverting_link_fails(tmp_path):
    netlist = broken_copy(tmp_path, "BUFx2_ASAP7_75t_L hold_0", "INVx1_ASAP7_75t_L hold_0")
    result = scan_check(netlist, CASE / "scan_chains.txt", tmp_path / "run")
    assert result.returncode != 0
    assert "SCAN FAIL: 1 of 2 chains" in result.stdout


def test_wrong_length_fails(tmp_path):
    chains = tmp_path / "scan_chains.txt"
    chains.write_text((CASE / "scan_chains.txt").read_text() + "1 2 g2 1\n")
    result = scan_check(CASE / "ame_top.v", chains, tmp_path / "run")
    assert result.returncode != 0
    assert "SCAN chain 1 length 3 parity 1" in result.stdout


# ---------------------------------------------------------------------------
# Chains behind clock gates
# ---------------------------------------------------------------------------
# Every chain flop of ame_top sits behind the core sleep gate, and most also
# behind a stage gate; scan_en opens both during shift.
def nested_gates(tmp_path):
    text = (CASE / "ame_top.v").read_text()
    core_gate = ("  ICGx1_ASAP7_75t_L u_core_gate (.CLK(clk_leaf), .ENA(enable_low), .SE(scan_en_buffered), "
                 ".GCLK(core_clk));\n")
    text = text.replace("  wire clk_gated;\n", "  wire clk_gated;\n  wire core_clk;\n")
    text = text.replace("  ICGx1_ASAP7_75t_L u_gate (.CLK(clk_leaf)", core_gate + "  ICGx1_ASAP7_75t_L u_gate (.CLK(core_clk)")
    text = text.replace("f0 (.CLK(clk_leaf)", "f0 (.CLK(core_clk)").replace("f2 (.CLK(clk_leaf)", "f2 (.CLK(core_clk)")
    assert text.count("core_clk") == 5
    path = tmp_path / "ame_top.v"
    path.write_text(text)
    return path


def test_chain_behind_nested_gates_shifts(tmp_path):
    result = scan_check(nested_gates(tmp_path), CASE / "scan_chains.txt", tmp_path / "run")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "SCAN PASS: 2 chains" in result.stdout


def test_gate_closed_in_shift_fails(tmp_path):
    netlist = nested_gates(tmp_path)
    netlist.write_text(netlist.read_text().replace(".SE(scan_en_buffered), .GCLK(core_clk)",
                                                   ".SE(enable_low), .GCLK(core_clk)"))
    result = scan_check(netlist, CASE / "scan_chains.txt", tmp_path / "run")
    assert result.returncode != 0
    assert "SCAN chain 0 length 3 parity 1: " in result.stdout
    assert "SCAN FAIL: 1 of 2 chains" in result.stdout
