#!/usr/bin/env python3
"""Which DRC windows of the die each sign-off run checked, and how many the runs cover together."""

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
DIE_LAYER = (235, 0)
WINDOW_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")

# Each window GDS holds every shape that reaches 0.6 um past the window's
# edges, and whole cells that cross them. So at least one side of the shapes'
# inner box lies 0.6 um outside the window, the other further out, or inside
# where the window is sparse (the die's edge, the top row).
HALO_UM = 0.6
TIGHT_UM = 0.05

# A window at the die's corner has few shapes near its inner edges, so that
# neither side may come within TIGHT_UM of the halo. Along an axis where that
# happens, the sides are taken within CORNER_UM, and only when that gives one
# window at the die's edge.
CORNER_UM = 0.2


class WindowError(Exception):
    pass


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise WindowError(f"{folder}: cannot read report.json ({error})")

    drc = report.get("checks", {}).get("drc")
    if drc is None:
        raise WindowError(f"{folder}: report.json has no drc check")
    notes = [WINDOW_NOTE.search(note) for note in drc.get("notes", [])]
    notes = [match for match in notes if match]
    if len(notes) != 1:
        raise WindowError(f"{folder}: the drc check has no note of its windows")
    layouts = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(".gds")]
    if len(layouts) != 1:
        raise WindowError(f"{folder}: report.json names {len(layouts)} GDS files among its inputs, not one")
    gds = layouts[0]

    figures = drc.get("figures", {})
    return {
        "status": drc.get("status"),
        "drawn": int(notes[0].group(1)),
        "total": int(notes[0].group(2)),
        "gds": gds,
        "violations": figures.get("drc_violations", {}).get("value"),
        "stock": figures.get("drc_stock_markers", {}).get("value"),
    }


def inner_box(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise WindowError(f"{path}: {error}")
    if len(layout.top_cells()) != 1:
        raise WindowError(f"{path}: expected one top cell")
    top = layout.top_cell()

    die = None
    right_min = top_min = math.inf
    left_max = bottom_max = -math.inf
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.begin_shapes_rec(index)
        if (info.layer, info.datatype) == DIE_LAYER:
            die = db.Region(shapes).bbox().to_dtype(layout.dbu)
            continue
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            right_min = min(right_min, box.right)
            top_min = min(top_min, box.top)
            left_max = max(left_max, box.left)
            bottom_max = max(bottom_max, box.bottom)
            shapes.next()

    if die is None or die.empty():
        raise WindowError(f"{path}: no die boundary on layer {DIE_LAYER[0]}/{DIE_LAYER[1]}")
    if right_min == math.inf:
        raise WindowError(f"{path}: no shapes")
    unit = layout.dbu
    return die, (right_min * unit, top_min * unit, left_max * unit, bottom_max * unit)


def grid_index(low, high, pitch, count, tolerance=TIGHT_UM):
    """Window index along one axis from the inner box's two sides."""
    candidates = []
    from_low = (low + HALO_UM) / pitch
    from_high = (high - HALO_UM) / pitch - 1
    for value in (from_low, from_high):
        if abs(value - round(value)) * pitch <= tolerance:
            candidates.append(round(value))
    if len(set(candidates)) != 1:
        return None

    index = candidates[0]
    if not 0 <= index < count:
        return None
    if low >= (index + 1) * pitch or high <= index * pitch:
        return None
    return index


def read_folder(folder):
    report = read_report(folder)
    paths = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    numbers = sorted(int(re.search(r"window(\d+)\.gds$", path).group(1)) for path in paths)
    if numbers != list(range(report["drawn"])):
        raise WindowError(f"{folder}: {len(numbers)} window files against {report['drawn']} windows in the drc note")

    die = None
    windows = {}
    for number in numbers:
        path = os.path.join(folder, "drc", f"window{number}.gds")
        window_die, (left, bottom, right, top) = inner_box(path)
        if die is None:
            die = window_die
            columns = math.ceil(die.width() / WINDOW_UM)
            rows = math.ceil(die.height() / WINDOW_UM)
            if columns * rows != report["total"]:
                raise WindowError(f"{folder}: a grid of {columns} x {rows} against {report['total']} windows in the drc note")
            x_pitch = die.width() / columns
            y_pitch = die.height() / rows
        elif window_die != die:
            raise WindowError(f"{path}: die {window_die} differs from {die}")

        column = grid_index(left, right, x_pitch, columns)
        row = grid_index(bottom, top, y_pitch, rows)
        if column is None:
            column = grid_index(left, right, x_pitch, columns, CORNER_UM)
            if column not in (0, columns - 1):
                column = None
        if row is None:
            row = grid_index(bottom, top, y_pitch, rows, CORNER_UM)
            if row not in (0, rows - 1):
                row = None
        if column is None or row is None:
            raise WindowError(f"{path}: shapes from x {left:.3f} to {right:.3f}, y {bottom:.3f} to {top:.3f} fit no single window")
        if (column, row) in windows:
            raise WindowError(f"{path}: window column {column} row {row} drawn twice")
        windows[(column, row)] = (round(left, 4), round(bottom, 4), round(right, 4), round(top, 4))

    report.update(folder=folder, columns=columns, rows=rows, windows=windows, x_pitch=x_pitch, y_pitch=y_pitch)
    return report


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    if not sizes:
        raise WindowError("no macro size in the LEF files")
    return sizes


COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?!PLACED|FIXED)\S+\s+\S+\s+)*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def cell_windows(def_path, prefix, sizes, x_pitch, y_pitch, columns, rows):
    """Windows that each cell whose name starts with the prefix overlaps, by its placed outline."""
    with open(def_path) as handle:
        text = handle.read()
    unit = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"\nCOMPONENTS\s+(\d+)\s*;(.*?)\nEND COMPONENTS", text, re.S)
    if not unit or not section:
        raise WindowError(f"{def_path}: no units or no COMPONENTS section")
    unit = int(unit.group(1))
    cells = {}
    for statement in section.group(2).split(";"):
        if not statement.strip().startswith("-"):
            continue
        match = COMPONENT.search(statement)
        if not match:
            raise WindowError(f"{def_path}: cannot read component '{statement.strip()[:60]}'")
        name, master, x, y, orient = match.groups()
        if not name.startswith(prefix):
            continue
        if master not in sizes:
            raise WindowError(f"{def_path}: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / unit, int(y) / unit
        first_column, last_column = int(left // x_pitch), int((left + width - 1e-6) // x_pitch)
        first_row, last_row = int(bottom // y_pitch), int((bottom + height - 1e-6) // y_pitch)
        cells[name] = {(column, row) for column in range(first_column, min(last_column, columns - 1) + 1)
                       for row in range(first_row, min(last_row, rows - 1) + 1)}
    if not cells:
        raise WindowError(f"{def_path}: no cell named {prefix}*")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="output folders of signoff runs with the drc check")
    parser.add_argument("--map", action="store_true", help="print the unchecked windows of each layout as a grid")
    parser.add_argument("--cells", metavar="DEF", help="also count the windows that hold the DEF's cells named PREFIX*")
    parser.add_argument("--prefix", default="eco", help="name prefix of the cells for --cells")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files that give the cells' sizes for --cells")
    args = parser.parse_args()
    if args.cells and not args.lef:
        parser.error("--cells needs --lef")

    try:
        runs = [read_folder(folder) for folder in args.folders]
    except WindowError as error:
        print(f"FAIL  drc windows: {error}")
        return 1

    print(f"{'folder':40} {'gds':12} {'drc':5} {'markers':>7} {'stock':>6} {'windows':>7}")
    for run in runs:
        print(f"{run['folder']:40} {run['gds'][:12]} {run['status']:5} {run['violations']!s:>7} {run['stock']!s:>6} {len(run['windows']):>7}")

    for later, run in enumerate(runs):
        for earlier in runs[:later]:
            if set(run["windows"]) == set(earlier["windows"]):
                print(f"{run['folder']} drew the same windows as {earlier['folder']}")
                break

    # Windows of one layout must give the same shapes in every draw
    layouts = {}
    for run in runs:
        layouts.setdefault(run["gds"], []).append(run)
    for gds, group in layouts.items():
        seen = {}
        for run in group:
            for cell, box in run["windows"].items():
                if seen.setdefault(cell, box) != box:
                    print(f"FAIL  drc windows: column {cell[0]} row {cell[1]} has other shapes in {run['folder']}")
                    return 1

        columns, rows, total = group[0]["columns"], group[0]["rows"], group[0]["total"]
        print(f"layout {gds[:12]}: {len(seen)} of {total} windows checked by {len(group)} draws, {total - len(seen)} unchecked")
        if args.map:
            counts = {cell: sum(cell in run["windows"] for run in group) for cell in seen}
            print("  row  columns 0 to %d, draws per window, . unchecked" % (columns - 1))
            for row in reversed(range(rows)):
                line = "".join(str(counts.get((column, row), ".")) for column in range(columns))
                print(f"  {row:3}  {line}")

        if args.cells:
            try:
                cells = cell_windows(args.cells, args.prefix, macro_sizes(args.lef), group[0]["x_pitch"],
                                     group[0]["y_pitch"], columns, rows)
            except (OSError, WindowError) as error:
                print(f"FAIL  drc windows: {error}")
                return 1
            held = {}
            for name, places in cells.items():
                for place in places:
                    held.setdefault(place, set()).add(name)
            unchecked = sorted(place for place in held if place not in seen)
            alone = {name for name, places in cells.items() if not places & set(seen)}
            print(f"  {len(cells)} cells {args.prefix}* in {len(held)} windows, {len(held) - len(unchecked)} checked; "
                  f"{len(alone)} cells lie in no checked window")
            for column, row in unchecked:
                print(f"    unchecked: row {row} column {column}, {len(held[(column, row)])} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
