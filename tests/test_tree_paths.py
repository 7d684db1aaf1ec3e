# ==============================================================================
# test_tree_paths.py          Tree read-out comparison on small files
# ==============================================================================
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "tree_paths.py")

PATHS = ["ref_valid_setup", "input_setup", "output_setup", "scan_out_setup", "worst_setup", "clock_slew"]


def readout(tmp_path, name, registers, mean, skip=None):
    lines = ["kind\tname\tvalue"]
    lines += [f"port_register\t{register}\t{value}" for register, value in registers.items()]
    lines.append(f"register_mean\tall\t{mean}")
    lines += [f"{kind}\ta -> b\t30.0" for kind in PATHS if kind != skip]
    path = tmp_path / name
    path.write_text("\n".join(lines) + "\n")
    return str(path)


def run(*args):
    return subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True)


def test_moves(tmp_path):
    base = readout(tmp_path, "base.tsv", {"u_a/q": 300.0, "u_b/q": 310.0}, 300.0)
    new = readout(tmp_path, "new.tsv", {"u_a/q": 305.0, "u_b/q": 320.0}, 305.0)
    result = run("--base", base, "--new", new)
    assert result.returncode == 0, result.stderr
    assert "moved against the mean by more than 3.0 ps: 1" in result.stdout
    assert "+5.0  u_b/q" in result.stdout
    assert "in absolute time +5.0 to +10.0 ps" in result.stdout


def test_missing_path_fails(tmp_path):
    base = readout(tmp_path, "base.tsv", {"u_a/q": 300.0}, 300.0)
    new = readout(tmp_path, "new.tsv", {"u_a/q": 300.0}, 300.0, skip="scan_out_setup")
    result = run("--base", base, "--new", new)
    assert result.returncode == 2
    assert "missing scan_out_setup" in result.stderr


def test_bad_number_fails(tmp_path):
    base = readout(tmp_path, "base.tsv", {"u_a/q": "3x0"}, 300.0)
    new = readout(tmp_path, "new.tsv", {"u_a/q": 300.0}, 300.0)
    result = run("--base", base, "--new", new)
    assert result.returncode == 2
    assert "is not a number" in result.stderr


def test_other_registers_fail(tmp_path):
    base = readout(tmp_path, "base.tsv", {"u_a/q": 300.0}, 300.0)
    new = readout(tmp_path, "new.tsv", {"u_c/q": 300.0}, 300.0)
    assert run("--base", base, "--new", new).returncode == 2
