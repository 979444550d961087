#!/usr/bin/env python3
"""Compares two GDS files record by record and counts the records that differ, by type."""

import argparse
import collections
import struct
import sys

RECORD_NAMES = {
    0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x05: "BGNSTR",
    0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF",
    0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL",
    0x12: "SNAME", 0x13: "COLROW", 0x15: "NODE", 0x16: "TEXTTYPE", 0x17: "PRESENTATION",
    0x19: "STRING", 0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE", 0x1F: "REFLIBS", 0x20: "FONTS",
    0x21: "PATHTYPE", 0x22: "GENERATIONS", 0x23: "ATTRTABLE", 0x26: "ELFLAGS", 0x2A: "NODETYPE",
    0x2B: "PROPATTR", 0x2C: "PROPVALUE", 0x2D: "BOX", 0x2E: "BOXTYPE", 0x2F: "PLEX",
    0x30: "BGNEXTN", 0x31: "ENDEXTN",
}


class RecordError(Exception):
    pass


def records(path):
    try:
        with open(path, "rb") as stream:
            data = stream.read()
    except OSError as error:
        raise RecordError(f"{path}: {error.strerror}")

    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise RecordError(f"{path}: record header cut off at byte {position}")
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            raise RecordError(f"{path}: record of {length} bytes at byte {position} does not fit the file")
        if kind not in RECORD_NAMES:
            raise RecordError(f"{path}: unknown record type 0x{kind:02x} at byte {position}")
        yield position, kind, data[position + 4:position + length]
        position += length
        if kind == 0x04:
            return
    raise RecordError(f"{path}: no ENDLIB record")


def timestamps(body):
    if len(body) != 24:
        raise RecordError(f"a date record of {len(body) + 4} bytes, not 28")
    values = struct.unpack(">12h", body)
    return "%04d-%02d-%02d %02d:%02d:%02d" % values[:6]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--ignore", default="",
                        help="record types, comma separated, whose differences are listed but do not fail")
    args = parser.parse_args()
    ignored = {name for name in args.ignore.split(",") if name}
    unknown = ignored - set(RECORD_NAMES.values())
    if unknown:
        print(f"FAIL  gds records: unknown record types {', '.join(sorted(unknown))}")
        return 2

    counts = collections.Counter()
    differ = collections.Counter()
    stamps = {}
    total = 0
    try:
        second = records(args.second)
        for (position, kind, body) in records(args.first):
            other = next(second, None)
            if other is None:
                raise RecordError(f"{args.second} ends before record {total} of {args.first}")
            if other[1] != kind or len(other[2]) != len(body):
                print(f"FAIL  gds records: record {total} (byte {position}) is {RECORD_NAMES[kind]} in "
                      f"{args.first} and {RECORD_NAMES[other[1]]} of {len(other[2]) + 4} bytes in {args.second}")
                return 1
            counts[kind] += 1
            total += 1
            if body != other[2]:
                differ[kind] += 1
                if kind in (0x01, 0x05):
                    pair = (timestamps(body), timestamps(other[2]))
                    stamps[pair] = stamps.get(pair, 0) + 1
        if next(second, None) is not None:
            raise RecordError(f"{args.second} has records after the ENDLIB of {args.first}")
    except RecordError as error:
        print(f"FAIL  gds records: {error}")
        return 2

    print(f"{total} records in each file")
    if not differ:
        print(f"PASS  gds records: {args.first} and {args.second} have the same {total} records")
        return 0

    print(f"{'record':10} {'in each':>9} {'differ':>9}")
    for kind in sorted(differ):
        print(f"{RECORD_NAMES[kind]:10} {counts[kind]:9} {differ[kind]:9}")
    for (first, second), number in sorted(stamps.items()):
        print(f"  {number} dated {first} in the first file and {second} in the second")

    failing = [RECORD_NAMES[kind] for kind in differ if RECORD_NAMES[kind] not in ignored]
    if failing:
        print(f"FAIL  gds records: {sum(differ.values())} of {total} records differ, in {', '.join(failing)}")
        return 1
    print(f"PASS  gds records: only {', '.join(RECORD_NAMES[kind] for kind in sorted(differ))} records differ "
          f"({sum(differ.values())} of {total})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
