#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from macro_power import ACCESS_PINS, SPECIFIED_MW  # noqa: E402

# macro roles by instance name
ROLES = (
    (re.compile(r"^g_slice\[(\d)\]\.u_slice\.u_cache\.g_macro\[(\d)\]\."), "cache", "fakeram_256x128"),
    (re.compile(r"^g_slice\[(\d)\]\.u_slice\.g_bank\[(\d)\]\."), "bitmap", "fakeram_256x128"),
    (re.compile(r"^g_slice\[(\d)\]\.u_slice\.u_log\.g_log\[(\d)\]\."), "log", "fakeram_256x64"),
    (re.compile(r"^u_rob\.u_ram_(low|high)\."), "rob", "fakeregfile_64x64"),
)

# sessions in the order of a run, by the interface's macro ids
SESSION_IDS = {1: range(8, 12), 2: range(12, 16), 3: range(0, 4), 4: range(4, 8), 5: range(16, 22)}
SESSION_MACROS = {number: len(ids) for number, ids in SESSION_IDS.items()}
ACCESS = re.compile(r"^BIST ACCESS (?:\w+\.)*?dut\.(\S+) from (\d+) to (\d+) ps, (\d+) accesses$", re.M)
LEAST_ANNOTATED = 0.95

# zeroing windows by the bench's reset number, and the groups in the order
# they are written, one word a cycle
ZEROING = re.compile(r"^ZEROING reset (\d+): from (\d+) (?:to (\d+) ps, (\d+) cycles|ps, evt_ready still low after (\d+) cycles)$",
                     re.M)
ZEROING_ACCESS = re.compile(r"^ZEROING ACCESS (?:\w+\.)*?dut\.(\S+) from (\d+) to (\d+) ps, (\d+) accesses$", re.M)
ZEROING_GROUPS = (("bitmap", "0"), ("bitmap", "1"), ("cache", "0"), ("cache", "1"))
ZEROING_WORDS = 256
READY_LIMIT = 1100

# the chip enables lead the accesses by a cycle, so the next session shows
# one cycle of its own at the end of a window
BUSY_RATE = 0.01


# share of the window that each access pin of a macro is high, by instance
# name; a netlist names its macros flat, an RTL run in nested scopes
def duty_cycles(saif):
    pins = {pin for names in ACCESS_PINS.values() for pin in names}
    scopes = []
    duties = {}
    duration = None
    for line in open(saif):
        if line.startswith("(INSTANCE "):
            scopes.append(line.split()[1].replace("\\", ""))
        elif line.startswith("(NET"):
            scopes.append(None)
        elif line.startswith(")"):
            if scopes:
                scopes.pop()
        elif line.startswith("(DURATION "):
            duration = int(line.split()[1].rstrip(")"))
        elif scopes and scopes[-1] is None and len(scopes) > 1 and scopes[-2] and scopes[-2].endswith("u_macro"):
            found = re.match(r"\((\S+) \(T0 \d+\) \(T1 (\d+)\)", line)
            if found and found.group(1) in pins:
                name = ".".join(scope for scope in scopes[2:-1] if scope)
                duties.setdefault(name, {})[found.group(1)] = int(found.group(2)) / duration
    return duties, duration


def role_of(name):
    for pattern, role, cell in ROLES:
        found = pattern.match(name)
        if found:
            groups = found.groups()
            identity = macro_number(role, groups)
            session = next(number for number, ids in SESSION_IDS.items() if identity in ids)
            return role, cell, session, groups
    return None


# the interface's macro ids
def macro_number(role, groups):
    if role == "rob":
        return 20 if groups[0] == "low" else 21
    slice_, index = int(groups[0]), int(groups[1])
    return {"bitmap": 4 * slice_ + index, "cache": 8 + 4 * slice_ + index, "log": 16 + 2 * slice_ + index}[role]


def macro_id(name):
    role, _, _, groups = role_of(name)
    return macro_number(role, groups)


# Copies of the kit's cell models whose instances the simulator traces for
# activity: the timing blocks go, and each delayed copy of an input that a
# timing check would drive is tied to the input, as it is under -nospecify.
def cells(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    def rewrite(found):
        body = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", found.group(0), flags=re.M | re.S)
        delayed = []
        for names in re.findall(r"^\s*wire\s+([^;]*\bdelayed_[^;]*);", body, re.M):
            delayed += [name.strip() for name in names.split(",") if name.strip().startswith("delayed_")]
        ties = "".join(f"\tassign {name} = {name[len('delayed_'):]};\n" for name in delayed)
        return body[: body.rindex("endmodule")] + ties + "endmodule"

    modules = 0
    for path in map(Path, args.models):
        text = re.sub(r"^\s*`(end)?celldefine\s*$", "", path.read_text(), flags=re.M)
        text, count = re.subn(r"^module\b.*?^endmodule\b", rewrite, text, flags=re.M | re.S)
        if "specify" in re.sub(r"//.*", "", text):
            print(f"FAIL bist-power: a timing block is left in {path.name}", file=sys.stderr)
            return 1
        modules += count
        (out / path.name).write_text(text)
    print(f"{modules} cell models in {len(args.models)} files written to {out}")
    return 0


# sessions of the first run in a log of the probe
def sessions_of(log):
    runs = [(name, int(start), int(end), int(count)) for name, start, end, count in ACCESS.findall(Path(log).read_text())]
    big = sorted({(start, end) for name, start, end, count in runs if role_of(name) and role_of(name)[0] != "rob"})
    count = len(SESSION_IDS)
    if len(big) < count:
        return None, f"{log} shows {len(big)} session windows, at least {count} are needed"
    windows = big[:count]
    if any(earlier[1] != later[0] for earlier, later in zip(windows, windows[1:])):
        return None, f"the first {count} windows of {log} do not follow one another: {windows}"
    sessions = []
    for number, (start, end) in enumerate(windows, 1):
        macros = {}
        for name, first, last, count in runs:
            if start <= first and last <= end:
                macros[name] = macros.get(name, 0) + count
        sessions.append({"number": number, "from": start, "to": end, "macros": macros})
    return sessions, None


def windows(args):
    sessions, problem = sessions_of(args.log)
    if problem:
        print(f"FAIL bist-power: {problem}", file=sys.stderr)
        return 1
    if args.session:
        session = sessions[args.session - 1]
        print(session["from"], session["to"])
        return 0

    failed = 0
    for session in sessions:
        cycles = (session["to"] - session["from"]) // args.period_ps
        ids = sorted(macro_id(name) for name in session["macros"])
        wrong = [name for name in session["macros"] if role_of(name)[2] != session["number"]]
        verdict = "PASS" if len(ids) == SESSION_MACROS[session["number"]] and not wrong else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} session {session['number']}: {len(ids)} macros (ids {','.join(map(str, ids))}), "
              f"{session['from'] / 1000:.1f} to {session['to'] / 1000:.1f} ns, {cycles} cycles")
        for name in sorted(session["macros"], key=macro_id):
            print(f"    {macro_id(name):2d}  {name:52s} {session['macros'][name]:5d} accesses")
    return 1 if failed else 0


# role and slice of a macro
def zeroing_group(name):
    role = role_of(name)
    return (role[0], role[3][0]) if role else None


# each reset's window in a log of the zeroing bench, with the faults of its
# accesses; a window without an end has no accesses
def zeroing_resets(log):
    text = Path(log).read_text()
    accesses = [(name, int(start), int(end), int(count)) for name, start, end, count in ZEROING_ACCESS.findall(text)]
    resets = []
    for number, start, end, cycles, waited in ZEROING.findall(text):
        reset = {"number": int(number), "from": int(start), "to": int(end) if end else None,
                 "cycles": int(cycles) if cycles else None, "groups": [], "faults": []}
        resets.append(reset)
        if reset["to"] is None:
            reset["faults"].append(f"no end, evt_ready still low after {waited} cycles")
            continue
        if reset["cycles"] > READY_LIMIT:
            reset["faults"].append(f"ready after {reset['cycles']} cycles, {READY_LIMIT} allowed")
        inside = [access for access in accesses if access[2] > reset["from"] and access[1] < reset["to"]]
        for name, first, last, count in inside:
            if zeroing_group(name) not in ZEROING_GROUPS:
                reset["faults"].append(f"{name} accessed {count} times")
            elif first < reset["from"] or last > reset["to"]:
                reset["faults"].append(f"accesses of {name} from {first} to {last} ps cross the window")

        # the groups in their order, each macro written once from end to end
        start = None
        for role, slice_ in ZEROING_GROUPS:
            runs = [access for access in inside if zeroing_group(access[0]) == (role, slice_)]
            ids = sorted(macro_id(name) for name, _, _, _ in runs)
            spans = {(first, last) for _, first, last, _ in runs}
            counts = {count for _, _, _, count in runs}
            label = f"{role} slice {slice_}"
            if len(runs) != 4 or len(set(ids)) != 4 or len(spans) != 1 or counts != {ZEROING_WORDS}:
                reset["faults"].append(f"{label}: {len(runs)} runs on macros {ids}, {sorted(counts)} accesses")
                continue
            first, last = spans.pop()
            if start is not None and first != start:
                reset["faults"].append(f"{label} starts at {first} ps, the group before ends at {start} ps")
            start = last
            reset["groups"].append({"label": label, "ids": ids, "from": first, "to": last})
    return resets


def zeroing(args):
    resets = zeroing_resets(args.log)
    if not resets:
        print(f"FAIL zeroing: {args.log} shows no zeroing window", file=sys.stderr)
        return 1
    if args.reset:
        found = [reset for reset in resets if reset["number"] == args.reset]
        if not found:
            print(f"FAIL zeroing: reset {args.reset} is not in {args.log}", file=sys.stderr)
            return 1
        if found[0]["faults"]:
            print(f"FAIL zeroing: reset {args.reset} of {args.log}: {'; '.join(found[0]['faults'])}", file=sys.stderr)
            return 1
        print(found[0]["from"], found[0]["to"])
        return 0

    failed = 0
    for reset in resets:
        failed += bool(reset["faults"])
        if reset["to"] is None:
            print(f"FAIL zeroing reset {reset['number']}: from {reset['from'] / 1000:.1f} ns, {reset['faults'][0]}")
            continue
        macros = sum(len(group["ids"]) for group in reset["groups"])
        print(f"{'FAIL' if reset['faults'] else 'PASS'} zeroing reset {reset['number']}: {macros} macros in "
              f"{len(reset['groups'])} groups, {reset['from'] / 1000:.1f} to {reset['to'] / 1000:.1f} ns, "
              f"{reset['cycles']} cycles ({READY_LIMIT} allowed)")
        for fault in reset["faults"]:
            print(f"    fault: {fault}")
        for group in reset["groups"]:
            print(f"    {group['label']:16s} ids {','.join(map(str, group['ids'])):12s} {group['from'] / 1000:7.1f} to "
                  f"{group['to'] / 1000:7.1f} ns, {(group['to'] - group['from']) // args.period_ps} cycles")
    return 1 if failed else 0


# figures of one window from the router's power report, in mW
def read_power(path):
    text = Path(path).read_text()
    counts = dict((key, int(value)) for key, value in re.findall(r"^(saif|unannotated)\s+(\d+)$", text, re.M))
    groups_text = text.split("\ngroups\n", 1)[1].split("\ncollars\n", 1)[0] if "\ngroups\n" in text else ""
    collars_text = text.split("\ncollars\n", 1)[1] if "\ncollars\n" in text else ""
    groups = json.loads(groups_text)
    collars = json.loads(collars_text) if collars_text.strip() else []
    mw = {name: 1000 * values["total"] for name, values in groups.items()}
    return {
        "annotated": counts.get("saif", 0),
        "unannotated": counts.get("unannotated", 0),
        "cells": mw["Sequential"] + mw["Combinational"],
        "collars": 1000 * sum(entry["total"] for entry in collars),
        "collar_cells": len(collars),
        "clock": mw["Clock"],
        "macro_view": mw["Macro"],
        "total_view": mw["Total"],
    }


# One window's figures, with the macros charged as in sign-off. A report that
# cannot be read gives no figures, and each fault is printed and counted.
def measure(name, path, activity, added, macro_count):
    failed = 0
    try:
        figure = read_power(path)
    except (OSError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL {name}: {path} cannot be read ({error!r})")
        return None, 1
    pins = figure["annotated"] + figure["unannotated"]
    share = figure["annotated"] / pins if pins else 0.0
    if share < LEAST_ANNOTATED:
        print(f"FAIL {name}: activity of {share:.1%} of {pins} pins from the simulation, "
              f"{LEAST_ANNOTATED:.0%} needed")
        failed += 1

    # the macros by name: the fixed addition of the limits, and the
    # specification's figure at the access rate of the window
    figure["macro_fixed"] = 0.0
    figure["macro_specified"] = None
    figure["rates"] = {}
    if activity:
        duties, duration = duty_cycles(activity)
        if len(duties) != sum(SESSION_MACROS.values()):
            print(f"FAIL {name}: {len(duties)} macros in {activity}, {sum(SESSION_MACROS.values())} expected")
            failed += 1
        specified = 0.0
        for macro, pins_high in duties.items():
            cell = role_of(macro)[1]
            figure["macro_fixed"] += float(added.get(cell, 0.0))
            rate = sum(pins_high.values())
            figure["rates"][macro] = rate
            specified += SPECIFIED_MW[cell] * rate
        figure["macro_specified"] = specified
        figure["duration_ns"] = duration / 1000
    else:
        figure["macro_fixed"] = sum(float(value) * count for value, count in
                                    ((added.get(cell, 0.0), macro_count.get(cell, 0)) for cell in SPECIFIED_MW))
    figure["macros"] = figure["macro_view"] + figure["macro_fixed"]
    figure["total"] = figure["total_view"] + figure["macro_fixed"]
    return figure, failed


def print_table(figures, added):
    print(f"mW at the typical corner; macros as the view gives them at the simulated activity plus the limits' "
          f"{', '.join(f'{value} mW on each {cell}' for cell, value in added.items())}")
    print(f"{'window':10s} {'ns':>7s} {'cells':>7s} {'collars':>8s} {'clock':>7s} {'macros':>7s} {'view':>6s} "
          f"{'fixed':>6s} {'spec':>6s} {'total':>7s}")
    for name, figure in figures.items():
        specified = figure["macro_specified"]
        duration = figure.get("duration_ns")
        print(f"{name:10s} {'-' if duration is None else f'{duration:.1f}':>7s} {figure['cells']:7.2f} {figure['collars']:8.2f} "
              f"{figure['clock']:7.2f} {figure['macros']:7.2f} {figure['macro_view']:6.2f} {figure['macro_fixed']:6.2f} "
              f"{'-' if specified is None else f'{specified:.2f}':>6s} {figure['total']:7.2f}")


def check(args):
    with open(args.limits, "rb") as handle:
        added = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    if len(args.session) != len(SESSION_IDS):
        print(f"FAIL bist-power: {len(args.session)} session reports, {len(SESSION_IDS)} sessions in a run")
        return 1
    windows = [(f"session {number}", path) for number, path in enumerate(args.session, 1)]
    windows.append(("workload", args.workload))
    activities = args.activity or [None] * len(windows)
    if len(activities) != len(windows):
        print(f"FAIL bist-power: {len(windows)} windows but {len(activities)} activity files")
        return 1

    failed = 0
    figures = {}
    for (name, path), activity in zip(windows, activities):
        figure, faults = measure(name, path, activity, added, args.macro_count)
        failed += faults
        if figure:
            figures[name] = figure

    # each session's macros must be the ones its window accesses
    for number in range(1, len(args.session) + 1):
        name = f"session {number}"
        if name not in figures or not figures[name]["rates"]:
            continue
        busy = sorted(macro for macro, rate in figures[name]["rates"].items() if rate > BUSY_RATE)
        expected = sorted(macro for macro in figures[name]["rates"] if role_of(macro)[2] == number)
        if busy != expected:
            print(f"FAIL {name}: the window accesses {len(busy)} macros, its session tests {len(expected)}")
            failed += 1

    print_table(figures, added)

    workload = figures.get("workload")
    if workload is None:
        print("FAIL bist-power: no workload figures to compare with")
        return 1
    for number in range(1, len(args.session) + 1):
        name = f"session {number}"
        if name not in figures:
            continue
        figure = figures[name]
        over = figure["total"] > workload["total"]
        failed += over
        print(f"{'FAIL' if over else 'PASS'} {name}: {figure['total']:.2f} mW against the workload's "
              f"{workload['total']:.2f} mW ({figure['total'] - workload['total']:+.2f}); macros "
              f"{figure['macros']:.2f} against {workload['macros']:.2f} mW ({figure['macros'] - workload['macros']:+.2f})")
    print(f"{'FAIL' if failed else 'PASS'} bist-power: {len(args.session)} sessions, {failed} at fault; each session "
          f"must draw less than the peak workload, measured the same way")
    return 1 if failed else 0


# The zeroing window against the workload, both from their own activity.
# Only the zeroed macros may be busy, each for one write per word.
def zeroing_check(args):
    with open(args.limits, "rb") as handle:
        added = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    windows = [("zeroing", args.zeroing), ("workload", args.workload)]
    activities = args.activity or [None] * len(windows)
    if len(activities) != len(windows):
        print(f"FAIL zeroing-power: {len(windows)} windows but {len(activities)} activity files")
        return 1

    failed = 0
    figures = {}
    for (name, path), activity in zip(windows, activities):
        figure, faults = measure(name, path, activity, added, args.macro_count)
        failed += faults
        if figure:
            figures[name] = figure

    zero = figures.get("zeroing")
    if zero and zero["rates"]:
        zeroed = sorted(macro for macro in zero["rates"] if zeroing_group(macro) in ZEROING_GROUPS)
        busy = sorted(macro for macro, rate in zero["rates"].items() if rate > BUSY_RATE)
        writes = [round(zero["rates"][macro] * zero["duration_ns"] * 1000 / args.period_ps) for macro in zeroed]
        if busy != zeroed or set(writes) != {ZEROING_WORDS}:
            print(f"FAIL zeroing: the window accesses {len(busy)} macros, {len(zeroed)} are zeroed, "
                  f"{min(writes, default=0)} to {max(writes, default=0)} accesses each, {ZEROING_WORDS} expected")
            failed += 1
        else:
            print(f"PASS zeroing: the window accesses the {len(zeroed)} zeroed macros alone, {ZEROING_WORDS} times each")

    print_table(figures, added)

    workload = figures.get("workload")
    if workload is None or zero is None:
        print("FAIL zeroing-power: no zeroing or workload figures to compare")
        return 1
    over = zero["total"] > workload["total"]
    failed += over
    print(f"{'FAIL' if over else 'PASS'} zeroing: {zero['total']:.2f} mW against the workload's "
          f"{workload['total']:.2f} mW ({zero['total'] - workload['total']:+.2f}); macros "
          f"{zero['macros']:.2f} against {workload['macros']:.2f} mW ({zero['macros'] - workload['macros']:+.2f})")
    print(f"{'FAIL' if failed else 'PASS'} zeroing-power: {failed} at fault; the zeroing must draw less than the peak "
          f"workload, measured the same way")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="mode", required=True)

    cells_parser = sub.add_parser("cells")
    cells_parser.add_argument("models", nargs="+")
    cells_parser.add_argument("--out", required=True)

    windows_parser = sub.add_parser("windows")
    windows_parser.add_argument("--log", required=True)
    windows_parser.add_argument("--session", type=int, choices=tuple(SESSION_IDS))
    windows_parser.add_argument("--period-ps", type=int, default=640)

    check_parser = sub.add_parser("check")
    check_parser.add_argument("--session", nargs="+", required=True, help="power report of each session")
    check_parser.add_argument("--workload", required=True, help="power report of the peak workload")
    check_parser.add_argument("--activity", nargs="+", help="SAIF of each session and of the workload")
    check_parser.add_argument("--macro-count", type=json.loads, default={"fakeram_256x128": 16},
                              help="instances of each macro, where no activity file names them")
    check_parser.add_argument("--limits", default="signoff/myeik_fme.limits.toml")

    zeroing_parser = sub.add_parser("zeroing")
    zeroing_parser.add_argument("--log", required=True)
    zeroing_parser.add_argument("--reset", type=int, help="print this reset's window in picoseconds")
    zeroing_parser.add_argument("--period-ps", type=int, default=640)

    zeroing_check_parser = sub.add_parser("zeroing-check")
    zeroing_check_parser.add_argument("--zeroing", required=True, help="power report of the zeroing")
    zeroing_check_parser.add_argument("--workload", required=True, help="power report of the peak workload")
    zeroing_check_parser.add_argument("--activity", nargs="+", help="SAIF of the zeroing and of the workload")
    zeroing_check_parser.add_argument("--macro-count", type=json.loads, default={"fakeram_256x128": 16},
                                      help="instances of each macro, where no activity file names them")
    zeroing_check_parser.add_argument("--period-ps", type=int, default=640)
    zeroing_check_parser.add_argument("--limits", default="signoff/myeik_fme.limits.toml")

    args = parser.parse_args()
    return {"cells": cells, "windows": windows, "check": check, "zeroing": zeroing,
            "zeroing-check": zeroing_check}[args.mode](args)


if __name__ == "__main__":
    sys.exit(main())
