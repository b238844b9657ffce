#!/usr/bin/env python3
"""usage: check_spares.py DEF CHAINS LEF...

Measures the spare groups of a routed layout against the plan of doc/specification.rst, "Port
buffers and spare cells", and fails on any miss:
  content   each group spare_NNN has exactly the twelve spares of the plan (role and master), and
            each spare its own TIELOx1 named after it
  ties      every input pin of a spare, clock pins included, is on its own tie's net, and that net
            holds nothing else; no spare output is connected
  chains    no spare or tie is named in the chain description
  spacing   the centre of every site of every row is within 20 um (Manhattan, to the cell's outline)
            of every spare cell of at least one group
It prints the count and the area share of spares and ties among the standard cells.
"""
import re
import sys

SPACING_UM = 20.0
TIE = "TIELOx1_ASAP7_75t_R"
GROUP = {"flop_0": "SDFHx1_ASAP7_75t_R", "flop_1": "SDFHx1_ASAP7_75t_R", "inv_0": "INVx1_ASAP7_75t_R",
         "inv_1": "INVx1_ASAP7_75t_R", "buf": "BUFx2_ASAP7_75t_R", "nand2": "NAND2x1_ASAP7_75t_R",
         "nor2": "NOR2x1_ASAP7_75t_R", "and2": "AND2x2_ASAP7_75t_R", "or2": "OR2x2_ASAP7_75t_R",
         "aoi21": "AOI21x1_ASAP7_75t_R", "oai21": "OAI21x1_ASAP7_75t_R", "xor2": "XOR2x2_ASAP7_75t_R"}
SPARE = re.compile(r"^spare_(\d{3})_([a-z0-9_]+?)(_tie)?$")
FILL = ("FILLER", "DECAP", "TAPCELL")


class CheckError(Exception):
    pass


def read_lefs(paths):
    """Size in um and pin directions of every macro."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "pins": {}, "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    macros[name]["pins"].pop(pin, None)
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise CheckError(f"{path}: no UNITS")
    dbu = int(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count, by, step, _ = match.groups()
        rows.append((int(x) / dbu, int(y) / dbu, int(count), int(step) / dbu))
    if not rows:
        raise CheckError(f"{path}: no rows")
    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components[name.replace("\\", "")] = (master, (int(place.group(1)) / dbu, int(place.group(2)) / dbu) if place else None)
    nets = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no NETS")
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section.group(1), re.M | re.S):
        name, rest = match.groups()
        head = rest.split("+", 1)[0]
        nets[name.replace("\\", "")] = [(inst.replace("\\", ""), pin)
                                         for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return rows, components, nets


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        return 2
    def_path, chains_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    failures = []
    try:
        macros = read_lefs(lefs)
        rows, components, nets = read_def(def_path)
        with open(chains_path) as handle:
            chained = {line.split("\t")[2].replace("\\", "") for line in handle
                       if line.strip() and not line.startswith("#")}
    except (OSError, CheckError, IndexError, ValueError) as error:
        print(f"FAIL check_spares: {error}")
        return 1

    pins_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of.setdefault(inst, {})[pin] = net
    groups = {}
    for name, (master, place) in components.items():
        match = SPARE.match(name)
        if not match and name.startswith("spare_"):
            failures.append(f"{name} is named as a spare but not as the plan names them")
            continue
        if not match:
            continue
        group, role, tie = match.groups()
        groups.setdefault(group, {}).setdefault(role, {})["tie" if tie else "spare"] = (name, master, place)

    spare_count = 0
    cells = {}
    for group, roles in sorted(groups.items()):
        if set(roles) != set(GROUP):
            failures.append(f"group {group} holds {sorted(roles)}, not the plan's {sorted(GROUP)}")
        for role, parts in sorted(roles.items()):
            if "spare" not in parts or "tie" not in parts:
                failures.append(f"group {group} {role}: spare or tie missing")
                continue
            name, master, place = parts["spare"]
            tie_name, tie_master, tie_place = parts["tie"]
            if role in GROUP and master != GROUP[role]:
                failures.append(f"{name} is {master}, not {GROUP[role]}")
            if tie_master != TIE:
                failures.append(f"{tie_name} is {tie_master}, not {TIE}")
            if place is None or tie_place is None:
                failures.append(f"{name} or its tie is not placed")
                continue
            if master not in macros or tie_master not in macros:
                failures.append(f"{name}: {master} or {tie_master} is not in the LEF files")
                continue
            spare_count += 2
            tie_nets = {net for pin, net in pins_of.get(tie_name, {}).items()}
            tie_net = pins_of.get(tie_name, {}).get("L")
            if tie_net is None or len(tie_nets) != 1:
                failures.append(f"{tie_name}: output L is not on one net")
            for pin, direction in macros[master]["pins"].items():
                net = pins_of.get(name, {}).get(pin)
                if direction == "INPUT" and (net is None or net != tie_net):
                    failures.append(f"{name}/{pin} is not tied by {tie_name}")
                if direction == "OUTPUT" and net is not None:
                    failures.append(f"{name}/{pin} is connected to {net}")
            if tie_net is not None:
                others = [f"{inst}/{pin}" for inst, pin in nets.get(tie_net, []) if inst not in (name, tie_name)]
                if others:
                    failures.append(f"{tie_name} also drives {', '.join(others[:3])}")
            for part in (name, tie_name):
                if part in chained:
                    failures.append(f"{part} is in the chain description")
            # the rule measures to the spare cells, not their ties
            width, height = macros[master]["size"]
            cells.setdefault(group, []).append((place[0], place[1], place[0] + width, place[1] + height))

    # spacing: for each row, the x stretches that some group covers, against the row's site centres
    uncovered = 0
    first = None
    site_count = 0
    for x0, y0, count, step in rows:
        height = 0.27
        yc = y0 + height / 2
        spans = []
        for group, boxes in cells.items():
            low, high = -1e9, 1e9
            for bx0, by0, bx1, by1 in boxes:
                dy = max(0.0, by0 - yc, yc - by1)
                room = SPACING_UM - dy
                if room < 0:
                    break
                low, high = max(low, bx0 - room), min(high, bx1 + room)
            else:
                if low <= high:
                    spans.append((low, high))
        spans.sort()
        merged = []
        for low, high in spans:
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        site_count += count
        index = 0
        for k in range(count):
            xc = x0 + (k + 0.5) * step
            while index < len(merged) and merged[index][1] < xc:
                index += 1
            if index == len(merged) or merged[index][0] > xc:
                uncovered += 1
                if first is None:
                    first = (xc, yc)
    if uncovered:
        failures.append(f"spacing: {uncovered} of {site_count} row sites are not within {SPACING_UM:g} um of every "
                        f"spare cell of one group, the first at ({first[0]:.3f}, {first[1]:.3f}) um")
    if not groups:
        failures.append("no spare groups")

    area = {"spare": 0.0, "all": 0.0}
    for name, (master, place) in components.items():
        info = macros.get(master)
        if info is None or info["class"] == "BLOCK" or master.startswith(FILL):
            continue
        cell_area = info["size"][0] * info["size"][1]
        area["all"] += cell_area
        if SPARE.match(name):
            area["spare"] += cell_area
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    verdict = "FAIL" if failures else "PASS"
    share = 100 * area["spare"] / area["all"] if area["all"] else 0.0
    print(f"check_spares: {verdict} {len(groups)} groups, {spare_count} spare and tie cells, "
          f"{area['spare']:.1f} um2 = {share:.2f} % of standard-cell area (fill and taps aside), "
          f"{site_count} row sites within {SPACING_UM:g} um of a whole group: {site_count - uncovered}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
