#!/usr/bin/env python3
"""Hold the port classes of flow/release12/port_check.tcl to their setup and
hold aims, which the settings file gives (port_check_setup_ps and
port_check_hold_ps). A missing class or an unread line fails."""

import argparse
import re
import sys


def aim(settings, name):
    for line in open(settings):
        match = re.match(rf"^set {name} ([-\d.]+)\s*$", line)
        if match:
            return float(match.group(1))
    raise SystemExit(f"FAIL port check: {settings} sets no {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slow")
    parser.add_argument("fast")
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()
    aims = {"setup": aim(args.settings, "port_check_setup_ps"), "hold": aim(args.settings, "port_check_hold_ps")}
    failed = 0
    seen = {}
    for path, side in ((args.slow, "setup"), (args.fast, "hold")):
        lines = [line for line in open(path).read().splitlines() if line.strip()]
        if not lines:
            print(f"FAIL port check: {path} is empty")
            failed += 1
        for line in lines:
            match = re.match(r"^(\S+) (setup|hold) (-?[\d.]+) (.+)$", line)
            if not match or match.group(2) != side:
                print(f"FAIL port check: unread line in {path}: {line}")
                failed += 1
                continue
            port_class, _, slack, where = match.groups()
            seen.setdefault(port_class, set()).add(side)
            verdict = "PASS" if float(slack) >= aims[side] else "FAIL"
            failed += verdict == "FAIL"
            print(f"{verdict} {port_class} {side}: {float(slack):.1f} ps against {aims[side]:.1f} ps, at {where}")
    for port_class, sides in seen.items():
        if sides != {"setup", "hold"}:
            print(f"FAIL port check: {port_class} lacks {', '.join({'setup', 'hold'} - sides)}")
            failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
