#!/usr/bin/env python3
"""Layers whose shapes differ between two GDS files of one block: the shapes
of each top cell, layer by layer, and the placements of the cells below it.
A metal-only change leaves the placements and every layer below the first
routing layer as they were."""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db


def fail(message):
    print(f'FAIL layer diff: {message}')
    sys.exit(1)


def top_cell(layout, path):
    tops = [cell for cell in layout.top_cells() if not cell.name.startswith('$')]
    if len(tops) != 1:
        fail(f'{path} has {len(tops)} top cells')
    return tops[0]


# The GDS writer places each via of the routing as an instance of a via cell
# (VIA_VIA12 joins M1 and M2), so vias count with the routing, not the cells.
def placements(cell):
    cells, vias = Counter(), Counter()
    for child in cell.each_inst():
        name = child.cell.name
        (vias if name.startswith('VIA') else cells)[(name, str(child.trans))] += 1
    return cells, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--names', help="the kit's layer properties file, for the names of the layers")
    parser.add_argument('--only', nargs='*', default=[], help='layers that may differ, as LAYER/DATATYPE, and via cells by name')
    args = parser.parse_args()

    names = {}
    if args.names:
        text = open(args.names).read()
        for name, layer, datatype in re.findall(r'<name>\s*\d+\s*/\s*\d+\s+(\S+ \S+)</name>\s*'
                                                r'<source>(\d+)/(\d+)@', text):
            names[f'{layer}/{datatype}'] = name.replace(' drawing', '')

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append((layout, top_cell(layout, path)))
    (before, before_top), (after, after_top) = layouts
    if abs(before.dbu - after.dbu) > 1e-12:
        fail('the two files have different database units')

    errors = []
    (cells_before, vias_before), (cells_after, vias_after) = placements(before_top), placements(after_top)
    moved = cells_before != cells_after
    print(f'cell placements: {sum(cells_before.values())} before, {sum(cells_after.values())} after, '
          + (f'{sum(((cells_before - cells_after) + (cells_after - cells_before)).values())} differ' if moved
             else 'the same'))
    if moved:
        errors.append('the placements of the cells differ')
    via_changes = Counter()
    for (name, _), count in ((vias_before - vias_after) + (vias_after - vias_before)).items():
        via_changes[name] += count
    for name, count in sorted(via_changes.items()):
        print(f'{name:<14} {"via cell":<8} {count:>7} placements differ')
        if args.only and name not in args.only:
            errors.append(f'vias {name} differ')

    keys = sorted({(info.layer, info.datatype) for layout, _ in layouts for info in layout.layer_infos()})
    changed = []
    for layer, datatype in keys:
        regions = []
        for layout, top in layouts:
            index = layout.find_layer(layer, datatype)
            region = db.Region()
            if index is not None:
                region.insert(top.shapes(index))
            regions.append(region)
        difference = regions[0] ^ regions[1]
        if difference.is_empty():
            continue
        key = f'{layer}/{datatype}'
        area = difference.area() * before.dbu * before.dbu
        changed.append(key)
        print(f'{names.get(key, "-"):<14} {key:<8} {difference.count():>7} shapes differ, {area:.3f} um2')
        if args.only and key not in args.only:
            errors.append(f'layer {key} ({names.get(key, "unnamed")}) differs')
    changed_names = [names.get(key, key) for key in changed] + sorted(via_changes)
    print(f'layers that differ: {len(changed_names)}' + (f' ({", ".join(changed_names)})' if changed_names else ''))
    if errors:
        for error in errors:
            print(f'FAIL layer diff: {error}')
        sys.exit(1)


if __name__ == '__main__':
    main()
