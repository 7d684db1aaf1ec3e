# ==============================================================================
# test_check_views.py         View checks on good and broken views
# ==============================================================================
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_views.py")
FINISH = os.path.join(ROOT, "scripts", "finish_view.py")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")

DIE = (10000, 8000)
M7_FIRST, M7_PITCH, M7_COUNT = 16, 64, 156


# ------------------------------------------------------------------------------
# A small routed block
# ------------------------------------------------------------------------------
# Pins: name, direction, layer, shape about the placement, placement.
PINS = [
    ("desc_valid", "INPUT", "M6", (-35, -16, 35, 16), (35, 6000)),
    ("res_valid", "OUTPUT", "M4", (-42, -12, 42, 12), (9958, 4000)),
    ("apb_psel", "INPUT", "M5", (-12, -42, 12, 42), (5004, 7958)),
]

# M7 shapes of the block in DBU: a signal wire on track 1 with a via at its
# foot, and a supply landing on track 4.
SIGNAL_WIRE = (64, 984, 96, 3016)
SIGNAL_VIA = (64, 973, 96, 1027)
SUPPLY_LANDING = (256, 4867, 288, 5133)


def um(value):
    return f"{value / 1000:.3f}"


def reserved_tracks():
    return [M7_FIRST + index * M7_PITCH for index in range(0, M7_COUNT, 3)]


def write_def(path, blockage_shift=0):
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN ame_top ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;",
             f"TRACKS X {M7_FIRST} DO {M7_COUNT} STEP {M7_PITCH} LAYER M7 ;",
             "VIAS 1 ;",
             "    - via7_8_32_1600_4_1_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46"
             "  + ENCLOSURE 0 0 11 667  + ROWCOL 4 1  ;",
             "END VIAS",
             f"PINS {len(PINS) + 2} ;"]
    for name, direction, layer, box, (x, y) in PINS:
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
                  "      + PORT",
                  f"        + LAYER {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )",
                  f"        + FIXED ( {x} {y} ) N ;"]
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        x = 2000 if name == "VDD" else 6000
        lines += [f"    - {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use}",
                  "      + PORT",
                  "        + LAYER M9 ( -800 -3000 ) ( 800 3000 )",
                  f"        + FIXED ( {x} 4000 ) N ;"]
    lines.append("END PINS")
    tracks = reserved_tracks()
    lines.append(f"BLOCKAGES {len(tracks)} ;")
    for x in tracks:
        x += blockage_shift
        lines.append(f"    - LAYER M7 RECT ( {x - 16} 0 ) ( {x + 16} {DIE[1]} ) ;")
    lines += ["END BLOCKAGES",
              "SPECIALNETS 1 ;",
              "    - VDD ( * VDD )",
              "      + ROUTED M7 0 + SHAPE STRIPE ( 272 5000 ) via7_8_32_1600_4_1_78_78",
              "      + USE POWER ;",
              "END SPECIALNETS",
              "NETS 1 ;",
              "    - n1 ( u1 Y ) ( u2 A )",
              "      + ROUTED M7 ( 80 1000 ) ( * 3000 )",
              "      NEW M6 ( 80 1000 ) VIA67 ;",
              "END NETS",
              "END DESIGN"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_lef(path, pin_shift=0, extra_m7=(), drop_m7=(), m9_obstruction=False):
    lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;",
             "UNITS", "    DATABASE MICRONS 1000 ;", "END UNITS", "",
             "MACRO ame_top", "  FOREIGN ame_top 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {um(DIE[0])} BY {um(DIE[1])} ;"]
    for index, (name, direction, layer, box, (x, y)) in enumerate(PINS):
        shift = pin_shift if index == 0 else 0
        rect = (x + box[0], y + box[1] + shift, x + box[2], y + box[3] + shift)
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", f"        RECT  {' '.join(um(value) for value in rect)} ;",
                  "    END", f"  END {name}"]
    for name, use, x in (("VDD", "POWER", 2000), ("VSS", "GROUND", 6000)):
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M9 ;",
                  f"        RECT  {um(x - 800)} {um(1000)} {um(x + 800)} {um(7000)} ;",
                  "    END", f"  END {name}"]
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M8"):
        lines += [f"    LAYER {layer} ;", f"      RECT  0.000 0.000 {um(DIE[0])} {um(DIE[1])} ;"]
    if m9_obstruction:
        lines += ["    LAYER M9 ;", "      RECT  0.000 0.000 1.000 1.000 ;"]
    m7 = [(64, 973, 96, 3016), SUPPLY_LANDING, *extra_m7]
    m7 = [rect for rect in m7 if rect not in drop_m7]
    lines.append("    LAYER M7 ;")
    for rect in m7:
        lines.append(f"      RECT  {' '.join(um(value) for value in rect)} ;")
    lines += ["  END", "END ame_top", "", "END LIBRARY"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# A small timing model and the timing of its block
# ------------------------------------------------------------------------------
# Interface: input, output, clock, input setup at (0, 0), (0, 40), (40, 0),
# (40, 40) of clock and data slew, clock-to-output at the same points of
# clock slew and output load (pin capacitance 2 fF, then 12 fF).
INTERFACES = [
    ("desc_", "desc_valid", "desc_ready", "clk", 889, (40.6, 45.0, 36.0, 40.0), (439.3, 470.0, 460.0, 490.0)),
    ("ref_", "ref_valid", "ref_ready", "clk", 889, (85.1, 90.0, 80.0, 86.0), (470.1, 500.0, 490.0, 520.0)),
    ("org_", "org_valid", "org_ready", "clk", 889, (35.1, 39.0, 30.0, 34.0), (442.4, 470.0, 460.0, 485.0)),
    ("res_", "res_ready", "res_valid", "clk", 889, (-1.4, 3.0, -6.0, -2.6), (495.3, 530.0, 515.0, 540.0)),
    ("apb_", "apb_psel", "apb_pready", "pclk", 10000, (334.3, 340.0, 330.0, 336.2), (303.3, 330.0, 320.0, 340.0)),
]


def table(name, template, values):
    rows = ", ".join(f'"{values[0]}, {values[1]}"' if index == 0 else f'"{values[2]}, {values[3]}"'
                     for index in range(2))
    return [f"        {name}({template}) {{", f"          values({rows});", "        }"]


def write_liberty(path, changed=None, missing=None):
    lines = ["library (ame_top_SS) {", "  time_unit : \"1ps\";", "  capacitive_load_unit (1,fF);",
             "  lu_table_template(check) {", "    variable_1 : related_pin_transition;",
             "    variable_2 : constrained_pin_transition;", "    index_1(\"0, 40\");", "    index_2(\"0, 40\");",
             "  }",
             "  lu_table_template(delay) {", "    variable_1 : input_net_transition;",
             "    variable_2 : total_output_net_capacitance;", "    index_1(\"0, 40\");", "    index_2(\"2, 12\");",
             "  }",
             "  cell (\"ame_top\") {"]
    for prefix, source, sink, clock, _, setup, delay in INTERFACES:
        if changed == source:
            setup = tuple(value + 5.0 for value in setup)
        if changed == sink:
            delay = tuple(value * 1.05 for value in delay)
        lines += [f"    pin(\"{source}\") {{", "      direction : input;", "      capacitance : 0.5;"]
        if missing != source:
            lines += ["      timing() {", f"        related_pin : \"{clock}\";", "        timing_type : setup_rising;"]
            lines += table("rise_constraint", "check", setup)
            lines += table("fall_constraint", "check", tuple(value - 10.0 for value in setup))
            lines += ["      }"]
        lines += ["    }", f"    pin(\"{sink}\") {{", "      direction : output;", "      capacitance : 2.0;"]
        lines += ["      timing() {", f"        related_pin : \"{clock}\";", "        timing_type : rising_edge;"]
        lines += table("cell_rise", "delay", delay)
        lines += table("cell_fall", "delay", tuple(value - 3.0 for value in delay))
        lines += ["      }", "    }"]
    lines += ["  }", "}"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_timing(path):
    lines = ["# corner\tslew_ps\tload_ff\tport\tinterface\tclock\tperiod_ps\tsetup_ps\thold_ps\tlate_ps\tearly_ps"]
    for prefix, source, sink, clock, period, setup, delay in INTERFACES:
        for slew, load, setup_at, delay_at in ((0, 0, setup[0], delay[0]), (40, 10, setup[3], delay[3])):
            lines.append(f"SS\t{slew}\t{load}\t{source}\t{prefix}\t{clock}\t{period}\t{setup_at:.3f}\t0.000\t-\t-")
            lines.append(f"SS\t{slew}\t{load}\t{sink}\t{prefix}\t{clock}\t{period}\t-\t-\t{delay_at:.3f}\t100.000")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


@pytest.fixture
def views(tmp_path):
    if not os.path.exists(TECH_LEF):
        pytest.fail(f"the kit's technology LEF is missing: {TECH_LEF}")
    files = {name: str(tmp_path / name) for name in ("block.def", "block.lef", "block.lib", "timing.tsv")}
    write_def(files["block.def"])
    write_lef(files["block.lef"])
    write_liberty(files["block.lib"])
    write_timing(files["timing.tsv"])
    return files


def run(files):
    command = [sys.executable, CHECK, "--lef", files["block.lef"], "--def", files["block.def"],
               "--tech-lef", TECH_LEF, "--liberty", f"SS={files['block.lib']}",
               "--timing", f"SS={files['timing.tsv']}"]
    return subprocess.run(command, capture_output=True, text=True)


def failed(result, check):
    return result.returncode == 1 and any(line.startswith(f"FAIL  {check}") for line in result.stdout.splitlines())


# ------------------------------------------------------------------------------
# Good views
# ------------------------------------------------------------------------------
def test_good_views_pass(views):
    result = run(views)
    assert result.returncode == 0, result.stdout + result.stderr
    for check in ("lef pins", "m7 reservation", "m7 coverage", "liberty SS"):
        assert f"PASS  {check}" in result.stdout
    assert "FIGURE lef_pins 5" in result.stdout
    assert "FIGURE m7_obstructions 2" in result.stdout
    assert "FIGURE SS res_ setup_ps -1.4" in result.stdout


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
def test_moved_pin_fails(views):
    write_lef(views["block.lef"], pin_shift=48)
    result = run(views)
    assert failed(result, "lef pins"), result.stdout
    assert "pin desc_valid has shapes" in result.stdout


def test_m9_obstruction_fails(views):
    write_lef(views["block.lef"], m9_obstruction=True)
    result = run(views)
    assert failed(result, "lef pins"), result.stdout


def test_obstruction_over_reserved_track_fails(views):
    track = reserved_tracks()[10]
    write_lef(views["block.lef"], extra_m7=[(track - 16, 2000, track + 16, 2500)])
    result = run(views)
    assert failed(result, "m7 reservation"), result.stdout
    assert "covers the reserved track" in result.stdout


def test_obstruction_within_spacing_of_reserved_track_fails(views):
    # A wide shape on the free track beside a reserved one: 0.072 um of
    # spacing is due, 0.032 um is left.
    track = reserved_tracks()[10]
    write_lef(views["block.lef"], extra_m7=[(track + 48, 2000, track + 128, 2500)])
    result = run(views)
    assert failed(result, "m7 reservation"), result.stdout
    assert "wanted 0.072" in result.stdout


def test_layout_reservation_off_the_tracks_fails(views):
    write_def(views["block.def"], blockage_shift=M7_PITCH)
    result = run(views)
    assert failed(result, "m7 reservation"), result.stdout


def test_missing_m7_obstruction_fails(views):
    write_lef(views["block.lef"], drop_m7=[SUPPLY_LANDING])
    result = run(views)
    assert failed(result, "m7 coverage"), result.stdout


# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
def test_changed_setup_arc_fails(views):
    write_liberty(views["block.lib"], changed="res_ready")
    result = run(views)
    assert failed(result, "liberty SS"), result.stdout
    assert "res_ worst setup at 0 ps" in result.stdout


def test_changed_output_arc_fails(views):
    write_liberty(views["block.lib"], changed="ref_ready")
    result = run(views)
    assert failed(result, "liberty SS"), result.stdout
    assert "ref_ worst clock-to-output" in result.stdout


def test_missing_arc_fails(views):
    write_liberty(views["block.lib"], missing="apb_psel")
    result = run(views)
    assert failed(result, "liberty SS"), result.stdout
    assert "apb_psel has no setup arc" in result.stdout


def test_unreadable_timing_fails(views):
    with open(views["timing.tsv"], "a") as stream:
        stream.write("SS\t0\t0\tdesc_valid\n")
    result = run(views)
    assert result.returncode == 1
    assert "FAIL  views:" in result.stdout


def test_missing_file_fails(views):
    os.remove(views["block.lib"])
    result = run(views)
    assert result.returncode == 1
    assert "FAIL  views:" in result.stdout


# ------------------------------------------------------------------------------
# Finishing of written views
# ------------------------------------------------------------------------------
def test_finished_liberty_keeps_standard_attributes(tmp_path):
    raw = tmp_path / "raw.lib"
    raw.write_text("/* stamp of the writer */\nlibrary (ame_top_SS) {\n  comment : \"\";\n"
                   "  define (ways_through, pin, string);\n  cell (\"ame_top\") {\n"
                   "    pin(\"a\") {\n      direction : input;\n      ways_through : \"1 2\";\n    }\n  }\n}\n")
    out = tmp_path / "out.lib"
    result = subprocess.run([sys.executable, FINISH, "liberty", str(raw), str(out), "--source", "final.odb",
                             "--corner", "SS", "--mode", "func"], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert text.startswith("/* ====")
    assert "Generated by 'make views'" in text
    assert "ways_through" not in text and "stamp of the writer" not in text


def test_finishing_an_sdc_without_environment_fails(tmp_path):
    raw = tmp_path / "raw.sdc"
    raw.write_text("current_design ame_top\ncreate_clock -name clk -period 889 [get_ports {clk}]\n")
    result = subprocess.run([sys.executable, FINISH, "sdc", str(raw), str(tmp_path / "out.sdc"), "--source", "x",
                             "--mode", "func", "--period", "889"], capture_output=True, text=True)
    assert result.returncode != 0
    assert "set_driving_cell or set_load" in result.stderr
