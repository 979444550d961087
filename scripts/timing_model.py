#!/usr/bin/env python3
"""Minimum periods and on-chip variation of a written timing model, in place."""

import argparse
import os
import re
import sys

MARK = "/* minimum_period and OCV of the delay arcs set by scripts/timing_model.py */"
DELAY_TYPES = {"combinational", "combinational_rise", "combinational_fall", "rising_edge", "falling_edge"}
HEADER = re.compile(r'^\s*([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{\s*$')
CLOSE = re.compile(r'^\s*\}\s*$')
SIMPLE = re.compile(r'^\s*([A-Za-z_]\w*)\s*:\s*(.*?)\s*;\s*$')
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')


class Group:
    def __init__(self, name, argument, start, parent):
        self.name = name
        self.argument = argument.strip().strip('"')
        self.start = start
        self.end = None
        self.attributes = {}
        self.children = []
        self.parent = parent


def parse(lines):
    root = Group("", "", 0, None)
    stack = [root]
    for number, line in enumerate(lines):
        if HEADER.match(line):
            name, argument = HEADER.match(line).groups()
            group = Group(name, argument, number, stack[-1])
            stack[-1].children.append(group)
            stack.append(group)
        elif CLOSE.match(line):
            if len(stack) == 1:
                raise ValueError(f"line {number + 1}: unbalanced closing brace")
            stack.pop().end = number
        elif SIMPLE.match(line):
            name, value = SIMPLE.match(line).groups()
            stack[-1].attributes[name] = value.strip('"')
    if len(stack) != 1:
        raise ValueError(f"group '{stack[-1].name}' opened on line {stack[-1].start + 1} is never closed")
    return root


def walk(group):
    for child in group.children:
        yield child
        yield from walk(child)


def values_lines(group, lines):
    """Line numbers of the values(...) attribute of a table group."""
    for number in range(group.start + 1, group.end):
        if lines[number].lstrip().startswith("values("):
            span = [number]
            while not lines[span[-1]].rstrip().endswith(");"):
                span.append(span[-1] + 1)
                if span[-1] >= group.end:
                    raise ValueError(f"line {number + 1}: values never closed")
            return span
    raise ValueError(f"line {group.start + 1}: {group.name} has no values")


def scale_line(line, factor):
    def scaled(match):
        text = f"{float(match.group(0)) * factor:.2f}".rstrip("0").rstrip(".")
        return "0" if text == "-0" else text
    return re.sub(r'"([^"]*)"', lambda quoted: '"' + NUMBER.sub(scaled, quoted.group(1)) + '"', line)


def read_periods(path):
    """{clock: (period, slack, endpoint)} in ps, as the timer session wrote them."""
    periods = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: expected clock, period, slack and endpoint")
            periods[fields[0]] = (float(fields[1]), float(fields[2]), fields[3])
    if not periods:
        raise ValueError(f"{path}: no internal setup slack for any clock")
    return periods


def read_derates(path):
    """The global early and late derates of the constraints, which must be equal for cells and nets."""
    found = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split("#")[0].split()
            if not words or words[0] != "set_timing_derate":
                continue
            if any(word[0] in "[$" for word in words[1:]):
                continue
            flags = [word for word in words[1:] if word.startswith("-") and not NUMBER.fullmatch(word)]
            numbers = [word for word in words[1:] if NUMBER.fullmatch(word)]
            if len(numbers) != 1 or set(flags) - {"-early", "-late", "-cell_delay", "-net_delay", "-cell_check"}:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            kinds = [flag for flag in flags if flag in ("-cell_delay", "-net_delay", "-cell_check")] or ["-cell_delay", "-net_delay"]
            for side in [flag for flag in flags if flag in ("-early", "-late")] or ["-early", "-late"]:
                for kind in kinds:
                    found[(side, kind)] = float(numbers[0])
    derates = {}
    for side in ("-early", "-late"):
        cell, net = found.get((side, "-cell_delay")), found.get((side, "-net_delay"))
        if cell is None or net is None:
            raise ValueError(f"{path}: no global {side[1:]} cell and net delay derate")
        if cell != net:
            raise ValueError(f"{path}: {side[1:]} cell derate {cell} differs from net derate {net}, so an arc cannot be scaled")
        derates[side[1:]] = cell
    return derates


def finish(lines, periods, derates):
    # The writer's minimum_period follows no path of the block, and its delay arcs leave out the derates that its
    # checks carry. Transition tables, checks and clock tree paths stay as written.
    if any(line.strip() == MARK for line in lines):
        raise ValueError("the model was finished already")
    root = parse(lines)
    cells = [group for group in walk(root) if group.name == "cell"]
    if len(cells) != 1:
        raise ValueError(f"expected one cell, found {len(cells)}")
    units = [group.attributes.get("time_unit") for group in root.children if group.name == "library"]
    if units != ["1ps"]:
        raise ValueError(f"expected a time unit of 1ps, found {units}")

    report = []
    edits = {}
    settled = set()
    for timing in (group for group in walk(cells[0]) if group.name == "timing"):
        kind = timing.attributes.get("timing_type", "combinational")
        pin = timing.parent.argument
        if kind == "minimum_period":
            clock = timing.attributes.get("related_pin", pin)
            if clock not in periods:
                raise ValueError(f"pin {pin}: minimum_period of {clock}, but the session gave no slack for it")
            period, slack, endpoint = periods[clock]
            minimum = period - slack
            if minimum <= 0:
                raise ValueError(f"{clock}: slack {slack} ps is not below the period {period} ps")
            tables = [child for child in timing.children if child.name in ("rise_constraint", "fall_constraint")]
            if len(tables) != 2 or any(table.argument != "scalar" for table in tables):
                raise ValueError(f"pin {pin}: minimum_period is not a scalar rise and fall constraint")
            for table in tables:
                (number,) = values_lines(table, lines)
                old = re.search(r'"([^"]*)"', lines[number]).group(1)
                edits[number] = re.sub(r'"[^"]*"', f'"{minimum:.5f}"', lines[number])
            settled.add(clock)
            report.append(f"{clock}: minimum_period {old} -> {minimum:.2f} ps (period {period} less {slack:.2f} ps at {endpoint})")
        elif kind in DELAY_TYPES:
            factor = derates["early" if "sdf_cond" in timing.attributes else "late"]
            for table in (child for child in timing.children if child.name in ("cell_rise", "cell_fall")):
                for number in values_lines(table, lines):
                    edits[number] = scale_line(lines[number], factor)
    missing = set(periods) - settled
    if missing:
        raise ValueError(f"no minimum_period attribute for {', '.join(sorted(missing))}")

    # Every delay arc comes as an early and a late group, so the two sides must match in number.
    arcs = [group for group in walk(cells[0]) if group.name == "timing" and group.attributes.get("timing_type", "combinational") in DELAY_TYPES]
    early = sum("sdf_cond" in group.attributes for group in arcs)
    if not arcs or early * 2 != len(arcs):
        raise ValueError(f"{len(arcs)} delay arcs, {early} of them early: cannot tell early from late groups")
    report.append(f"{len(arcs) - early} late arcs scaled by {derates['late']}, {early} early arcs by {derates['early']}")

    finished = [edits.get(number, line) for number, line in enumerate(lines)]
    library = next(group for group in root.children if group.name == "library")
    finished.insert(library.start + 1, "  " + MARK + "\n")
    return finished, report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", help="model to finish in place")
    parser.add_argument("--periods", required=True, help="clock, period, worst internal setup slack and endpoint, in ps")
    parser.add_argument("--sdc", required=True, help="constraints that the session read")
    arguments = parser.parse_args()
    try:
        periods = read_periods(arguments.periods)
        derates = read_derates(arguments.sdc)
        with open(arguments.liberty) as source:
            lines = source.readlines()
        finished, report = finish(lines, periods, derates)
    except (OSError, ValueError) as error:
        print(f"FAIL  timing model {arguments.liberty}: {error}", file=sys.stderr)
        return 1
    temporary = arguments.liberty + ".tmp"
    with open(temporary, "w") as target:
        target.writelines(finished)
    os.replace(temporary, arguments.liberty)
    for line in report:
        print(f"{os.path.basename(arguments.liberty)}: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
