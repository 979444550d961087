#!/usr/bin/env python3
"""Streams the final DEF to GDS with the layouts of the kit's cells."""

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db


def read_settings(path, names):
    script = f"source {{{os.path.abspath(path)}}}\n"
    script += "".join(f'puts "{name}\\t[set ::{name}]"\n' for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        sys.exit(f"merge: tclsh could not read {path}: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings, ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "GDS_FILES",
                                             "GDS_ALLOW_EMPTY", "LAYER_MAP_TECH", "DESIGN_NAME"])
    lefs = [settings["TECH_LEF"]] + settings["SC_LEF"].split() + settings["ADDITIONAL_LEFS"].split()
    allowed = re.compile(settings["GDS_ALLOW_EMPTY"])

    # The layer map comes from the kit's technology file. Its LEF paths are relative to the DEF's folder,
    # which would drop the vias without an error, so the LEFs are named here with full paths.
    technology = db.Technology()
    technology.load(settings["LAYER_MAP_TECH"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(settings["DESIGN_NAME"])
    if top is None:
        sys.exit(f"merge: {args.def_file} has no cell {settings['DESIGN_NAME']}")

    # Cell abstracts from the LEF are emptied and filled from the kit's GDS
    macros = lef_macros(lefs)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in macros:
            cell.clear()
    for path in settings["GDS_FILES"].split():
        layout.read(path)

    used = {layout.cell(index).name for index in top.called_cells()}
    empty = sorted(name for name in used if name in macros and layout.cell(name).is_empty())
    missing = [name for name in empty if not allowed.fullmatch(name)]
    if missing:
        sys.exit(f"merge: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
    if empty:
        print(f"merge: left empty, as allowed: {', '.join(empty)}")

    # The library and every structure would carry the time of writing, so two merges of one DEF would differ
    # in their bytes. The dates are written as zero instead, and the same DEF gives the same file.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"merge: {args.out} with {len(used)} cells under {top.name}")


if __name__ == "__main__":
    main()
