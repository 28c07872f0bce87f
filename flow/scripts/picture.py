"""Picture of a placed or routed design from its DEF: cells, macros, power
straps and pins, and with a third argument "routed" the signal wires."""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
routed = len(sys.argv) > 3 and sys.argv[3] == "routed"

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"], *os.environ["MACRO_LEFS"].split()]
config.read_lef_with_def = False
config.produce_routing = routed
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_labels = False
config.produce_lef_labels = False

view = lay.LayoutView()
view.load_layout(definition, options, "", True)
layout = view.cellview(0).layout()
top = layout.top_cell()

# Boxes of the placed cells and macros on layers of their own, from the
# DEF's components and the LEF sizes, since the reader leaves the kit's cells
# without geometry
sizes = {}
for path in config.lef_files:
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.M | re.S):
        sizes[name] = (float(width), float(height))
text = open(definition).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
cells = layout.layer(db.LayerInfo(1000, 0, "cells"))
macros = layout.layer(db.LayerInfo(1001, 0, "macros"))
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
for master, x, y, orient in re.findall(r"^\s*- \S+ (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
    if master not in sizes or "tapvpwrvgnd" in master:
        continue
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    x0, y0 = int(x) / units, int(y) / units
    target = macros if master.startswith("sky130_sram") else cells
    top.shapes(target).insert(db.DBox(x0, y0, x0 + width, y0 + height))
top.flatten(True)
view.max_hier()

# Layers shown, from the bottom: cells, macros, met5 power and pins
styles = [
    ("cells", 0x3060c0, 0x6090e0, 0),
    ("macros", 0x208020, 0xc0e0c0, 0),
    *([("met2", 0xe0a020, 0xe0a020, 0), ("met3", 0x20a0a0, 0x20a0a0, 0), ("met4", 0xa040c0, 0xa040c0, 0)] if routed else []),
    ("met5", 0xd04040, 0xd04040, 0),
    ("met2.PIN", 0x000000, 0x000000, 0),
    ("met3.PIN", 0x000000, 0x000000, 0),
]
view.clear_layers()
for info in layout.layer_infos():
    for name, frame, fill, pattern in styles:
        if info.name == name:
            properties = lay.LayerProperties()
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.frame_color = frame
            properties.fill_color = fill
            properties.dither_pattern = pattern
            properties.transparent = name != "macros"
            view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(picture, 1600, 1100)
