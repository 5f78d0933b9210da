# Active and poly fill of trq_chip

import json
import os
import sys

import pya

EDGE_SEAL = (39, 0)
EDGE_SEAL_BOUNDARY = (39, 4)
PR_BOUNDARY = (189, 0)
ACTIV = (1, 0)
ACTIV_MASK = (1, 20)
GATPOLY = (5, 0)
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
ACTIV_NOFILL = (1, 23)
GATPOLY_NOFILL = (5, 23)
KEEP_OUT = 1.1
POLY_PIECE = 4.5


def stop(message):
    print(f"fill: {message}", file=sys.stderr)
    sys.exit(1)


def region(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return pya.Region()
    return pya.Region(cell.begin_shapes_rec(index))


def kit_rules():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "python",
                        "sg13g2_pycell_lib", "sg13g2_tech_mod.json")
    with open(path) as rules_file:
        return json.load(rules_file)["drc_rules"]


# Cut the room into pieces no wider than size, then drop slivers under width and pieces closer than space
def pieces(room, width, space, size):
    half_width = int(width / 2 / dbu) + 1
    room = room.sized(-half_width).sized(half_width)
    box = room.bbox()
    pitch = int((size + space) / dbu)
    grid = pya.Region()
    for x in range(box.left, box.right, pitch):
        for y in range(box.bottom, box.top, pitch):
            grid.insert(pya.Box(x, y, x + int(size / dbu), y + int(size / dbu)))
    cut = (room & grid).sized(-half_width).sized(half_width).merged()
    crowded = cut.space_check(int(space / dbu)).polygons()
    return cut - cut.interacting(crowded)


# Measure a layer as the kit's density deck does: over the whole chip and in its windows
def density(name, material, low, high, window_low=None, window_high=None):
    material = material.merged()
    ratio = material.area() / chip_area
    verdict = "ok" if low <= ratio <= high else "FAIL"
    text = f"fill: {name} {100.0 * ratio:.2f}% (kit {100.0 * low:.0f} to {100.0 * high:.0f}%)"
    if window_low is not None:
        ratios = [material.area(window) / (chip & pya.Region(window)).area() for window in windows]
        if not (window_low <= min(ratios) and max(ratios) <= window_high):
            verdict = "FAIL"
        text += (f", windows {100.0 * min(ratios):.2f} to {100.0 * max(ratios):.2f}%"
                 f" (kit {100.0 * window_low:.0f} to {100.0 * window_high:.0f}%)")
    print(f"{text} {verdict}")
    return [] if verdict == "ok" else [name]


def density_windows(size, step):
    box = chip.bbox()
    corners = []
    for start, length in ((box.left, box.width()), (box.bottom, box.height())):
        count = max(1 + (length - size) // step, 1)
        axis = [start + index * step for index in range(count)]
        if length > size + (count - 1) * step:
            axis.append(start + max(length - size, 0))
        corners.append(axis)
    return [pya.Box(x, y, x + size, y + size) for x in corners[0] for y in corners[1]]


def write(layout):
    save = pya.SaveLayoutOptions()
    save.write_context_info = False
    layout.write(output_file, save)


print(f"fill: reading {input_file}")
layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu
seal = region(layout, top, EDGE_SEAL)
if seal.is_empty():
    stop("the layout has no seal ring")
inside = seal.holes().merged()

# Take the chip area that the kit's density deck divides by
# The deck takes the prBoundary, else the seal ring's boundary, else the extent. All of them hold the seal
# ring and the bond pads, so a density over the area inside the seal ring reads about 6% high.
chip = region(layout, top, PR_BOUNDARY)
if chip.is_empty():
    chip = region(layout, top, EDGE_SEAL_BOUNDARY)
if chip.is_empty():
    chip = pya.Region(top.bbox())
chip_area = chip.area()

# Write the seal ring and a no-fill cover over every cell, macro and pad, for the kit's fill to work on
# The kit's fill took over 9 minutes and 16 GB on the whole layout; on the outlines alone it takes seconds.
# The cells and the seal ring hold every front-end shape, so their outlines, grown by the largest of the
# fill's spacings, stand in for all of them. The routing's vias hold none.
if step == "cover":
    outlines = seal.dup()
    for instance in top.each_inst():
        box = instance.bbox()
        if box.area() < 0.5 * inside.area() and box.width() * dbu > 0.5 and box.height() * dbu > 0.5:
            outlines.insert(box)
    cover = outlines.merged().sized(int(KEEP_OUT / dbu))
    print(f"fill: {(inside - cover).area() * dbu * dbu / 1e6:.3f} mm2 free of cells, "
          f"of {inside.area() * dbu * dbu / 1e6:.3f} mm2 inside the seal ring")
    plan = pya.Layout()
    plan.dbu = dbu
    plan_top = plan.create_cell(top.name)
    plan_top.shapes(plan.layer(*EDGE_SEAL)).insert(seal)
    plan_top.shapes(plan.layer(*ACTIV_NOFILL)).insert(cover)
    plan_top.shapes(plan.layer(*GATPOLY_NOFILL)).insert(cover)
    plan.write(output_file)

# Copy the active and poly fill that the kit's fill drew on the cover into the layout
elif step == "merge":
    rules = kit_rules()
    filled = pya.Layout()
    filled.read(fill_file)
    cover = region(filled, filled.top_cell(), GATPOLY_NOFILL)
    if cover.is_empty():
        stop(f"{fill_file} has no no-fill cover on {GATPOLY_NOFILL[0]}/{GATPOLY_NOFILL[1]}")
    activ_fill = region(filled, filled.top_cell(), ACTIV_FILL)
    poly_fill = region(filled, filled.top_cell(), GATPOLY_FILL)
    print(f"fill: {activ_fill.count()} active and {poly_fill.count()} poly shapes from the kit's fill")

    # Add poly pieces where the kit's pattern left room
    # The kit's pattern puts one poly bar on each active tile, which leaves the chip just under the
    # minimum poly density. The pieces keep the poly fill's spacing from every active shape, fill included.
    clearance = int(rules["GFil_d"] / dbu)
    space = int(rules["GFil_c"] / dbu)
    room = inside - cover - activ_fill.sized(clearance) - poly_fill.sized(space)
    extra = pieces(room, rules["GFil_b"], rules["GFil_c"], POLY_PIECE)
    poly_fill += extra
    print(f"fill: {extra.count()} poly pieces added, {extra.area() * dbu * dbu / 1e6:.3f} mm2")
    top.shapes(layout.layer(*ACTIV_FILL)).insert(activ_fill)
    top.shapes(layout.layer(*GATPOLY_FILL)).insert(poly_fill)

    # Check the front-end densities
    windows = density_windows(int(rules["AFil_g_w"] / dbu), int(rules["AFil_g_w"] / 2 / dbu))
    activ = region(layout, top, ACTIV) + region(layout, top, ACTIV_MASK) + region(layout, top, ACTIV_FILL)
    failed = density("Activ", activ, rules["AFil_g"], rules["AFil_g1"], rules["AFil_g2"], rules["AFil_g3"])
    poly = region(layout, top, GATPOLY) + region(layout, top, GATPOLY_FILL)
    failed += density("GatPoly", poly, rules["GFil_g"], 1.0)
    if failed:
        stop(f"density outside the kit's limits on {', '.join(failed)}")
    write(layout)

else:
    stop(f"unknown step {step}")
print(f"fill: wrote {output_file}")
