#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

M2 = (20, 0)
GAP_UM = 0.010
HEIGHT_UM = 0.040
LENGTH_UM = 0.200


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--box", type=float, nargs=4, required=True, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"),
                        help="um, where the wire is looked for")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    layer = layout.find_layer(*M2)
    if layer is None:
        sys.exit(f"{args.gds}: no M2 layer")
    search = db.DBox(*args.box)
    metal = db.Region(top.begin_shapes_rec_touching(layer, search))

    # The rectangle runs along a horizontal wire, 10 nm above it, with every
    # edge longer than 36 nm so that the plain M2 spacing rule applies.
    wires = [shape.dbbox() for shape in top.shapes(layer).each_overlapping(search)]
    for wire in wires:
        if wire.width() < 4 * LENGTH_UM or wire.height() > wire.width() or not search.contains(wire.center()):
            continue
        centre = wire.center().x
        rectangle = db.DBox(centre - LENGTH_UM / 2, wire.top + GAP_UM, centre + LENGTH_UM / 2,
                            wire.top + GAP_UM + HEIGHT_UM)
        clearance = db.Region(rectangle.enlarged(0.050, 0.050).to_itype(layout.dbu))
        if (metal & clearance).count() != 1:
            continue
        top.shapes(layer).insert(rectangle)
        layout.write(args.output)
        print(f"added M2 {rectangle} beside the wire {wire}")
        return 0
    sys.exit(f"{args.gds}: no free horizontal M2 wire in {search}")


if __name__ == "__main__":
    sys.exit(main())
