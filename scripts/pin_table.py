#!/usr/bin/env python3
"""Pin table of a layout, from the PINS section of its DEF."""

import argparse
import csv
import hashlib
import os
import re
import sys
import textwrap
from collections import defaultdict

EDGE_ORDER = ["north", "south", "east", "west"]

# Instances of the register front end, the only flops on cfg_clk
FRONT_END = "u_csr_port."

# DEF orientations as (x, y) -> (x', y') on the pin's own offsets
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class TableError(Exception):
    pass


def fingerprint(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def read_def(path):
    """Die area, units and the pin statements of a DEF, one string a pin."""
    units = die = None
    statements, inside, current = [], False, []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise TableError(f"{path}: the die area is not a rectangle: {line.strip()}")
                    die = numbers
                elif words[0] == "PINS":
                    inside = True
                continue
            if words[0] == "END" and words[1:2] == ["PINS"]:
                break
            current.append(line.strip())
            if line.rstrip().endswith(";"):
                statements.append(" ".join(current))
                current = []
        else:
            raise TableError(f"{path} has no complete PINS section")
    if units is None or die is None:
        raise TableError(f"{path} gives no units or no die area ahead of its pins")
    if current:
        raise TableError(f"{path}: a pin statement is not closed: {current[0]}")
    return units, die, statements


def parse_pin(statement, units):
    """Name, direction, use and shapes in um of one pin; a pin may have several ports."""
    match = re.match(r"-\s+(\S+)\s", statement)
    if not match:
        raise TableError(f"a pin statement is not understood: {statement[:80]}")
    name = match.group(1)
    direction = re.search(r"\+ DIRECTION (\S+)", statement)
    use = re.search(r"\+ USE (\S+)", statement)
    shapes = []
    ports = re.split(r"\+ PORT", statement)
    if len(ports) == 1:
        ports = ["", statement]
    for port in ports[1:]:
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        layers = re.findall(r"\+ LAYER (\S+) (?:\+ \S+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        if not place or not layers:
            raise TableError(f"pin {name} has a port with no placement or no shape")
        x0, y0, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient not in ORIENTATIONS:
            raise TableError(f"pin {name} has the orientation {orient}, which is not understood")
        turn = ORIENTATIONS[orient]
        for layer, *corners in layers:
            xa, ya = turn(int(corners[0]), int(corners[1]))
            xb, yb = turn(int(corners[2]), int(corners[3]))
            shapes.append((layer, (x0 + min(xa, xb)) / units, (y0 + min(ya, yb)) / units,
                           (x0 + max(xa, xb)) / units, (y0 + max(ya, yb)) / units))
    return {
        "name": name,
        "direction": direction.group(1).lower() if direction else "",
        "use": use.group(1).lower() if use else "signal",
        "shapes": shapes,
    }


def read_chains(path):
    """Flop count of each chain, and its clock: cfg_clk for a chain of register front-end flops only."""
    members = defaultdict(list)
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or not words[0].isdigit():
                raise TableError(f"{path} line {number} is not understood: {line.strip()}")
            members[int(words[0])].append(words[1])
    if not members:
        raise TableError(f"{path} lists no scan chain")
    chains = []
    for chain in sorted(members):
        front_end = [name.startswith(FRONT_END) for name in members[chain]]
        if any(front_end) and not all(front_end):
            raise TableError(f"scan chain {chain} mixes register front-end flops with core flops")
        chains.append({"chain": chain, "flops": len(members[chain]), "clock": "cfg_clk" if all(front_end) else "core_clk"})
    return chains


def edge_of(shape, die):
    _, left, bottom, right, top = shape
    die_left, die_bottom, die_right, die_top = die
    touches = [edge for edge, hit in (("north", top >= die_top), ("south", bottom <= die_bottom),
                                     ("east", right >= die_right), ("west", left <= die_left)) if hit]
    return touches[0] if len(touches) == 1 else None


def interface_of(name):
    return name.split("_")[0]


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def index_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def signal_rows(pins, die):
    rows = []
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            continue
        if len(pin["shapes"]) != 1:
            raise TableError(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes, where one is expected")
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        if edge is None:
            raise TableError(f"signal pin {pin['name']} does not lie on exactly one edge of the die")
        layer, left, bottom, right, top = shape
        along, across = (right - left, top - bottom) if edge in ("north", "south") else (top - bottom, right - left)
        rows.append({
            "interface": interface_of(pin["name"]),
            "port": pin["name"],
            "bus": bus_of(pin["name"]),
            "index": index_of(pin["name"]),
            "direction": pin["direction"],
            "edge": edge,
            "layer": layer,
            "x": (left + right) / 2,
            "y": (bottom + top) / 2,
            "width": along,
            "depth": across,
        })
    return rows


def supply_rows(pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("power", "ground"):
            continue
        for layer, left, bottom, right, top in sorted(pin["shapes"], key=lambda s: (s[1], s[2])):
            vertical = top - bottom >= right - left
            rows.append({
                "interface": "supply",
                "port": pin["name"],
                "bus": pin["name"],
                "index": -1,
                "direction": pin["direction"],
                "edge": "over the die",
                "layer": layer,
                "x": (left + right) / 2,
                "y": (bottom + top) / 2,
                "width": right - left if vertical else top - bottom,
                "depth": top - bottom if vertical else right - left,
            })
    return rows


def along_edge(row):
    return row["x"] if row["edge"] in ("north", "south") else row["y"]


def bus_summary(rows):
    """One entry for each unbroken run of a bus along its edge."""
    buses = defaultdict(list)
    for row in rows:
        buses[(row["edge"], row["bus"])].append(row)
    summary = []
    for (edge, bus), members in buses.items():
        members.sort(key=along_edge)
        steps = [along_edge(b) - along_edge(a) for a, b in zip(members, members[1:])]
        typical = sorted(steps)[len(steps) // 2] if steps else 0
        runs, current = [], [members[0]]
        for row, step in zip(members[1:], steps):
            if step > 1.5 * typical:
                runs.append(current)
                current = []
            current.append(row)
        runs.append(current)
        for run in runs:
            summary.append({
                "edge": edge,
                "name": run_name(bus, [row["index"] for row in run]),
                "count": len(run),
                "layer": ", ".join(sorted({row["layer"] for row in run})),
                "x": span(row["x"] for row in run),
                "y": span(row["y"] for row in run),
                "pitch": (along_edge(run[-1]) - along_edge(run[0])) / (len(run) - 1) if len(run) > 1 else None,
                "width": ", ".join(sorted({f"{row['width']:.3f}" for row in run})),
                "start": along_edge(run[0]),
            })
    summary.sort(key=lambda item: (EDGE_ORDER.index(item["edge"]), item["start"]))
    return summary


def run_name(bus, indices):
    if indices[0] < 0:
        return bus
    low, high = min(indices), max(indices)
    if sorted(indices) == list(range(low, high + 1)):
        return f"{bus}[{high}:{low}]" if high > low else f"{bus}[{low}]"
    return f"{bus}, {len(indices)} bits from [{low}] to [{high}]"


def span(values):
    values = sorted(values)
    return f"{values[0]:.3f}" if values[-1] - values[0] < 0.0005 else f"{values[0]:.3f} to {values[-1]:.3f}"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def write_rst(path, source, layout_id, die, rows, supplies, chains):
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    title = "Ontinyent-SCH pin table"
    lines = [
        f".. Generated by scripts/pin_table.py from {source} (sha256 {layout_id}). Refresh with make views.",
        "",
        title,
        "=" * len(title),
        "",
        *textwrap.wrap(f"These are the pins of ``ontinyent_sch`` in the layout ``{source}`` (sha256 {layout_id}), a die "
                       f"of {die_width:.3f} x {die_height:.3f} um with its origin at the south-west corner. Positions are "
                       "pin centres in um. "
                       "The width is measured along the edge and the depth into the die. The same figures, with the "
                       "depth, are in ``pins.csv`` among the views.", 100),
        "",
        "Port groups",
        "-----------",
        "",
    ]
    summary = bus_summary(rows)
    lines += list_table(["Edge", "Port", "Pins", "Layer", "x (um)", "y (um)", "Pitch (um)", "Width (um)"],
                        [[item["edge"], f"``{item['name']}``", item["count"], item["layer"], item["x"], item["y"],
                          "" if item["pitch"] is None else f"{item['pitch']:.3f}", item["width"]] for item in summary])

    lines += ["Supply pins", "-----------", ""]
    by_net = defaultdict(list)
    for row in supplies:
        by_net[(row["port"], row["layer"])].append(row)
    supply_table = []
    for (net, layer), straps in sorted(by_net.items()):
        centres = sorted(row["x"] for row in straps)
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        supply_table.append([f"``{net}``", layer, len(straps), f"{centres[0]:.3f} to {centres[-1]:.3f}",
                             span(row["y"] for row in straps), ", ".join(f"{step:.3f}" for step in steps),
                             ", ".join(sorted({f"{row['width']:.3f}" for row in straps})),
                             ", ".join(sorted({f"{row['depth']:.3f}" for row in straps}))])
    lines += list_table(["Net", "Layer", "Straps", "x (um)", "y (um)", "Pitch (um)", "Width (um)", "Length (um)"],
                        supply_table)

    if chains:
        lines += ["Scan chains", "-----------", ""]
        lines += textwrap.wrap("Every flop passes its inverted output to the next one, so a chain with an odd number of flops "
                               "inverts the data between its scan input and scan output.", 100) + [""]
        lines += list_table(["Chain", "Ports", "Clock", "Flops", "Inverting"],
                            [[item["chain"], f"``scan_in[{item['chain']}]``, ``scan_out[{item['chain']}]``", item["clock"],
                              item["flops"], "yes" if item["flops"] % 2 else "no"] for item in chains])

    lines += ["Pins", "----", ""]
    for interface in sorted({row["interface"] for row in rows},
                            key=lambda name: (min(EDGE_ORDER.index(row["edge"]) for row in rows if row["interface"] == name), name)):
        members = sorted((row for row in rows if row["interface"] == interface), key=lambda row: (row["bus"], row["index"]))
        heading = f"``{interface}_*``" if any("_" in row["port"] for row in members) else f"``{interface}``"
        lines += [heading, "~" * len(heading), ""]
        lines += simple_table(["Port", "Dir", "Edge", "Layer", "x (um)", "y (um)", "Width (um)"],
                              [[row["port"], row["direction"], row["edge"], row["layer"], f"{row['x']:.3f}",
                                f"{row['y']:.3f}", f"{row['width']:.3f}"] for row in members])
    with open(path, "w") as document:
        document.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of the layout")
    parser.add_argument("--csv", required=True, help="table of every pin")
    parser.add_argument("--rst", required=True, help="pin table document")
    parser.add_argument("--ports", type=int, help="number of signal ports that the table must hold")
    parser.add_argument("--chains", help="scan chain report of the layout, one flop a line after its chain number")
    parser.add_argument("--chains-csv", help="table of the scan chains")
    args = parser.parse_args()

    try:
        units, die_dbu, statements = read_def(args.def_file)
        die = [value / units for value in die_dbu]
        pins = [parse_pin(statement, units) for statement in statements]
        rows = signal_rows(pins, die)
        supplies = supply_rows(pins)
        if not supplies:
            raise TableError(f"{args.def_file} has no supply pins")
        if args.ports is not None and len(rows) != args.ports:
            raise TableError(f"{args.def_file} has {len(rows)} signal pins, where {args.ports} are expected")
        chains = read_chains(args.chains) if args.chains else []
        scan_ports = sum(1 for row in rows if row["bus"] in ("scan_in", "scan_out"))
        if chains and scan_ports != 2 * len(chains):
            raise TableError(f"{len(chains)} scan chains for {scan_ports} scan input and output pins")
        layout_id = fingerprint(args.def_file)
    except (OSError, TableError) as error:
        print(f"FAIL  pin table: {error}")
        return 1

    rows.sort(key=lambda row: (row["interface"], row["bus"], row["index"]))
    os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
    with open(args.csv, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["interface", "port", "direction", "edge", "layer", "x_um", "y_um", "width_um", "depth_um"])
        for row in rows + supplies:
            writer.writerow([row["interface"], row["port"], row["direction"], row["edge"], row["layer"],
                             f"{row['x']:.3f}", f"{row['y']:.3f}", f"{row['width']:.3f}", f"{row['depth']:.3f}"])
    write_rst(args.rst, args.def_file, layout_id, die, rows, supplies, chains)
    if args.chains_csv:
        with open(args.chains_csv, "w", newline="") as table:
            writer = csv.writer(table)
            writer.writerow(["chain", "clock", "flops", "inverting"])
            for item in chains:
                writer.writerow([item["chain"], item["clock"], item["flops"], "yes" if item["flops"] % 2 else "no"])

    counts = defaultdict(int)
    for row in rows:
        counts[row["edge"]] += 1
    print(f"PASS  pin table: {len(rows)} signal pins ({', '.join(f'{edge} {counts[edge]}' for edge in EDGE_ORDER)}), "
          f"{len(supplies)} supply straps, {len(chains)} scan chains, layout sha256 {layout_id}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
