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
    keys = set()
    with open(path) as pending:
        for line in pending:
            fields = line.split()
            if fields and not fields[0].startswith("#") and ":" not in fields[0]:
                keys.add(fields[0])
    return keys


# a miss passes only while pending lists its key, and a listed key that is met fails
def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    slack, unrouted = read_summary(sys.argv[1])
    markers = read_markers(sys.argv[2])
    pending = read_pending(sys.argv[3])

    missed = set()
    for scene, (setup, _, hold, _) in slack.items():
        print(f"{scene}: setup {setup:+.1f} ps, hold {hold:+.1f} ps")
        if setup < 0:
            missed.add(f"route_setup_{scene}")
        if hold < 0:
            missed.add(f"route_hold_{scene}")
    print(f"router markers: {markers}")
    print(f"unrouted nets: {unrouted}")
    if unrouted:
        fail(f"{unrouted} signal nets have no wire")
    if markers:
        missed.add("route_drc")

    for key in sorted(missed - pending):
        fail(f"{key} is missed and not pending")
    for key in sorted(key for key in pending if key.startswith("route_") and key not in missed):
        fail(f"{key} is pending but met: remove the row")
    for key in sorted(missed & pending):
        print(f"pending {key}")

    if failures:
        sys.exit(1)
    print("check_route: routed slack and markers are as listed, and every net is routed")


if __name__ == "__main__":
    main()
