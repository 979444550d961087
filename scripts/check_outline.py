#!/usr/bin/env python3
"""Holds the die outline and the starting utilization, as check_floorplan.py measures them, to the specification."""

import argparse
import os
import re
import subprocess
import sys

RATIO = 1.5
RATIO_TOLERANCE = 0.002
UTILIZATION_PCT = 54.0
# The core is rounded to an even number of rows, which moves the utilization by a fraction of a point.
UTILIZATION_TOLERANCE = 1.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="layout")
    parser.add_argument("--floorplan-def", required=True, help="layout at the floorplan, before scan and repair")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    parser.add_argument("--sizing-def", help="floorplan of the netlist that sized the frozen outline, when that is "
                        "another release's")
    args = parser.parse_args()

    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")
    result = subprocess.run([sys.executable, script, "--def", args.def_path, "--floorplan-def", args.floorplan_def,
                             "--settings", args.settings] + (["--sizing-def", args.sizing_def] if args.sizing_def else []),
                            capture_output=True, text=True, check=False)
    outline = re.search(r"outline: die ([0-9.]+) x ([0-9.]+) um", result.stdout)
    utilization = re.search(r"utilization: ([0-9.]+)% of a ([0-9.]+) um2 core", result.stdout)
    if not outline or not utilization:
        print(result.stdout + result.stderr)
        print("FAIL  outline: the floorplan check gave no outline or utilization figure")
        return 1

    # The long side is the south edge, so the die is wider than it is high.
    width, height = float(outline.group(1)), float(outline.group(2))
    ratio = width / height
    share = float(utilization.group(1))
    problems = []
    if abs(ratio - RATIO) > RATIO_TOLERANCE:
        problems.append(f"ratio {ratio:.4f} against {RATIO:g}")
    if width <= height:
        problems.append("the long side is not south")
    if abs(share - UTILIZATION_PCT) > UTILIZATION_TOLERANCE:
        problems.append(f"starting utilization {share:.1f}% against {UTILIZATION_PCT:g}%")
    own = re.search(r"this netlist starts at ([0-9.]+)% of the core", result.stdout)
    if own:
        print(f"      the outline was sized by the netlist of {args.sizing_def}; this layout's own netlist starts at "
              f"{own.group(1)}%")
    for problem in problems:
        print(f"      {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict}  outline: die {width:.3f} x {height:.3f} um, ratio {ratio:.4f}, long side {'south' if width > height else 'west'}, "
          f"starting utilization {share:.1f}% of a {utilization.group(2)} um2 core (specification {RATIO:g} and {UTILIZATION_PCT:g}%)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
