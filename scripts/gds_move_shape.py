#!/usr/bin/env python3
"""Writes a copy of a GDS with one shape of the top cell moved, as a bad input for the XOR."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--layer", default="30/0", help="layer/datatype of the shape")
    parser.add_argument("--dx", type=float, default=0.036, help="step east in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cells()[0]
    number, datatype = (int(word) for word in args.layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        sys.exit(f"move: {args.source} has no layer {args.layer}")

    shapes = top.shapes(index)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            before = shape.bbox()
            shape.transform(db.DTrans(args.dx, 0.0))
            print(f"move: shape {before} on {args.layer} of {top.name} by {args.dx} um east, into {args.out}")
            break
    else:
        sys.exit(f"move: {top.name} has no shape of its own on {args.layer}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)


if __name__ == "__main__":
    main()
