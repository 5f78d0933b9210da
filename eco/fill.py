# Fill of the ECO: the frozen layout's fill, drawn again only where the ECO touched

import re
import sys

import pya

FILL_DATATYPE = 22
TILE = 50.0
WIRE_HALF_WIDTH = 1.0
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}


def stop(message):
    print(f"eco fill: {message}", file=sys.stderr)
    sys.exit(1)


# Components and the routing text of each net, from a DEF
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        stop(f"{path} has no COMPONENTS")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    nets = {}
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if section is None:
        stop(f"{path} has no NETS")
    for block in re.split(r"\n(?=\s*- )", section.group(1)):
        block = block.strip()
        if block.startswith("- "):
            nets[block.split()[1]] = block
    return units, components, nets


# Boxes round every wire and via of a net's routing, each as wide as the widest wire, since the DEF gives
# a wire by its centre line
def wire_boxes(block, scale, half_width):
    boxes = []
    for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", block)[1:]:
        points = []
        last = None
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
            last = (x, y)
        for index, (x, y) in enumerate(points):
            other = points[index + 1] if index + 1 < len(points) else (x, y)
            box = pya.Box(min(x, other[0]) * scale, min(y, other[1]) * scale,
                          max(x, other[0]) * scale, max(y, other[1]) * scale)
            boxes.append(box.enlarged(half_width, half_width))
    return boxes


print(f"eco fill: reading {frozen_def} and {eco_def}")
frozen_units, frozen_components, frozen_nets = read_def(frozen_def)
eco_units, eco_components, eco_nets = read_def(eco_def)
if frozen_units != eco_units:
    stop("the two DEFs have different units")

print(f"eco fill: reading {refilled_gds}")
layout = pya.Layout()
layout.read(refilled_gds)
top = layout.top_cell()
dbu = layout.dbu
scale = 1.0 / (dbu * frozen_units)
if abs(scale - round(scale)) > 1e-9:
    stop("the DEF's units are no whole multiple of the GDS's")
scale = int(round(scale))

# Windows round every cell that came, went or moved, and every wire of a net whose routing changed
margin = int(round(float(window_margin) / dbu))
windows = pya.Region()
cells = 0
for name in set(frozen_components) | set(eco_components):
    before = frozen_components.get(name)
    after = eco_components.get(name)
    if before == after:
        continue
    cells += 1
    for entry in (before, after):
        if entry is None:
            continue
        master, x, y, orient = entry
        index = layout.cell_by_name(master)
        if index is None:
            stop(f"no drawing of {master} in {refilled_gds}")
        box = layout.cell(index).bbox()
        width, height = (box.height(), box.width()) if orient in ("E", "W", "FE", "FW") else (box.width(), box.height())
        windows.insert(pya.Box(x * scale, y * scale, x * scale + width, y * scale + height))
nets = 0
for name in set(frozen_nets) | set(eco_nets):
    before = frozen_nets.get(name)
    after = eco_nets.get(name)
    if before == after:
        continue
    nets += 1
    for block in (before, after):
        if block is not None:
            for box in wire_boxes(block, scale, int(round(WIRE_HALF_WIDTH / dbu))):
                windows.insert(box)
windows = windows.sized(margin).merged()
inner = windows.sized(-int(round(float(window_inset) / dbu)))
print(f"eco fill: {cells} cells and {nets} nets changed, windows of {windows.area() * dbu * dbu:.0f} um2 in {windows.count()} pieces")


# Tiles of the die, each with the windows that reach into it, for quick tests of each fill shape
tile = int(round(TILE / dbu))


def tiles_of(box):
    for column in range(box.left // tile, box.right // tile + 1):
        for row in range(box.bottom // tile, box.top // tile + 1):
            yield column, row


def index_region(region):
    table = {}
    for polygon in region.each():
        box = polygon.bbox()
        for key in tiles_of(box):
            table.setdefault(key, []).append(polygon)
    return table


window_table = index_region(windows)
inner_table = index_region(inner)


def touches(box, table):
    probe = pya.Region(box)
    for key in tiles_of(box):
        for polygon in table.get(key, []):
            if polygon.bbox().overlaps(box) and not (pya.Region(polygon) & probe).is_empty():
                return True
            if polygon.bbox().touches(box) and not pya.Region(polygon).interacting(probe).is_empty():
                return True
    return False


def inside(box, table):
    probe = pya.Region(box)
    for key in tiles_of(box):
        for polygon in table.get(key, []):
            if polygon.bbox().contains(box.p1) or polygon.bbox().overlaps(box):
                if (probe - pya.Region(polygon)).is_empty():
                    return True
    return False


fill_layers = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == FILL_DATATYPE]


def is_fill_cell(cell):
    return cell.name.endswith("_FILL_CELL")


# Instances of the top cell, split into the kit's fill cells, element by element, and the rest
def split_instances(cell):
    fill = []
    other = []
    for instance in cell.each_inst():
        if is_fill_cell(instance.cell):
            for trans in instance.cell_inst.each_cplx_trans():
                fill.append((instance.cell, trans))
        else:
            other.append(instance.cell_inst)
    return fill, other


# Keep the new fill only inside the windows, away from their edges by the inset
kept = 0
dropped = 0
for index in fill_layers:
    shapes = pya.Region(top.shapes(index))
    shapes.merged_semantics = False
    inside_windows = shapes.inside(inner)
    kept += inside_windows.count()
    dropped += shapes.count() - inside_windows.count()
    top.shapes(index).clear()
    top.shapes(index).insert(inside_windows)
fill, other = split_instances(top)
keep = [(cell.cell_index(), trans) for cell, trans in fill if inside(cell.bbox().transformed(trans), inner_table)]
kept += len(keep)
dropped += len(fill) - len(keep)
print(f"eco fill: kept {kept} new fill shapes and cells inside the windows, dropped {dropped} outside")

# Bring back the frozen layout's fill outside the windows
print(f"eco fill: reading {frozen_gds}")
frozen = pya.Layout()
frozen.read(frozen_gds)
frozen_top = frozen.top_cell()
if frozen_top.name != top.name:
    stop(f"top cells differ: {frozen_top.name} and {top.name}")
restored = 0
left = 0
for index in frozen.layer_indexes():
    info = frozen.get_info(index)
    if info.datatype != FILL_DATATYPE:
        continue
    shapes = pya.Region(frozen_top.shapes(index))
    shapes.merged_semantics = False
    outside = shapes.not_interacting(windows)
    restored += outside.count()
    left += shapes.count() - outside.count()
    top.shapes(layout.layer(info)).insert(outside)
frozen_fill, frozen_other = split_instances(frozen_top)
for cell, trans in frozen_fill:
    if touches(cell.bbox().transformed(trans), window_table):
        left += 1
        continue
    index = layout.cell_by_name(cell.name)
    if index is None:
        copy = layout.create_cell(cell.name)
        copy.copy_tree(cell)
        index = copy.cell_index()
    keep.append((index, trans))
    restored += 1
print(f"eco fill: restored {restored} frozen fill shapes and cells outside the windows, left out {left}")

# Place the top cell's instances again: the layout's own, then the fill cells kept
top.clear_insts()
for array in other:
    top.insert(array)
for index, trans in keep:
    top.insert(pya.CellInstArray(index, trans))

# Check that no fill touches a drawn shape on its metal, since that would join a net to the fill or two nets
touching = 0
for name, number in METALS.items():
    drawn_index = layout.find_layer(number, 0)
    fill_index = layout.find_layer(number, FILL_DATATYPE)
    if drawn_index is None or fill_index is None:
        continue
    drawn = pya.Region(top.begin_shapes_rec(drawn_index))
    fill = pya.Region(top.begin_shapes_rec(fill_index))
    fill.merged_semantics = False
    hits = fill.interacting(drawn)
    if not hits.is_empty():
        box = hits.bbox()
        print(f"eco fill: FAIL {hits.count()} {name} fill shapes touch drawn {name}, within ({box.left * dbu:.2f}, "
              f"{box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f}) um")
        touching += hits.count()
    else:
        print(f"eco fill: ok   no {name} fill shape touches drawn {name}")
if touching:
    stop(f"{touching} fill shapes touch the layout's metal")

# Write the windows for the run record and the layout, then the layout
with open(windows_file, "w") as out:
    out.write("x_min_um\ty_min_um\tx_max_um\ty_max_um\n")
    for polygon in windows.each():
        box = polygon.bbox()
        out.write(f"{box.left * dbu:.3f}\t{box.bottom * dbu:.3f}\t{box.right * dbu:.3f}\t{box.top * dbu:.3f}\n")
save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output_file, save)
print(f"eco fill: wrote {output_file}")
