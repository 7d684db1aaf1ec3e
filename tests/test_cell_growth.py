# ==============================================================================
# test_cell_growth.py         Cell growth by kind on small hand-written layouts
# ==============================================================================
import gzip
import json
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "cell_growth.py")

PORTS = {"clk": "input", "scan_en": "input", "scan_in": "input", "a": "input", "y": "output",
         "scan_out": "output"}

# Synthesized cells: name, master, pins
SYNTH = {
    "u_r/q$_DFF_P_": ("DFFHQNx1_ASAP7_75t_L", {"CLK": "clk", "D": "n_and", "QN": "q1"}),
    "u_r/p$_DFF_P_": ("DFFHQNx1_ASAP7_75t_L", {"CLK": "clk", "D": "n_d2", "QN": "q2"}),
    "_10_": ("AND2x2_ASAP7_75t_L", {"A": "a", "B": "q1", "Y": "n_and"}),
    "_11_": ("BUFx2_ASAP7_75t_L", {"A": "q2", "Y": "n_d2"}),
    "_12_": ("OR2x2_ASAP7_75t_L", {"A": "q1", "B": "q2", "Y": "n_or"}),
    "_13_": ("TIELOx1_ASAP7_75t_L", {"L": "y"}),
    "u_m/u_ram": ("fakeram_256x64", {"clk": "clk", "addr_in": ["n_or", "q2"], "rd_out": ["r0"]}),
}

# The routed layout: the synthesized cells but _11_ and the tie, and the added
# cells below.
ADDED = {
    "clkbuf_0_clk": ("BUFx4_ASAP7_75t_L", {"A": "clk", "Y": "clk_l"}),
    "free_clock_root": ("BUFx12f_ASAP7_75t_L", {"A": "clk", "Y": "free_clock"}),
    "icg_added_0": ("ICGx1_ASAP7_75t_L", {"CLK": "clk_l", "ENA": "q1", "SE": "se1", "GCLK": "gclk"}),
    "input1": ("BUFx2_ASAP7_75t_L", {"A": "a", "Y": "a_buf"}),
    "hold2": ("BUFx2_ASAP7_75t_L", {"A": "a_buf", "Y": "a_int"}),          # at ports (input)
    "hold3": ("BUFx2_ASAP7_75t_L", {"A": "q1", "Y": "h3"}),
    "hold4": ("BUFx2_ASAP7_75t_L", {"A": "h3", "Y": "si2"}),               # both on a scan link
    "hold5": ("BUFx4_ASAP7_75t_L", {"A": "n_or", "Y": "addr0"}),           # into the SRAM
    "hold6": ("BUFx2_ASAP7_75t_L", {"A": "q2", "Y": "n_d2"}),              # register to register
    "hold7": ("BUFx2_ASAP7_75t_L", {"A": "q2", "Y": "y_pre"}),             # at ports (output)
    "output8": ("BUFx2_ASAP7_75t_L", {"A": "y_pre", "Y": "y"}),
    "scan_en_buffer": ("BUFx2_ASAP7_75t_L", {"A": "scan_en", "Y": "scan_en_b"}),
    "rebuffer9": ("BUFx4_ASAP7_75t_L", {"A": "scan_en_b", "Y": "se1"}),    # scan_en tree
    "rebuffer10": ("BUFx2_ASAP7_75t_L", {"A": "n_and", "Y": "n_and_b"}),   # setup repair
    "rebuffer14": ("BUFx2_ASAP7_75t_L", {"A": "n_and", "Y": "n_and_c"}),   # placement
    "remap11": ("AND2x2_ASAP7_75t_L", {"A": "a_int", "B": "n_and_b", "Y": "n_rm"}),
    "load_slew12": ("BUFx2_ASAP7_75t_L", {"A": "n_rm", "Y": "n_ls"}),
    "port_buffer_0": ("BUFx3_ASAP7_75t_L", {"A": "n_ls", "Y": "n_pb"}),
    "scan_in_buffer_0": ("BUFx2_ASAP7_75t_L", {"A": "scan_in", "Y": "si1"}),
    "scan_out_buffer_0": ("BUFx2_ASAP7_75t_L", {"A": "q2", "Y": "scan_out"}),
    "spare_00_0_nand0": ("NAND2x1_ASAP7_75t_L", {"A": "spare_00_0_low", "B": "spare_00_0_low", "Y": "s0"}),
    "spare_00_0_tielo0": ("TIELOx1_ASAP7_75t_L", {"L": "spare_00_0_low"}),
    "u_r/q$_DFF_P__1": ("TIELOx1_ASAP7_75t_L", {"L": "tie1"}),
    "mystery13": ("BUFx2_ASAP7_75t_L", {"A": "n_and_c", "Y": "n_my"}),
}
FINAL = {name: cell for name, cell in SYNTH.items() if name not in ("_11_", "_13_")}
FINAL["u_r/q$_DFF_P_"] = ("SDFHx1_ASAP7_75t_L", {"CLK": "clk_l", "D": "n_and", "QN": "q1", "SI": "si1",
                                                  "SE": "se1"})
FINAL["u_r/p$_DFF_P_"] = ("SDFHx1_ASAP7_75t_L", {"CLK": "clk_l", "D": "n_d2", "QN": "q2", "SI": "si2",
                                                  "SE": "se1"})
FINAL["u_m/u_ram"] = ("fakeram_256x64", {"clk": "gclk", "addr_in": ["addr0", "q2"], "rd_out": ["r0"]})
FINAL.update(ADDED)
PHYSICAL = {"TAP_TAPCELL_ROW_0_1": "TAPCELL_ASAP7_75t_L", "PHY_EDGE_ROW_0_Left_1": "TAPCELL_ASAP7_75t_L",
            "FILLER_0_1": "FILLER_ASAP7_75t_L", "FILLER_0_2": "FILLERxp5_ASAP7_75t_L",
            "FILLER_0_3": "DECAPx4_ASAP7_75t_L"}


def escaped(name):
    return f"\\{name} " if any(c in name for c in "/$[].") else name


def verilog(cells, module="ame_top", ports=PORTS):
    lines = [f"module {module} ({', '.join(ports)});"]
    lines += [f"  {direction} {port};" for port, direction in ports.items()]
    nets = sorted({n for _, pins in cells.values() for v in pins.values() for n in ([v] if isinstance(v, str) else v)}
                  - set(ports))
    lines += [f"  wire {escaped(net)};" for net in nets]
    for name, (master, pins) in cells.items():
        connections = ", ".join(f".{pin}({escaped(v) if isinstance(v, str) else '{' + ', '.join(v) + '}'})"
                                for pin, v in pins.items())
        lines.append(f"  {master} {escaped(name)} ({connections});")
    return "\n".join(lines + ["endmodule", ""])


def def_name(name):
    return name.replace("/", "\\/").replace("[", "\\[").replace("]", "\\]")


def def_file(cells, physical=None, design="ame_top", announce=None):
    physical = physical or {}
    lines = ["VERSION 5.8 ;", f"DESIGN {design} ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {announce or len(cells) + len(physical)} ;"]
    for name, master in list(physical.items()) + [(n, c[0]) for n, c in cells.items()]:
        lines.append(f"    - {def_name(name)} {master} + PLACED ( 0 0 ) N ;")
    lines += ["END COMPONENTS", f"PINS {len(PORTS)} ;"]
    lines += [f"    - {p} + NET {p} + DIRECTION {d.upper()} + USE SIGNAL ;" for p, d in PORTS.items()]
    lines += ["END PINS"]
    nets = {}
    for name, (_, pins) in cells.items():
        for pin, value in pins.items():
            for index, net in enumerate([value] if isinstance(value, str) else value):
                bus_pin = pin if isinstance(value, str) else f"{pin}[{len(value) - 1 - index}]"
                nets.setdefault(net, []).append(f"( {def_name(name)} {bus_pin} )")
    for port in PORTS:
        nets.setdefault(port, []).insert(0, f"( PIN {port} )")
    lines.append(f"NETS {len(nets)} ;")
    for net, terms in nets.items():
        lines.append(f"    - {def_name(net)} {' '.join(terms)} + USE SIGNAL")
        lines.append("      + ROUTED M2 ( 100 200 ) ( 300 * ) NEW M3 ( 300 200 ) VIA23 ;")
    return "\n".join(lines + ["END NETS", "END DESIGN", ""])


def eco_report(added):
    lines = ["ECO on build/ame_top/route.odb", "Margins: setup 28 ps, hold 11 ps",
             f"Changes: {len(added)} added, 0 resized, 0 removed, 0 moved"]
    return "\n".join(lines + [f"  Added {name} BUFx2_ASAP7_75t_L" for name in added] + ["ECO: every miss repaired", ""])


@pytest.fixture
def build(tmp_path):
    (tmp_path / "synth.v").write_text(verilog(SYNTH))
    (tmp_path / "final.v").write_text(verilog(FINAL))
    (tmp_path / "final.def").write_text(def_file(FINAL, PHYSICAL))
    (tmp_path / "eco.rpt").write_text(eco_report(["hold5", "hold7"]))
    floorplan = {n: c for n, c in FINAL.items() if n in SYNTH or n.startswith("spare_") or n == "u_r/q$_DFF_P__1"}
    place = dict(floorplan, **{n: FINAL[n] for n in ("input1", "output8", "scan_en_buffer", "rebuffer9",
                                                    "rebuffer14", "load_slew12", "port_buffer_0",
                                                    "scan_in_buffer_0", "scan_out_buffer_0", "mystery13")})
    cts = dict(place, **{n: c for n, c in FINAL.items() if n not in ("hold5", "hold7", "hold6")})
    for stage, cells in (("floorplan", floorplan), ("place", place), ("cts", cts)):
        (tmp_path / f"{stage}.def").write_text(def_file(cells))
    return tmp_path


def run(*args):
    return subprocess.run([sys.executable, SCRIPT, *map(str, args)], capture_output=True, text=True)


def counts(result):
    return {kind["kind"]: kind["count"] for kind in result["kinds"]}


def test_kinds_from_the_netlist(build):
    done = run("--synth", build / "synth.v", "--netlist", build / "final.v", "--json")
    assert done.returncode == 0, done.stderr
    result = json.loads(done.stdout)
    kinds = counts(result)
    assert result["growth"] == len(FINAL) - len(SYNTH) == len(ADDED) - 2
    assert result["added"] == len(ADDED) and result["removed"] == 2
    assert kinds["tree buffers and inverters (clkbuf_*)"] == 1
    assert kinds["always-on root and delay chain (free_clock_*)"] == 1
    assert kinds["clock gates added (ICG*)"] == 1
    assert kinds["into SRAM macro inputs"] == 1
    assert kinds["on scan links (SI)"] == 2
    assert kinds["at ports"] == 2
    assert kinds["register to register, other"] == 1
    assert kinds["rebuffer* (placement's buffers included)"] == 2   # rebuffer10 and rebuffer14
    assert "rebuffer at placement (rebuffer*)" not in kinds
    assert kinds["logic rebuilt (remap*)"] == 1
    assert kinds["slew buffers (load_slew*)"] == 1
    assert kinds["input buffers (input*)"] == kinds["output buffers (output*)"] == 1
    assert kinds["buffers put back at the pins (port_buffer_*)"] == 1
    assert kinds["scan in and out buffers (scan_in/out_buffer_*)"] == 2
    assert kinds["scan_en buffer (scan_en_buffer)"] == kinds["scan_en tree buffers"] == 1
    assert kinds["one tie per load (TIEHI/TIELO)"] == 1
    assert kinds["spare cluster cells (spare_*)"] == 2
    assert kinds["mystery*"] == 1
    assert result["groups"]["other"]["count"] == 1
    assert result["removed_synthesized"]["by_kind"] == {"buffers and inverters": 1, "tie cells": 1, "other cells": 0}
    assert sum(g["count"] for g in result["groups"].values()) + result["removed_synthesized"]["count"] \
        == result["growth"]
    assert result["physical_only"] is None


def test_def_gives_the_same_kinds_and_counts_physical_cells(build):
    from_netlist = json.loads(run("--synth", build / "synth.v", "--netlist", build / "final.v", "--json").stdout)
    for extra in (["--def", build / "final.def"], ["--netlist", build / "final.v", "--def", build / "final.def"]):
        done = run("--synth", build / "synth.v", *extra, "--json")
        assert done.returncode == 0, done.stderr
        result = json.loads(done.stdout)
        assert counts(result) == counts(from_netlist)
        assert result["physical_only"] == {"tap and end cap cells": 2, "fill cells": 2, "decap cells": 1}
        assert result["growth"] == from_netlist["growth"]


def test_stages_from_the_eco_report_and_stage_defs(build):
    done = run("--synth", build / "synth.v", "--netlist", build / "final.v", "--eco-report", build / "eco.rpt",
               "--json")
    result = json.loads(done.stdout)
    assert result["hold_by_stage"] == {"before eco": 4, "eco": 2}
    done = run("--synth", build / "synth.v", "--netlist", build / "final.v", "--eco-report", build / "eco.rpt",
               *[f"--stage-def={s}={build / s}.def" for s in ("floorplan", "place", "cts")], "--json")
    assert done.returncode == 0, done.stderr
    result = json.loads(done.stdout)
    kinds = {kind["kind"]: kind for kind in result["kinds"]}
    assert result["hold_by_stage"] == {"cts": 3, "after cts": 1, "eco": 2}
    assert kinds["rebuffer (rebuffer*)"]["stages"] == {"cts": 1}
    assert kinds["rebuffer at placement (rebuffer*)"]["stages"] == {"place": 1}
    assert kinds["one tie per load (TIEHI/TIELO)"]["stages"] == {"floorplan": 1}
    assert result["stages"] == ["floorplan", "place", "cts", "after cts", "eco"]


def test_table(build):
    done = run("--synth", build / "synth.v", "--def", build / "final.def", "--eco-report", build / "eco.rpt")
    assert done.returncode == 0, done.stderr
    assert "  mystery*" in done.stdout
    assert "hold buffers by stage: before eco 4, eco 2" in done.stdout
    assert "fill cells 2" in done.stdout


BAD = {
    "missing final netlist": lambda b: ["--netlist", b / "none.v"],
    "no final given": lambda b: [],
    "unparsed statement": lambda b: ["--netlist", b / "garbled.v"],
    "synthesized netlist again": lambda b: ["--netlist", b / "synth.v"],
    "another design": lambda b: ["--netlist", b / "other_design.v"],
    "short COMPONENTS": lambda b: ["--def", b / "short.def"],
    "netlist and DEF differ": lambda b: ["--netlist", b / "final.v", "--def", b / "other.def"],
    "ECO report miscounts": lambda b: ["--netlist", b / "final.v", "--eco-report", b / "bad.rpt"],
    "ECO report of another build": lambda b: ["--netlist", b / "final.v", "--eco-report", b / "foreign.rpt"],
    "no scan_en port": lambda b: ["--netlist", b / "no_scan_en.v"],
    "stage DEF of another design": lambda b: ["--netlist", b / "final.v", f"--stage-def=place={b / 'foreign.def'}"],
    "stage DEF without a file": lambda b: ["--netlist", b / "final.v", "--stage-def=place"],
}


@pytest.mark.parametrize("case", sorted(BAD))
def test_fails_on_a_bad_input(build, case):
    garbled = "  BUFx2_ASAP7_75t_L broken (.A(x);\nendmodule"        # one parenthesis short
    (build / "garbled.v").write_text(verilog(FINAL).replace("endmodule", garbled))
    (build / "other_design.v").write_text(verilog(FINAL, module="other_top"))
    (build / "short.def").write_text(def_file(FINAL, PHYSICAL, announce=len(FINAL) + len(PHYSICAL) + 3))
    (build / "other.def").write_text(def_file({n: c for n, c in FINAL.items() if n != "hold6"}))
    (build / "bad.rpt").write_text(eco_report(["hold5", "hold7"]).replace("Changes: 2 added", "Changes: 3 added"))
    (build / "foreign.rpt").write_text(eco_report(["hold99"]))
    (build / "foreign.def").write_text(def_file(FINAL, design="other_top"))
    (build / "no_scan_en.v").write_text(verilog(FINAL, ports={p: d for p, d in PORTS.items() if p != "scan_en"}))
    done = run("--synth", build / "synth.v", *BAD[case](build))
    assert done.returncode != 0
    assert done.stderr.startswith("cell_growth: ") or "usage" in done.stderr
    assert done.stdout == ""


# ------------------------------------------------------------------------------
# Hold-repair cells by stage, area and leakage
# ------------------------------------------------------------------------------
LIBERTY = os.path.join(ROOT, "tests", "cases", "cell_growth", "tiny_tt.lib")

# Area (um2) and leakage (nW) of tiny_tt.lib, whose unit is 10 pW
FIGURES = {"BUFx2_ASAP7_75t_L": (0.1, 2.0), "BUFx3_ASAP7_75t_L": (0.15, 2.5), "BUFx4_ASAP7_75t_L": (0.2, 3.0),
           "BUFx12f_ASAP7_75t_L": (0.5, 10.0), "AND2x2_ASAP7_75t_L": (0.1, 2.0), "OR2x2_ASAP7_75t_L": (0.1, 1.5),
           "NAND2x1_ASAP7_75t_L": (0.08, 1.2), "TIELOx1_ASAP7_75t_L": (0.05, 0.1),
           "DFFHQNx1_ASAP7_75t_L": (0.3, 4.0), "SDFHx1_ASAP7_75t_L": (0.4, 5.0), "ICGx1_ASAP7_75t_L": (0.3, 3.0)}

# hold20 is inserted at cts and taken out again at grt
HOLD20 = ("BUFx2_ASAP7_75t_L", {"A": "q1", "Y": "h20"})


def area(*masters):
    return pytest.approx(sum(FIGURES[m][0] for m in masters))


def leakage(*masters):
    return pytest.approx(sum(FIGURES[m][1] for m in masters))


@pytest.fixture
def staged(build):
    cts = {n: c for n, c in FINAL.items() if n not in ("hold5", "hold7", "hold6")}
    cts["hold20"] = HOLD20
    (build / "cts.def").write_text(def_file(cts))
    grt = {n: c for n, c in FINAL.items() if n not in ("hold5", "hold7")}
    (build / "grt.def").write_text(def_file(grt))
    logs = {"floorplan": "[INFO RSZ-0042] Inserted 1 tie TIELOx1_ASAP7_75t_L instances.\n",
            "place": "[INFO RSZ-0038] Inserted 1 buffers in 1 nets.\n",
            "cts_a": "[INFO RSZ-0046] Found 3 endpoints with hold violations.\n"
                     "[INFO RSZ-0032] Inserted 3 hold buffers.\n",
            "cts_b": "[INFO RSZ-0032] Inserted 1 hold buffers.\n",
            "grt": "[INFO RSZ-0032] Inserted 1 hold buffers.\n[INFO RSZ-0040] Inserted 2 buffers.\n",
            "route": "[INFO DRT-0199]   Number of violations = 0.\n",
            "short": "[INFO RSZ-0032] Inserted 2 hold buffers.\n",
            "none": "[INFO RSZ-0040] Inserted 4 buffers.\n"}
    for name, text in logs.items():
        (build / f"{name}.log").write_text(text)
    text = open(LIBERTY).read()
    (build / "no_unit.lib").write_text(text.replace('leakage_power_unit : "10pW";', ""))
    (build / "no_bufx3.lib").write_text(text.replace("BUFx3_ASAP7_75t_L", "BUFx3_ASAP7_75t_R"))
    (build / "no_cells.lib").write_text(text[:text.index("  /* One total")] + "}\n")
    with gzip.open(build / "tiny_tt.lib.gz", "wt") as handle:
        handle.write(text)
    return build


STAGE_LOGS = {"floorplan": ["floorplan"], "place": ["place"], "cts": ["cts_a", "cts_b"], "grt": ["grt"],
              "route": ["route"]}


def staged_run(build, liberty=LIBERTY, logs=STAGE_LOGS, extra=()):
    arguments = ["--synth", build / "synth.v", "--netlist", build / "final.v", "--def", build / "final.def",
                 "--eco-report", build / "eco.rpt"]
    arguments += [f"--stage-def={s}={build / s}.def" for s in ("floorplan", "place", "cts", "grt")]
    arguments += [f"--stage-log={s}={build / name}.log" for s, names in logs.items() for name in names]
    arguments += ["--liberty", liberty] if liberty else []
    return run(*arguments, *extra)


def test_hold_repair_by_stage_and_cause(staged):
    done = staged_run(staged, extra=["--json"])
    assert done.returncode == 0, done.stderr
    repair = json.loads(done.stdout)["hold_repair"]
    causes = {row["cause"]: row for row in repair["causes"]}
    assert causes["into SRAM macro inputs"]["stages"] == {"eco": 1}                 # hold5
    assert causes["on scan links (SI)"]["stages"] == {"cts": 2}                     # hold3, hold4
    assert causes["at ports"]["stages"] == {"cts": 1, "eco": 1}                     # hold2, hold7
    assert causes["register to register, other"]["stages"] == {"grt": 1}            # hold6
    assert repair["total"]["count"] == 6 and repair["total"]["stages"] == {"cts": 3, "grt": 1, "eco": 2}
    assert repair["by_stage"] == {"floorplan": {"logged": 0, "new": 0}, "place": {"logged": 0, "new": 0},
                                  "cts": {"logged": 4, "new": 4}, "grt": {"logged": 1, "new": 1},
                                  "route": {"logged": 0, "new": 0}, "eco": {"logged": None, "new": 2}}
    assert list(repair["taken_out"]) == ["grt"] and repair["taken_out"]["grt"]["count"] == 1


def test_hold_repair_area_and_leakage(staged):
    result = json.loads(staged_run(staged, extra=["--json"]).stdout)
    repair = result["hold_repair"]
    causes = {row["cause"]: row for row in repair["causes"]}
    buf2, buf4 = "BUFx2_ASAP7_75t_L", "BUFx4_ASAP7_75t_L"
    assert causes["into SRAM macro inputs"]["area_um2"] == area(buf4)
    assert causes["into SRAM macro inputs"]["leakage_nw"] == leakage(buf4)
    assert causes["on scan links (SI)"]["leakage_nw"] == leakage(buf2, buf2)
    assert repair["total"]["area_um2"] == area(buf4, *[buf2] * 5)
    assert repair["total"]["leakage_nw"] == leakage(buf4, *[buf2] * 5)
    assert repair["taken_out"]["grt"]["leakage_nw"] == leakage(buf2)
    kinds = {kind["kind"]: kind for kind in result["kinds"]}
    assert kinds["logic rebuilt (remap*)"]["leakage_nw"] == leakage("AND2x2_ASAP7_75t_L")
    assert kinds["tree buffers and inverters (clkbuf_*)"]["area_um2"] == area(buf4)
    assert result["groups"]["clock tree"]["leakage_nw"] == \
        leakage(buf4, "BUFx12f_ASAP7_75t_L", "ICGx1_ASAP7_75t_L")
    beside = result["beside_hold"]
    standard = [master for name, (master, _) in FINAL.items() if name != "u_m/u_ram"]
    assert beside["standard cells of the final layout"] == {"count": len(standard), "area_um2": area(*standard),
                                                            "leakage_nw": leakage(*standard)}
    assert beside["clock tree"]["count"] == 3 and beside["setup repair"]["count"] == 2
    assert beside["design-rule repair"]["count"] == 2


def test_hold_repair_table_and_gzip(staged):
    done = staged_run(staged, liberty=staged / "tiny_tt.lib.gz")
    assert done.returncode == 0, done.stderr
    assert "cts: 4 inserted by the log, 4 stand in the stage's DEF" in done.stdout
    assert "eco: no log, 2 added by the ECO report" in done.stdout
    assert "  by grt " in done.stdout
    assert "total " in done.stdout and "other kinds beside hold" in done.stdout


def test_without_logs_or_liberty(build):
    result = json.loads(run("--synth", build / "synth.v", "--netlist", build / "final.v", "--json").stdout)
    assert result["hold_repair"] is None
    assert "area_um2" not in result["kinds"][0]
    assert result["beside_hold"]["setup repair"] == {"count": 3}       # rebuffer10, rebuffer14, remap11


STAGED_BAD = {
    "master missing from the Liberty": lambda b: {"liberty": b / "no_bufx3.lib"},
    "Liberty without leakage unit": lambda b: {"liberty": b / "no_unit.lib"},
    "Liberty without cells": lambda b: {"liberty": b / "no_cells.lib"},
    "Liberty file missing": lambda b: {"liberty": b / "none.lib"},
    "fewer logged than new hold cells": lambda b: {"logs": dict(STAGE_LOGS, cts=["short"])},
    "no RSZ-0032 line where hold cells appeared": lambda b: {"logs": dict(STAGE_LOGS, grt=["none"])},
    "no log where hold cells appeared": lambda b: {"logs": {s: n for s, n in STAGE_LOGS.items() if s != "cts"}},
    "ECO log short of its hold cells": lambda b: {"logs": dict(STAGE_LOGS, eco=["cts_b"])},
    "log of an unknown stage": lambda b: {"logs": dict(STAGE_LOGS, signoff=["grt"])},
    "stage log missing": lambda b: {"logs": dict(STAGE_LOGS, grt=["absent"])},
}


STAGED_MESSAGES = {
    "master missing from the Liberty": "master BUFx3_ASAP7_75t_L of",
    "Liberty without leakage unit": "no leakage_power_unit",
    "Liberty without cells": "no cells",
    "Liberty file missing": "none.lib",
    "fewer logged than new hold cells": "its log inserted only 2",
    "no RSZ-0032 line where hold cells appeared": "record no hold insertion",
    "no log where hold cells appeared": "no --stage-log cts=",
    "ECO log short of its hold cells": "stage eco, its log inserted only 1",
    "log of an unknown stage": "--stage-log signoff: no such stage",
    "stage log missing": "absent.log",
}


@pytest.mark.parametrize("case", sorted(STAGED_BAD))
def test_hold_repair_fails_on_a_bad_input(staged, case):
    done = staged_run(staged, **STAGED_BAD[case](staged))
    assert done.returncode == 2
    assert done.stderr.startswith("cell_growth: ")
    assert STAGED_MESSAGES[case] in done.stderr
    assert done.stdout == ""


# ------------------------------------------------------------------------------
# Hold cells ahead of the SRAM macros
# ------------------------------------------------------------------------------
# A third scan flop, a write enable through a gate, write data and a second
# macro. hold15 drives flop s's SI and, through rebuffer16 and the gate _14_,
# the write enable; hold18 stands ahead of both write data pins, hold5 ahead
# of a pin of each macro.
SYNTH_WIDE = dict(SYNTH, **{
    "u_r/s$_DFF_P_": ("DFFHQNx1_ASAP7_75t_L", {"CLK": "clk", "D": "n_or", "QN": "q3"}),
    "_14_": ("AND2x2_ASAP7_75t_L", {"A": "q2", "B": "q1", "Y": "n_we"}),
    "u_m/u_ram": ("fakeram_256x64", {"clk": "clk", "addr_in": ["n_or", "q2"], "we_in": "n_we",
                                     "wd_in": ["q1", "q1"], "rd_out": ["r0"]}),
    "u_n/u_ram": ("fakeram_256x64", {"clk": "clk", "addr_in": ["n_or", "n_or"], "rd_out": ["r1"]}),
})
WIDE_ADDED = {
    "hold15": ("BUFx2_ASAP7_75t_L", {"A": "q2", "Y": "h15"}),
    "rebuffer16": ("BUFx2_ASAP7_75t_L", {"A": "h15", "Y": "n_rb16"}),
    "hold18": ("BUFx2_ASAP7_75t_L", {"A": "q1", "Y": "h18"}),
    "hold19": ("BUFx4_ASAP7_75t_L", {"A": "h18", "Y": "wd1"}),
    "rebuffer20": ("BUFx2_ASAP7_75t_L", {"A": "h18", "Y": "wd0"}),
}
FINAL_WIDE = dict(FINAL, **WIDE_ADDED, **{
    "u_r/s$_DFF_P_": ("SDFHx1_ASAP7_75t_L", {"CLK": "clk_l", "D": "n_or", "QN": "q3", "SI": "h15", "SE": "se1"}),
    "_14_": ("AND2x2_ASAP7_75t_L", {"A": "n_rb16", "B": "q1", "Y": "n_we"}),
    "u_m/u_ram": ("fakeram_256x64", {"clk": "gclk", "addr_in": ["addr0", "q2"], "we_in": "n_we",
                                     "wd_in": ["wd1", "wd0"], "rd_out": ["r0"]}),
    "u_n/u_ram": ("fakeram_256x64", {"clk": "gclk", "addr_in": ["addr0", "n_or"], "rd_out": ["r1"]}),
})


def with_cell(cells, name, master=None, **pins):
    master = master or cells[name][0]
    return dict(cells, **{name: (master, dict(cells[name][1], **pins))})


@pytest.fixture
def wide(tmp_path):
    (tmp_path / "synth.v").write_text(verilog(SYNTH_WIDE))
    (tmp_path / "final.v").write_text(verilog(FINAL_WIDE))
    (tmp_path / "final.def").write_text(def_file(FINAL_WIDE, PHYSICAL))

    # The write enable off the macro: hold15 ends on a scan link only
    (tmp_path / "no_we.v").write_text(verilog(with_cell(FINAL_WIDE, "u_m/u_ram", we_in="q3")))

    # Bad inputs
    (tmp_path / "unknown_pin.v").write_text(verilog(FINAL_WIDE).replace(".rd_out({r1})", ".dout({r1})"))
    (tmp_path / "part_select.v").write_text(verilog(FINAL_WIDE).replace("{addr0, q2}", "{bus[1:0]}"))
    unconnected = dict(FINAL_WIDE, **{"u_n/u_ram": ("fakeram_256x64", {})})
    (tmp_path / "unconnected.def").write_text(def_file(unconnected, PHYSICAL))
    looped = with_cell(with_cell(FINAL_WIDE, "hold19", A="n_loop"), "rebuffer20", A="wd1", Y="n_loop")
    (tmp_path / "loop.v").write_text(verilog(looped))
    (tmp_path / "no_macro.v").write_text(verilog({n: c for n, c in FINAL_WIDE.items() if "u_ram" not in n}))
    return tmp_path


def wide_run(build, final, *extra):
    option = "--def" if str(final).endswith(".def") else "--netlist"
    return run("--synth", build / "synth.v", option, build / final, *extra)


def test_a_path_to_a_macro_wins_over_a_scan_link(wide):
    done = wide_run(wide, "final.v", "--json")
    assert done.returncode == 0, done.stderr
    result = json.loads(done.stdout)
    kinds = counts(result)
    assert kinds["into SRAM macro inputs"] == 4                     # hold5, hold15, hold18, hold19
    assert kinds["on scan links (SI)"] == 2                         # hold3, hold4
    assert kinds["at ports"] == 2 and kinds["register to register, other"] == 1
    assert result["hold_cause_rule"].startswith("SRAM if any path")

    # hold15's chain of hold buffers ends at an SI and a setup buffer
    kinds = counts(json.loads(wide_run(wide, "no_we.v", "--json").stdout))
    assert kinds["into SRAM macro inputs"] == 3
    assert kinds["on scan links (SI)"] == 3


def test_series_ahead_of_each_macro(wide):
    result = json.loads(wide_run(wide, "final.v", "--json").stdout)
    series = result["macro_series"]
    rows = {row["macro"]: row for row in series["macros"]}
    assert rows["u_m/u_ram"] == {"macro": "u_m/u_ram", "master": "fakeram_256x64", "input_pins": 5,
                                 "pins_with_hold": 3, "series": 4, "largest": 2, "largest_pin": "wd_in[1]"}
    assert rows["u_n/u_ram"] == {"macro": "u_n/u_ram", "master": "fakeram_256x64", "input_pins": 2,
                                 "pins_with_hold": 1, "series": 1, "largest": 1, "largest_pin": "addr_in[1]"}
    assert series["total"] == {"input_pins": 7, "pins_with_hold": 4, "series": 5, "largest": 2, "cells": 3}
    from_def = json.loads(wide_run(wide, "final.def", "--json").stdout)
    assert from_def["macro_series"] == series


def test_series_table(wide):
    done = wide_run(wide, "final.v")
    assert done.returncode == 0, done.stderr
    lines = done.stdout.splitlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("hold-repair cells in series"))
    assert lines[start + 1].split() == ["u_m/u_ram", "5", "3", "4", "2", "wd_in[1]"]
    assert lines[start + 2].split() == ["u_n/u_ram", "2", "1", "1", "1", "addr_in[1]"]
    assert lines[start + 3].split() == ["total", "7", "4", "5", "2"]
    assert "hold-repair cells ahead of a macro pin, each once: 3" in done.stdout
    assert any(line.startswith("cause: SRAM if any path") for line in lines)


WIDE_BAD = {
    "macro pin of no known direction": ("unknown_pin.v",
                                        "pin dout[0] of macro u_n/u_ram (fakeram_256x64) is neither"),
    "part select on a macro pin": ("part_select.v", "part select bus[1:0] on pin addr_in of macro u_m/u_ram"),
    "macro on no net": ("unconnected.def", "macro u_n/u_ram (fakeram_256x64) has no pin on a net"),
    "loop ahead of a macro pin": ("loop.v", "meets a loop at"),
    "no macro": ("no_macro.v", "no SRAM macro (fakeram*)"),
}


@pytest.mark.parametrize("case", sorted(WIDE_BAD))
def test_series_fails_on_a_bad_input(wide, case):
    final, message = WIDE_BAD[case]
    done = wide_run(wide, final)
    assert done.returncode == 2
    assert done.stderr.startswith("cell_growth: ")
    assert message in done.stderr
    assert done.stdout == ""


def test_sram_clock_trunk_is_clock_tree():
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import cell_growth
    kinds = [kind for name in ("sram_clock_tap", "sram_clock_trunk_1", "sram_clock_drop_8", "sram_clock_tap_net")
             for kind, pattern in cell_growth.NAMED if re.match(pattern, name)]
    assert kinds == [cell_growth.SRAM_CLOCK] * 3
    assert cell_growth.SRAM_CLOCK[0] == "clock tree"
