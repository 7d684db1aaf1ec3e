#!/usr/bin/env python3
# ===========================================================================
# power_cells.py : LVT and SLVT aliases of the kit's cell models
# ===========================================================================

import argparse
import pathlib
import re
import sys

MODULE = re.compile(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule\b", re.S)
DIRECTION = re.compile(r"\b(input|output|inout)\s+([^;]+);")
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s", re.M)


def kit_ports(files):
    ports = {}
    for path in files:
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for name, header, body in MODULE.findall(text):
            directions = {}
            for direction, names in DIRECTION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            order = [port.strip() for port in header.split(",") if port.strip()]
            ports[name] = [(port, directions.get(port, "input")) for port in order]
    return ports


def defined_modules(files):
    names = set()
    for path in files:
        names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    return names


def wrapper(name, model, ports):
    port_list = ", ".join(port for port, _ in ports)
    lines = [f"module {name} ({port_list});"]
    for port, direction in ports:
        lines.append(f"  {direction} {port};")
    connections = ", ".join(f".{port}({port})" for port, _ in ports)
    lines.append(f"  {model} model ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--kit", required=True, type=pathlib.Path, nargs="+",
                        help="RVT cell models of the kit")
    parser.add_argument("--have", type=pathlib.Path, nargs="*", default=[],
                        help="model files whose modules need no alias")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    for path in [args.netlist, *args.kit, *args.have]:
        if not path.is_file():
            sys.exit(f"power_cells: {path} not found")

    used = sorted(set(CELL.findall(args.netlist.read_text())))
    if not used:
        sys.exit(f"power_cells: {args.netlist} instantiates no ASAP7 cell")
    ports = kit_ports(args.kit)
    have = defined_modules(args.have)

    # Threshold flavours share one logic model, so every _L and _SL cell maps
    # onto the RVT module of the same name.
    wrappers = []
    missing = []
    for name in used:
        if name in have:
            continue
        model = re.sub(r"_(L|SL)$", "_R", name)
        if model not in ports:
            missing.append(name)
            continue
        wrappers.append(wrapper(name, model, ports[model]))
    if missing:
        sys.exit("power_cells: no kit model for " + ", ".join(missing))

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("`timescale 1ns/10ps\n\n" + "\n".join(wrappers))
    print(f"power_cells: {len(wrappers)} aliases of {len(used)} cell types in {args.out}")


if __name__ == "__main__":
    main()
