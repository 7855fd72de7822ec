#!/usr/bin/env python3
import argparse
import re
import sys
from bisect import bisect_left
from pathlib import Path

# model arcs against the extracted layout's own timing, in ps
TOLERANCE_PS = 1.0
TOLERANCE_SHARE = 0.005
EXTERNAL_LOAD_FF = 5.0

# check_setup's findings that the block's own constraints explain
BOUNDED_INPUTS = {"rst_n", "reg_rst_n", "trst_n"}
ALLOWED_WARNINGS = {"input_ports_missing_set_input_delay", "unconstrained_endpoints"}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    words = list(tokens(Path(path).read_text()))
    position = 0

    def parse_group(kind, args):
        nonlocal position
        group = Group(kind, args)
        while position < len(words):
            word = words[position]
            if word == "}":
                position += 1
                return group
            name = word
            position += 1
            if words[position] == ":":
                value = []
                position += 1
                while words[position] != ";":
                    value.append(unquote(words[position]))
                    position += 1
                position += 1
                group.attributes[name] = " ".join(value)
            elif words[position] == "(":
                position += 1
                values = []
                while words[position] != ")":
                    if words[position] != ",":
                        values.append(unquote(words[position]))
                    position += 1
                position += 1
                if words[position] == "{":
                    position += 1
                    group.groups.append(parse_group(name, values))
                else:
                    if words[position] == ";":
                        position += 1
                    group.attributes.setdefault(name, values)
            else:
                raise ValueError(f"{path}: cannot read near '{name} {words[position]}'")
        return group

    if words[:1] != ["library"]:
        raise ValueError(f"{path}: not a Liberty library")
    root = parse_group("root", [])
    return root.groups[0]


def numbers(values):
    return [float(value) for text in values for value in text.split(",") if value.strip()]


class Model:
    def __init__(self, path):
        self.path = path
        library = read_liberty(path)
        self.templates = {group.args[0]: group for group in library.find("lu_table_template")}
        cells = library.find("cell")
        if len(cells) != 1:
            raise ValueError(f"{path}: {len(cells)} cells, one expected")
        self.cell = cells[0]
        self.pins = {}
        for group in self.cell.groups:
            if group.kind == "pin":
                self.pins[group.args[0]] = group
            elif group.kind == "bus":
                for pin in group.find("pin"):
                    self.pins[pin.args[0]] = pin

    def direction(self, name):
        return self.pins[name].attributes.get("direction")

    def table(self, table):
        template = self.templates.get(table.args[0]) if table.args else None
        values = numbers(table.attributes["values"])
        axes = []
        for number in (1, 2, 3):
            index = f"index_{number}"
            variable = template.attributes.get(f"variable_{number}") if template is not None else None
            if index in table.attributes:
                axes.append((variable, numbers(table.attributes[index])))
            elif template is not None and index in template.attributes:
                axes.append((variable, numbers(template.attributes[index])))
        return axes, values

    def arcs(self, pin, timing_type, related):
        found = []
        for timing in self.pins[pin].find("timing"):
            if timing.attributes.get("timing_type") == timing_type and timing.attributes.get("related_pin") == related:
                found.append(timing)
        return found


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[upper - 1], axis[upper]
    share = (point - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def lookup(model, table, variables):
    axes, values = model.table(table)
    if not axes:
        return values[0]
    points = [variables[variable] for variable, _ in axes]
    if len(axes) == 1:
        return interpolate(axes[0][1], values, points[0])
    if len(axes) != 2 or len(values) != len(axes[0][1]) * len(axes[1][1]):
        raise ValueError(f"table {table.kind} of {len(values)} values does not fit its indices")
    width = len(axes[1][1])
    rows = [values[row * width:(row + 1) * width] for row in range(len(axes[0][1]))]
    column = [interpolate(axes[1][1], row, points[1]) for row in rows]
    return interpolate(axes[0][1], column, points[0])


def model_value(model, pin, clock, check, edge):
    # inputs: a constraint at zero slew on clock and data; outputs: a delay
    # at zero clock slew into the external load, early from the sdf_cond arc
    if check in ("setup", "hold"):
        table_name = f"{edge}_constraint"
        arcs = [arc for timing_type in (f"{check}_rising", f"{check}_falling") for arc in model.arcs(pin, timing_type, clock)]
        if len(arcs) != 1:
            raise ValueError(f"{len(arcs)} {check} arcs to {clock}")
        tables = arcs[0].find(table_name)
    else:
        table_name = f"cell_{edge}"
        arcs = [arc for timing_type in ("rising_edge", "falling_edge") for arc in model.arcs(pin, timing_type, clock)]
        early = [arc for arc in arcs if "sdf_cond" in arc.attributes]
        late = [arc for arc in arcs if "sdf_cond" not in arc.attributes]
        chosen = early if check == "min" else late
        if len(chosen) != 1:
            raise ValueError(f"{len(chosen)} {check} delay arcs from {clock}")
        tables = chosen[0].find(table_name)
    if len(tables) != 1:
        raise ValueError(f"no {table_name} table")
    load = EXTERNAL_LOAD_FF + float(model.pins[pin].attributes.get("capacitance", 0)) if check in ("max", "min") else 0.0
    variables = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                 "total_output_net_capacitance": load}
    return lookup(model, tables[0], variables)


def timing(arguments):
    try:
        model = Model(arguments.liberty)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL model: {error}")
        return 1
    figures = Path(arguments.figures)
    if not figures.exists():
        print(f"FAIL figures: {figures} is missing")
        return 1
    rows = []
    failed = 0
    corner = None
    for number, line in enumerate(figures.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "corner" and len(words) == 2:
            corner = words[1]
            continue
        if len(words) != 6 or words[3] not in ("setup", "hold", "max", "min") or words[4] not in ("rise", "fall"):
            print(f"FAIL figures: line {number} not understood: {line}")
            failed += 1
            continue
        rows.append((words[0], words[1], words[2], words[3], words[4], words[5]))
    if corner is None or not rows:
        print(f"FAIL figures: {figures} names no corner or holds no figure")
        return 1

    print(f"corner {corner}, model {arguments.liberty}; tolerance {TOLERANCE_PS} ps or {100 * TOLERANCE_SHARE}%, "
          f"whichever is more")
    print(f"{'':4s} {'port':18s} {'clock':7s} {'figure':6s} {'edge':4s} {'layout ps':>10s} {'model ps':>10s} {'diff ps':>8s}")
    worst = 0.0
    for kind, port, clock, check, edge, measured in rows:
        label = f"{port} {check} {edge}"
        try:
            measured = float(measured)
        except ValueError:
            print(f"FAIL {label}: the layout gave no figure ({measured})")
            failed += 1
            continue
        if port not in model.pins:
            print(f"FAIL {label}: no such pin in the model")
            failed += 1
            continue
        expected = "input" if kind == "input" else "output"
        if model.direction(port) != expected:
            print(f"FAIL {label}: the model's pin is {model.direction(port)}, the layout's {expected}")
            failed += 1
            continue
        try:
            value = model_value(model, port, clock, check, edge)
        except (ValueError, KeyError, IndexError) as error:
            print(f"FAIL {label}: {error}")
            failed += 1
            continue
        difference = value - measured
        worst = max(worst, abs(difference))
        ok = abs(difference) <= max(TOLERANCE_PS, TOLERANCE_SHARE * abs(measured))
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {port:18s} {clock:7s} {check:6s} {edge:4s} {measured:10.2f} {value:10.2f} "
              f"{difference:8.2f}")
    print(f"{len(rows)} figures, {failed} off or missing, largest difference {worst:.2f} ps")
    return 1 if failed else 0


PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:wire\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)


def netlist_ports(path, design):
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(design)}\s*\(", text, re.M)
    if not start:
        raise ValueError(f"{path}: no module {design}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    buses = {}
    for direction, _, high, low, names in PORT_DECLARATION.findall(body):
        for name in (name.strip() for name in names.split(",")):
            name = name.lstrip("\\").strip()
            if high:
                high_bit, low_bit = int(high), int(low)
                buses[name] = (direction, high_bit, low_bit)
                for bit in range(min(high_bit, low_bit), max(high_bit, low_bit) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                buses[name] = (direction, None, None)
                ports[name] = direction
    if not ports:
        raise ValueError(f"{path}: module {design} declares no port")
    return ports, buses


def wrapper(arguments):
    ports, buses = netlist_ports(arguments.netlist, arguments.design)
    lines = [f"module {arguments.design}_wrapper ("]
    lines.append(",\n".join(f"  {name}" for name in buses))
    lines.append(");")
    for name, (direction, high, low) in buses.items():
        width = f" [{high}:{low}]" if high is not None else ""
        lines.append(f"  {direction}{width} {name};")
    lines.append(f"  {arguments.design} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in buses))
    lines.append("  );")
    lines.append("endmodule")
    Path(arguments.output).write_text("// generated by scripts/handoff_compare.py from the final netlist\n"
                                      + "\n".join(lines) + "\n")
    print(f"wrapper of {len(ports)} port bits in {len(buses)} ports written to {arguments.output}")
    return 0


def lef_pins(path, design):
    pins = {}
    supplies = {}
    obstructions = {}
    macro = None
    pin = None
    in_obstruction = False
    layer = None
    size = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != design:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "layers": set(), "rects": []}
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
            (supplies if pin["use"] in ("POWER", "GROUND") else pins)[pin["name"]] = pin
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if pin is not None:
                pin["layers"].add(layer)
        elif words[0] == "RECT":
            rect = tuple(float(word) for word in words[1:5])
            if pin is not None:
                pin["rects"].append((layer, rect))
            elif in_obstruction:
                obstructions.setdefault(layer, []).append(rect)
    if size is None:
        raise ValueError(f"{path}: no macro {design}")
    return size, pins, supplies, obstructions


def pins(arguments):
    failed = 0

    def report(ok, name, text):
        nonlocal failed
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")

    try:
        ports, _ = netlist_ports(arguments.netlist, arguments.design)
        size, lef, supplies, obstructions = lef_pins(arguments.lef, arguments.design)
        models = [Model(path) for path in arguments.liberty]
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL views: {error}")
        return 1

    # the same ports with the same directions in every view
    netlist_set = set(ports)
    for label, names, direction_of in [("LEF", set(lef), lambda name: lef[name]["direction"])] + \
            [(f"Liberty {Path(model.path).name}", set(model.pins), model.direction) for model in models]:
        missing = sorted(netlist_set - names)
        extra = sorted(names - netlist_set)
        turned = sorted(name for name in netlist_set & names if direction_of(name) != ports[name])
        report(not (missing or extra or turned), f"ports of the {label}",
               f"{len(names)} signal pins against {len(netlist_set)} netlist ports"
               + (f"; missing {missing[:5]}" if missing else "") + (f"; extra {extra[:5]}" if extra else "")
               + (f"; direction differs at {turned[:5]}" if turned else ""))

    # signal pins at the outline, horizontal layer on the west and east
    # edges, vertical layer on the north and south edges
    width, height = size
    layers = {}
    misplaced = []
    for name, pin in lef.items():
        if not pin["rects"]:
            misplaced.append(name)
        for layer, (left, bottom, right, top) in pin["rects"]:
            layers[layer] = layers.get(layer, 0) + 1
            side_edge = left <= 0 or right >= width
            end_edge = bottom <= 0 or top >= height
            inside = left >= 0 and bottom >= 0 and right <= width and top <= height
            if not inside or not ((layer == "M4" and side_edge) or (layer == "M5" and end_edge)):
                misplaced.append(name)
    report(not misplaced, "signal pins", ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(layers.items()))
           + f", at the edges of the {width} x {height} um outline"
           + (f"; misplaced: {sorted(set(misplaced))[:5]}" if misplaced else ""))

    # supplies on M9, and every metal closed over the whole outline
    supply_layers = sorted({layer for pin in supplies.values() for layer in pin["layers"]})
    shapes = {name: len(pin["rects"]) for name, pin in supplies.items()}
    report(sorted(supplies) == ["VDD", "VSS"] and supply_layers == ["M9"],
           "supply pins", ", ".join(f"{name} {count} shapes" for name, count in sorted(shapes.items()))
           + f" on {', '.join(supply_layers) or 'no layer'}")
    metals = [f"M{level}" for level in range(1, 10)]
    closed = [layer for layer in metals if any(rect[0] <= 0 and rect[1] <= 0 and rect[2] >= width and rect[3] >= height
                                               for rect in obstructions.get(layer, []))]
    others = sorted(set(obstructions) - set(metals))
    report(closed == metals and not others, "obstructions",
           f"outline closed on {' '.join(closed) or 'no layer'}"
           + (f"; open on {' '.join(layer for layer in metals if layer not in closed)}" if closed != metals else "")
           + (f"; also on {' '.join(others)}" if others else ""))

    # the session that linked the views under a wrapper
    figures = {}
    path = Path(arguments.wrapper)
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split(maxsplit=1)
            if len(words) == 2:
                figures[words[0]] = words[1]
    needed = ("master", "master_pins", "liberty_cell", "unresolved", "setup_warnings", "scenes")
    if all(name in figures for name in needed):
        ok = (figures["master"] == f"{arguments.design} BLOCK" and int(figures["master_pins"]) == len(ports) + 2
              and figures["liberty_cell"] == arguments.design and figures["unresolved"] == "0")
        report(ok, "wrapper link", f"master {figures['master']} with {figures['master_pins']} pins, Liberty cell "
               f"{figures['liberty_cell']}, unresolved cells {figures['unresolved']}, scenes {figures['scenes']}")

        # The resets and scan inputs are bounded from their pins alone, with
        # no input delay, so they may be listed here and nothing else may.
        allowed = {name for name in ports if name in BOUNDED_INPUTS or name.startswith("scan_in[")}
        warnings = {name[len("warning_"):]: value.split() for name, value in figures.items() if name.startswith("warning_")}
        unexpected = []
        for warning, names in warnings.items():
            if warning not in ALLOWED_WARNINGS:
                unexpected.append(warning)
            unexpected += [name for name in names if name.removeprefix("u_block/") not in allowed]
        counts = ", ".join(f"{len(names)} {warning.replace('_', ' ')}" for warning, names in sorted(warnings.items()))
        report(not unexpected and len(warnings) == int(figures["setup_warnings"]), "wrapper constraints",
               (counts or "no warning") + f", all of them among the {len(allowed)} resets and scan inputs"
               if not unexpected else f"{counts}; unexpected: {unexpected[:5]}")
        for name in sorted(figures):
            if name.startswith("worst_"):
                print(f"     {name} {figures[name]}")
    else:
        report(False, "wrapper link", f"{path} lacks {', '.join(name for name in needed if name not in figures)}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Read-back of the hand-off views")
    parser.add_argument("--design", default="myeik_fme")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("wrapper", help="a top that holds the block, from the final netlist")
    command.add_argument("netlist")
    command.add_argument("output")
    command = commands.add_parser("pins", help="ports of the netlist, the abstract and the models")
    command.add_argument("--netlist", required=True)
    command.add_argument("--lef", required=True)
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--wrapper", required=True)
    command = commands.add_parser("timing", help="model arcs against the layout's timing")
    command.add_argument("liberty")
    command.add_argument("figures")
    arguments = parser.parse_args()
    return {"wrapper": wrapper, "pins": pins, "timing": timing}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
