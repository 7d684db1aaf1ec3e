# ==============================================================================
# test_hold_paths.py          Hold paths by cause on hand-written read-outs
# ==============================================================================
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "hold_paths.py")
HEADER = "endpoint\tstartpoint\tslack\tskew\tlaunch\tcapture\tcrpr\tcells\thold_cells\thold_delay\thold_names"

# endpoint, startpoint, slack, skew, hold cells
FUNC_CTS = [
    ("u_a/q$_DFF_P_/D", "u_b/q$_DFF_P_/QN", 20.0, 1.0, ["hold1"]),
    ("u_a/p$_DFF_P_/D", "desc_data[3]", 18.0, 0.0, []),
    ("u_m/u_ram/wd_in[0]", "u_c/q$_DFF_P_/QN", 40.0, -20.0, ["hold2", "hold3"]),
]
SHIFT_CTS = [
    ("u_a/q$_DFF_P_/SI", "u_b/q$_DFF_P_/QN", 16.0, 0.5, []),
    ("u_a/p$_DFF_P_/SI", "u_a/q$_DFF_P_/QN", 30.0, 12.0, ["hold4"]),
]


def write(path, rows):
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        for end, start, slack, skew, cells in rows:
            handle.write(f"{end}\t{start}\t{slack}\t{skew}\t100.0\t101.0\t-5.0\t{len(cells) + 1}\t{len(cells)}\t"
                         f"{12.0 * len(cells)}\t{','.join(cells)}\n")
    return str(path)


def run(*args):
    return subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True)


def stages(tmp_path, later_slack=-3.0):
    cts = f"cts={write(tmp_path / 'cts_f.tsv', FUNC_CTS)},{write(tmp_path / 'cts_s.tsv', SHIFT_CTS)}"
    final_func = [(e, s, slack + later_slack, k, c) for e, s, slack, k, c in FUNC_CTS]
    final = f"final={write(tmp_path / 'fin_f.tsv', final_func)},{write(tmp_path / 'fin_s.tsv', SHIFT_CTS)}"
    return cts, final


def test_causes_links_and_loss(tmp_path):
    cts, final = stages(tmp_path)
    done = run("--stage", cts, "--stage", final, "--json")
    assert done.returncode == 0, done.stderr
    result = json.loads(done.stdout)
    causes = result["stages"]["cts"]["causes"]
    assert causes["scan links"]["ends"] == 2
    assert causes["SRAM inputs"]["hold_cells"] == 2
    assert causes["ports"]["ends"] == 1
    assert causes["register to register"]["ends_with_hold_cells"] == 1
    links = result["stages"]["cts"]["scan_links"]
    assert links["links"] == 2 and links["hold_cells"] == 1
    # bare slack at zero skew: 16 + 0.5 and 30 - 12 + 12
    assert links["bare_slack_at_zero_skew"]["min"] == 16.5
    loss = result["loss"]["cts to final"]
    assert loss["register to register"]["all"]["median"] == 3.0
    assert loss["scan links"]["all"]["max"] == 0.0
    assert run("--stage", cts, "--stage", final).returncode == 0


def test_fails_on_a_bad_header(tmp_path):
    path = tmp_path / "bad.tsv"
    path.write_text("endpoint\tslack\nu_a/q/D\t3.0\n")
    done = run("--stage", f"cts={path},{path}")
    assert done.returncode == 2 and "not a hold read-out" in done.stderr


def test_fails_on_an_unparsed_number(tmp_path):
    good = write(tmp_path / "good.tsv", SHIFT_CTS)
    bad = tmp_path / "bad.tsv"
    bad.write_text(HEADER + "\nu_a/q$_DFF_P_/D\tu_b/q/QN\tnan?\t0\t0\t0\t0\t0\t0\t0\t\n")
    done = run("--stage", f"cts={bad},{good}")
    assert done.returncode == 2 and "unparsed number" in done.stderr


def test_fails_on_a_missing_file_or_mode(tmp_path):
    done = run("--stage", f"cts={tmp_path / 'none.tsv'},{tmp_path / 'none.tsv'}")
    assert done.returncode == 2
    func_only = write(tmp_path / "f.tsv", FUNC_CTS)
    done = run("--stage", f"cts={func_only},{func_only}")
    assert done.returncode == 2 and "no path ends of mode shift" in done.stderr
    done = run("--stage", "cts=only_one.tsv")
    assert done.returncode == 2
