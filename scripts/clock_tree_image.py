import sys

import klayout.db as db
import klayout.lay as lay

dump_path, png_path = sys.argv[1], sys.argv[2]

# DUMP
die = None
macros = []
wires = {"local": [], "gate": [], "planned": []}

def box(values):
    if len(values) < 4:
        raise ValueError("short line")
    return [float(value) for value in values[:4]]

with open(dump_path) as dump:
    for number, line in enumerate(dump, 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "die":
                die = box(fields[1:])
            elif fields[0] == "macro":
                macros.append(box(fields[1:]))
            elif fields[0] == "wire":
                wires[fields[1]].append(box(fields[2:]))
            else:
                raise ValueError(fields[0])
        except (ValueError, KeyError):
            raise SystemExit(f"{dump_path}:{number}: cannot read {line.strip()!r}")
if die is None or not macros or not any(wires.values()):
    raise SystemExit(f"{dump_path}: needs the die, macros and clock connections")

# SHAPES
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")

def shapes(number):
    return top.shapes(layout.layer(number, 0))

shapes(1).insert(db.DBox(*die))
for corners in macros:
    shapes(2).insert(db.DBox(*corners))

# Local connections are drawn straight. The others run horizontally from the driver and then
# vertically, which follows the spines, feeds and ribs.
for number, name in ((10, "local"), (11, "gate"), (12, "planned")):
    for x0, y0, x1, y1 in wires[name]:
        if name == "local":
            shapes(number).insert(db.DEdge(x0, y0, x1, y1))
        else:
            shapes(number).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1)], 0))

half = 7.0
for x, y in {(x0, y0) for x0, y0, _, _ in wires["planned"]}:
    shapes(13).insert(db.DBox(x - half, y - half, x + half, y + half))

# PICTURE
# Layer order sets the stacking, so the planned tree is listed last to lie over the local trees.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = [
    (2, 0xd4d4d4, 0x909090, 0, 1),       # macros
    (1, 0x000000, 0x000000, 1, 2),       # die
    (10, 0xb8cce0, 0xb8cce0, 1, 1),      # local tree
    (11, 0x2e8b57, 0x2e8b57, 1, 2),      # clock gates
    (12, 0xd01010, 0xd01010, 1, 4),      # planned tree
    (13, 0x800000, 0x800000, 0, 1),      # planned cells
]
for number, fill, frame, dither, width in styles:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    props.width = width
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1600, 1070)
print(f"{png_path}: {len(wires['planned'])} planned, {len(wires['gate'])} gate and {len(wires['local'])} local connections")
