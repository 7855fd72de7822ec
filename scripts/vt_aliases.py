#!/usr/bin/env python3
import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s+\S+", re.M)


def kit_ports(paths):
    ports = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, _, body in MODULE.findall(text):
            directions = {}
            for direction, names in DECLARATION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            ports[name] = directions
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    args = parser.parse_args()

    ports = kit_ports(args.models)
    with open(args.netlist) as handle:
        used = sorted(set(INSTANCE.findall(handle.read())))

    # The kit models its cells at RVT alone. An LVT or SLVT cell has the same
    # function, so it becomes a module around the RVT model.
    missing = []
    lines = []
    for cell in used:
        if cell in ports:
            continue
        base = re.sub(r"_(L|SL)$", "_R", cell)
        if base not in ports:
            missing.append(cell)
            continue
        names = list(ports[base])
        lines.append(f"module {cell} ({', '.join(names)});")
        for name in names:
            lines.append(f"  {ports[base][name]} {name};")
        connections = ", ".join(f".{name}({name})" for name in names)
        lines.append(f"  {base} rvt ({connections});")
        lines.append("endmodule")
        lines.append("")

    if missing:
        print(f"no kit model for {', '.join(missing)}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{len(used)} cell types, {len([line for line in lines if line.startswith('module')])} mapped onto RVT models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
