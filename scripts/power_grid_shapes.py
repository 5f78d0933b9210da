# Supply shapes of a layout

import sys

from openroad import Design, Tech


def rect(box):
    return f"{box.xMin()}\t{box.yMin()}\t{box.xMax()}\t{box.yMax()}"


def write_net(out, net):
    name = net.getName()

    # Wires, vias and the enclosures of the vias
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                out.write(f"wire\t{name}\t{box.getTechLayer().getName()}\t{rect(box)}\t{box.getWireShapeType()}\n")
                continue
            via = box.getBlockVia() or box.getTechVia()
            x, y = box.getViaXY()
            cuts = {}
            for shape in via.getBoxes():
                layer = shape.getTechLayer()
                if layer.getType() == "CUT":
                    cuts[layer.getName()] = cuts.get(layer.getName(), 0) + 1
                else:
                    enclosure = f"{shape.xMin() + x}\t{shape.yMin() + y}\t{shape.xMax() + x}\t{shape.yMax() + y}"
                    out.write(f"wire\t{name}\t{layer.getName()}\t{enclosure}\tvia\n")
            if len(cuts) != 1:
                sys.exit(f"shapes: via {via.getName()} of {name} has cuts on {sorted(cuts) or 'no layer'}")
            cut, count = next(iter(cuts.items()))
            out.write(f"via\t{name}\t{cut}\t{via.getBottomLayer().getName()}\t{via.getTopLayer().getName()}\t"
                      f"{rect(box)}\t{count}\t{via.getName()}\n")

    # Ports, which the IR solver takes as wires
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                out.write(f"pin\t{name}\t{box.getTechLayer().getName()}\t{rect(box)}\t{port.getName()}\tport\tPORT\n")

    # Pins of cells, SRAMs and pads
    for term in net.getITerms():
        inst = term.getInst()
        master = inst.getMaster()
        for layer, box in term.getGeometries():
            if layer.getType() == "ROUTING":
                out.write(f"pin\t{name}\t{layer.getName()}\t{rect(box)}\t{inst.getName()}\t{master.getName()}\t"
                          f"{master.getType()}\n")
        if master.getType().startswith("PAD") or master.getType().startswith("COVER"):
            out.write(f"cell\t{name}\t{inst.getName()}\t{master.getName()}\t{rect(inst.getBBox())}\t"
                      f"{master.getType()}\n")


def main():
    # Read the layout: DEF, output file, nets, then the LEFs
    def_file, out_file, nets = sys.argv[1], sys.argv[2], sys.argv[3].split(",")
    tech = Tech()
    for lef in sys.argv[4:]:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_file)
    block = design.getBlock()

    # Write each supply net
    with open(out_file, "w") as out:
        out.write(f"units\t{block.getDbUnitsPerMicron()}\n")
        for name in nets:
            net = block.findNet(name)
            if net is None:
                sys.exit(f"shapes: {def_file} has no net {name}")
            write_net(out, net)
            print(f"shapes: wrote {name}", flush=True)


main()
