#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spoil_cell.py
# GDS copy with one cell spoiled
# ----------------------------------------------------------------------------
"""Copy a GDS with one cell spoiled, as a bad input for the GDS checks:
its shapes doubled (double) or one shape removed (drop).

    spoil_cell.py --cell sg13g2_inv_1 --mode double -o doubled.gds fdic.gds
"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--mode", choices=["double", "drop"], required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("layout")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.layout)
    cell = layout.cell(args.cell)
    if cell is None:
        sys.exit(f"no cell {args.cell} in {args.layout}")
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
