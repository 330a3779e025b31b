#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# selftest_gds.py
# Gate on a long Metal2 wire with its diode high or low
# ----------------------------------------------------------------------------
"""Write two small GDS files for the strict antenna check. In both a gate of
1 um2 drives a 400 um Metal2 wire (drawn twice, so that only a merged area
gives the intended ratio of 240.36 at Metal2). In high.gds its diode is
joined on Metal3 only, which the strict check must reject at Metal2
while the kit's deck accepts it. In low.gds the diode is joined on
Metal1 and the check must pass. near.gds is high.gds with a 316 um wire
(189.96 at Metal2, 95 % of the limit), which passes the limit and must fail
a bar of 90 %. Two more gates, each with a short net inside its own cell,
stand for the cells of a real layout.

    selftest_gds.py --out build/antenna/selftest
"""

import argparse
import sys
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    print("the klayout module is not available to this Python")
    sys.exit(1)

TOP = "antenna_selftest"

# Kit GDS layers
LAYERS = {
    "Activ": (1, 0),
    "GatPoly": (5, 0),
    "Cont": (6, 0),
    "Metal1": (8, 0),
    "Metal2": (10, 0),
    "Via1": (19, 0),
    "Via2": (29, 0),
    "Metal3": (30, 0),
}

WIRE_WIDTH = 0.6


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*LAYERS[layer])
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def contact_stack(cell, layout, x, y, layers):
    """A 0.16 um contact or 0.19 um via with a 0.6 um pad on each metal"""
    for layer in layers:
        if layer == "Cont":
            box(cell, layout, layer, x - 0.08, y - 0.08, x + 0.08, y + 0.08)
        elif layer.startswith("Via"):
            box(cell, layout, layer, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        else:
            box(cell, layout, layer, x - 0.3, y - 0.3, x + 0.3, y + 0.3)


def build(diode_joined_on, wire_length):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)

    # Gate of 0.5 um by 2 um, poly contacted above the active
    gate = layout.create_cell("selftest_gate")
    box(gate, layout, "Activ", 0.0, 0.0, 1.0, 2.0)
    box(gate, layout, "GatPoly", 0.25, -0.5, 0.75, 3.0)
    contact_stack(gate, layout, 0.5, 2.6, ["Cont", "Metal1"])
    top.insert(db.DCellInstArray(gate.cell_index(), db.DTrans(0.0, 0.0)))

    # The same gate with a short net of its own, placed twice, keeps its
    # ratios in its cell
    local = layout.create_cell("selftest_local")
    local.insert(db.DCellInstArray(gate.cell_index(), db.DTrans(0.0, 0.0)))
    for x in (20.0, 40.0):
        top.insert(db.DCellInstArray(local.cell_index(), db.DTrans(x, 20.0)))

    # Diode of 1 um2, N+ active without PSD
    diode = layout.create_cell("selftest_diode")
    box(diode, layout, "Activ", -0.5, -0.5, 0.5, 0.5)
    contact_stack(diode, layout, 0.0, 0.0, ["Cont", "Metal1"])

    # Long Metal2 wire from the gate pad, the same shape twice
    contact_stack(top, layout, 0.5, 2.6, ["Via1"])
    for copy in range(2):
        box(top, layout, "Metal2", 0.2, 2.3, 0.2 + wire_length, 2.3 + WIRE_WIDTH)

    if diode_joined_on == "Metal1":
        top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(2.5, 2.6)))
        box(top, layout, "Metal1", 0.2, 2.3, 2.8, 2.9)
    else:
        # Diode 8 um off the far end, joined by a Metal3 strap
        x_end = wire_length - 0.1
        top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(x_end, 10.6)))
        contact_stack(top, layout, x_end, 10.6, ["Via1", "Metal2", "Via2"])
        contact_stack(top, layout, x_end, 2.6, ["Via2"])
        box(top, layout, "Metal3", x_end - 0.3, 2.3, x_end + 0.3, 10.9)
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, joined_on, wire_length in (("high", "Metal3", 400.0), ("low", "Metal1", 400.0),
                                         ("near", "Metal3", 316.0)):
        path = out / f"{name}.gds"
        build(joined_on, wire_length).write(str(path))
        print(f"{path}: {wire_length:g} um wire, diode joined on {joined_on}")


if __name__ == "__main__":
    main()
