#!/usr/bin/env python3
"""Usage: damage.py gate NETLIST.v REGISTER OUT.v
       damage.py cut NETLIST.v CHAINS.txt OUT.v
       damage.py swap CHAINS.txt OUT.txt
       damage.py port NETLIST.v PORT OUT.v
       damage.py untie DEF INSTANCE PIN OUT.def
       damage.py drop-group DEF GROUP OUT.def

Writes a damaged copy for the checks' bad cases:
  gate  the first AND2x2 in the data cone of flop REGISTER, two cells or more from the flop
        and with no input straight from an input port or its buffer, becomes an OR2x2
  cut   the scan input of the middle flop of chain 5 is tied low
  swap  the flops at positions 100 and 102 of chain 3 trade places in the description
  port  the buffer that drives output PORT becomes an inverter
  untie the connection of INSTANCE's PIN leaves its net, so that the pin floats
  drop-group  every component of spare group GROUP (spare_GROUP_*) leaves the layout, with its pins
"""
import re
import sys

CUT_CHAIN = 5
SWAP_CHAIN = 3
SWAP_POSITIONS = ("100", "102")
CELL_OUTPUTS = {"Y", "CON", "SN", "H", "L", "QN", "GCLK"}
STOP_CELLS = ("SDFH", "DFF", "ICG", "fakeram")


def instances(text):
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if match.group(1) not in ("module", "input", "output", "wire"):
            yield match, re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3))


def gate(netlist, register, out):
    text = open(netlist).read()
    cells = list(instances(text))
    drivers = {net: index for index, (match, pins) in enumerate(cells)
               for pin, net in pins if pin in CELL_OUTPUTS}
    flops = [pins for match, pins in cells if match.group(2).lstrip("\\").startswith(register + "$")]
    if len(flops) != 1:
        sys.exit(f"FAIL {netlist}: {len(flops)} flops named {register}")

    # data cone of the flop, in cells from its D pin
    depth = {}
    frontier = [(net, 0) for pin, net in flops[0] if pin == "D"]
    while frontier:
        net, level = frontier.pop()
        index = drivers.get(net)
        if index is None or cells[index][0].group(1).startswith(STOP_CELLS):
            continue
        if depth.get(index, level + 1) <= level:
            continue
        depth[index] = level
        frontier += [(source, level + 1) for pin, source in cells[index][1] if pin not in CELL_OUTPUTS]

    # logic on both sides of the change, so that it is neither at the flop nor at a port
    ports = {word.strip() for words in re.findall(r"^\s*input\s+(?:\[[^]]*\]\s*)?([^;]+);", text, re.M)
             for word in words.split(",")}

    def near_port(net):
        sources = [source for pin, source in cells[drivers[net]][1] if pin not in CELL_OUTPUTS] \
            if net in drivers else []
        return any(source.split("[")[0] in ports for source in [net] + sources)

    picked = [index for index in sorted(depth) if depth[index] >= 2
              and re.fullmatch(r"AND2x2_ASAP7_75t_(R|L|SL)", cells[index][0].group(1))
              and not any(near_port(net) for pin, net in cells[index][1] if pin not in CELL_OUTPUTS)]
    if not picked:
        sys.exit(f"FAIL {netlist}: no AND2x2 in the data cone of {register}")
    match = cells[picked[0]][0]
    vt = match.group(1).rsplit("_", 1)[1]
    open(out, "w").write(text[:match.start(1)] + f"OR2x2_ASAP7_75t_{vt}" + text[match.end(1):])
    print(f"damage: {match.group(2)}, {depth[picked[0]]} cells before {register}, is now an OR2x2 in {out}")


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


def untie(def_path, instance, pin, out):
    text = open(def_path).read()
    pattern = re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)")
    found = len(pattern.findall(text))
    if found != 1:
        sys.exit(f"FAIL {def_path}: {found} connections of {instance}/{pin}")
    open(out, "w").write(pattern.sub("", text))


def drop_group(def_path, group, out):
    text = open(def_path).read()
    prefix = f"spare_{group}_"
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    lines = text[start:end].split("\n")
    kept = [line for line in lines if not line.lstrip().startswith(f"- {prefix}")]
    if len(kept) == len(lines):
        sys.exit(f"FAIL {def_path}: no component of group {group}")
    rest = re.sub(r"\(\s*" + re.escape(prefix) + r"\S+\s+\S+\s*\)", "", text[end:])
    open(out, "w").write(text[:start] + "\n".join(kept) + rest)


def main():
    arguments = sys.argv[1:]
    if arguments[:1] == ["gate"] and len(arguments) == 4:
        gate(*arguments[1:])
    elif arguments[:1] == ["cut"] and len(arguments) == 4:
        cut(*arguments[1:])
    elif arguments[:1] == ["port"] and len(arguments) == 4:
        port(*arguments[1:])
    elif arguments[:1] == ["swap"] and len(arguments) == 3:
        swap(*arguments[1:])
    elif arguments[:1] == ["untie"] and len(arguments) == 5:
        untie(*arguments[1:])
    elif arguments[:1] == ["drop-group"] and len(arguments) == 4:
        drop_group(*arguments[1:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
