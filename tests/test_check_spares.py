# ==============================================================================
# test_check_spares.py        Spare and revision check on small layouts
# ==============================================================================
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_spares.py")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

DBU = 1000
SITE, ROW_HEIGHT = 0.054, 0.27
CORE = (2.0, 2.0, 62.0, 12.0)
# Rows under this span are cut around a macro, as the flow cuts them.
MACRO = (20.0, 2.0, 26.0, 5.24)

KINDS = [("nand", "NAND2x1", 4, ("A", "B")), ("nor", "NOR2x1", 4, ("A", "B")), ("inv", "INVx1", 2, ("A",)),
         ("aoi", "AOI22x1", 2, ("A1", "A2", "B1", "B2")), ("oai", "OAI22x1", 2, ("A1", "A2", "B1", "B2")),
         ("xor", "XOR2x1", 1, ("A", "B")), ("buf", "BUFx2", 2, ("A",)),
         ("flop", "SDFHx1", 2, ("CLK", "D", "SE", "SI"))]
OUTPUT = {"SDFHx1": "QN"}
CLUSTER_X = (10.0, 30.0, 50.0)
CLUSTER_Y = 6.05


def dbu(value):
    return int(round(value * DBU))


def cell(name):
    return f"{name}_ASAP7_75t_L"


# ------------------------------------------------------------------------------
# Layout of a small block with three clusters and the revision byte
# ------------------------------------------------------------------------------
class Layout:
    def __init__(self, revision=0x01):
        self.components = {}      # name: [master, x, y, orientation, status]
        self.pins = {}            # (instance or None for a port, pin): net
        self.ports = {"clk": "INPUT", "d": "INPUT", "scan_in": "INPUT", "scan_en": "INPUT"}
        self.ports.update({f"prdata[{bit}]": "OUTPUT" for bit in range(8)})
        self.chains = ["u_core/r0", "u_core/r1", "u_core/r2"]
        self.extra_lines = []
        self.sections = ["COMPONENTS", "PINS", "SPECIALNETS", "NETS"]
        for port in self.ports:
            self.pins[(None, port)] = port

        # logic: a short scan chain and the read path of the revision byte
        previous = "scan_in"
        for index in range(3):
            name = f"u_core/r{index}"
            self.components[name] = [cell("SDFHx1"), 30.0 + 2 * index, 10.01, "N", "PLACED"]
            self.pins.update({(name, "CLK"): "clk", (name, "D"): "d", (name, "SE"): "scan_en",
                              (name, "SI"): previous, (name, "QN"): f"u_core/q{index}"})
            previous = f"u_core/q{index}"
        for bit in range(8):
            name = f"u_apb/read_mux_{bit}"
            self.components[name] = [cell("AND2x2"), 40.0 + bit, 11.09, "N", "PLACED"]
            self.pins.update({(name, "A"): f"u_apb/revision[{bit}]", (name, "B"): "d",
                              (name, "Y"): f"prdata[{bit}]"})

        # revision pairs, the driving cell west, its partner abutting it
        for bit in range(8):
            y = CORE[1] + (10 + bit) * ROW_HEIGHT
            high = f"u_apb/u_revision/g_bit[{bit}].u_high"
            low = f"u_apb/u_revision/g_bit[{bit}].u_low"
            driving, partner = (high, low) if revision >> bit & 1 else (low, high)
            self.components[driving] = [cell("TIEHIx1" if driving == high else "TIELOx1"), 40.01, y, "N", "FIXED"]
            self.components[partner] = [cell("TIEHIx1" if partner == high else "TIELOx1"), 40.172, y, "N", "FIXED"]
            self.pins[(driving, "H" if driving == high else "L")] = f"u_apb/revision[{bit}]"

        for column, x in enumerate(CLUSTER_X):
            self.add_cluster(f"{column:02d}", "0", x, CLUSTER_Y)

    def add_cluster(self, column, row, x, y):
        prefix = f"spare_{column}_{row}"
        cells = [(f"{prefix}_tielo0", "TIELOx1"), (f"{prefix}_tiehi0", "TIEHIx1")]
        cells += [(f"{prefix}_{kind}{number}", master) for kind, master, count, _ in KINDS for number in range(count)]
        for index, (name, master) in enumerate(cells):
            self.components[name] = [cell(master), x + (index % 7) * 28 * SITE, y + (index // 7) * ROW_HEIGHT,
                                     "N", "FIXED"]
        self.pins[(f"{prefix}_tielo0", "L")] = f"{prefix}_low"
        self.pins[(f"{prefix}_tiehi0", "H")] = f"{prefix}_high"
        for kind, master, count, inputs in KINDS:
            tie = f"{prefix}_high" if kind in ("nor", "oai") else f"{prefix}_low"
            for number in range(count):
                for pin in inputs:
                    self.pins[(f"{prefix}_{kind}{number}", pin)] = tie

    def remove(self, name):
        del self.components[name]
        for key in [key for key in self.pins if key[0] == name]:
            del self.pins[key]

    def rows(self):
        lines = []
        index = 0
        for row in range(int(round((CORE[3] - CORE[1]) / ROW_HEIGHT))):
            y = CORE[1] + row * ROW_HEIGHT
            spans = [(CORE[0], CORE[2])]
            if MACRO[1] <= y < MACRO[3]:
                spans = [(CORE[0], MACRO[0]), (MACRO[2], CORE[2])]
            for x1, x2 in spans:
                lines.append(f"ROW ROW_{index} asap7sc7p5t {dbu(x1)} {dbu(y)} {'FS' if row % 2 else 'N'} "
                             f"DO {int(round((x2 - x1) / SITE))} BY 1 STEP 54 0 ;")
                index += 1
        return lines

    def write(self, directory):
        nets = {}
        for (instance, pin), net in self.pins.items():
            nets.setdefault(net, []).append(f"( PIN {pin} )" if instance is None else f"( {escape(instance)} {pin} )")
        supplies = {net: nets.pop(net, []) for net in ("VDD", "VSS")}
        lines = ['VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', 'DESIGN ame_top ;',
                 f'UNITS DISTANCE MICRONS {DBU} ;', 'DIEAREA ( 0 0 ) ( 64000 14000 ) ;']
        lines += self.rows()
        lines.append("TRACKS X 0 DO 1778 STEP 36 LAYER M2 ;")
        lines += self.extra_lines
        if "COMPONENTS" in self.sections:
            lines.append(f"COMPONENTS {len(self.components)} ;")
            for name, (master, x, y, orientation, status) in self.components.items():
                lines.append(f"    - {escape(name)} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orientation} ;")
            lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.ports) + 2} ;")
        for port, direction in self.ports.items():
            lines.append(f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL")
            lines.append("      + PORT + LAYER M4 ( -12 -42 ) ( 12 42 ) + FIXED ( 0 7000 ) N ;")
        for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            lines.append(f"    - {supply} + NET {supply} + SPECIAL + DIRECTION INOUT + USE {use} ;")
        lines.append("END PINS")
        if "SPECIALNETS" in self.sections:
            lines.append("SPECIALNETS 2 ;")
            for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
                lines.append(f"    - {supply} ( PIN {supply} ) ( * {supply} ) {' '.join(supplies[supply])} + USE {use}")
                lines.append(f"      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2000 2000 ) ( 62000 2000 )")
                lines.append(f"      NEW M1 18 + SHAPE FOLLOWPIN ( 2000 2270 ) ( 62000 2270 ) ;")
            lines.append("END SPECIALNETS")
        if "NETS" in self.sections:
            lines.append(f"NETS {len(nets)} ;")
            for net, members in nets.items():
                lines.append(f"    - {escape(net)} {' '.join(members)} + USE SIGNAL")
                lines.append("      + ROUTED M2 ( 10008 6075 ) ( * 6345 )")
                lines.append("      NEW M1 ( 10008 6075 ) VIA12 ;")
            lines.append("END NETS")
        lines.append("END DESIGN")
        layout_path = os.path.join(directory, "final.def")
        with open(layout_path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        chains_path = os.path.join(directory, "scan_chains.txt")
        with open(chains_path, "w") as handle:
            handle.write("# chain  position  flop  inversion\n")
            handle.write(f"chain 0 clock clk length {len(self.chains)} in scan_in[0] out scan_out[0]\n")
            handle.write("".join(f"0 {position} {flop} 1\n" for position, flop in enumerate(self.chains)))
        return layout_path, chains_path


def escape(name):
    return name.replace("/", "\\/").replace("[", "\\[").replace("]", "\\]")


def run_check(directory, layout, extra=()):
    layout_path, chains_path = layout.write(directory)
    return subprocess.run([sys.executable, CHECK, "--def", layout_path, "--chains", chains_path,
                           "--platform", PLATFORM, "--clusters", "3", "--max-distance", "15", *extra],
                          capture_output=True, text=True)


# ------------------------------------------------------------------------------
# Good layouts
# ------------------------------------------------------------------------------
def test_good_layout_passes(tmp_path):
    result = run_check(tmp_path, Layout(), ["--revision", "0x01"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS  clusters: 3 clusters of 21 cells, all FIXED" in result.stdout
    assert "PASS  ties and open outputs: 57 unused spare cells tied in their own cluster" in result.stdout
    assert "revision: byte 0x01" in result.stdout
    assert result.stdout.strip().endswith("5 passed, 0 failed"), result.stdout


def test_largest_distance_is_measured(tmp_path):
    # The farthest site is the north-west corner, 12.730 um west and 5.400 um
    # north of the first cluster's centre (14.757, 6.455).
    result = run_check(tmp_path, Layout())
    assert "39775 sites in 49 rows, largest distance 13.828 um at site (2.027, 11.855) of ROW_48" in result.stdout, \
        result.stdout
    assert "PASS  distance: largest 13.828 um, at most 15.0 um" in result.stdout


def test_used_spares_count_as_logic(tmp_path):
    # A gate and a flop put to use keep their names and stay in the cluster.
    layout = Layout()
    layout.pins[("spare_01_0_nand0", "A")] = "u_core/q2"
    layout.pins[("spare_01_0_nand0", "Y")] = "u_core/fix"
    layout.pins[("spare_01_0_flop0", "CLK")] = "clk"
    layout.pins[("spare_01_0_flop0", "D")] = "u_core/fix"
    layout.pins[("spare_01_0_flop0", "QN")] = "u_apb/revision[5]"
    del layout.pins[("u_apb/u_revision/g_bit[5].u_low", "L")]
    result = run_check(tmp_path, layout, ["--revision", "0x01"])
    assert "used: spare_01_0_nand0 used, joins u_core/q2 (A), u_core/fix (Y)" in result.stdout, result.stdout
    assert "used: spare_01_0_flop0 used, joins clk (CLK), u_core/fix (D), u_apb/revision[5] (QN)" in result.stdout
    assert "55 unused spare cells tied in their own cluster with open outputs, 2 used" in result.stdout
    assert "FAIL  revision cells: bit 5: 0 of its two revision cells drive a net" in result.stdout
    assert "PASS  clusters" in result.stdout and "PASS  scan chains" in result.stdout


# ------------------------------------------------------------------------------
# Broken layouts
# ------------------------------------------------------------------------------
def removed_revision_partner(layout):
    layout.remove("u_apb/u_revision/g_bit[3].u_high")


def missing_cluster(layout):
    for name in [name for name in layout.components if name.startswith("spare_02_0_")]:
        layout.remove(name)


def output_to_logic(layout):
    layout.pins[("spare_01_0_nand2", "Y")] = "u_apb/revision[6]"
    del layout.pins[("u_apb/u_revision/g_bit[6].u_low", "L")]


def output_on_tie(layout):
    layout.pins[("spare_00_0_inv1", "Y")] = "spare_00_0_low"


def input_on_supply(layout):
    layout.pins[("spare_00_0_nand1", "B")] = "VSS"


def input_on_foreign_tie(layout):
    # The floorplan's tie repair gives every tie load a new driver.
    layout.components["tie_repair_0"] = [cell("TIELOx1"), 12.0, 8.0, "N", "PLACED"]
    layout.pins[("tie_repair_0", "L")] = "net_tie_0"
    layout.pins[("spare_00_0_aoi0", "A1")] = "net_tie_0"


def wrong_tie(layout):
    layout.pins[("spare_02_0_nor3", "A")] = "spare_02_0_low"


def kind_missing(layout):
    layout.remove("spare_02_0_xor0")


def cluster_too_far(layout):
    for name, place in layout.components.items():
        if name.startswith("spare_02_0_"):
            place[1] -= 14.0


def flop_on_chain(layout):
    layout.chains.insert(1, "spare_01_0_flop1")


def used_flop_unclocked(layout):
    layout.pins[("spare_01_0_flop1", "SI")] = "u_core/q0"
    layout.pins[("spare_01_0_flop1", "QN")] = "u_core/q_spare"
    layout.pins[("u_core/r1", "SI")] = "u_core/q_spare"


def spare_placed(layout):
    layout.components["spare_00_0_buf1"][4] = "PLACED"


def columns_out_of_order(layout):
    for name in list(layout.components):
        if name.startswith("spare_00_0_"):
            layout.components[name.replace("spare_00_0_", "spare_03_0_")] = layout.components.pop(name)
    layout.pins = {(key[0].replace("spare_00_0_", "spare_03_0_") if key[0] else None, key[1]):
                   net.replace("spare_00_0_", "spare_03_0_") for key, net in layout.pins.items()}


def revision_pair_apart(layout):
    layout.components["u_apb/u_revision/g_bit[7].u_high"][1] += 0.216


def revision_partner_connected(layout):
    layout.pins[("u_apb/u_revision/g_bit[2].u_high", "H")] = "u_apb/revision[2]"


@pytest.mark.parametrize("damage, failing, message", [
    (removed_revision_partner, "revision cells", "bit 3 has u_apb/u_revision/g_bit[3].u_low, not one TIEHI and one TIELO"),
    (missing_cluster, "clusters", "2 clusters, the grid asks 3"),
    (output_to_logic, "ties and open outputs", "spare_01_0_nand2 drives logic with every input tied"),
    (output_on_tie, "ties and open outputs", "spare_00_0_inv1 Y drives spare_00_0_low, a supply or tie net"),
    (input_on_supply, "ties and open outputs", "spare_00_0_nand1 B is on the supply net VSS, not on a tie cell"),
    (input_on_foreign_tie, "ties and open outputs",
     "spare_00_0_aoi0 A1 is tied by tie_repair_0, not by a tie cell of its own cluster"),
    (wrong_tie, "ties and open outputs", "spare_02_0_nor3 A is tied by spare_02_0_tielo0, the plan ties it to "
                                         "spare_02_0_tiehi0"),
    (kind_missing, "clusters", "spare_02_0 lacks xor0"),
    (cluster_too_far, "distance", "sites lie over 15.0 um from every cluster centre, the farthest 21.886 um"),
    (flop_on_chain, "scan chains", "unused spare spare_01_0_flop1 stands on chain 0"),
    (used_flop_unclocked, "ties and open outputs", "spare_01_0_flop1 joins logic while its clock is still tied"),
    (spare_placed, "clusters", "spare_00_0_buf1 is PLACED, not FIXED"),
    (columns_out_of_order, "clusters", "columns are numbered [1, 2, 3], not from 0 without gaps"),
    (revision_pair_apart, "revision cells", "bit 7: u_apb/u_revision/g_bit[7].u_low and "
                                            "u_apb/u_revision/g_bit[7].u_high are 0.216 um apart, not abutting"),
    (revision_partner_connected, "revision cells", "bit 2: 2 of its two revision cells drive a net"),
])
def test_broken_layout_fails(tmp_path, damage, failing, message):
    layout = Layout()
    damage(layout)
    result = run_check(tmp_path, layout)
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"FAIL  {failing}: " in result.stdout, result.stdout
    assert message in result.stdout, result.stdout


def test_other_revision_byte_fails(tmp_path):
    result = run_check(tmp_path, Layout(revision=0x02), ["--revision", "0x01"])
    assert result.returncode == 1
    assert "FAIL  revision cells: the revision byte reads 0x02, expected 0x01" in result.stdout, result.stdout


def test_layout_without_spares_fails(tmp_path):
    layout = Layout()
    for name in [name for name in layout.components if name.startswith("spare_")]:
        layout.remove(name)
    result = run_check(tmp_path, layout)
    assert result.returncode == 1
    for failing in ("clusters: no spare cells found", "distance: no cluster centres",
                    "ties and open outputs: no spare cells", "scan chains: no spare flops"):
        assert f"FAIL  {failing}" in result.stdout, result.stdout


# ------------------------------------------------------------------------------
# Inputs that cannot be read
# ------------------------------------------------------------------------------
def test_missing_section_fails(tmp_path):
    layout = Layout()
    layout.sections.remove("SPECIALNETS")
    result = run_check(tmp_path, layout)
    assert result.returncode == 1
    assert "FAIL  reading the inputs: no SPECIALNETS section" in result.stdout, result.stdout


def test_unparsed_line_fails(tmp_path):
    layout = Layout()
    layout.extra_lines.append("SITEMAP asap7sc7p5t ;")
    result = run_check(tmp_path, layout)
    assert result.returncode == 1
    assert "FAIL  reading the inputs: line" in result.stdout and "unknown statement SITEMAP" in result.stdout


def test_truncated_layout_fails(tmp_path):
    layout_path, chains_path = Layout().write(tmp_path)
    text = open(layout_path).read()
    with open(layout_path, "w") as handle:
        handle.write(text[:text.index("END NETS")])
    result = subprocess.run([sys.executable, CHECK, "--def", layout_path, "--chains", chains_path,
                             "--platform", PLATFORM, "--clusters", "3"], capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL  reading the inputs: file ends inside NETS" in result.stdout, result.stdout


def test_missing_chain_file_fails(tmp_path):
    layout_path, chains_path = Layout().write(tmp_path)
    os.remove(chains_path)
    result = subprocess.run([sys.executable, CHECK, "--def", layout_path, "--chains", chains_path,
                             "--platform", PLATFORM, "--clusters", "3"], capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL  scan chains: cannot read the chain file" in result.stdout, result.stdout
