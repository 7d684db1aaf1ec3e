#!/usr/bin/env python3
# ==============================================================================
# views_equiv_job.py          Job files of eqcheck for the renamed netlists
# ==============================================================================
"""Writes the eqcheck jobs that prove the netlist views, renamed to the cell
name of their layout, equal to the build's final netlist.

Usage: views_equiv_job.py --out DIR --golden FINAL.v --golden-top NAME
                          --netlist VIEW.v --physical VIEW_physical.v --top CELL
                          --lib LIB ...

DIR gets in/ with copies of the three netlists, lib/ with the libraries
unpacked, and two jobs:

  netlist.yaml   the view without physical cells against the final netlist
  physical.yaml  the view with taps, fill and decap cells and supply pins
                 against the final netlist

Both compare register by register (registers: paired), with every port and
no constants. The physical job leaves out the masters whose every instance
connects supply pins alone (VDD, VSS) and which the final netlist does not
use, as flow/views/netlist.tcl leaves them out of the other view, and takes
those pins as supplies.
"""

import argparse
import gzip
import pathlib
import re
import shutil

SUPPLY_PINS = {"VDD": 1, "VSS": 0}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


def unpack(path, folder):
    name = path.name[:-3] if path.suffix == ".gz" else path.name
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rb") as source, open(folder / name, "wb") as target:
        shutil.copyfileobj(source, target)
    return name


def instances(text):
    """(master, pins) of each instance of a flat gate netlist."""
    # Escaped names may hold dots and brackets; they end at white space.
    text = re.sub(r"\\\S+\s", " ESCAPED ", text)
    text = re.sub(r"//[^\n]*", " ", text)
    found = []
    for statement in text.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] in KEYWORDS or "(" not in statement:
            continue
        found.append((words[0], re.findall(r"\.\s*(\w+)\s*\(", statement)))
    return found


def physical_masters(physical, golden):
    """Masters of the physical view whose instances connect supply pins alone."""
    supply_only = {}
    for master, pins in instances(physical):
        alone = bool(pins) and all(pin in SUPPLY_PINS for pin in pins)
        supply_only[master] = supply_only.get(master, True) and alone
    used = {master for master, _ in instances(golden)}
    return sorted(master for master, alone in supply_only.items() if alone and master not in used)


def job(golden, candidate, golden_top, top, libraries, extra=""):
    libs = ", ".join(f"'lib/{name}'" for name in libraries)
    return (f"input_paths: ['in/{golden}', 'in/{candidate}']\n"
            f"verilog_design1_top: '{golden_top}'\n"
            f"verilog_design2_top: '{top}'\n"
            f"liberty_files: [{libs}]\n"
            "registers: paired\n"
            f"{extra}"
            "budget_wall_s: 1500\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--golden-top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--physical", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    (out / "in").mkdir(parents=True, exist_ok=True)
    (out / "lib").mkdir(exist_ok=True)
    libraries = [unpack(pathlib.Path(path), out / "lib") for path in args.lib]
    for source, name in ((args.golden, "golden.v"), (args.netlist, "netlist.v"), (args.physical, "physical.v")):
        shutil.copyfile(source, out / "in" / name)

    golden = (out / "in" / "golden.v").read_text()
    physical = (out / "in" / "physical.v").read_text()
    ignored = physical_masters(physical, golden)
    if not ignored:
        raise SystemExit("views_equiv_job: the physical view has no master with supply pins alone")
    threads = f"threads: {args.threads}\n"
    (out / "netlist.yaml").write_text(job("golden.v", "netlist.v", args.golden_top, args.top, libraries, threads))
    supplies = ", ".join(f"{pin}: {value}" for pin, value in SUPPLY_PINS.items())
    (out / "physical.yaml").write_text(job(
        "golden.v", "physical.v", args.golden_top, args.top, libraries,
        threads + f"ignored_cells: [{', '.join(ignored)}]\n" + f"supply_pins: {{{supplies}}}\n"))
    print(f"views_equiv_job: {len(libraries)} libraries, {len(ignored)} physical masters left out of the "
          f"physical view: {' '.join(ignored)}")


if __name__ == "__main__":
    main()
