#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tm2_spacing.py
# Wide TopMetal2 line spacing on a layout
# ----------------------------------------------------------------------------
"""Measure the spacing of parallel TopMetal2 lines where at least one of
them is wider than 5 um and the two run side by side for more than 50 um.
Such lines must be at least 5 um apart. The layout is a DEF (with its LEF
files) or a GDS. Every TopMetal2 shape counts: straps, rings, wires, via
pads and pins.

    tm2_spacing.py --lef TECH.lef ... --layer TopMetal2 --layer TopMetal2.PIN TOP.def
    tm2_spacing.py --layer 134/0 --layer 134/2 TOP.gds
"""

import argparse
import os
import re
import sys

try:
    import klayout.db as db
except ImportError:
    print("CHECK FAIL tm2_spacing: the klayout module is not available to this Python")
    sys.exit(1)

NAME = "tm2_spacing"

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

# Pairs up to this far apart are measured, to report the closest one
SEARCH_UM = 60.0


def finish(passed, message):
    print(f"CHECK {'PASS' if passed else 'FAIL'} {NAME}: {message}")
    sys.exit(0 if passed else 1)


def load(args):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if not os.path.isfile(args.layout):
        finish(False, f"no layout {args.layout}")
    if args.layout.lower().endswith(".def"):
        missing = [path for path in args.lef if not os.path.isfile(path)]
        if missing:
            finish(False, f"no LEF {missing[0]}")

        # A master without a LEF would be read as an empty box
        masters = set()
        for path in args.lef:
            with open(path, errors="replace") as handle:
                masters.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))
        with open(args.layout, errors="replace") as handle:
            text = handle.read()
        section = re.search(r"^COMPONENTS\b.*?^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
        used = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(0), re.MULTILINE)) if section else set()
        unknown = sorted(used - masters)
        if unknown:
            finish(False, f"{len(unknown)} masters of {args.layout} have no LEF, first {unknown[0]}")

        # The reader takes a relative LEF path from the DEF's folder
        config = options.lefdef_config
        config.lef_files = [os.path.abspath(path) for path in args.lef]
        config.read_lef_with_def = False
    try:
        layout.read(args.layout, options)
    except RuntimeError as error:
        finish(False, f"cannot read {args.layout}: {str(error).splitlines()[0]}")
    if layout.cells() == 0:
        finish(False, f"{args.layout} holds no cell")
    return layout


def topmetal2(layout, wanted):
    top_cells = list(layout.each_top_cell())
    if len(top_cells) != 1:
        finish(False, f"the layout has {len(top_cells)} top cells")
    top = layout.cell(top_cells[0])
    region = db.Region()
    matched = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys = {info.name, f"{info.layer}/{info.datatype}"}
        if keys & set(wanted):
            region += db.Region(top.begin_shapes_rec(index))
            matched.append(str(info))
    if not matched:
        finish(False, f"no layer of {', '.join(wanted)} in the layout")
    return top, region, matched


def line(pair, dbu):
    first, second = pair.first, pair.second
    run = min(first.length(), second.length()) * dbu
    return (f"{pair.distance() * dbu:.2f} um apart, "
            f"({first.p1.x * dbu:.2f}, {first.p1.y * dbu:.2f})-({first.p2.x * dbu:.2f}, {first.p2.y * dbu:.2f}) "
            f"against ({second.p1.x * dbu:.2f}, {second.p1.y * dbu:.2f})-({second.p2.x * dbu:.2f}, "
            f"{second.p2.y * dbu:.2f}), edges of {run:.1f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", action="append", default=[], help="LEF read with a DEF, technology first")
    parser.add_argument("--layer", action="append", required=True, help="layer name or number/datatype")
    parser.add_argument("layout")
    args = parser.parse_args()

    layout = load(args)
    dbu = layout.dbu
    top, lines, matched = topmetal2(layout, args.layer)
    lines = lines.merged()
    if lines.is_empty():
        finish(False, f"{args.layout} has no shape on {', '.join(matched)}")

    # Wide parts: what survives shrinking by half the width limit and growing back
    half = int(round(WIDE_UM / 2 / dbu))
    wide = lines.sized(-half).sized(half)

    # One of the two lines wide, the run strictly longer than the limit.
    # Shielding is off, because the wide parts lie on the lines themselves
    # and shield every pair. The kit's own form of the rule, shielded, finds
    # nothing even on two 10 um straps 3 um apart.
    least_run = int(round(RUN_UM / dbu)) + 1
    found = lines.separation_check(wide, int(round(SEARCH_UM / dbu)), False, db.Region.Euclidian,
                                   None, least_run, None, False)

    # Each gap comes once from either side when both lines are wide
    pairs = {}
    for pair in found.each():
        pairs.setdefault(pair.bbox().to_s(), pair)
    pairs = list(pairs.values())
    closest = min(pairs, key=lambda pair: pair.distance(), default=None)
    limit = int(round(SPACE_UM / dbu))
    violations = [pair for pair in pairs if pair.distance() < limit]

    print(f"layout {args.layout}, cell {top.name}, layers {', '.join(matched)}")
    print(f"TopMetal2 polygons {lines.count()}, wide parts {wide.count()}, "
          f"facing pairs within {SEARCH_UM:.0f} um and over {RUN_UM:.0f} um of run {len(pairs)}")
    if closest is not None:
        print(f"closest pair: {line(closest, dbu)}")
    for pair in sorted(violations, key=lambda pair: pair.distance())[:20]:
        print(f"violation: {line(pair, dbu)}")

    if violations:
        finish(False, f"{len(violations)} pairs closer than {SPACE_UM:.1f} um, "
                      f"closest {min(pair.distance() for pair in violations) * dbu:.2f} um")
    if closest is None:
        finish(True, f"{wide.count()} wide parts, no facing pair within {SEARCH_UM:.0f} um")
    finish(True, f"{wide.count()} wide parts, closest facing pair {closest.distance() * dbu:.2f} um "
                 f"(at least {SPACE_UM:.1f})")


if __name__ == "__main__":
    main()
