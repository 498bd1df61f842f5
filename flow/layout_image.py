import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1], sys.argv[2]
image_size = (int(sys.argv[3]), int(sys.argv[4])) if len(sys.argv) > 4 else (1200, 800)
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
cells = os.path.join(kit, "sg13g2_stdcell", "lef")
srams = os.path.join(kit, "sg13g2_sram", "lef")

# READ
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(cells, "sg13g2_tech.lef"), os.path.join(cells, "sg13g2_stdcell.lef")] + [
    os.path.join(srams, f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef") for size in ("256x64", "256x48", "256x16")
]
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE"
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The abstract cells come without geometry, so their outlines are taken from the LEF sizes.
sizes = {}
for lef in config.lef_files:
    with open(lef) as handle:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.S):
            sizes[name] = db.Box(0, 0, round(float(width) / layout.dbu), round(float(height) / layout.dbu))

# FLAT PICTURE
# Every instance becomes a plain box on a layer of its kind, so the picture shows the macros,
# the placed cells and the placement blockages without any hierarchy.
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("dcu")
layers = {name: picture.layer(number, 0) for number, name in enumerate(("die", "cells", "flops", "macros", "blockages"))}
canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    if name.startswith("RM_IHPSG13"):
        kind = "macros"
    elif "sdfrbp" in name:
        kind = "flops"
    else:
        kind = "cells"
    canvas.shapes(layers[kind]).insert(sizes[name].transformed(instance.trans))
for index in layout.layer_indexes():
    if layout.get_info(index).name == "BLOCKAGE":
        canvas.shapes(layers["blockages"]).insert(top.shapes(index))

# DRAW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
colors = {
    "die": (0xffffff, 0x000000),
    "blockages": (0xf4cccc, 0xcc0000),
    "cells": (0x9fc5e8, 0x9fc5e8),
    "flops": (0x1f4e79, 0x1f4e79),
    "macros": (0xb7b7b7, 0x434343),
}
for name, (fill, frame) in colors.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{picture.get_info(layers[name]).layer}/0"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, *image_size)
