#!/usr/bin/env python3
"""usage: merge_liberty.py VIEWS CORNER

Mends the models of func and shift mode that scripts/view_timing.tcl wrote in VIEWS for CORNER,
adds the shift model's arcs of scan_clk, scan_in and scan_out to the function model and writes
VIEWS/platypus_pal_CORNER.lib. Every port that the block times in a mode must have its arcs.
"""
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from delivered_sdc import SdcError, read_ports  # noqa: E402

TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)
SCAN = re.compile(r"scan_(in|out)\[\d+\]")


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, name, arguments):
        self.name = name
        self.arguments = arguments
        self.children = []

    def groups(self, name=None):
        return [child for child in self.children if isinstance(child, Group) and name in (None, child.name)]

    def attribute(self, name):
        for child in self.children:
            if isinstance(child, tuple) and child[0] == name and child[1] == ":":
                return child[2].strip('"')
        return None

    def label(self):
        return ",".join(argument.strip('"') for argument in self.arguments)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"line {line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token[0] == "\\" or token.startswith("/*"):
            continue
        yield token


def parse(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    index = 0

    def statement():
        nonlocal index
        name = stream[index]
        index += 1
        if stream[index] == ":":
            value = []
            index += 1
            while stream[index] not in (";", "}"):
                value.append(stream[index])
                index += 1
            if stream[index] == ";":
                index += 1
            return (name, ":", " ".join(value))
        if stream[index] != "(":
            raise LibertyError(f"{path}: {name} is followed by {stream[index]!r}")
        index += 1
        arguments = []
        while stream[index] != ")":
            if stream[index] != ",":
                arguments.append(stream[index])
            index += 1
        index += 1
        if index < len(stream) and stream[index] == "{":
            index += 1
            group = Group(name, arguments)
            while stream[index] != "}":
                group.children.append(statement())
            index += 1
            return group
        if index < len(stream) and stream[index] == ";":
            index += 1
        return (name, "(", arguments)

    try:
        top = statement()
    except IndexError:
        raise LibertyError(f"{path}: ends inside a group")
    if not isinstance(top, Group) or top.name != "library" or index != len(stream):
        raise LibertyError(f"{path}: not one library group")
    return top


def write(group, handle, depth=0):
    indent = "  " * depth
    handle.write(f"{indent}{group.name} ({', '.join(group.arguments)}) {{\n")
    for child in group.children:
        if isinstance(child, Group):
            write(child, handle, depth + 1)
        elif child[1] == ":":
            handle.write(f"{indent}  {child[0]} : {child[2]};\n")
        elif child[0] == "values" and len(child[2]) > 1:
            separator = f", \\\n{indent}    "
            handle.write(f"{indent}  values ({separator.join(child[2])});\n")
        else:
            handle.write(f"{indent}  {child[0]} ({', '.join(child[2])});\n")
    handle.write(f"{indent}}}\n")


def cell(library):
    cells = library.groups("cell")
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells in library {library.label()}")
    return cells[0]


def pins(block):
    found = {}
    for group in block.groups():
        if group.name == "pin":
            found[group.label()] = group
        elif group.name == "bus":
            found.update(pins(group))
    return found


def arcs(pin):
    return [(timing.attribute("related_pin"), timing.attribute("timing_type")) for timing in pin.groups("timing")]


def check(library, ports, only=None):
    """Every arc of a port that the block times in the mode of PORTS, of the mode's clock or of ONLY."""
    found = pins(cell(library))
    missing = []
    for clock in ports["clocks"]:
        kinds = {kind for related, kind in arcs(found[clock])} if clock in found else set()
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if kind not in kinds:
                missing.append(f"{clock} {kind}")
    for name, port in sorted(ports["ports"].items()):
        if only and not only.fullmatch(name):
            continue
        kinds = {kind for related, kind in arcs(found[name]) if related in ports["clocks"]} if name in found else set()
        for check in ("setup", "hold"):
            if port[check] is None:
                continue
            if port["direction"] == "output" and not any(kind.endswith("_edge") for kind in kinds):
                missing.append(f"{name} clock to output")
            elif port["direction"] == "input" and not any(kind.startswith(check) for kind in kinds):
                missing.append(f"{name} {check}")
    if missing:
        raise LibertyError(f"missing arcs of {ports['mode']} mode: " + "; ".join(sorted(set(missing))[:10])
                           + (" ..." if len(set(missing)) > 10 else ""))


def merge(function, shift):
    """The shift model's arcs of scan_clk and of the scan ports against it, with their templates renamed."""
    shift_templates = {group.label(): group for group in shift.groups("lu_table_template")}
    names = {group.label() for group in function.groups("lu_table_template")}
    renamed = {}
    function_pins = pins(cell(function))
    count = 0
    for name, pin in sorted(pins(cell(shift)).items()):
        if name != "scan_clk" and not SCAN.fullmatch(name):
            continue
        target = function_pins.get(name)
        if target is None:
            raise LibertyError(f"{name} is missing in the function model")
        if "scan_clk" in {related for related, kind in arcs(target)}:
            raise LibertyError(f"{name} already has arcs of scan_clk in the function model")
        for timing in pin.groups("timing"):
            if name != "scan_clk" and timing.attribute("related_pin") != "scan_clk":
                continue
            for table in timing.groups():
                template = table.label()
                if template == "scalar":
                    continue
                if template not in shift_templates:
                    raise LibertyError(f"template {template} of {name} is not in the shift model")
                if template not in renamed:
                    renamed[template] = f"shift_{template}"
                    if renamed[template] in names:
                        raise LibertyError(f"template {renamed[template]} exists already")
                table.arguments = [renamed[template]]
            target.children.append(timing)
            count += 1
        if name == "scan_clk" and target.attribute("clock") is None:
            target.children.insert(0, ("clock", ":", "true"))
    if not count:
        raise LibertyError("the shift model has no arc of scan_clk")

    # the copied templates go after the function model's own
    last = max(index for index, child in enumerate(function.children)
               if isinstance(child, Group) and child.name == "lu_table_template")
    for template in sorted(renamed, key=lambda key: [int(part) if part.isdigit() else part
                                                      for part in re.split(r"(\d+)", key)]):
        group = shift_templates[template]
        group.arguments = [renamed[template]]
        last += 1
        function.children.insert(last, group)
    return count


def number(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def tables(timing, names):
    for table in timing.groups():
        if table.name in names:
            for index, child in enumerate(table.children):
                if isinstance(child, tuple) and child[0] == "values":
                    yield table, index, [[float(value) for value in row.strip('"').split(",")] for row in child[2]]


def store(table, index, rows):
    table.children[index] = ("values", "(", ['"' + ",".join(number(value) for value in row) + '"' for row in rows])


def template_index(template, name):
    for child in template.children:
        if isinstance(child, tuple) and child[0] == name and child[1] == "(":
            return child[2][0].strip('"').split(",")
    raise LibertyError(f"template {template.label()} has no {name}")


def read_notes(path):
    notes = {"derate": {}, "bound": [], "slews": [], "setup": {}}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if len(fields) == 3 and fields[0] == "derate" and fields[1] in ("early", "late"):
                    notes["derate"][fields[1]] = float(fields[2])
                elif len(fields) == 5 and fields[0] == "bound":
                    notes["bound"].append((fields[1], fields[2], float(fields[3])))
                elif fields[:1] == ["slews"] and len(fields) > 2:
                    notes["slews"] = [float(value) for value in fields[1:]]
                elif fields[:1] == ["setup"] and fields[2:3] in (["rise"], ["fall"]) \
                        and len(fields) == 3 + len(notes["slews"]) and notes["slews"]:
                    values = [None if value == "none" else float(value) for value in fields[3:]]
                    notes["setup"][(fields[1], fields[2])] = values
                elif fields:
                    raise ValueError
            except ValueError:
                raise LibertyError(f"{path}:{line_number}: unparsed line: {line.strip()}")
    if sorted(notes["derate"]) != ["early", "late"] or not notes["setup"]:
        raise LibertyError(f"{path}: no early and late derate, or no setup slacks")
    if notes["slews"][0] != 0:
        raise LibertyError(f"{path}: the setup slacks start at a slew of {notes['slews'][0]}")
    return notes


def interpolate(points, values, at):
    if at > points[-1]:
        raise LibertyError(f"a slew of {at} ps lies beyond the measured {points[-1]} ps")
    for index in range(1, len(points)):
        if at <= points[index]:
            share = (at - points[index - 1]) / (points[index] - points[index - 1])
            return values[index - 1] + share * (values[index] - values[index - 1])
    return values[0]


def mend(library, notes, only=None):
    """Derates on the delays, which the model leaves out while its checks hold them, the paths' own change
    of setup with the input slew, and the setup arcs of ports bounded by a max delay that ignores clock
    latency, which the model counts from the clock pin."""
    early, late = notes["derate"]["early"], notes["derate"]["late"]
    scaled = 0
    for name, pin in pins(cell(library)).items():
        edges = {}
        for timing in pin.groups("timing"):
            kind = timing.attribute("timing_type")
            if kind.endswith("_edge"):
                key = (timing.attribute("related_pin"), kind)
                edges.setdefault(key, []).append(timing)
                factor = early if timing.attribute("sdf_cond") == "1'b1" else late
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                factor = early if kind.startswith("min") else late
            elif kind.startswith(("setup_", "hold_")) or kind in ("min_pulse_width", "minimum_period"):
                continue
            else:
                raise LibertyError(f"{name} has an arc of type {kind}, which is not mended")
            for table, index, rows in tables(timing, ("cell_rise", "cell_fall")):
                store(table, index, [[value * factor for value in row] for row in rows])
                scaled += 1
        for key, timings in edges.items():
            if sorted(timing.attribute("sdf_cond") or "" for timing in timings) != ["", "1'b1"]:
                raise LibertyError(f"{name} has no pair of early and late arcs from {key[0]}")

    found = pins(cell(library))
    templates = {group.label(): group for group in library.groups("lu_table_template")}
    slewed = 0
    for (port, edge), slacks in sorted(notes["setup"].items()):
        if only and not only.fullmatch(port):
            continue
        timings = [timing for timing in found[port].groups("timing")
                   if timing.attribute("timing_type").startswith("setup_")] if port in found else []
        if None in slacks:
            if any(value is not None for value in slacks):
                raise LibertyError(f"{port} has a setup path at some slews only")
            continue
        if not timings:
            raise LibertyError(f"{port} has a setup path but no setup arc")
        # the paths' own change with the input slew in place of the model's, at every clock slew; a
        # port with arcs to several clocks drives one input buffer, so the change is the same for each
        change = [slacks[0] - value for value in slacks]
        for table, index, rows in [entry for timing in timings for entry in tables(timing, (f"{edge}_constraint",))]:
            template = templates.get(table.label())
            if template is None or template.attribute("variable_2") != "constrained_pin_transition":
                raise LibertyError(f"the setup arc of {port} has no input slew along its columns")
            columns = [float(value) for value in template_index(template, "index_2")]
            if len(columns) != len(rows[0]):
                raise LibertyError(f"the setup table of {port} does not fit its template")
            wanted = [interpolate(notes["slews"], change, column) for column in columns]
            store(table, index, [[value - (rows[0][column] - rows[0][0]) + wanted[column]
                                  for column, value in enumerate(row)] for row in rows])
            slewed += 1

    bounded = 0
    for port, clock, latency in notes["bound"]:
        if only and not only.fullmatch(port):
            continue
        timings = [timing for timing in found[port].groups("timing") if timing.attribute("related_pin") == clock
                   and timing.attribute("timing_type").startswith("setup_")] if port in found else []
        if not timings:
            raise LibertyError(f"{port} has no setup arc from {clock}")
        for timing in timings:
            for table, index, rows in tables(timing, ("rise_constraint", "fall_constraint")):
                template = templates.get(table.label())
                if template is None or template.attribute("variable_1") != "related_pin_transition":
                    raise LibertyError(f"the setup arc of {port} has no clock transition along its rows")
                # the row of an ideal clock, with the latency that the model took off put back
                store(table, index, [[value + latency for value in rows[0]] for _ in rows])
                bounded += 1
    return scaled, slewed, bounded


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    views, corner = sys.argv[1:]
    path = {(kind, mode): os.path.join(views, pattern.format(mode=mode, corner=corner))
            for mode in ("func", "shift")
            for kind, pattern in (("lib", "model_{mode}_{corner}.lib"), ("ports", "ports_{mode}_{corner}.txt"),
                                  ("notes", "model_{mode}_{corner}.txt"))}
    out = os.path.join(views, f"platypus_pal_{corner}.lib")
    try:
        function_modes = read_ports(path[("ports", "func")])
        shift_modes = read_ports(path[("ports", "shift")])
        function = parse(path[("lib", "func")])
        shift = parse(path[("lib", "shift")])
        check(function, function_modes)
        check(shift, shift_modes, SCAN)
        function_notes = read_notes(path[("notes", "func")])
        shift_notes = read_notes(path[("notes", "shift")])
        scaled, slewed, bounded = mend(function, function_notes)
        mend(shift, shift_notes, SCAN)
        count = merge(function, shift)
        check(function, function_modes)
        check(function, shift_modes, SCAN)
    except (LibertyError, SdcError, OSError, ValueError) as error:
        sys.exit(f"FAIL merge_liberty: {error}")
    layout = " and ".join(function_modes["layout"])
    derate = function_notes["derate"]
    ports = ", ".join(dict.fromkeys(port for port, clock, latency in function_notes["bound"]))
    with open(out, "w") as handle:
        handle.write(f"/* platypus_pal at {corner}, generated by scripts/merge_liberty.py (make views) from the timing\n"
                     f"   models of the routed layout ({layout}) in func mode, with the arcs of scan_clk, scan_in\n"
                     f"   and scan_out from shift mode. Where two arcs join the same pins, the one with\n"
                     f"   sdf_cond \"1'b1\" holds the early times. Delays and checks hold the block's derates\n"
                     f"   ({derate['early']:g} early, {derate['late']:g} late), so the model takes no other.\n"
                     f"   The setup arcs of {ports or 'no port'} hold the whole path to the synchronizer,\n"
                     f"   since those ports are bounded by a max delay that ignores clock latency. */\n")
        write(function, handle)
    print(f"merge_liberty: {corner}: {scaled} delay tables derated, {slewed} setup tables given the paths' slew "
          f"change, {bounded} setup tables of bounded ports mended, {count} arcs of shift mode added, {out}")


if __name__ == "__main__":
    main()
