# ===========================================================================
# test_place_check.py : the placed-design check fails on a broken layout
# ===========================================================================
# Runs after `make place`; the placed DEF must exist.

import pathlib
import re
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[2]
PLACED = ROOT / "build" / "ame_top" / "place.def"


def place_check(path):
    command = ["make", "--no-print-directory", "-C", str(ROOT), "place-check", f"PLACE_DEF={path}"]
    return subprocess.run(command, capture_output=True, text=True)


def test_placed_design_passes():
    assert PLACED.exists(), "run make place first"
    result = place_check(PLACED)
    assert result.returncode == 0, result.stdout + result.stderr


def test_macro_outside_die_fails(tmp_path):
    text = PLACED.read_text()
    broken, count = re.subn(r"(- u_ref_l0_even\\/u_ram fakeram_256x128 \+ FIXED \( )\d+ \d+",
                            r"\g<1>-60000 2160", text)
    assert count == 1
    copy = tmp_path / "macro_outside.def"
    copy.write_text(broken)
    result = place_check(copy)
    assert result.returncode != 0
    assert "outside the die" in result.stdout


def test_overlapping_macros_fail(tmp_path):
    text = PLACED.read_text()
    place = re.search(r"- u_ref_l0_even\\/u_ram fakeram_256x128 \+ FIXED \( (\d+) (\d+) \)", text)
    broken, count = re.subn(r"(- u_ref_l0_odd\\/u_ram fakeram_256x128 \+ FIXED \( )\d+ \d+",
                            rf"\g<1>{place.group(1)} {place.group(2)}", text)
    assert count == 1
    copy = tmp_path / "macro_overlap.def"
    copy.write_text(broken)
    result = place_check(copy)
    assert result.returncode != 0
    assert "overlaps" in result.stdout
