#!/usr/bin/env python3
"""usage: check_views.py harness VIEWS NETLIST.v SPEF WORK CONSTRAINTS
       check_views.py compare TABLE REPORT...
       check_views.py report TABLE REPORT...

harness  writes WORK/harness.v, a top with the block's ports and one instance of it, the block's
         port nets as nets of that top (WORK/harness_ports.spef), and for each mode and corner the
         harness constraints of the flat block and of its model, with the registers outside at the
         block's mean clock latency of that corner, from CONSTRAINTS/MODE.sdc (the ports file's
         source must name that file; its folder is where the views were built, which may be gone)
compare  compares the worst setup and hold slack of every port between the model and the flat
         block, in func mode for all ports and in shift mode for the scan ports, and writes TABLE
report   the same table for the harness with the block constraints' BUFx4 at every input, which is
         written and printed but not judged (releases 1.0 and 1.1)
judge    check_views.py judge TABLE PENDING REPORT...: the BUFx4 table judged as compare judges, where a
         port that misses passes only while PENDING lists it as view_port_PORT with its figures, and a
         listed port that meets fails (release 1.2 on). A row gives each check in each mode compared
         that misses by more than the tolerance, as "setup -5.01 ps (func SS)" or "hold +2.11 ps
         (shift FF)": the port's worst difference of SS and FF, rounded to 0.01 ps. A miss larger than
         its row's figure fails, as do a figure that differs from the one measured, a missing figure
         and a figure for a check within the tolerance.
rows     check_views.py rows PENDING REPORT...: PENDING again on standard output, with the figures of
         each view_port_ row written from the BUFx4 reports; each row keeps its cause (the text after
         the figures' ": "), and every other line stays as it is. It fails where a port misses and has
         no row, since a cause is written by hand.
"""
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from delivered_sdc import SdcError, convert, read_ports  # noqa: E402

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
VIEWS = ("model", "flat")
GROUPS = (("pixel", r"pixel_\w+(\[\d+\])?"), ("palette", r"palette_\w+(\[\d+\])?"),
          ("index", r"index_\w+(\[\d+\])?"), ("recon", r"recon_\w+(\[\d+\])?"),
          ("summary", r"summary_\w+(\[\d+\])?"), ("reg", r"reg_\w+(\[\d+\])?"),
          ("scan", r"scan_(in|out)\[\d+\]"), ("resets", r"(core|ctrl)_rst_n"))
COMPARED = {"func": [name for name, pattern in GROUPS], "shift": ["scan"]}
# A model written from the routed block holds the delays of flat timing, so what is left is its tables:
# values rounded to 0.01 ps, and linear interpolation between their slew and load points at the harness's
# 60 ps edges and 4 fF loads, together under 1 ps. 2 ps allows for that twice over and is a fifth of the
# block's 10 ps margin, so that a model which moves a port by more fails.
TOLERANCE_PS = 2.0
# between the tables' slew points, and of the order of a port's slew from the BUFx4 of the block's constraints
INPUT_SLEW_PS = 60


class CheckError(Exception):
    pass


def ports_of(netlist):
    with open(netlist) as handle:
        text = handle.read()
    header = re.search(r"module\s+platypus_pal\s*\((.*?)\);(.*?)\n\s*(wire|endmodule)\b", text, re.S)
    if not header:
        raise CheckError(f"{netlist}: no module platypus_pal")
    names = [name.strip() for name in header.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", header.group(2), re.M)
    declared = {name: (direction, width or "") for direction, width, name in declarations}
    if sorted(declared) != sorted(names):
        raise CheckError(f"{netlist}: ports and declarations of platypus_pal differ")
    return names, declared


def port_parasitics(spef, ports, out):
    """The block's port nets as nets of the harness top, with their own port as load. Read with -path,
    a port net ends at the instance's pin, and the timer lumps it because the harness port lies outside."""
    with open(spef) as handle, open(out, "w") as output:
        names, section, net, count = {}, None, [], 0

        def rename(token):
            match = re.fullmatch(r"\*(\d+)(:\S+)?", token)
            if not match:
                return token
            if match.group(1) not in names:
                raise CheckError(f"{spef}: {token} is not in the name map")
            name = names[match.group(1)]
            return (name if name in ports else f"u_block/{name}") + (match.group(2) or "")

        for line in handle:
            fields = line.split()
            if fields and fields[0] in ("*NAME_MAP", "*PORTS", "*D_NET"):
                section = fields[0]
            if section is None:
                if fields and fields[0] == "*DESIGN":
                    line = '*DESIGN "platypus_pal_harness"\n'
                elif fields and fields[0] in ("*PROGRAM", "*VERSION"):
                    line = f'{fields[0]} "scripts/check_views.py"\n'
                output.write(line)
            elif section == "*NAME_MAP":
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0][1:]] = fields[1]
            elif section == "*PORTS":
                output.write(line)
            else:
                net.append(fields)
                if fields and fields[0] == "*END":
                    if any(entry[:1] == ["*P"] for entry in net):
                        for entry in net:
                            output.write(" ".join(rename(token) for token in entry) + "\n")
                        output.write("\n")
                        count += 1
                    net = []
    if not count:
        raise CheckError(f"{spef}: no port net")
    return count


def harness(views, netlist, spef, work, constraints):
    names, declared = ports_of(netlist)
    lines = [f"module platypus_pal_harness ({', '.join(names)});"]
    lines += [f"  {declared[name][0]} {declared[name][1]}{name};" for name in names]
    lines.append("  platypus_pal u_block (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "harness.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    bits = set()
    for name in names:
        width = re.fullmatch(r"\[(\d+):(\d+)\]\s*", declared[name][1])
        if width:
            low, high = sorted(int(index) for index in width.groups())
            bits.update(f"{name}[{index}]" for index in range(low, high + 1))
        else:
            bits.add(name)
    nets = port_parasitics(spef, bits, os.path.join(work, "harness_ports.spef"))

    for mode in MODES:
        for corner in CORNERS:
            ports = os.path.join(views, f"ports_{mode}_{corner}.txt")
            data = read_ports(ports)
            source = os.path.join(constraints, f"{mode}.sdc")
            if os.path.basename(data["source"]) != os.path.basename(source):
                raise CheckError(f"{ports} was made from {data['source']}, not from a {os.path.basename(source)}")
            with open(source) as handle:
                flat = convert(handle.read(), data, "mean")
            driven = [index for index, line in enumerate(flat) if line.startswith("set_driving_cell")]
            if len(driven) != 1:
                raise CheckError(f"{source} has {len(driven)} set_driving_cell lines, not one")
            with_drivers = list(flat)
            flat[driven[0]:driven[0] + 1] = [
                f"# an edge of {INPUT_SLEW_PS} ps at every input in place of a driving cell, which would see a port",
                "# net as one capacitance at the model's pin where flat timing sees its resistance shield the rest",
                f"set_input_transition {INPUT_SLEW_PS} [all_inputs]"]
            model, dropped = [], False
            for line in flat:
                if line.startswith("set_timing_derate") and "[get_lib_cells" in line:
                    if not dropped:
                        model += ["# the model holds the block's derates, so its cell takes no second one"]
                        model += [f"set_timing_derate {kind} {side} 1.0 [get_cells u_block]"
                                  for kind in ("-cell_delay", "-cell_check") for side in ("-early", "-late")]
                    dropped = True
                    continue
                model.append(line)
            if not dropped:
                raise CheckError(f"{source} sets no derate on the SRAMs")
            model_drivers = [line for line in with_drivers if not (line.startswith("set_timing_derate")
                                                                    and "[get_lib_cells" in line)]
            model_drivers += [line for line in model if line.startswith("set_timing_derate") and "u_block" in line]
            for view, text, suffix in (("flat", flat, ""), ("model", model, ""),
                                       ("flat", with_drivers, "_drivers"), ("model", model_drivers, "_drivers")):
                path = os.path.join(work, f"harness_{mode}_{corner}_{view}{suffix}.sdc")
                with open(path, "w") as handle:
                    handle.write(f"# harness constraints of the {view} block, {mode} mode at {corner}"
                                 f"{', BUFx4 at every input' if suffix else ''}\n")
                    handle.write("\n".join(text) + "\n")
    print(f"check_views: harness, {nets} port nets and the constraints in {work}")


def read_report(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not re.fullmatch(r"harness (\w+) (\w+) (\w+)", lines[0]):
        raise CheckError(f"{path}: no harness line")
    key = tuple(lines[0].split()[1:])
    if key[0] not in MODES or key[1] not in CORNERS or key[2] not in VIEWS:
        raise CheckError(f"{path}: unknown mode, corner or view in {lines[0]}")
    slacks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 5 or fields[0] != "port" or fields[2] not in ("input", "output"):
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        try:
            slacks[fields[1]] = [None if value == "none" else float(value) for value in fields[3:]]
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if not slacks:
        raise CheckError(f"{path}: no ports")
    return key, slacks


FIGURE = re.compile(r"(setup|hold) ([+-]\d+\.\d\d) ps \((func|shift) (SS|FF)\)")
ROW = re.compile(r"(\S+)(\s+)with a BUFx4 driver the model is off by (.*?): (.*)")


def read_pending(path):
    """The project's own rows of the pending list (first words without a colon), each with the figures
    that a view_port_ row gives: {(check, mode): (figure as written, corner)}."""
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#") or ":" in fields[0]:
                continue
            figures = {}
            if fields[0].startswith("view_port_"):
                match = ROW.fullmatch(line.rstrip("\n"))
                if not match:
                    raise CheckError(f"{path}:{number}: {fields[0]}: no 'with a BUFx4 driver the model is off by "
                                     f"FIGURES: CAUSE'")
                parts = match.group(3).split("; ")
                for part in parts:
                    figure = FIGURE.fullmatch(part)
                    if not figure:
                        raise CheckError(f"{path}:{number}: {fields[0]}: unparsed figure '{part}'")
                    check, value, mode, corner = figure.groups()
                    if (check, mode) in figures:
                        raise CheckError(f"{path}:{number}: {fields[0]}: two {check} figures in {mode}")
                    figures[(check, mode)] = (value, corner)
            if fields[0] in rows:
                raise CheckError(f"{path}:{number}: {fields[0]} has two rows")
            rows[fields[0]] = figures
    return rows


KEYS = [(check, mode) for check in ("setup", "hold") for mode in MODES]


def figure_failures(port, figures, worst):
    """A pending port's figures {(check, mode): (figure as written, corner)} against its worst differences
    {(check, mode): (difference, corner)}."""
    failures = []
    for check, mode in KEYS:
        measured, given = worst.get((check, mode)), figures.get((check, mode))
        over = measured is not None and abs(measured[0]) > TOLERANCE_PS
        text = None if measured is None else f"{measured[0]:+.2f} ps ({mode} {measured[1]})"
        if given is None:
            if over:
                failures.append(f"view_port_{port}: {check} in {mode} misses by {text} and its row gives no "
                                f"{check} figure in {mode}")
            continue
        written = f"{given[0]} ps ({mode} {given[1]})"
        if measured is None:
            failures.append(f"view_port_{port}: its row gives {check} {written} where the port has no {check} "
                            f"check in {mode}: remove the figure")
        elif not over:
            failures.append(f"view_port_{port}: its row gives {check} {written} where the port is within "
                            f"{TOLERANCE_PS:g} ps, at {text}: remove the figure")
        elif abs(measured[0]) > abs(float(given[0])) + 0.005:
            failures.append(f"view_port_{port}: {check} misses by {text}, more than its row's {written}")
        elif text != written:
            failures.append(f"view_port_{port}: its row gives {check} {written}, and this layout {text}")
    return failures


def worst_differences(paths):
    """Each port's worst model less flat difference of each check in each mode compared, over SS and FF:
    {port: {(check, mode): (difference, corner)}}."""
    reports = read_reports(paths)
    worst = {}
    for mode in MODES:
        for corner in CORNERS:
            model = reports[(mode, corner, "model")]
            flat = reports[(mode, corner, "flat")]
            for port in sorted(flat):
                if group_of(port) not in COMPARED[mode]:
                    continue
                for index, check in enumerate(("setup", "hold")):
                    first, second = flat[port][index], model[port][index]
                    if first is None or second is None:
                        continue
                    entry = worst.setdefault(port, {})
                    if (check, mode) not in entry or abs(second - first) > abs(entry[(check, mode)][0]):
                        entry[(check, mode)] = (second - first, corner)
    return worst


def rows(pending, paths):
    keys = read_pending(pending)
    worst = worst_differences(paths)
    missing = [port for port, checks in sorted(worst.items())
               if any(abs(value[0]) > TOLERANCE_PS for value in checks.values()) and f"view_port_{port}" not in keys]
    if missing:
        raise CheckError(f"{len(missing)} ports miss and have no row in {pending}: {', '.join(missing[:8])}")
    written = 0
    with open(pending) as handle:
        for line in handle:
            match = ROW.fullmatch(line.rstrip("\n"))
            if not line.startswith("view_port_") or not match:
                print(line, end="")
                continue
            port = match.group(1)[len("view_port_"):]
            found = worst.get(port, {})
            figures = [f"{check} {found[(check, mode)][0]:+.2f} ps ({mode} {found[(check, mode)][1]})"
                       for check, mode in KEYS
                       if (check, mode) in found and abs(found[(check, mode)][0]) > TOLERANCE_PS]
            if not figures:
                raise CheckError(f"view_port_{port} is within {TOLERANCE_PS:g} ps: remove the row")
            print(f"{match.group(1)}{match.group(2)}with a BUFx4 driver the model is off by {'; '.join(figures)}: "
                  f"{match.group(4)}")
            written += 1
    print(f"check_views: rows, the figures of {written} rows written from {len(paths)} reports", file=sys.stderr)


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return None


def read_reports(paths):
    reports = {}
    for path in paths:
        key, slacks = read_report(path)
        if key in reports:
            raise CheckError(f"two reports of {' '.join(key)}")
        reports[key] = slacks
    for mode in MODES:
        for corner in CORNERS:
            for view in VIEWS:
                if (mode, corner, view) not in reports:
                    raise CheckError(f"no report of {mode} at {corner}, {view} view")
            if sorted(reports[(mode, corner, "model")]) != sorted(reports[(mode, corner, "flat")]):
                raise CheckError(f"{mode} at {corner}: the harness ports differ between the views")
    return reports


def compare(table, paths, judged=True, pending=None, drivers=False):
    reports = read_reports(paths)

    failures, rows, largest = [], [], (0.0, "")
    pending_missed = set()
    for mode in MODES:
        for corner in CORNERS:
            model = reports[(mode, corner, "model")]
            flat = reports[(mode, corner, "flat")]
            found = {group: {"ports": 0, "setup": None, "hold": None, "port": "-"} for group in COMPARED[mode]}
            for port in sorted(flat):
                group = group_of(port)
                if group not in found:
                    if group is None and mode == "func" and (flat[port] != [None, None] or model[port] != [None, None]):
                        failures.append(f"{port} in {mode} at {corner}: timed but in no port group")
                    continue
                entry = found[group]
                if flat[port] != [None, None] or model[port] != [None, None]:
                    entry["ports"] += 1
                for index, check in enumerate(("setup", "hold")):
                    first, second = flat[port][index], model[port][index]
                    if first is None and second is None:
                        continue
                    if first is None or second is None:
                        failures.append(f"{group} in {mode} at {corner}: {port} {check} is {first} ps flat and "
                                        f"{second} ps with the model, an arc is missing")
                        continue
                    difference = second - first
                    if entry[check] is None or abs(difference) > abs(entry[check]):
                        entry[check] = difference
                    if abs(difference) >= largest[0]:
                        largest = (abs(difference), f"{port} {check} in {mode} at {corner}")
                    if judged and abs(difference) > TOLERANCE_PS and pending is not None \
                            and f"view_port_{port}" in pending:
                        pending_missed.add(port)
                    elif judged and abs(difference) > TOLERANCE_PS:
                        failures.append(f"{group} in {mode} at {corner}: {port} {check} slack is {first:.2f} ps "
                                        f"flat and {second:.2f} ps with the model")
            for group, entry in found.items():
                worst = max(abs(value) for value in (entry["setup"], entry["hold"], 0.0) if value is not None)
                if entry["setup"] is None and entry["hold"] is None:
                    verdict = "not timed" if group == "resets" else "FAIL nothing to compare"
                    if group != "resets":
                        failures.append(f"{group} in {mode} at {corner}: no timed port to compare")
                else:
                    verdict = "reported" if not judged else "pass" if worst <= TOLERANCE_PS else \
                        "FAIL" if any(f.startswith(f"{group} in {mode} at {corner}:") for f in failures) else "pending"
                rows.append((mode, corner, group, entry["ports"], entry["setup"], entry["hold"], verdict))

    if pending is not None:
        worst = worst_differences(paths)
        for key in sorted(pending):
            if not key.startswith("view_port_"):
                continue
            port = key[len("view_port_"):]
            if port not in pending_missed:
                failures.append(f"{key} is pending but within {TOLERANCE_PS:g} ps: remove the row")
            else:
                failures += figure_failures(port, pending[key], worst.get(port, {}))
    with open(table, "w") as handle:
        if judged and drivers:
            handle.write(f"# largest slack difference of each port group, model less flat, in ps, with a BUFx4 at every\n"
                         f"# input; tolerance {TOLERANCE_PS:g}, ports listed in signoff/pending as view_port_PORT are 'pending'\n")
        elif judged:
            handle.write(f"# largest slack difference of each port group, model less flat, in ps; tolerance {TOLERANCE_PS:g}\n")
        else:
            handle.write("# largest slack difference of each port group, model less flat, in ps, with a BUFx4 at every\n"
                         "# input; not judged, because the model's pin is one capacitance where flat timing sees the\n"
                         "# port net's resistance shield part of it\n")
        handle.write(f"{'mode':6} {'corner':6} {'group':8} {'ports':>5} {'setup':>7} {'hold':>7}  verdict\n")
        for mode, corner, group, count, setup, hold, verdict in rows:
            setup = "-" if setup is None else f"{setup:+.2f}"
            hold = "-" if hold is None else f"{hold:+.2f}"
            handle.write(f"{mode:6} {corner:6} {group:8} {count:5d} {setup:>7} {hold:>7}  {verdict}\n")
    with open(table) as handle:
        print(handle.read(), end="")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if failures:
        if not judged:
            print(f"check_views: FAIL {len(failures)} port checks missing with drivers, see {table}")
            sys.exit(1)
        print(f"check_views: FAIL {len(failures)} port checks off by more than {TOLERANCE_PS:g} ps or missing"
              f"{', or not as their pending rows give' if pending is not None else ''}, see {table}")
        sys.exit(1)
    if not judged:
        print(f"check_views: with BUFx4 drivers, largest difference {largest[0]:.2f} ps ({largest[1]}), "
              f"reported, not judged")
        return
    if drivers:
        print(f"check_views: PASS with BUFx4 drivers, every port within {TOLERANCE_PS:g} ps of flat timing but "
              f"{len(pending_missed)} pending ports, each as its row gives, largest {largest[0]:.2f} ps ({largest[1]})")
        return
    print(f"check_views: PASS every port within {TOLERANCE_PS:g} ps of flat timing, largest "
          f"{largest[0]:.2f} ps ({largest[1]})")


def main():
    arguments = sys.argv[1:]
    try:
        if arguments[:1] == ["harness"] and len(arguments) == 6:
            harness(*arguments[1:])
        elif arguments[:1] == ["compare"] and len(arguments) >= 3:
            compare(arguments[1], arguments[2:])
        elif arguments[:1] == ["judge"] and len(arguments) >= 4:
            compare(arguments[1], arguments[3:], pending=read_pending(arguments[2]), drivers=True)
        elif arguments[:1] == ["rows"] and len(arguments) >= 3:
            rows(arguments[1], arguments[2:])
        elif arguments[:1] == ["report"] and len(arguments) >= 3:
            compare(arguments[1], arguments[2:], judged=False)
        else:
            sys.exit(__doc__)
    except (CheckError, SdcError, OSError) as error:
        print(f"FAIL check_views: {error}", file=sys.stderr if arguments[:1] == ["rows"] else sys.stdout)
        sys.exit(1)


if __name__ == "__main__":
    main()
