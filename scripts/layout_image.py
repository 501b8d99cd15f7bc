import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
lefs = os.environ["IMAGE_LEFS"].split()

# LAYOUT
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.produce_regions = False
config.macro_resolution_mode = 1

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
view.max_hier()
colours = {"OUTLINE": 0x4060a0, "met4": 0xc08020, "met5": 0xa03040}
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    name = props.source_name if hasattr(props, "source_name") else ""
    props.dither_pattern = 1
    props.visible = True
    for key, colour in colours.items():
        if props.source.startswith(key):
            props.fill_color = colour
            props.frame_color = colour
    view.set_layer_properties(node, props)
    node.next()
view.zoom_fit()
view.save_image(png_path, 1560, 1040)
