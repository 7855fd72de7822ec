#!/usr/bin/env python3
"""Hold a placed layout and the layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

# targets of the specification, sections Floorplan, Test and Timing budgets
TARGET_UTILIZATION = 0.63
TARGET_ASPECT = 1.6
TARGET_SIDES = {
    "left": ["evt_*"],
    "right": ["eg_*"],
    "top": ["ftm_*"],
}
TARGET_CHAINS = 32
CHAIN_BALANCE = 0.02
PORT_REGISTER_REACH = {"evt_*": 20.0}
GRID_TOLERANCE = 0.001


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.failed += 1

    def note(self, name, text):
        print(f"NOTE {name}: {text}")


def tcl_words(text):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            depth = 0
            start = position
            while True:
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            words.append(text[start + 1:position])
            position += 1
        else:
            start = position
            while position < len(text) and not text[position].isspace():
                position += 1
            words.append(text[start:position])
    return words


def read_settings(path):
    """Plain `set NAME VALUE` lines of the layout settings; braces may span lines."""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        rest = text[match.end():]
        if rest.startswith("{"):
            depth = 0
            for end, char in enumerate(rest):
                depth += char == "{"
                depth -= char == "}"
                if depth == 0:
                    break
            settings[match.group(1)] = rest[1:end]
        else:
            settings[match.group(1)] = rest.split("\n", 1)[0].strip()
    return settings


def read_lefs(lef_dir):
    masters = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL", "rects": []}
            elif pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "RECT":
                masters[name]["pins"][pin]["rects"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def def_statements(path):
    """Yield (section, statement) pairs of a DEF file."""
    section = None
    buffer = []
    for line in open(path):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if section is None:
            words = stripped.split()
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS"):
                section = words[0]
                continue
            yield None, stripped
            continue
        if stripped.startswith("END " + section):
            section = None
            buffer = []
            continue
        buffer.append(stripped)
        if stripped.endswith(";"):
            yield section, " ".join(buffer)
            buffer = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": [], "rows": [], "die": None, "units": 1000.0}
    for section, statement in def_statements(path):
        words = statement.split()
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = tuple(numbers[:4])
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
        elif section == "COMPONENTS":
            name, master = words[1], words[2]
            location = None
            orient = "N"
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    location = (float(words[index + 2]), float(words[index + 3]))
                    orient = words[index + 5]
            design["components"][name] = {"master": master, "location": location, "orient": orient}
        elif section == "PINS":
            name = words[1]
            pin = {"net": words[4] if words[3] == "NET" else name, "layer": None, "rect": None, "location": None,
                   "use": ""}
            for index, word in enumerate(words):
                if word == "LAYER":
                    pin["layer"] = words[index + 1]
                    numbers = [float(value) for value in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)]
                    pin["rect"] = tuple(numbers[:4])
                elif word in ("PLACED", "FIXED", "FIRM"):
                    pin["location"] = (float(words[index + 2]), float(words[index + 3]))
                elif word == "USE":
                    pin["use"] = words[index + 1]
            design["pins"][name] = pin
        elif section == "NETS":
            name = words[1]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
            design["nets"][name] = {"connections": connections, "layers": layers}
        elif section == "SPECIALNETS":
            name = words[1]
            layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(\S+)", statement))
            design["special"].append((name, layers))
    return design


def matches(name, pattern):
    """Tcl-style port pattern, where brackets are bus indices and not a set."""
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def placed_box(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"][0] / units, component["location"][1] / units
    return (x, y, x + width, y + height)


def pin_edge(master, orient):
    """Edge of the placed macro that its signal pins lie on."""
    width, _ = master["size"]
    xs = []
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for rect in pin["rects"]:
            xs.append((rect[0] + rect[2]) / 2.0)
    if not xs:
        return None
    left = sum(1 for x in xs if x < width / 2.0) >= len(xs) / 2.0
    if orient in ("FN", "S"):
        left = not left
    return "left" if left else "right"


def check_outline(report, design, settings):
    units = design["units"]
    die = [value / units for value in design["die"]]
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    ok = abs(aspect - TARGET_ASPECT) <= 0.005 * TARGET_ASPECT and float(settings["core_aspect"]) == TARGET_ASPECT
    report.result(ok, "outline", f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {aspect:.3f}:1 "
                  f"(target {TARGET_ASPECT}:1, setting {settings['core_aspect']})")
    row_step = float(settings["row_step"])
    height = core[3] - core[1]
    on_grid = abs(height / row_step - round(height / row_step)) < GRID_TOLERANCE
    report.result(on_grid, "outline grid", f"core height {height:.3f} um on the {row_step} um step")
    return core


def check_utilization(report, design, masters, core, settings):
    units = design["units"]
    cells = macros = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        else:
            cells += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cells + macros) / core_area
    ceiling = float(settings["utilization_ceiling"])
    setting = float(settings["core_utilization"])
    ok = setting == TARGET_UTILIZATION and TARGET_UTILIZATION - 0.01 <= utilization <= ceiling
    report.result(ok, "utilization",
                  f"{100 * utilization:.1f} % ({cells:.0f} um2 of cells and {macros:.0f} um2 of macros over "
                  f"{core_area:.0f} um2); start {100 * TARGET_UTILIZATION:.0f} %, setting {100 * setting:.0f} %, "
                  f"ceiling {100 * ceiling:.0f} %")
    unplaced = [name for name, component in design["components"].items() if component["location"] is None]
    report.result(not unplaced, "placed", f"{len(unplaced)} instances without a place"
                  + (f", first {unplaced[0]}" if unplaced else ""))


def macro_list(design, masters):
    units = design["units"]
    result = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master and master["class"].startswith("BLOCK") and component["location"]:
            result.append((name, component, placed_box(component, masters, units)))
    return result


def check_macros(report, design, masters, core, settings):
    macros = macro_list(design, masters)
    channel = float(settings["pin_channel"])
    site = design["rows"][0][3] / design["units"] if design["rows"] else 0.054
    track = float(settings["track_step"])
    # stacked macros keep their halos apart
    stack_gap = 2 * float(settings["macro_halo_y"]) + 0.1
    faults = []
    for name, component, box in macros:
        edge = pin_edge(masters[component["master"]], component["orient"])
        if edge is None:
            continue
        if abs(((box[0] - core[0]) / site) - round((box[0] - core[0]) / site)) > GRID_TOLERANCE:
            faults.append(f"{name} off the site grid at x {box[0]:.3f}")
        if abs((box[1] / track) - round(box[1] / track)) > GRID_TOLERANCE:
            faults.append(f"{name} off the M4 track grid at y {box[1]:.3f}")
        facing = None
        for other_name, other, other_box in macros:
            if other_name == name or not (other_box[1] < box[3] and box[1] < other_box[3]):
                continue
            if edge == "left" and other_box[2] <= box[0] + GRID_TOLERANCE:
                gap = box[0] - other_box[2]
            elif edge == "right" and other_box[0] >= box[2] - GRID_TOLERANCE:
                gap = other_box[0] - box[2]
            else:
                continue
            if facing is None or gap < facing[0]:
                facing = (gap, other_name, other)
        if facing is None:
            faults.append(f"{name} ({component['orient']}) has its pins towards a band, not a channel")
        else:
            gap, other_name, other = facing
            other_edge = pin_edge(masters[other["master"]], other["orient"])
            if gap < channel - GRID_TOLERANCE:
                faults.append(f"{name} ({component['orient']}) faces {other_name} across {gap:.2f} um, "
                              f"less than the {channel} um channel")
            elif other_edge == edge:
                faults.append(f"{name} ({component['orient']}) faces the back of {other_name} ({other['orient']})")
        touches_edge = abs(box[1] - core[1]) < 0.1 or abs(box[3] - core[3]) < 0.1
        stacked = any(abs(other_box[3] - box[1]) < stack_gap or abs(other_box[1] - box[3]) < stack_gap
                      for other_name, other, other_box in macros
                      if other_name != name and other_box[0] < box[2] and box[0] < other_box[2])
        if not (touches_edge or stacked):
            faults.append(f"{name} is neither flush with the north or south core edge nor stacked on a macro")
    report.result(not faults, "macros", f"{len(macros)} macros, each facing its pair across a channel"
                  if not faults else "; ".join(faults[:6]) + (f" and {len(faults) - 6} more" if len(faults) > 6 else ""))
    return macros


def check_keepouts(report, design, masters, macros, settings):
    units = design["units"]
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    keepouts = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y, name) for name, _, box in macros]
    buckets = defaultdict(list)
    for keepout in keepouts:
        for column in range(int(keepout[0] // 20), int(keepout[2] // 20) + 1):
            buckets[column].append(keepout)
    intruders = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"].startswith("BLOCK") or component["location"] is None:
            continue
        box = placed_box(component, masters, units)
        for keepout in buckets[int(box[0] // 20)] + buckets[int(box[2] // 20)]:
            if overlaps(box, keepout):
                intruders.append(f"{name} in the halo of {keepout[4]}")
                break
    report.result(not intruders, "keep-outs", f"no cell within {halo_x} x {halo_y} um of a macro" if not intruders
                  else f"{len(intruders)} cells in macro halos, first {intruders[0]}")

    # Each channel keeps the area for the hold buffers at its macros' inputs.
    buffer = masters[settings["hold_buffer_cell"]]["size"]
    buffer_area = buffer[0] * buffer[1] * float(settings["hold_buffers_per_pin"])
    short = []
    channels = 0
    for name, component, box in macros:
        master = masters[component["master"]]
        if pin_edge(master, component["orient"]) != "right":
            continue
        partner = None
        for other_name, other, other_box in macros:
            if other_name != name and other_box[0] >= box[2] - GRID_TOLERANCE and other_box[1] < box[3] \
                    and box[1] < other_box[3] and pin_edge(masters[other["master"]], other["orient"]) == "left":
                if partner is None or other_box[0] < partner[2][0]:
                    partner = (other_name, other, other_box)
        if partner is None:
            continue
        channels += 1
        area = (box[2], max(box[1], partner[2][1]), partner[2][0], min(box[3], partner[2][3]))
        inputs = sum(1 for member in (master, masters[partner[1]["master"]]) for pin in member["pins"].values()
                     if pin["direction"] == "INPUT" and pin["use"] == "SIGNAL")
        reserve = inputs * buffer_area
        used = 0.0
        for cell_name, cell in design["components"].items():
            cell_master = masters.get(cell["master"])
            if cell_master is None or cell_master["class"].startswith("BLOCK") or cell["location"] is None:
                continue
            x, y = cell["location"][0] / units, cell["location"][1] / units
            if area[0] <= x < area[2] and area[1] <= y < area[3]:
                used += cell_master["size"][0] * cell_master["size"][1]
        free = (area[2] - area[0] - 2 * halo_x) * (area[3] - area[1]) - used
        if free < reserve:
            short.append(f"channel at x {area[0]:.1f} y {area[1]:.1f} has {free:.0f} um2 free for {reserve:.0f}")
    report.result(not short, "hold room", f"{channels} channels keep room for {settings['hold_buffers_per_pin']} "
                  f"buffers a macro input" if not short else "; ".join(short[:4]))


def check_pins(report, design, settings, macros, masters):
    units = design["units"]
    die = [value / units for value in design["die"]]
    sides = {}
    words = tcl_words(settings["pin_sides"])
    for side, names in zip(words[0::2], words[1::2]):
        for pattern in tcl_words(names):
            sides[pattern] = side
    horizontal = tcl_words(settings["pin_layers_horizontal"])
    vertical = tcl_words(settings["pin_layers_vertical"])
    centre = [box for name, component, box in macros
              if masters[component["master"]]["size"][1] < 80.0]
    centre_span = (min(box[0] for box in centre), max(box[2] for box in centre)) if centre else (die[0], die[2])
    faults = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["location"] is None:
            continue
        x, y = pin["location"][0] / units, pin["location"][1] / units
        distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
        side = min(distances, key=distances.get)
        bare = name.replace("\\", "")
        wanted = "bottom"
        for target, patterns in TARGET_SIDES.items():
            if any(matches(bare, pattern) for pattern in patterns):
                wanted = target
        setting = next((value for pattern, value in sides.items() if matches(bare, pattern)), None)
        if side != wanted:
            faults.append(f"{bare} on the {side} edge, wanted {wanted}")
        if setting != wanted:
            faults.append(f"{bare} set to the {setting} edge, wanted {wanted}")
        layers = horizontal if side in ("left", "right") else vertical
        if pin["layer"] not in layers:
            faults.append(f"{bare} on {pin['layer']}, not {' or '.join(layers)}")
        if side in ("top", "bottom") and not centre_span[0] <= x <= centre_span[1]:
            faults.append(f"{bare} at x {x:.1f} outside the centre column")
    report.result(not faults, "pins", f"{len(design['pins'])} pins on their edges and layers" if not faults
                  else f"{len(faults)} faults: " + "; ".join(faults[:6]))


def net_maps(design):
    pins_of = defaultdict(dict)
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            pins_of[instance][pin] = net_name
    return pins_of


def check_scan(report, design, masters, settings, stitched):
    pins_of = net_maps(design)
    components = design["components"]
    pin_nets = {name: pin["net"] for name, pin in design["pins"].items()}
    loads = defaultdict(list)
    for instance, pins in pins_of.items():
        for pin, net in pins.items():
            loads[net].append((instance, pin))

    flops = [name for name, component in components.items()
             if re.match(r"(SDF|DFF|DHL|DLL)", component["master"])]
    # latches in a chain are its lockups
    unscanned = [name for name in flops if not components[name]["master"].startswith(("SDF", "DLL", "DHL"))
                 and not components[name]["master"].startswith("DFFASRHQN")]
    report.result(not unscanned, "scan flops",
                  f"{len(flops) - len(unscanned)} of {len(flops)} flops are scan flops or reset asynchronously"
                  + (f"; {len(unscanned)} left, first {unscanned[0]}" if unscanned else ""))

    # the scan enable reaches every scan flop through buffers and inverter pairs alone
    enable_net = pin_nets.get(settings["scan_enable_port"])
    reached = set()
    frontier = [(enable_net, 0)] if enable_net else []
    while frontier:
        net, inverted = frontier.pop()
        if (net, inverted) in reached:
            continue
        reached.add((net, inverted))
        for instance, pin in loads[net]:
            master = components.get(instance, {}).get("master", "")
            output = pins_of[instance].get("Y")
            if pin == "A" and output and re.match(r"(BUF|INV)", master):
                frontier.append((output, inverted ^ master.startswith("INV")))
    scan_flops = [name for name in flops if components[name]["master"].startswith("SDF")]
    off_enable = [name for name in scan_flops if (pins_of[name].get("SE"), 0) not in reached]
    report.result(not off_enable, "scan enable", f"{len(scan_flops) - len(off_enable)} scan flops on "
                  f"{settings['scan_enable_port']}" + (f"; first off it {off_enable[0]}" if off_enable else ""))

    def next_in_chain(net, seen):
        """The scan flop or scan output that a net leads to through buffers and lockup latches."""
        frontier = [net]
        while frontier:
            current = frontier.pop()
            for instance, pin in loads[current]:
                master = components.get(instance, {}).get("master", "")
                if pin == "SI" and master.startswith("SDF") and instance not in seen:
                    return instance
                if master.startswith(("BUF", "HB")) and pin == "A":
                    frontier.append(pins_of[instance].get("Y"))
                elif master.startswith(("DLL", "DHL")) and pin == "D":
                    frontier.append(pins_of[instance].get("Q"))
        return None

    # Chains count as stitched once a scan input port reaches a scan flop.
    scan_inputs = {pin["net"] for name, pin in design["pins"].items()
                   if re.fullmatch(r"scan_in\[\d+\]", name.replace("\\", ""))}
    stitched_now = any(next_in_chain(net, set()) for net in scan_inputs)
    if not (stitched or stitched_now):
        report.note("chains", f"not stitched: no scan input reaches any of {len(scan_flops)} scan flops, "
                    "so chain count and balance are not judged")
        return
    chains = []
    for net in scan_inputs:
        length = 0
        seen = set()
        flop = next_in_chain(net, seen)
        while flop:
            seen.add(flop)
            length += 1
            flop = next_in_chain(pins_of[flop].get("QN"), seen)
        chains.append(length)
    mean = sum(chains) / len(chains) if chains else 0.0
    spread = max(abs(length - mean) / mean for length in chains) if mean else math.inf
    ok = len(chains) == TARGET_CHAINS and spread <= CHAIN_BALANCE and sum(chains) == len(scan_flops)
    report.result(ok, "chains", f"{len(chains)} chains (target {TARGET_CHAINS}), {sum(chains)} of "
                  f"{len(scan_flops)} scan flops, lengths {min(chains, default=0)} to {max(chains, default=0)}, "
                  f"{100 * spread:.1f} % from the mean (limit {100 * CHAIN_BALANCE:.0f} %)")


def check_layers(report, design, settings, limits):
    routing = limits.get("routing", {})
    top = routing.get("top_layer", "M7")
    top_supply = routing.get("top_supply_layer", "M9")
    order = lambda layer: int(layer[1:]) if re.fullmatch(r"M\d+", layer or "") else 99
    setting_top = settings["signal_layers"].split("-")[-1]
    faults = []
    if setting_top != top:
        faults.append(f"signal layers end on {setting_top}, the limit is {top}")
    for name, net in design["nets"].items():
        high = [layer for layer in net["layers"] if order(layer) > order(top)]
        if high:
            faults.append(f"net {name} on {','.join(sorted(high))}")
    for name, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and order(pin["layer"]) > order(top):
            faults.append(f"pin {name} on {pin['layer']}")
    for name, layers in design["special"]:
        if name not in ("VDD", "VSS") and any(order(layer) > order(top) for layer in layers):
            faults.append(f"special net {name} above {top}")
        if any(order(layer) > order(top_supply) for layer in layers):
            faults.append(f"special net {name} above {top_supply}")
    report.result(not faults, "layers", f"signals on M1 to {top}, supplies up to {top_supply}" if not faults
                  else f"{len(faults)} faults: " + "; ".join(faults[:6]))


def check_port_registers(report, design, masters):
    """Registers that an event bus pin reaches through buffers stand within reach of it."""
    units = design["units"]
    pins_of = net_maps(design)
    components = design["components"]
    members = defaultdict(list)
    for instance, pins in pins_of.items():
        for pin, net in pins.items():
            members[net].append((instance, pin))
    far = []
    count = 0
    for name, pin in design["pins"].items():
        bare = name.replace("\\", "")
        reach = next((value for pattern, value in PORT_REGISTER_REACH.items() if matches(bare, pattern)), None)
        if pin["location"] is None or reach is None:
            continue
        px, py = pin["location"][0] / units, pin["location"][1] / units
        frontier = [(pin["net"], 0)]
        seen = set()
        while frontier:
            net, depth = frontier.pop()
            seen.add(net)
            for instance, instance_pin in members[net]:
                component = components.get(instance)
                if component is None or component["location"] is None or instance_pin == "CLK":
                    continue
                master = component["master"]
                if master.startswith(("SDF", "DFF")):
                    count += 1
                    box = placed_box(component, masters, units)
                    distance = abs((box[0] + box[2]) / 2 - px) + abs((box[1] + box[3]) / 2 - py)
                    if distance > reach:
                        far.append(f"{instance} {distance:.0f} um from {bare}")
                elif master.startswith(("BUF", "INV")) and depth < 4:
                    other = pins_of[instance].get("Y" if instance_pin == "A" else "A")
                    if other and other not in seen:
                        frontier.append((other, depth + 1))
    report.result(not far, "port registers", f"{count} event bus registers within reach of their pins"
                  if not far else f"{len(far)} of {count} too far, first {far[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/config.tcl")
    parser.add_argument("--limits", default="signoff/myeik_fme.limits.toml")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    parser.add_argument("--stitched", action="store_true", help="judge chains even if none is stitched")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    with open(arguments.limits, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    masters = read_lefs(arguments.lef_dir)
    design = read_def(arguments.def_file)

    report = Report()
    core = check_outline(report, design, settings)
    check_utilization(report, design, masters, core, settings)
    macros = check_macros(report, design, masters, core, settings)
    check_keepouts(report, design, masters, macros, settings)
    check_pins(report, design, settings, macros, masters)
    check_port_registers(report, design, masters)
    check_scan(report, design, masters, settings, arguments.stitched)
    check_layers(report, design, settings, limits)
    print(f"{report.failed} checks failed" if report.failed else "all checks passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
