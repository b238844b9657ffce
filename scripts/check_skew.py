#!/usr/bin/env python3
"""usage: check_skew.py [--pending PENDING] REPORT...

A group over the limit passes only while PENDING lists it as skew_MODE_GROUP_CORNER with its figure,
"skew 63.2 ps", to 0.1 ps as reported here: a skew larger than the row's figure, or other than it, fails,
and so do a row without a figure and a listed group that is met."""
import re
import sys

LIMIT_PS = 60.0
# the core domain in func, SRAM clock pins included, and each shift group in shift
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
        if fields[:5] == ["group", "flops", "srams", "skew_ps", "derated_ps"]:
            inside = True
        elif inside and not fields:
            break
        elif inside:
            if len(fields) != 5:
                sys.exit(f"FAIL {path}: unparsed group line '{line}'")
            groups[fields[0]] = (int(fields[1]), int(fields[2]), float(fields[3]), float(fields[4]))
    if not inside:
        sys.exit(f"FAIL {path}: no group table")
    return mode, corner, wires, groups


def read_pending(path):
    """{key: figure as written, or None} of the rows whose key starts with skew_."""
    rows = {}
    with open(path) as pending:
        for line in pending:
            fields = line.split()
            if fields and fields[0].startswith("skew_"):
                figure = re.search(r"\bskew (\d+\.\d) ps\b", line)
                rows[fields[0]] = figure.group(1) if figure else None
    return rows


def main():
    arguments = sys.argv[1:]
    pending = {}
    if arguments[:1] == ["--pending"]:
        if len(arguments) < 2:
            sys.exit(__doc__)
        pending = read_pending(arguments[1])
        arguments = arguments[2:]
    if not arguments:
        sys.exit(__doc__)
    seen = {}
    for path in arguments:
        mode, corner, wires, groups = read_report(path)
        if wires != "extracted wires":
            sys.exit(f"FAIL {path}: skew is judged on extracted wires, this report has {wires}")
        seen[(mode, corner)] = groups

    failed = False
    worst = {}
    print(f"{'mode':6} {'corner':6} {'group':6} {'flops':>7} {'srams':>6} {'skew_ps':>8} {'derated_ps':>11}")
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
                flops, srams, skew, derated = seen[(mode, corner)][name]
                worst[mode] = max(worst.get(mode, 0.0), skew)
                print(f"{mode:6} {corner:6} {name:6} {flops:7d} {srams:6d} {skew:8.1f} {derated:11.1f}")
                key = f"skew_{mode}_{name}_{corner}"
                if flops == 0:
                    print(f"FAIL {name} in {mode} at {corner} has no flops")
                    failed = True
                if mode == "func" and srams == 0:
                    print(f"FAIL {name} in {mode} at {corner} has no SRAM clock pins")
                    failed = True
                if skew > LIMIT_PS and key not in pending:
                    print(f"FAIL {name} in {mode} at {corner}: skew {skew:.1f} ps over {LIMIT_PS:g} ps")
                    failed = True
                elif skew > LIMIT_PS and pending[key] is None:
                    print(f"FAIL {key}: skew {skew:.1f} ps, and its row gives no figure (skew NN.N ps)")
                    failed = True
                elif skew > LIMIT_PS and skew > float(pending[key]) + 0.05:
                    print(f"FAIL {key}: skew {skew:.1f} ps, more than its row's {pending[key]} ps")
                    failed = True
                elif skew > LIMIT_PS and f"{skew:.1f}" != pending[key]:
                    print(f"FAIL {key}: its row gives skew {pending[key]} ps, and this layout {skew:.1f} ps")
                    failed = True
                elif skew > LIMIT_PS:
                    print(f"pending {key}: skew {skew:.1f} ps over {LIMIT_PS:g} ps, not met, as its row gives")
                elif key in pending:
                    print(f"FAIL {key} is pending but met: remove the row")
                    failed = True
    for key in sorted(pending):
        if not re.fullmatch(r"skew_(func_core|shift_rise|shift_fall)_(SS|FF)", key):
            print(f"FAIL {key} in the pending list names no judged group")
            failed = True
    if failed:
        sys.exit(1)
    print(f"check_skew: worst skew {worst.get('func', 0.0):.1f} ps in func (SRAM clock pins included), "
          f"{worst.get('shift', 0.0):.1f} ps in shift, limit {LIMIT_PS:g} ps"
          + (f", {len(pending)} pending" if pending else ""))


if __name__ == "__main__":
    main()
