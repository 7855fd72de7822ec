#!/usr/bin/env python3
"""Hold one stage of the flow to what CI demands, less what flow/pending lists."""
import argparse
import re
import sys
from pathlib import Path

# figure: (own key in flow/pending, limit)
RULES = {
    "unconstrained_endpoints": ("flow-unconstrained", 0),
    "illegal_macros": ("flow-macros", 0),
    "unconnected_supply_pins": ("flow-supply", 0),
    "unrouted_nets": ("flow-unrouted", 0),
    "router_violations": ("flow-router-drc", 0),
    "electrical_violators": ("flow-electrical", 0),
}
SLACKS = {"setup_slack_ps": "flow-setup", "hold_slack_ps": "flow-hold"}
IDEAL_CLOCK_STAGES = {"floorplan", "place"}
UNMATCHED = re.compile(r"\[WARNING STA-\d+\].*(not found|does nothing|matches? no)", re.I)


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stage")
    parser.add_argument("figures", help="figures of flow/checks.tcl, one 'name value' a line")
    parser.add_argument("log", help="log of the session that read the constraints")
    parser.add_argument("pending", nargs="?", default="flow/pending")
    parser.add_argument("--scenes", help="the stage's table of slack by mode and corner")
    parser.add_argument("--modes", nargs="*", default=[],
                        help="unconstrained endpoints found under each other mode's constraints; "
                        "an endpoint counts only if every mode leaves it unconstrained")
    arguments = parser.parse_args()
    stage, figures_file, log_file = arguments.stage, arguments.figures, arguments.log
    pending = pending_keys(Path(arguments.pending))
    figures = {}
    for number, line in enumerate(Path(figures_file).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            sys.exit(f"FAIL {figures_file}:{number}: cannot read '{line}'")
        figures[words[0]] = float(words[1])
    routed = ("unrouted_nets", "router_violations", "electrical_violators") if "unrouted_nets" in figures else ()
    for needed in ("unconstrained_endpoints", "illegal_macros", "unconnected_supply_pins", *routed, *SLACKS):
        if needed not in figures:
            sys.exit(f"FAIL {figures_file}: no figure {needed}")

    # an end that one mode cuts on purpose is timed in another
    if arguments.modes:
        listing = Path(figures_file + ".unconstrained")
        if not listing.exists():
            sys.exit(f"FAIL {listing}: no list of unconstrained endpoints")
        ends = set(listing.read_text().split())
        for other in arguments.modes:
            ends &= set(Path(other).read_text().split())
        print(f"NOTE {int(figures['unconstrained_endpoints'])} endpoints are unconstrained in the first mode, "
              f"{len(ends)} in every mode")
        figures["unconstrained_endpoints"] = len(ends)

    # the worst slack of every mode and corner, where the stage times them all
    if arguments.scenes:
        rows = [line.split() for line in Path(arguments.scenes).read_text().splitlines()]
        header = next((row for row in rows if row[:1] == ["scene"]), None)
        if header is None or "setup_ps" not in header or "hold_ps" not in header:
            sys.exit(f"FAIL {arguments.scenes}: no table of slack by scene")
        scenes = []
        for row in rows[rows.index(header) + 1:]:
            if not row:
                break
            if len(row) != len(header):
                sys.exit(f"FAIL {arguments.scenes}: cannot read the scene row '{' '.join(row)}'")
            scenes.append(row)
        if not scenes:
            sys.exit(f"FAIL {arguments.scenes}: the table of slack by scene is empty")
        figures["setup_slack_ps"] = min(float(row[header.index("setup_ps")]) for row in scenes)
        figures["hold_slack_ps"] = min(float(row[header.index("hold_ps")]) for row in scenes)
        print(f"NOTE slack is the worst of {len(scenes)} scenes in {arguments.scenes}")

    unmatched = [line for line in Path(log_file).read_text(errors="replace").splitlines() if UNMATCHED.search(line)]
    figures["unmatched_constraints"] = len(unmatched)
    rules = dict(RULES, unmatched_constraints=("flow-constraints", 0))

    failed = 0
    for figure, value in figures.items():
        if figure in rules:
            key, limit = rules[figure]
            bad = value > limit
        elif figure == "hold_slack_ps" and stage in IDEAL_CLOCK_STAGES:
            print(f"SKIP {SLACKS[figure]}-{stage}: hold = {value:g} ps with ideal clocks; hold is repaired after the clock tree")
            continue
        elif figure in SLACKS:
            key, bad = SLACKS[figure], value < 0
        else:
            continue
        key = f"{key}-{stage}"
        verdict = "PASS" if not bad else ("OPEN" if key in pending else "FAIL")
        failed += verdict == "FAIL"
        print(f"{verdict} {key}: {figure} = {value:g}")
    for line in unmatched[:10]:
        print(f"  {line}")
    print(f"{len(figures) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
