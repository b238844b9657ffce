#!/usr/bin/env python3
"""usage: check_route.py SUMMARY DRC_REPORT PENDING"""
import re
import sys

SCENES = ["func_SS", "func_FF", "shift_SS", "shift_FF"]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_summary(path):
    slack = {}
    unrouted = None
    with open(path) as summary:
        lines = [line.split() for line in summary if line.strip()]
    if not lines or lines[0][:5] != ["scene", "setup_ps", "tns_ps", "hold_ps", "hold_tns_ps"]:
        sys.exit(f"FAIL {path}: no scene table")
    for fields in lines[1:]:
        if fields[0] == "Design":
            continue
        if fields[:2] == ["Unrouted", "nets"] and len(fields) == 3:
            unrouted = int(fields[2])
            continue
        if len(fields) != 5 or fields[0] not in SCENES:
            sys.exit(f"FAIL {path}: unread line {' '.join(fields)}")
        slack[fields[0]] = [float(value) for value in fields[1:]]
    for scene in SCENES:
        if scene not in slack:
            sys.exit(f"FAIL {path}: scene {scene} missing")
    if unrouted is None:
        sys.exit(f"FAIL {path}: no count of unrouted nets")
    return slack, unrouted


def read_markers(path):
    with open(path) as report:
        text = report.read()
    return len(re.findall(r"^\s*violation type:", text, re.MULTILINE))


def read_pending(path):
    """{key: the row's text} of the project's own rows (first words without a colon)."""
    rows = {}
    with open(path) as pending:
        for line in pending:
            fields = line.split()
            if fields and not fields[0].startswith("#") and ":" not in fields[0]:
                rows[fields[0]] = line
    return rows


def row_figure(key, line):
    """The figure that a route_ row gives: "setup -1.2 ps" or "hold -1.2 ps" for a slack, "12 markers"
    for route_drc; None where it gives none."""
    if key == "route_drc":
        match = re.search(r"\b(\d+) markers\b", line)
    else:
        match = re.search(rf"\b{key.split('_')[1]} (-\d+\.\d) ps\b", line)
    return match.group(1) if match else None


# a miss passes only while pending lists its key with its figure, and a listed key that is met fails
def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    slack, unrouted = read_summary(sys.argv[1])
    markers = read_markers(sys.argv[2])
    pending = read_pending(sys.argv[3])

    missed = {}
    for scene, (setup, _, hold, _) in slack.items():
        print(f"{scene}: setup {setup:+.1f} ps, hold {hold:+.1f} ps")
        if setup < 0:
            missed[f"route_setup_{scene}"] = (f"{setup:.1f}", -setup)
        if hold < 0:
            missed[f"route_hold_{scene}"] = (f"{hold:.1f}", -hold)
    print(f"router markers: {markers}")
    print(f"unrouted nets: {unrouted}")
    if unrouted:
        fail(f"{unrouted} signal nets have no wire")
    if markers:
        missed["route_drc"] = (str(markers), markers)

    for key in sorted(set(missed) - set(pending)):
        fail(f"{key} is missed and not pending")
    for key in sorted(key for key in pending if key.startswith("route_") and key not in missed):
        fail(f"{key} is pending but met: remove the row")
    for key in sorted(set(missed) & set(pending)):
        written, size = missed[key]
        figure = row_figure(key, pending[key])
        unit = "markers" if key == "route_drc" else "ps"
        if figure is None:
            fail(f"{key} is missed by {written} {unit}, and its row gives no figure")
        elif size > abs(float(figure)) + (0 if key == "route_drc" else 0.05):
            fail(f"{key} is missed by {written} {unit}, more than its row's {figure} {unit}")
        elif figure != written:
            fail(f"{key}: its row gives {figure} {unit}, and this layout {written}")
        else:
            print(f"pending {key}: {written} {unit}, as its row gives")

    if failures:
        sys.exit(1)
    print("check_route: routed slack and markers are as listed, and every net is routed")


if __name__ == "__main__":
    main()
