# Routed layout picture: signal metal from the GDS, macros from the DEF
# Usage: klayout -zz -r scripts/routed_picture.py -rd gds=BLOCK.gds -rd def=BLOCK.def -rd png=OUT.png
import os
import re
import klayout.db as db
import klayout.lay as lay

gds = globals()["gds"]
def_path = globals()["def"]
png = globals()["png"]

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()

# Macro outlines, which the GDS leaves empty
units = 1000.0
macros = []
with open(def_path) as text:
    for line in text:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = float(found.group(1))
        found = re.match(r"\s*-\s+(\S+)\s+(fakeram_\S+)\s+\+\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        if found:
            macros.append((float(found.group(3)) / units, float(found.group(4)) / units, found.group(5)))
lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", "fakeram_256x128.lef")
for line in open(lef):
    words = line.split()
    if words[:1] == ["SIZE"]:
        width, height = float(words[1]), float(words[3])
if not macros:
    raise SystemExit("no macros found in %s" % def_path)
outline = layout.layer(235, 0)
for x, y, orient in macros:
    w, h = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
    top.shapes(outline).insert(db.DBox(x, y, x + w, y + h))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)

# Signal layers, lowest first
metals = [(20, "M2", 0x4060ff), (30, "M3", 0x30b030), (40, "M4", 0xe03030),
          (50, "M5", 0xe0a000), (60, "M6", 0x9040d0), (70, "M7", 0x00a0a0)]
for number, name, colour in metals:
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (number, index + 1)
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
boxes = lay.LayerPropertiesNode()
boxes.source = "235/0@%d" % (index + 1)
boxes.fill_color = 0x404040
boxes.frame_color = 0x000000
boxes.dither_pattern = 1
view.insert_layer(view.end_layers(), boxes)
view.max_hier()
view.zoom_fit()
view.save_image(png, 2000, 560)
print("picture %s: %d macros" % (png, len(macros)))
