#!/usr/bin/env python3
"""Writes the lane window report and holds every lane to the specification's window and spread."""

import argparse
import csv
import os
import sys

from timing_figures import FigureError, read_figures

WINDOW_PS = 45.0
SPREAD_PS = 120.0
LANES = 4
BITS = 72


def lane_rows(run, failures):
    """Per-lane window at one corner, from the earliest and latest offsets of its bits."""
    corner = run["corner"][0]
    clocks = {int(lane): (float(early), float(late)) for lane, early, late in run["lane_clock"]}
    bits = {}
    for lane, bit, early_rise, late_rise, early_fall, late_fall in run["lane_bit"]:
        bits[(int(lane), int(bit))] = tuple(float(v) for v in (early_rise, late_rise, early_fall, late_fall))
    tied = {(int(lane), int(bit)) for lane, bit, _ in run["lane_tied"]}
    for lane, bit, driver in run["unannotated_lane"]:
        failures.append(f"{corner}: the parasitics leave out {driver}, which drives lane{lane}_cmd[{bit}]")
    for lane, bit in run["lane_untimed"]:
        failures.append(f"{corner}: lane{lane}_cmd[{bit}] has no timed path and is not tied")

    rows = []
    for lane in range(LANES):
        timed = {bit: bits[(lane, bit)] for bit in range(BITS) if (lane, bit) in bits}
        missing = [bit for bit in range(BITS) if bit not in timed and (lane, bit) not in tied]
        if missing:
            failures.append(f"{corner}: lane {lane} has no figure for bits {missing[:6]}")
        if lane not in clocks:
            failures.append(f"{corner}: no arrival of fwd_clk{lane}")
        if not timed:
            failures.append(f"{corner}: lane {lane} has no timed bit")
            continue
        rows.append({
            "corner": corner,
            "lane": lane,
            "clock_early": clocks.get(lane, (float("nan"),) * 2)[0],
            "clock_late": clocks.get(lane, (float("nan"),) * 2)[1],
            "rise_min": min(v[0] for v in timed.values()),
            "rise_max": max(v[1] for v in timed.values()),
            "fall_min": min(v[2] for v in timed.values()),
            "fall_max": max(v[3] for v in timed.values()),
            "timed": len(timed),
            "tied": sum(1 for bit in range(BITS) if (lane, bit) in tied),
            "first": min(timed, key=lambda b: min(timed[b][0], timed[b][2])),
            "last": max(timed, key=lambda b: max(timed[b][1], timed[b][3])),
        })
    return rows


def earliest(row):
    return min(row["rise_min"], row["fall_min"])


def latest(row):
    return max(row["rise_max"], row["fall_max"])


def margin(row):
    return WINDOW_PS - max(-earliest(row), latest(row))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("figures", nargs="+", help="functional-mode files from clock_lanes.tcl, one a corner")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--out", required=True, help="folder for lane_windows.txt, lane_windows.csv and lane_summary.csv")
    args = parser.parse_args()

    try:
        runs = [read_figures(path) for path in args.figures]
    except FigureError as error:
        print(f"FAIL  lane windows: {error}")
        return 1

    failures = []
    by_corner = {run["corner"][0]: run for run in runs if run["mode"][0] == "func"}
    for corner in args.corners:
        if corner not in by_corner:
            failures.append(f"no functional-mode figures at {corner}")

    rows, spreads = [], {}
    for corner in args.corners:
        if corner not in by_corner:
            continue
        corner_rows = lane_rows(by_corner[corner], failures)
        rows += corner_rows
        for row in corner_rows:
            low, high = earliest(row), latest(row)
            if low < -WINDOW_PS or high > WINDOW_PS:
                failures.append(f"{corner}: lane {row['lane']} offsets {low:+.1f} to {high:+.1f} ps")
        clocks = [(row["clock_early"], row["clock_late"]) for row in corner_rows]
        if len(clocks) == LANES:
            spreads[corner] = max(late for _, late in clocks) - min(early for early, _ in clocks)
            if spreads[corner] > SPREAD_PS:
                failures.append(f"{corner}: forwarded clocks spread over {spreads[corner]:.1f} ps")

    # Report
    os.makedirs(args.out, exist_ok=True)
    layout = runs[0]["layout"][0] if runs and "layout" in runs[0] else "unknown"
    lines = ["Ontinyent-SCH lane windows", "", f"Layout: {layout}"]
    for corner in args.corners:
        if corner in by_corner:
            lines.append(f"Parasitics at {corner}: {' '.join(by_corner[corner].get('parasitics', ['unknown']))}")
    lines += [
        "",
        "Offsets are the time from the rising edge of fwd_clkN at its pin to a change of a lane bit at its pin,",
        "with 5% OCV on both arms and credit for the shared clock path. Data after the clock is positive.",
        f"Every offset must lie within +/-{WINDOW_PS:g} ps. The forwarded clocks' spread is the latest edge",
        f"of one lane less the earliest of another, with 5% OCV and no credit, and must be at most {SPREAD_PS:g} ps.",
        "Clock edges are read at the output of the cell that drives each fwd_clk pin.",
        "Bits tied low by design are listed as tied and not timed.",
        "",
        "The margin is what the worse side of a lane leaves to the window. The first and last bits are those",
        "with the earliest and the latest offset.",
        "",
        f"{'corner':6} {'lane':>4} {'rise min':>9} {'rise max':>9} {'fall min':>9} {'fall max':>9} {'clock early':>12} {'clock late':>11} {'bits':>5} {'tied':>5}"
        f" {'first':>6} {'last':>5} {'margin':>7}",
    ]
    for row in rows:
        lines.append(f"{row['corner']:6} {row['lane']:>4} {row['rise_min']:9.1f} {row['rise_max']:9.1f} {row['fall_min']:9.1f} "
                     f"{row['fall_max']:9.1f} {row['clock_early']:12.1f} {row['clock_late']:11.1f} {row['timed']:>5} {row['tied']:>5}"
                     f" {row['first']:>6} {row['last']:>5} {margin(row):7.1f}")
    lines.append("")
    for corner, spread in spreads.items():
        lines.append(f"Spread between lanes at {corner}: {spread:.1f} ps, margin {SPREAD_PS - spread:.1f} ps")
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures] or ["All lanes are inside their windows at every corner."]
    with open(os.path.join(args.out, "lane_windows.txt"), "w") as report:
        report.write("\n".join(lines) + "\n")

    with open(os.path.join(args.out, "lane_windows.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["corner", "lane", "bit", "rise_min_ps", "rise_max_ps", "fall_min_ps", "fall_max_ps", "state"])
        for corner in args.corners:
            run = by_corner.get(corner)
            if not run:
                continue
            for lane, bit, *values in sorted(run["lane_bit"], key=lambda r: (int(r[0]), int(r[1]))):
                writer.writerow([corner, lane, bit, *values, "timed"])
            for lane, bit, _ in run["lane_tied"]:
                writer.writerow([corner, lane, bit, "", "", "", "", "tied"])
            for lane, bit in run["lane_untimed"]:
                writer.writerow([corner, lane, bit, "", "", "", "", "untimed"])

    with open(os.path.join(args.out, "lane_summary.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["corner", "lane", "earliest_ps", "first_bit", "latest_ps", "last_bit", "margin_ps",
                         "clock_early_ps", "clock_late_ps", "timed_bits", "tied_bits", "spread_ps", "spread_margin_ps"])
        for row in rows:
            spread = spreads.get(row["corner"])
            writer.writerow([row["corner"], row["lane"], f"{earliest(row):.2f}", row["first"], f"{latest(row):.2f}", row["last"],
                             f"{margin(row):.2f}", f"{row['clock_early']:.2f}", f"{row['clock_late']:.2f}", row["timed"], row["tied"],
                             "" if spread is None else f"{spread:.2f}", "" if spread is None else f"{SPREAD_PS - spread:.2f}"])

    # Summary
    print(f"{'corner':6} {'lane':>4} {'min':>7} {'max':>7} {'clock':>7}")
    for row in rows:
        low, high = earliest(row), latest(row)
        print(f"{row['corner']:6} {row['lane']:>4} {low:7.1f} {high:7.1f} {row['clock_late']:7.1f}")
    for failure in failures[:12]:
        print(f"      {failure}")
    worst = max((max(abs(earliest(row)), abs(latest(row))) for row in rows), default=float("nan"))
    spread = max(spreads.values(), default=float("nan"))
    print(f"{'FAIL' if failures else 'PASS'}  lane windows: worst offset {worst:.1f} ps (limit {WINDOW_PS:g}), "
          f"spread {spread:.1f} ps (limit {SPREAD_PS:g}), {len(rows)} lanes and corners, report in {args.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
