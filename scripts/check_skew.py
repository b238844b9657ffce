#!/usr/bin/env python3
"""usage: check_skew.py REPORT..."""
import re
import sys

LIMIT_PS = 60.0
# the core domain in func, each shift group in shift
JUDGED = {"func": ("core",), "shift": ("rise", "fall")}
CORNERS = ("SS", "FF")


def read_report(path):
    with open(path) as report:
        text = report.read()
    heading = re.match(r"mode (\w+), corner (\w+), (.+)", text)
    if not heading:
        sys.exit(f"FAIL {path}: no mode and corner line")
    mode, corner, wires = heading.groups()
    groups = {}
    inside = False
    for line in text.splitlines():
        fields = line.split()
        if fields[:4] == ["group", "flops", "skew_ps", "derated_ps"]:
            inside = True
        elif inside and not fields:
            break
        elif inside:
            if len(fields) != 4:
                sys.exit(f"FAIL {path}: unparsed group line '{line}'")
            groups[fields[0]] = (int(fields[1]), float(fields[2]), float(fields[3]))
    if not inside:
        sys.exit(f"FAIL {path}: no group table")
    return mode, corner, wires, groups


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    seen = {}
    for path in sys.argv[1:]:
        mode, corner, wires, groups = read_report(path)
        if wires != "extracted wires":
            sys.exit(f"FAIL {path}: skew is judged on extracted wires, this report has {wires}")
        seen[(mode, corner)] = groups

    failed = False
    worst = 0.0
    print(f"{'mode':6} {'corner':6} {'group':6} {'flops':>7} {'skew_ps':>8} {'derated_ps':>11}")
    for mode, names in JUDGED.items():
        for corner in CORNERS:
            if (mode, corner) not in seen:
                print(f"FAIL no report for {mode} at {corner}")
                failed = True
                continue
            for name in names:
                if name not in seen[(mode, corner)]:
                    print(f"FAIL no {name} group in {mode} at {corner}")
                    failed = True
                    continue
                flops, skew, derated = seen[(mode, corner)][name]
                worst = max(worst, skew)
                print(f"{mode:6} {corner:6} {name:6} {flops:7d} {skew:8.1f} {derated:11.1f}")
                if flops == 0:
                    print(f"FAIL {name} in {mode} at {corner} has no flops")
                    failed = True
                if skew > LIMIT_PS:
                    print(f"FAIL {name} in {mode} at {corner}: skew {skew:.1f} ps over {LIMIT_PS:g} ps")
                    failed = True
    if failed:
        sys.exit(1)
    print(f"check_skew: worst skew {worst:.1f} ps, limit {LIMIT_PS:g} ps")


if __name__ == "__main__":
    main()
