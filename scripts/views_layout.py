#!/usr/bin/env python3
"""Records the final database that the views are built from, and checks afterwards that they all came from it."""

import argparse
import datetime
import hashlib
import os
import sys


class LayoutError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def describe(path):
    if not os.path.isfile(path):
        raise LayoutError(f"{path} does not exist")
    status = os.stat(path)
    return {"sha256": sha256(path), "size": status.st_size, "mtime": status.st_mtime}


def record(args):
    lines = ["# sha256 bytes modified path"]
    for path in args.sources:
        entry = describe(path)
        stamp = datetime.datetime.fromtimestamp(entry["mtime"], datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")
        lines.append(f"{entry['sha256']} {entry['size']} {stamp} {path}")
    with open(args.manifest + ".tmp", "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    os.replace(args.manifest + ".tmp", args.manifest)
    print(f"views: final database of {len(args.sources)} files recorded in {args.manifest}")


def read_manifest(path):
    if not os.path.isfile(path):
        raise LayoutError(f"{path} does not exist, so the views have no recorded database")
    recorded = {}
    with open(path) as manifest:
        for number, line in enumerate(manifest, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4 or len(words[0]) != 64:
                raise LayoutError(f"{path} line {number} is not understood: {line.strip()}")
            recorded[words[3]] = words[0]
    if not recorded:
        raise LayoutError(f"{path} records no file")
    return recorded


def pairs(items, option):
    result = []
    for item in items:
        if "=" not in item:
            raise LayoutError(f"{option} {item} is not of the form FILE=VALUE")
        result.append(item.split("=", 1))
    return result


def verify(args):
    recorded = read_manifest(args.manifest)
    recorded_at = os.stat(args.manifest).st_mtime
    failures = []

    for path, digest in recorded.items():
        if not os.path.isfile(path):
            failures.append(f"{path} is gone")
        elif sha256(path) != digest:
            failures.append(f"{path} changed while the views were built")

    for path in args.built:
        if not os.path.isfile(path):
            failures.append(f"{path} was not built")
        elif os.stat(path).st_mtime < recorded_at:
            failures.append(f"{path} is older than the recorded database")

    for view, source in pairs(args.copy, "--copy"):
        if source not in recorded:
            failures.append(f"{source} is not in the recorded database")
        elif not os.path.isfile(view) or sha256(view) != recorded[source]:
            failures.append(f"{view} is not a copy of the recorded {source}")

    for path, text in pairs(args.names, "--names"):
        if not os.path.isfile(path):
            failures.append(f"{path} does not exist")
        elif not any(line.strip() == text for line in open(path, errors="replace")):
            failures.append(f"{path} has no line '{text}'")

    for path, source in pairs(args.stamp, "--stamp"):
        if source not in recorded:
            failures.append(f"{source} is not in the recorded database")
        elif not os.path.isfile(path) or recorded[source][:12] not in open(path, errors="replace").readline():
            failures.append(f"{path} does not name {source} as recorded (sha256 {recorded[source][:12]})")

    for failure in failures:
        print(f"      {failure}")
    count = len(set(args.built) | {view for view, _ in pairs(args.copy, "--copy")})
    if failures:
        print(f"FAIL  views: {len(failures)} findings, so the views do not all come from one final database")
        return 1
    print(f"PASS  views: {count} views from the database in {args.manifest}, unchanged while they were built")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    start = commands.add_parser("record", help="fingerprint the final database")
    start.add_argument("manifest")
    start.add_argument("sources", nargs="+")
    end = commands.add_parser("verify", help="check the views against the recorded database")
    end.add_argument("manifest")
    end.add_argument("--built", nargs="*", default=[], help="views that must be newer than the record")
    end.add_argument("--copy", nargs="*", default=[], help="VIEW=SOURCE, a view that must equal its recorded source")
    end.add_argument("--names", nargs="*", default=[], help="FILE=LINE, a file that must hold the line")
    end.add_argument("--stamp", nargs="*", default=[], help="FILE=SOURCE, a file whose first line names the source's sha256")
    args = parser.parse_args()

    try:
        if args.command == "record":
            record(args)
            return 0
        return verify(args)
    except (OSError, LayoutError) as error:
        print(f"FAIL  views: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
