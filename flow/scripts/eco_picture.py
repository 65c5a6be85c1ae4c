#!/usr/bin/env python3
"""Draws where an ECO put its cells: the released top's cells and macros dimmed, and each new
cell, by kind, as a mark large enough to see at the die's scale."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")

# drawing layers: (name, layer, fill, frame, legend text)
STYLES = (
    ("released", 2, 0x3c3c3c, None, "released cells"),
    ("macros", 3, None, 0x8a8a8a, "partitions and memories"),
    ("patch", 4, 0xff3030, None, "ECO: FRAME_FLIPS and the read entry"),
    ("tap", 5, 0xffa020, None, "ECO: tap buffers on released nets"),
    ("repair", 6, 0xffff40, None, "ECO: repair buffers and hold cells"),
    ("outline", 1, None, 0xffffff, None),
    ("text", 7, 0x000000, None, None),
)
MARK = 2.0
TEXT_SIZE = 3.6


def sizes_from_lef(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in open(path):
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro is not None:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    components = {}
    pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)")
    for name, master, x, y, orient in pattern.findall(text[start:end]):
        components[name] = (master, float(x) / units, float(y) / units, orient)
    return die, components


def new_kind(name):
    if name.startswith("eco1_tap"):
        return "tap"
    if name.startswith("eco1_") or name.startswith("u_frame_flips"):
        return "patch"
    return "repair"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the released top's final DEF")
    parser.add_argument("--final", required=True, help="the ECO's final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1300)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = sizes_from_lef(args.lef)
    _, released = read_def(args.start)
    die, final = read_def(args.final)

    picture = db.Layout()
    picture.dbu = 0.001
    top = picture.create_cell("eco")
    layers = {name: picture.layer(layer, 0) for name, layer, _, _, _ in STYLES}
    counts = {"patch": 0, "tap": 0, "repair": 0}
    for name, (master, x, y, orient) in final.items():
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            sys.exit(f"eco_picture: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name in released:
            layer = "macros" if width > 5.0 or height > 5.0 else "released"
            box = db.DBox(x, y, x + width, y + height)
        else:
            layer = new_kind(name)
            counts[layer] += 1
            middle_x = x + width / 2
            middle_y = y + height / 2
            box = db.DBox(middle_x - MARK / 2, middle_y - MARK / 2, middle_x + MARK / 2, middle_y + MARK / 2)
        top.shapes(layers[layer]).insert(box)
    left, bottom, right, upper = die
    top.shapes(layers["outline"]).insert(db.DBox(left, bottom, right, upper))

    # legend below the die
    legend = [(name, text) for name, _, _, _, text in STYLES if text]
    for index, (name, text) in enumerate(legend):
        x = left + (index // 2) * (right - left) / 3 + 2.0
        y = bottom - 6.0 - (index % 2) * (TEXT_SIZE + 2.4)
        top.shapes(layers[name]).insert(db.DBox(x, y, x + TEXT_SIZE, y + TEXT_SIZE))
        if name in counts:
            text = f"{text} ({counts[name]})"
        shape = db.DText(text, db.DTrans(db.DVector(x + TEXT_SIZE + 1.5, y)))
        shape.size = TEXT_SIZE * 0.9
        top.shapes(layers["text"]).insert(shape)
    area = db.DBox(left - 1.0, bottom - 6.0 - 2 * (TEXT_SIZE + 2.4), right + 1.0, upper + 1.0)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("text-color", "#ffffff")
    view.set_config("apply-text-trans", "true")
    index = view.show_layout(picture, False)
    view.clear_layers()
    for name, layer, fill, frame, _ in STYLES:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/0@{index + 1}"
        properties.name = name
        properties.fill_color = fill if fill is not None else 0
        properties.frame_color = frame if frame is not None else fill
        properties.dither_pattern = 1 if fill is None else 0
        properties.width = 2 if name == "outline" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    height = round(args.width * area.height() / area.width())
    view.save_image_with_options(args.output, args.width, height, 0, 1, 0, area, False)
    print(f"eco_picture: {counts['patch']} patch, {counts['tap']} tap, {counts['repair']} repair cells, "
          f"{args.width} x {height} px in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
