#!/usr/bin/env python3
"""Draws the routed GDS as a small picture of the signal layers."""

import argparse

import klayout.db as db
import klayout.lay as lay

# GDS layer of each routing layer and its colour, drawn from the bottom up
LAYERS = [(30, 0x2e8b57), (40, 0x1f5fff), (50, 0xe03030), (60, 0x20b020), (70, 0xe0c000)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("text-visible", "false")
    view.set_config("background-color", "#000000")
    view.load_layout(args.gds, False)
    view.max_hier()
    view.clear_layers()
    for number, colour in LAYERS:
        layer = lay.LayerPropertiesNode()
        layer.source = f"{number}/0@1"
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = 0
        layer.transparent = False
        view.insert_layer(view.end_layers(), layer)
    view.zoom_fit()

    # The die is 1.5 times as wide as it is high.
    view.save_image_with_options(args.png, args.width, round(args.width / 1.5), 0, 0, 0, db.DBox(), False)


if __name__ == "__main__":
    main()
