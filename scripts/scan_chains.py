#!/usr/bin/env python3
import argparse
import re
import sys
import time
from collections import defaultdict

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
FIRST_STAGE = re.compile(r"_sync\.meta")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
LATCH = re.compile(r"^(DLL|DHL)")
FALLING = re.compile(r"^(DFFL|SDFL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions


class Design:
    def __init__(self, def_path, directions):
        self.master = {}
        self.ports = {}
        self.port_net = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.directions = directions
        self.read(def_path)

    def read(self, path):
        section = None
        net = None
        collecting = False
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if not text:
                    continue
                head = text.split(None, 1)[0]
                if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = head
                    continue
                if head == "END":
                    section = None
                    continue
                if section == "COMPONENTS" and head == "-":
                    words = text.split()
                    self.master[plain(words[1])] = words[2]
                elif section == "PINS" and head == "-":
                    words = text.split()
                    name = plain(words[1])
                    if "DIRECTION" in words:
                        self.ports[name] = words[words.index("DIRECTION") + 1].lower()
                    if "NET" in words:
                        self.port_net[name] = plain(words[words.index("NET") + 1])
                elif section == "NETS":
                    if head == "-":
                        net = plain(text.split()[1])
                        collecting = True
                        text = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
                    if not collecting:
                        continue
                    cut = min([index for index in (text.find("+"), text.find(";")) if index >= 0], default=-1)
                    if cut >= 0:
                        collecting = False
                        text = text[:cut]
                    for instance, pin in CONNECTION.findall(text):
                        self.connect(net, plain(instance), plain(pin))

    def connect(self, net, instance, pin):
        if instance == "PIN":
            self.pins["PIN"][pin] = net
            if self.ports.get(pin) == "input":
                self.driver[net] = ("PIN", pin)
            return
        self.pins[instance][pin] = net
        master = self.master.get(instance)
        if self.directions.get(master, {}).get(pin) == "output":
            self.driver[net] = (instance, pin)

    # driver of an input pin behind buffers and inverters, and the inversions on the way
    def source(self, instance, pin):
        inversions = 0
        net = self.pins[instance].get(pin)
        for _ in range(1000):
            if net is None or net not in self.driver:
                return None, inversions
            driver = self.driver[net]
            master = self.master.get(driver[0], "")
            if driver[0] != "PIN" and (BUFFER.match(master) or INVERTER.match(master)):
                inversions += 1 if INVERTER.match(master) else 0
                net = self.pins[driver[0]].get("A")
                continue
            return driver, inversions
        return None, inversions

    def clock_of(self, instance):
        net = self.pins[instance].get("CLK")
        for _ in range(1000):
            if net is None or net not in self.driver:
                return None
            driver = self.driver[net]
            if driver[0] == "PIN":
                return driver[1]
            master = self.master.get(driver[0], "")
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.pins[driver[0]].get("A")
            elif CLOCK_GATE.match(master):
                net = self.pins[driver[0]].get("CLK")
            else:
                return None
        return None


def kind_of(master):
    if LATCH.match(master):
        return "latch"
    if master.startswith("SDFL"):
        return "fall"
    return "rise"


# Shift cycles from scan_in to scan_out with every clock pin on one source.
# Time counts half periods, rising edges even. A bit set up ahead of rising
# edge 0 is taken by a rising-edge flop at the next even time and by a
# falling-edge flop at the next odd time. A latch, open while its clock is low,
# passes it at once in the low phase, or else when it opens.
def shift_cycles(kinds):
    now = -0.5
    for kind in kinds:
        if kind == "rise":
            now = 2 * (int(now // 2) + 1)
        elif kind == "fall":
            now = 2 * int((now - 1) // 2 + 1) + 1
        elif int(now) % 2 == 0 and now == int(now):
            now = now + 1
    return int(now // 2) + 1


def trace(design):
    chains = {}
    problems = []
    scan_flops = {name for name, master in design.master.items() if "SI" in design.directions.get(master, {})}
    seen = defaultdict(list)
    for port in design.port_net:
        found = SCAN_OUT.match(port)
        if not found:
            continue
        chain = int(found.group(1))
        elements = []
        inversions = 0
        driver, count = design.source("PIN", port)
        inversions += count
        visited = set()
        while True:
            if driver is None:
                problems.append(f"chain {chain}: the path is undriven after {len(elements)} elements")
                break
            instance, pin = driver
            if instance == "PIN":
                if not SCAN_IN.match(pin):
                    problems.append(f"chain {chain}: reaches port {pin}, not a scan input")
                elif int(SCAN_IN.match(pin).group(1)) != chain:
                    problems.append(f"chain {chain}: starts at {pin}")
                break
            master = design.master[instance]
            if instance in visited:
                problems.append(f"chain {chain}: loops at {instance}")
                break
            visited.add(instance)
            if instance in scan_flops:
                elements.append((instance, master))
                seen[instance].append(chain)
                inversions += 1 if pin == "QN" else 0
                driver, count = design.source(instance, "SI")
            elif LATCH.match(master):
                elements.append((instance, master))
                inversions += 1 if pin == "QN" else 0
                driver, count = design.source(instance, "D")
            else:
                problems.append(f"chain {chain}: {instance} ({master}) drives the path from its {pin}")
                break
            inversions += count
        elements.reverse()
        kinds = [kind_of(master) for _, master in elements]
        chains[chain] = {
            "elements": elements,
            "flops": sum(1 for instance, _ in elements if instance in scan_flops),
            "cycles": shift_cycles(kinds),
            "polarity": inversions % 2,
        }
    return chains, scan_flops, seen, problems


def read_listing(path):
    listed = set()
    documented = {}
    section = None
    previous = ""
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if text and set(text) == {"-"} and previous:
                section = previous.strip()
            elif section == "Flops left out":
                found = re.match(r"^``([^`]+)``\s", text)
                if found:
                    listed.add(found.group(1))
            elif section == "Chains":
                found = re.match(r"^(\d+)\s+(\d+)\s+.*?``([^`]+)``\s+``([^`]+)``$", text)
                if found:
                    documented[int(found.group(1))] = (int(found.group(2)), found.group(3), found.group(4))
            previous = text
    return listed, documented


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        self.failed += 0 if ok else 1


def check(design, chains, scan_flops, seen, problems, args):
    report = Report()

    # chains present and whole
    count = len(chains)
    report.result(count == args.chains and not problems, "chains",
                  f"{count} chains traced from the scan outputs, {args.chains} required"
                  + (f"; {'; '.join(problems[:6])}" if problems else ""))

    # balance
    lengths = {chain: entry["flops"] for chain, entry in chains.items()}
    if lengths:
        mean = sum(lengths.values()) / len(lengths)
        spread = max(abs(length - mean) for length in lengths.values()) / mean if mean else 1.0
        worst = max(lengths, key=lambda chain: abs(lengths[chain] - mean))
        report.result(spread <= args.balance, "balance",
                      f"{min(lengths.values())} to {max(lengths.values())} flops, mean {mean:.1f}, "
                      f"worst chain {worst} at {100 * spread:.2f}% (limit {100 * args.balance:.0f}%)")
    else:
        report.result(False, "balance", "no chain")

    # lockup latches
    crossings = []
    faults = []
    for chain, entry in sorted(chains.items()):
        previous = None
        latch = None
        for instance, master in entry["elements"]:
            if LATCH.match(master):
                latch = instance
                continue
            clock = design.clock_of(instance)
            if clock is None:
                faults.append(f"chain {chain}: no clock port found behind {instance}")
            if previous and previous[1] != clock:
                crossings.append(chain)
                if latch is None and previous[2]:
                    pass
                elif latch is None:
                    faults.append(f"chain {chain}: {previous[0]} ({previous[1]}) to {instance} ({clock}) without a latch")
                elif design.clock_of(latch) != previous[1]:
                    faults.append(f"chain {chain}: latch {latch} is clocked by {design.clock_of(latch)}, "
                                  f"not by {previous[1]} of the flop ahead of it")
            previous = (instance, clock, FALLING.match(master) is not None)
            latch = None
    latches = sum(1 for entry in chains.values() for _, master in entry["elements"] if LATCH.match(master))
    report.result(not faults, "lockups",
                  f"{len(crossings)} clock crossings, {latches} latches"
                  + (f"; {'; '.join(faults[:6])}" if faults else ""))

    # chain ends
    ends = [f"chain {chain} ends on {entry['elements'][-1][0]}" for chain, entry in sorted(chains.items())
            if entry["elements"] and FIRST_STAGE.search(entry["elements"][-1][0])]
    report.result(not ends, "synchronizers",
                  f"{sum(1 for name in scan_flops if FIRST_STAGE.search(name))} synchronizer first stages are scan flops, "
                  f"and none may end a chain" + (f"; {'; '.join(ends)}" if ends else ""))

    # every scan flop once, spares of the plan aside
    spares = {name for name in scan_flops if args.spares and name.startswith(args.spares)}
    chained_spares = sorted(spares & set(seen))
    missing = sorted(scan_flops - spares - set(seen))
    twice = sorted(name for name, where in seen.items() if len(where) > 1)
    text = f"{len(scan_flops)} scan flops, {len(seen)} in chains"
    if args.spares:
        text += f", {len(spares)} spares out of them"
    if chained_spares:
        text += f"; {len(chained_spares)} spares in a chain, such as {', '.join(chained_spares[:3])}"
    if missing:
        text += f"; {len(missing)} in none, such as {', '.join(missing[:3])}"
    if twice:
        text += f"; {len(twice)} in more than one, such as {', '.join(twice[:3])}"
    report.result(not missing and not twice and not chained_spares, "once", text)

    # flops left out
    chained = {instance for entry in chains.values() for instance, _ in entry["elements"]}
    left_out = {name for name, master in design.master.items()
                if SEQUENTIAL.match(master) and name not in chained and name not in scan_flops}
    listed, documented = read_listing(args.listing)
    unlisted = sorted(left_out - listed)
    stale = sorted(listed - left_out)
    text = f"{len(left_out)} flops out of the chains, {len(listed)} listed in {args.listing}"
    if unlisted:
        text += f"; not listed: {', '.join(unlisted[:6])}"
    if stale:
        text += f"; listed but chained or absent: {', '.join(stale[:6])}"
    report.result(not unlisted and not stale, "excluded", text)

    # chain document against the layout
    differences = []
    for chain, entry in sorted(chains.items()):
        names = [instance for instance, master in entry["elements"] if not LATCH.match(master)]
        actual = (entry["flops"], names[0], names[-1]) if names else (0, "", "")
        if documented.get(chain) != actual:
            differences.append(f"chain {chain} is {actual[0]} flops from {actual[1]} to {actual[2]}")
    report.result(bool(documented) and not differences, "document",
                  f"{len(documented)} chains in {args.listing}, {len(differences)} unlike the layout"
                  + (f"; {'; '.join(differences[:3])}" if differences else ""))
    return report.failed


def write_table(chains, path):
    with open(path, "w") as handle:
        for chain, entry in sorted(chains.items()):
            handle.write(f"{chain} {entry['flops']} {entry['cycles']} {entry['polarity']}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("check", "table"))
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--listing", default="doc/scan_chains.rst")
    parser.add_argument("--chains", type=int, default=32)
    parser.add_argument("--balance", type=float, default=0.02)
    parser.add_argument("--table")
    parser.add_argument("--spares", help="name prefix of spare scan flops, which stay out of the chains")
    args = parser.parse_args()

    start = time.time()
    design = Design(args.def_file, read_lef(args.lef))
    chains, scan_flops, seen, problems = trace(design)
    print(f"read {args.def_file}: {len(design.master)} instances, {len(chains)} chains in {time.time() - start:.0f} s")

    if args.table:
        write_table(chains, args.table)
    if args.mode == "table":
        for problem in problems:
            print(problem, file=sys.stderr)
        return 1 if problems or not chains else 0

    for chain, entry in sorted(chains.items()):
        clocks = []
        for instance, master in entry["elements"]:
            clock = design.clock_of(instance)
            if not LATCH.match(master) and clock not in clocks:
                clocks.append(clock)
        print(f"chain {chain:2d}  {entry['flops']:4d} flops  {entry['cycles']:4d} shift cycles  "
              f"{'inverted' if entry['polarity'] else 'true':8s}  {', '.join(str(clock) for clock in clocks)}")
    failed = check(design, chains, scan_flops, seen, problems, args)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
