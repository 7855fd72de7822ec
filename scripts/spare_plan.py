#!/usr/bin/env python3
"""Spare-cell clusters for a routed layout: the free room of each region,
cluster places, tie states and the insertion list."""

import argparse
import gzip
import itertools
import math
import random
import re
import sys
from collections import defaultdict

import numpy

REGISTER = re.compile(r'^(SDF|DFF)')
PHYSICAL = re.compile(r'^(FILLER|TAPCELL|DECAP)')


def fail(message):
    print(f'FAIL spare plan: {message}')
    sys.exit(1)


def read_table(path):
    table = {'rule': {}, 'unit': [], 'kind': [], 'tie': {}}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        if words[0] == 'rule' and len(words) == 3:
            table['rule'][words[1]] = float(words[2])
        elif words[0] == 'unit' and len(words) >= 3:
            table['unit'].append((words[1], words[2:]))
        elif words[0] == 'kind' and len(words) == 4:
            table['kind'].append((words[1], words[2], int(words[3])))
        elif words[0] == 'tie' and len(words) == 3:
            table['tie'][words[1]] = words[2]
        else:
            fail(f'{path}:{number}: cannot read "{line.strip()}"')
    for rule in ('cells_per_cluster', 'least_clusters', 'distance_um', 'cluster_radius_um', 'tie_fanout'):
        if rule not in table['rule']:
            fail(f'{path} has no rule {rule}')
    if set(table['tie']) != {'lo', 'hi'} or not table['kind']:
        fail(f'{path} needs kinds and both tie cells')
    return table


def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r'^MACRO (\S+)(.*?)^END \1', text, re.S | re.M):
            size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', body)
            pins = {}
            for pin, pin_body in re.findall(r'PIN (\S+)(.*?)END \1', body, re.S):
                direction = re.search(r'DIRECTION (\w+)', pin_body)
                use = re.search(r'USE (\w+)', pin_body)
                if use and use.group(1) in ('POWER', 'GROUND'):
                    continue
                pins[pin] = direction.group(1) if direction else 'INPUT'
            masters[name] = (float(size.group(1)), float(size.group(2)), pins)
    return masters


def read_def(path):
    design = {'rows': [], 'components': [], 'regions': [], 'blockages': []}
    section = None
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            design['dbu'] = int(line.split()[3])
        elif line.startswith('DIEAREA'):
            numbers = [int(n) for n in re.findall(r'-?\d+', line)]
            design['die'] = numbers
        elif line.startswith('ROW '):
            words = line.split()
            design['rows'].append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
        elif re.match(r'^(COMPONENTS|REGIONS|BLOCKAGES) ', line):
            section = line.split()[0]
        elif line.startswith('END '):
            section = None
        elif section == 'COMPONENTS':
            words = line.split()
            if words and words[0] == '-':
                if '(' not in words:
                    fail(f'{path}: unplaced component {words[1]}')
                at = words.index('(')
                design['components'].append((words[1].replace('\\', ''), words[2], int(words[at + 1]),
                                             int(words[at + 2]), words[at + 4]))
        elif section == 'REGIONS':
            numbers = [int(n) for n in re.findall(r'\( (-?\d+) (-?\d+) \)', line) for n in n]
            if numbers:
                design['regions'].append(numbers)
        elif section == 'BLOCKAGES' and 'PLACEMENT' in line:
            numbers = [int(n) for n in re.findall(r'-?\d+', line.split('RECT')[1])]
            design['blockages'].append(numbers)
    if 'dbu' not in design or not design['rows'] or not design['components']:
        fail(f'{path} has no units, rows or components')
    return design


def read_leakage(paths, masters):
    """Leakage in each state of each master's inputs, from Liberty's
    state-dependent figures: a state's figure is the mean of the listed
    conditions that agree with it."""
    wanted = set(masters)
    text = ''
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text += handle.read()
    leakage = {}
    for master in wanted:
        start = text.find(f'cell ({master})')
        if start < 0:
            fail(f'no Liberty cell {master}')
        end = text.find('\n  cell (', start + 1)
        body = text[start:end if end > 0 else len(text)]
        entries = []
        for block in re.findall(r'leakage_power \(\) \{(.*?)\}', body, re.S):
            if 'related_pg_pin : VDD' not in block:
                continue
            value = float(re.search(r'value : ([-\d.e]+)', block).group(1))
            when = re.search(r'when : "([^"]*)"', block)
            if when:
                entries.append((when.group(1), value))
        if not entries:
            fail(f'{master} has no state-dependent leakage')
        leakage[master] = entries
    return leakage


def literal_terms(when):
    """The literals of a product term such as (A * !B * Y)."""
    if '+' in when:
        return None
    terms = {}
    for literal in re.findall(r'!?\w+', when):
        terms[literal.lstrip('!')] = 0 if literal.startswith('!') else 1
    return terms


def tie_state(master, inputs, entries):
    best = None
    for values in itertools.product((0, 1), repeat=len(inputs)):
        state = dict(zip(inputs, values))
        matching = []
        for when, value in entries:
            terms = literal_terms(when)
            if terms is None:
                fail(f'{master}: cannot read the condition "{when}"')
            if all(state[pin] == level for pin, level in terms.items() if pin in state):
                matching.append(value)
        if not matching:
            continue
        mean = sum(matching) / len(matching)
        # the lowest mean leakage, then the fewest inputs tied high
        key = (round(mean, 6), sum(values))
        if best is None or key < best[0]:
            best = (key, state, mean)
    if best is None:
        fail(f'{master}: no input state has a leakage figure')
    return best[1], best[2]


class Rows:
    """Free room of the rows: runs of filler sites, less regions and
    placement blockages."""

    def __init__(self, design, masters):
        self.dbu = design['dbu']
        self.site = design['rows'][0][4]
        self.height = None
        self.rows = {}
        for x, y, orient, count, step in design['rows']:
            self.rows[y] = (x, orient)
        self.fillers = defaultdict(list)
        for name, master, x, y, orient in design['components']:
            if master.startswith('FILLER'):
                width = round(masters[master][0] * self.dbu)
                self.fillers[y].append((x, x + width, name))
                self.height = round(masters[master][1] * self.dbu)
        self.keepouts = design['regions'] + design['blockages']
        self.taken = set()
        self.free = {}
        for y, fillers in self.fillers.items():
            fillers.sort()
            runs = []
            for left, right, name in fillers:
                if runs and runs[-1][1] == left:
                    runs[-1][1] = right
                else:
                    runs.append([left, right])
            for box in self.keepouts:
                if y + self.height <= box[1] or y >= box[3]:
                    continue
                cut = []
                for left, right in runs:
                    if right <= box[0] or left >= box[2]:
                        cut.append([left, right])
                        continue
                    if left < box[0]:
                        cut.append([left, box[0]])
                    if right > box[2]:
                        cut.append([box[2], right])
                runs = cut
            self.free[y] = [run for run in runs if run[1] > run[0]]

    def area_in(self, box):
        total = 0
        for y, runs in self.free.items():
            if y < box[1] or y + self.height > box[3]:
                continue
            for left, right in runs:
                total += max(0, min(right, box[2]) - max(left, box[0]))
        return total * self.height / self.dbu ** 2

    def nearest_room(self, centre, need, reach):
        """The free point nearest the centre with the area need (um2)
        within reach around it, for a centre that falls on a macro."""
        cx, cy = centre
        points = []
        for y, runs in self.free.items():
            for left, right in runs:
                x = min(max(cx, left), right)
                points.append((abs(x - cx) + abs(y - cy), x, y + self.height / 2))
        points.sort()
        for _, x, y in points:
            box = [round(x - reach), round(y - reach), round(x + reach), round(y + reach)]
            if self.area_in(box) >= need:
                return x, y
        return None

    def take(self, centre, width, reach):
        """The free site nearest the centre that holds the width: its place,
        the row's orientation and the fillers it covers."""
        cx, cy = centre
        best = None
        for y, runs in self.free.items():
            dy = abs(y + self.height / 2 - cy)
            if dy > reach:
                continue
            origin = self.rows[y][0]
            for index, (left, right) in enumerate(runs):
                if right - left < width:
                    continue
                x = min(max(cx - width / 2, left), right - width)
                x = origin + math.ceil((x - origin) / self.site) * self.site
                if x + width > right:
                    x -= self.site
                if x < left:
                    continue
                cost = abs(x + width / 2 - cx) + dy
                if cost <= reach and (best is None or cost < best[0]):
                    best = (cost, x, y, index)
        if best is None:
            return None
        cost, x, y, index = best
        left, right = self.free[y][index]
        pieces = [[left, x], [x + width, right]]
        self.free[y][index:index + 1] = [piece for piece in pieces if piece[1] > piece[0]]
        covered = [name for left, right, name in self.fillers[y]
                   if left < x + width and right > x and name not in self.taken]
        self.taken.update(covered)
        return x, y, self.rows[y][1], covered


def kmeans(points, count, seed):
    rng = random.Random(seed)
    centres = [points[0]]
    while len(centres) < count:
        distances = [min((px - cx) ** 2 + (py - cy) ** 2 for cx, cy in centres) for px, py in points]
        total = sum(distances)
        pick = rng.random() * total
        for point, distance in zip(points, distances):
            pick -= distance
            if pick <= 0:
                centres.append(point)
                break
        else:
            centres.append(points[-1])
    for _ in range(50):
        groups = defaultdict(list)
        for px, py in points:
            nearest = min(range(count), key=lambda i: (px - centres[i][0]) ** 2 + (py - centres[i][1]) ** 2)
            groups[nearest].append((px, py))
        moved = [(sum(p[0] for p in groups[i]) / len(groups[i]), sum(p[1] for p in groups[i]) / len(groups[i]))
                 if groups[i] else centres[i] for i in range(count)]
        if moved == centres:
            break
        centres = moved
    return centres


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--table', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--edits', required=True)
    parser.add_argument('--clocked', nargs=2, metavar=('KIND', 'PIN'),
                        help='a pin of a kind that joins the clock tree in place of its tie')
    parser.add_argument('--to-cells', action='store_true',
                        help='hold the distance rule to the nearest spare of every kind, not to cluster centres')
    args = parser.parse_args()

    table = read_table(args.table)
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    dbu = design['dbu']
    rule = table['rule']
    for kind, master, count in table['kind']:
        if master not in masters:
            fail(f'no LEF for {master}')
    for master in table['tie'].values():
        if master not in masters:
            fail(f'no LEF for {master}')
    if any(name.startswith('spare_') for name, *_ in design['components']):
        fail(f'{args.def_file} holds spare cells already')

    # logic of each unit, and every register
    unit_of = {}
    unit_cells = defaultdict(list)
    registers = []
    for name, master, x, y, orient in design['components']:
        if PHYSICAL.match(master) or master not in masters or master.startswith('fake'):
            continue
        width, height, pins = masters[master]
        centre = ((x + width * dbu / 2) / dbu, (y + height * dbu / 2) / dbu)
        if REGISTER.match(master):
            registers.append((name, centre))
        for unit, patterns in table['unit']:
            if any(name.startswith(prefix) for prefix in patterns):
                unit_cells[unit].append(centre)
                break
    for unit, patterns in table['unit']:
        if not unit_cells[unit]:
            fail(f'unit {unit} matches no cell')

    # cluster places: a share of each unit's logic, spread by its cells
    counts = {unit: max(int(rule['least_clusters']), math.ceil(len(unit_cells[unit]) / rule['cells_per_cluster']))
              for unit, _ in table['unit']}
    centres = []
    for unit, _ in table['unit']:
        points = sorted(unit_cells[unit])
        for centre in kmeans(points, counts[unit], seed=len(points)):
            centres.append((unit, centre))

    # every register within the distance of a cluster, adding clusters at
    # the farthest register until that holds
    limit = rule['distance_um']
    added = []
    while True:
        worst = max(registers, key=lambda item: min(manhattan(item[1], c) for _, c in centres))
        distance = min(manhattan(worst[1], c) for _, c in centres)
        if distance <= limit * 0.9:
            break
        unit = next((u for u, patterns in table['unit']
                     if any(worst[0].startswith(p) for p in patterns)), 'other')
        centres.append((unit, worst[1]))
        added.append((unit, worst[0], distance))

    # free room by region before any spare goes in
    rows = Rows(design, masters)
    core = (design['rows'][0][0], min(r[1] for r in design['rows']),
            max(r[0] + r[3] * r[4] for r in design['rows']), max(r[1] for r in design['rows']) + rows.height)
    free_total = rows.area_in(core)

    # tie states
    leakage = read_leakage(args.liberty, {m for _, m, _ in table['kind']})
    ties = {}
    for kind, master, count in table['kind']:
        inputs = sorted(pin for pin, direction in masters[master][2].items() if direction == 'INPUT')
        ties[kind] = (inputs, *tie_state(master, inputs, leakage[master]))

    # cells of each cluster, widest first, on the free sites nearest its centre
    reach = rule['cluster_radius_um'] * dbu
    cluster_inputs = sum(count * len(ties[kind][0]) for kind, _, count in table['kind'])
    edits = []
    clusters = []

    def spread_of(placed):
        cx = sum(p[2] + p[6] / 2 for p in placed) / len(placed)
        cy = sum(p[3] + rows.height / 2 for p in placed) / len(placed)
        return max(abs(p[2] + p[6] / 2 - cx) + abs(p[3] + rows.height / 2 - cy) for p in placed)

    def place_cluster(number, unit, centre):
        prefix = f'spare_c{number:02d}'
        cells = []
        for kind, master, count in table['kind']:
            for index in range(1, count + 1):
                cells.append((f'{prefix}_{kind}_{index}', kind, master))
        levels = defaultdict(list)
        clocked = []
        for name, kind, master in cells:
            inputs, state, _ = ties[kind]
            for pin in inputs:
                if args.clocked and [kind, pin] == args.clocked:
                    clocked.append((name, pin))
                    continue
                levels[state[pin]].append((name, pin))
        tie_cells = []
        for level, loads in sorted(levels.items()):
            side = 'hi' if level else 'lo'
            for index in range(math.ceil(len(loads) / rule['tie_fanout'])):
                share = loads[int(index * rule['tie_fanout']):int((index + 1) * rule['tie_fanout'])]
                tie_cells.append((f'{prefix}_tie{side}_{index + 1}', side, table['tie'][side], share))
        goal = (centre[0] * dbu, centre[1] * dbu)
        need = 3 * sum(masters[m][0] * masters[m][1] for _, _, m in cells) + len(tie_cells)
        if rows.area_in([round(goal[0] - reach), round(goal[1] - reach),
                         round(goal[0] + reach), round(goal[1] + reach)]) < need:
            goal = rows.nearest_room(goal, need, reach)
            if goal is None:
                fail(f'{prefix}: no room for a cluster anywhere')
        order = sorted(cells + [(name, side, master) for name, side, master, _ in tie_cells],
                       key=lambda cell: -masters[cell[2]][0])

        # Where the free room near the goal is too broken up for the widest
        # cells, the cluster goes to the nearest point with more room.
        for factor in (1, 2, 4, 8, 16):
            if factor > 1:
                goal = rows.nearest_room(goal, need * factor, reach)
                if goal is None:
                    break
            saved = {y: list(runs) for y, runs in rows.free.items() if abs(y - goal[1]) <= reach + rows.height}
            taken = set(rows.taken)
            room = rows.area_in([round(goal[0] - 10 * dbu), round(goal[1] - 10 * dbu),
                                 round(goal[0] + 10 * dbu), round(goal[1] + 10 * dbu)])
            placed = []
            for name, kind, master in order:
                width = round(masters[master][0] * dbu)
                spot = rows.take(goal, width, reach)
                if spot is None:
                    break
                x, y, orient, covered = spot
                placed.append((name, master, x, y, orient, covered, width))
            # The spare check measures each cell from the centroid of the
            # cells as placed, which can lie farther from a cell than the
            # goal does; a cluster that spreads past the radius from it goes
            # to a point with more room.
            if len(placed) == len(order) and spread_of(placed) <= reach:
                break
            rows.free.update(saved)
            rows.taken = taken
        else:
            goal = None
        if goal is None or len(placed) != len(order):
            fail(f'{prefix}: no free sites for its cells within {rule["cluster_radius_um"]} um of '
                 f'({centre[0]:.1f}, {centre[1]:.1f}) or of a point with more room')
        centroid = (sum(p[2] + p[6] / 2 for p in placed) / len(placed) / dbu,
                    sum(p[3] + rows.height / 2 for p in placed) / len(placed) / dbu)
        clusters.append((prefix, unit, centroid, placed, tie_cells, room))
        for name, master, x, y, orient, covered, width in placed:
            edits.append(f'cell {name} {master} {x} {y} {orient} {" ".join(covered)}')
        for name, side, master, loads in tie_cells:
            net = f'{name}_net'
            edits.append(f'tie {name} {net} ' + ' '.join(f'{cell}/{pin}' for cell, pin in loads))
        for name, pin in clocked:
            edits.append(f'clock {name} {pin}')

    for number, (unit, centre) in enumerate(centres, 1):
        place_cluster(number, unit, centre)

    # Measured to the cells, a register can lie farther from a spare than
    # from its cluster's centre, so clusters are added at the register
    # farthest from a spare of some kind until each lies within the rule
    # with a tenth to spare.
    if args.to_cells:
        while True:
            spots = defaultdict(list)
            for prefix, unit, centroid, placed, tie_cells, room in clusters:
                kinds = {name: kind for name, kind, _ in
                         [(f'{prefix}_{k}_{i}', k, m) for k, m, c in table['kind'] for i in range(1, c + 1)]}
                for name, master, x, y, orient, covered, width in placed:
                    if name in kinds:
                        spots[kinds[name]].append(((x + width / 2) / dbu, (y + rows.height / 2) / dbu))
            places = numpy.array([centre for _, centre in registers])
            farthest = numpy.zeros(len(registers))
            for kind, _, _ in table['kind']:
                cells = numpy.array(spots[kind])
                nearest = numpy.full(len(registers), numpy.inf)
                for x, y in cells:
                    nearest = numpy.minimum(nearest, numpy.abs(places[:, 0] - x) + numpy.abs(places[:, 1] - y))
                farthest = numpy.maximum(farthest, nearest)
            index = int(numpy.argmax(farthest))
            worst, far = registers[index], float(farthest[index])
            if far <= limit * 0.9:
                break
            unit = next((u for u, patterns in table['unit']
                         if any(worst[0].startswith(p) for p in patterns)), 'other')
            added.append((unit, worst[0], far))
            centres.append((unit, worst[1]))
            place_cluster(len(centres), unit, worst[1])

    # distances of every register to its nearest cluster
    nearest = sorted(min(manhattan(centre, c[2]) for c in clusters) for _, centre in registers)
    over = sum(1 for d in nearest if d > limit)

    with open(args.edits, 'w') as out:
        out.write('\n'.join(edits) + '\n')

    with open(args.report, 'w') as out:
        total_cells = sum(len(c[3]) for c in clusters)
        out.write(f'base: {args.def_file}\n')
        out.write(f'clusters: {len(clusters)}, {total_cells} cells, '
                  f'{sum(count for _, _, count in table["kind"])} spares and '
                  f'{len(clusters[0][4])} tie cells each\n')
        out.write(f'inputs a cluster: {cluster_inputs}, tie fanout at most {int(rule["tie_fanout"])}\n')
        if args.clocked:
            out.write(f'clocked in place of a tie: {" ".join(args.clocked)} of every cluster\n')
        out.write(f'free room before: {free_total:.0f} um2 of filler sites outside regions and blockages\n')
        out.write(f'spare area: {sum(masters[p[1]][0] * masters[p[1]][1] for c in clusters for p in c[3]):.1f} um2\n')
        out.write(f'registers: {len(registers)}, nearest cluster at most {nearest[-1]:.1f} um, '
                  f'median {nearest[len(nearest) // 2]:.1f} um, 99th percentile '
                  f'{nearest[int(len(nearest) * 0.99)]:.1f} um, {over} over {limit:.0f} um\n')
        out.write('\nunit        logic cells  clusters  added for distance\n')
        for unit, _ in table['unit']:
            extra = sum(1 for a in added if a[0] == unit)
            count = sum(1 for c in clusters if c[1] == unit)
            out.write(f'{unit:<11} {len(unit_cells[unit]):>11}  {count:>8}  {extra:>18}\n')
        out.write('\ntie states (Liberty leakage at the typical corner, the state of least mean leakage)\n')
        for kind, master, count in table['kind']:
            inputs, state, mean = ties[kind]
            levels = ' '.join(f'{pin}={state[pin]}' for pin in inputs)
            out.write(f'{kind:<6} {master:<22} {levels:<28} {mean:8.1f} pW\n')
        out.write('\ncluster  unit     centre (um)       spread (um)  free room within 10 um before (um2)\n')
        for prefix, unit, centroid, placed, tie_cells, room in clusters:
            spread = max(abs(p[2] + p[6] / 2 - centroid[0] * dbu) + abs(p[3] + rows.height / 2 - centroid[1] * dbu)
                         for p in placed) / dbu
            out.write(f'{prefix}  {unit:<7} ({centroid[0]:6.1f}, {centroid[1]:6.1f})  {spread:11.1f}  '
                      f'{room:8.1f}\n')
    print(open(args.report).read())


if __name__ == '__main__':
    main()
