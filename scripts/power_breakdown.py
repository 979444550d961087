#!/usr/bin/env python3
"""Power of sign-off runs by figure, by unit and by register group, side by side, as tables for a run record."""

import argparse
import collections
import json
import os
import re
import sys

from signoff_run import RunError, need_file, write_generated

FIGURES = [
    ("power_mw", "total"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macro"),
]

# Units by instance path, first match wins. Synthesis flattens the logic, so only flops, gates, macros and the
# layout's own cells keep a path; the rest is one row.
UNITS = [
    (r"fakeregfile_32x46$", "cell", "payload register files"),
    (r"fakeregfile_128x64$", "cell", "descriptor register files"),
    (r"^(clkbuf_|fwd_delay)", "name", "clock tree buffers and lane clock cells"),
    (r"^ICG", "cell", "clock gates"),
    (r"\.u_queue\.", "name", "queues (flops)"),
    (r"\.u_banks\.", "name", "bank tables (flops)"),
    (r"\.u_picker\.", "name", "pickers (flops)"),
    (r"\.u_timing\.", "name", "timing checkers (flops)"),
    (r"\.u_refresh\.", "name", "refresh (flops)"),
    (r"\.u_pchan\.", "name", "pseudo-channels, other flops"),
    (r"\.u_pim_seq\.", "name", "PIM sequencers (flops)"),
    (r"\.u_lane\.", "name", "lanes (flops)"),
    (r"^u_intake\.", "name", "intake (flops)"),
    (r"^u_(csr|csr_port|pim_window|report|core_reset_sync|core_reset_cfg_sync|cfg_reset_sync)\.", "name",
     "registers, window, report and resets (flops)"),
    (r"^(hold|rebuffer|remap|load_slew|port_buffer|lane_scan|eco)", "name", "repair, hold and port buffers"),
    (r".", "name", "other logic"),
]

FLOP = re.compile(r"^(SDFH|DFF|DHL|DLL|ASYNC)")


def read_run(folder):
    report_path = need_file(os.path.join(folder, "report.json"))
    with open(report_path) as text:
        report = json.load(text)
    figures = report.get("figures", {})
    missing = [name for name, _ in FIGURES if name not in figures]
    if missing:
        raise RunError(f"{report_path} has no {', '.join(missing)}")
    units = collections.defaultdict(float)
    groups = collections.defaultdict(float)
    group_flops = collections.Counter()
    table = need_file(os.path.join(folder, "power", "instances.tsv"))
    with open(table) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise RunError(f"{table}: unexpected header {header}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise RunError(f"{table} line {number}: {len(fields)} fields")
            name, cell = fields[0], fields[1]
            try:
                total = float(fields[5]) * 1e3
            except ValueError:
                raise RunError(f"{table} line {number}: no power in '{fields[5]}'") from None
            for pattern, field, unit in UNITS:
                if re.search(pattern, cell if field == "cell" else name):
                    units[unit] += total
                    break
            if FLOP.match(cell):
                group = re.sub(r"\$_.*$", "", name)
                group = re.sub(r"\[\d+\]", "[*]", group)
                group = re.sub(r"^u_channel\d", "u_channel*", group)
                groups[group] += total
                group_flops[group] += 1
    return {"folder": folder, "verdict": report.get("verdict", "?"), "figures": figures, "units": units,
            "groups": groups, "flops": group_flops, "clock_pins": read_clock_pins(folder)}


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
MACRO_CLOCK = re.compile(r"^(.*)\.u_macro\.(wclk|rclk)$")


def read_clock_pins(folder):
    """Share of core_clk cycles in which each register-file clock pin has a rising edge, from the power run's
    activity."""
    path = need_file(os.path.join(folder, "activity", "activity.tcl"))
    density = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            match = ACTIVITY.match(line.strip())
            # The figures end where the loop that applies them begins.
            if not match and line.startswith("foreach ") and density:
                break
            if not match:
                raise RunError(f"{path} line {number}: not an activity line")
            name = match.group(1).replace("\\", "")
            if name == "core_clk" or MACRO_CLOCK.match(name):
                density[name] = float(match.group(2))
    if not density.get("core_clk"):
        raise RunError(f"{path} gives no activity of core_clk")
    pins = {}
    for name, value in density.items():
        match = MACRO_CLOCK.match(name)
        if match:
            pins[(match.group(1), match.group(2))] = value / density["core_clk"]
    if len(pins) != 24:
        raise RunError(f"{path} gives {len(pins)} register-file clock pins, not 24")
    return pins


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def render(runs, group_count):
    names = list(runs)
    lines = [f".. Generated by scripts/power_breakdown.py from "
             + ", ".join(f"{runs[n]['folder']} ({n})" for n in names) + ". Do not edit by hand.", ""]
    lines += ["Breakdown", "~~~~~~~~~", ""]
    lines += [f"Everything below this heading is generated by ``scripts/power_breakdown.py`` from the sign-off "
              f"runs' ``report.json`` and ``power/instances.tsv``, in mW at TT on the power run of each. "
              f"Macro power includes the specification's fixed figure per register file, which "
              f"``instances.tsv`` leaves out.", ""]
    rows = [[label] + [f"{runs[n]['figures'][key]:.2f}" for n in names] for key, label in FIGURES]
    rows.append(["workload_ns"] + [f"{runs[n]['figures'].get('workload_ns', 0):.0f}" for n in names])
    lines += table(["Figure"] + names, rows)

    units = []
    for _, _, unit in UNITS:
        if unit not in units:
            units.append(unit)
    rows = [[unit] + [f"{runs[n]['units'].get(unit, 0.0):.2f}" for n in names] for unit in units]
    rows.append(["sum of instances"] + [f"{sum(runs[n]['units'].values()):.2f}" for n in names])
    lines += ["By unit, from the instances", "", *table(["Unit"] + names, rows)]

    first = runs[names[0]]
    top = sorted(first["groups"], key=lambda g: -first["groups"][g])[:group_count]
    rows = []
    for group in top:
        rows.append([f"``{group}`` ({first['flops'][group]})"]
                    + [f"{runs[n]['groups'].get(group, 0.0):.3f}" for n in names])
    lines += [f"Flop groups, the {group_count} largest of {names[0]}, with their flop count there", "",
              *table(["Group"] + names, rows)]

    rows = []
    for macro in sorted({macro for macro, _ in first["clock_pins"]}):
        label = re.sub(r"^u_channel(\d)\.(g_pchan\[(\d)\]\.u_pchan\.u_queue\.u_payload|u_pim_seq\.u_desc_sram)$",
                       lambda m: f"channel {m.group(1)} " + (f"payload {m.group(3)}" if m.group(3) else "descriptor"),
                       macro)
        rows.append([label] + [f"{runs[n]['clock_pins'].get((macro, pin), float('nan')):.3f}"
                               for n in names for pin in ("wclk", "rclk")])
    lines += ["Register-file clock pins: rising edges per core_clk cycle, from the power run's activity", "",
              *table(["Register file"] + [f"{n} {pin}" for n in names for pin in ("wclk", "rclk")], rows)]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER of a sign-off run with its power check")
    parser.add_argument("--groups", type=int, default=20, help="flop groups to list")
    parser.add_argument("--record", help="run record whose generated part is replaced; without it, print")
    options = parser.parse_args()
    try:
        runs = {}
        for item in options.runs:
            if "=" not in item:
                raise RunError(f"'{item}' is not NAME=FOLDER")
            name, folder = item.split("=", 1)
            runs[name] = read_run(folder)
        generated = render(runs, options.groups)
        if options.record:
            write_generated(options.record, "power_breakdown.py", generated)
        else:
            print("\n".join(generated))
    except RunError as error:
        print(f"FAIL  power breakdown: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
