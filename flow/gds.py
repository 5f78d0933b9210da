# GDS merge of trq_chip

import os
import sys

import pya


def stop(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
layer_map = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
lef_files = [
    os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "libs.ref", "sg13g2_io", "lef", "sg13g2_io.lef"),
    os.path.join(kit, "libs.ref", "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x16_c2_bm_bist.lef"),
    os.path.join(kit, "libs.ref", "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
]
gds_files = [
    os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "libs.ref", "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(kit, "libs.ref", "sg13g2_sram", "gds", "RM_IHPSG13_1P_512x16_c2_bm_bist.gds"),
    os.path.join(kit, "libs.ref", "sg13g2_sram", "gds", "RM_IHPSG13_2P_512x32_c2_bm_bist.gds"),
    os.path.join(platform, "gds", "bondpad_70x70.gds"),
]

# Read the routed layout with the kit's layer map, which puts pins on datatype 2 and their names on 25
print(f"gds: reading {def_file}")
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_files
config.read_lef_with_def = False
config.dbu = 0.001
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: top cell {top.name}, {len(list(top.each_inst()))} instances")

# Find the cells that the kit's GDS files draw
drawn = {}
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        drawn.setdefault(cell.name, path)

# Empty the abstracts of those cells, then take their drawings from the GDS files
used = {layout.cell(index).name for index in top.called_cells()}
abstracts = [name for name in used if name in drawn]
via_cells = [name for name in used if name not in drawn]
for name in abstracts:
    layout.cell(name).clear()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
for path in sorted(set(drawn[name] for name in abstracts)):
    clashes = [name for name in via_cells if drawn.get(name) == path]
    if clashes:
        stop(f"{path} also draws cells of the routing: {clashes[:5]}")
    layout.read(path, merge)
print(f"gds: {len(abstracts)} cells from the kit's GDS, {len(via_cells)} via cells from the routing")

# Check that every cell that the top places has a drawing
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    stop(f"cells without a drawing: {sorted(empty)[:10]}")

# Write the top cell and the cells below it
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
save.write_context_info = False
layout.write(output, save)
print(f"gds: wrote {output}")
