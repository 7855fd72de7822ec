#!/usr/bin/env python3
"""Spare cells of a final layout against the spare plan: every cluster holds
every kind, the inputs of its free spares are tied by its own tie cells, and
every register lies within the distance rule of a cluster. With a clock port,
the clock pin of a free spare register may instead lie on an ungated net of
that clock's tree, which keeps the register free. With a spare list,
the spares that it marks used are those of the layout that a fix has taken,
and the free ones are counted by kind and cluster. With a clock port, every
cluster also lies within the distance rule of a free-running leaf of that
clock, or has its spare registers on an ungated net of it."""

import argparse
import re
import sys
from collections import Counter, defaultdict

NAME = re.compile(r'^spare_c(\d+)_([a-z0-9]+)_(\d+)$')
REGISTER = re.compile(r'^(SDF|DFF)')
BUFFER = re.compile(r'^(BUF|INV)')
SEQUENTIAL = re.compile(r'DF|DHL|DLL|ICG')
CONNECTION = re.compile(r'\( (\S+) (\S+) \)')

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


def held_inputs(path):
    held = set()
    for line in open(path):
        match = re.match(r'\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]}]+)\}?\]', line)
        if match:
            held.update(match.group(1).split())
    return held


def clock_tree(root, nets, cells, masters):
    def direction(cell, pin):
        master = cells.get(cell, ('',))[0]
        return masters[master][2].get(pin) if master in masters else None

    drivers, outputs = {}, defaultdict(list)
    for net, pins in nets.items():
        for cell, pin in pins:
            if direction(cell, pin) == 'OUTPUT':
                drivers[net] = cell
                outputs[cell].append(net)

    # through clock buffers and inverters alone, so a clock gate ends a branch
    tree, leaves = set(), {}
    pending = [net for net, pins in nets.items() if ('PIN', root) in pins]
    while pending:
        net = pending.pop()
        if net in tree:
            continue
        tree.add(net)
        loads = [(cell, pin) for cell, pin in nets[net] if cell != 'PIN' and direction(cell, pin) != 'OUTPUT']
        for cell, pin in loads:
            if BUFFER.match(cells.get(cell, ('',))[0]):
                pending.extend(outputs[cell])
        if loads and net in drivers and all(pin == 'CLK' and 'DF' in cells.get(cell, ('',))[0]
                                           for cell, pin in loads):
            leaves[net] = [cell for cell, _ in loads]
    return tree, leaves, drivers, direction, outputs


def port_registers(nets, cells, inputs, outputs, direction, cell_outputs):
    cell_inputs = defaultdict(list)
    for net, pins in nets.items():
        for cell, pin in pins:
            if direction(cell, pin) == 'INPUT':
                cell_inputs[cell].append(net)

    def walk(ports, way, onward):
        found, seen = set(), set()
        pending = [net for net, pins in nets.items() if any(cell == 'PIN' and pin in ports for cell, pin in pins)]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in nets[net]:
                if direction(cell, pin) != way:
                    continue
                master = cells.get(cell, ('',))[0]
                if master and not SEQUENTIAL.search(master):
                    pending.extend(onward[cell])
                elif 'DF' in master and pin != 'CLK':
                    found.add(cell)
        return found

    # registers that an input reaches through combinational cells, and those
    # that reach an output
    return walk(inputs, 'INPUT', cell_outputs) | walk(outputs, 'OUTPUT', cell_inputs)


def region(x, y):
    column = next(name for name, edge in COLUMNS if x < edge)
    band = next(name for name, edge in BANDS if y < edge)
    return f'{column}, {band}'


def leaf_rule(args, rules, clusters, centroids, pins_on_nets, cells, masters, nets, ports, clock_nets):
    root = args.clock_leaves
    if ports.get(root) != 'INPUT':
        fail([f'{args.def_file} has no input port {root}'])
    tree, leaves, drivers, direction, cell_outputs = clock_tree(root, nets, cells, masters)
    if not leaves:
        fail([f'no leaf of {root} drives register clock pins alone in {args.def_file}'])

    # Ports that function mode holds constant are left out of the port
    # registers, as the timer's case analysis leaves them out. Constants are
    # not carried through gates.
    held = held_inputs(args.sdc)
    if not held:
        fail([f'{args.sdc} holds no port by set_case_analysis'])
    port_clocks = {pin for net in clock_nets for cell, pin in nets[net] if cell == 'PIN'}
    inputs = {port for port, way in ports.items() if way == 'INPUT'} - held - port_clocks
    block_outputs = {port for port, way in ports.items() if way == 'OUTPUT'}
    at_ports = port_registers(nets, cells, inputs, block_outputs, direction, cell_outputs)
    free = {net: cells[drivers[net]][1] for net, loads in leaves.items() if not at_ports.intersection(loads)}
    if not free:
        fail([f'every leaf of {root} carries a port register in {args.def_file}'])

    # A leaf is measured at the centre of the cell that drives it, as in the
    # spare list.
    nearest = {}
    clocked = []
    errors = []
    for number, members in sorted(clusters.items()):
        x, y = centroids[number]
        leaf = min(free, key=lambda net: abs(free[net][0] - x) + abs(free[net][1] - y))
        distance = abs(free[leaf][0] - x) + abs(free[leaf][1] - y)
        nearest[number] = distance
        registers = [name for name, (_, master, _) in members.items() if REGISTER.match(master)]
        if registers and all(pins_on_nets.get((name, 'CLK'), [None])[0] in tree for name in registers):
            clocked.append(number)
        elif distance > rules['distance_um']:
            errors.append(f'cluster {number} lies {distance:.1f} um from the nearest free-running {root} leaf '
                          f'({leaf}), over {rules["distance_um"]:.0f} um, and its spare registers are not on an '
                          f'ungated {root} net')

    distances = sorted(nearest.values())
    if args.print_leaves:
        for net in sorted(free):
            print(f'free-running leaf {net}')
    print(f'{root} leaves below no clock gate: {len(leaves)}, of which {len(free)} carry no port register and count '
          f'as free-running (held inputs {" ".join(sorted(held))})')
    print(f'clusters: nearest free-running {root} leaf {distances[0]:.1f} to {distances[-1]:.1f} um '
          f'(median {distances[len(distances) // 2]:.1f}), rule {rules["distance_um"]:.0f} um; '
          f'clusters with every spare register on an ungated {root} net: {len(clocked)}')
    far = [number for number, distance in nearest.items()
           if distance > rules['distance_um'] and number not in clocked]
    print(f'clusters without a free-running {root} leaf within the rule: {len(far)} of {len(clusters)}'
          + (f' ({", ".join(far)})' if far else ''))
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--table', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--list', help='spare list whose cells are marked free or used')
    parser.add_argument('--print-leaves', action='store_true',
                        help='with --clock-leaves, name every free-running leaf')
    parser.add_argument('--clock-leaves', metavar='PORT',
                        help='also hold every cluster to a free-running leaf of the clock of this port')
    parser.add_argument('--sdc', help='function-mode constraints, whose set_case_analysis ports are held')
    args = parser.parse_args()
    if args.clock_leaves and not args.sdc:
        parser.error('--clock-leaves needs --sdc')
    rules, kinds, ties = read_table(args.table)
    masters = read_lef(args.lef)

    dbu = None
    spares = {}
    registers = []
    pins_on_nets = defaultdict(list)
    placed = {}
    connections = {}
    ports = {}
    clock_nets = set()
    connecting = False
    section = None
    net = None
    for line in open(args.def_file):
        if line.startswith('UNITS DISTANCE MICRONS'):
            dbu = int(line.split()[3])
        elif line.startswith(('COMPONENTS ', 'NETS ', 'PINS ')):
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
            if args.clock_leaves:
                placed[name] = (master, centre)
            if name.startswith('spare_'):
                spares[name] = (master, centre)
            elif REGISTER.match(master):
                registers.append((name, centre))
        elif section == 'PINS' and args.clock_leaves:
            match = re.search(r'^\s*- (\S+) .*\+ DIRECTION (\w+)', line)
            if match:
                ports[match.group(1).replace('\\', '')] = match.group(2)
        elif section == 'NETS':
            words = line.split()
            if words and words[0] == '-':
                net = words[1]
                connections[net] = []
                connecting = bool(args.clock_leaves)
            if connecting:
                head = line.split(' + ')[0]
                connections[net].extend((cell.replace('\\', ''), pin) for cell, pin in CONNECTION.findall(head))
                if '+ USE CLOCK' in line:
                    clock_nets.add(net)
                connecting = ' + ' not in line and not line.rstrip().endswith(';')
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

    # nets of the clock tree below the clock port through buffers alone
    tree = clock_tree(args.clock_leaves, connections, placed, masters)[0] if args.clock_leaves else set()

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
                    if pin == 'CLK' and REGISTER.match(master) and len(nets) == 1 and nets[0] in tree:
                        continue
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
    if args.clock_leaves:
        errors.extend(leaf_rule(args, rules, clusters, centroids, pins_on_nets, placed, masters, connections, ports,
                                clock_nets))
    if errors:
        fail(errors)
    if args.list:
        summary = ('every cluster holds every kind, the free ones tied by its own tie cells, the used ones as the '
                   'list marks them, and every register lies within the distance rule')
    else:
        summary = ('every cluster holds every kind, tied by its own tie cells, and every register lies within the '
                   'distance rule')
    if args.clock_leaves:
        summary = (summary.replace(', and every', ', every') + f', and every cluster lies within it of a '
                   f'free-running {args.clock_leaves} leaf or has every spare register on an ungated '
                   f'{args.clock_leaves} net')
    print(f'PASS spares: {summary}')


if __name__ == '__main__':
    main()
