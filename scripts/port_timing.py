#!/usr/bin/env python3
"""Port figures of a timing model against those of a sign-off run on the same layout."""

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

INTERFACES = (("noc_", "noc"), ("dp_", "dp"), ("csr_", "csr"), ("lane", "lanes"), ("fwd_clk", "lanes"), ("scan_", "scan"),
              ("core_rst_n", "resets"), ("cfg_rst_n", "resets"))
CHECKS = (("output", "max", "late output"), ("output", "min", "early output"), ("input", "max", "setup"),
          ("input", "min", "hold"))


def harness(arguments):
    declarations, names = [], []
    with open(arguments.netlist) as netlist:
        for line in netlist:
            found = re.match(r'\s*(input|output)\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;', line)
            if found:
                declarations.append(line.strip())
                names.append(found.group(3))
            elif declarations:
                break
    if not names:
        raise SystemExit(f"FAIL  port timing: no ports in {arguments.netlist}")
    with open(arguments.output, "w") as output:
        output.write(f"module {arguments.top}_harness ({', '.join(names)});\n")
        output.writelines(f"  {declaration}\n" for declaration in declarations)
        connections = ", ".join(f".{name}({name})" for name in names)
        output.write(f"  {arguments.top} u_block ({connections});\nendmodule\n")


def constraints(arguments):
    referenced = 0
    with open(arguments.effective) as effective, open(arguments.output, "w") as output:
        for line in effective:
            if arguments.model and line.startswith(("set_timing_derate", "current_design")):
                continue
            if line.startswith(("set_input_delay", "set_output_delay")) and "-reference_pin" in line:
                line = re.sub(r' -reference_pin \[get_pins \{[^}]*\}\]', '', line)
                line = re.sub(r'^(set_\w+_delay) \S+', r'\1 0.000000', line)
                referenced += 1
            output.write(line)
    if not referenced:
        raise SystemExit(f"FAIL  port timing: {arguments.effective} has no port delay with a reference pin")


def clocks(path):
    """{clock: (period, setup uncertainty, hold uncertainty)} in ps, from an SDC in ns."""
    found = defaultdict(lambda: [None, 0.0, 0.0])
    with open(path) as sdc:
        for line in sdc:
            created = re.match(r'create_(?:generated_)?clock -name (\S+) (?:-period (\S+))?', line)
            if created:
                found[created.group(1)][0] = float(created.group(2)) * 1000 if created.group(2) else None
            uncertain = re.match(r'set_clock_uncertainty (?:(-setup|-hold) )?(\S+) (\S+)$', line.strip())
            if uncertain:
                side, value, clock = uncertain.groups()
                for index, name in ((1, "-setup"), (2, "-hold")):
                    if side in (None, name):
                        found[clock][index] = float(value) * 1000
    return found


def read_figures(path, periods):
    # Inputs count by the setup or hold time that they need at the driver's input, from a zero input delay.
    figures = {}
    with open(path) as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    if not rows:
        raise SystemExit(f"FAIL  port timing: {path} holds no port")
    for row in rows:
        if row["clock"] == "-":
            continue
        arrival, slack = float(row["arrival"]), float(row["slack"])
        if row["direction"] == "output":
            value = arrival
        else:
            period, setup, hold = periods[row["clock"]]
            if period is None:
                raise SystemExit(f"FAIL  port timing: no period for {row['clock']}")
            value = period - setup - slack if row["delay"] == "max" else -slack - hold
        figures[(row["port"], row["direction"], row["delay"])] = value
    return figures


def interface(port):
    return next((name for prefix, name in INTERFACES if port.startswith(prefix)), "other")


def same_layout(manifest, report):
    """The views' fingerprint of the final DEF must be the one that the run read."""
    with open(manifest) as source:
        views = {line.split()[-1]: line.split()[0] for line in source if line.strip() and not line.startswith("#")}
    with open(report) as source:
        run = json.load(source).get("inputs", {})
    # An ECO's run also reads the layout that it started from, so the run's own DEF is the one whose GDS it read.
    theirs = [digest for path, digest in run.items()
              if path.endswith("final.def") and path[:-len(".def")] + ".gds" in run]
    ours = [digest for path, digest in views.items() if path.endswith("final.def")]
    if len(theirs) != 1 or len(ours) != 1:
        raise SystemExit(f"FAIL  port timing: no single final DEF in {manifest} and {report}")
    if theirs != ours:
        raise SystemExit(f"FAIL  port timing: the views come from DEF {ours[0][:12]}, the run read {theirs[0][:12]}")


def compare(arguments):
    same_layout(arguments.manifest, arguments.report)
    periods = clocks(arguments.sdc)
    layout, model = read_figures(arguments.layout, periods), read_figures(arguments.model, periods)
    unmatched = sorted(set(layout) ^ set(model))
    if unmatched:
        raise SystemExit(f"FAIL  port timing: {len(unmatched)} figures on one side only, first {unmatched[0]}")
    groups = defaultdict(list)
    for key in sorted(layout):
        port, direction, delay = key
        check = next(name for side, path, name in CHECKS if side == direction and path == delay)
        groups[(interface(port), check)].append((port, layout[key], model[key]))
    lines = [f"# corner {arguments.corner}; figures in ps, difference model less layout",
             "interface\tcheck\tports\tlayout worst\tport\tmodel worst\tport\tleast difference\tport\tmost difference\tport"]
    for (name, check), rows in sorted(groups.items()):
        pick = min if check == "early output" else max
        worst_layout = pick(rows, key=lambda row: row[1])
        worst_model = pick(rows, key=lambda row: row[2])
        least = min(rows, key=lambda row: row[2] - row[1])
        most = max(rows, key=lambda row: row[2] - row[1])
        lines.append(f"{name}\t{check}\t{len(rows)}\t{worst_layout[1]:.1f}\t{worst_layout[0]}\t{worst_model[2]:.1f}\t"
                     f"{worst_model[0]}\t{least[2] - least[1]:.1f}\t{least[0]}\t{most[2] - most[1]:.1f}\t{most[0]}")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("harness", help="a netlist that holds the block once, with the block's ports")
    command.add_argument("netlist")
    command.add_argument("top")
    command.add_argument("output")
    command.set_defaults(run=harness)
    command = commands.add_parser("constraints", help="the run's effective SDC with every port delay at 0 from the "
                                  "clock's source; with --model also without derates, which the model carries")
    command.add_argument("effective")
    command.add_argument("output")
    command.add_argument("--model", action="store_true")
    command.set_defaults(run=constraints)
    command = commands.add_parser("compare", help="both sides' figures per interface and check, in ps, once the "
                                  "views and the run are seen to come from the same final DEF")
    command.add_argument("layout")
    command.add_argument("model")
    command.add_argument("--sdc", required=True, help="the run's effective SDC, for periods and uncertainties")
    command.add_argument("--corner", required=True)
    command.add_argument("--manifest", required=True, help="the views' layout.txt")
    command.add_argument("--report", required=True, help="the run's report.json")
    command.add_argument("--output", required=True)
    command.set_defaults(run=compare)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
