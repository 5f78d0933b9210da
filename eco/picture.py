# Pictures of the ECO: the whole chip with the ECO's region marked, and the region with the new cells

import os
import re
import sys

import pya

MARK = (1000, 0)
REGION_MARGIN = 30.0


def stop(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


# Read the layout from the GDS, and the new cells' places from the DEF
print(f"picture: reading {gds_file}")
view = pya.LayoutView()
index = view.load_layout(gds_file, True)
layout = view.cellview(index).layout()
top = layout.top_cell()
dbu = layout.dbu
text = open(def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
scale = 1.0 / (dbu * units)
boxes = []
for name, master, x, y in re.findall(r"^\s*- (eco_\d+) (\S+) .*?\( (-?\d+) (-?\d+) \)", text, re.M):
    index = layout.cell_by_name(master)
    if index is None:
        stop(f"no drawing of {master}")
    cell_box = layout.cell(index).bbox()
    left = int(int(x) * scale)
    bottom = int(int(y) * scale)
    boxes.append(pya.Box(left, bottom, left + cell_box.width(), bottom + cell_box.height()))
if not boxes:
    stop(f"no ECO cell in {def_file}")

# Mark the new cells on a layer of their own, and take the box round them
mark = layout.layer(*MARK)
region = pya.Box()
for box in boxes:
    top.shapes(mark).insert(box)
    region += box
margin = int(REGION_MARGIN / dbu)
region = region.enlarged(margin, margin)
print(f"picture: {len(boxes)} new cells in {region.width() * dbu:.0f} x {region.height() * dbu:.0f} um "
      f"at ({region.left * dbu:.0f}, {region.bottom * dbu:.0f}) um")

# Draw the metals faintly and the new cells solid
colours = {(8, 0): 0x4060a0, (10, 0): 0x8040a0, (30, 0): 0x40a040, (50, 0): 0xa0a040, (67, 0): 0x40a0a0,
           (126, 0): 0x606060, (134, 0): 0x808080}
for (number, datatype), colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 5
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = f"{MARK[0]}/{MARK[1]}@1"
properties.fill_color = 0xff2020
properties.frame_color = 0xffffff
properties.dither_pattern = 0
properties.width = 2
view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.max_hier()

# The whole chip with the region framed, then the region
outline = layout.layer(1001, 0)
top.shapes(outline).insert(region)
properties = pya.LayerPropertiesNode()
properties.source = "1001/0@1"
properties.fill_color = 0xffffff
properties.frame_color = 0xffffff
properties.dither_pattern = 1
properties.width = 3
view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(whole_png, 900, 900)
print(f"picture: wrote {whole_png}")
view.zoom_box(pya.DBox(region.left * dbu, region.bottom * dbu, region.right * dbu, region.top * dbu))
view.save_image(region_png, 600, int(600 * region.height() / max(region.width(), 1)))
print(f"picture: wrote {region_png}")
