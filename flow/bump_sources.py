#!/usr/bin/env python3
"""Bump feed points on the M9 straps, as [power] sources for sign-off."""
import re
import sys


def read_config(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_straps(def_path):
    units, die, straps, net = 1000, None, {"VDD": [], "VSS": []}, None
    in_special = False
    for line in open(def_path):
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = [value / units for value in numbers]
        elif words[0] == "SPECIALNETS":
            in_special = True
        elif words[:2] == ["END", "SPECIALNETS"]:
            in_special = False
        elif in_special and words[0] == "-":
            net = words[1]
        elif in_special and net in straps:
            match = re.search(r"(?:ROUTED|NEW)\s+M9\s+(\d+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
            if match:
                width, x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                if x1 == x2:
                    straps[net].append((int(x1) / units, min(int(y1), int(y2)) / units,
                                        max(int(y1), int(y2)) / units, int(width) / units))
    return die, straps


def main():
    def_path = sys.argv[1]
    config = read_config(sys.argv[2] if len(sys.argv) > 2 else "flow/config.mk")
    pitch = float(config.get("BUMP_PITCH", 50))
    pad = float(config.get("BUMP_PAD", 16))
    die, straps = read_straps(def_path)
    if not die:
        sys.exit("bump_sources: no DIEAREA in " + def_path)
    x_low, y_low, x_high, y_high = die[0], die[1], die[-2], die[-1]
    sources = {"VDD": [], "VSS": []}
    # VSS bumps sit half a pitch off the VDD bumps in x and y
    for net, offset in (("VDD", pitch / 2), ("VSS", pitch)):
        y = y_low + offset
        while y < y_high:
            x = x_low + offset
            while x < x_high:
                for centre, bottom, top, width in straps[net]:
                    if abs(centre - x) <= (pad - width) / 2 and bottom <= y <= top:
                        sources[net].append((centre, y))
                x += pitch
            y += pitch
        if not sources[net]:
            sys.exit(f"bump_sources: no M9 strap of {net} lies under a bump")
    print("[power]")
    for net, points in sources.items():
        listed = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"sources.{net} = [{listed}]")


if __name__ == "__main__":
    main()
