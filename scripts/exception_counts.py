#!/usr/bin/env python3
"""Writes the generated part of runs/exceptions.rst: each timing exception of a sign-off run and what it covers."""

import argparse
import collections
import hashlib
import json
import os
import re
import sys

from signoff_run import RunError, need_file, read_slacks, write_generated

EXCEPTIONS = {"set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups",
              "set_case_analysis", "set_disable_timing"}
MODES = ("func", "shift")
AUDIT_CORNER = "SS"


class CountError(RunError):
    pass


def read_rows(path, kinds):
    rows = collections.defaultdict(list)
    with open(need_file(path)) as table:
        for number, line in enumerate(table, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] in kinds:
                rows[words[0]].append((number, words))
    return rows


def site_key(site, inputs):
    """Turns the run's site (absolute file:line, innermost first) into project-relative lines."""
    places = []
    for part in site.split("|"):
        match = re.match(r"^(.*):(\d+)$", part)
        if not match:
            raise CountError(f"site {site!r} is not file:line")
        file_name = next((known for known in inputs if match.group(1).endswith("/" + known)), None)
        if file_name is None:
            raise CountError(f"site {site!r} names a file that report.json does not list among the inputs")
        places.append((file_name, int(match.group(2))))
    return tuple(places)


def statement(file_name, line):
    with open(need_file(file_name)) as text:
        lines = text.read().splitlines()
    if line > len(lines):
        raise CountError(f"{file_name} has no line {line}")
    return lines, lines[line - 1].strip()


def reason(lines, line):
    """The comment that explains a statement: the nearest comment block above it in its paragraph."""
    at = line - 2
    while at >= 0 and lines[at].strip() and not lines[at].lstrip().startswith("#"):
        at -= 1
    block = []
    while at >= 0 and lines[at].lstrip().startswith("#"):
        block.insert(0, lines[at].lstrip("# ").strip())
        at -= 1
    sentences = [text for text in block if text.endswith(".") or len(text.split()) > 6]
    return " ".join(sentences) if sentences else " ".join(block)


def effective_from_ports(path):
    """Ports that an exception of the effective SDC starts from, per command."""
    with open(need_file(path)) as text:
        body = text.read().replace("\\\n", " ")
    found = collections.defaultdict(set)
    for match in re.finditer(r"^(set_max_delay|set_false_path)([^\n]*)$", body, re.MULTILINE):
        arguments = match.group(2)
        origin = re.search(r"-from\s+(\[list .*?\]\]|\[get_ports \{[^}]*\}\])", arguments)
        if origin and "get_ports" in origin.group(1):
            ports = re.findall(r"get_ports \{([^}]*)\}", origin.group(1))
            found[match.group(1)].update(ports)
    return found


def build(run):
    report = json.load(open(need_file(os.path.join(run, "report.json"))))
    try:
        figures = report["figures"]
        inputs = report["inputs"]
        expected_exceptions = int(figures["exceptions"])
        expected_endpoints = int(figures["excepted_endpoints"])
    except (KeyError, TypeError) as missing:
        raise CountError(f"{run}/report.json lacks {missing}")

    # The committed constraints must be those that the run read, or their comments would not be its reasons.
    for file_name, digest in inputs.items():
        if file_name.endswith(".sdc"):
            with open(need_file(file_name), "rb") as text:
                if hashlib.sha256(text.read()).hexdigest() != digest:
                    raise CountError(f"{file_name} differs from the copy that {run} read")

    entries = collections.OrderedDict()
    for mode in MODES:
        timing = os.path.join(run, "timing", mode, AUDIT_CORNER)
        calls = read_rows(os.path.join(timing, "sta.tsv"), {"call"})["call"]
        audit = read_rows(os.path.join(timing, "audit.tsv"), {"covers"})["covers"]
        if not calls:
            raise CountError(f"{timing}/sta.tsv has no call rows")
        if not audit:
            raise CountError(f"{timing}/audit.tsv has no covers rows")
        for number, words in calls:
            if len(words) < 3:
                raise CountError(f"{timing}/sta.tsv line {number} is not understood")
            if words[1] not in EXCEPTIONS:
                continue
            key = (mode, site_key(words[2], inputs))
            entry = entries.setdefault(key, {"mode": mode, "command": words[1], "places": key[1],
                                             "calls": 0, "covers": None, "rows": []})
            entry["calls"] += 1
        for number, words in audit:
            if len(words) < 4 or not words[3].isdigit():
                raise CountError(f"{timing}/audit.tsv line {number} is not understood")
            key = (mode, site_key(words[2], inputs))
            if key not in entries:
                raise CountError(f"{timing}/audit.tsv line {number} covers for a call that sta.tsv does not list")
            entries[key]["covers"] = (entries[key]["covers"] or 0) + int(words[3])
            entries[key]["rows"].append(number)

    if len(entries) != expected_exceptions:
        raise CountError(f"found {len(entries)} exceptions, and report.json gives {expected_exceptions}")
    total = sum(entry["covers"] or 0 for entry in entries.values())
    if total != expected_endpoints:
        raise CountError(f"the covers rows add up to {total} endpoints, and report.json gives {expected_endpoints}")

    for entry in entries.values():
        file_name, line = entry["places"][0]
        lines, text = statement(file_name, line)
        entry["text"] = text
        outer = entry["places"][-1]
        entry["reason"] = reason(statement(*outer)[0], outer[1]) if len(entry["places"]) > 1 else reason(lines, line)
        if not entry["reason"]:
            raise CountError(f"{file_name}:{line} has no comment above it")

    evidence = reset_evidence(run)
    return report, list(entries.values()), evidence


def reset_evidence(run):
    """Endpoints that the reset ports reach in each mode, and whether a clocked path to each is still timed."""
    found = {}
    for mode in MODES:
        timing = os.path.join(run, "timing", mode, AUDIT_CORNER)
        ports = effective_from_ports(os.path.join(timing, "effective.sdc")).get("set_max_delay", set())
        if not ports:
            raise CountError(f"{timing}/effective.sdc has no set_max_delay from ports")
        rows = read_slacks(os.path.join(timing, "sta.tsv"))
        reached = sorted(pin for (side, pin), values in rows.items()
                         if side == "max" and any(start in ports for _, start in values))
        clocked = [pin for pin in reached if any(start not in ports for _, start in rows[("max", pin)])]
        held = [pin for pin in reached if any(start not in ports for _, start in rows.get(("min", pin), []))]
        alone = [pin for pin in reached if pin not in clocked]
        worst = min(value for pin in reached for value, start in rows[("max", pin)] if start in ports)
        found[mode] = {"ports": sorted(ports), "reached": len(reached), "clocked": len(clocked),
                       "held": len(held), "alone": alone, "worst": worst,
                       "path": bound_path(os.path.join(timing, "setup.rpt"), ports)}
    return found


def bound_path(path, ports):
    """The cells of the worst path from a bounded port, as the run's setup report gives it."""
    with open(need_file(path)) as report:
        lines = report.read().splitlines()
    start = next((i for i, line in enumerate(lines)
                  if line.startswith("Startpoint:") and line.split()[1] in ports), None)
    if start is None:
        return None
    kept = []
    for line in lines[start:]:
        words = line.split()
        if line.startswith(("Startpoint:", "Endpoint:")):
            kept.append(line.split(" (")[0])
        elif "^" in words or "v" in words or "arrival time" in line or "required time" in line:
            kept.append(line.rstrip())
        elif "slack" in line:
            kept.append(line.rstrip())
            return kept
    raise CountError(f"{path} stops inside the path from {lines[start].split()[1]}")


def describe(entry):
    text = entry["text"]
    text = re.sub(r"\s+", " ", text)
    return text


def render(run, report, entries, evidence):
    lines = [
        ".. Generated by scripts/exception_counts.py from " + os.path.normpath(run) + ". Do not edit by hand.",
        "",
        "Counts",
        "------",
        "",
        f"Everything below this heading is generated by ``scripts/exception_counts.py`` from the sign-off run in "
        f"``{os.path.normpath(run)}``. The exceptions are the rows of kind ``call`` in ``timing/MODE/SS/sta.tsv`` "
        f"(second column the command, third the line), one per line of the constraints. The endpoints are the "
        f"fourth column of the rows of kind ``covers`` in ``timing/MODE/SS/audit.tsv``, added up over the "
        f"calls from one line. The run gives {report['figures']['exceptions']} exceptions and "
        f"{report['figures']['excepted_endpoints']} excepted endpoints, and the rows below add up to the same.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - No.",
        "     - Mode",
        "     - Line",
        "     - Exception",
        "     - Calls",
        "     - Endpoints covered",
        "     - Reason, as the constraints give it",
    ]
    for number, entry in enumerate(entries, 1):
        places = ", from ".join(f"{os.path.basename(name)}:{line}" for name, line in entry["places"])
        covered = str(entry["covers"]) if entry["covers"] is not None else "none counted"
        lines += [
            f"   * - {number}",
            f"     - {entry['mode']}",
            f"     - {places}",
            f"     - ``{describe(entry)}``",
            f"     - {entry['calls']}",
            f"     - {covered}",
            f"     - {entry['reason']}",
        ]
    lines += ["", "Reset ports", "~~~~~~~~~~~", "",
              "Endpoints of the rows of kind ``slack`` in ``timing/MODE/SS/sta.tsv`` (sixth column) whose "
              "startpoint (seventh column) is a port that the effective SDC bounds with set_max_delay. Such an "
              "endpoint is still timed from its registers when it has a second row with another startpoint.",
              "",
              ".. list-table::",
              "   :header-rows: 1",
              "",
              "   * - Mode",
              "     - Ports",
              "     - Endpoints reached",
              "     - Also timed from a register (setup)",
              "     - Hold checked (from a register)",
              "     - Reached by the ports alone",
              "     - Worst slack under the bound (ps)"]
    for mode, found in evidence.items():
        alone = ", ".join(f"``{pin}``" for pin in found["alone"]) or "none"
        lines += [f"   * - {mode}", f"     - {', '.join(found['ports'])}", f"     - {found['reached']}",
                  f"     - {found['clocked']}", f"     - {found['held']}", f"     - {alone}",
                  f"     - {found['worst'] * 1000:.1f}"]
    lines.append("")
    for mode, found in evidence.items():
        if not found["path"]:
            continue
        lines += [f"Worst path under the bound in {mode}, from ``timing/{mode}/SS/setup.rpt`` (cell outputs and the end pin):",
                  "", "::", ""]
        lines += ["    " + line for line in found["path"]]
        lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder, such as build/signoff/full4")
    parser.add_argument("--record", help="run record whose generated part is replaced; without it, print")
    options = parser.parse_args()
    try:
        report, entries, evidence = build(options.run)
        generated = render(options.run, report, entries, evidence)
        if options.record:
            write_generated(options.record, "exception_counts.py", generated)
        else:
            print("\n".join(generated))
    except (RunError, OSError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL  exception counts: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
