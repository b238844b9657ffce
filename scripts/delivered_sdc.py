#!/usr/bin/env python3
"""usage: delivered_sdc.py SOURCE.sdc PORTS.txt OUT.sdc

Writes SOURCE.sdc with every port budget as a plain number at the corner of PORTS.txt, which
scripts/view_timing.tcl writes: no file is sourced and no variable is left.
"""
import os
import re
import sys

SETTERS = ("set_input_delay", "set_output_delay")


class SdcError(Exception):
    pass


def read_ports(path):
    data = {"clocks": {}, "ports": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("mode", "corner", "source") and len(fields) == 2:
                data[fields[0]] = fields[1]
            elif fields[0] == "layout" and len(fields) == 3:
                data["layout"] = fields[1:]
            elif fields[0] == "clock" and len(fields) == 10 and fields[2:10:2] == ["reference", "early", "late", "mean"]:
                data["clocks"][fields[1]] = {"reference": fields[3], "early": float(fields[5]),
                                             "late": float(fields[7]), "mean": float(fields[9])}
            elif fields[0] == "port" and len(fields) > 2 and (fields[2], len(fields)) in (("input", 5), ("output", 7)):
                values = [None if value == "none" else float(value) for value in fields[3:]]
                data["ports"][fields[1]] = dict(zip(("setup", "hold", "max", "min"), values),
                                                direction=fields[2])
            else:
                raise SdcError(f"{path}:{number}: unparsed line: {line.strip()}")
    for key in ("mode", "corner", "source", "layout"):
        if key not in data:
            raise SdcError(f"{path}: no {key} line")
    if not data["clocks"] or not data["ports"]:
        raise SdcError(f"{path}: no clock or no port lines")
    return data


def words(text):
    """Tcl words of one command line, with brackets and braces kept whole."""
    result, depth, current = [], 0, ""
    for character in text:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        if character.isspace() and depth == 0:
            if current:
                result.append(current)
            current = ""
        else:
            current += character
    if depth != 0:
        raise SdcError(f"unbalanced brackets in: {text}")
    if current:
        result.append(current)
    return result


def port_names(target, ports):
    if not (target.startswith("[get_ports ") and target.endswith("]")):
        raise SdcError(f"not a port list: {target}")
    names = []
    for pattern in target[len("[get_ports "):-1].strip("{} ").split():
        expression = "".join(".*" if part == "*" else "." if part == "?" else re.escape(part)
                             for part in re.split(r"([*?])", pattern))
        found = [name for name in ports if re.fullmatch(expression, name)]
        if not found:
            raise SdcError(f"{pattern} matches no port")
        names += found
    return names


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def figure(value):
    text = f"{value:.3f}"
    return "0.000" if text == "-0.000" else text


def budget_lines(command, clock, options, value, target, data, rule):
    """The budget as numbers, for the timer's own reading of -reference_pin or for registers at the mean."""
    arrivals = data["clocks"][clock]
    sides = [option for option in options if option in ("-max", "-min")]
    if len(sides) != len(options) or len(sides) > 1:
        raise SdcError(f"{command} with options {' '.join(options)}")
    lines = []
    for side in sides or ["-max", "-min"]:
        late_side = side == "-max"
        if rule == "mean":
            offset = arrivals["mean"]
            shift = offset if command == "set_input_delay" else -offset
            lines.append(f"{command} -clock {clock} {side} {figure(value + shift)} {target}")
            continue
        if command == "set_input_delay":
            offset = arrivals["late" if late_side else "early"]
            lines.append(f"{command} -clock {clock} {side} {figure(value + offset)} {target}")
            continue
        # an output is checked against the reference's early arrival for setup and its late one for hold,
        # with the credit of each port's launching register
        offset = arrivals["early" if late_side else "late"]
        groups = {}
        for name in port_names(target, data["ports"]):
            port = data["ports"][name]
            if port["direction"] != "output":
                raise SdcError(f"{name} is no output")
            credit = port[side[1:]] or 0.0
            groups.setdefault(figure(value - offset - credit), []).append(name)
        if len(groups) == 1:
            lines.append(f"{command} -clock {clock} {side} {next(iter(groups))} {target}")
        else:
            for number, names in sorted(groups.items(), key=lambda item: natural(min(item[1], key=natural))):
                listed = " ".join(sorted(names, key=natural))
                lines.append(f"{command} -clock {clock} {side} {number} [get_ports {{{listed}}}]")
    return lines


REFERENCE_NOTE = [
    "# Port budgets count from the arrival of their clock at a reference register, as the timer takes it.",
    "# An input's -max budget adds the late arrival and its -min budget the early one. An output's -max",
    "# budget takes off the early arrival and its -min budget the late one, and each output also gives up",
    "# the reconvergence credit that its launching register has against the reference.",
]


def clock_comment(clock, data, rule):
    arrivals = data["clocks"][clock]
    if rule == "mean":
        return [f"# registers outside are reached by {clock} at the block's mean latency, {arrivals['mean']:.3f} ps"]
    return [f"# {clock}: reference {arrivals['reference']} at {arrivals['early']:.3f} ps early and "
            f"{arrivals['late']:.3f} ps late, registers at {arrivals['mean']:.3f} ps on average"]


def convert(text, data, rule):
    clocks, lists, lines = {}, {}, []
    last_clock = None
    for line in text.splitlines():
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            lines.append(line)
            continue
        match = re.fullmatch(r"source\s+(\S+)", stripped)
        if match:
            if os.path.basename(match.group(1)) != "sdc.tcl":
                raise SdcError(f"sources {match.group(1)}")
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]", stripped)
        if match:
            variable, clock = match.groups()
            if clock not in data["clocks"]:
                raise SdcError(f"{clock} has no reference in the ports file")
            if rule == "reference" and not clocks:
                lines += REFERENCE_NOTE
            clocks[variable] = clock
            lines += clock_comment(clock, data, rule)
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(\[get_ports .*\])", stripped)
        if match:
            lists[match.group(1)] = match.group(2)
            continue
        if re.match(r"(set|proc)\s", stripped):
            raise SdcError(f"unknown variable or procedure: {stripped}")

        for variable, target in lists.items():
            stripped = re.sub(r"\$" + variable + r"\b", lambda _: target, stripped)
        fields = words(stripped)
        if fields[0] in SETTERS and len(fields) > 1 and fields[1].startswith("{*}$"):
            variable = fields[1][4:]
            if variable not in clocks:
                raise SdcError(f"unknown clock variable in: {stripped}")
            options = fields[2:-2]
            value = float(fields[-2])
            lines += budget_lines(fields[0], clocks[variable], options, value, fields[-1], data, rule)
        else:
            lines.append(stripped)
        if fields[0] == "create_clock":
            last_clock = len(lines)

    if last_clock is None:
        raise SdcError("no create_clock")
    lines[last_clock:last_clock] = ["set_propagated_clock [all_clocks]"]
    for line in lines:
        if not line.lstrip().startswith("#") and re.search(r"\$|\{\*\}|at_mean_arrival|mean_clock_arrival", line):
            raise SdcError(f"left unresolved: {line}")
    return lines


def header(data, script):
    source = data["source"]
    source = os.path.join(os.path.basename(os.path.dirname(source)), os.path.basename(source))
    layout = " and ".join(data["layout"])
    return [f"# generated by {script} (make views) from {source} and the routed layout",
            f"# ({layout}) for the {data['corner']} corner, whose clock arrivals the budgets hold"]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, ports, out = sys.argv[1:]
    try:
        data = read_ports(ports)
        with open(source) as handle:
            lines = convert(handle.read(), data, "reference")
    except (SdcError, OSError, ValueError) as error:
        sys.exit(f"FAIL delivered_sdc: {error}")
    with open(out, "w") as handle:
        handle.write("\n".join(header(data, "scripts/view_timing.tcl") + lines) + "\n")
    print(f"delivered_sdc: {out}")


if __name__ == "__main__":
    main()
