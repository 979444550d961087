#!/usr/bin/env python3
"""XORs two GDS files layer by layer under their top cells, and compares their texts."""

import argparse
import collections
import sys

import klayout.db as db


class XorError(Exception):
    pass


def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise XorError(f"{path} could not be read: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise XorError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise XorError(f"{path} has {len(tops)} top cells, so --top must name one")
        top = tops[0]
    return layout, top


def layers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def texts(layout, top, index):
    found = collections.Counter()
    if index is None:
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top", help="top cell of both files, if either has more than one")
    args = parser.parse_args()

    try:
        first, first_top = read(args.first, args.top)
        second, second_top = read(args.second, args.top)
    except XorError as error:
        print(f"FAIL  gds xor: {error}")
        return 2
    if first_top.name != second_top.name:
        print(f"FAIL  gds xor: top cells {first_top.name} and {second_top.name} differ")
        return 1
    if abs(first.dbu - second.dbu) > 1e-12:
        print(f"FAIL  gds xor: database units {first.dbu} and {second.dbu} um differ")
        return 1

    # Both files go into one deep store, so the XOR keeps the cells instead of flattening the die.
    store = db.DeepShapeStore()
    store.threads = 1
    first_layers = layers(first)
    second_layers = layers(second)
    print(f"{'layer':>8} {'polygons':>10} {'polygons':>10} {'xor':>8} {'texts':>8} {'texts':>8} {'differ':>7}")
    print(f"{'':>8} {'first':>10} {'second':>10} {'':>8} {'first':>8} {'second':>8} {'':>7}")

    shapes_differ = 0
    texts_differ = 0
    layer_count = 0
    for key in sorted(set(first_layers) | set(second_layers)):
        first_index = first_layers.get(key)
        second_index = second_layers.get(key)
        first_region = db.Region(first_top.begin_shapes_rec(first_index), store) if first_index is not None else db.Region()
        second_region = db.Region(second_top.begin_shapes_rec(second_index), store) if second_index is not None else db.Region()
        xor = first_region ^ second_region
        first_texts = texts(first, first_top, first_index)
        second_texts = texts(second, second_top, second_index)
        unmatched = sum(((first_texts - second_texts) + (second_texts - first_texts)).values())

        layer_count += 1
        shapes_differ += xor.count()
        texts_differ += unmatched
        print(f"{key[0]:>4}/{key[1]:<3} {first_region.count():10} {second_region.count():10} {xor.count():8} "
              f"{sum(first_texts.values()):8} {sum(second_texts.values()):8} {unmatched:7}")

    if shapes_differ or texts_differ:
        print(f"FAIL  gds xor: {shapes_differ} xor polygons and {texts_differ} unmatched texts on {layer_count} layers "
              f"of {first_top.name}")
        return 1
    print(f"PASS  gds xor: no xor polygon and no unmatched text on {layer_count} layers of {first_top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
