#!/usr/bin/env python3
"""Spare cells of a final layout against the spare plan: every cluster holds
every kind, the inputs of its free spares are tied by its own tie cells, and
every register lies within the distance rule of a cluster. With a spare list,
the spares that it marks used are those of the layout that a fix has taken,
and the free ones are counted by kind and cluster."""

import argparse
import re
import sys
from collections import Counter, defaultdict

NAME = re.compile(r'^spare_c(\d+)_([a-z0-9]+)_(\d+)$')
REGISTER = re.compile(r'^(SDF|DFF)')

# floorplan columns west to east and bands south to north (um), as the
# specification's section Columns gives them
COLUMNS = [('west band', 27.162), ('slice 0 first', 79.07), ('slice 0 second', 130.98), ('centre', 182.89),
           ('slice 1 first', 234.80), ('slice 1 second', 286.71), ('east band', 1e9)]
BANDS = [('south', 88.128), ('middle', 121.2), ('north', 1e9)]


def fail(messages):
    for message in messages:
        print(f'FAIL spares: {message}')
    sys.exit(1)


def read_table(path):
    rules, kinds, ties = {}, {}, {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith('#') or words[0] == 'unit':
            continue
        if words[0] == 'rule' and len(words) == 3:
            rules[words[1]] = float(words[2])
        elif words[0] == 'kind' and len(words) == 4:
            kinds[words[1]] = (words[2], int(words[3]))
        elif words[0] == 'tie' and len(words) == 3:
            ties['tie' + words[1]] = words[2]
        else:
            fail([f'{path}:{number}: cannot read "{line.strip()}"'])
    for rule in ('distance_um', 'cluster_radius_um', 'tie_fanout'):
        if rule not in rules:
            fail([f'{path} has no rule {rule}'])
    return rules, kinds, ties


def read_marks(path):
    marks = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0] != 'cell':
            continue
        if len(words) < 6 or words[5] not in ('free', 'used'):
            fail([f'{path}:{number}: cannot read the state of "{line.strip()}"'])
        marks[words[1].replace('\\', '')] = words[5]
    if not marks:
        fail([f'{path} lists no spare'])
    return marks


def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r'^MACRO (\S+)(.*?)^END \1', text, re.S | re.M):
            size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', body)
            pins = {}
            for pin, pin_body in re.findall(r'PIN (\S+)(.*?)END \1', body, re.S):
                use = re.search(r'USE (\w+)', pin_body)
                if use and use.group(1) in ('POWER', 'GROUND'):
                    continue
                direction = re.search(r'DIRECTION (\w+)', pin_body)
                pins[pin] = direction.group(1) if direction else 'INPUT'
            masters[name] = (float(size.group(1)), float(size.group(2)), pins)
    return masters


def region(x, y):
    column = next(name for name, edge in COLUMNS if x < edge)
    band = next(name for name, edge in BANDS if y < edge)
    return f'{column}, {band}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--table', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--list', help='spare list whose cells are marked free or used')
    args = parser.parse_args()
    rules, kinds, ties = read_table(args.table)
    masters = read_lef(args.lef)

    dbu = None
    spares = {}
    registers = []
    pins_on_nets = defaultdict(list)
    section = None
    net = None
    for line in open(args.def_file):
        if line.startswith('UNITS DISTANCE MICRONS'):
            dbu = int(line.split()[3])
        elif line.startswith(('COMPONENTS ', 'NETS ')):
            section = line.split()[0]
        elif line.startswith('END '):
            section = None
        elif section == 'COMPONENTS':
            words = line.split()
            if not words or words[0] != '-':
                continue
            name, master = words[1].replace('\\', ''), words[2]
            if '(' not in words:
                fail([f'{name} is not placed'])
            at = words.index('(')
            if master not in masters:
                continue
            width, height, _ = masters[master]
            centre = (int(words[at + 1]) / dbu + width / 2, int(words[at + 2]) / dbu + height / 2)
            if name.startswith('spare_'):
                spares[name] = (master, centre)
            elif REGISTER.match(master):
                registers.append((name, centre))
        elif section == 'NETS':
            words = line.split()
            if words and words[0] == '-':
                net = words[1]
            if 'spare_' in line:
                for cell, pin in re.findall(r'\( (\S+) (\S+) \)', line):
                    if cell.startswith('spare_'):
                        pins_on_nets[(cell, pin)].append(net)
    if dbu is None:
        fail([f'{args.def_file} has no units'])
    if not registers:
        fail([f'{args.def_file} has no registers'])

    marks = read_marks(args.list) if args.list else {}
    clusters = defaultdict(dict)
    errors = []
    if args.list:
        for name in sorted(set(spares) - set(marks)):
            errors.append(f'{name} is not in {args.list}')
        for name in sorted(set(marks) - set(spares)):
            errors.append(f'{args.list} names {name}, which is no spare of the layout')
    for name, (master, centre) in spares.items():
        match = NAME.match(name)
        if not match:
            errors.append(f'{name} does not follow spare_cNN_KIND_N')
            continue
        clusters[match.group(1)][name] = (match.group(2), master, centre)
    if not clusters:
        fail([f'no spare cluster in {args.def_file}'])

    centroids = {}
    free_cells = defaultdict(list)
    used_cells = []
    by_kind = Counter()
    by_region = Counter()
    for number, cells in sorted(clusters.items()):
        count = Counter(kind for kind, _, _ in cells.values())
        for kind, (master, wanted) in kinds.items():
            if count[kind] != wanted:
                errors.append(f'cluster {number} has {count[kind]} {kind}, the plan {wanted}')
        for name, (kind, master, _) in cells.items():
            expected = kinds[kind][0] if kind in kinds else ties.get(kind)
            if expected is None:
                errors.append(f'{name} is of no kind in the plan')
            elif master != expected:
                errors.append(f'{name} is {master}, the plan {expected}')
            by_kind[kind] += 1
        xs = [centre[0] for _, _, centre in cells.values()]
        ys = [centre[1] for _, _, centre in cells.values()]
        centroid = (sum(xs) / len(xs), sum(ys) / len(ys))
        centroids[number] = centroid
        by_region[region(*centroid)] += 1
        for name, (_, _, centre) in cells.items():
            spread = abs(centre[0] - centroid[0]) + abs(centre[1] - centroid[1])
            if spread > rules['cluster_radius_um']:
                errors.append(f'{name} lies {spread:.1f} um from its cluster, over {rules["cluster_radius_um"]:.0f} um')

        # inputs on a tie cell of the cluster, outputs open
        tie_nets = {}
        for name, (kind, master, _) in cells.items():
            if kind in ties:
                for pin, direction in masters[master][2].items():
                    for net in pins_on_nets.get((name, pin), []):
                        tie_nets[net] = name
        # A spare is taken when an input leaves its tie net or its output
        # drives a net, and the list must say so.
        loads = Counter()
        for name, (kind, master, _) in cells.items():
            if kind in ties:
                continue
            taken = []
            for pin, direction in masters[master][2].items():
                nets = pins_on_nets.get((name, pin), [])
                if direction == 'INPUT':
                    if len(nets) != 1 or nets[0] not in tie_nets:
                        taken.append(f'{name}/{pin} is not tied by a tie cell of cluster {number}')
                    else:
                        loads[nets[0]] += 1
                elif nets:
                    taken.append(f'{name}/{pin} drives {nets[0]}, a spare output must be open')
            mark = marks.get(name, 'free')
            if mark == 'free':
                free_cells[kind].append(number)
                if taken and args.list:
                    errors.append(f'{name} is used but not marked used in {args.list} ({taken[0]})')
                else:
                    errors.extend(taken)
            elif not taken:
                errors.append(f'{name} is marked used in {args.list} but all its inputs are tied and its '
                              f'output is open')
            else:
                used_cells.append(name)
        for net, count in loads.items():
            if count > rules['tie_fanout']:
                errors.append(f'{tie_nets[net]} ties {count} inputs, over {rules["tie_fanout"]:.0f}')

    distances = sorted(min(abs(c[0] - x) + abs(c[1] - y) for x, y in centroids.values()) for _, c in registers)
    worst = max(registers, key=lambda item: min(abs(item[1][0] - x) + abs(item[1][1] - y)
                                               for x, y in centroids.values()))
    over = sum(1 for d in distances if d > rules['distance_um'])
    if over:
        errors.append(f'{over} registers lie over {rules["distance_um"]:.0f} um from every cluster, '
                      f'the farthest {worst[0]} at {distances[-1]:.1f} um')

    print(f'spare clusters: {len(clusters)}, {len(spares)} cells')
    print('cells by kind: ' + ', '.join(f'{kind} {by_kind[kind]}' for kind in list(kinds) + sorted(ties)))
    print('clusters by region:')
    for name, count in sorted(by_region.items()):
        print(f'  {name:<24} {count}')
    second = sorted(sorted(abs(c[0] - x) + abs(c[1] - y) for x, y in centroids.values())[1] for _, c in registers)
    print(f'registers: {len(registers)}, nearest cluster at most {distances[-1]:.1f} um '
          f'(median {distances[len(distances) // 2]:.1f}), rule {rules["distance_um"]:.0f} um; '
          f'second nearest at most {second[-1]:.1f} um (median {second[len(second) // 2]:.1f})')
    if args.list:
        print(f'spares used: {len(used_cells)}' + (f' ({", ".join(sorted(used_cells))})' if used_cells else ''))
        print('free spares by kind: nearest cluster with one free, at most and median over the registers')
        for kind in kinds:
            holding = set(free_cells[kind])
            reach = sorted(min(abs(c[0] - centroids[n][0]) + abs(c[1] - centroids[n][1]) for n in holding)
                           for _, c in registers) if holding else []
            figures = f'{reach[-1]:.1f} um, {reach[len(reach) // 2]:.1f} um' if reach else 'none free'
            over_rule = ' (over the rule)' if reach and reach[-1] > rules['distance_um'] else ''
            print(f'  {kind:<6} {len(free_cells[kind]):>4} free in {len(holding):>2} clusters, {figures}{over_rule}')
        print('free spares by cluster (kinds with fewer free than the plan):')
        for number in sorted(clusters):
            short = [f'{kind} {sum(1 for n in free_cells[kind] if n == number)} of {kinds[kind][1]}'
                     for kind in kinds if sum(1 for n in free_cells[kind] if n == number) < kinds[kind][1]]
            free_count = sum(1 for kind in kinds for n in free_cells[kind] if n == number)
            print(f'  cluster {number}: {free_count} free' + (f', {", ".join(short)}' if short else ''))
    if errors:
        fail(errors)
    if args.list:
        print('PASS spares: every cluster holds every kind, the free ones tied by its own tie cells, the used ones '
              'as the list marks them, and every register lies within the distance rule')
        return
    print('PASS spares: every cluster holds every kind, tied by its own tie cells, '
          'and every register lies within the distance rule')


if __name__ == '__main__':
    main()
