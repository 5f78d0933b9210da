# Active, poly and metal fill of trq_chip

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
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
FILLED_METALS = ("Metal2", "Metal3", "Metal4", "Metal5")
TOP_METALS = {"TopMetal1": 126, "TopMetal2": 134}
KEEP_OUT = 1.1
POLY_PIECE = 4.5
METAL_PIECE = 4.5
METAL_WIDTH = 1.0
METAL_SPACE = 0.42
KIT_SQUARE_SPACE = 1.0
DENSITY_TILE = 100.0
METAL_TARGET = 0.4
TRANS_SPACE = 1.0
BLOCK_AREA = 1000.0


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


# Find the largest rectangle on the kit's grid inside the region, with no side shorter than shortest
def largest_rectangle(region, shortest, grid):
    best = None
    for mode in (pya.Polygon.TD_htrapezoids, pya.Polygon.TD_vtrapezoids):
        for part in region.decompose_trapezoids_to_region(mode).each():
            if not part.is_box():
                continue
            outline = part.bbox()
            piece = pya.Box(-(-outline.left // grid) * grid, -(-outline.bottom // grid) * grid,
                            outline.right // grid * grid, outline.top // grid * grid)
            if piece.width() >= shortest and piece.height() >= shortest and (best is None or piece.area() > best.area()):
                best = piece
    return best


# Cut the room into rectangles no larger than size, at least width across and space apart
# Pieces are kept to rectangles because a stepped piece can be narrower across its corner than the kit's
# deck allows.
def pieces(room, width, space, size, grid):
    half_width = round(width / 2 / dbu) + 1
    room = room.sized(-half_width).sized(half_width)
    box = room.bbox()
    pitch = round((size + space) / dbu)
    cells = pya.Region()
    for x in range(box.left - box.left % grid, box.right, pitch):
        for y in range(box.bottom - box.bottom % grid, box.top, pitch):
            cells.insert(pya.Box(x, y, x + round(size / dbu), y + round(size / dbu)))
    shortest = round(width / dbu)
    gap = round(space / dbu)
    rectangles = pya.Region()
    rectangles.merged_semantics = False
    for polygon in (room & cells).merged().each():
        left = pya.Region(polygon)
        best = largest_rectangle(left, shortest, grid)
        while best is not None:
            rectangles.insert(best)
            left -= pya.Region(best).sized(gap)
            best = largest_rectangle(left, shortest, grid)

    # Drop every rectangle that another comes nearer than space to, corners touching included
    reach = rectangles.sized(gap - 1)
    reach.merged_semantics = False
    return rectangles.not_interacting(reach.interacting(rectangles, 2))


# Sum the material of each tile of the die, by the tile that holds each polygon's centre
def tile_of(polygon, box, tile):
    center = polygon.bbox().center()
    return ((center.x - box.left) // tile, (center.y - box.bottom) // tile)


def tile_cover(material, tile):
    box = chip.bbox()
    covered = {}
    for polygon in material.each():
        key = tile_of(polygon, box, tile)
        covered[key] = covered.get(key, 0) + polygon.area()
    return covered


def sparse_tiles(covered, share, tile):
    box = chip.bbox()
    tiles = pya.Region()
    for column in range((box.width() + tile - 1) // tile):
        for row in range((box.height() + tile - 1) // tile):
            if covered.get((column, row), 0) < share * tile * tile:
                left = box.left + column * tile
                bottom = box.bottom + row * tile
                tiles.insert(pya.Box(left, bottom, left + tile, bottom + tile))
    return tiles.merged()


# Keep an even share of each tile's pieces, enough to bring the tile up to the target
def top_up(extra, covered, share, tile):
    box = chip.bbox()
    candidates = {}
    for polygon in extra.each():
        candidates.setdefault(tile_of(polygon, box, tile), []).append(polygon)
    kept = pya.Region()
    for key, polygons in candidates.items():
        need = share * tile * tile - covered.get(key, 0)
        ratio = min(need / sum(polygon.area() for polygon in polygons), 1.0)
        for index, polygon in enumerate(polygons):
            if int((index + 1) * ratio) > int(index * ratio):
                kept.insert(polygon)
    return kept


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
    grid = int(round(rules["grid"] / dbu))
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
    extra = pieces(room, rules["GFil_b"], rules["GFil_c"], POLY_PIECE, grid)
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

# Add metal pieces between the routes wherever the kit's metal fill left a tile sparse, then check every metal
# The kit's fill places fixed squares on a grid, which rarely fit between the routes, so the core's windows
# stayed under the minimum on Metal2 to Metal5. Pieces keep 1 um from the kit's squares and bring each
# 100 um tile only up to 40%, which adds as little metal beside the routes as the windows allow.
elif step == "metal":
    rules = kit_rules()
    grid = int(round(rules["grid"] / dbu))
    windows = density_windows(int(rules["MFil_h_w"] / dbu), int(rules["MFil_h_w"] / 2 / dbu))
    blocked = region(layout, top, TRANS).sized(int(TRANS_SPACE / dbu)) + region(layout, top, NO_METAL_FILL)

    # Keep the pieces out of the SRAMs and pads, so that those macros see no more fill than the kit puts there
    # The kit's fill places its squares as arrays, which are skipped.
    for instance in top.each_inst():
        if not instance.is_regular_array() and BLOCK_AREA / dbu / dbu < instance.bbox().area() < 0.5 * inside.area():
            blocked.insert(instance.bbox())

    failed = []
    for name, number in METALS.items():
        drawn = region(layout, top, (number, 0))
        fill = region(layout, top, (number, 22))
        slit = region(layout, top, (number, 24))
        low, high = (rules["M1_j"], rules["M1_k"]) if name == "Metal1" else (rules["Mn_j"], rules["Mn_k"])
        if name in FILLED_METALS:
            tile = int(DENSITY_TILE / dbu)
            covered = tile_cover((drawn + fill).merged(), tile)
            room = sparse_tiles(covered, METAL_TARGET, tile) & inside
            room -= drawn.sized(int(METAL_SPACE / dbu)) + fill.sized(int(KIT_SQUARE_SPACE / dbu))
            room -= slit + region(layout, top, (number, 23)) + blocked
            extra = top_up(pieces(room, METAL_WIDTH, METAL_SPACE, METAL_PIECE, grid), covered, METAL_TARGET, tile)
            top.shapes(layout.layer(number, 22)).insert(extra)
            fill += extra
            print(f"fill: {extra.count()} {name} pieces added, {extra.area() * dbu * dbu / 1e6:.3f} mm2")
        failed += density(name, drawn + fill - slit, low, high, rules["MFil_h"], rules["MFil_k"])
    for name, number in TOP_METALS.items():
        material = region(layout, top, (number, 0)) + region(layout, top, (number, 22)) - region(layout, top, (number, 24))
        low, high = (rules["TM1_c"], rules["TM1_d"]) if name == "TopMetal1" else (rules["TM2_c"], rules["TM2_d"])
        failed += density(name, material, low, high)
    if failed:
        stop(f"density outside the kit's limits on {', '.join(failed)}")
    write(layout)

else:
    stop(f"unknown step {step}")
print(f"fill: wrote {output_file}")
