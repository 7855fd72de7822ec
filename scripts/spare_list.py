#!/usr/bin/env python3
"""The spare list of a final layout for a later metal-only fix: every spare
with its place and tie net, and the clock leaves near each cluster with
their arrivals at the slow and the fast corner."""

import argparse
import re
import sys
from collections import defaultdict

NAME = re.compile(r'^spare_c(\d+)_([a-z0-9]+)_(\d+)$')


def fail(message):
    print(f'FAIL spare list: {message}')
    sys.exit(1)


def read_leaves(path):
    leaves = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 10 or words[0] != 'leaf':
            fail(f'{path}:{number}: cannot read "{line.strip()}"')
        net, driver, gate, x, y, sinks, arrival, slew, corner = words[1:]
        leaves[net] = (driver, gate, float(x), float(y), int(sinks), float(arrival), float(slew))
    if not leaves:
        fail(f'{path} has no leaf')
    return leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--slow', required=True)
    parser.add_argument('--fast', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--nearest', type=int, default=3)
    parser.add_argument('--used', help='file of the spares that a fix takes, a name a line')
    args = parser.parse_args()
    slow = read_leaves(args.slow)
    fast = read_leaves(args.fast)
    if set(slow) != set(fast):
        fail('the two corners list different leaves')

    dbu = None
    cells = {}
    nets = defaultdict(list)
    section = None
    net = None
    for line in open(args.def_file):
        if line.startswith('UNITS DISTANCE MICRONS'):
            dbu = int(line.split()[3])
        elif line.startswith(('COMPONENTS ', 'NETS ')):
            section = line.split()[0]
        elif line.startswith('END '):
            section = None
        elif section == 'COMPONENTS' and line.lstrip().startswith('- spare_'):
            words = line.split()
            at = words.index('(')
            cells[words[1]] = (words[2], int(words[at + 1]) / dbu, int(words[at + 2]) / dbu)
        elif section == 'NETS':
            words = line.split()
            if words and words[0] == '-':
                net = words[1]
            for cell, pin in re.findall(r'\( (spare_\S+) (\S+) \)', line):
                nets[cell].append((pin, net))
    if not cells:
        fail(f'no spare in {args.def_file}')
    used = set()
    if args.used:
        used = {line.strip() for line in open(args.used) if line.strip()}
        unknown = sorted(used - set(cells))
        if unknown:
            fail(f'{args.used} names {", ".join(unknown)}, which are no spares of {args.def_file}')

    clusters = defaultdict(list)
    for name, (master, x, y) in sorted(cells.items()):
        match = NAME.match(name)
        if not match:
            fail(f'{name} does not follow spare_cNN_KIND_N')
        clusters[match.group(1)].append((name, master, x, y))

    free = {net: leaf for net, leaf in slow.items() if leaf[1] == '-'}
    with open(args.out, 'w') as out:
        out.write(f'# spare cells of {args.def_file}: {len(cells)} cells in {len(clusters)} clusters\n')
        out.write('# cell master x_um y_um (origin) state pin:net ...\n')
        out.write('# leaf net driver distance_um sinks arrival_ss_ps arrival_ff_ps slew_ss_ps slew_ff_ps\n')
        for number, members in sorted(clusters.items()):
            cx = sum(m[2] for m in members) / len(members)
            cy = sum(m[3] for m in members) / len(members)
            out.write(f'\ncluster {number} centre {cx:.2f} {cy:.2f}\n')
            for name, master, x, y in members:
                pins = ' '.join(f'{pin}:{net}' for pin, net in sorted(nets.get(name, [])))
                state = 'used' if name in used else 'free'
                out.write(f'cell {name} {master} {x:.3f} {y:.3f} {state} {pins}\n')
            near = sorted(free, key=lambda n: abs(free[n][2] - cx) + abs(free[n][3] - cy))[:args.nearest]
            for leaf in near:
                driver, _, x, y, sinks, arrival, slew = slow[leaf]
                out.write(f'leaf {leaf} {driver} {abs(x - cx) + abs(y - cy):.1f} {sinks} {arrival:.1f} '
                          f'{fast[leaf][5]:.1f} {slew:.1f} {fast[leaf][6]:.1f}\n')
    print(f'spare list: {len(cells)} cells in {len(clusters)} clusters, {len(used)} of them used, '
          f'{len(free)} free-running leaves, '
          f'written to {args.out}')


if __name__ == '__main__':
    main()
