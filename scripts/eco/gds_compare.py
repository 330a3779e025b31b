#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_compare.py
# Changed masks of a metal-only change, from two GDS files
# ----------------------------------------------------------------------------
"""Compare a changed top GDS with its base layer by layer and list the masks
that differ. Only the top cell may change, and only on the allowed layers.
Every other cell must hold the same shapes and instances in both files, and
the partition's own GDS must be equal byte for byte to its base copy.

    gds_compare.py --top fdic --layers sg13g2.lyp --allow Metal1 ... \\
        --part base/fdic_part.gds fdic_part.gds base/fdic.gds fdic.gds
"""

import argparse
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

try:
    import klayout.db as db
except ImportError:
    print("CHECK FAIL gds_compare: the klayout module is not available to this Python")
    sys.exit(1)

NAME = "gds_compare"

# Layers whose cells may hold vias and wires that the router draws
ROUTING = re.compile(r"^(Metal[1-5]|Via[1-4]|TopMetal[12]|TopVia[12])$")

# Further cells and instances listed after the table
LISTED = 10


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def finish(passed, message):
    print(f"CHECK {'PASS' if passed else 'FAIL'} {NAME}: {message}")
    sys.exit(0 if passed else 1)


# ============================================================================
# Inputs
# ============================================================================

def read(path):
    if not os.path.isfile(path):
        finish(False, f"no layout {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        finish(False, f"cannot read {path}: {str(error).splitlines()[0]}")
    return layout


# Kit layer names, "Metal2.drawing" for 10/0
def layer_names(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        finish(False, f"cannot read the layer names in {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        match = re.match(r"^(\d+)/(\d+)", (entry.findtext("source") or "").strip())
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        finish(False, f"no layer names in {path}")
    return names


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# ============================================================================
# Cell contents
# ============================================================================

# LayoutDiff's per-shape events reach no Python handler, so the comparison
# only records which cell, layer and kind of object differs. The top's own
# shapes are then compared again as regions.
def differing_contents(base, changed):
    found = {"layers": defaultdict(set), "instances": set(), "base_only": [], "changed_only": []}
    where = {}

    def begin_cell(cell_a, cell_b):
        where["cell"] = (cell_a or cell_b).name

    def begin_layer(info, index_a, index_b):
        where["layer"] = (info.layer, info.datatype)

    def shapes_differ(*_):
        found["layers"][where["cell"]].add(where["layer"])

    def instances_differ(*_):
        found["instances"].add(where["cell"])

    diff = db.LayoutDiff()
    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
        setattr(diff, f"on_begin_{kind}_differences", shapes_differ)
    diff.on_begin_inst_differences = instances_differ
    diff.on_cell_in_a_only = lambda cell: found["base_only"].append(cell.name)
    diff.on_cell_in_b_only = lambda cell: found["changed_only"].append(cell.name)
    flags = (db.LayoutDiff.NoProperties | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
             | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.DontSummarizeMissingLayers)
    found["equal"] = diff.compare(base, changed, flags)
    return found


def cell_layers(layout, cell):
    keys = set()
    for index in layout.layer_indexes():
        if not cell.bbox(index).empty():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    return keys


# A cell without children whose shapes lie on routing layers alone, a via
def is_wiring(layout, cell, names):
    if cell.child_cells() > 0:
        return False
    return all(ROUTING.match(names.get(key, "").split(".")[0]) for key in cell_layers(layout, cell))


def instance_keys(layout, cell):
    keys = Counter()
    transforms = {}
    for instance in cell.each_inst():
        array = instance.cell_inst
        key = (layout.cell_name(instance.cell_index), str(array.cplx_trans), str(array.a), str(array.b),
               array.na, array.nb)
        keys[key] += 1
        transforms[key] = array.cplx_trans
    return keys, transforms


def array_of(key):
    return key[4] > 1 or key[5] > 1


# ============================================================================
# Top cell
# ============================================================================

def own_count(layout, cell, key):
    index = layout.find_layer(*key)
    return 0 if index is None else cell.shapes(index).size()


def own_region(layout, cell, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), set()
    shapes = cell.shapes(index)
    return db.Region(shapes), {str(shape.text) for shape in shapes.each() if shape.is_text()}


def placed_region(layout, placements, key):
    region = db.Region()
    index = layout.find_layer(*key)
    if index is None:
        return region
    for name, transform in placements:
        region.insert(layout.cell(name).begin_shapes_rec(index), transform)
    return region


# The flat geometry of both files around a difference, so that shapes which
# only moved between the top and its vias count for nothing
def flat_xor(base, changed, top, key, zone):
    regions = []
    for layout in (base, changed):
        index = layout.find_layer(*key)
        if index is None:
            regions.append(db.Region())
            continue
        iterator = db.RecursiveShapeIterator(layout, layout.cell(top), index, zone, True)
        regions.append(db.Region(iterator) & zone)
    return regions[0] ^ regions[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--allow", action="append", default=[], help="layer name that may change")
    parser.add_argument("--part", nargs=2, action="append", default=[], metavar=("BASE", "CHANGED"),
                        help="GDS that must be equal byte for byte")
    parser.add_argument("base")
    parser.add_argument("changed")
    args = parser.parse_args()

    names = layer_names(args.layers)
    base = read(args.base)
    changed = read(args.changed)
    if abs(base.dbu - changed.dbu) > 1e-12:
        finish(False, f"database units differ, {base.dbu} and {changed.dbu}")
    for layout, path in ((base, args.base), (changed, args.changed)):
        if layout.cell(args.top) is None:
            finish(False, f"no cell {args.top} in {path}")
    dbu2 = base.dbu * base.dbu

    def label(key):
        return names.get(key, f"{key[0]}/{key[1]}")

    def mask(key):
        return label(key).split(".")[0]

    # Cells by content
    found = differing_contents(base, changed)
    faults = []
    located = found["layers"] or found["instances"] or found["base_only"] or found["changed_only"]
    if not found["equal"] and not located:
        faults.append("the files differ, but in no cell, layer or instance")
    cells_changed = sorted(set(found["layers"]) | found["instances"])
    other_cells = [name for name in cells_changed if name != args.top]
    for name in other_cells:
        layers = ", ".join(label(key) for key in sorted(found["layers"].get(name, ())))
        parts = [part for part in (layers, "instances" if name in found["instances"] else "") if part]
        print(f"cell {name} differs: {', '.join(parts)}")
    if other_cells:
        verb = "differs" if len(other_cells) == 1 else "differ"
        faults.append(f"{count(len(other_cells), 'cell')} other than {args.top} {verb}, first {other_cells[0]}")
    for side, layout, cells in (("base", base, found["base_only"]), ("changed", changed, found["changed_only"])):
        for name in cells:
            if not is_wiring(layout, layout.cell(name), names):
                print(f"cell {name} only in the {side} file")
                faults.append(f"cell {name} only in the {side} file")

    # Instances of the top, vias apart from placed cells
    top_base = base.cell(args.top)
    top_changed = changed.cell(args.top)
    via_only = {"base": [], "changed": []}
    moved = Counter()
    instance_layers = set()
    if args.top in found["instances"]:
        keys_base, transforms_base = instance_keys(base, top_base)
        keys_changed, transforms_changed = instance_keys(changed, top_changed)
        for side, layout, own, other, transforms in (("base", base, keys_base, keys_changed, transforms_base),
                                                     ("changed", changed, keys_changed, keys_base, transforms_changed)):
            for key, number in (own - other).items():
                cell = layout.cell(key[0])
                if not array_of(key) and is_wiring(layout, cell, names):
                    via_only[side].extend([(key[0], transforms[key])] * number)
                else:
                    moved[(key[0], side)] += number
                    instance_layers |= cell_layers(layout, cell)
        print(f"{args.top}: {count(len(via_only['base']), 'via instance')} only in the base file, "
              f"{len(via_only['changed'])} only in the changed file")
        for (name, side), number in sorted(moved.items())[:LISTED]:
            print(f"{args.top}: {count(number, 'instance')} of {name} only in the {side} file")
        if moved:
            first = min(moved)
            faults.append(f"{count(sum(moved.values()), 'placed instance')} not in both files, "
                          f"first {first[0]} in the {first[1]} file")

    # Layer by layer
    keys = set()
    for layout in (base, changed):
        keys |= {(info.layer, info.datatype) for info in layout.layer_infos()}
    via_keys = set()
    for side, layout in (("base", base), ("changed", changed)):
        for name in {name for name, _ in via_only[side]}:
            via_keys |= cell_layers(layout, layout.cell(name))
    top_keys = found["layers"].get(args.top, set()) | via_keys
    other_keys = defaultdict(list)
    for name in other_cells:
        for key in found["layers"].get(name, ()):
            other_keys[key].append(name)

    rows = []
    differing = {}
    for key in sorted(keys):
        count_base = own_count(base, top_base, key)
        count_changed = own_count(changed, top_changed, key)
        area = 0.0
        status = []
        if key in top_keys:
            region_base, texts_base = own_region(base, top_base, key)
            region_changed, texts_changed = own_region(changed, top_changed, key)
            region_base += placed_region(base, via_only["base"], key)
            region_changed += placed_region(changed, via_only["changed"], key)
            candidate = region_base ^ region_changed
            if not candidate.is_empty():
                zone = candidate.extents(10).merged()
                area = flat_xor(base, changed, args.top, key, zone).area() * dbu2
            if area > 0:
                status.append("differs")
            elif texts_base != texts_changed:
                status.append("labels differ")
            else:
                status.append("shapes differ, same geometry")
        if key in instance_layers:
            status.append("placed cells differ")
        if key in other_keys:
            status.append(f"differs in {other_keys[key][0]}" + (f" and {len(other_keys[key]) - 1} more cells"
                                                               if len(other_keys[key]) > 1 else ""))
        if status:
            differing[key] = status
        rows.append((label(key), f"{key[0]}/{key[1]}", count_base, count_changed,
                     f"{area:.3f}" if key in top_keys else "-", "; ".join(status) or "same"))

    print(f"base {args.base}, changed {args.changed}, top {args.top}")
    print(f"{'layer':<22} {'gds':>7} {'top base':>9} {'top new':>9} {'xor um2':>11}  verdict")
    for row in rows:
        print(f"{row[0]:<22} {row[1]:>7} {row[2]:>9} {row[3]:>9} {row[4]:>11}  {row[5]}")

    # Masks, drawn geometry alone: a label or a rearranged shape makes none
    masks = sorted({mask(key) for key, status in differing.items()
                    if status != ["labels differ"] and status != ["shapes differ, same geometry"]},
                   key=lambda name: min(key for key in keys if mask(key) == name))
    print(f"mask list: {' '.join(masks) if masks else 'none'}")
    outside = sorted({mask(key) for key in differing if mask(key) not in args.allow})
    if outside:
        faults.append(f"{', '.join(outside)} outside {'/'.join(args.allow) or 'the allowed layers'}")

    # Partition files
    for part_base, part_changed in args.part:
        missing = [path for path in (part_base, part_changed) if not os.path.isfile(path)]
        if missing:
            faults.append(f"no partition GDS {missing[0]}")
            continue
        sums = digest(part_base), digest(part_changed)
        print(f"partition {part_changed}: sha256 {sums[1][:16]}, base {sums[0][:16]}")
        if sums[0] != sums[1]:
            faults.append(f"partition GDS {part_changed} differs from {part_base}")

    if faults:
        finish(False, f"{'; '.join(faults)}; masks {', '.join(masks) or 'none'}")
    compared = len({cell.name for cell in base.each_cell()} & {cell.name for cell in changed.each_cell()})
    parts = f", {len(args.part)} partition GDS equal" if args.part else ""
    finish(True, f"masks {', '.join(masks) or 'none'}; {compared - 1} cells besides {args.top} equal{parts}")


if __name__ == "__main__":
    main()
