# Floorplan picture of one revision's routed GDS
#   klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd png=PNG
import os
import sys
import xml.etree.ElementTree as ElementTree

import pya

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(root, "flow"))
from floorplan import KEEPOUT


# klayout ends with status 0 on sys.exit("text"), so the message and the status go separately.
def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


if not os.path.isfile(gds):
    fail(f"no GDS at {gds}")

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# die from the kit's PR boundary layer
lyp = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
sources = {node.findtext("name"): node.findtext("source") for node in ElementTree.parse(lyp).iter("properties")}
boundary = pya.LayerInfo.from_string(sources["prBoundary.boundary"])
die = pya.Region(top.shapes(layout.layer(boundary))).bbox()
if die.empty():
    fail(f"{gds} has no PR boundary on {boundary}")

# macros, cell rows and placed cells by master name
macros = pya.Region()
rows = pya.Region()
cells = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13_"):
        macros.insert(instance.bbox())
    elif name.startswith("sg13g2_fill_"):
        rows.insert(instance.bbox())
    elif name.startswith("sg13g2_"):
        rows.insert(instance.bbox())
        cells.insert(instance.bbox())
if macros.is_empty() or cells.is_empty():
    fail(f"{gds} has no macros or no standard cells")

side = round(KEEPOUT / layout.dbu)
keepout = pya.Box(die.left, die.bottom, die.left + side, die.bottom + side)

# picture layout, one layer per group, each drawn over the ones before it
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
styles = [
    (rows.merged(), "#e4e4e4", "#e4e4e4", 0),
    (pya.Region(keepout), "#c62828", "#c62828", 5),
    (cells.merged(), "#3a78b5", "#3a78b5", 0),
    (macros, "#f2b36b", "#8a5518", 0),
    (pya.Region(die), "#404040", "#404040", 1),
]

view = pya.LayoutView()
view.show_layout(picture, False)
for number, (region, fill, frame, dither) in enumerate(styles, 1):
    canvas.shapes(picture.layer(number, 0)).insert(region)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
margin = die.width() // 80
view.zoom_box(pya.DBox(die.enlarged(margin, margin)) * layout.dbu)
width = 800
view.save_image(png, width, round(width * die.height() / die.width()))
