# ==============================================================================
# test_sram_paths.py          SRAM macro tables on hand-written read-outs
# ==============================================================================
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "sram_paths.py")
HEADER = "kind\tmacro\titem\tcount\tvalue\tearly\tlate\tmin\tmax\tname\tdelay\tcells"
MACROS = ["u_m0"] + [f"u_x{index}" for index in range(1, 9)]
PINS = {"addr_in": 2, "ce_in": 1, "wd_in": 2}

# Hold at u_m0 by mode: pin, slack, hold cells' delay, cells
HOLD = {
    "func": [("addr_in[0]", 30.0, 40.0, ["holdA"]), ("addr_in[1]", 35.0, 20.0, ["holdB"]),
             ("ce_in", 60.0, 0.0, []), ("wd_in[0]", None, None, []),
             ("wd_in[1]", 28.0, 10.0, ["holdC", "holdD"])],
    "shift": [("addr_in[0]", 32.0, 40.0, ["holdA"]), ("addr_in[1]", 25.0, 20.0, ["holdB"]),
              ("ce_in", 61.0, 0.0, []), ("wd_in[0]", None, None, []),
              ("wd_in[1]", 29.0, 10.0, ["holdC", "holdD"])],
}
# holdC also reaches a register, so it stays whatever the macro clock does.
CELLS = [("holdA", 1, 0, "u_m0:addr_in[0]"), ("holdB", 1, 0, "u_m0:addr_in[1]"),
         ("holdC", 2, 1, "u_m0:wd_in[1]"), ("holdD", 1, 0, "u_m0:wd_in[1]")]
# Setup at 889 ps: slack, hold cells' delay on the path, cells
SETUP = {"addr_in": (200.0, 0.0, "-"), "ce_in": (300.0, 0.0, "-"), "wd_in": (250.0, 0.0, "-"),
         "enable": (180.0, 20.0, "hold9,hold10"), "read": (220.0, 0.0, "-")}


def row(*fields):
    return "\t".join(str(field) for field in fields)


def pin_names():
    for pin_class, count in PINS.items():
        if count == 1:
            yield pin_class
        else:
            yield from (f"{pin_class}[{index}]" for index in range(count))


def readout(corner, mode, period, drop_macro=None):
    lines = [HEADER, row("session", "-", "corner", "-", "-", "-", "-", "-", "-", corner, "-", "-"),
             row("session", "-", "mode", "-", "-", "-", "-", "-", "-", mode, "-", "-"),
             row("session", "-", "period", "-", period, "-", "-", "-", "-", "-", "-", "-")]
    base = 300.0 if corner == "slow" else 180.0
    lines.append(row("arrival", "-", "registers", 1000, base, base - 10, base + 10, base - 30, base + 30, "-", "-", "-"))
    for macro in MACROS:
        if macro == drop_macro:
            continue
        for pin_class, count in PINS.items():
            lines.append(row("pins", macro, pin_class, count, *["-"] * 8))
        lines.append(row("arrival", macro, "clk", 1, base + 30, base + 20, base + 40, base + 30, base + 30,
                         f"{macro}/u_ram", "-", "-"))
        lines.append(row("arrival", macro, "gate", 1, base - 100, base - 110, base - 90, base - 100, base - 100,
                         f"{macro}/u_cg_macro/u_icg", "-", "-"))
        lines.append(row("arrival", macro, "launch", 3, base + 10, base, base + 20, base - 10, base + 30, "-", "-", "-"))
        if corner == "fast":
            paths = HOLD[mode] if macro == "u_m0" else [(pin, 40.0, 0.0, []) for pin in pin_names()]
            for pin, slack, delay, cells in paths:
                if slack is None:
                    lines.append(row("hold", macro, pin, *["-"] * 6, "none:TIELOx1_ASAP7_75t_L", "-", "-"))
                else:
                    lines.append(row("hold", macro, pin, len(cells), slack, *["-"] * 4, "u_f/q$_DFF_P_/QN", delay,
                                     ",".join(cells) or "-"))
        else:
            for item, (slack, delay, cells) in SETUP.items():
                name = "u_f/d$_DFF_P_/D" if item == "read" else "u_f/q$_DFF_P_/QN"
                lines.append(row("setup", macro, item, 1, slack - (889 - period), *["-"] * 4, name, delay, cells))
    if corner == "fast":
        for name, ends, others, pins in CELLS:
            lines.append(row("cell", "-", name, ends, others, *["-"] * 4, "HB4xp67_ASAP7_75t_L", "-", pins))
    return "\n".join(lines) + "\n"


def write_set(tmp_path, **changes):
    texts = {"slow_889": readout("slow", "func", 889), "slow_800": readout("slow", "func", 800),
             "fast_func": readout("fast", "func", 889), "fast_shift": readout("fast", "shift", 889)}
    texts.update(changes)
    arguments = []
    for label, text in texts.items():
        path = tmp_path / f"{label}.tsv"
        path.write_text(text)
        arguments += ["--session", f"{label}={path}"]
    return arguments


def run(*args):
    return subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True)


def test_good_set_gives_the_tables(tmp_path):
    json_path = tmp_path / "sram.json"
    done = run(*write_set(tmp_path), "--json", str(json_path))
    assert done.returncode == 0, done.stderr
    result = json.loads(json_path.read_text())
    macro = result["macros"]["u_m0"]

    arrival = macro["arrival"]["fast"]
    assert arrival["clk"] == 30.0 and arrival["gate"] == -100.0
    assert arrival["launch_mean"] == 10.0 and arrival["launch_min"] == -10.0 and arrival["launch_max"] == 30.0
    assert arrival["clk_minus_launch"] == 20.0

    hold = macro["hold"]
    assert hold["pins"] == 5 and hold["timed"] == 4 and hold["no_path"] == ["wd_in[0]"]
    assert hold["worst"] == 25.0 and hold["worst_mode"] == "shift" and hold["worst_pin"] == "addr_in[1]"
    assert hold["worst_bare"] == -10.0 and hold["p5_bare"] == -10.0
    assert hold["cells"] == 4 and hold["shared"] == 1 and hold["delay"] == 70.0

    assert macro["setup"]["889"]["addr_in"]["slack"] == 200.0
    assert macro["setup"]["800"]["enable"]["slack"] == 91.0
    assert macro["setup"]["800"]["read"]["endpoint"] == "u_f/d$_DFF_P_/D"
    assert macro["setup"]["800"]["enable"]["hold_cells"] == 2

    # 37 ps brings addr_in[0] from -10 to 27; the enable then has 91 - 37,
    # and 111 - 37 without its hold cells, where addr_in is the worse
    assert macro["early"] == {"amount": 37.0, "setup_889": 143.0, "setup_800": 54.0, "setup_800_bare": 74.0,
                              "read_800": 168.0}

    steps = {step["early"]: step for step in result["estimate"]}
    assert steps[0]["removed"] == 0 and steps[0]["lacking"] == 3
    assert steps[10]["removed"] == 1 and steps[10]["macros"]["u_m0"]["lacking"] == ["addr_in[0]", "addr_in[1]"]
    assert steps[30]["removed"] == 2 and steps[30]["lacking"] == 1
    assert steps[40]["removed"] == 3 and steps[40]["lacking"] == 0
    assert steps[100]["removed"] == 3

    assert "no hold path at u_m0: wd_in[0] (driven by TIELOx1_ASAP7_75t_L)" in done.stdout
    assert "enable 91.0 from u_f/q$_DFF_P_/QN, through 2 hold cells of 20.0 ps" in done.stdout


def test_target_moves_the_estimate(tmp_path):
    json_path = tmp_path / "sram.json"
    done = run(*write_set(tmp_path), "--target", "17", "--json", str(json_path))
    assert done.returncode == 0, done.stderr
    steps = {step["early"]: step for step in json.loads(json_path.read_text())["estimate"]}
    assert steps[0]["removed"] == 1 and steps[30]["lacking"] == 0


def test_fails_on_a_missing_macro(tmp_path):
    done = run(*write_set(tmp_path, fast_shift=readout("fast", "shift", 889, drop_macro="u_x4")))
    assert done.returncode == 2 and "8 macros, expected 9" in done.stderr


def test_fails_on_a_bad_header(tmp_path):
    text = readout("slow", "func", 800).replace("kind\tmacro", "kind\tunit", 1)
    done = run(*write_set(tmp_path, slow_800=text))
    assert done.returncode == 2 and "not an SRAM read-out" in done.stderr


def test_fails_on_an_unparsed_number(tmp_path):
    text = readout("fast", "func", 889).replace("\t30.0\t-\t-\t-\t-\tu_f", "\tnan\t-\t-\t-\t-\tu_f", 1)
    done = run(*write_set(tmp_path, fast_func=text))
    assert done.returncode == 2 and "unparsed number 'nan'" in done.stderr


def test_fails_on_a_short_line(tmp_path):
    text = readout("slow", "func", 889) + "setup\tu_m0\tread\n"
    done = run(*write_set(tmp_path, slow_889=text))
    assert done.returncode == 2 and "3 fields, expected 12" in done.stderr


def test_fails_on_a_missing_session_or_file(tmp_path):
    arguments = write_set(tmp_path)
    done = run(*arguments[:-2])
    assert done.returncode == 2 and "missing session fast_shift" in done.stderr
    done = run(*arguments[:-1], f"fast_shift={tmp_path / 'none.tsv'}")
    assert done.returncode == 2 and "No such file" in done.stderr


def test_fails_on_a_missing_section(tmp_path):
    text = "".join(line + "\n" for line in readout("fast", "func", 889).splitlines()
                   if not line.startswith("hold\tu_x2\t"))
    done = run(*write_set(tmp_path, fast_func=text))
    assert done.returncode == 2 and "u_x2 has hold rows for 0 of its 2 addr_in pins" in done.stderr


def test_fails_on_a_session_of_the_wrong_period(tmp_path):
    done = run(*write_set(tmp_path, slow_800=readout("slow", "func", 889)))
    assert done.returncode == 2 and "session slow_800 wants 800 ps" in done.stderr


def test_fails_on_a_hold_cell_without_its_row(tmp_path):
    text = "".join(line + "\n" for line in readout("fast", "func", 889).splitlines()
                   if not line.startswith("cell\t-\tholdB\t"))
    done = run(*write_set(tmp_path, fast_func=text))
    assert done.returncode == 2 and "hold cell holdB on u_m0 addr_in[1] has no cell row" in done.stderr
