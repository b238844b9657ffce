#!/usr/bin/env python3
"""Usage: damage_lef.py ABSTRACT.lef PIN TRACKS OUT.lef

Writes a copy of the abstract with every shape of PIN moved east by TRACKS tracks of M5
(0.048 um each), for the pin check's bad case."""
import re
import sys

TRACK = 0.048


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    lef_path, pin, tracks, out_path = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    shift = tracks * TRACK
    lines = open(lef_path).read().split("\n")
    inside, moved = False, 0
    for index, line in enumerate(lines):
        words = line.split()
        if words == ["PIN", pin]:
            inside = True
        elif words == ["END", pin]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            indent = re.match(r"\s*", line).group(0)
            lines[index] = f"{indent}RECT {x1 + shift:.3f} {y1:.3f} {x2 + shift:.3f} {y2:.3f} ;"
            moved += 1
    if not moved:
        sys.exit(f"FAIL {lef_path}: no shape of pin {pin}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"damage_lef: {moved} shapes of {pin} moved east by {tracks} tracks ({shift:.3f} um) in {out_path}")


if __name__ == "__main__":
    main()
