#!/usr/bin/env python3
"""Holds a placed ontinyent_sch layout and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

DBU_FALLBACK = 1000
NORTH_PORTS = re.compile(r"^(noc_|core_clk$|core_rst_n$)")
SOUTH_PORTS = re.compile(r"^(lane[0-3]_cmd|fwd_clk[0-3]$)")
EAST_PORTS = re.compile(r"^dp_")
WEST_PORTS = re.compile(r"^(csr_|cfg_clk$|cfg_rst_n$|scan_)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
FLOP = re.compile(r"^(SDFH|DFFHQN)")


def read_settings(path):
    """Evaluates the Tcl settings file and returns its scalar and list variables as strings."""
    script = (
        f"source {{{os.path.abspath(path)}}}\n"
        "foreach name [lsort [info globals]] {\n"
        "    if {[array exists ::$name] || $name in {env argv argv0 argc tcl_interactive}} continue\n"
        "    puts \"$name\\t[set ::$name]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise RuntimeError(f"tclsh could not read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(value):
    return value.replace("{", " ").replace("}", " ").split()


def read_lefs(paths):
    """Size of every macro and the direction of its pins."""
    sizes, outputs = {}, defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, outputs


def read_def(path):
    """Die, core rows, components, pins, signal nets and special-net layers of a DEF file."""
    layout = {"units": DBU_FALLBACK, "rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": defaultdict(set), "net_layers": set()}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                    layout["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    layout["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) ", stripped):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            parse_statement(layout, section, statement.strip())
            statement = ""
    return layout


def parse_statement(layout, section, statement):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            name, master, _, x, y, orient = match.groups()
            layout["components"][name] = (master, int(x), int(y), orient)
        else:
            name, master = statement.split()[1:3]
            layout["components"][name] = (master, None, None, None)
    elif section == "PINS":
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        if place:
            layout["pins"][name] = (layer.group(1) if layer else None, int(place.group(1)), int(place.group(2)), net.group(1) if net else name)
    elif section == "NETS":
        name = statement.split()[1]
        layout["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement)
        layout["net_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    elif section == "SPECIALNETS":
        name = statement.split()[1]
        layout["special_layers"][name].update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failures += 1


def box_of(component, sizes, units):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed layout")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    parser.add_argument("--floorplan-def", help="layout before scan and placement (default: 2_1_floorplan.def beside --def)")
    parser.add_argument("--sizing-def", help="floorplan of the netlist that sized the frozen outline, when that is "
                        "another release's (default: --floorplan-def)")
    args = parser.parse_args()
    floorplan_path = args.floorplan_def or os.path.join(os.path.dirname(args.def_path), "2_1_floorplan.def")
    sizing_path = args.sizing_def or floorplan_path
    for path in (args.def_path, args.settings, floorplan_path, sizing_path):
        if not os.path.isfile(path):
            print(f"FAIL  inputs: {path} does not exist")
            return 1

    settings = read_settings(args.settings)
    sizes, outputs = read_lefs([settings["TECH_LEF"]] + tcl_list(settings["SC_LEF"]) + tcl_list(settings["ADDITIONAL_LEFS"]))
    placed = read_def(args.def_path)
    floorplan = read_def(floorplan_path)
    sizing = floorplan if sizing_path == floorplan_path else read_def(sizing_path)
    units = placed["units"]
    checker = Checker()

    check_outline(checker, settings, floorplan, placed, sizes, units, sizing)
    macros = check_macros(checker, settings, placed, sizes, units)
    check_keepouts(checker, settings, placed, macros, sizes, units)
    check_pins(checker, placed, units)
    check_layers(checker, settings, placed)
    check_scan(checker, settings, placed, outputs)

    print(f"{checker.failures} failed" if checker.failures else "all floorplan and scan checks passed")
    return 1 if checker.failures else 0


def check_outline(checker, settings, floorplan, placed, sizes, units, sizing):
    x0, y0, x1, y1 = placed["die"]
    width, height = (x1 - x0) / units, (y1 - y0) / units
    ratio = float(settings["DIE_ASPECT_RATIO"])
    checker.check(abs(width / height - ratio) < 0.002, "outline", f"die {width:.3f} x {height:.3f} um, ratio {width / height:.4f}, long side south")

    # The outline is frozen, so the die and the rows' span must equal the settings' figures exactly.
    frozen_die = tuple(round(float(v) * units) for v in tcl_list(settings["DIE_AREA"]))
    frozen_core = tuple(round(float(v) * units) for v in tcl_list(settings["CORE_AREA"]))
    checker.check(placed["die"] == frozen_die and floorplan["die"] == frozen_die and sizing["die"] == frozen_die, "frozen die",
                  f"die {placed['die']} against {frozen_die} (DEF units)")
    rows = floorplan["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + round(sizes_row_height(sizes, settings) * units))
    placed_rows = placed["rows"]
    placed_core = (min(r[0] for r in placed_rows), min(r[1] for r in placed_rows),
                   max(r[0] + r[2] * r[3] for r in placed_rows),
                   max(r[1] for r in placed_rows) + round(sizes_row_height(sizes, settings) * units))
    checker.check(core == frozen_core and placed_core == frozen_core, "frozen core",
                  f"rows span {placed_core} against {frozen_core} (DEF units)")
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    tap = settings["TAP_CELL_NAME"]
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in sizing["components"].values() if c[0] != tap)
    target = float(settings["CORE_UTILIZATION"])
    utilization = 100 * cell_area / core_area
    checker.check(abs(utilization - target) <= 1.0, "utilization", f"{utilization:.1f}% of a {core_area:.0f} um2 core at the floorplan, target {target:g}%")
    # A later release on the frozen outline starts from its own netlist, which the outline was not sized for.
    if sizing is not floorplan:
        own_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in floorplan["components"].values() if c[0] != tap)
        print(f"      the outline was sized by another release's floorplan; this netlist starts at "
              f"{100 * own_area / core_area:.1f}% of the core")
    placed_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in placed["components"].values() if c[0] != tap)
    print(f"      placed utilization {100 * placed_area / core_area:.1f}% after scan flops and repair")


def sizes_row_height(sizes, settings):
    return sizes[settings["TAP_CELL_NAME"]][1]


def check_macros(checker, settings, placed, sizes, units):
    """Macros in facing pairs flush with the north edge of the core, above their channel's column."""
    rows = placed["rows"]
    core_left = min(r[0] for r in rows)
    core_right = max(r[0] + r[2] * r[3] for r in rows)
    core_top = max(r[1] for r in rows) + round(sizes_row_height(sizes, settings) * units)
    column = (core_right - core_left) / 4
    grid_y = round(float(settings["MACRO_GRID_Y"]) * units)
    site = rows[0][3]
    kinds = {settings["PAYLOAD_MACRO"]: ("payload", settings["PAYLOAD_PATH"]), settings["DESCRIPTOR_MACRO"]: ("descriptor", settings["DESCRIPTOR_PATH"])}
    macros = {}
    for name, component in placed["components"].items():
        if component[0] not in kinds:
            continue
        kind, pattern = kinds[component[0]]
        match = re.search(pattern, name.replace("\\", ""))
        if not match or component[1] is None:
            checker.check(False, "macros", f"{name} is unplaced or does not match {pattern}")
            continue
        channel = int(match.group(1))
        index = 2 * channel + int(match.group(2)) if kind == "payload" else channel
        macros[(kind, index)] = (name, component, box_of(component, sizes, units), channel)
    checker.check(len(macros) == 12, "macros", f"{len(macros)} of 12 found by master and path")

    boxes = [m[2] for m in macros.values()]
    clash = any(overlaps(a, b) for i, a in enumerate(boxes) for b in boxes[i + 1:])
    inside = all(b[0] >= core_left and b[2] <= core_right and b[3] <= core_top for b in boxes)
    on_grid = all(b[1] % grid_y == 0 and b[0] % site == 0 for b in boxes)
    flush = all(core_top - b[3] < grid_y for b in boxes)
    checker.check(not clash and inside and on_grid, "macro legality", f"overlap {clash}, inside the core {inside}, on the site and M4 pin grid {on_grid}")
    checker.check(flush, "macro row", "every macro flush with the north edge of the core" if flush else "a macro stands clear of the north edge")

    pairs = [("payload", 2 * c, 2 * c + 1, "PAYLOAD_CHANNEL") for c in range(4)] + [("descriptor", 0, 1, "DESCRIPTOR_CHANNEL"), ("descriptor", 2, 3, "DESCRIPTOR_CHANNEL")]
    for kind, west, east, channel_setting in pairs:
        if (kind, west) not in macros or (kind, east) not in macros:
            continue
        west_macro, east_macro = macros[(kind, west)], macros[(kind, east)]
        gap = (east_macro[2][0] - west_macro[2][2]) / units
        wanted = float(settings[channel_setting])
        facing = west_macro[1][3] == "FN" and east_macro[1][3] == "N"
        checker.check(facing and gap >= wanted - 2 * site / units, f"{kind} pair {west}/{east}",
                      f"orientations {west_macro[1][3]} and {east_macro[1][3]} (MY and R0 wanted), pin channel {gap:.3f} um of {wanted:g}")
    for (kind, index), (name, component, box, channel) in sorted(macros.items()):
        low, high = core_left + channel * column, core_left + (channel + 1) * column
        if box[0] < low or box[2] > high:
            checker.check(False, "macro columns", f"{name} lies outside the column of channel {channel}")
    return macros


def check_keepouts(checker, settings, placed, macros, sizes, units):
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * units)
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * units)
    zones = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for _, _, b, _ in macros.values()]
    intruders = []
    for name, component in placed["components"].items():
        if component[1] is None or component[0] in (settings["PAYLOAD_MACRO"], settings["DESCRIPTOR_MACRO"]):
            continue
        box = box_of(component, sizes, units)
        if any(overlaps(box, zone) for zone in zones):
            intruders.append(name)
    checker.check(not intruders, "keep-outs", f"{len(intruders)} cells inside a macro halo of {halo_x / units:g} x {halo_y / units:g} um" + (f", such as {intruders[0]}" if intruders else ""))


def check_pins(checker, placed, units):
    x0, y0, x1, y1 = placed["die"]
    rows = placed["rows"]
    core_left = min(r[0] for r in rows)
    column = (max(r[0] + r[2] * r[3] for r in rows) - core_left) / 4
    wrong, position = [], {}
    for name, (layer, x, y, _) in placed["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        side = min((y1 - y, "north"), (y - y0, "south"), (x1 - x, "east"), (x - x0, "west"))[1]
        wanted = next((edge for edge, rule in (("north", NORTH_PORTS), ("south", SOUTH_PORTS), ("east", EAST_PORTS), ("west", WEST_PORTS)) if rule.match(name)), None)
        if side != wanted:
            wrong.append(f"{name} on {side}")
        position[name] = (x, y)
    checker.check(not wrong and position, "pin sides", f"{len(position)} signal pins by interface" + (f"; misplaced: {', '.join(wrong[:5])}" if wrong else ""))

    north = [position[p][0] for p in position if NORTH_PORTS.match(p)]
    centre = (x0 + x1) / 2
    offset = abs(sum(north) / len(north) - centre) / units if north else float("inf")
    checker.check(offset < 1.0, "north pins", f"request port centred {offset:.2f} um off the middle of the north edge")
    for lane in range(4):
        bits = [position.get(f"lane{lane}_cmd[{bit}]") for bit in range(72)]
        clock = position.get(f"fwd_clk{lane}")
        if None in bits or clock is None:
            checker.check(False, f"lane {lane} pins", "a lane pin is missing")
            continue
        low, high = core_left + lane * column, core_left + (lane + 1) * column
        within = all(low <= b[0] <= high for b in bits)
        middle = min(bits[35][0], bits[36][0]) < clock[0] < max(bits[35][0], bits[36][0])
        checker.check(within and middle, f"lane {lane} pins", f"72 bits inside column {lane}: {within}; fwd_clk{lane} between bits 35 and 36: {middle}")


def check_layers(checker, settings, placed):
    order = {f"M{n}": n for n in range(1, 10)}
    low, high = order[settings["MIN_ROUTING_LAYER"]], order[settings["MAX_ROUTING_LAYER"]]
    top = settings.get("MAX_ROUTING_LAYER")
    pin_layers = {layer for layer, _, _, _ in placed["pins"].values() if layer}
    signal_pins = {placed["pins"][p][0] for p in placed["pins"] if p not in ("VDD", "VSS")}
    power_high = set()
    for net, layers in placed["special_layers"].items():
        power_high.update((net, layer) for layer in layers if order.get(layer, 0) >= 8)
    only_power = all(net in ("VDD", "VSS") for net, _ in power_high)
    checker.check(low >= 1 and high <= 7 and all(order.get(layer, 0) <= 7 for layer in signal_pins | placed["net_layers"]),
                  "signal layers", f"routing {settings['MIN_ROUTING_LAYER']} to {top}; signal pins on {', '.join(sorted(signal_pins))}")
    checker.check(only_power and {"M8", "M9"} <= {layer for _, layer in power_high} and "M9" in pin_layers,
                  "supply layers", "M8 and M9 carry VDD and VSS alone, and the supply pins are on M9")


def check_scan(checker, settings, placed, outputs):
    components, nets = placed["components"], placed["nets"]
    net_of, driver_of = {}, {}
    for net, terminals in nets.items():
        for owner, pin in terminals:
            net_of[(owner, pin)] = net
            if owner != "PIN" and pin in outputs.get(components[owner][0], ()):
                driver_of[net] = (owner, pin)
    port_net = {name: data[3] for name, data in placed["pins"].items()}
    input_port_of_net = {}
    for net, terminals in nets.items():
        for owner, pin in terminals:
            if owner == "PIN" and net not in driver_of:
                input_port_of_net[net] = pin

    def source(net, stop):
        """Follows a net back through buffers and inverters to a flop, a port or another cell."""
        for _ in range(64):
            if net in input_port_of_net:
                return ("PIN", input_port_of_net[net])
            if net not in driver_of:
                return None
            owner, _ = driver_of[net]
            master = components[owner][0]
            if stop.match(master) or not PASS_THROUGH.match(master):
                return (owner, master)
            net = net_of.get((owner, "A"))
        return None

    def clock_root(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            if net in input_port_of_net:
                return input_port_of_net[net]
            if net not in driver_of:
                return None
            owner, _ = driver_of[net]
            master = components[owner][0]
            net = net_of.get((owner, "CLK" if master.startswith("ICG") else "A"))
        return None

    scan_flops = {name for name, c in components.items() if SCAN_FLOP.match(c[0])}
    chains = int(settings["SCAN_CHAINS"])
    seen, lengths, problems = set(), [], []
    for chain in range(chains):
        out_net = port_net.get(f"scan_out[{chain}]")
        member = source(out_net, FLOP) if out_net else None
        order = []
        while member and member[0] != "PIN" and member[0] in scan_flops and len(order) <= len(scan_flops):
            order.append(member[0])
            member = source(net_of.get((member[0], "SI")), FLOP)
        if not member or member != ("PIN", f"scan_in[{chain}]"):
            problems.append(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
            lengths.append(len(order))
            continue
        order.reverse()
        lengths.append(len(order))
        seen.update(order)
        clocks = {clock_root(flop) for flop in order}
        wanted = "cfg_clk" if chain == chains - 1 else "core_clk"
        if clocks != {wanted}:
            problems.append(f"chain {chain} holds flops of {sorted(str(c) for c in clocks)}")
        last = order[-1] if order else None
        if last:
            origin = source(net_of.get((last, "D")), FLOP)
            if origin and origin[0] != "PIN" and FLOP.match(components[origin[0]][0]) and clock_root(origin[0]) != clock_root(last):
                problems.append(f"chain {chain} ends on {last}, the first stage of a synchronizer")
    missing = scan_flops - seen
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    core_lengths = lengths[:chains - 1]
    balanced = bool(core_lengths) and max(core_lengths) - min(core_lengths) <= 1
    checker.check(not problems and balanced, "scan chains",
                  f"{chains} chains of {', '.join(str(n) for n in lengths)} flops" + (f"; {'; '.join(problems[:3])}" if problems else "") + ("" if balanced else "; core_clk chains unbalanced"))
    plain = {name for name, c in components.items() if c[0].startswith("DFFHQN")}
    resets = {("PIN", port) for port in tcl_list(settings["ASYNC_INPUTS"])}
    strays = [flop for flop in plain if source(net_of.get((flop, "D")), FLOP) not in resets
              and (source(net_of.get((flop, "D")), FLOP) or ("",))[0] not in plain]
    checker.check(not strays and len(plain) % 3 == 0, "reset synchronizers",
                  f"{len(plain)} flops left without scan" + (f"; {strays[0]} is no reset synchronizer stage" if strays else ", all reset synchronizer stages"))

if __name__ == "__main__":
    sys.exit(main())
