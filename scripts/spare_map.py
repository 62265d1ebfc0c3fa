#!/usr/bin/env python3
"""Draw a level's placement from its DEF with the spare cells, and any cells named by --mark, in colours of their own."""
import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", action="append", default=[], help="further LEF files with macro sizes")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--mark", action="append", default=[], help="name prefix of cells drawn in green")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += sorted(glob.glob(os.path.join(platform, "fakeregfile_*.lef"))) + args.lef

sizes = {}
for path in lef_files:
    master = None
    with open(path) as lef:
        for line in lef:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                master = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and master:
                sizes[master] = (float(found.group(1)), float(found.group(2)))

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("map")
outline = layout.layer(1, 0)
macros = layout.layer(2, 0)
cells = layout.layer(3, 0)
spares = layout.layer(4, 0)
marked = layout.layer(5, 0)
top.shapes(outline).insert(db.Box(die[0], die[1], die[2], die[3]))

flips = ("E", "W", "FE", "FW")
counts = {"cells": 0, "spares": 0, "macros": 0, "marked": 0}
for entry in components.split(";"):
    found = re.search(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
    if not found:
        continue
    name, master, x, y, orient = found.groups()
    if master not in sizes:
        sys.exit(f"spare_map: no size for {master}")
    width, height = (round(size * units) for size in sizes[master])
    if orient in flips:
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    if master in ("lsq_bank",) or master.startswith("fakeregfile"):
        top.shapes(macros).insert(box)
        counts["macros"] += 1
    elif re.match(r"spare_\d+_", name):
        # a spare is drawn larger than itself, so that a group reads at the picture's scale
        top.shapes(spares).insert(box.enlarged(units // 2, units // 2))
        counts["spares"] += 1
    elif name.replace("\\", "").startswith(tuple(args.mark)) and args.mark:
        top.shapes(marked).insert(box.enlarged(units // 2, units // 2))
        counts["marked"] += 1
    else:
        top.shapes(cells).insert(box)
        counts["cells"] += 1

view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("map").cell_index(), index)
for layer, fill, frame in ((outline, 0xffffff, 0x000000), (cells, 0xb0b0b0, 0xb0b0b0),
                           (macros, 0x4060c0, 0x203080), (spares, 0xe02020, 0xa00000),
                           (marked, 0x20a040, 0x107020)):
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source_cellview = index
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(args.png, args.width, height)
print(f"spare_map: {counts['cells']} cells, {counts['spares']} spare cells, {counts['marked']} marked cells, "
      f"{counts['macros']} macros in {args.png}")
