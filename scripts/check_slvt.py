#!/usr/bin/env python3
"""Holds the share of SLVT cells in a gate-level netlist to the specification's 35%."""

import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 35.0
CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
# Tap, fill and decap cells carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    flavours, others = Counter(), Counter()
    try:
        with open(args.netlist) as text:
            for line in text:
                match = CELL.match(line)
                if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                    continue
                master = match.group(1)
                kit = KIT_CELL.search(master)
                if kit and not PHYSICAL.match(master):
                    flavours[kit.group(1)] += 1
                elif not kit:
                    others[master] += 1
    except OSError as error:
        print(f"FAIL  SLVT share: {error}")
        return 1

    cells = sum(flavours.values())
    if cells == 0:
        print(f"FAIL  SLVT share: no standard cell found in {args.netlist}")
        return 1
    share = 100.0 * flavours["SL"] / cells
    mix = ", ".join(f"{name}VT {flavours[name]}" for name in ("R", "L", "SL", "SRAM") if flavours[name])
    print(f"      {cells} standard cells ({mix}); other instances: "
          + (", ".join(f"{count} {name}" for name, count in sorted(others.items())) or "none"))
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict}  SLVT share: {share:.2f}% of {cells} cells (limit {LIMIT_PCT:g}%) in {args.netlist}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
