#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s+\S")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def cells_of_netlist(path):
    cells = Counter()
    with open(path) as handle:
        for line in handle:
            found = INSTANCE.match(line)
            if found:
                cells[found.group(1)] += 1
    return cells


# a cell list holds one cell a line, optionally after its count
def cells_of_list(path):
    cells = Counter()
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if len(words) == 2 and words[0].isdigit():
                cells[words[1]] += int(words[0])
            elif len(words) == 1:
                cells[words[0]] += 1
            elif words:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="a netlist (.v) or a cell list")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    cells = cells_of_netlist(args.cells) if args.cells.endswith(".v") else cells_of_list(args.cells)
    counts = Counter()
    for master, count in cells.items():
        if PHYSICAL.match(master):
            continue
        found = VT.search(master)
        if found:
            counts[found.group(1)] += count
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL vt-mix: no standard cell in {args.cells}")
        return 1

    print(f"{'voltage':8s} {'cells':>8s} {'share':>7s}")
    for vt in ("L", "R", "SL"):
        print(f"{NAMES[vt]:8s} {counts[vt]:8d} {100 * counts[vt] / total:6.1f}%")
    share = 100 * counts["SL"] / total
    ok = share <= args.limit
    print(f"{'PASS' if ok else 'FAIL'} vt-mix: SLVT is {share:.1f}% of {total} cells, at most {args.limit:.0f}% allowed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
