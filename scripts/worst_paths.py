#!/usr/bin/env python3
"""Writes the excerpt part of runs/worst_paths.rst from a sign-off run and the timer sessions on it."""

import argparse
import collections
import json
import os
import re
import sys

from signoff_run import RunError, need_file, read_slacks, write_generated

GENERATED_TITLE = "Excerpts"
TOLERANCE_NS = 0.00006

# Path groups: name, title, mode and session report
GROUPS = [
    ("core_registers", "core_clk register to register", "func", "core_registers"),
    ("sram_in", "Into the register files", "func", "sram_in"),
    ("sram_out", "Out of the register files", "func", "sram_out"),
    ("north_in", "North port inputs (noc_*)", "func", "north_in"),
    ("north_out", "North port output (noc_req_ready)", "func", "north_out"),
    ("east_in", "East port inputs (dp_col_stall)", "func", "east_in"),
    ("east_out", "East port outputs (dp_col_valid, dp_col_tag)", "func", "east_out"),
    ("west_in", "West port inputs (csr_*)", "func", "west_in"),
    ("west_out", "West port outputs (csr_ack, csr_rdata)", "func", "west_out"),
    ("lanes", "Lanes against their forwarded clocks (lane*_cmd)", "func", "lanes"),
    ("crossing_to_core", "Register-port crossings, cfg_clk to core_clk", "func", "crossing_to_core"),
    ("crossing_to_cfg", "Register-port crossings, core_clk to cfg_clk", "func", "crossing_to_cfg"),
    ("shift_all", "Shift mode, every path", "shift", "shift"),
    ("shift_clocked", "Shift mode, clocked paths (no set_max_delay)", "shift", "shift"),
]
CHECKS = [("setup", "SS"), ("hold", "FF")]

# The register-port crossings have their hold checks cut by set_false_path -hold, so no hold path is expected.
NO_HOLD = {"crossing_to_core", "crossing_to_cfg"}

RESET_PORTS = {"core_rst_n", "cfg_rst_n"}
EXCERPT_CELLS = 2
EXCERPT_WIRES = 1


class PathError(RunError):
    pass


# Path reports
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
LABELS = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((propagated|ideal)\)"
                    r"|input external delay|output external delay|data arrival time|data required time"
                    r"|clock uncertainty|clock reconvergence pessimism|library (setup|hold) time|max_delay|min_delay"
                    r"|slack \((MET|VIOLATED)\)|\S+ \((in|out)\)|\S+ \([^()]+\))$")


def parse_row(line):
    words = line.split()
    numbers = []
    for word in words:
        if NUMBER.match(word):
            numbers.append(float(word))
        else:
            break
    description = " ".join(words[len(numbers):])
    return numbers, description


def parse_report(path):
    """Returns the paths of a report_checks report, each a dict with its header and rows."""
    paths = []
    current = None
    in_table = False
    with open(need_file(path)) as report:
        lines = report.read().splitlines()
    if any(line.strip() == "No paths found." for line in lines):
        return paths
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if re.match(r"^\[(WARNING|INFO) [A-Z]+-\d+\]", stripped):
            continue
        if stripped.startswith("Startpoint:"):
            current = {"startpoint": stripped.split(None, 1)[1].split(" (")[0], "rows": [], "file": path,
                       "endpoint": None, "group": None, "type": None, "slack": None}
            paths.append(current)
            in_table = False
            continue
        if current is None:
            if stripped:
                raise PathError(f"{path} line {number} comes before any Startpoint: {stripped}")
            continue
        if stripped.startswith("Endpoint:"):
            current["endpoint"] = stripped.split(None, 1)[1].split(" (")[0]
        elif stripped.startswith("Path Group:"):
            current["group"] = stripped.split(":", 1)[1].strip()
        elif stripped.startswith("Path Type:"):
            current["type"] = stripped.split(":", 1)[1].strip()
        elif stripped.startswith("Fanout") or stripped.startswith("Delay"):
            in_table = True
        elif not stripped or set(stripped) == {"-"} or stripped.startswith("("):
            continue
        elif in_table:
            numbers, description = parse_row(line)
            if not numbers:
                raise PathError(f"{path} line {number} is not understood: {stripped}")
            label = re.sub(r"^[\^v] ", "", description)
            if not LABELS.match(label):
                raise PathError(f"{path} line {number} is not understood: {stripped}")
            current["rows"].append({"numbers": numbers, "text": description, "label": label, "line": line.rstrip()})
            if description.startswith("slack"):
                current["slack"] = numbers[-1]
                in_table = False
        else:
            raise PathError(f"{path} line {number} is not understood: {stripped}")
    for path_entry in paths:
        if path_entry["slack"] is None or path_entry["endpoint"] is None:
            raise PathError(f"{path} has a path from {path_entry['startpoint']} with no endpoint or slack")
        labels = {row["label"] for row in path_entry["rows"]}
        if not {"data arrival time", "data required time"} <= labels:
            raise PathError(f"{path} has a path from {path_entry['startpoint']} with no arrival or required time")
    return paths


def pin_of(row):
    match = re.match(r"^[\^v] (\S+)(?: \((.*)\))?$", row["text"])
    if not match:
        return None, None
    return match.group(1), match.group(2)


def analyse(path):
    """Splits a path into launch, data and capture parts and sums its delays."""
    rows = path["rows"]
    arrival_at = next((i for i, row in enumerate(rows) if row["text"] == "data arrival time"), None)
    required_at = next((i for i, row in enumerate(rows) if row["text"] == "data required time"), None)
    if arrival_at is None or required_at is None:
        raise PathError(f"{path['file']}: the path to {path['endpoint']} has no arrival or required time")

    start = path["startpoint"]
    launch_at = None
    external_in = 0.0
    for i, row in enumerate(rows[:arrival_at]):
        pin, _ = pin_of(row)
        if row["label"] == "input external delay":
            launch_at = i
            external_in = row["numbers"][-2]
            break
        if pin and (pin.rsplit("/", 1)[0] == start or pin == start) and (pin == start or i + 1 < arrival_at):
            launch_at = i
            break
    if launch_at is None:
        launch_at = 0
    launch_time = rows[launch_at]["numbers"][-1] - (external_in if external_in else 0.0)
    launch_edge = rows[0]["numbers"][-1] if rows[0]["text"].startswith("clock") else 0.0

    cells, wires, drive = [], [], []
    for row in rows[launch_at + 1:arrival_at]:
        pin, cell = pin_of(row)
        if pin is None:
            continue
        delay = row["numbers"][-2]
        if row["text"].endswith("(in)"):
            drive.append((delay, row))
        elif len(row["numbers"]) >= 5:
            cells.append((delay, row))
        else:
            wires.append((delay, row))

    capture_rows = rows[arrival_at + 1:required_at]
    capture_edge = None
    capture_time = None
    external_out = 0.0
    bound = None
    uncertainty = 0.0
    check_time = 0.0
    for row in capture_rows:
        text = row["text"]
        if text.startswith("clock") and text.endswith("edge)") and capture_edge is None:
            capture_edge = row["numbers"][-1]
        elif row["label"] == "output external delay":
            external_out = abs(row["numbers"][-2])
        elif text == "max_delay" or text == "min_delay":
            bound = row["numbers"][-2]
        elif text == "clock uncertainty":
            uncertainty = row["numbers"][-2]
        elif text.startswith("library"):
            check_time = row["numbers"][-2]
        elif pin_of(row)[0] is not None:
            capture_time = row["numbers"][-1]
    arrival = rows[arrival_at]["numbers"][-1]
    return {
        "launch_at": launch_at, "arrival_at": arrival_at, "required_at": required_at,
        "launch_latency": launch_time - launch_edge,
        "capture_latency": None if capture_time is None or capture_edge is None else capture_time - capture_edge,
        "data": arrival - rows[launch_at]["numbers"][-1],
        "external": external_in or external_out, "bound": bound,
        "cells": cells, "wires": wires, "drive": drive,
        "uncertainty": uncertainty, "check": check_time,
        "required": rows[required_at]["numbers"][-1], "arrival": arrival,
    }


def excerpt(path, facts):
    rows = path["rows"]
    keep = {facts["launch_at"], facts["arrival_at"], facts["required_at"], len(rows) - 1}
    if facts["launch_at"] > 0 and rows[facts["launch_at"]]["label"] == "input external delay":
        keep.add(facts["launch_at"] - 1)
    for delay, row in sorted(facts["cells"], key=lambda item: -item[0])[:EXCERPT_CELLS]:
        keep.add(rows.index(row))
    for delay, row in sorted(facts["wires"], key=lambda item: -item[0])[:EXCERPT_WIRES]:
        keep.add(rows.index(row))
    for i, row in enumerate(rows):
        text = row["text"]
        if i > facts["arrival_at"] and (row["label"].startswith(("clock uncertainty", "clock reconvergence",
                                                                  "library", "output external", "max_delay",
                                                                  "min_delay"))
                                        or (i + 1 < len(rows) and rows[i + 1]["text"] == "clock uncertainty")):
            keep.add(i)
        if i < facts["arrival_at"] and row["label"].startswith("input external"):
            keep.add(i)
    lines = [f"Startpoint: {path['startpoint']}", f"Endpoint: {path['endpoint']}",
             f"Path Group: {path['group']}, {path['type']}", ""]
    last = -1
    for i in sorted(keep):
        if i >= len(rows) or i < 0:
            continue
        if i > last + 1:
            lines.append("    ...")
        lines.append(rows[i]["line"])
        last = i
    return lines


# Run files
def instance(name):
    return name.rsplit("/", 1)[0] if "/" in name else name


def endpoint_pin(path):
    rows = path["rows"]
    for row in reversed(rows[:next(i for i, r in enumerate(rows) if r["text"] == "data arrival time")]):
        pin, _ = pin_of(row)
        if pin:
            return pin
    raise PathError(f"{path['file']}: no endpoint pin on the path to {path['endpoint']}")


def judge_against_run(path, slacks, side):
    """Compares a session path with the run's own slack at the same endpoint."""
    pin = endpoint_pin(path)
    rows = slacks.get((side, pin))
    if not rows:
        raise PathError(f"the run's sta.tsv has no {side} slack at {pin}, which the session timed")
    worst = min(value for value, _ in rows)
    same = [value for value, start in rows if instance(start) == path["startpoint"]]
    if path["slack"] < worst - TOLERANCE_NS:
        raise PathError(f"the session gives {path['slack']:.4f} ns at {pin}, below the run's {worst:.6f} ns")
    if same and abs(same[0] - path["slack"]) <= TOLERANCE_NS:
        return f"same as sta.tsv ({same[0] * 1000:.1f} ps)"
    if same:
        raise PathError(f"the session gives {path['slack']:.4f} ns from {path['startpoint']} to {pin}, "
                        f"and the run's sta.tsv {same[0]:.6f} ns")
    return f"sta.tsv has a worse path to this endpoint ({worst * 1000:.1f} ps from {rows[0][1]})"


def in_run_report(path, run_paths):
    for other in run_paths:
        if other["startpoint"] == path["startpoint"] and other["endpoint"] == path["endpoint"] \
                and abs(other["slack"] - path["slack"]) <= TOLERANCE_NS:
            return True
    return False


def pick(group, paths):
    if group == "shift_clocked":
        paths = [path for path in paths if path["group"] != "path delay"]
    if not paths:
        return None
    return min(paths, key=lambda path: path["slack"])


def ps(value):
    return "" if value is None else f"{value * 1000:.1f}"


def build(run, sessions):
    report = json.load(open(need_file(os.path.join(run, "report.json"))))
    figures = report.get("figures")
    if not isinstance(figures, dict) or "setup_slack_ns" not in figures:
        raise PathError(f"{run}/report.json has no setup_slack_ns figure")

    results = []
    for check, corner in CHECKS:
        side = "max" if check == "setup" else "min"
        for mode in ("func", "shift"):
            session = os.path.join(sessions, f"{mode}_{corner}_{check}")
            need_file(os.path.join(session, "done"))
            slacks = read_slacks(os.path.join(run, "timing", mode, corner, "sta.tsv"))
            run_paths = parse_report(os.path.join(run, "timing", mode, corner, f"{check}.rpt"))
            if not run_paths:
                raise PathError(f"{run}/timing/{mode}/{corner}/{check}.rpt holds no path")
            per_group = collections.Counter(path["group"] for path in run_paths)
            for group, title, group_mode, report_name in GROUPS:
                if group_mode != mode:
                    continue
                paths = parse_report(os.path.join(session, f"{report_name}.rpt"))
                chosen = pick(group, paths)
                if chosen is None:
                    if check == "hold" and group in NO_HOLD:
                        results.append({"group": group, "title": title, "check": check, "corner": corner,
                                        "mode": mode, "path": None})
                        continue
                    raise PathError(f"the session for {check} at {corner} in {mode} found no path for {group}")
                facts = analyse(chosen)
                results.append({
                    "group": group, "title": title, "check": check, "corner": corner, "mode": mode,
                    "path": chosen, "facts": facts,
                    "in_report": in_run_report(chosen, run_paths),
                    "report_depth": max(per_group.values()),
                    "run": judge_against_run(chosen, slacks, side),
                })
    return report, results


def render(run, report, results):
    lines = [
        ".. Generated by scripts/worst_paths.py from " + os.path.normpath(run) + ". Do not edit by hand.",
        "",
        GENERATED_TITLE,
        "-" * len(GENERATED_TITLE),
        "",
        f"Everything below this heading is generated by ``scripts/worst_paths.py`` from the sign-off run in "
        f"``{os.path.normpath(run)}`` (verdict {report.get('verdict')}) and from timer sessions that read that "
        f"run's layout, parasitics and effective SDC. Each session slack was compared with the run's own "
        f"``sta.tsv`` at the same endpoint.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Path group",
        "     - Check",
        "     - Slack (ps)",
        "     - Data path (ps)",
        "     - Cells",
        "     - Largest cell (ps)",
        "     - Largest wire (ps)",
        "     - Launch / capture clock (ps)",
        "     - Port budget (ps)",
        "     - In the run's reports",
    ]
    for result in results:
        check = f"{result['check']} {result['corner']}"
        if result["path"] is None:
            lines += [f"   * - {result['title']}", f"     - {check}", "     - no check",
                      "     -", "     -", "     -", "     -", "     -", "     -", "     - hold cut by set_false_path"]
            continue
        facts = result["facts"]
        largest_cell = max((delay for delay, _ in facts["cells"]), default=None)
        largest_wire = max((delay for delay, _ in facts["wires"]), default=None)
        if facts["bound"] is not None:
            clocks = f"bound {ps(facts['bound'])}, clocks ignored"
        else:
            clocks = f"{ps(facts['launch_latency'])} / {ps(facts['capture_latency'])}"
        where = "yes" if result["in_report"] else f"no (top {result['report_depth']} per group)"
        lines += [
            f"   * - {result['title']}",
            f"     - {check}",
            f"     - {ps(result['path']['slack'])}",
            f"     - {ps(facts['data'])}",
            f"     - {len(facts['cells'])}",
            f"     - {ps(largest_cell)}",
            f"     - {ps(largest_wire)}",
            f"     - {clocks}",
            f"     - {ps(facts['external']) if facts['external'] else ''}",
            f"     - {where}",
        ]
    lines.append("")
    for result in results:
        heading = f"{result['title']}, {result['check']} at {result['corner']}"
        lines += [heading, "~" * len(heading), ""]
        if result["path"] is None:
            lines += ["The timer finds no hold path here, because set_false_path -hold cuts every one.", ""]
            continue
        lines += [f"Session report ``{result['mode']}_{result['corner']}_{result['check']}/"
                  f"{os.path.basename(result['path']['file'])}``, {result['run']}.", "", "::", ""]
        lines += ["    " + line if line else "" for line in excerpt(result["path"], result["facts"])]
        lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder, such as build/signoff/full4")
    parser.add_argument("--sessions", required=True, help="folder of the timer sessions on that run")
    parser.add_argument("--record", help="run record whose generated part is replaced; without it, print")
    options = parser.parse_args()
    try:
        report, results = build(options.run, options.sessions)
        generated = render(options.run, report, results)
        if options.record:
            write_generated(options.record, "worst_paths.py", generated)
        else:
            print("\n".join(generated))
    except (RunError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL  worst paths: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
