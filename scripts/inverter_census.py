#!/usr/bin/env python3
"""usage: inverter_census.py NETLIST LEF... [--detail FILE] [--through-buffers]

Counts the inverters whose input is a flip-flop's output in a flat gate netlist,
by what they drive and by fanout. A reader is one of: logic (a combinational
cell), flop D (the data pin of a flip-flop), scan input (the SI pin of a scan
flop), SRAM pin, clock gate (ICG), output port; an inverter with no reader counts
as "none". Pin directions come from the LEF files. Ends with one line
"inverter_census: ..." or FAIL.
"""
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef_cells import read_cells  # noqa: E402

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w[\w\[\]\.$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+)\s*\)")
NET = re.compile(r"\\\S+\s|[^\s,{}]+")


def read_lef(paths):
    """cell -> set of output pins"""
    return {macro: outputs for macro, (area, outputs) in read_cells(paths).items()}


def kind_of(cell):
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith("fakeram"):
        return "SRAM pin"
    if cell.startswith("INV"):
        return "inverter"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    return "logic"


def main(argv):
    through = "--through-buffers" in argv
    if through:
        argv.remove("--through-buffers")
    detail = None
    if "--detail" in argv:
        at = argv.index("--detail")
        detail = argv[at + 1]
        del argv[at:at + 2]
    if len(argv) < 3:
        sys.exit(__doc__)
    outputs = read_lef(argv[2:])
    text = open(argv[1]).read()
    module = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    if not module:
        sys.exit(f"FAIL {argv[1]}: no module header")
    out_ports = set()
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        if match.group(1):
            high, low = int(match.group(1)), int(match.group(2))
            out_ports.update(f"{match.group(3)}[{i}]" for i in range(min(high, low), max(high, low) + 1))
        else:
            out_ports.add(match.group(3))
    drivers = {}
    readers = defaultdict(list)
    cells = {}
    unknown = set()
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).strip()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        if cell not in outputs:
            unknown.add(cell)
            continue
        cells[name] = cell
        for pin, text_nets in PIN.findall(match.group(3)):
            # a bus pin is connected by a concatenation, most significant bit first
            for net in NET.findall(text_nets + " "):
                net = net.strip()
                if pin in outputs[cell]:
                    drivers[net] = (name, pin)
                else:
                    readers[net].append((name, pin))
    if unknown:
        sys.exit(f"FAIL cells not in the LEF files: {' '.join(sorted(unknown)[:5])}")
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit("FAIL the netlist has assign statements, which this count does not follow")
    flops = sum(1 for cell in cells.values() if kind_of(cell) == "flop")
    inverters = [name for name, cell in cells.items() if kind_of(cell) == "inverter"]
    by_kind = Counter()
    by_fanout = Counter()
    mixed = Counter()
    behind = 0
    # each inverter's input and output net
    inv_in = {}
    for net, pins in readers.items():
        for name, pin in pins:
            if kind_of(cells[name]) == "inverter" and pin == "A":
                inv_in[name] = net
    inv_out = {}
    buffer_out = {}
    for net, (name, pin) in drivers.items():
        if kind_of(cells[name]) == "inverter":
            inv_out[name] = net
        elif kind_of(cells[name]) == "buffer":
            buffer_out[name] = net
    lines = []
    for name in inverters:
        source = drivers.get(inv_in.get(name))
        if not source or kind_of(cells[source[0]]) != "flop":
            continue
        behind += 1
        net = inv_out.get(name)
        kinds = Counter()
        nets = [net]
        while nets:
            net = nets.pop()
            for reader, pin in readers.get(net, []):
                kind = kind_of(cells[reader])
                if kind == "buffer" and through:
                    nets.append(buffer_out[reader])
                    continue
                if kind == "buffer":
                    kind = "logic"
                if kind == "flop":
                    kind = "scan input" if pin == "SI" else ("flop D" if pin == "D" else f"flop {pin}")
                kinds[kind] += 1
            if net in out_ports:
                kinds["output port"] += 1
        fanout = sum(kinds.values())
        if not kinds:
            label = "none"
        elif len(kinds) == 1:
            label = next(iter(kinds))
        else:
            label = "mixed"
            for kind in kinds:
                mixed[kind] += 1
        by_kind[label] += 1
        by_fanout["0" if fanout == 0 else "1" if fanout == 1 else "2-4" if fanout <= 4 else "5+"] += 1
        lines.append(f"{name}\t{source[0]}\t{fanout}\t{label}\t" +
                     ",".join(f"{k}={v}" for k, v in sorted(kinds.items())))
    if detail:
        with open(detail, "w") as out:
            out.write("inverter\tflop\tfanout\tkind\treaders\n")
            out.write("\n".join(lines) + "\n")
    print(f"cells {len(cells)}, flops {flops}, inverters {len(inverters)}, behind a flop {behind}")
    print("by what they drive: " + ", ".join(f"{k} {v}" for k, v in by_kind.most_common()))
    if mixed:
        print("mixed readers include: " + ", ".join(f"{k} {v}" for k, v in mixed.most_common()))
    print("by fanout: " + ", ".join(f"{k} {by_fanout[k]}" for k in ("0", "1", "2-4", "5+")))
    print(f"inverter_census: {behind} of {len(inverters)} inverters behind a flop, {flops} flops")


if __name__ == "__main__":
    main(sys.argv)
