#!/usr/bin/env python3
"""Draws the routed GDS as a small picture, with the SRAMs from the DEF."""

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

# Signal layers M3 to M7 by GDS number, from the bottom up, with colour and stipple. The supply straps are
# left out, because at their pitch they hide the rest.
SIGNAL_LAYERS = [(30, 0x3c8c64, 2), (40, 0x4078ff, 2), (50, 0xd84040, 2), (60, 0x30b030, 2), (70, 0xb09000, 2)]
MACRO_LAYER = 250

MACRO_LEFS = ["fakeregfile_32x46.lef", "fakeregfile_128x64.lef"]


def macro_sizes():
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = {}
    for name in MACRO_LEFS:
        with open(os.path.join(lef_dir, name)) as lef:
            text = lef.read()
        macro = re.search(r"^MACRO\s+(\S+)", text, re.M).group(1)
        width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
        sizes[macro] = (float(width), float(height))
    return sizes


def macro_boxes(def_path, sizes):
    units = 1000.0
    boxes = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match and match.group(2) in sizes:
                name, master, x, y, orient = match.groups()
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                left, bottom = int(x) / units, int(y) / units
                boxes.append((name, db.DBox(left, bottom, left + width, bottom + height)))
    return boxes


def label(name):
    channel = re.search(r"u_channel(\d)", name)
    pchan = re.search(r"g_pchan\\?\[(\d)\\?\]", name)
    if pchan:
        return f"C{channel.group(1)}.P{pchan.group(1)}"
    return f"C{channel.group(1)} PIM"


def add_layer(view, source, colour, stipple):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = stipple
    node.width = 1
    node.transparent = False
    view.insert_layer(view.end_layers(), node)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--width", type=int, default=960)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "2.4")
    view.set_config("text-color", "#ffffff")
    index = view.load_layout(args.gds, False)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell

    # SRAM outlines and names, since their GDS views are empty
    marker = layout.layer(MACRO_LAYER, 0)
    for name, box in macro_boxes(args.def_path, macro_sizes()):
        top.shapes(marker).insert(box)
        top.shapes(marker).insert(db.DText(label(name), db.DTrans(box.center())))

    view.max_hier()
    view.clear_layers()
    for number, colour, stipple in SIGNAL_LAYERS:
        add_layer(view, f"{number}/0@1", colour, stipple)
    add_layer(view, f"{MACRO_LAYER}/0@1", 0x606060, 0)
    view.zoom_fit()

    # The die is 1.5 times as wide as it is high.
    view.save_image_with_options(args.png, args.width, round(args.width / 1.5), 0, 0, 0, db.DBox(), False)


if __name__ == "__main__":
    main()
