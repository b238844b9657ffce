#!/usr/bin/env python3
"""Usage: macro_power.py INSTANCES.tsv POWER.toml

Prints each SRAM's power in a sign-off power run, Liberty's share plus the
configuration's macro_mw, against the specification's figure for the workload.
"""
import csv
import sys
import tomllib

SPECIFIED_MW = {"func": {"fakeram_256x128": 3.0, "fakeram7_256x32": 1.5},
                "shift": {"fakeram_256x128": 0.1, "fakeram7_256x32": 0.1}}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    power = tomllib.load(open(sys.argv[2], "rb"))["power"]
    mode = power["mode"]
    added = power.get("macro_mw", {})
    rows = []
    with open(sys.argv[1]) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["cell"] in SPECIFIED_MW[mode]:
                liberty = float(row["total_w"]) * 1000
                rows.append((row["instance"].removesuffix(".u_macro"), row["cell"], liberty,
                             added.get(row["cell"], 0.0)))
    if len(rows) != 20:
        sys.exit(f"FAIL {sys.argv[1]}: {len(rows)} SRAM instances, not 20")
    print(f"{'instance':22} {'macro':16} {'liberty_mw':>10} {'added_mw':>9} {'counted_mw':>10} {'specified_mw':>12}")
    short = 0
    for instance, cell, liberty, extra in sorted(rows):
        counted = liberty + extra
        specified = SPECIFIED_MW[mode][cell]
        short += counted < specified - 0.0005
        print(f"{instance:22} {cell:16} {liberty:10.3f} {extra:9.3f} {counted:10.3f} {specified:12.1f}")
    if short:
        sys.exit(f"FAIL {short} macros are counted below the specification's figure")
    print(f"macro_power: all 20 macros counted at or above the specification's figure ({mode})")


if __name__ == "__main__":
    main()
