#!/usr/bin/env python3
"""Summarise the files of scripts/power_figures.tcl: power by group, by class
of cell and by unit, the clock trees by level and cell, the registers behind
clock gates, hold buffers, and leakage by threshold voltage. Fails on a file
or section that it cannot read."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
HOLD = re.compile(r"^hold\d+$")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO_FIXED_MW = {"fakeram_256x128": 1.8}


def fail(message):
    print(f"FAIL power figures: {message}")
    sys.exit(1)


def read(folder):
    folder = Path(folder)
    for name in ("figures.txt", "instances.json", "cells.tsv", "clock_tree.tsv"):
        if not (folder / name).is_file():
            fail(f"{folder / name} is missing")
    groups = None
    annotation = []
    for line in open(folder / "figures.txt"):
        if line.startswith("groups "):
            groups = json.loads(line[len("groups "):])
        elif line.startswith("annotation "):
            annotation.append(line[len("annotation "):].rstrip())
    if groups is None:
        fail("figures.txt has no groups line")
    power = {}
    for entry in json.loads((folder / "instances.json").read_text()):
        power[entry["name"].replace("\\", "")] = (entry["internal"], entry["switching"], entry["leakage"])
    cells = {}
    for line in open(folder / "cells.tsv"):
        name, cell = line.rstrip("\n").split("\t")
        cells[name.replace("\\", "")] = cell
    tree = []
    lines = open(folder / "clock_tree.tsv").read().splitlines()
    if not lines or lines[0].split("\t")[0] != "clock":
        fail("clock_tree.tsv has no header")
    for line in lines[1:]:
        clock, level, inst, cell, fanout, registers = line.split("\t")
        tree.append((clock, int(level), inst.replace("\\", ""), cell, int(fanout), int(registers)))
    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"{len(missing)} cells without power, such as {missing[0]}")
    wires = {}
    if (folder / "wires.txt").is_file():
        for line in open(folder / "wires.txt"):
            key, value = line.split()
            wires[key] = float(value)
    return groups, annotation, power, cells, tree, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    args = parser.parse_args()
    groups, annotation, power, cells, tree, wires = read(args.folder)

    mw = lambda watts: 1e3 * watts  # noqa: E731
    tree_cells = {inst: (clock, level, cell) for clock, level, inst, cell, _, _ in tree}
    gates = {inst for inst, (_, _, cell) in tree_cells.items() if cell.startswith("ICG")}
    gated = sum(registers for _, _, inst, _, _, registers in tree if inst in gates)
    fixed = sum(MACRO_FIXED_MW.get(cell, 0.0) for cell in cells.values())

    print("Groups (report_power, typical corner), mW")
    total = 0.0
    for name, entry in groups.items():
        if name == "Total":
            continue
        total += entry["total"]
        print(f"  {name:14s} internal {mw(entry['internal']):7.2f}  switching {mw(entry['switching']):7.2f}  "
              f"leakage {mw(entry['leakage']):6.3f}  total {mw(entry['total']):7.2f}")
    print(f"  {'total':14s} {mw(total):7.2f}, and {fixed:.1f} mW fixed on the macros as sign-off adds: {mw(total) + fixed:.2f}")

    classes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(float)
    vts = collections.defaultdict(lambda: [0, 0.0])
    for name, cell in cells.items():
        internal, switching, leakage = power[name]
        if PHYSICAL.match(cell):
            continue
        if cell.startswith("fake"):
            kind = "macros"
        elif name in tree_cells:
            kind = "clock gates" if name in gates else "clock tree buffers"
        elif REGISTER.match(cell):
            kind = "registers and latches"
        elif cell.startswith("ICG"):
            kind = "clock gates off the trees"
        elif HOLD.match(name):
            kind = "hold buffers"
        elif ".u_collar." in name:
            kind = "BIST collars"
        elif re.match(r"^(BUF|INV|HB)", cell):
            kind = "other buffers and inverters"
        else:
            kind = "other logic"
        entry = classes[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        units[name.split(".")[0] if "." in name else "(top)"] += internal + switching + leakage
        match = VT.search(cell)
        if match:
            vts[match.group(1)][0] += 1
            vts[match.group(1)][1] += leakage
    print()
    print("Classes, mW (cells, internal, switching, leakage, total)")
    for kind, (count, internal, switching, leakage) in sorted(classes.items(), key=lambda item: -sum(item[1][1:])):
        print(f"  {kind:28s} {count:7d} {mw(internal):8.3f} {mw(switching):8.3f} {mw(leakage):7.3f} "
              f"{mw(internal + switching + leakage):8.3f}")
    print()
    print("Units, mW")
    for unit, watts in sorted(units.items(), key=lambda item: -item[1]):
        print(f"  {unit:28s} {mw(watts):8.3f}")
    print()
    print("Leakage by threshold voltage (cells, mW)")
    for vt in ("L", "R", "SL"):
        print(f"  {vt:3s} {vts[vt][0]:7d} {mw(vts[vt][1]):8.4f}")
    print()
    print("Clock trees: cells by level and cell (count), with their power in mW")
    for clock in sorted({entry[0] for entry in tree}):
        rows = [entry for entry in tree if entry[0] == clock]
        levels = collections.defaultdict(collections.Counter)
        level_power = collections.defaultdict(float)
        for _, level, inst, cell, _, _ in rows:
            levels[level][cell] += 1
            level_power[level] += sum(power.get(inst, (0, 0, 0)))
        buffers = sum(1 for row in rows if not row[3].startswith("ICG"))
        clock_gates = sum(1 for row in rows if row[3].startswith("ICG"))
        print(f"  {clock}: {buffers} buffers and inverters, {clock_gates} clock gates, {len(levels)} levels")
        for level in sorted(levels):
            kinds = ", ".join(f"{cell} {count}" for cell, count in sorted(levels[level].items()))
            print(f"    level {level:2d}: {kinds}; {mw(level_power[level]):.3f} mW")
    registers = sum(1 for cell in cells.values() if REGISTER.match(cell))
    print(f"  registers behind clock gates: {gated} of {registers}")
    holds = [name for name in cells if HOLD.match(name)]
    print(f"  hold buffers: {len(holds)}, {mw(sum(sum(power[name]) for name in holds)):.3f} mW")
    if wires:
        print()
        print("Routed wire length by net class (um)")
        for key, value in wires.items():
            print(f"  {key:20s} {value:12.1f}")
    print()
    for line in annotation:
        if line.strip():
            print(f"  activity: {line.strip()}")


if __name__ == "__main__":
    main()
