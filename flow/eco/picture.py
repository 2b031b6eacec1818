#!/usr/bin/env python3
# picture of the ECO'd partition: every placed cell in grey, and the cells that the ECO added, from its
# list of changes, in red

import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, changes, output = sys.argv[1:4]
text = open(definition).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
added = {line.split()[1] for line in open(changes) if line.startswith("added ")}

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("ofa_port")
outline = layout.layer(1, 0)
kept = layout.layer(2, 0)
new = layout.layer(3, 0)
top.shapes(outline).insert(db.Box(die[0], die[1], die[2], die[3]).enlarged(-1, -1))

# a cell is drawn as a box of one row's height from its origin, half a row wide
row = 270
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    box = db.Box(int(x), int(y), int(x) + row // 2, int(y) + row)
    top.shapes(new if name in added else kept).insert(box)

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
view.save_image(output, 800, 900)
