# Picture of a routed GDS for the README (make routed-image): the signal layers Metal2 to Metal5
# and the supply layers TopMetal1 and TopMetal2. The macros show by their Metal4 pins and straps.
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, image_file = sys.argv[1], sys.argv[2]
image_size = (int(sys.argv[3]), int(sys.argv[4])) if len(sys.argv) > 4 else (1200, 800)

# IHP SG13G2 layer numbers (datatype 0, drawing) and their colours, bottom first.
LAYERS = [
    ("Metal2", 10, 0xd9a400),
    ("Metal3", 30, 0x2e8b57),
    ("Metal4", 50, 0x1f5fbf),
    ("Metal5", 67, 0xb03060),
    ("TopMetal1", 126, 0x7f7f7f),
    ("TopMetal2", 134, 0x404040),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, False)
view.clear_layers()
for name, number, colour in LAYERS:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, *image_size)
