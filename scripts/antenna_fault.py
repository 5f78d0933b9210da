# Antenna fault layout

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_fault")


def draw(layer, left, bottom, right, top_edge):
    top.shapes(layout.layer(layer, 0)).insert(pya.DBox(left, bottom, right, top_edge))


# Draw one gate whose poly contact reaches a 50 um Metal2 plate, with no diffusion on the net
draw(1, 0.0, 0.0, 1.0, 1.0)
draw(5, 0.435, -0.3, 0.565, 2.0)
draw(5, 0.3, 1.4, 0.7, 2.0)
draw(6, 0.42, 1.62, 0.58, 1.78)
draw(8, 0.2, 1.5, 0.8, 1.9)
draw(19, 0.41, 1.61, 0.59, 1.79)
draw(10, 0.0, 1.0, 50.0, 51.0)

layout.write(output)
print(f"antenna fault: wrote {output}")
