#!/usr/bin/env python3
"""usage: splice_port_nets.py BASE.spef DONOR.spef OUT.spef

The experiment of runs/port_model_rows.rst, not part of the build: BASE with the section of every
port net (a net with a *P entry) taken from DONOR, each DONOR index written as BASE's index of the
same name where BASE has one, and as the name itself where it has none (coupling to nodes that
only DONOR cuts). Both files must come from the same netlist.
"""
import re
import sys


def read(path):
    names, nets, head, order, section, net = {}, {}, [], [], None, None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] in ("*NAME_MAP", "*PORTS"):
                section = fields[0]
            if fields and fields[0] == "*D_NET":
                section, net = "net", [line]
                continue
            if section == "net":
                if net is None:
                    continue
                net.append(line)
                if fields and fields[0] == "*END":
                    nets[net[0].split()[1]] = net
                    order.append(net[0].split()[1])
                    net = None
                continue
            if section == "*NAME_MAP" and len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
            head.append(line)
    return names, nets, head, order


def is_port(lines):
    return any(line.startswith("*P ") for line in lines)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    base, donor, out = sys.argv[1:]
    base_names, base_nets, head, order = read(base)
    donor_names, donor_nets, _, _ = read(donor)
    index = {name: key for key, name in base_names.items()}

    def rename(match):
        name = donor_names[match.group(1)]
        return index.get(name, name) + (match.group(2) or "")

    donor_ports = {donor_names.get(key, key): lines for key, lines in donor_nets.items() if is_port(lines)}
    spliced = 0
    with open(out, "w") as output:
        output.writelines(head)
        for key in order:
            lines = base_nets[key]
            name = base_names.get(key, key)
            if is_port(lines) and name in donor_ports:
                lines = [line if line.startswith(("*CONN", "*CAP", "*RES", "*END"))
                         else re.sub(r"(\*\d+)(:\S+)?", rename, line) for line in donor_ports[name]]
                lines[0] = f"*D_NET {key} {lines[0].split()[2]}\n"
                spliced += 1
            output.writelines(lines)
            output.write("\n")
    print(f"splice_port_nets: {spliced} port nets of {donor} in {out}")


if __name__ == "__main__":
    main()
