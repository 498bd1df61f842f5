import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1], sys.argv[2]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
cells = os.path.join(kit, "sg13g2_stdcell", "lef")
srams = os.path.join(kit, "sg13g2_sram", "lef")

# Cells and macros are drawn by their outlines only, so the picture shows placement and density.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(cells, "sg13g2_tech.lef"), os.path.join(cells, "sg13g2_stdcell.lef")] + [
    os.path.join(srams, f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef") for size in ("256x64", "256x48", "256x16")
]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_pins = False
config.produce_obstructions = False
config.produce_routing = False
config.produce_special_routing = False
config.produce_labels = False
config.produce_lef_pins = False

layout = db.Layout()
layout.read(def_file, options)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, fill, frame in (("OUTLINE", 0x9ec5e8, 0x1f4e79), ("PLACEMENT_BLK", 0xf4cccc, 0xcc0000)):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name:
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype} #1..*" if name == "OUTLINE" else f"{info.layer}/{info.datatype}"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1200, 800)
