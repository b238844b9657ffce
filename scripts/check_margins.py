#!/usr/bin/env python3
"""usage: check_margins.py SETUP_MARGIN_PS HOLD_MARGIN_PS REPORT..."""
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
WIRES = "extracted wires, kit via resistance"


def read_report(path):
    with open(path) as report:
        text = report.read()
    # the margins are promised in sign-off's parasitics, which give each cut the kit's resistance
    heading = re.match(r"mode (\w+), corner (\w+), (.*)\n", text)
    if not heading:
        sys.exit(f"FAIL {path}: no mode and corner line")
    if heading.group(3) != WIRES:
        sys.exit(f"FAIL {path}: wires are \"{heading.group(3)}\", not extracted with the kit's via resistance")
    figures = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] in ("setup", "hold") and fields[1] in ("all", "internal", "ports"):
            if fields[3] == "none":
                figures[(fields[0], fields[1])] = None
            else:
                figures[(fields[0], fields[1])] = float(fields[3])
    for check in ("setup", "hold"):
        for kind in ("all", "internal", "ports"):
            if (check, kind) not in figures:
                sys.exit(f"FAIL {path}: no {check} {kind} line")
        if figures[(check, "all")] is None:
            sys.exit(f"FAIL {path}: no worst {check} slack")
    return heading.groups()[:2], figures


def worst(figures, check, kind):
    # a kind with no path under the report's 30 ps bound stands at the overall worst or above
    value = figures[(check, kind)]
    return figures[(check, "all")] if value is None else value


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    margins = {"setup": float(sys.argv[1]), "hold": float(sys.argv[2])}
    seen = {}
    for path in sys.argv[3:]:
        key, figures = read_report(path)
        seen[key] = figures

    failed = False
    print(f"{'mode':6} {'corner':6} {'check':6} {'internal_ps':>12} {'ports_ps':>9} {'margin_ps':>10}")
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in seen:
                print(f"FAIL no report for {mode} at {corner}")
                failed = True
                continue
            figures = seen[(mode, corner)]
            # setup is judged at SS, hold at both corners
            for check in ("setup", "hold") if corner == "SS" else ("hold",):
                internal = worst(figures, check, "internal")
                ports = worst(figures, check, "ports")
                print(f"{mode:6} {corner:6} {check:6} {internal:12.1f} {ports:9.1f} {margins[check]:10.1f}")
                if internal < margins[check]:
                    print(f"FAIL {check} in {mode} at {corner}: internal paths at {internal:.1f} ps, "
                          f"margin {margins[check]:g} ps")
                    failed = True
                if ports < 0:
                    print(f"FAIL {check} in {mode} at {corner}: a port path misses by {-ports:.1f} ps")
                    failed = True
    if failed:
        sys.exit(1)
    print(f"check_margins: internal paths keep {margins['setup']:g} ps of setup at SS and "
          f"{margins['hold']:g} ps of hold at SS and FF")


if __name__ == "__main__":
    main()
