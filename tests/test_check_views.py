# ==============================================================================
# test_check_views.py         View checks on good and broken views
# ==============================================================================
import os
import subprocess
import sys

import pytest

try:
    import klayout.db as kdb
except ImportError:
    kdb = None

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_views.py")
FINISH = os.path.join(ROOT, "scripts", "finish_view.py")
RENAME = os.path.join(ROOT, "scripts", "rename_view.py")

DESIGN = "ame_top"
COMPACT = "ame_top_compact"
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


def write_lef(path, pin_shift=0, extra_m7=(), drop_m7=(), m9_obstruction=False, cell=DESIGN):
    lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;",
             "UNITS", "    DATABASE MICRONS 1000 ;", "END UNITS", "",
             f"MACRO {cell}", f"  FOREIGN {cell} 0 0 ;", "  CLASS BLOCK ;",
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
    lines += ["  END", f"END {cell}", "", "END LIBRARY"]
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


def write_liberty(path, changed=None, missing=None, cell=DESIGN, library=None, setup_change=5.0):
    lines = [f"library ({library or cell + '_SS'}) {{", "  time_unit : \"1ps\";", "  capacitive_load_unit (1,fF);",
             "  lu_table_template(check) {", "    variable_1 : related_pin_transition;",
             "    variable_2 : constrained_pin_transition;", "    index_1(\"0, 40\");", "    index_2(\"0, 40\");",
             "  }",
             "  lu_table_template(delay) {", "    variable_1 : input_net_transition;",
             "    variable_2 : total_output_net_capacitance;", "    index_1(\"0, 40\");", "    index_2(\"2, 12\");",
             "  }",
             f"  cell (\"{cell}\") {{"]
    for prefix, source, sink, clock, _, setup, delay in INTERFACES:
        if changed == source:
            setup = tuple(value + setup_change for value in setup)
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


# ------------------------------------------------------------------------------
# Netlist, parasitics and constraints, for their names
# ------------------------------------------------------------------------------
def write_netlist(path, cell=DESIGN):
    lines = [f"module {cell} (desc_valid,", "    res_valid);", " input desc_valid;", " output res_valid;", "",
             " wire \\u_org/u_ram.q[0] ;", "",
             " BUFx2_ASAP7_75t_L u1 (.A(desc_valid),", "    .Y(res_valid));", "endmodule"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_spef(path, cell=DESIGN):
    lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{cell}"', '*DATE ""', '*VENDOR "The OpenROAD Project"',
             "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM",
             "*L_UNIT 1 HENRY", "", "*NAME_MAP", "", "*1 desc_valid", "", "*D_NET *1 0.0010", "*END"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_sdc(path, cell=DESIGN):
    lines = ["# header", f"current_design {cell}", "create_clock -name clk -period 889 [get_ports {clk}]"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# A small GDS
# ------------------------------------------------------------------------------
# In the GDS's database unit of 0.25 nm the die is 40,000 by 32,000. One cell
# with two M1 shapes is placed twice, and the top cell holds the outline on
# layer 235, a pin label and an M2 wire.
GDS_DBU = 0.00025
GDS_DIE = (DIE[0] * 4, DIE[1] * 4)


def write_gds(path, top=DESIGN, drop_shape=False, die=GDS_DIE, stray_cell=False, moved_instance=False):
    layout = kdb.Layout()
    layout.dbu = GDS_DBU
    m1, m2, outline = layout.layer(19, 0), layout.layer(20, 0), layout.layer(235, 0)
    inverter = layout.create_cell("INVx1_ASAP7_75t_L")
    inverter.shapes(m1).insert(kdb.Box(0, 0, 72, 1080))
    if not drop_shape:
        inverter.shapes(m1).insert(kdb.Box(288, 0, 360, 1080))
    block = layout.create_cell(top)
    block.shapes(outline).insert(kdb.Box(0, 0, *die))
    block.shapes(m2).insert(kdb.Path([kdb.Point(4000, 6000), kdb.Point(20000, 6000)], 72))
    block.shapes(m2).insert(kdb.Text("desc_valid", kdb.Trans(kdb.Point(100, 24000))))
    for x in (4000, 12000 + (216 if moved_instance else 0)):
        block.insert(kdb.CellInstArray(inverter.cell_index(), kdb.Trans(kdb.Point(x, 4320))))
    if stray_cell:
        layout.create_cell("stray").shapes(m1).insert(kdb.Box(0, 0, 72, 72))
    layout.write(path)


@pytest.fixture
def views(tmp_path):
    if not os.path.exists(TECH_LEF):
        pytest.fail(f"the kit's technology LEF is missing: {TECH_LEF}")
    files = {name: str(tmp_path / name)
             for name in ("block.def", "block.lef", "block.lib", "timing.tsv", "block.v", "block.spef", "block.sdc")}
    write_def(files["block.def"])
    write_lef(files["block.lef"])
    write_liberty(files["block.lib"])
    write_timing(files["timing.tsv"])
    write_netlist(files["block.v"])
    write_spef(files["block.spef"])
    write_sdc(files["block.sdc"])
    return files


def rename_all(files, cell):
    """Every view of the fixture under the cell name."""
    write_lef(files["block.lef"], cell=cell)
    write_liberty(files["block.lib"], cell=cell)
    write_netlist(files["block.v"], cell=cell)
    write_spef(files["block.spef"], cell=cell)
    write_sdc(files["block.sdc"], cell=cell)


@pytest.fixture
def gds_files(tmp_path):
    if kdb is None:
        pytest.fail(f"the GDS check needs KLayout's Python module, which {sys.executable} lacks")
    files = {"reference": str(tmp_path / "final.gds"), "view": str(tmp_path / "view.gds")}
    write_gds(files["reference"])
    write_gds(files["view"], top=COMPACT)
    return files


def run(files, cell=DESIGN, gds=None, reference=None, waivers=()):
    command = [sys.executable, CHECK, "--cell", cell, "--lef", files["block.lef"], "--def", files["block.def"],
               "--tech-lef", TECH_LEF, "--liberty", f"SS={files['block.lib']}",
               "--timing", f"SS={files['timing.tsv']}", "--netlist", files["block.v"],
               "--spef", files["block.spef"], "--sdc", files["block.sdc"]]
    if gds:
        command += ["--gds", gds]
    if reference:
        command += ["--gds-reference", reference]
    for waiver in waivers:
        command += ["--setup-waiver", waiver]
    return subprocess.run(command, capture_output=True, text=True)


def failed(result, check):
    return result.returncode == 1 and any(line.startswith(f"FAIL  {check}") for line in result.stdout.splitlines())


# ------------------------------------------------------------------------------
# Good views
# ------------------------------------------------------------------------------
def test_good_views_pass(views):
    result = run(views)
    assert result.returncode == 0, result.stdout + result.stderr
    for check in ("lef pins", "m7 reservation", "m7 coverage", "cell name", "liberty SS"):
        assert f"PASS  {check}" in result.stdout
    assert "PASS  cell name       5 views name the cell ame_top" in result.stdout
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
# Cell name
# ------------------------------------------------------------------------------
def test_renamed_views_pass(views):
    rename_all(views, COMPACT)
    result = run(views, cell=COMPACT)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS  cell name       5 views name the cell ame_top_compact" in result.stdout


def test_views_of_the_design_fail_for_the_compact_cell(views):
    result = run(views, cell=COMPACT)
    assert failed(result, "cell name"), result.stdout
    assert "5 fault(s)" not in result.stdout and "7 fault(s)" in result.stdout


def test_lef_named_for_the_design_fails(views):
    rename_all(views, COMPACT)
    write_lef(views["block.lef"], cell=DESIGN)
    result = run(views, cell=COMPACT)
    assert failed(result, "cell name"), result.stdout
    assert "the LEF's MACRO is ame_top, wanted ame_top_compact" in result.stdout
    assert "the LEF's FOREIGN is ame_top, wanted ame_top_compact" in result.stdout


def test_liberty_named_for_the_design_fails(views):
    rename_all(views, COMPACT)
    write_liberty(views["block.lib"], cell=DESIGN, library="ame_top_compact_SS")
    result = run(views, cell=COMPACT)
    assert failed(result, "cell name"), result.stdout
    assert "the SS Liberty's cell is ame_top, wanted ame_top_compact" in result.stdout
    assert "Liberty's library" not in result.stdout


def test_liberty_library_named_for_the_design_fails(views):
    rename_all(views, COMPACT)
    write_liberty(views["block.lib"], cell=COMPACT, library="ame_top_SS")
    result = run(views, cell=COMPACT)
    assert failed(result, "cell name"), result.stdout
    assert "the SS Liberty's library is ame_top_SS, wanted ame_top_compact_SS" in result.stdout


@pytest.mark.parametrize("view, writer, says", [
    ("block.v", write_netlist, "holds modules ['ame_top'], wanted ame_top_compact alone"),
    ("block.spef", write_spef, "has *DESIGN ame_top, wanted ame_top_compact"),
    ("block.sdc", write_sdc, "has current_design ame_top, wanted ame_top_compact"),
])
def test_view_named_for_the_design_fails(views, view, writer, says):
    rename_all(views, COMPACT)
    writer(views[view], cell=DESIGN)
    result = run(views, cell=COMPACT)
    assert failed(result, "cell name"), result.stdout
    assert "1 fault(s)" in result.stdout and says in result.stdout


# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
def test_renamed_gds_passes(views, gds_files):
    rename_all(views, COMPACT)
    result = run(views, cell=COMPACT, gds=gds_files["view"], reference=gds_files["reference"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert ("PASS  gds             top cell ame_top_compact, bounding box 10.000 x 8.000 um as the die, "
            "2 cells and 5 shapes equal to the reference's (top cell ame_top)") in result.stdout


def test_gds_with_the_design_name_fails(views, gds_files):
    rename_all(views, COMPACT)
    result = run(views, cell=COMPACT, gds=gds_files["reference"], reference=gds_files["reference"])
    assert failed(result, "gds"), result.stdout
    assert "top cells ['ame_top'], wanted ame_top_compact alone" in result.stdout


def test_gds_with_a_stray_top_cell_fails(views, gds_files):
    rename_all(views, COMPACT)
    write_gds(gds_files["view"], top=COMPACT, stray_cell=True)
    result = run(views, cell=COMPACT, gds=gds_files["view"], reference=gds_files["reference"])
    assert failed(result, "gds"), result.stdout
    assert "wanted ame_top_compact alone" in result.stdout


def test_gds_with_a_missing_shape_fails(views, gds_files):
    rename_all(views, COMPACT)
    write_gds(gds_files["view"], top=COMPACT, drop_shape=True)
    result = run(views, cell=COMPACT, gds=gds_files["view"], reference=gds_files["reference"])
    assert failed(result, "gds"), result.stdout
    assert "cell INVx1_ASAP7_75t_L, layer 19/0: box (288,0;360,1080) of the reference is missing" in result.stdout


def test_gds_with_a_moved_instance_fails(views, gds_files):
    rename_all(views, COMPACT)
    write_gds(gds_files["view"], top=COMPACT, moved_instance=True)
    result = run(views, cell=COMPACT, gds=gds_files["view"], reference=gds_files["reference"])
    assert failed(result, "gds"), result.stdout
    assert "instance of INVx1_ASAP7_75t_L at r0 12000,4320 of the reference is missing" in result.stdout
    assert "instance of INVx1_ASAP7_75t_L at r0 12216,4320 is not in the reference" in result.stdout


def test_gds_outline_off_the_die_fails(views, gds_files):
    # Reference and view agree, but both are larger than the DEF's die.
    rename_all(views, COMPACT)
    write_gds(gds_files["reference"], die=(GDS_DIE[0], GDS_DIE[1] + 432))
    write_gds(gds_files["view"], top=COMPACT, die=(GDS_DIE[0], GDS_DIE[1] + 432))
    result = run(views, cell=COMPACT, gds=gds_files["view"], reference=gds_files["reference"])
    assert failed(result, "gds"), result.stdout
    assert "top cell bounding box (0.0000 0.0000) (10.0000 8.1080) um against the die" in result.stdout
    assert "1 fault(s)" in result.stdout


# ------------------------------------------------------------------------------
# Renaming of written views
# ------------------------------------------------------------------------------
def rename(kind, source, target, old=DESIGN, new=COMPACT):
    return subprocess.run([sys.executable, RENAME, kind, str(source), str(target), "--from", old, "--to", new],
                          capture_output=True, text=True)


def test_renamed_gds_equals_its_source_but_for_the_name(views, gds_files, tmp_path):
    renamed = tmp_path / "renamed.gds"
    result = rename("gds", gds_files["reference"], renamed)
    assert result.returncode == 0, result.stderr
    rename_all(views, COMPACT)
    result = run(views, cell=COMPACT, gds=str(renamed), reference=gds_files["reference"])
    assert result.returncode == 0, result.stdout + result.stderr
    source, target = open(gds_files["reference"], "rb").read(), renamed.read_bytes()
    assert len(target) == len(source) + 8
    # STRNAME records of 20 and 12 bytes
    assert target.replace(b"\x00\x14\x06\x06ame_top_compact\0", b"\x00\x0c\x06\x06ame_top\0") == source


def test_gds_keeps_its_bytes_under_the_design_name(gds_files, tmp_path):
    copy = tmp_path / "copy.gds"
    result = rename("gds", gds_files["reference"], copy, new=DESIGN)
    assert result.returncode == 0, result.stderr
    assert copy.read_bytes() == open(gds_files["reference"], "rb").read()


def test_renaming_a_gds_of_another_top_cell_fails(gds_files, tmp_path):
    result = rename("gds", gds_files["view"], tmp_path / "again.gds")
    assert result.returncode != 0
    assert "top structures ['ame_top_compact'], wanted ame_top alone" in result.stderr


def test_renamed_netlist_and_spef_change_the_name_alone(views, tmp_path):
    for kind, view in (("verilog", "block.v"), ("spef", "block.spef")):
        before = open(views[view]).read()
        result = rename(kind, views[view], views[view])
        assert result.returncode == 0, result.stderr
        after = open(views[view]).read()
        assert after != before and after.replace(COMPACT, DESIGN) == before
    result = run(views, cell=COMPACT)
    # The LEF (MACRO, FOREIGN), the Liberty (cell, library) and the SDC still
    # name ame_top.
    assert "FAIL  cell name       5 fault(s)" in result.stdout, result.stdout
    assert "block.v" not in result.stdout and "block.spef" not in result.stdout


def test_renaming_a_netlist_with_two_modules_fails(views):
    with open(views["block.v"], "a") as stream:
        stream.write("module spare (a);\n input a;\nendmodule\n")
    result = rename("verilog", views["block.v"], views["block.v"])
    assert result.returncode != 0
    assert "modules ['ame_top', 'spare'], wanted ame_top alone" in result.stderr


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


def test_waived_pessimistic_setup_arc_passes(views):
    write_liberty(views["block.lib"], changed="res_ready")
    result = run(views, waivers=["res_=6"])
    assert result.returncode == 0, result.stdout
    assert "1 waived" in result.stdout and "waived: res_ worst setup at 0 ps" in result.stdout


def test_setup_arc_beyond_its_waiver_fails(views):
    write_liberty(views["block.lib"], changed="res_ready")
    result = run(views, waivers=["res_=4"])
    assert failed(result, "liberty SS"), result.stdout


def test_optimistic_setup_arc_fails_under_a_waiver(views):
    write_liberty(views["block.lib"], changed="res_ready", setup_change=-5.0)
    result = run(views, waivers=["res_=6"])
    assert failed(result, "liberty SS"), result.stdout
    assert "res_ worst setup at 0 ps" in result.stdout


def test_waiver_of_another_interface_fails(views):
    write_liberty(views["block.lib"], changed="res_ready")
    result = run(views, waivers=["apb_=6"])
    assert failed(result, "liberty SS"), result.stdout


def test_waiver_of_an_unknown_interface_fails(views):
    result = run(views, waivers=["scan_=6"])
    assert result.returncode == 1 and "--setup-waiver wants INTERFACE=PS" in result.stdout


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


def test_finished_lef_and_sdc_take_the_cell_name(views, tmp_path):
    out = tmp_path / "ame_top_compact.lef"
    result = subprocess.run([sys.executable, FINISH, "lef", views["block.lef"], str(out), "--source", "final.def",
                             "--cell", COMPACT], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "MACRO ame_top_compact\n  FOREIGN ame_top_compact 0 0 ;" in text and "\nEND ame_top_compact\n" in text
    assert "# ame_top_compact.lef         Abstract of the ame_top_compact hard macro" in text
    assert "MACRO ame_top\n" not in text and "END ame_top\n" not in text
    result = run({**views, "block.lef": str(out)}, cell=COMPACT)
    assert "the LEF's" not in result.stdout, result.stdout

    raw = tmp_path / "raw.sdc"
    raw.write_text("current_design ame_top\nset_driving_cell -lib_cell BUFx2 [all_inputs]\nset_load 4.02 [all_outputs]\n")
    out = tmp_path / "ame_top_compact_func.sdc"
    result = subprocess.run([sys.executable, FINISH, "sdc", str(raw), str(out), "--source", "x", "--cell", COMPACT,
                             "--mode", "func", "--period", "889"], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "\ncurrent_design ame_top_compact\n" in text and "current_design ame_top\n" not in text
    assert "# ame_top_compact_func.sdc    Constraints of ame_top_compact, func, 889 ps" in text


def test_finishing_a_liberty_of_another_cell_fails(tmp_path):
    raw = tmp_path / "raw.lib"
    raw.write_text("library (ame_top_SS) {\n  cell (\"ame_top\") {\n  }\n}\n")
    result = subprocess.run([sys.executable, FINISH, "liberty", str(raw), str(tmp_path / "out.lib"), "--source", "x",
                             "--cell", COMPACT, "--corner", "SS", "--mode", "func"], capture_output=True, text=True)
    assert result.returncode != 0
    assert "cells ['ame_top'], wanted ame_top_compact alone" in result.stderr


def test_finishing_an_sdc_without_environment_fails(tmp_path):
    raw = tmp_path / "raw.sdc"
    raw.write_text("current_design ame_top\ncreate_clock -name clk -period 889 [get_ports {clk}]\n")
    result = subprocess.run([sys.executable, FINISH, "sdc", str(raw), str(tmp_path / "out.sdc"), "--source", "x",
                             "--mode", "func", "--period", "889"], capture_output=True, text=True)
    assert result.returncode != 0
    assert "set_driving_cell or set_load" in result.stderr
