# ------------------------------------------------------------------
# routed_picture.py   Picture of the routed GDS, M2 to M7
# ------------------------------------------------------------------

import os

import klayout.db as db
import klayout.lay as lay

gds_path = os.environ["PICTURE_GDS"]
png_path = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1600"))

if not os.path.isfile(gds_path):
    raise SystemExit("routed_picture: no GDS at %s" % gds_path)

# ASAP7 stream numbers of M2 to M7 and a colour for each
METALS = [
    (20, "M2", 0x1f77b4),
    (30, "M3", 0x2ca02c),
    (40, "M4", 0xd62728),
    (50, "M5", 0x9467bd),
    (60, "M6", 0xff7f0e),
    (70, "M7", 0x17becf),
]
BOUNDARY = (100, 0)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds_path, True)
layout = view.cellview(index).layout()
top = layout.top_cell()
if top is None:
    raise SystemExit("routed_picture: %s has no top cell" % gds_path)
view.clear_layers()

drawn = 0
for number, name, colour in METALS:
    layer = layout.find_layer(number, 0)
    if layer is None:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (number, index + 1)
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = False
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
    drawn += 1
if drawn == 0:
    raise SystemExit("routed_picture: %s holds no metal layer" % gds_path)

view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_path, width, height)
print("routed picture: %s, %d x %d pixels, %d metal layers" % (png_path, width, height, drawn))
