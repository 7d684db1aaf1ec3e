# ===========================================================================
# test_mutant_proof.py : mutant proof job on a real difference
# ===========================================================================

import difflib
import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[2]
SEQUENCER = "rtl/ame_seq.sv"
READY = "assign desc_ready = desc_ready_q & ~port_rst & ~desc_replay;"


def inverted_ready_patch():
    lines = (ROOT / SEQUENCER).read_text().splitlines(keepends=True)
    changed = [line.replace(READY, "assign desc_ready = ~desc_ready_q & ~port_rst & ~desc_replay;") for line in lines]
    assert changed != lines
    diff = difflib.unified_diff(lines, changed, fromfile=f"a/{SEQUENCER}", tofile=f"b/{SEQUENCER}")
    return "Deliberate difference for this test: desc_ready inverted.\n" + "".join(diff)


def test_real_difference_is_not_proved(tmp_path):
    patches = tmp_path / "patches"
    patches.mkdir()
    (patches / "900_desc_ready_inverted.patch").write_text(inverted_ready_patch())
    command = ["make", "--no-print-directory", "mutant-proof-900", f"MUTANT_PATCHES={patches}",
               f"MUTANT_PROOF_DIR={tmp_path.resolve() / 'proof'}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    assert result.returncode != 0, result.stdout + result.stderr
    assert "mutant 900: not proved" in result.stdout
