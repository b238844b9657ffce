#!/usr/bin/env python3
"""Usage: south_pins.py ROUTED.def OUT.txt"""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from abstract_lef import read_def  # noqa: E402

INTERFACES = ("pixel", "palette", "index", "recon", "summary")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    def_path, out_path = sys.argv[1:]
    layout = read_def(def_path, [])
    units = layout["units"]
    y_low = layout["die"][1]

    rows = []
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        shapes = [(layer, rect) for layer, rect in pin["shapes"] if rect[1] == y_low]
        if not shapes:
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"south_pins: pin {pin['name']} has {len(pin['shapes'])} shapes, expected one")
        layer, (x1, _, x2, _) = shapes[0]
        interface = pin["name"].split("_")[0]
        if interface not in INTERFACES:
            sys.exit(f"south_pins: pin {pin['name']} on the south edge belongs to no stream")
        rows.append(((x1 + x2) / 2, pin["name"], layer, pin["direction"].lower(), interface))
    if not rows:
        sys.exit(f"south_pins: {def_path} has no pin on the south edge")
    rows.sort()

    lines = [
        "# south edge of platypus_pal from the routed DEF, written by scripts/south_pins.py (make views)",
        "# one pin a line, west to east as the neighbour below the block meets them",
        "# x is the pin centre in um from the block's lower left corner",
        "# order\tpin\tx_um\tlayer\tdirection\tinterface",
    ]
    for order, (x, name, layer, direction, interface) in enumerate(rows, 1):
        lines.append(f"{order}\t{name}\t{x / units:.3f}\t{layer}\t{direction}\t{interface}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"south_pins: {len(rows)} pins from x {rows[0][0] / units:.3f} to {rows[-1][0] / units:.3f} um")


if __name__ == "__main__":
    main()
