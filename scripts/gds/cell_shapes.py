#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_shapes.py
# Library cell shape counts in a GDS against the kit
# ----------------------------------------------------------------------------
"""Count the shapes on each layer and the instances of every cell that the
kit's GDS files define, in a layout and in the kit, and require the two to
be equal. A cell read twice into a stream holds its shapes twice. The named
cells must be present.

    cell_shapes.py --kit sg13g2_stdcell.gds --kit SRAM.gds ... \\
        --cell sg13g2_buf_1 --cell RM_IHPSG13_1P_512x64_c2_bm_bist ... fdic.gds
"""

import argparse
import os
import sys

try:
    import klayout.db as db
except ImportError:
    print("CHECK FAIL gds_cells: the klayout module is not available to this Python")
    sys.exit(1)

NAME = "gds_cells"

# Further mismatches listed below the table
LISTED = 10


def finish(passed, message):
    print(f"CHECK {'PASS' if passed else 'FAIL'} {NAME}: {message}")
    sys.exit(0 if passed else 1)


def read(path, what):
    if not os.path.isfile(path):
        finish(False, f"no {what} {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        finish(False, f"cannot read {path}: {str(error).splitlines()[0]}")
    if layout.cells() == 0:
        finish(False, f"{path} holds no cell")
    return layout


def counts(layout, cell):
    layers = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            layers[f"{info.layer}/{info.datatype}"] = size
    return layers, cell.child_instances()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--kit", action="append", required=True, help="kit GDS, in the copies the flow reads")
    parser.add_argument("--cell", action="append", default=[], help="cell that must be present")
    parser.add_argument("layout")
    args = parser.parse_args()

    # Kit counts, which must agree where two files define a cell
    kit = {}
    for path in args.kit:
        library = read(path, "kit file")
        for cell in library.each_cell():
            found = counts(library, cell)
            if cell.name in kit and kit[cell.name][0] != found:
                finish(False, f"{cell.name} differs between {kit[cell.name][1]} and {path}")
            kit.setdefault(cell.name, (found, path))

    layout = read(args.layout, "layout")
    missing = [name for name in args.cell if layout.cell(name) is None]
    unknown = [name for name in args.cell if name not in kit]

    # Every kit cell of the layout, the named ones in the table
    differ = []
    rows = []
    for cell in layout.each_cell():
        if cell.name not in kit:
            continue
        layers, instances = counts(layout, cell)
        kit_layers, kit_instances = kit[cell.name][0]
        shapes, kit_shapes = sum(layers.values()), sum(kit_layers.values())
        equal = layers == kit_layers and instances == kit_instances
        if not equal:
            worst = max(set(layers) | set(kit_layers),
                        key=lambda key: abs(layers.get(key, 0) - kit_layers.get(key, 0)), default="")
            differ.append((cell.name, shapes, kit_shapes, worst, layers.get(worst, 0), kit_layers.get(worst, 0)))
        if cell.name in args.cell:
            ratio = f"{shapes / kit_shapes:.2f}" if kit_shapes else "-"
            rows.append((cell.name, len(kit_layers), shapes, kit_shapes, ratio, instances, kit_instances,
                         "equal" if equal else "differs"))

    print(f"layout {args.layout}: {layout.cells()} cells, {len(kit)} kit cells in {len(args.kit)} files")
    print(f"{'cell':<34} {'layers':>6} {'shapes':>7} {'kit':>7} {'ratio':>6} {'insts':>6} {'kit':>6}  verdict")
    for row in sorted(rows, key=lambda row: args.cell.index(row[0])):
        print(f"{row[0]:<34} {row[1]:>6} {row[2]:>7} {row[3]:>7} {row[4]:>6} {row[5]:>6} {row[6]:>6}  {row[7]}")
    compared = sum(1 for cell in layout.each_cell() if cell.name in kit)
    print(f"kit cells compared {compared}, differing {len(differ)}")
    for name, shapes, kit_shapes, worst, here, there in differ[:LISTED]:
        print(f"differs: {name} {shapes} shapes against {kit_shapes}, layer {worst} {here} against {there}")

    if missing:
        finish(False, f"no cell {missing[0]} in {args.layout}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
    if unknown:
        finish(False, f"no cell {unknown[0]} in the kit files")
    if compared == 0:
        finish(False, f"{args.layout} holds no cell of the kit")
    if differ:
        name, shapes, kit_shapes = differ[0][:3]
        finish(False, f"{len(differ)} of {compared} kit cells differ from the kit, first {name} "
                      f"({shapes} shapes, kit {kit_shapes})")
    finish(True, f"{compared} kit cells, {len(args.cell)} of them named, equal to the kit")


if __name__ == "__main__":
    main()
