#!/usr/bin/env python3
"""usage: net_pieces.py SPEF NET...

The experiment of runs/port_model_rows.rst, not part of the build: for each named net, its total
resistance, the number of resistors, the largest one, the net's total capacitance (ground and
coupling) and the capacitance on the far side of the largest resistor as seen from the port.
"""
import re
import sys


def report(name, net):
    largest = max(net["resistors"], key=lambda resistor: resistor[2])
    links = {}
    for first, second, value in net["resistors"]:
        if (first, second, value) != largest:
            links.setdefault(first, []).append(second)
            links.setdefault(second, []).append(first)
    near, todo = {name}, [name]
    while todo:
        for node in links.get(todo.pop(), []):
            if node not in near:
                near.add(node)
                todo.append(node)
    beyond = sum(value for node, value in net["caps"].items() if node not in near)
    total = sum(resistor[2] for resistor in net["resistors"])
    print(f"{name:16s} R {total:6.0f} ohm in {len(net['resistors']):2d}, largest {largest[2]:6.0f}; "
          f"C {net['total'] * 1000:5.1f} fF, {beyond * 1000:5.1f} beyond it")


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    wanted = set(sys.argv[2:])
    names, name, section, net, found = {}, None, None, None, set()
    with open(sys.argv[1]) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if section is None and len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
                continue
            if fields[0] == "*D_NET":
                section = "net"
                name = names.get(fields[1], fields[1])
                net = {"total": float(fields[2]), "caps": {}, "resistors": []} if name in wanted else None
                continue
            if net is None:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
            elif fields[0] == "*END":
                report(name, net)
                found.add(name)
                net = None
            else:
                node = re.sub(r"^(\*\d+)", lambda match: names.get(match.group(1), match.group(1)), fields[1])
                if section == "*CAP":
                    net["caps"][node] = net["caps"].get(node, 0.0) + float(fields[-1])
                elif section == "*RES":
                    other = re.sub(r"^(\*\d+)", lambda match: names.get(match.group(1), match.group(1)), fields[2])
                    net["resistors"].append((node, other, float(fields[3])))
    if wanted - found:
        sys.exit(f"net_pieces: not in {sys.argv[1]}: {' '.join(sorted(wanted - found))}")


if __name__ == "__main__":
    main()
