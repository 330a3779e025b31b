#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spoil_cell.py
# GDS copy with one cell spoiled
# ----------------------------------------------------------------------------
"""Copy a GDS with one cell spoiled, as a bad input for the GDS checks:
its shapes doubled (double), one shape removed (drop), a square of 1 um added
on a layer (add), or one shape of a layer moved by 2 um (move).

    spoil_cell.py --cell sg13g2_inv_1 --mode double -o doubled.gds fdic.gds
    spoil_cell.py --cell fdic --mode add --layer 67/0 -o metal5.gds fdic.gds
"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--mode", choices=["double", "drop", "add", "move"], required=True)
    parser.add_argument("--layer", help="LAYER/DATATYPE for add and move")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("layout")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.layout)
    cell = layout.cell(args.cell)
    if cell is None:
        sys.exit(f"no cell {args.cell} in {args.layout}")

    if args.mode in ("add", "move"):
        if not args.layer:
            sys.exit(f"--mode {args.mode} needs --layer")
        number, datatype = (int(part) for part in args.layer.split("/"))
        shapes = cell.shapes(layout.layer(number, datatype))
        step = int(round(1.0 / layout.dbu))
        if args.mode == "add":
            centre = cell.bbox().center()
            shapes.insert(db.Box(centre, centre + db.Vector(step, step)))
        else:
            shape = next((shape for shape in shapes.each() if not shape.is_text()), None)
            if shape is None:
                sys.exit(f"no shape on {args.layer} in {args.cell}")
            shapes.transform(shape, db.Trans(db.Vector(0, 2 * step)))
        layout.write(args.output)
        print(f"{args.cell} with a shape {'added' if args.mode == 'add' else 'moved'} on {args.layer}, {args.output}")
        return

    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        if args.mode == "double":
            for shape in list(shapes.each()):
                shapes.insert(shape)
        else:
            shapes.erase(next(shapes.each()))
            break
    layout.write(args.output)
    print(f"{args.cell} {'doubled' if args.mode == 'double' else 'short of one shape'}, {args.output}")


if __name__ == "__main__":
    main()
