#!/usr/bin/env python3
"""Generates the placement picture of the latest final DEF, with the cells that each release added in colour."""

import argparse
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

from picture import label

# Highlighted cells are drawn at least this wide and high, in um, so that a lone inverter still shows at 1200 px.
MIN_MARKER = 1.0

CELL_COLOUR = 0xb4b4b4
MACRO_FILL = 0xe4e4e4
MACRO_FRAME = 0x505050
TEXT_COLOUR = 0x202020
RELEASE_COLOURS = [0xe0301e, 0x1f6fd0, 0x20a040, 0xd08000, 0x9040c0]

LEFT_OUT = {"CORE SPACER", "CORE WELLTAP"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def fail(message):
    sys.exit(f"placement_picture: {message}")


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": None, "size": None}
                elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE" and masters[name]["size"] is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    name = None
    for name, master in masters.items():
        if master["class"] is None or master["size"] is None:
            fail(f"LEF macro {name} has no CLASS or no SIZE")
    return masters


def read_def(path, masters):
    component = re.compile(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+"
                           r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;$")
    units = None
    die = None
    expected = None
    cells = {}
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(number) for number in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail(f"{path}: the die area is not a rectangle: {line.strip()}")
                die = numbers
            elif line.startswith("COMPONENTS"):
                expected = int(line.split()[1])
                count = 0
                break
        if units is None or die is None or expected is None:
            fail(f"{path}: no UNITS, DIEAREA or COMPONENTS before the components")

        for line in layout:
            text = line.strip()
            if text == "END COMPONENTS":
                break
            match = component.fullmatch(text)
            if not match or match.group(5) not in ORIENTS:
                fail(f"{path}: component line not understood: {text}")
            name, master, x, y, orient = match.groups()
            if master not in masters:
                fail(f"{path}: {name} is a {master}, which no LEF holds")
            count += 1
            if masters[master]["class"] in LEFT_OUT:
                continue
            cells[name] = (master, int(x) / units, int(y) / units, orient)
        else:
            fail(f"{path}: COMPONENTS has no END")
    if count != expected:
        fail(f"{path}: COMPONENTS gives {expected} components, the section holds {count}")
    return db.DBox(*(number / units for number in die)), cells


def outline(cell, masters):
    master, x, y, orient = cell
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def marker(box):
    grow_x = max(0.0, (MIN_MARKER - box.width()) / 2)
    grow_y = max(0.0, (MIN_MARKER - box.height()) / 2)
    return box.enlarged(grow_x, grow_y)


def add_layer(view, number, fill, frame, stipple=0):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = stipple
    node.width = 1
    view.insert_layer(view.end_layers(), node)


def add_png_text(path, keyword, text):
    with open(path, "rb") as picture:
        data = picture.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n" or data[12:16] != b"IHDR":
        fail(f"{path} is not a PNG file")
    header_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    body = b"tEXt" + keyword.encode("latin-1") + b"\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
    with open(path, "wb") as picture:
        picture.write(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("png")
    parser.add_argument("releases", nargs="+", metavar="LABEL=DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    releases = []
    for release in args.releases:
        name, separator, path = release.partition("=")
        if not separator or not name or not path:
            fail(f"a release must be given as LABEL=DEF, not {release}")
        releases.append((name, path))
    if len({name for name, _ in releases}) != len(releases):
        fail("a release label is given twice")

    # A cell is new in a release when no cell of the release before has its instance name. Only the latest
    # release's cells are drawn, so a new cell that a later release removed is counted but not shown.
    masters = read_lefs(args.lef)
    new_cells = []
    previous = None
    for name, path in releases:
        die, cells = read_def(path, masters)
        macros = sum(1 for cell in cells.values() if masters[cell[0]]["class"] == "BLOCK")
        summary = f"release {name}: {len(cells) - macros} standard cells, {macros} macros"
        if previous is not None:
            added = [cell for cell in cells if cell not in previous[1]]
            removed = sum(1 for cell in previous[1] if cell not in cells)
            new_cells.append((name, added))
            summary += f", {len(added)} cells new and {removed} removed since release {previous[0]}"
        print(summary)
        previous = (name, cells)
    latest_name, latest = previous
    if len(new_cells) > len(RELEASE_COLOURS):
        fail(f"only {len(RELEASE_COLOURS)} releases after the first have a colour")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    die_layer, cell_layer, macro_layer, text_layer = (layout.layer(number, 0) for number in (1, 2, 3, 4))
    release_layers = [layout.layer(10 + index, 0) for index in range(len(new_cells))]
    font = db.TextGenerator.default_generator()

    def lettering(text, height):
        return font.text(text, layout.dbu, height / font.dheight())

    def write(region, x, y, centred=False):
        box = region.bbox()
        dx = round(x / layout.dbu) - (box.center().x if centred else box.left)
        dy = round(y / layout.dbu) - (box.center().y if centred else box.bottom)
        top.shapes(text_layer).insert(region.moved(dx, dy))

    # Die, cells and macros
    top.shapes(die_layer).insert(die)
    highlighted = {}
    for index, (_, added) in enumerate(new_cells):
        for cell in added:
            highlighted[cell] = index
    for cell, place in latest.items():
        box = outline(place, masters)
        if masters[place[0]]["class"] == "BLOCK":
            top.shapes(macro_layer).insert(box)
            write(lettering(label(cell), 1.4), box.center().x, box.top - 2.0, centred=True)
        elif cell in highlighted:
            top.shapes(release_layers[highlighted[cell]]).insert(marker(box))
        else:
            top.shapes(cell_layer).insert(box)

    # Legend under the die
    standard = sum(1 for place in latest.values() if masters[place[0]]["class"] != "BLOCK")
    macros = len(latest) - standard
    entries = [(cell_layer, f"{standard:,} standard cells of release {latest_name}, fill and taps left out"),
               (macro_layer, f"{macros} register-file macros")]
    for index, (name, added) in enumerate(new_cells):
        still = sum(1 for cell in added if cell in latest)
        text = f"{len(added):,} cells new in release {name}"
        if still != len(added):
            text += f", {still:,} of them still placed in release {latest_name}"
        entries.append((release_layers[index], text))
    row = 4.2
    swatch = 2.4
    x, y = die.left, die.bottom - 2.0 - row
    for layer, text in entries:
        region = lettering(text, 2.4)
        width = swatch + 1.0 + region.bbox().width() * layout.dbu + 6.0
        if x > die.left and x + width > die.right:
            x, y = die.left, y - row
        top.shapes(layer).insert(db.DBox(x, y, x + swatch, y + swatch))
        write(region, x + swatch + 1.0, y)
        x += width
    y -= row
    inputs = ", ".join(name for name, _ in releases)
    write(lettering(f"Final DEFs of releases {inputs}, drawn by make placement-picture", 1.8), die.left, y)
    picture_box = db.DBox(die.left - 2.0, y - 2.0, die.right + 2.0, die.top + 2.0)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", "1")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    # Later layers are drawn over earlier ones.
    add_layer(view, 1, 0xffffff, 0x000000, 1)
    add_layer(view, 2, CELL_COLOUR, CELL_COLOUR)
    add_layer(view, 3, MACRO_FILL, MACRO_FRAME)
    add_layer(view, 4, TEXT_COLOUR, TEXT_COLOUR)
    for index, colour in enumerate(RELEASE_COLOURS[:len(release_layers)]):
        frame = sum(int(((colour >> shift) & 0xff) * 0.6) << shift for shift in (0, 8, 16))
        add_layer(view, 10 + index, colour, frame)

    height = round(args.width * picture_box.height() / picture_box.width())
    view.save_image_with_options(args.png, args.width, height, 0, 0, 0, picture_box, False)
    add_png_text(args.png, "Comment", f"Generated by flow/placement_picture.py from the final DEFs of releases {inputs}")


if __name__ == "__main__":
    main()
