#!/usr/bin/env python3
"""Usage: check_pins.py ABSTRACT.lef NETLIST.v ROUTED.def SOUTH_PINS.txt
                    [flow/pin_order.txt] [signoff/power_sources.toml] [flow/config.mk]"""
import os
import re
import sys

TOLERANCE = 1
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TURNS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


class Failures(list):
    def add(self, message):
        self.append(message)
        if len(self) <= 30:
            print(f"FAIL {message}")


def nm(value):
    return round(float(value) * 1000)


def show(rect):
    return "(" + " ".join(f"{value / 1000:.3f}" for value in rect) + ")"


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def same_rect(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def read_lef(path, failures):
    """The macro, its pins with their shapes, and its obstructions, all in nm."""
    macro = {"name": None, "size": None, "class": None, "origin": None, "pins": {}, "obstructions": {}}
    pin = port = layer = None
    in_obs = in_units = False
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        understood = True
        if in_units:
            if words == ["END", "UNITS"]:
                in_units = False
            elif keyword != "DATABASE":
                understood = False
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "SYMMETRY", "SITE"):
            pass
        elif keyword == "UNITS":
            in_units = True
        elif keyword == "MACRO" and len(words) == 2:
            macro["name"] = words[1]
        elif keyword == "CLASS" and pin is None:
            macro["class"] = " ".join(words[1:])
        elif keyword == "ORIGIN" and len(words) == 3:
            macro["origin"] = (nm(words[1]), nm(words[2]))
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (nm(words[1]), nm(words[3]))
        elif keyword == "PIN" and len(words) == 2:
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            pin_name = words[1]
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "SHAPE" and pin is not None:
            pass
        elif keyword == "PORT" and pin is not None:
            port, layer = [], None
        elif keyword == "OBS":
            in_obs, layer = True, None
        elif keyword == "LAYER" and len(words) == 2 and (port is not None or in_obs):
            layer = words[1]
        elif keyword == "RECT" and len(words) == 5 and layer is not None:
            try:
                values = [nm(word) for word in words[1:]]
            except ValueError:
                understood = False
            else:
                rect = (min(values[0], values[2]), min(values[1], values[3]),
                        max(values[0], values[2]), max(values[1], values[3]))
                if in_obs:
                    macro["obstructions"].setdefault(layer, []).append(rect)
                else:
                    pin["shapes"].append((layer, rect))
        elif words == ["END"] and port is not None:
            port = layer = None
        elif words == ["END"] and in_obs:
            in_obs, layer = False, None
        elif keyword == "END" and len(words) == 2 and pin is not None and words[1] == pin_name:
            pin = None
        elif keyword == "END" and len(words) == 2 and words[1] in (macro["name"], "LIBRARY"):
            pass
        else:
            understood = False
        if not understood:
            failures.add(f"{path}:{number}: line not understood: {line}")
    return macro


def read_def(path, failures):
    """Die and pins of the routed DEF, in nm."""
    layout = {"design": None, "die": None, "pins": {}}
    units = 1000
    statement, in_pins = "", False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if not in_pins:
            if words[0] == "DESIGN":
                layout["design"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                layout["die"] = tuple(value * 1000 // units for value in numbers[:4])
            elif words[0] == "PINS":
                in_pins = True
            continue
        if words[:2] == ["END", "PINS"]:
            break
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        text, statement = " ".join(statement.split()), ""
        name = text.split()[1].replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        use = re.search(r"\+ USE (\w+)", text)
        pin = {"direction": direction.group(1) if direction else None,
               "use": use.group(1) if use else "SIGNAL", "shapes": []}
        for port in re.split(r"\+ PORT\b", text)[1:] or [text]:
            placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            shapes = re.findall(r"\+ LAYER (\w+)(?: \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not placed or not shapes:
                failures.add(f"{path}: pin {name} has a port without a placement or a shape")
                continue
            a, b, c, d = TURNS[placed.group(3)]
            origin_x, origin_y = int(placed.group(1)), int(placed.group(2))
            for layer, *values in shapes:
                x1, y1, x2, y2 = (int(value) for value in values)
                xs = [origin_x + a * x + b * y for x, y in ((x1, y1), (x2, y2))]
                ys = [origin_y + c * x + d * y for x, y in ((x1, y1), (x2, y2))]
                rect = (min(xs), min(ys), max(xs), max(ys))
                pin["shapes"].append((layer, tuple(value * 1000 // units for value in rect)))
        layout["pins"][name] = pin
    return layout


def read_ports(path, module, failures):
    """Ports of the netlist's top module, bit by bit, with their direction."""
    text = open(path).read()
    start = re.search(r"^module\s+" + re.escape(module) + r"\b", text, re.M)
    if not start:
        failures.add(f"{path}: no module {module}")
        return {}
    end = text.find("endmodule", start.end())
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text[start.end():end], re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    return ports


def read_south(path, failures):
    rows = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6 or not words[0].isdigit():
            failures.add(f"{path}:{number}: line not understood: {line.strip()}")
            continue
        try:
            x = nm(words[2])
        except ValueError:
            failures.add(f"{path}:{number}: x {words[2]} is no number")
            continue
        rows.append({"order": int(words[0]), "name": words[1], "x": x, "layer": words[3],
                     "direction": words[4].upper(), "interface": words[5]})
    return rows


def read_pin_order(path):
    groups = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "group":
            groups.append({"edge": words[1], "ports": []})
            continue
        match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", line)
        if match:
            base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            groups[-1]["ports"] += [f"{base}[{bit}]" for bit in range(first, last + step, step)]
        else:
            groups[-1]["ports"].append(line)
    return groups


def read_sources(path):
    sources = {}
    for line in open(path):
        match = re.match(r"\s*sources\.(\w+)\s*=\s*\[(.*)\]\s*$", line)
        if match:
            sources[match.group(1)] = [(match_layer, nm(x), nm(y)) for match_layer, x, y in re.findall(
                r'\[\s*"(\w+)"\s*,\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\]', match.group(2))]
    return sources


def read_config(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_tech(path):
    """Routing layers in order, with their least spacing in nm."""
    layers, spacing, name, kind = [], {}, None, None
    for line in open(path):
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2 and name is None:
            name, kind = words[1], None
        elif name and words[:1] == ["TYPE"]:
            kind = words[1]
        elif name and words[:1] == ["SPACING"] and len(words) == 2:
            spacing.setdefault(name, nm(words[1]))
        elif name and words[:2] == ["END", name]:
            if kind == "ROUTING":
                layers.append(name)
            name = None
    return layers, spacing


def uncovered(die, rects):
    """Parts of the die that no rectangle covers, in horizontal bands."""
    cuts = sorted({die[1], die[3]} | {rect[1] for rect in rects} | {rect[3] for rect in rects})
    cuts = [y for y in cuts if die[1] <= y <= die[3]]
    gaps = []
    for bottom, top in zip(cuts, cuts[1:]):
        x = die[0]
        for x1, _, x2, _ in sorted(rect for rect in rects if rect[1] <= bottom and rect[3] >= top):
            if x1 > x:
                gaps.append((x, bottom, min(x1, die[2]), top))
            x = max(x, x2)
        if x < die[2]:
            gaps.append((x, bottom, die[2], top))
    return gaps


def klayout_pins(path, failures):
    """Pin shapes by name as KLayout reads the LEF."""
    try:
        import klayout.db as db
    except ImportError:
        failures.add("KLayout's Python module is missing, so the LEF was not read in KLayout")
        return None
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        failures.add(f"KLayout cannot read {path}: {error}")
        return None
    top = layout.top_cell()
    scale = round(layout.dbu * 1000)
    boxes, labels = {}, {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if "." not in name:
            continue
        layer, purpose = name.split(".", 1)
        for shape in top.shapes(index).each():
            if purpose == "PIN" and shape.is_box():
                box = shape.box
                boxes.setdefault(layer, []).append((box.left * scale, box.bottom * scale,
                                                    box.right * scale, box.top * scale))
            elif purpose == "LABEL" and shape.is_text():
                labels.setdefault(layer, []).append((shape.text.string, shape.text.x * scale, shape.text.y * scale))
    pins = {}
    for layer, texts in labels.items():
        for name, x, y in texts:
            for rect in boxes.get(layer, []):
                if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]:
                    pins.setdefault(name, set()).add((layer, rect))
    return pins


def main():
    if len(sys.argv) not in range(5, 9):
        sys.exit(__doc__)
    lef_path, netlist_path, def_path, south_path = sys.argv[1:5]
    order_path = sys.argv[5] if len(sys.argv) > 5 else "flow/pin_order.txt"
    sources_path = sys.argv[6] if len(sys.argv) > 6 else "signoff/power_sources.toml"
    config_path = sys.argv[7] if len(sys.argv) > 7 else "flow/config.mk"
    tech_path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                             "asap7_tech_1x_201209.lef")
    failures = Failures()
    for path in (lef_path, netlist_path, def_path, south_path, order_path, sources_path, config_path, tech_path):
        if not os.path.isfile(path):
            failures.add(f"no file {path}")
    if failures:
        sys.exit(1)

    macro = read_lef(lef_path, failures)
    layout = read_def(def_path, failures)
    ports = read_ports(netlist_path, layout["design"] or "platypus_pal", failures)
    south = read_south(south_path, failures)
    groups = read_pin_order(order_path)
    sources = read_sources(sources_path)
    config = read_config(config_path)
    routing, spacing = read_tech(tech_path)
    metals = [layer for layer in routing if re.fullmatch(r"M\d+", layer)]
    top_signal = config.get("MAX_ROUTING_LAYER", "M7")
    signal_layers = metals[:metals.index(top_signal) + 1]
    supply_layer = metals[-1]

    # the macro
    die = layout["die"]
    if die is None:
        failures.add(f"{def_path} has no DIEAREA")
        sys.exit(1)
    if macro["name"] != layout["design"]:
        failures.add(f"the LEF holds macro {macro['name']}, the DEF design {layout['design']}")
    if macro["class"] != "BLOCK":
        failures.add(f"macro class is {macro['class']}, not BLOCK")
    if macro["origin"] != (0, 0):
        failures.add(f"macro origin is {macro['origin']}, not 0 0")
    if macro["size"] != (die[2] - die[0], die[3] - die[1]):
        failures.add(f"macro size {macro['size']} nm differs from the die {die}")

    # names
    lef_signals = {name for name, pin in macro["pins"].items() if name not in SUPPLIES}
    def_signals = {name for name, pin in layout["pins"].items() if pin["use"] not in SUPPLIES.values()}
    for label, names in (("LEF", lef_signals), ("netlist", set(ports)), ("DEF", def_signals)):
        if not names:
            failures.add(f"the {label} has no signal pins")
    for label, names in (("LEF", lef_signals), ("netlist", set(ports))):
        for name in sorted(def_signals - names):
            failures.add(f"pin {name} of the DEF is missing from the {label}")
        for name in sorted(names - def_signals):
            failures.add(f"pin {name} of the {label} is not in the DEF")

    # layers, rectangles, directions
    lanes = {}
    for name in sorted(lef_signals & def_signals):
        lef_pin, def_pin = macro["pins"][name], layout["pins"][name]
        if lef_pin["direction"] != def_pin["direction"]:
            failures.add(f"pin {name} is {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
        if name in ports and ports[name] != def_pin["direction"]:
            failures.add(f"pin {name} is {ports[name]} in the netlist, {def_pin['direction']} in the DEF")
        if lef_pin["use"] != def_pin["use"]:
            failures.add(f"pin {name} has USE {lef_pin['use']} in the LEF, {def_pin['use']} in the DEF")
        if len(lef_pin["shapes"]) != len(def_pin["shapes"]):
            failures.add(f"pin {name} has {len(lef_pin['shapes'])} shapes in the LEF, "
                         f"{len(def_pin['shapes'])} in the DEF")
            continue
        for (lef_layer, lef_rect), (def_layer, def_rect) in zip(sorted(lef_pin["shapes"]), sorted(def_pin["shapes"])):
            if lef_layer != def_layer:
                failures.add(f"pin {name} is on {lef_layer} in the LEF, {def_layer} in the DEF")
            elif not same_rect(lef_rect, def_rect):
                failures.add(f"pin {name} on {lef_layer} is at {show(lef_rect)} in the LEF, "
                             f"{show(def_rect)} in the DEF")
            if lef_layer not in signal_layers:
                failures.add(f"pin {name} is on {lef_layer}, above {top_signal}")
                continue
            x1, y1, x2, y2 = lef_rect
            clear = spacing.get(lef_layer, 0)
            if y1 == die[1]:
                lane = (x1 - clear, die[1], x2 + clear, y2 + clear)
            elif y2 == die[3]:
                lane = (x1 - clear, y1 - clear, x2 + clear, die[3])
            elif x1 == die[0]:
                lane = (die[0], y1 - clear, x2 + clear, y2 + clear)
            elif x2 == die[2]:
                lane = (x1 - clear, y1 - clear, die[2], y2 + clear)
            else:
                failures.add(f"pin {name} at {show(lef_rect)} does not reach the die edge")
                continue
            lanes.setdefault(lef_layer, []).append((name, lane))

    # obstructions: every signal layer closed but for the lanes to the pins
    obstructions = macro["obstructions"]
    for layer in signal_layers:
        rects = obstructions.get(layer, [])
        if not rects:
            failures.add(f"no obstruction on {layer}")
            continue
        for name, lane in lanes.get(layer, []):
            blocking = [rect for rect in rects if overlaps(rect, lane)]
            if blocking:
                failures.add(f"pin {name} on {layer} is cut off by the obstruction {show(blocking[0])}")
        reach = 4 * max(spacing.get(layer, 0), 50)
        near = [lane for _, lane in lanes.get(layer, [])]
        for gap in uncovered(die, rects):
            if not any(gap[0] >= lane[0] - reach and gap[2] <= lane[2] + reach and gap[1] >= lane[1] - reach
                       and gap[3] <= lane[3] + reach for lane in near):
                failures.add(f"{layer} is open at {show(gap)}, away from every pin")
                break
    for layer in metals:
        if layer not in signal_layers and not obstructions.get(layer):
            failures.add(f"no obstruction for the supply metal on {layer}")

    # supply pins under the bumps
    pad = nm(config.get("BUMP_PAD", 16))
    supply_ports = 0
    for net, use in SUPPLIES.items():
        pin = macro["pins"].get(net)
        if pin is None:
            failures.add(f"the LEF has no pin {net}")
            continue
        if pin["use"] != use:
            failures.add(f"pin {net} has USE {pin['use']}, not {use}")
        points = sources.get(net, [])
        if not points:
            failures.add(f"{sources_path} lists no sources of {net}")
        shapes = pin["shapes"]
        for layer, rect in shapes:
            if layer != supply_layer:
                failures.add(f"pin {net} has a port on {layer}, not {supply_layer}")
            inside = [(x, y) for _, x, y in points if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]
            if len(inside) != 1:
                failures.add(f"port {show(rect)} of {net} holds {len(inside)} bump feed points")
            elif rect[1] < inside[0][1] - pad // 2 or rect[3] > inside[0][1] + pad // 2:
                failures.add(f"port {show(rect)} of {net} reaches beyond the pad at {show(inside[0])}")
            for blocked in obstructions.get(layer, []):
                if overlaps(blocked, rect):
                    failures.add(f"port {show(rect)} of {net} lies under the obstruction {show(blocked)}")
                    break
        for layer, x, y in points:
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for _, rect in shapes):
                failures.add(f"bump feed point {show((x, y))} of {net} has no port")
        supply_ports += len(shapes)

    # south edge against the DEF and the committed order
    def_south = {}
    for name in def_signals:
        for layer, rect in layout["pins"][name]["shapes"]:
            if rect[1] == die[1]:
                def_south[name] = (layer, (rect[0] + rect[2]) // 2)
    listed = [row["name"] for row in south]
    if not listed:
        failures.add(f"{south_path} lists no pins")
    for name in sorted(set(def_south) - set(listed)):
        failures.add(f"south pin {name} of the DEF is missing from {south_path}")
    for row in south:
        if row["name"] not in def_south:
            failures.add(f"{row['name']} of {south_path} is not on the south edge of the DEF")
            continue
        layer, x = def_south[row["name"]]
        if row["layer"] != layer:
            failures.add(f"south pin {row['name']} is on {row['layer']} in {south_path}, {layer} in the DEF")
        if abs(row["x"] - x) > TOLERANCE:
            failures.add(f"south pin {row['name']} is at x {row['x'] / 1000:.3f} in {south_path}, "
                         f"{x / 1000:.3f} in the DEF")
        if row["direction"] != layout["pins"][row["name"]]["direction"]:
            failures.add(f"south pin {row['name']} is {row['direction']} in {south_path}")
        if not row["name"].startswith(row["interface"] + "_"):
            failures.add(f"south pin {row['name']} is given the interface {row['interface']}")
    if [row["order"] for row in south] != list(range(1, len(south) + 1)):
        failures.add(f"{south_path} is not numbered 1 to {len(south)} in order")
    xs = [row["x"] for row in south]
    if xs != sorted(xs):
        failures.add(f"{south_path} does not run west to east")
    committed = [port for group in groups if group["edge"] == "south" for port in group["ports"]]
    if listed != committed:
        first = next((index for index, pair in enumerate(zip(listed, committed)) if pair[0] != pair[1]),
                     min(len(listed), len(committed)))
        failures.add(f"south order departs from {order_path} at position {first + 1}: "
                     f"{listed[first] if first < len(listed) else 'end'} against "
                     f"{committed[first] if first < len(committed) else 'end'}")

    # the same pins as KLayout reads them
    read = klayout_pins(lef_path, failures)
    if read is not None:
        for name, pin in sorted(macro["pins"].items()):
            if read.get(name, set()) != set(pin["shapes"]):
                failures.add(f"KLayout reads pin {name} with {len(read.get(name, set()))} shapes, "
                             f"the LEF holds {len(pin['shapes'])}")
        for name in sorted(set(read) - set(macro["pins"])):
            failures.add(f"KLayout reads a pin {name} that the LEF parse did not find")

    if failures:
        print(f"check_pins: {len(failures)} failures")
        sys.exit(1)
    pin_layers = sorted({layer for name in lef_signals for layer, _ in macro["pins"][name]["shapes"]})
    print(f"check_pins: PASS {len(macro['pins'])} pins ({len(lef_signals)} signal on {', '.join(pin_layers)}, "
          f"VDD and VSS with {supply_ports} ports on {supply_layer}), LEF, netlist, DEF and KLayout agree, "
          f"{len(south)} south pins in the committed order")


if __name__ == "__main__":
    main()
