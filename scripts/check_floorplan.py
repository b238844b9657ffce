#!/usr/bin/env python3
"""Usage: check_floorplan.py LAYOUT.def [flow/config.mk] [flow/pin_order.txt]"""
import glob
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
ORIENT_PINS = {"N": "west", "FS": "west", "FN": "east", "S": "east"}


def read_config(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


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


def read_lef_sizes():
    sizes = {}
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    for path in glob.glob(os.path.join(platform, "*.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["CLASS"] and macro:
                sizes.setdefault(macro + "#class", " ".join(words[1:]).rstrip(" ;"))
    return sizes


def read_def(path):
    layout = {"units": 1000, "components": {}, "pins": {}, "blockages": [], "wire_layers": set()}
    section = None
    text = re.sub(r"^(\s*END\s+\w+)\s*$", r"\1 ;", open(path).read(), flags=re.M)
    statements = text.split(";")
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS") and len(words) <= 3:
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            layout["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            layout["die"] = [value / layout["units"] for value in numbers]
        elif section == "COMPONENTS" and words[0] == "-":
            placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            halo = re.search(r"\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
            layout["components"][words[1]] = {
                "master": words[2],
                "at": (int(placed.group(1)) / layout["units"], int(placed.group(2)) / layout["units"]) if placed else None,
                "orient": placed.group(3) if placed else None,
                "halo": halo is not None,
            }
        elif section == "PINS" and words[0] == "-":
            layer = re.search(r"\+\s+LAYER\s+(\w+)", statement)
            placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            use = re.search(r"\+\s+USE\s+(\w+)", statement)
            layout["pins"][words[1].replace("\\", "")] = {
                "layer": layer.group(1) if layer else None,
                "at": (int(placed.group(1)) / layout["units"], int(placed.group(2)) / layout["units"]) if placed else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        elif section == "BLOCKAGES" and words[0] == "-":
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if rect:
                layout["blockages"].append({
                    "placement": "PLACEMENT" in words,
                    "soft": "SOFT" in words,
                    "rect": [int(value) / layout["units"] for value in rect.groups()],
                })
        elif section == "NETS":
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement):
                layout["wire_layers"].add(layer)
    return layout


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else 0


def main():
    def_path = sys.argv[1]
    config = read_config(sys.argv[2] if len(sys.argv) > 2 else "flow/config.mk")
    groups = read_pin_order(sys.argv[3] if len(sys.argv) > 3 else "flow/pin_order.txt")
    sizes = read_lef_sizes()
    layout = read_def(def_path)
    failures = []

    def fail(message):
        failures.append(message)
        if len(failures) <= 20:
            print("FAIL", message)

    x_low, y_low, x_high, y_high = layout["die"][0], layout["die"][1], layout["die"][-2], layout["die"][-1]
    width, height = x_high - x_low, y_high - y_low
    aspect = float(config["CORE_ASPECT_RATIO"])
    min_channel = float(config["MIN_CHANNEL_WIDTH"])
    print(f"core {width:.3f} x {height:.3f} um")

    # outline
    if abs(height / width - aspect) > 0.005:
        fail(f"outline {width:.3f} x {height:.3f} um is not {1 / aspect:g}:1")
    if height < float(config["MIN_CORE_HEIGHT"]) - 1e-6:
        fail(f"core height {height:.3f} um is under {config['MIN_CORE_HEIGHT']} um")

    # macros and their sides
    macros = {}
    cell_area = 0.0
    cells = 0
    for name, component in layout["components"].items():
        size = sizes.get(component["master"])
        if size is None:
            fail(f"no LEF size for {component['master']}")
            continue
        if sizes.get(component["master"] + "#class", "").startswith("BLOCK"):
            if component["at"] is None:
                fail(f"macro {name} is not placed")
                continue
            wrapper = re.sub(r"[./]u_macro$", "", name)
            left, bottom = component["at"]
            rotated = component["orient"] in ("E", "W", "FE", "FW")
            macro_width, macro_height = (size[1], size[0]) if rotated else size
            macros[wrapper] = {"box": (left, bottom, left + macro_width, bottom + macro_height),
                               "orient": component["orient"], "halo": component["halo"], "area": size[0] * size[1]}
        else:
            cell_area += size[0] * size[1]
            cells += 1
    if len(macros) != 20:
        fail(f"{len(macros)} macros, expected 20")
    macro_area = sum(macro["area"] for macro in macros.values())

    # utilization, judged where the layout holds its cells
    target = float(config["CORE_UTILIZATION"])
    wide = sizes.get("fakeram_256x128", (16.72, 84.0))
    least_width = 16 * wide[0] + 8 * min_channel
    least_height = max(float(config["MIN_CORE_HEIGHT"]), 2 * wide[1])
    at_least_u = width <= max(least_width, least_height / aspect) + 2 * SITE_WIDTH
    if cells:
        utilization = 100.0 * (cell_area + macro_area) / (width * height)
        print(f"utilization {utilization:.1f}% ({cells} cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")
        if utilization < target - 1.0 and not at_least_u:
            fail(f"utilization {utilization:.1f}% is under the {target:g}% target and the outline is larger than the U needs")
        if utilization > target + 6.0:
            fail(f"utilization {utilization:.1f}% is over {target:g}% by more than repair should add")
    else:
        print("no standard cells in the layout, utilization not judged")

    # north row, columns and channels
    top_band = [macro for macro in macros.values() if macro["box"][3] > y_high - ROW_HEIGHT - 1e-6]
    spans = sorted(top_band, key=lambda macro: macro["box"][0])
    channels = []
    for left, right in zip(spans, spans[1:]):
        gap = right["box"][0] - left["box"][2]
        if gap > 1.0:
            channels.append((left["box"][2], right["box"][0]))
    if len(channels) != 8:
        fail(f"{len(channels)} channels along the north edge, expected 8")
    for start, end in channels:
        if end - start < min_channel - 1e-6:
            fail(f"channel at x {start:.3f} is {end - start:.3f} um wide, under {min_channel:g} um")
    if channels:
        print("channels " + " ".join(f"{end - start:.3f}" for start, end in channels) + " um")
    for wrapper, expected in (("u_original_s0_b0", "west"), ("u_original_s1_b0", "west"),
                              ("u_recon_s0_b3", "east"), ("u_recon_s1_b3", "east")):
        box = macros.get(wrapper, {}).get("box")
        if box is None:
            continue
        edge_gap = box[0] - x_low if expected == "west" else x_high - box[2]
        if edge_gap > SITE_WIDTH + 1e-6:
            fail(f"{wrapper} stands {edge_gap:.3f} um off the {expected} edge")
    for wrapper, macro in macros.items():
        box = macro["box"]
        if abs(round((box[0] - x_low) / SITE_WIDTH) * SITE_WIDTH - (box[0] - x_low)) > 1e-6:
            fail(f"{wrapper} at x {box[0]:.3f} is off the site grid")
        if not macro["halo"]:
            fail(f"{wrapper} has no halo")
        side = ORIENT_PINS.get(macro["orient"])
        if side is None:
            fail(f"{wrapper} is turned {macro['orient']}, so its pins leave the side edges")
            continue
        face = box[0] if side == "west" else box[2]
        reach = (face - min_channel, face) if side == "west" else (face, face + min_channel)
        if reach[0] < x_low - 1e-6 or reach[1] > x_high + 1e-6:
            fail(f"{wrapper} has its pins toward the {side} edge of the die")
        for other_name, other in macros.items():
            other_box = other["box"]
            if other_name == wrapper or other_box[3] <= box[1] or other_box[1] >= box[3]:
                continue
            if other_box[0] < reach[1] - 1e-6 and other_box[2] > reach[0] + 1e-6:
                fail(f"{wrapper} has its pins against {other_name}")

    # soft blockages over the channel mouths
    soft = [blockage["rect"] for blockage in layout["blockages"] if blockage["placement"] and blockage["soft"]]
    for start, end in channels:
        if not any(rect[0] <= start + 1e-6 and rect[2] >= end - 1e-6 and rect[3] >= y_high - ROW_HEIGHT
                   for rect in soft):
            fail(f"channel at x {start:.3f} has no soft placement blockage")

    # pins: edges, order and layers
    tolerance = 0.1
    listed = set()
    south_spans = []
    for group in groups:
        listed.update(group["ports"])
        xs = []
        for port in group["ports"]:
            pin = layout["pins"].get(port)
            if pin is None or pin["at"] is None:
                fail(f"pin {port} is missing or not placed")
                continue
            x, y = pin["at"]
            on_edge = {"south": abs(y - y_low) < tolerance, "north": abs(y - y_high) < tolerance,
                       "west": abs(x - x_low) < tolerance, "east": abs(x - x_high) < tolerance}[group["edge"]]
            if not on_edge:
                fail(f"pin {port} at ({x:.3f}, {y:.3f}) is not on the {group['edge']} edge")
            xs.append(x)
        if group["edge"] in ("south", "north") and xs != sorted(xs):
            fail(f"pins of the group from {group['ports'][0]} are out of their written order")
        if group["edge"] == "south" and xs:
            south_spans.append((group["ports"][0], min(xs), max(xs)))
    for (first, _, first_end), (second, second_start, _) in zip(south_spans, south_spans[1:]):
        if second_start <= first_end:
            fail(f"south group of {second} does not lie east of the group of {first}")
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in listed:
            fail(f"pin {name} is not in the pin order")
        if layer_number(pin["layer"]) > layer_number(config["MAX_ROUTING_LAYER"]):
            fail(f"pin {name} is on {pin['layer']}, above {config['MAX_ROUTING_LAYER']}")
    if layer_number(config["MAX_ROUTING_LAYER"]) > 7:
        fail(f"MAX_ROUTING_LAYER {config['MAX_ROUTING_LAYER']} lets signals above M7")
    for layer in sorted(layout["wire_layers"]):
        if layer_number(layer) > 7:
            fail(f"signal wiring on {layer}")

    if failures:
        print(f"check_floorplan: {len(failures)} failures in {def_path}")
        return 1
    print(f"check_floorplan: {def_path} meets the floorplan targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
