# Active and poly fill of trq_chip

import sys

import pya

EDGE_SEAL = (39, 0)
ACTIV = (1, 0)
GATPOLY = (5, 0)
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
ACTIV_NOFILL = (1, 23)
GATPOLY_NOFILL = (5, 23)
KEEP_OUT = 1.1


def stop(message):
    print(f"fill: {message}", file=sys.stderr)
    sys.exit(1)


def region(layout, cell, layer):
    return pya.Region(cell.begin_shapes_rec(layout.layer(*layer)))


print(f"fill: reading {input_file}")
layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu
seal = region(layout, top, EDGE_SEAL)
if seal.is_empty():
    stop("the layout has no seal ring")
inside = seal.holes().merged()

# Write the seal ring and a no-fill cover over every cell, macro and pad, for the kit's fill to work on
# The kit's fill took over 9 minutes and 16 GB on the whole layout; on the outlines alone it takes seconds.
# The cells hold every front-end shape, so their outlines, grown by the largest of the fill's spacings,
# stand in for all of them. The seal ring and the routing's vias hold none.
if step == "cover":
    outlines = pya.Region()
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

# Copy the fill shapes that the kit's fill drew on the cover into the layout
elif step == "merge":
    filled = pya.Layout()
    filled.read(fill_file)
    for layer in (ACTIV_FILL, GATPOLY_FILL):
        shapes = region(filled, filled.top_cell(), layer)
        top.shapes(layout.layer(*layer)).insert(shapes)
        print(f"fill: {shapes.count()} shapes on {layer[0]}/{layer[1]}")
    for name, drawn, fill in (("Activ", ACTIV, ACTIV_FILL), ("GatPoly", GATPOLY, GATPOLY_FILL)):
        area = region(layout, top, drawn).area() + region(layout, top, fill).area()
        print(f"fill: {name} density {100.0 * area / inside.area():.1f}%")
    save = pya.SaveLayoutOptions()
    save.write_context_info = False
    layout.write(output_file, save)

else:
    stop(f"unknown step {step}")
print(f"fill: wrote {output_file}")
