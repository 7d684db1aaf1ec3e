# ==============================================================================
# test_check_floorplan.py     Floorplan check on good and broken layouts
# ==============================================================================
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
CONFIG = os.path.join(ROOT, "flow", "config.mk")
COMPACT_CONFIG = os.path.join(ROOT, "flow", "config_compact.mk")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

DBU = 1000
MACRO_WIDTH = 16.72
MACRO_HEIGHTS = {"fakeram_256x128": 84.0, "fakeram_256x64": 42.0}
CELL = "DFFHQNx1_ASAP7_75t_L"
CELL_AREA = 1.08 * 0.27
M7_FIRST, M7_PITCH = 16, 64


def dbu(value):
    return int(round(value * DBU))


# ------------------------------------------------------------------------------
# Layout of a small ame_top
# ------------------------------------------------------------------------------
class Layout:
    """A floorplan with the real macro row, port sides and M7 reservation."""

    def __init__(self, core=(234.846, 144.990), utilization=0.53):
        self.margin_x, self.margin_y = 1.998, 2.16
        self.core_width, self.core_height = core
        self.die = (0.0, 0.0, self.core_width + 2 * self.margin_x, self.core_height + 2 * self.margin_y)
        self.macros = {}
        row = [("u_ref_l0_even", "fakeram_256x128", "S"), ("u_ref_l0_odd", "fakeram_256x128", "FS"),
               ("u_ref_l1_even", "fakeram_256x128", "S"), ("u_ref_l1_odd", "fakeram_256x128", "FS"),
               ("u_org", "fakeram_256x64", "FS"),
               ("u_rec_a_lo", "fakeram_256x128", "S"), ("u_rec_b_lo", "fakeram_256x128", "FS"),
               ("u_rec_a_hi", "fakeram_256x128", "S"), ("u_rec_b_hi", "fakeram_256x128", "FS")]
        gaps = [0.0, 12.0, 2.0, 12.0, 12.0, 2.0, 12.0, 2.0, 12.0]
        row_width = 9 * MACRO_WIDTH + sum(gaps)
        x = self.margin_x + (self.core_width - row_width) / 2
        for (name, master, orientation), gap in zip(row, gaps):
            x += gap
            self.macros[name] = [master, x, self.margin_y + 0.024, orientation]
            x += MACRO_WIDTH
        macro_area = sum(MACRO_WIDTH * MACRO_HEIGHTS[m[0]] for m in self.macros.values())
        self.cells = round((utilization * self.core_width * self.core_height - macro_area) / CELL_AREA)
        self.pins = {"desc_valid": "west", "ref_data[0]": "west", "org_ready": "west", "res_valid": "east",
                     "clk": "north", "apb_psel": "north", "scan_in[0]": "north"}
        tracks = int(self.die[2] * DBU - M7_FIRST) // M7_PITCH + 1
        self.m7_tracks = tracks
        self.reserved = list(range(0, tracks, 3))
        self.landings = [(1 + 3 * index, 100.0, 0.032) for index in range(40, 60)]
        # signal wires on M7: (net, track, y1, y2, patch), each with a VIA67 at its foot
        self.signals = [(f"bus[{index}]", 2 + 3 * index, 20.0 + index, 90.0 + index, None)
                        for index in range(100, 120)]
        self.signals.append(("tag", 305, 60.0, 70.0, (-16, 11, 16, 38)))
        self.routing_word = "ROUTED"
        # clock gates: the core gate below the clk pin, each macro's gate in
        # its channel beside the macro's clock pin at the bottom of the row
        self.gates = {"u_cg_core\\/u_icg": (118.0, self.die[3] - 3.0)}
        for name, (master, x, y, orientation) in self.macros.items():
            gate_x = x + MACRO_WIDTH + 1.0 if orientation == "S" else x - 2.0
            self.gates[f"{name}\\/u_cg_macro\\/u_icg"] = (gate_x, y + 0.5)

    def write(self, path, placed=True):
        die = self.die
        lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN ame_top ;",
                 f"UNITS DISTANCE MICRONS {DBU} ;",
                 f"DIEAREA ( 0 0 ) ( {dbu(die[2])} {dbu(die[3])} ) ;"]
        left, bottom = self.margin_x, self.margin_y
        right, top = left + self.core_width, bottom + self.core_height
        first_macro = min(m[1] for m in self.macros.values())
        sites = lambda width: int(round(width / 0.054))
        # a bottom row in the west end slot, or in the first channel where
        # the row leaves no end slot
        end_slot = int((first_macro - 1.0 - left) / 0.054)
        if end_slot > 0:
            lines.append(f"ROW ROW_0 asap7sc7p5t {dbu(left)} {dbu(bottom)} N DO {end_slot} BY 1 STEP 54 0 ;")
        else:
            channel = first_macro + MACRO_WIDTH + 1.0
            lines.append(f"ROW ROW_0 asap7sc7p5t {dbu(channel)} {dbu(bottom)} N DO {sites(10.0)} BY 1 STEP 54 0 ;")
        lines.append(f"ROW ROW_1 asap7sc7p5t {dbu(left)} {dbu(top - 0.27)} N DO {sites(right - left)} BY 1 STEP 54 0 ;")
        lines.append(f"TRACKS X {M7_FIRST} DO {self.m7_tracks} STEP {M7_PITCH} LAYER M7 ;")
        lines.append("VIAS 1 ;")
        lines.append("    - landing + VIARULE M8_M7 + CUTSIZE 32 32 + LAYERS M7 V7 M8 + CUTSPACING 46 46"
                     " + ENCLOSURE 0 0 11 4 + ROWCOL 4 1 ;")
        lines.append("END VIAS")
        lines.append(f"COMPONENTS {len(self.macros) + len(self.gates) + self.cells} ;")
        for name, (master, x, y, orientation) in self.macros.items():
            lines.append(f"    - {name}\\/u_ram {master} + FIXED ( {dbu(x)} {dbu(y)} ) {orientation} ;")
        for name, (x, y) in self.gates.items():
            lines.append(f"    - {name} ICGx1_ASAP7_75t_L + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
        for index in range(self.cells):
            lines.append(f"    - cell_{index} {CELL} ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.pins)} ;")
        for name, edge in self.pins.items():
            if edge == "west":
                layer, x, y = "M4", 0.042, 120.0
            elif edge == "east":
                layer, x, y = "M4", die[2] - 0.042, 120.0
            else:
                layer, x, y = "M5", 120.0, die[3] - 0.042
            lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL")
            lines.append(f"      + PORT + LAYER {layer} ( -12 -42 ) ( 12 42 ) + FIXED ( {dbu(x)} {dbu(y)} ) N ;")
        lines.append("END PINS")
        lines.append(f"BLOCKAGES {len(self.reserved)} ;")
        for track in self.reserved:
            x = M7_FIRST + track * M7_PITCH
            lines.append(f"    - LAYER M7 RECT ( {x - 16} 0 ) ( {x + 16} {dbu(die[3])} ) ;")
        lines.append("END BLOCKAGES")
        lines.append("SPECIALNETS 1 ;")
        lines.append("    - VDD ( * VDD ) + USE POWER")
        route = "      + ROUTED"
        for track, y, width in self.landings:
            x = M7_FIRST + track * M7_PITCH
            if abs(width - 0.032) < 1e-9:
                lines.append(f"{route} M7 0 + SHAPE STRIPE ( {x} {dbu(y)} ) landing")
            else:
                lines.append(f"{route} M7 {dbu(width)} + SHAPE STRIPE ( {x} {dbu(y - 0.4)} ) ( {x} {dbu(y + 0.4)} )")
            route = "      NEW"
        lines.append("      ;")
        lines.append("END SPECIALNETS")
        lines.append(f"NETS {len(self.signals)} ;")
        for net, track, y1, y2, patch in self.signals:
            x = M7_FIRST + track * M7_PITCH
            lines.append(f"    - {net} ( PIN {net} ) + USE SIGNAL")
            lines.append(f"      + {self.routing_word} M6 ( {x - 200} {dbu(y1)} ) ( {x} * ) VIA67")
            lines.append(f"      NEW M7 ( {x} {dbu(y1)} ) ( * {dbu(y2)} )")
            if patch:
                lines.append(f"      NEW M7 ( {x} {dbu(y2)} ) RECT ( {' '.join(map(str, patch))} )")
            lines.append("      ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


# The compact layout's core holds the macro row without end slots.
def compact_layout():
    return Layout(core=(216.486, 133.380), utilization=0.626)


def run_check(directory, layout, floorplan=None, extra=(), config=CONFIG):
    placed_path = os.path.join(directory, "place.def")
    floorplan_path = os.path.join(directory, "floorplan.def")
    layout.write(placed_path)
    (floorplan or layout).write(floorplan_path)
    return subprocess.run([sys.executable, CHECK, "--def", placed_path, "--floorplan-def", floorplan_path,
                           "--config", config, "--platform", PLATFORM, *extra],
                          capture_output=True, text=True, cwd=ROOT)


# ------------------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------------------
def test_good_layout_passes(tmp_path):
    result = run_check(tmp_path, Layout())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "7 passed, 0 failed" in result.stdout


def test_compact_layout_passes_its_own_settings(tmp_path):
    result = run_check(tmp_path, compact_layout(), config=COMPACT_CONFIG)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "7 passed, 0 failed" in result.stdout


# Each layout against the other's settings: outline and utilization fail.
@pytest.mark.parametrize("layout, config", [(compact_layout, CONFIG), (Layout, COMPACT_CONFIG)])
def test_layout_fails_the_other_layouts_settings(tmp_path, layout, config):
    result = run_check(tmp_path, layout(), config=config)
    assert result.returncode != 0
    assert "FAIL  outline: die" in result.stdout, result.stdout
    assert "FAIL  utilization" in result.stdout, result.stdout


def test_every_m7_shape_is_measured(tmp_path):
    result = run_check(tmp_path, Layout())
    assert "164 shapes measured (43 signal, 20 supply on M7, 101 V6 and V7 cuts)" in result.stdout, result.stdout


def test_signal_wire_on_reserved_track_fails(tmp_path):
    layout = Layout()
    signal_on_reserved_track(layout)
    result = run_check(tmp_path, layout)
    assert result.returncode == 1
    assert "bus[105] M7 shape" in result.stdout and "sits on the reserved track" in result.stdout, result.stdout


def test_wide_landing_breaks_spacing_to_reserved_track(tmp_path):
    layout = Layout()
    wide_landing(layout)
    result = run_check(tmp_path, layout)
    assert result.returncode == 1
    assert "from the reserved track" in result.stdout and "the rule asks 0.072 um" in result.stdout, result.stdout


def wide_landing(layout):
    track, y, _ = layout.landings[0]
    layout.landings[0] = (track, y, 0.12)


def signal_on_reserved_track(layout):
    net, track, y1, y2, patch = layout.signals[5]
    layout.signals[5] = (net, track + 1, y1, y2, patch)


def patch_near_reserved_track(layout):
    net, track, y1, y2, _ = layout.signals[-1]
    layout.signals[-1] = (net, track, y1, y2, (-16, 11, 40, 38))


def unknown_routing(layout):
    layout.routing_word = "ROUTE"


def lost_reservation(layout):
    layout.reserved.remove(layout.reserved[10])


def result_pin_north(layout):
    layout.pins["res_valid"] = "north"


def unmirrored_even(layout):
    layout.macros["u_ref_l0_even"][3] = "FS"


def unflipped(layout):
    layout.macros["u_rec_b_lo"][3] = "N"


def sides_paired(layout):
    layout.macros["u_rec_b_lo"][1], layout.macros["u_rec_a_hi"][1] = \
        layout.macros["u_rec_a_hi"][1], layout.macros["u_rec_b_lo"][1]


def swapped_groups(layout):
    layout.macros["u_org"][1], layout.macros["u_ref_l0_even"][1] = \
        layout.macros["u_ref_l0_even"][1], layout.macros["u_org"][1]


def square_die(layout):
    layout.die = (0.0, 0.0, layout.die[3] * 1.2, layout.die[3])


def moved_outline(layout):
    layout.die = (0.0, 0.0, layout.die[2] + 0.054, layout.die[3])


def sparse_floorplan(layout):
    layout.cells = layout.cells // 2


@pytest.mark.parametrize("damage, failing", [
    (wide_landing, "M7 reservation"),
    (signal_on_reserved_track, "M7 reservation"),
    (patch_near_reserved_track, "M7 reservation"),
    (unknown_routing, "reading the DEF"),
    (lost_reservation, "M7 reservation"),
    (result_pin_north, "pin sides"),
    (unmirrored_even, "macro row"),
    (unflipped, "macro row"),
    (sides_paired, "macro row"),
    (swapped_groups, "macro row"),
    (square_die, "outline"),
    (moved_outline, "outline"),
    (sparse_floorplan, "utilization"),
])
def test_broken_layout_fails(tmp_path, damage, failing):
    layout = Layout()
    damage(layout)
    result = run_check(tmp_path, layout)
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"FAIL  {failing}" in result.stdout, result.stdout


# ------------------------------------------------------------------------------
# Clock gates on the routed layout
# ------------------------------------------------------------------------------
def test_placed_clock_gates_pass(tmp_path):
    result = run_check(tmp_path, Layout(), extra=["--clock-gates"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS  clock gates" in result.stdout and "8 passed, 0 failed" in result.stdout, result.stdout


def core_gate_in_the_band(layout):
    layout.gates["u_cg_core\\/u_icg"] = (118.0, 110.0)


def macro_gate_over_its_macro(layout):
    master, x, y, orientation = layout.macros["u_rec_a_hi"]
    layout.gates["u_rec_a_hi\\/u_cg_macro\\/u_icg"] = (x + MACRO_WIDTH - 2.0, y + 0.5)


def macro_gate_far_up_the_channel(layout):
    master, x, y, orientation = layout.macros["u_ref_l1_odd"]
    layout.gates["u_ref_l1_odd\\/u_cg_macro\\/u_icg"] = (x - 2.0, y + 40.0)


def macro_gate_missing(layout):
    del layout.gates["u_org\\/u_cg_macro\\/u_icg"]


@pytest.mark.parametrize("damage, message", [
    (core_gate_in_the_band, "u_cg_core/u_icg stands"),
    (macro_gate_over_its_macro, "lies over its macro"),
    (macro_gate_far_up_the_channel, "from its macro's clock pin"),
    (macro_gate_missing, "no placed u_org/u_cg_macro/u_icg"),
])
def test_misplaced_clock_gate_fails(tmp_path, damage, message):
    layout = Layout()
    damage(layout)
    result = run_check(tmp_path, layout, extra=["--clock-gates"])
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  clock gates" in result.stdout and message in result.stdout, result.stdout
