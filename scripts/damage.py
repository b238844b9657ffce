#!/usr/bin/env python3
"""Usage: damage.py gate NETLIST.v OUT.v
       damage.py cut NETLIST.v CHAINS.txt OUT.v
       damage.py swap CHAINS.txt OUT.txt
       damage.py port NETLIST.v PORT OUT.v

Writes a damaged copy for the checks' bad cases:
  gate  the first AND2x2 becomes an OR2x2
  cut   the scan input of the middle flop of chain 5 is tied low
  swap  the flops at positions 100 and 102 of chain 3 trade places in the description
  port  the buffer that drives output PORT becomes an inverter
"""
import re
import sys

CUT_CHAIN = 5
SWAP_CHAIN = 3
SWAP_POSITIONS = ("100", "102")


def gate(netlist, out):
    text = open(netlist).read()
    match = re.search(r"^(\s*)AND2x2_ASAP7_75t_(R|L|SL)(\s+\S+)", text, re.M)
    if not match:
        sys.exit(f"FAIL {netlist}: no AND2x2 cell")
    replaced = f"{match.group(1)}OR2x2_ASAP7_75t_{match.group(2)}{match.group(3)}"
    open(out, "w").write(text[:match.start()] + replaced + text[match.end():])
    print(f"damage: {match.group(3).strip()} is now an OR2x2 in {out}")


def chain_flops(chains, chain):
    flops = []
    for line in open(chains):
        words = line.rstrip("\n").split("\t")
        if len(words) == 7 and not line.startswith("#") and words[0] == str(chain):
            flops.append(words[2].replace("\\", ""))
    return flops


def cut(netlist, chains, out):
    flops = chain_flops(chains, CUT_CHAIN)
    if not flops:
        sys.exit(f"FAIL {chains}: no chain {CUT_CHAIN}")
    name = flops[len(flops) // 2]
    text = open(netlist).read()
    start = text.find(f"\\{name} ")
    if start < 0:
        sys.exit(f"FAIL {netlist}: no instance {name}")
    end = text.index(";", start)
    cell, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"FAIL {netlist}: {name} has no SI pin")
    open(out, "w").write(text[:start] + cell + text[end:])
    print(f"damage: SI of {name} (chain {CUT_CHAIN}) tied low in {out}")


def swap(chains, out):
    lines = open(chains).read().split("\n")
    rows = {}
    for index, line in enumerate(lines):
        words = line.split("\t")
        if len(words) == 7 and not line.startswith("#") and words[0] == str(SWAP_CHAIN) \
                and words[1] in SWAP_POSITIONS:
            rows[words[1]] = index
    if len(rows) != 2:
        sys.exit(f"FAIL {chains}: chain {SWAP_CHAIN} lacks positions {', '.join(SWAP_POSITIONS)}")
    first, second = (lines[rows[position]].split("\t") for position in SWAP_POSITIONS)
    first[2], second[2] = second[2], first[2]
    lines[rows[SWAP_POSITIONS[0]]] = "\t".join(first)
    lines[rows[SWAP_POSITIONS[1]]] = "\t".join(second)
    open(out, "w").write("\n".join(lines))
    print(f"damage: positions {' and '.join(SWAP_POSITIONS)} of chain {SWAP_CHAIN} swapped in {out}")


def port(netlist, name, out):
    text = open(netlist).read()
    match = re.search(r"^(\s*)BUFx\d+[a-z]*_ASAP7_75t_(R|L|SL)(\s+[^;]*?\.Y\(" + re.escape(name) + r"\)\);)",
                      text, re.M | re.S)
    if not match:
        sys.exit(f"FAIL {netlist}: no buffer drives {name}")
    replaced = f"{match.group(1)}INVx2_ASAP7_75t_{match.group(2)}{match.group(3)}"
    open(out, "w").write(text[:match.start()] + replaced + text[match.end():])
    print(f"damage: the buffer of {name} is now an inverter in {out}")


def main():
    arguments = sys.argv[1:]
    if arguments[:1] == ["gate"] and len(arguments) == 3:
        gate(*arguments[1:])
    elif arguments[:1] == ["cut"] and len(arguments) == 4:
        cut(*arguments[1:])
    elif arguments[:1] == ["port"] and len(arguments) == 4:
        port(*arguments[1:])
    elif arguments[:1] == ["swap"] and len(arguments) == 3:
        swap(*arguments[1:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
