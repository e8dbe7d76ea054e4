# Placement picture of the block from its DEF, cells coloured by unit
# Usage: klayout -zz -r scripts/layout_picture.py -rd def=BLOCK.def -rd png=OUT.png
import glob
import os
import re
import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Cell sizes from the kit's LEF
sizes = {}
for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
    macro = None
    for line in open(path, errors="replace"):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# Units by instance name, in drawing order
units = [
    ("macro", None, 0x404040),
    ("descent", r"^u_descent\.", 0xd03030),
    ("dispatch", r"^u_dispatch\.", 0xe09020),
    ("csr", r"^u_csr\.", 0x8040c0),
    ("fill", r"^u_fill\.", 0x20a040),
    ("merge", r"^u_merge\.", 0x20a0a0),
    ("lane 0", r"^g_lane\[0\]\.", 0x3060e0),
    ("lane 1", r"^g_lane\[1\]\.", 0x5090f0),
    ("lane 2", r"^g_lane\[2\]\.", 0x2040a0),
    ("lane 3", r"^g_lane\[3\]\.", 0x80b0ff),
    ("other", r".", 0xc0c0c0),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rse")
layer_of = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(units)}
die_layer = layout.layer(100, 0)

text = open(globals()["def"]).read()
units_per_micron = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units_per_micron for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
top.shapes(die_layer).insert(db.DBox(*die))

components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components):
    name, master, x, y, orient = match.groups()
    if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = float(x) / units_per_micron, float(y) / units_per_micron
    name = name.replace("\\", "")
    if master.startswith("fakeram"):
        unit = "macro"
    else:
        unit = next(label for label, pattern, _ in units[1:] if re.search(pattern, name))
    top.shapes(layer_of[unit]).insert(db.DBox(x, y, x + width, y + height))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("rse").cell_index(), index)
for number, (name, _, colour) in enumerate(units):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
outline = lay.LayerPropertiesNode()
outline.source = f"100/0@{index + 1}"
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
view.max_hier()
view.zoom_fit()
view.save_image(globals()["png"], 2000, 560)
