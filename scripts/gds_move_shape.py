#!/usr/bin/env python3
"""Writes a copy of a GDS with one shape or text moved and every other byte kept, as a bad input for the GDS checks."""

import argparse
import struct
import sys

from gds_records import RecordError, records


def real8(body):
    value = int.from_bytes(body, "big")
    sign = -1 if value >> 63 else 1
    exponent = (value >> 56) & 0x7F
    mantissa = value & ((1 << 56) - 1)
    return sign * mantissa / (1 << 56) * 16.0 ** (exponent - 64)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--cell", help="structure that holds the shape, by default the last one in the file")
    parser.add_argument("--layer", default="30/0", help="layer/datatype of the shape")
    parser.add_argument("--dx", type=float, default=0.036, help="step east in um")
    args = parser.parse_args()
    layer, datatype = (int(word) for word in args.layer.split("/"))

    with open(args.source, "rb") as stream:
        data = bytearray(stream.read())
    names = []
    units = None
    try:
        for _, kind, body in records(args.source):
            if kind == 0x03:
                units = body
            elif kind == 0x06:
                names.append(body.rstrip(b"\0").decode())
    except RecordError as error:
        sys.exit(f"move: {error}")
    if units is None or not names:
        sys.exit(f"move: {args.source} has no UNITS record or no structure")
    cell = args.cell or names[-1]
    step = round(args.dx * 1e-6 / real8(units[8:16]))

    # An element is followed from its BOUNDARY, PATH or TEXT record to its XY. The first on the layer moves.
    structure = None
    element = None
    for position, kind, body in records(args.source):
        if kind == 0x06:
            structure = body.rstrip(b"\0").decode()
        elif kind in (0x08, 0x09, 0x0C):
            element = [None, None]
        elif element is not None and kind == 0x0D:
            element[0] = struct.unpack(">h", body)[0]
        elif element is not None and kind in (0x0E, 0x16):
            element[1] = struct.unpack(">h", body)[0]
        elif element is not None and kind == 0x10:
            if structure == cell and element == [layer, datatype]:
                points = list(struct.unpack(f">{len(body) // 4}i", body))
                moved = [value + step if number % 2 == 0 else value for number, value in enumerate(points)]
                data[position + 4:position + 4 + len(body)] = struct.pack(f">{len(points)}i", *moved)
                print(f"move: element at byte {position} on {args.layer} of {cell}, {step} database units east, "
                      f"into {args.out}")
                break
            element = None
    else:
        sys.exit(f"move: {cell} has no boundary, path or text on {args.layer}")

    with open(args.out, "wb") as stream:
        stream.write(data)


if __name__ == "__main__":
    main()
