#!/usr/bin/env python3
"""Layout picture of an ECO's GDS with the used spare cells marked."""

import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

MARK_LAYER = (1000, 0)
MARK_HALF_UM = 2.5
SHOWN = {"M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0),
         "DIEAREA": (235, 0)}
COLOURS = {"M2": 0x4060ff, "M3": 0x20c0c0, "M4": 0x40c040, "M5": 0xc0c040, "M6": 0xc08040, "M7": 0xc04080,
           "DIEAREA": 0xffffff}


def fail(message):
    print(f"eco_picture: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that places the cells")
    parser.add_argument("--uses", required=True, help="CSV whose first column names the cells to mark")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    try:
        text = open(args.def_file).read()
        with open(args.uses) as handle:
            names = [row[0] for row in csv.reader(handle)][1:]
    except OSError as error:
        fail(f"cannot read {error.filename}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or not names:
        fail("no units in the DEF or no cell to mark")
    scale = float(units.group(1))
    places = {}
    for name, x, y in re.findall(r"^\s*- (\S+) \S+\s.*?\( (-?\d+) (-?\d+) \)", text, re.M):
        places[name] = (int(x) / scale, int(y) / scale)
    missing = [name for name in names if name not in places]
    if missing:
        fail(f"the DEF does not place {', '.join(missing)}")

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read the GDS {args.gds}: {error}")
    top = layout.top_cell()
    mark = layout.layer(*MARK_LAYER)
    for name in names:
        x, y = places[name]
        top.shapes(mark).insert(db.DBox(x - MARK_HALF_UM, y - MARK_HALF_UM, x + MARK_HALF_UM + 0.5, y + MARK_HALF_UM + 1.0))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    for name, (number, datatype) in SHOWN.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/{datatype}@{index + 1}"
        props.fill_color = COLOURS[name]
        props.frame_color = COLOURS[name]
        props.dither_pattern = 1
        view.insert_layer(view.end_layers(), props)
    props = lay.LayerPropertiesNode()
    props.source = f"{MARK_LAYER[0]}/{MARK_LAYER[1]}@{index + 1}"
    props.fill_color = 0xff2020
    props.frame_color = 0xff2020
    props.width = 2
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
    view.zoom_fit()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"eco_picture: {len(names)} cells marked in {args.out}")


if __name__ == "__main__":
    main()
