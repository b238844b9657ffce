#!/usr/bin/env python3
"""Usage: abstract_lef.py ROUTED.def TECH.lef flow/config.mk OUT.lef"""
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
SUPPLY_USES = ("POWER", "GROUND")


def fail(message):
    sys.exit(f"abstract_lef: {message}")


def read_config(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_tech(path):
    """Routing layers in order, with their pitch in um."""
    layers, name, kind = [], None, None
    pitches = {}
    for line in open(path):
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2 and name is None:
            name, kind = words[1], None
        elif name and words[:1] == ["TYPE"]:
            kind = words[1]
        elif name and words[:1] == ["PITCH"]:
            pitches[name] = float(words[1])
        elif name and words[:2] == ["END", name]:
            if kind == "ROUTING":
                layers.append(name)
            name = None
    return layers, pitches


def box(points):
    xs = [x for x, y in points]
    ys = [y for x, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def via_shapes(statement):
    """Metal rectangles of a DEF via, by layer, around its origin."""
    shapes = {}
    for layer, x1, y1, x2, y2 in re.findall(
            r"\+\s*RECT\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
        shapes.setdefault(layer, []).append(box([(int(x1), int(y1)), (int(x2), int(y2))]))
    if "VIARULE" not in statement:
        return shapes

    def numbers(keyword, count):
        match = re.search(r"\+\s*" + keyword + r"((?:\s+-?\d+){" + str(count) + "})", statement)
        return [int(word) for word in match.group(1).split()] if match else None

    layers = re.search(r"\+\s*LAYERS\s+(\w+)\s+(\w+)\s+(\w+)", statement)
    cut, spacing = numbers("CUTSIZE", 2), numbers("CUTSPACING", 2)
    enclosure, rowcol = numbers("ENCLOSURE", 4), numbers("ROWCOL", 2) or [1, 1]
    origin, offset = numbers("ORIGIN", 2) or [0, 0], numbers("OFFSET", 4) or [0, 0, 0, 0]
    if not (layers and cut and spacing and enclosure):
        fail(f"via rule not understood: {statement.strip()[:120]}")
    rows, columns = rowcol
    width = columns * cut[0] + (columns - 1) * spacing[0]
    height = rows * cut[1] + (rows - 1) * spacing[1]
    for layer, (grow_x, grow_y), (shift_x, shift_y) in (
            (layers.group(1), enclosure[0:2], offset[0:2]), (layers.group(3), enclosure[2:4], offset[2:4])):
        x, y = origin[0] + shift_x, origin[1] + shift_y
        shapes.setdefault(layer, []).append(
            (x - width // 2 - grow_x, y - height // 2 - grow_y, x + width - width // 2 + grow_x,
             y + height - height // 2 + grow_y))
    return shapes


def read_def(path, upper_layers):
    """Die, pins and the supply metal on the layers above the signal layers."""
    layout = {"units": 1000, "die": None, "pins": [], "wires": {}, "via_metal": {}, "vias": {}}
    section, statement, net = None, "", None
    signal_upper = 0
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == section:
            section = None
            continue
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                layout["die"] = box(list(zip(numbers[0::2], numbers[1::2])))
            elif words[0] in ("VIAS", "PINS", "SPECIALNETS", "NETS"):
                section, statement = words[0], ""
            continue

        if section == "NETS":
            # signals must stay below the supply layers for the obstructions to hold
            if any(layer in words for layer in upper_layers):
                signal_upper += 1
            continue

        if section in ("VIAS", "PINS"):
            statement += " " + line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            name = text.split()[1]
            if section == "VIAS":
                layout["vias"][name] = via_shapes(text)
            else:
                layout["pins"].append(read_pin(name, text))
            continue

        # special nets, one wire or via a line
        if words[0] == "-":
            net = words[1]
            continue
        match = re.match(r"\s*(?:\+\s*ROUTED|NEW)\s+(\w+)\s+(\d+)(.*)$", line)
        if not match:
            if re.search(r"\bM\d+\b", line) and any(layer in words for layer in upper_layers):
                fail(f"special wiring not understood: {line.strip()}")
            continue
        layer, width, rest = match.group(1), int(match.group(2)), match.group(3)
        points, last = [], None
        for x, y, extension in re.findall(r"\(\s*(\S+)\s+(\S+)\s*(\S*)\s*\)", rest):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if extension not in ("", "0") and layer in upper_layers:
                fail(f"special wire with an extension on {layer}: {line.strip()}")
            points.append((x, y))
            last = (x, y)
        via = re.search(r"\)\s*(\w+)\s*;?\s*$", rest)
        if via and via.group(1) in layout["vias"]:
            x, y = points[-1]
            for via_layer, rects in layout["vias"][via.group(1)].items():
                if via_layer in upper_layers:
                    layout["via_metal"].setdefault(via_layer, []).extend(
                        (x + x1, y + y1, x + x2, y + y2) for x1, y1, x2, y2 in rects)
        elif via:
            fail(f"special wiring uses the undefined via {via.group(1)}")
        if layer not in upper_layers or width == 0:
            continue
        half = width // 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 == x2:
                rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            elif y1 == y2:
                rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                fail(f"diagonal special wire on {layer}: {line.strip()}")
            layout["wires"].setdefault((net, layer), []).append(rect)
    if layout["die"] is None or not layout["pins"]:
        fail(f"{path} has no DIEAREA or no PINS")
    if signal_upper:
        fail(f"{signal_upper} signal wires of {path} use {' or '.join(upper_layers)}")
    return layout


def read_pin(name, text):
    direction = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
    use = re.search(r"\+\s*USE\s+(\w+)", text)
    pin = {"name": name.replace("\\", ""), "direction": direction.group(1) if direction else "INOUT",
           "use": use.group(1) if use else "SIGNAL", "shapes": []}
    ports = re.split(r"\+\s*PORT\b", text)
    for port in ports[1:] if len(ports) > 1 else ports:
        placed = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
        if not placed:
            continue
        x, y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
        turn = ORIENTATIONS[orientation]
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+\s*LAYER\s+(\w+)(?:\s+\w+\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                port):
            corners = [turn(int(x1), int(y1)), turn(int(x2), int(y2))]
            left, bottom, right, top = box(corners)
            pin["shapes"].append((layer, (left + x, bottom + y, right + x, top + y)))
    if re.search(r"\+\s*(?:POLYGON|VIA)\b", text):
        fail(f"pin {pin['name']} has shapes other than rectangles")
    if not pin["shapes"]:
        fail(f"pin {pin['name']} is not placed")
    return pin


def subtract(rect, holes):
    """rect less the holes, as rectangles cut in horizontal bands and joined again upwards."""
    x_low, y_low, x_high, y_high = rect
    holes = [(max(x1, x_low), max(y1, y_low), min(x2, x_high), min(y2, y_high)) for x1, y1, x2, y2 in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    cuts = sorted({y_low, y_high} | {hole[1] for hole in holes} | {hole[3] for hole in holes})
    pieces, open_pieces = [], {}
    for bottom, top in zip(cuts, cuts[1:]):
        spans, x = [], x_low
        for x1, _, x2, _ in sorted(hole for hole in holes if hole[1] <= bottom and hole[3] >= top):
            if x1 > x:
                spans.append((x, x1))
            x = max(x, x2)
        if x < x_high:
            spans.append((x, x_high))
        still_open = {}
        for span in spans:
            start = open_pieces.pop(span, bottom)
            still_open[span] = start
        pieces += [(x1, start, x2, bottom) for (x1, x2), start in open_pieces.items()]
        open_pieces = still_open
    pieces += [(x1, start, x2, y_high) for (x1, x2), start in open_pieces.items()]
    return sorted(pieces, key=lambda piece: (piece[1], piece[0]))


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def bump_ports(layout, config, layer):
    """Strap metal under each bump pad: VDD bumps on the pitch from half a pitch in, VSS half a pitch off."""
    units = layout["units"]
    pitch = round(float(config.get("BUMP_PITCH", 50)) * units)
    pad = round(float(config.get("BUMP_PAD", 16)) * units)
    x_low, y_low, x_high, y_high = layout["die"]
    ports = {}
    for net, offset in (("VDD", pitch // 2), ("VSS", pitch)):
        straps = [rect for rect in layout["wires"].get((net, layer), []) if rect[2] - rect[0] < rect[3] - rect[1]]
        ports[net] = []
        y = y_low + offset
        while y < y_high:
            x = x_low + offset
            while x < x_high:
                for left, bottom, right, top in straps:
                    centre, width = (left + right) / 2, right - left
                    if abs(centre - x) <= (pad - width) / 2 and bottom <= y <= top:
                        ports[net].append((left, max(bottom, y - pad // 2), right, min(top, y + pad // 2)))
                x += pitch
            y += pitch
        if not ports[net]:
            fail(f"no {layer} strap of {net} lies under a bump")
        ports[net].sort(key=lambda rect: (rect[1], rect[0]))
    return ports


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    def_path, tech_path, config_path, out_path = sys.argv[1:]
    config = read_config(config_path)
    routing, pitches = read_tech(tech_path)
    top_signal = config.get("MAX_ROUTING_LAYER", "M7")
    if top_signal not in routing:
        fail(f"MAX_ROUTING_LAYER {top_signal} is no routing layer of {tech_path}")
    signal_layers = [layer for layer in routing[:routing.index(top_signal) + 1] if re.fullmatch(r"M\d+", layer)]
    upper_layers = [layer for layer in routing[routing.index(top_signal) + 1:] if re.fullmatch(r"M\d+", layer)]
    layout = read_def(def_path, upper_layers)
    units = layout["units"]
    x_low, y_low, x_high, y_high = layout["die"]
    if (x_low, y_low) != (0, 0):
        fail(f"die starts at ({x_low}, {y_low}), not at the origin")

    def um(value):
        return f"{value / units:.3f}"

    def rect_line(rect):
        return "        RECT " + " ".join(um(value) for value in rect) + " ;"

    # signal pins, each with a clear lane to the die edge
    # the lane keeps one track pitch beside and behind the pin, so that a wire on the pin's own track
    # still meets the end-of-line spacing to the obstruction
    signals = [pin for pin in layout["pins"] if pin["use"] not in SUPPLY_USES]
    holes = {}
    for pin in signals:
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            if layer not in signal_layers:
                fail(f"pin {pin['name']} is on {layer}, outside {signal_layers[0]} to {top_signal}")
            clear = round(pitches[layer] * units)
            if y1 == y_low:
                hole = (x1 - clear, y_low, x2 + clear, y2 + clear)
            elif y2 == y_high:
                hole = (x1 - clear, y1 - clear, x2 + clear, y_high)
            elif x1 == x_low:
                hole = (x_low, y1 - clear, x2 + clear, y2 + clear)
            elif x2 == x_high:
                hole = (x1 - clear, y1 - clear, x_high, y2 + clear)
            else:
                fail(f"pin {pin['name']} does not touch the die edge")
            holes.setdefault(layer, []).append(hole)

    # supply pins on the top layer under the bumps, the rest of the supply metal as obstruction
    top_layer = upper_layers[-1]
    ports = bump_ports(layout, config, top_layer)
    port_rects = ports["VDD"] + ports["VSS"]
    supply_uses = {pin["name"]: (pin["direction"], pin["use"]) for pin in layout["pins"] if pin["use"] in SUPPLY_USES}
    for net in ("VDD", "VSS"):
        if net not in supply_uses:
            fail(f"the DEF has no supply pin {net}")

    lines = [
        "# generated by scripts/abstract_lef.py from the routed DEF (make views); edits are overwritten",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "MACRO platypus_pal",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN platypus_pal 0 0 ;",
        f"  SIZE {um(x_high - x_low)} BY {um(y_high - y_low)} ;",
        "  SYMMETRY X Y ;",
    ]
    for pin in signals:
        lines += [f"  PIN {pin['name']}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;", "    PORT"]
        for layer, rect in pin["shapes"]:
            lines += [f"      LAYER {layer} ;", rect_line(rect)]
        lines += ["    END", f"  END {pin['name']}"]
    for net in ("VDD", "VSS"):
        direction, use = supply_uses[net]
        lines += [f"  PIN {net}", f"    DIRECTION {direction} ;", f"    USE {use} ;"]
        for rect in ports[net]:
            lines += ["    PORT", f"      LAYER {top_layer} ;", rect_line(rect), "    END"]
        lines += [f"  END {net}"]

    lines.append("  OBS")
    counts = {}
    for layer in signal_layers:
        rects = subtract(layout["die"], holes.get(layer, []))
        counts[layer] = len(rects)
        lines.append(f"    LAYER {layer} ;")
        lines += [rect_line(rect) for rect in rects]
    for layer in upper_layers:
        wires = sorted(rect for key, rects in layout["wires"].items() if key[1] == layer for rect in rects)
        # via metal that sticks out of the wires is kept as a shape of its own
        shapes = wires + sorted(set(rect for rect in layout["via_metal"].get(layer, [])
                                    if not any(inside(rect, wire) for wire in wires)))
        rects = []
        for rect in shapes:
            rects += subtract(rect, port_rects if layer == top_layer else [])
        rects = sorted(set(rects), key=lambda rect: (rect[1], rect[0], rect[3], rect[2]))
        if not rects:
            fail(f"no supply metal on {layer}")
        counts[layer] = len(rects)
        lines.append(f"    LAYER {layer} ;")
        lines += [rect_line(rect) for rect in rects]
    lines += ["  END", "END platypus_pal", "", "END LIBRARY", ""]

    with open(out_path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"abstract_lef: {len(signals)} signal pins, VDD {len(ports['VDD'])} and VSS {len(ports['VSS'])} "
          f"ports on {top_layer}, obstruction rectangles "
          + ", ".join(f"{layer} {count}" for layer, count in counts.items()))


if __name__ == "__main__":
    main()
