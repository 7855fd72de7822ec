#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

# the specification's power at one access per cycle, in mW
SPECIFIED_MW = {"fakeram_256x128": 6.0, "fakeram_256x64": 4.0, "fakeregfile_64x64": 2.0}
ACCESS_PINS = {"fakeram_256x128": ("ce_in",), "fakeram_256x64": ("ce_in",), "fakeregfile_64x64": ("ren_in", "wen_in")}
FIGURE = re.compile(r"^FIGURE (peak_start_ns|peak_end_ns) ([\d.]+)$", re.M)
TOKEN = re.compile(r"\(INSTANCE (\S+)|^(\(NET)$|\((\S+) \(T0 \d+\) \(T1 (\d+)\)|^\)$", re.M)


# the bench's power window, in picoseconds
def window(log):
    figures = dict(FIGURE.findall(Path(log).read_text()))
    if len(figures) != 2:
        print(f"FAIL macro-power: {log} gives no power window (peak_start_ns, peak_end_ns)", file=sys.stderr)
        return 1
    print(round(float(figures["peak_start_ns"]) * 1000), round(float(figures["peak_end_ns"]) * 1000))
    return 0


# share of the run that each access pin of a macro is high, by the macro's name in the netlist
def duty_cycles(saif):
    text = Path(saif).read_text()
    duration = int(re.search(r"\(DURATION (\d+)\)", text).group(1))
    scopes = []
    duties = {}
    nets = {pin for pins in ACCESS_PINS.values() for pin in pins}
    for found in TOKEN.finditer(text):
        if found.group(1) or found.group(2):
            scopes.append(found.group(1).replace("\\", "") if found.group(1) else None)
        elif found.group(3):
            inside = [scope for scope in scopes if scope]
            if inside and inside[-1] == "u_macro" and found.group(3) in nets:
                name = ".".join(inside[2:])
                duties.setdefault(name, {})[found.group(3)] = int(found.group(4)) / duration
        elif scopes:
            scopes.pop()
    return duties, duration


def check(args):
    power = Path(args.power)
    if not power.exists():
        print(f"FAIL macro-power: no power report at {power}; a whole sign-off run writes it")
        return 1
    with open(args.limits, "rb") as handle:
        added = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    duties, duration = duty_cycles(args.activity)

    rows = []
    for line in power.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) == 6 and fields[1] in SPECIFIED_MW:
            rows.append((fields[0], fields[1], 1000 * float(fields[5])))
    if not rows:
        print(f"FAIL macro-power: no macro in {power}")
        return 1

    failed = 0
    print(f"activity over {duration / 1000:.1f} ns; mW, with the sign-off's own addition per macro")
    print(f"{'macro':60s} {'rate':>5s} {'figure':>7s} {'charged':>8s} {'ceiling':>8s}")
    for name, cell, reported in sorted(rows):
        if name not in duties or set(duties[name]) != set(ACCESS_PINS[cell]):
            print(f"FAIL {name}: no access activity in {args.activity}")
            failed += 1
            continue
        rate = sum(duties[name].values())
        figure = SPECIFIED_MW[cell] * rate
        charged = reported + float(added.get(cell, 0.0))
        ceiling = SPECIFIED_MW[cell] * len(ACCESS_PINS[cell])
        verdict = "under" if charged < figure else "over" if charged > ceiling else ""
        failed += bool(verdict)
        print(f"{name:60s} {rate:5.2f} {figure:7.2f} {charged:8.2f} {ceiling:8.2f}  {verdict}")

    absent = sorted(set(duties) - {name for name, _, _ in rows})
    for name in absent:
        print(f"FAIL {name}: in the bench but missing from {power}")
        failed += 1

    total = sum(reported + float(added.get(cell, 0.0)) for _, cell, reported in rows)
    print(f"{'FAIL' if failed else 'PASS'} macro-power: {len(rows)} macros charged {total:.1f} mW, {failed} at fault; each "
          f"must lie between its specified figure at the measured rate and at one access per cycle on every port")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("window", "check"))
    parser.add_argument("--log", help="the workload run of the bench, for its power window")
    parser.add_argument("--power", default="build/signoff/myeik_fme/power/instances.tsv")
    parser.add_argument("--activity", help="SAIF of the bench over the power window")
    parser.add_argument("--limits", default="signoff/myeik_fme.limits.toml")
    args = parser.parse_args()
    if args.mode == "window":
        return window(args.log)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
