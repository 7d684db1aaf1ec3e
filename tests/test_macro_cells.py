# ==============================================================================
# test_macro_cells.py         Macro cells of netlists and simulation logs
# ==============================================================================

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "macro_cells.py")

WIDE = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x256"]

NETLIST = """module ame_top (clk);
  input clk;
  fakeram_256x64 \\u_org/u_ram  (.clk(clk));
  fakeram_256x128 \\u_ref_l0_even/u_ram  (.clk(clk));
  fakeram7_256x256 \\u_rec_a/u_ram  (.clk(clk));
  fakeram7_256x256 \\u_rec_b/u_ram  (.clk(clk));
endmodule
"""

LOG = """MACRO fakeram_256x64 ame_reset_x_tb.dut.u_org.u_ram
MACRO fakeram_256x128 ame_reset_x_tb.dut.u_ref_l0_even.u_ram
MACRO fakeram7_256x256 ame_reset_x_tb.dut.\\u_rec_a/u_ram 
MACRO fakeram7_256x256 ame_reset_x_tb.dut.\\u_rec_b/u_ram 
RESET_X PASS
"""


def run(*args):
    return subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True)


def test_netlist_with_the_wide_macros_passes(tmp_path):
    path = tmp_path / "net.v"
    path.write_text(NETLIST)
    result = run("--netlist", str(path), "--macros", *WIDE, "--label", "synthesis")
    assert result.returncode == 0, result.stdout
    assert "synthesis: u_rec_a/u_ram fakeram7_256x256" in result.stdout


def test_netlist_of_the_pair_store_fails_for_the_wide_layout(tmp_path):
    path = tmp_path / "net.v"
    path.write_text(NETLIST.replace("fakeram7_256x256", "fakeram_256x128"))
    result = run("--netlist", str(path), "--macros", *WIDE, "--label", "synthesis")
    assert result.returncode == 1
    assert "FAIL: no instance of fakeram7_256x256" in result.stdout


def test_unlisted_macro_fails(tmp_path):
    path = tmp_path / "net.v"
    path.write_text(NETLIST)
    result = run("--netlist", str(path), "--macros", "fakeram_256x128", "fakeram_256x64", "--label", "equivalence")
    assert result.returncode == 1
    assert "fakeram7_256x256 is not a macro of the design description" in result.stdout


def test_log_names_flat_and_hierarchical_instances(tmp_path):
    path = tmp_path / "sim.log"
    path.write_text(LOG)
    result = run("--log", str(path), "--macros", *WIDE, "--label", "reset-check")
    assert result.returncode == 0, result.stdout
    assert "reset-check: u_org/u_ram fakeram_256x64" in result.stdout
    assert "reset-check: u_rec_b/u_ram fakeram7_256x256" in result.stdout


def test_log_without_macro_lines_fails(tmp_path):
    path = tmp_path / "sim.log"
    path.write_text("RESET_X PASS\n")
    result = run("--log", str(path), "--macros", *WIDE, "--label", "reset-check")
    assert result.returncode == 1
    assert "no macro instance" in result.stdout


def test_missing_file_fails(tmp_path):
    result = run("--log", str(tmp_path / "none.log"), "--macros", *WIDE, "--label", "scan-check")
    assert result.returncode == 1
    assert "macro_cells: FAIL" in result.stdout
