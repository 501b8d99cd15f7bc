import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
marker_paths = sys.argv[3:]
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

# MARKERS
# Router or congestion reports: every "bbox = (x0, y0) - (x1, y1)" is drawn as a red box, widened
# to 10 um so that a single marker shows at the picture's scale.
def marker_boxes(path):
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    boxes = []
    with open(path) as report:
        for line in report:
            found = pattern.search(line)
            if found:
                x0, y0, x1, y1 = (float(value) for value in found.groups())
                boxes.append((x0, y0, x1, y1))
    if not boxes and os.path.getsize(path) > 0:
        raise SystemExit(f"{path}: no marker boxes read")
    return boxes

markers = [box for path in marker_paths for box in marker_boxes(path)]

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
    # Over a marker map only the cell and macro outlines are drawn.
    props.visible = not markers or props.source.startswith("OUTLINE")
    for key, colour in colours.items():
        if props.source.startswith(key):
            props.fill_color = colour
            props.frame_color = colour
    view.set_layer_properties(node, props)
    node.next()
if markers:
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    marker_layer = layout.layer(db.LayerInfo(10000, 0, "MARKERS"))
    for x0, y0, x1, y1 in markers:
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        half_x, half_y = max(5.0, (x1 - x0) / 2), max(5.0, (y1 - y0) / 2)
        top.shapes(marker_layer).insert(db.DBox(cx - half_x, cy - half_y, cx + half_x, cy + half_y))
    props = lay.LayerPropertiesNode()
    props.source = "MARKERS 10000/0@1"
    props.fill_color = 0xff0000
    props.frame_color = 0xff0000
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
    print(f"markers drawn: {len(markers)}")
view.zoom_fit()
view.save_image(png_path, 1560, 1040)
