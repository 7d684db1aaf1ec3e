#!/usr/bin/env python3
# ===========================================================================
# m7_wire_on_reserved_track.py : deliberate test bug in a routed DEF
# ===========================================================================
"""Deliberate test bug: moves the first signal wire on M7 onto the reserved
track next to it, in place, for the fault run of the sign-off command."""

import re
import sys

WIRE = re.compile(r"^(\s*(?:\+ ROUTED|NEW) M7 \( )(\d+)( \d+ \) \( \* \d+ \).*)$")


def main():
    path = sys.argv[1]
    lines = open(path).read().split("\n")
    start = step = phase = None
    section = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["TRACKS"] and words[1] == "X" and words[-2:] == ["M7", ";"]:
            start, step = int(words[2]), int(words[6])
        elif words[:1] in (["BLOCKAGES"], ["NETS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section == "BLOCKAGES" and phase is None and words[1:3] == ["LAYER", "M7"]:
            x1, x2 = int(words[5]), int(words[9])
            phase = ((x1 + x2) // 2 - start) // step % 3
        elif section == "NETS" and phase is not None:
            match = WIRE.match(line)
            if match:
                x = int(match.group(2))
                track = (x - start) // step
                moved = start + (track + (phase - track) % 3) * step
                lines[number] = f"{match.group(1)}{moved}{match.group(3)}"
                open(path, "w").write("\n".join(lines))
                print(f"moved the M7 wire at line {number + 1} from x {x} to the reserved track at x {moved}")
                return 0
    print(f"{path}: no M7 signal wire or reservation found", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
