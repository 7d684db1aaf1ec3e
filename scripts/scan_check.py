#!/usr/bin/env python3
# ==============================================================================
# scan_check.py               Scan shift testbench for the stitched netlist
# ==============================================================================
"""Write a testbench that shifts a known pattern through every scan chain."""
import argparse
import os
import re
import sys

CLOCKS = ("clk", "pclk")
HELD_HIGH = ("scan_en", "test_mode", "rst_n", "presetn")
KIT_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
VT_SUFFIXES = ("L", "SL")
CLOCK_TO_Q_NS = 0.02
MARGIN_CYCLES = 64


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
def read_chains(path):
    """Chain index -> (length, parity, clock) from scan_chains.txt."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains[int(words[1])] = {"clock": words[3], "length": 0, "parity": 0}
                continue
            chain, position, _name, inversion = words
            entry = chains[int(chain)]
            if int(position) != entry["length"]:
                sys.exit(f"{path}: chain {chain} skips position {entry['length']}")
            entry["length"] += 1
            entry["parity"] ^= int(inversion) & 1
    if sorted(chains) != list(range(len(chains))):
        sys.exit(f"{path}: chains are not numbered from 0")
    for index, entry in chains.items():
        if entry["length"] == 0:
            sys.exit(f"{path}: chain {index} is empty")
    return [chains[index] for index in range(len(chains))]


# ------------------------------------------------------------------------------
# Ports of the netlist's top
# ------------------------------------------------------------------------------
def read_ports(path, top):
    """(direction, width, name) of each port of module top."""
    text = open(path).read()
    start = re.search(r"^\s*module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"{path}: no module {top}")
    body = text[start.end():]
    body = body[:re.search(r"^\s*endmodule", body, re.M).start()]
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([\w\\\[\]$.]+)\s*;", body, re.M):
        direction, _, high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        ports.append((direction, width, name))
    return ports


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
SEQUENTIAL = """\
`timescale 1ns/1ps
// Sequential cells of the netlist. Their outputs change {delay} ns after the
// clock edge, which keeps zero-delay clock buffers from racing the data.

{scan_flops}
{reset_flops}
"""

SCAN_FLOP = """\
module SDFHx{drive}_ASAP7_75t_{vt} (output reg QN, input D, input SE, input SI, input CLK);
    always @(posedge CLK) QN <= #{delay} ~(SE ? SI : D);
endmodule
"""

RESET_FLOP = """\
module DFFASRHQNx1_ASAP7_75t_{vt} (output reg QN, input D, input RESETN, input SETN, input CLK);
    always @(posedge CLK or negedge RESETN or negedge SETN)
        if (!RESETN && !SETN) QN <= #{delay} 1'b0;
        else if (!RESETN) QN <= #{delay} 1'b1;
        else if (!SETN) QN <= #{delay} 1'b0;
        else QN <= #{delay} ~D;
endmodule
"""


def write_models(cells_dir, out_dir):
    """Kit models under this design's cell names, and own sequential cells."""
    files = []
    for name in KIT_FILES:
        text = open(os.path.join(cells_dir, name)).read()
        for vt in VT_SUFFIXES:
            path = os.path.join(out_dir, name.replace("_RVT_TT_", f"_{vt}_"))
            with open(path, "w") as handle:
                handle.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}"))
            files.append(path)
    scan_flops = "\n".join(SCAN_FLOP.format(drive=drive, vt=vt, delay=CLOCK_TO_Q_NS)
                           for vt in VT_SUFFIXES for drive in (1, 2, 3, 4))
    reset_flops = "\n".join(RESET_FLOP.format(vt=vt, delay=CLOCK_TO_Q_NS) for vt in VT_SUFFIXES)
    path = os.path.join(out_dir, "sequential_cells.v")
    with open(path, "w") as handle:
        handle.write(SEQUENTIAL.format(delay=CLOCK_TO_Q_NS, scan_flops=scan_flops, reset_flops=reset_flops))
    files.append(path)
    return files


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------
TESTBENCH = """\
`timescale 1ns/1ps
module scan_tb;
    localparam int CHAINS = {chains};
    localparam int CYCLES = {cycles};
    localparam int LENGTH [CHAINS] = '{{{lengths}}};
    localparam bit PARITY [CHAINS] = '{{{parities}}};

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;
    bit stream [CHAINS][CYCLES];
    logic seen [CHAINS][CYCLES];

    {top} dut (
{connections}
    );

    // Each chain's stream comes from its own xorshift generator.
    initial begin
        int unsigned state;
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);
            for (int cycle = 0; cycle < CYCLES; cycle++) begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                stream[chain][cycle] = state[0];
            end
        end

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][cycle];
            #5;
            clk = 1'b1;
            pclk = 1'b1;
            #4;
            for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle] = scan_out[chain];
            #1;
            clk = 1'b0;
            pclk = 1'b0;
        end

        begin
            int failed;
            failed = 0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                int wrong;
                int first;
                wrong = 0;
                first = -1;
                for (int cycle = LENGTH[chain] - 1; cycle < CYCLES; cycle++) begin
                    if (seen[chain][cycle] !== (stream[chain][cycle - LENGTH[chain] + 1] ^ PARITY[chain])) begin
                        if (first < 0) first = cycle;
                        wrong++;
                    end
                end
                if (wrong == 0)
                    $display("SCAN chain %0d length %0d parity %0d: shifted %0d bits", chain, LENGTH[chain],
                             PARITY[chain], CYCLES - LENGTH[chain] + 1);
                else begin
                    $display("SCAN chain %0d length %0d parity %0d: %0d of %0d bits wrong, first at cycle %0d",
                             chain, LENGTH[chain], PARITY[chain], wrong, CYCLES - LENGTH[chain] + 1, first);
                    failed++;
                end
            end
            if (failed) $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
            else $display("SCAN PASS: %0d chains", CHAINS);
        end
        $finish;
    end
endmodule
"""


def write_testbench(path, top, ports, chains):
    cycles = max(chain["length"] for chain in chains) + MARGIN_CYCLES
    names = {name for _, _, name in ports}
    for needed in CLOCKS + ("scan_en", "scan_in", "scan_out"):
        if needed not in names:
            sys.exit(f"{top} has no port {needed}")
    width = {name: width for _, width, name in ports}
    if width["scan_in"] != len(chains) or width["scan_out"] != len(chains):
        sys.exit(f"{top} has {width['scan_in']} scan inputs, the chains file {len(chains)} chains")

    connections = []
    for direction, bits, name in ports:
        if name in CLOCKS or name in ("scan_in", "scan_out"):
            value = name
        elif name in HELD_HIGH:
            value = "1'b1"
        elif direction == "input":
            value = f"{bits}'d0"
        else:
            value = ""
        connections.append(f"        .{name}({value})")
    with open(path, "w") as handle:
        handle.write(TESTBENCH.format(
            chains=len(chains), cycles=cycles, top=top,
            lengths=", ".join(str(chain["length"]) for chain in chains),
            parities=", ".join(str(chain["parity"]) for chain in chains),
            connections=",\n".join(connections)))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the same layout")
    parser.add_argument("--top", default="ame_top")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros and the clock gate")
    parser.add_argument("--out", required=True, help="folder for the testbench and the file list")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    chains = read_chains(args.chains)
    ports = read_ports(args.netlist, args.top)
    testbench = os.path.join(args.out, "scan_tb.sv")
    write_testbench(testbench, args.top, ports, chains)
    files = write_models(args.cells, args.out)
    files += [os.path.abspath(model) for model in args.models]
    files += [os.path.abspath(args.netlist), testbench]
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    print(f"scan_check: {len(chains)} chains, longest {max(chain['length'] for chain in chains)}, "
          f"testbench in {args.out}")


if __name__ == "__main__":
    main()
