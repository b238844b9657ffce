#!/usr/bin/env python3
"""Usage: chain_description.py SCAN_CHAINS.txt ROUTED.v OUT.txt"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_chains import CHAINS, RISE_ROOTS, read_chains, unescape  # noqa: E402


def read_netlist(path):
    """Scan flops by name, and each repeater's input and polarity by its output net."""
    flops, repeaters = {}, {}
    text = open(path).read()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        if master.startswith("SDFH"):
            flops[name.lstrip("\\")] = pins
        elif master.startswith(("BUF", "HB")) and "Y" in pins:
            repeaters[pins["Y"]] = (pins.get("A", ""), False)
        elif master.startswith(("INV", "CKINV")) and "Y" in pins:
            repeaters[pins["Y"]] = (pins.get("A", ""), True)
    return flops, repeaters


def trace(net, repeaters):
    """The net that a run of buffers and inverters repeats, and the inverters on the way."""
    inverters = 0
    for _ in range(64):
        if net not in repeaters:
            break
        net, inverting = repeaters[net]
        inverters += inverting
    return net, inverters


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    chains_path, netlist_path, out_path = sys.argv[1:]
    chains = read_chains(chains_path)
    flops, repeaters = read_netlist(netlist_path)
    failures = []
    if sorted(chains) != list(range(CHAINS)):
        failures.append(f"{chains_path} holds chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
        chains = {}
    if not flops:
        failures.append(f"{netlist_path} holds no scan flop")

    lines = [
        "# scan chains of platypus_pal on the routed netlist, written by scripts/chain_description.py (make views)",
        "# each chain opens with a line of fields, then lists its flops from scan_in to scan_out:",
        "#   chain N scan_in PORT scan_out PORT group rise|fall length FLOPS inversions COUNT scan_out true|complement",
        "# group names the clock root of the chain's flops (the control root shifts with the rise group).",
        "# inversions counts every flop (the scan flop has only QN) and every inverter on the path,",
        "# so scan_out gives the bit shifted in at scan_in (true) or its complement.",
        "# a flop line holds its position, counted from 0 at scan_in, and its instance name as in the",
        "# routed netlist, without the backslash that escapes it there.",
    ]
    summary = []
    for chain in sorted(chains):
        members = chains[chain]
        roots = {flop["root"] for flop in members}
        if roots <= RISE_ROOTS:
            group = "rise"
        elif roots == {"fall"}:
            group = "fall"
        else:
            failures.append(f"chain {chain} mixes the roots {', '.join(sorted(roots))}")
            group = "mixed"

        # the stitched path in the netlist, flop by flop
        net = f"scan_in[{chain}]"
        inversions = 0
        names = []
        for flop in members:
            name = unescape(flop["name"])
            pins = flops.get(name)
            if pins is None:
                failures.append(f"chain {chain} position {flop['position']}: {name} is not in {netlist_path}")
                break
            source, inverters = trace(pins.get("SI", ""), repeaters)
            if source != net:
                failures.append(f"chain {chain} position {flop['position']}: SI of {name} comes from {source}, "
                                f"not {net}")
                break
            inversions += inverters + 1
            names.append(name)
            net = pins.get("QN", "")
        else:
            source, inverters = trace(f"scan_out[{chain}]", repeaters)
            inversions += inverters
            if source != net:
                failures.append(f"chain {chain}: scan_out[{chain}] comes from {source}, not the last flop")
        if len(names) != len(members):
            continue

        parity = "true" if inversions % 2 == 0 else "complement"
        lines.append("")
        lines.append(f"chain {chain} scan_in scan_in[{chain}] scan_out scan_out[{chain}] group {group} "
                     f"length {len(names)} inversions {inversions} scan_out {parity}")
        lines += [f"{position}\t{name}" for position, name in enumerate(names)]
        summary.append((chain, group, len(names), inversions, parity))

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    lengths = [length for _, _, length, _, _ in summary]
    parities = sorted({parity for *_, parity in summary})
    print(f"chain_description: {len(summary)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} flops, every name found in {os.path.basename(netlist_path)}, scan_out gives "
          + " or ".join(parities))


if __name__ == "__main__":
    main()
