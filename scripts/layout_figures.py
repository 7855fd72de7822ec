#!/usr/bin/env python3
import sys
from pathlib import Path

CLOCKS = ("clk", "reg_clk", "tck")
CORNERS = ("slow", "fast")
MACRO_CLOCK_PINS = 24


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: layout_figures.py FIGURES")
    path = Path(sys.argv[1])
    if not path.exists():
        print(f"FAIL layout-figures: no figures in {path}")
        return 1
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = float(words[1])

    failed = 0

    # utilization against the floorplan's targets
    needed = ("utilization_pct", "start_utilization_pct", "utilization_ceiling_pct", "cell_area_um2", "macro_area_um2")
    if all(name in figures for name in needed):
        utilization = figures["utilization_pct"]
        ceiling = figures["utilization_ceiling_pct"]
        ok = utilization <= ceiling
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} utilization: {utilization:.1f}% ({figures['cell_area_um2']:.0f} um2 of cells and "
              f"{figures['macro_area_um2']:.0f} um2 of macros), started at {figures['start_utilization_pct']:.0f}%, "
              f"ceiling {ceiling:.0f}%")
    else:
        failed += 1
        print(f"FAIL utilization: missing from {path}: {', '.join(name for name in needed if name not in figures)}")

    # clock figures are reported, since sign-off judges the port registers and the plan sets no insertion budget
    missing = []
    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            keys = [f"{kind}_{clock}_{corner}_ps" for kind in ("latency_min", "latency_max", "skew")]
            if all(key in figures for key in keys):
                rows.append((clock, corner, *(figures[key] for key in keys)))
            else:
                missing.append(f"{clock} at {corner}")
    for corner in CORNERS:
        keys = [f"macro_clock_{kind}_{corner}_ps" for kind in ("min", "max")]
        if figures.get(f"macro_clock_pins_{corner}") == MACRO_CLOCK_PINS and all(key in figures for key in keys):
            rows.append(("macros", corner, figures[keys[0]], figures[keys[1]], figures[keys[1]] - figures[keys[0]]))
        else:
            missing.append(f"the {MACRO_CLOCK_PINS} macro clock pins at {corner}")
    failed += bool(missing)
    print(f"{'FAIL' if missing else 'PASS'} clock figures: {len(rows)} of {len(CLOCKS) * len(CORNERS) + len(CORNERS)} rows"
          + (f"; missing: {', '.join(missing)}" if missing else ""))
    print(f"{'clock':8s} {'corner':6s} {'earliest ps':>12s} {'latest ps':>10s} {'skew ps':>8s}")
    for clock, corner, early, late, skew in rows:
        print(f"{clock:8s} {corner:6s} {early:12.1f} {late:10.1f} {skew:8.1f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
