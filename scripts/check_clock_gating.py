#!/usr/bin/env python3
# ===========================================================================
# check_clock_gating.py : share of flops behind clock gates
# ===========================================================================
"""Traces each flop's clock pin back through buffers to a gate or a port."""

import argparse
import re
import sys

from netlist import read

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|CKINV|INV|HB)")
OUTPUTS = {"Y", "Q", "QN", "GCLK"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--min-gated-pct", type=float, default=90.0)
    args = parser.parse_args()

    _, instances = read(args.netlist)
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (name, cell, pins)

    def gated(net):
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return False
            _, cell, pins = source
            if GATE.match(cell):
                return True
            if not BUFFER.match(cell) or "A" not in pins:
                return False
            net = pins["A"]
        return False

    flops = [(name, pins) for name, (cell, pins) in instances.items() if FLOP.match(cell)]
    if not flops:
        print("clock_gating: no flops found", file=sys.stderr)
        return 1
    behind = sum(1 for _, pins in flops if "CLK" in pins and gated(pins["CLK"]))
    share = 100.0 * behind / len(flops)
    print(f"clock_gating: flops {len(flops)} gated {behind}")
    print(f"FIGURE gated_flops_pct {share:.2f}")
    if share < args.min_gated_pct:
        print(f"clock_gating: FAIL, {share:.2f}% below {args.min_gated_pct}%")
        return 1
    print("clock_gating: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
