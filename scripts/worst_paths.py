#!/usr/bin/env python3
"""Worst setup endpoints at SS and hold endpoints at FF of each mode, from the
timing folders of a sign-off run, with the class of each, optionally beside
the flow's slack of the same endpoints."""
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture", "mbist")
MACRO = re.compile(r"\.u_macro/")
EVENT_PORT = re.compile(r"^evt_")
EGRESS_PORT = re.compile(r"^eg_")


def classify(kind, end, start):
    if "latch" in kind or end.startswith("scan_lockup") or start.startswith("scan_lockup"):
        return "scan lockup latch"
    if end.endswith("/SI") or end.startswith("scan_out") or start.startswith("scan_in"):
        return "scan"
    if EVENT_PORT.match(start):
        return "event bus input"
    if EGRESS_PORT.match(end):
        return "egress output"
    if MACRO.search(start):
        return "macro output"
    if MACRO.search(end):
        return "macro input"
    if "/" not in start:
        return "other port input"
    if "/" not in end:
        return "other port output"
    if "_sync." in end or "cross_" in start or "cross_" in end:
        return "crossing bound"
    return "register to register"


def read_ends(tsv, side, count):
    rows = []
    for line in tsv.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 7 and fields[0] == "slack" and fields[1] == side:
            rows.append((float(fields[4]) * 1000.0, fields[2], fields[5], fields[6]))
    if not rows:
        raise ValueError(f"no {side} slack in {tsv}")
    rows.sort()
    return rows[:count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="the timing folder of a sign-off run")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--ends", help="writes the endpoints, mode, side and pin, for the flow's own timing")
    parser.add_argument("--flow", help="the flow's slack of those endpoints (scripts/endpoint_slack.tcl)")
    args = parser.parse_args()

    flow = {}
    if args.flow:
        for line in Path(args.flow).read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "asked":
                flow[(fields[1].rsplit("_", 1)[0], fields[2], fields[4])] = fields[3]

    ends = []
    status = 0
    for mode in MODES:
        for corner, side, label in (("SS", "max", "setup"), ("FF", "min", "hold")):
            tsv = Path(args.timing) / mode / corner / "sta.tsv"
            try:
                rows = read_ends(tsv, side, args.count)
            except (OSError, ValueError) as error:
                print(f"FAIL worst-paths: {error}")
                status = 1
                continue
            print(f"\n{mode} {label} at {corner}")
            print(f"{'sign-off':>9s} {'flow':>7s}  {'class':20s} endpoint  <-  startpoint")
            for slack, kind, end, start in rows:
                ends.append((mode, side, end))
                theirs = flow.get((mode, side, end), "-")
                print(f"{slack:9.1f} {theirs:>7s}  {classify(kind, end, start):20s} {end}  <-  {start}")
    if args.ends:
        Path(args.ends).write_text("".join(f"{mode}\t{side}\t{end}\n" for mode, side, end in ends))
    return status


if __name__ == "__main__":
    sys.exit(main())
