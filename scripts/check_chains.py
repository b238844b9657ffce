#!/usr/bin/env python3
"""Usage: check_chains.py CHAINS.txt [NETLIST.v]"""
import re
import sys

CHAINS = 16
RISE_ROOTS = {"rise", "control"}
LENGTH_SPREAD = 2
GROUP_SPREAD = 8


SPARE_FLOP = re.compile(r"spare_\d{3}_flop_\d")


def read_chains(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.rstrip("\n").split("\t")
        if len(words) != 7:
            raise SystemExit(f"FAIL {path}:{number}: expected 7 columns, found {len(words)}")
        chain, position, name, root, synchronizer, stage, inverted = words
        chains.setdefault(int(chain), []).append({
            "position": int(position), "name": name, "root": root,
            "synchronizer": synchronizer, "stage": int(stage), "inverted": int(inverted),
        })
    return chains


def unescape(name):
    return name.replace("\\", "")


def read_netlist(path):
    """Scan flops' pins, and the input net and inversion of each buffer and inverter by its output net."""
    text = open(path).read()
    flops, buffers = {}, {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        name = name.lstrip("\\")
        if master.startswith("SDFH"):
            flops[name] = pins
        elif master.startswith(("BUF", "HB")) and "Y" in pins:
            buffers[pins["Y"]] = (pins.get("A", ""), False)
        elif master.startswith(("INV", "CKINV")) and "Y" in pins:
            buffers[pins["Y"]] = (pins.get("A", ""), True)
    return flops, buffers


def source(net, buffers):
    """The net that a chain of buffers repeats; repair of the routed layout also leaves inverter
    pairs on scan paths, and an odd number of inverters marks the net as inverted."""
    inverted = False
    for _ in range(64):
        if net not in buffers:
            break
        net, inversion = buffers[net]
        inverted ^= inversion
    return f"~{net}" if inverted else net


def check(chains, netlist=None):
    failures = []
    if sorted(chains) != list(range(CHAINS)):
        failures.append(f"chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
        return failures

    lengths = {chain: len(flops) for chain, flops in chains.items()}
    groups = {"rise": 0, "fall": 0}
    seen = set()
    for chain, flops in chains.items():
        group = "rise" if chain < CHAINS // 2 else "fall"
        groups[group] += len(flops)
        for index, flop in enumerate(flops):
            if flop["position"] != index:
                failures.append(f"chain {chain} position {flop['position']} is out of order")
                break
        for flop in flops:
            wanted = RISE_ROOTS if group == "rise" else {"fall"}
            if flop["root"] not in wanted:
                failures.append(f"chain {chain} ({group} group) holds {flop['name']} on the {flop['root']} root")
            if flop["inverted"] != flop["position"] % 2:
                failures.append(f"chain {chain} position {flop['position']}: inversion {flop['inverted']} is wrong")
            if flop["name"] in seen:
                failures.append(f"{flop['name']} is in two chains")
            seen.add(flop["name"])

        # synchronizer stages follow each other, and no chain ends on a first stage
        for previous, flop in zip(flops, flops[1:]):
            if flop["stage"] > 1 and (previous["synchronizer"] != flop["synchronizer"]
                                      or previous["stage"] != flop["stage"] - 1):
                failures.append(f"chain {chain}: stage {flop['stage']} of {flop['synchronizer']} "
                                f"does not follow its stage {flop['stage'] - 1}")
        if flops and flops[0]["stage"] > 1:
            failures.append(f"chain {chain} starts on stage {flops[0]['stage']} of {flops[0]['synchronizer']}")
        if flops and flops[-1]["stage"] == 1:
            failures.append(f"chain {chain} ends on the first stage of {flops[-1]['synchronizer']}")

    spread = max(lengths.values()) - min(lengths.values())
    if spread > LENGTH_SPREAD:
        failures.append(f"chain lengths {min(lengths.values())} to {max(lengths.values())} differ by {spread} flops")
    if abs(groups["rise"] - groups["fall"]) > GROUP_SPREAD:
        failures.append(f"groups of {groups['rise']} and {groups['fall']} flops differ by more than {GROUP_SPREAD}")

    if netlist:
        flops_in_netlist, buffers = netlist
        # release 1.2's spare flops stay off the chains, their inputs tied (make ECO=2 check-spares)
        spares = {name for name in flops_in_netlist if SPARE_FLOP.fullmatch(name)}
        chained_spares = spares & {unescape(name) for name in seen}
        if chained_spares:
            failures.append(f"{len(chained_spares)} spare flops are in a chain, such as {sorted(chained_spares)[0]}")
        missing = set(flops_in_netlist) - {unescape(name) for name in seen} - spares
        if spares:
            print(f"spare flops off the chains: {len(spares - chained_spares)}")
        if missing:
            failures.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
        for chain, flops in chains.items():
            previous = f"scan_in[{chain}]"
            for flop in flops:
                pins = flops_in_netlist.get(unescape(flop["name"]))
                if pins is None:
                    failures.append(f"{flop['name']} is not in the netlist")
                    break
                if source(pins.get("SI"), buffers) != previous:
                    failures.append(f"chain {chain}: SI of {flop['name']} reads {pins.get('SI')}, not {previous}")
                    break
                previous = pins.get("QN")
            else:
                port = f"scan_out[{chain}]"
                if source(port, buffers) != previous:
                    failures.append(f"chain {chain}: {port} is driven from {source(port, buffers)}, not the last flop")

    print(f"chains {min(lengths.values())} to {max(lengths.values())} flops, "
          f"rise group {groups['rise']}, fall group {groups['fall']}")
    return failures


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    netlist = read_netlist(sys.argv[2]) if len(sys.argv) == 3 else None
    failures = check(read_chains(sys.argv[1]), netlist)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"check_chains: {sys.argv[1]} meets the scan rules")


if __name__ == "__main__":
    main()
