#!/usr/bin/env python3
# ==============================================================================
# equiv_job.py                Job file of the equivalence checker
# ==============================================================================
"""Unpacks the slow libraries, writes job.yaml for eqcheck and takes the
scan outputs off the netlist, which the RTL ties to 0."""

import argparse
import gzip
import pathlib
import re
import shutil

GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = ("LVT", "SLVT")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--remove-port", default="scan_out")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    source = pathlib.Path(args.libs)
    (out / "lib").mkdir(exist_ok=True)
    names = []
    for flavour in FLAVOURS:
        for group in GROUPS:
            matches = sorted(source.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if not matches:
                raise SystemExit(f"no {group} {flavour} slow library in {source}")
            names.append(unpack(matches[0], out / "lib"))
    for macro in args.macros:
        names.append(unpack(source / f"{macro}.lib", out / "lib"))

    netlist = out / "in" / "net.v"
    netlist.write_text(remove_output(netlist.read_text(), args.remove_port))

    (out / "libs.txt").write_text("".join(f"lib/{name}\n" for name in names))
    libraries = ", ".join(f"'lib/{name}'" for name in names)
    (out / "job.yaml").write_text(
        "input_paths:\n"
        "  - ['in/ref.v', 'in/ref.v.boxes']\n"
        "  - ['in/net.v', 'in/ref.v.boxes']\n"
        "verilog_design1_top: 'ame_top'\n"
        "verilog_design2_top: 'ame_top'\n"
        f"liberty_files: [{libraries}]\n"
        "mode: replace\n"
        "golden_x: dont_care\n"
        "coarse_cells: true\n"
        "clock: ['clk', 'pclk']\n"
        "control_rule: off\n"
        "hints: ['stages']\n"
        "constants: {scan_en: 0, test_mode: 0}\n"
        "budget_wall_s: 1500\n"
    )


def remove_output(text, port):
    """Turn an output port into an inner wire of the same width."""
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        raise SystemExit("netlist: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        return text
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"\boutput(\s*\[[^\]]+\])?\s+{port}\s*;", rf"wire\1 {port};", text, count=1)
    if count != 1:
        raise SystemExit(f"netlist: no output declaration of {port}")
    return text


def unpack(path, folder):
    name = path.name[:-3] if path.suffix == ".gz" else path.name
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rb") as source, open(folder / name, "wb") as target:
        shutil.copyfileobj(source, target)
    return name


if __name__ == "__main__":
    main()
