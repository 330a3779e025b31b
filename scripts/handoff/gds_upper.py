#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_upper.py
# TopMetal2 of the assembled GDS against the abstract
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef_pins import read_lef  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--gds', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--top', default='fdic')
    parser.add_argument('--layer', type=int, default=134, help='GDS layer number of TopMetal2')
    parser.add_argument('--lef-layer', default='TopMetal2')
    args = parser.parse_args()

    try:
        size, pins = read_lef(args.lef, args.top)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, RuntimeError) as error:
        print(f'CHECK FAIL handoff_upper: unreadable input: {error}')
        return 1
    cells = [cell for cell in layout.each_cell() if cell.name == args.top]
    if not cells or not pins:
        print(f'CHECK FAIL handoff_upper: no cell or macro {args.top}')
        return 1
    top = cells[0]
    unit = 1 / layout.dbu

    # Every datatype of the layer but texts, through the whole hierarchy
    drawn = db.Region()
    datatypes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != args.layer:
            continue
        datatypes.append(info.datatype)
        drawn += db.Region(top.begin_shapes_rec(index))
    drawn.merge()

    allowed = db.Region()
    for pin in pins.values():
        for layer, x0, y0, x1, y1 in pin['shapes']:
            if layer == args.lef_layer:
                allowed.insert(db.Box(round(x0 * unit), round(y0 * unit), round(x1 * unit), round(y1 * unit)))
    allowed.merge()

    if drawn.is_empty():
        print(f'CHECK FAIL handoff_upper: no shapes on layer {args.layer} in {args.gds}')
        return 1
    outside = drawn - allowed
    if not outside.is_empty():
        box = outside.bbox()
        print(f'CHECK FAIL handoff_upper: {outside.count()} shapes on layer {args.layer} outside the abstract\'s '
              f'{args.lef_layer} pins, within ({box.left / unit:.2f} {box.bottom / unit:.2f}) '
              f'({box.right / unit:.2f} {box.top / unit:.2f})')
        return 1
    print(f'CHECK PASS handoff_upper: layer {args.layer} (datatypes {sorted(set(datatypes))}) of {args.top} lies within '
          f'the {args.lef_layer} supply pins of the abstract, {drawn.area() / unit / unit:.0f} um2 drawn')
    return 0


if __name__ == '__main__':
    sys.exit(main())
