#!/usr/bin/env python3
"""Holds core_clk insertion delay, skew and clock-tree slew to the specification's limits."""

import argparse
import sys

from timing_figures import FigureError, read_figures

INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("figures", nargs="+", help="one file a corner and mode from clock_lanes.tcl")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    try:
        runs = [read_figures(path) for path in args.figures]
    except FigureError as error:
        print(f"FAIL  clock: {error}")
        return 1

    wanted = {(corner, mode) for corner in args.corners for mode in args.modes}
    found = {(run["corner"][0], run["mode"][0]) for run in runs}
    failures = []
    if wanted - found:
        failures.append("no figures for " + ", ".join(f"{c} {m}" for c, m in sorted(wanted - found)))

    print(f"{'corner':6} {'mode':6} {'sinks':>6} {'insertion':>10} {'skew':>7} {'tree pins':>10} {'worst slew':>11} {'over':>5}")
    for run in sorted(runs, key=lambda r: (args.corners.index(r["corner"][0]) if r["corner"][0] in args.corners else 9, r["mode"][0])):
        corner, mode = run["corner"][0], run["mode"][0]
        where = f"{corner} {mode}"
        if "core_latest" not in run or "core_earliest" not in run or int(run.get("core_sinks", ["0"])[0]) == 0:
            failures.append(f"{where}: no core_clk sink was found")
            continue
        latest = float(run["core_latest"][0])
        skew = latest - float(run["core_earliest"][0])
        tree_pins = int(run["tree_pins"][0])
        worst = float(run["worst_slew"][0])
        violators, marked = (int(n) for n in run["slew_violators"])
        over = run["slew_over"]
        print(f"{corner:6} {mode:6} {run['core_sinks'][0]:>6} {latest:8.1f}ps {skew:5.1f}ps {tree_pins:>10} {worst:9.1f}ps {len(over):>5}")

        if latest > INSERTION_LIMIT_PS:
            failures.append(f"{where}: insertion delay {latest:.1f} ps at {run['core_latest'][1]}")
        if skew > SKEW_LIMIT_PS:
            failures.append(f"{where}: skew {skew:.1f} ps, from {run['core_earliest'][1]} to {run['core_latest'][1]}")
        for (name,) in run["unannotated_clock"][:3]:
            failures.append(f"{where}: the parasitics leave out the clock driver {name}")
        if tree_pins == 0:
            failures.append(f"{where}: the clock tree has no pins")
        if violators != marked:
            failures.append(f"{where}: {violators} slew entries but {marked} violations in the timer's report")
        for name, slew, limit in over[:3]:
            failures.append(f"{where}: slew {float(slew):.1f} ps at {name}, limit {float(limit):.1f} ps")
        if len(over) > 3:
            failures.append(f"{where}: {len(over) - 3} more clock pins over their slew limit")

    worst_insertion = max((float(r["core_latest"][0]) for r in runs if "core_latest" in r), default=float("nan"))
    worst_skew = max((float(r["core_latest"][0]) - float(r["core_earliest"][0]) for r in runs if "core_latest" in r), default=float("nan"))
    worst_slew = max((float(r["worst_slew"][0]) for r in runs), default=float("nan"))
    over = sum(len(r["slew_over"]) for r in runs)
    summary = (f"insertion {worst_insertion:.1f} ps (limit {INSERTION_LIMIT_PS:g}), skew {worst_skew:.1f} ps (limit {SKEW_LIMIT_PS:g}), "
               f"clock slew up to {worst_slew:.1f} ps with {over} pins over their limit, {len(runs)} corner and mode runs")
    for failure in failures:
        print(f"      {failure}")
    print(f"{'FAIL' if failures else 'PASS'}  clock: {summary}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
