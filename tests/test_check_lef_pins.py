# ==============================================================================
# test_check_lef_pins.py      Outline and pin check on the committed abstract
# ==============================================================================
# The inputs are made at test time from views/ame_top.lef: the abstract under
# the derivative's name passes, and copies with one thing changed fail.
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_lef_pins.py")
REFERENCE = os.path.join(ROOT, "views", "ame_top.lef")
COMPACT = os.path.join(ROOT, "views", "ame_top_compact.lef")

DESIGN = "ame_top"
WIDE = "ame_top_wide"
# A signal pin on the top edge (M5) and the M-pitch it is moved by
PIN = "apb_paddr[0]"
PITCH = 0.144


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
@pytest.fixture(scope="module")
def reference_text():
    with open(REFERENCE) as stream:
        return stream.read()


def replace_once(text, pattern, replacement, flags=re.M):
    changed, count = re.subn(pattern, replacement, text, flags=flags)
    assert count == 1, f"'{pattern}' matched {count} times in the reference abstract"
    return changed


def renamed(text, cell=WIDE):
    """The abstract under another MACRO name, as the derivative is delivered."""
    text = replace_once(text, rf"^MACRO {DESIGN}$", f"MACRO {cell}")
    text = replace_once(text, rf"^(\s*)FOREIGN {DESIGN} ", rf"\1FOREIGN {cell} ")
    return replace_once(text, rf"^END {DESIGN}$", f"END {cell}")


def pin_block(name):
    return rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n"


def edit_pin(text, name, edit):
    """The abstract with the PIN block of name passed through edit."""
    match = re.search(pin_block(name), text, flags=re.M | re.S)
    assert match, f"no PIN {name} in the reference abstract"
    block = edit(match.group(0))
    assert block != match.group(0), f"the edit left PIN {name} as it was"
    return text[:match.start()] + block + text[match.end():]


def move_rect(dx=0.0, dy=0.0):
    def edit(block):
        def moved(match):
            x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
            values = (x1 + dx, y1 + dy, x2 + dx, y2 + dy)
            return match.group(1) + " ".join(f"{value:.4f}" for value in values) + " ;"
        return re.sub(r"^(\s*RECT\s+)([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", moved, block, count=1,
                      flags=re.M)
    return edit


def write(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return str(path)


def run(reference, lef):
    return subprocess.run([sys.executable, CHECK, "--reference", reference, "--lef", lef],
                          capture_output=True, text=True)


def faults(result):
    return [line for line in result.stdout.splitlines() if line.startswith("FAIL: ")]


def failed(result, *says):
    """The check failed, on its last line, with a FAIL line saying each of says."""
    lines = result.stdout.splitlines()
    return (result.returncode == 1 and bool(lines) and lines[-1].startswith("check_lef_pins: FAIL, ")
            and all(any(said in line for line in faults(result)) for said in says))


def check_wide(tmp_path, text):
    """The check of a derivative abstract with the given text against the reference."""
    return run(REFERENCE, write(tmp_path, f"{WIDE}.lef", text))


# ------------------------------------------------------------------------------
# Equal outline and pins
# ------------------------------------------------------------------------------
def test_reference_renamed_passes(tmp_path, reference_text):
    pins = len(re.findall(r"^  PIN ", reference_text, flags=re.M))
    assert pins > 500
    result = check_wide(tmp_path, renamed(reference_text))
    assert result.returncode == 0, result.stdout + result.stderr
    assert faults(result) == []
    assert result.stdout.splitlines()[-1] == f"check_lef_pins: PASS, {pins} pins equal to {REFERENCE}'s outline and pins"


def test_different_obstructions_pass(tmp_path, reference_text):
    text = replace_once(renamed(reference_text), r"^  OBS\n", "  OBS\n    LAYER M7 ;\n      RECT  1.0 1.0 2.0 2.0 ;\n")
    result = check_wide(tmp_path, text)
    assert result.returncode == 0, result.stdout + result.stderr


def test_shift_within_tolerance_passes(tmp_path, reference_text):
    text = edit_pin(renamed(reference_text), PIN, move_rect(dx=0.0004))
    result = check_wide(tmp_path, text)
    assert result.returncode == 0, result.stdout + result.stderr


# ------------------------------------------------------------------------------
# Different outline or pins
# ------------------------------------------------------------------------------
def test_pin_moved_by_one_pitch_fails(tmp_path, reference_text):
    text = edit_pin(renamed(reference_text), PIN, move_rect(dx=PITCH))
    result = check_wide(tmp_path, text)
    assert failed(result, f"pin {PIN}: M5 RECT 61.152 149.226 61.176 149.31", "moved or resized"), result.stdout
    assert len(faults(result)) == 1, result.stdout


def test_pin_moved_by_one_database_unit_fails(tmp_path, reference_text):
    text = edit_pin(renamed(reference_text), PIN, move_rect(dy=-0.001))
    result = check_wide(tmp_path, text)
    assert failed(result, f"pin {PIN}:", "moved or resized"), result.stdout


def test_resized_supply_rect_fails(tmp_path, reference_text):
    text = replace_once(renamed(reference_text), r"^(\s*RECT\s+230\.99 2\.151 232\.59) 147\.159 ;",
                        r"\1 147.015 ;")
    result = check_wide(tmp_path, text)
    assert failed(result, "pin VDD: M9 RECT 230.99 2.151 232.59 147.015", "moved or resized"), result.stdout
    assert len(faults(result)) == 1, result.stdout


def test_pin_on_another_layer_fails(tmp_path, reference_text):
    text = edit_pin(renamed(reference_text), PIN, lambda block: block.replace("LAYER M5 ;", "LAYER M4 ;"))
    result = check_wide(tmp_path, text)
    assert failed(result, f"pin {PIN}: M4 RECT", "another layer"), result.stdout
    assert len(faults(result)) == 1, result.stdout


def test_missing_pin_fails(tmp_path, reference_text):
    text = replace_once(renamed(reference_text), pin_block(PIN), "", flags=re.M | re.S)
    result = check_wide(tmp_path, text)
    assert failed(result, f"pin {PIN} of {REFERENCE} is missing from"), result.stdout
    assert len(faults(result)) == 1, result.stdout


def test_extra_pin_fails(tmp_path, reference_text):
    extra = "  PIN spare_in\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M4 ;\n" \
            "        RECT  0 70.0 0.084 70.024 ;\n    END\n  END spare_in\n"
    text = replace_once(renamed(reference_text), r"^  OBS\n", extra + "  OBS\n")
    result = check_wide(tmp_path, text)
    assert failed(result, "pin spare_in in", "is not in"), result.stdout


def test_pin_missing_from_reference_fails(tmp_path, reference_text):
    reference = write(tmp_path, "reference.lef", replace_once(reference_text, pin_block(PIN), "", flags=re.M | re.S))
    result = run(reference, write(tmp_path, f"{WIDE}.lef", renamed(reference_text)))
    assert failed(result, f"pin {PIN} in"), result.stdout


@pytest.mark.parametrize("keyword, was, becomes", [("DIRECTION", "INPUT", "OUTPUT"), ("USE", "SIGNAL", "CLOCK")])
def test_different_direction_or_use_fails(tmp_path, reference_text, keyword, was, becomes):
    text = edit_pin(renamed(reference_text), PIN, lambda block: block.replace(f"{keyword} {was} ;",
                                                                              f"{keyword} {becomes} ;"))
    result = check_wide(tmp_path, text)
    assert failed(result, f"pin {PIN}: {keyword} {becomes} in"), result.stdout


def test_changed_size_fails(tmp_path, reference_text):
    text = replace_once(renamed(reference_text), r"^  SIZE 238\.842 BY 149\.31 ;", "  SIZE 239.058 BY 149.31 ;")
    result = check_wide(tmp_path, text)
    assert failed(result, "SIZE 239.058 BY 149.31 in"), result.stdout
    assert len(faults(result)) == 1, result.stdout


def test_changed_class_or_origin_fails(tmp_path, reference_text):
    text = replace_once(renamed(reference_text), r"^  CLASS BLOCK ;", "  CLASS BLOCK ;\n  ORIGIN 0.5 0 ;")
    result = check_wide(tmp_path, text)
    assert failed(result, "ORIGIN 0.5 0 in"), result.stdout
    text = replace_once(renamed(reference_text), r"^  CLASS BLOCK ;", "  CLASS PAD ;")
    result = check_wide(tmp_path, text)
    assert failed(result, "CLASS PAD in"), result.stdout


def test_compact_layout_fails(tmp_path):
    result = run(REFERENCE, COMPACT)
    assert failed(result, "SIZE 220.482 BY 137.7 in"), result.stdout


# ------------------------------------------------------------------------------
# Inputs the check cannot read
# ------------------------------------------------------------------------------
def unreadable(result, says):
    return (result.returncode == 1 and result.stdout.splitlines()[-1].startswith("check_lef_pins: FAIL, cannot read")
            and says in result.stdout)


@pytest.mark.parametrize("side", ["lef", "reference"])
def test_empty_file_fails(tmp_path, reference_text, side):
    empty = write(tmp_path, "empty.lef", "")
    good = write(tmp_path, f"{WIDE}.lef", renamed(reference_text))
    result = run(good, empty) if side == "lef" else run(empty, good)
    assert unreadable(result, "has no MACRO"), result.stdout


def test_missing_file_fails(tmp_path):
    result = run(REFERENCE, str(tmp_path / "absent.lef"))
    assert unreadable(result, "absent.lef"), result.stdout


def test_no_macro_fails(tmp_path, reference_text):
    header = reference_text[:reference_text.index("MACRO ")]
    result = check_wide(tmp_path, header + "END LIBRARY\n")
    assert unreadable(result, "has no MACRO"), result.stdout


def test_two_macros_fail(tmp_path, reference_text):
    body = reference_text[reference_text.index("MACRO "):reference_text.index("END LIBRARY")]
    text = replace_once(renamed(reference_text), r"^END LIBRARY$", renamed(body, cell="ame_top_spare") + "END LIBRARY")
    result = check_wide(tmp_path, text)
    assert unreadable(result, "has 2 MACROs"), result.stdout


def test_pin_without_port_shape_fails(tmp_path, reference_text):
    text = edit_pin(renamed(reference_text), PIN, lambda block: re.sub(r"^\s*RECT .*\n", "", block, flags=re.M))
    result = check_wide(tmp_path, text)
    assert unreadable(result, f"the PORT of PIN {PIN} at"), result.stdout
    assert "has no shape" in result.stdout


def test_pin_without_port_fails(tmp_path, reference_text):
    text = edit_pin(renamed(reference_text), PIN,
                    lambda block: re.sub(r"^\s*PORT\n.*?^\s*END\n", "", block, flags=re.M | re.S))
    result = check_wide(tmp_path, text)
    assert unreadable(result, f"PIN {PIN} at"), result.stdout
    assert "has no PORT" in result.stdout


@pytest.mark.parametrize("old, new, says", [
    ("DIRECTION INPUT ;", "DIRECTION INPUT", "cannot read 'DIRECTION INPUT' in PIN"),
    ("USE SIGNAL ;", "USE SIGNAL ;\n    PROPERTY side top ;", "cannot read 'PROPERTY side top ;' in PIN"),
    ("LAYER M5 ;", "LAYER M4 ;\n      LAYER M5 ;", f"LAYER M4 of PIN {PIN} has no shape"),
    ("LAYER M5 ;", "LAYER M5 SPACING 0.1 ;", "cannot read 'LAYER M5 SPACING 0.1 ;' in a PORT"),
    ("RECT  61.008", "RECT MASK 1 61.008", "cannot read 'RECT MASK 1 61.008"),
    ("RECT  61.008 149.226 61.032 149.31 ;", "POLYGON 61.008 149.226 61.032 149.226 61.032 149.31 ;",
     "cannot read 'POLYGON"),
    ("RECT  61.008 149.226 61.032 149.31 ;", "RECT  61.008 149.226 61.032 ;", "cannot read 'RECT  61.008"),
    ("RECT  61.008 149.226 61.032 149.31 ;", "RECT  61.008 149.226 61.032 top ;", "'top' is not a number"),
    ("    END\n", "", "cannot read 'END apb_paddr[0]' in a PORT"),
])
def test_unreadable_pin_line_fails(tmp_path, reference_text, old, new, says):
    text = edit_pin(renamed(reference_text), PIN, lambda block: block.replace(old, new, 1))
    result = check_wide(tmp_path, text)
    assert unreadable(result, says), result.stdout
