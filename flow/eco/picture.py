#!/usr/bin/env python3
# picture of an ECO'd level: every placed cell in grey, and the cells that the ECO added, from its
# list of changes or its spare list, in red

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--mark", type=float, default=0, help="least width in um of an added cell's box, to show it on a large die")
parser.add_argument("definition")
parser.add_argument("changes", help="the ECO's list of changes, or a spare list (.csv)")
parser.add_argument("output")
arguments = parser.parse_args()
text = open(arguments.definition).read()
design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
corners = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) )+);", text, re.M).group(1)
points = [db.Point(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", corners)]
if arguments.changes.endswith(".csv"):
    added = {line.split(",")[0] for line in open(arguments.changes) if line.startswith("spare_")}
else:
    added = {line.split()[1] for line in open(arguments.changes) if line.startswith("added ")}

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell(design)
outline = layout.layer(1, 0)
kept = layout.layer(2, 0)
new = layout.layer(3, 0)
if len(points) == 2:
    top.shapes(outline).insert(db.Box(points[0], points[1]).enlarged(-1, -1))
else:
    top.shapes(outline).insert(db.Polygon(points))
mark = int(arguments.mark * units / 2)

# a cell is drawn as a box of one row's height from its origin, half a row wide
row = 270
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    box = db.Box(int(x), int(y), int(x) + row // 2, int(y) + row)
    if name in added:
        top.shapes(new).insert(box.enlarged(max(0, mark - row // 4), max(0, mark - row // 2)))
    else:
        top.shapes(kept).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for layer, color, fill in ((outline, 0x000000, False), (kept, 0xb0b0b0, True), (new, 0xd01010, True)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(arguments.output, 800, 900)
