#!/usr/bin/env python3
"""Usage: netlist_copy.py NETLIST.v OUT.v [--remove-port NAME]...

Copies a netlist without its fill, decap and tap cells, and with each named
output of the top turned into an internal wire.
"""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^\s*(DECAP|FILLER|TAPCELL)\w*\s+\S+\s*\(\s*\)\s*;[ \t]*\n", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--remove-port", action="append", default=[])
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    text, dropped = PHYSICAL.subn("", text)

    # port list of the first module
    header = re.search(r"^\s*module\s+\w+\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not header:
        sys.exit(f"FAIL {arguments.netlist}: no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    for name in arguments.remove_port:
        if name not in ports:
            sys.exit(f"FAIL {arguments.netlist}: no port {name} in the module header")
        ports.remove(name)
        declaration = re.compile(rf"^(\s*)output(\s*\[[^\]]+\])?\s+{re.escape(name)}\s*;", re.M)
        if not declaration.search(text, header.end()):
            sys.exit(f"FAIL {arguments.netlist}: no output declaration of {name}")
        text = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {name};", text, count=1)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"netlist_copy: {arguments.out}, {dropped} fill, decap and tap cells dropped, "
          f"ports {', '.join(arguments.remove_port) or 'none'} made internal")


if __name__ == "__main__":
    main()
