#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# merge.py
# Library and block GDS merged into a streamed level
# ----------------------------------------------------------------------------
"""Fill the empty cells of a streamed level from library and block GDS
files, so that every cell of the result is defined once. A cell that a
library defines is always taken from the library, and a block contributes
only the cells that no library defines. Where a cell of a block has a
namesake in the result, the two must hold the same shapes and instances.

    merge.py --library SRAM.gds ... --block fdic_part.gds \\
        --allow-empty 'PATTERN' -o fdic.gds fdic_streamed.gds
"""

import argparse
import os
import re
import sys

import klayout.db as db


class MergeError(Exception):
    pass


# ============================================================================
# Cell contents
# ============================================================================

# The kit's SRAM files give some labels of a shared cell different alignments,
# so a label is compared by its string and place alone.
def geometry(shape):
    if shape.is_text():
        return f"text {shape.text.string!r} {shape.text.trans}"
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_edge():
        return f"edge {shape.edge}"
    return f"polygon {shape.polygon}"


# Repeated shapes or instances add nothing to the geometry, so contents are
# compared as sets.
def contents(layout, cell):
    layers = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if not shapes.is_empty():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = {geometry(shape) for shape in shapes.each()}
    instances = set()
    for inst in cell.each_inst():
        array = inst.cell_inst
        instances.add((layout.cell_name(inst.cell_index), str(array.cplx_trans),
                       str(array.a), str(array.b), array.na, array.nb))
    return layers, instances


def structure(first, second):
    first_layers, first_instances = first
    second_layers, second_instances = second
    for key in sorted(set(first_layers) | set(second_layers)):
        if first_layers.get(key, set()) != second_layers.get(key, set()):
            return (f"layer {key[0]}/{key[1]} holds {len(first_layers.get(key, ()))} "
                    f"distinct shapes against {len(second_layers.get(key, ()))}")
    if first_instances != second_instances:
        return f"{len(first_instances)} distinct instances against {len(second_instances)}"
    return None


def flat(layout, cell, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), set()
    labels = db.Texts(cell.begin_shapes_rec(index))
    return (db.Region(cell.begin_shapes_rec(index)),
            {(text.string, str(text.trans)) for text in labels.each()})


# Two kit files can build the same cell from differently named vias, so
# cells that differ in structure are compared once more, flattened.
def difference(first_layout, first_cell, second_layout, second_cell):
    reason = structure(contents(first_layout, first_cell), contents(second_layout, second_cell))
    if reason is None:
        return None
    keys = set()
    for layout in (first_layout, second_layout):
        keys |= {(info.layer, info.datatype) for info in map(layout.get_info, layout.layer_indexes())}
    for key in sorted(keys):
        first_region, first_labels = flat(first_layout, first_cell, key)
        second_region, second_labels = flat(second_layout, second_cell, key)
        if not (first_region ^ second_region).is_empty() or first_labels != second_labels:
            return f"{reason}, and layer {key[0]}/{key[1]} differs when flattened"
    return None


def is_empty(cell):
    return cell.is_empty() and cell.child_instances() == 0


def size(layout, cell):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes()) + cell.child_instances()


# ============================================================================
# Merge
# ============================================================================

class Merge:
    def __init__(self, target):
        self.target = target
        self.sources = {}
        self.filled = set()
        self.counts = {"filled": 0, "copied": 0, "kept": 0}

    def add_source(self, path, layout):
        for cell in layout.each_cell():
            if cell.name in self.sources:
                continue
            self.sources[cell.name] = (path, layout, cell)

    def check_libraries(self, libraries):
        seen = {}
        for path, layout in libraries:
            for cell in layout.each_cell():
                if cell.name not in seen:
                    seen[cell.name] = (path, layout, cell)
                    continue
                reason = difference(seen[cell.name][1], seen[cell.name][2], layout, cell)
                if reason:
                    raise MergeError(f"{cell.name} differs between {seen[cell.name][0]} and {path}: {reason}")

    def copy(self, layout, source, cell):
        for index in layout.layer_indexes():
            if not source.shapes(index).is_empty():
                cell.shapes(self.target.layer(layout.get_info(index))).insert(source.shapes(index))
        for inst in source.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = self.resolve(layout.cell_name(inst.cell_index))
            if inst.prop_id:
                cell.insert(array, inst.prop_id)
            else:
                cell.insert(array)

    # The target index of a cell, filled or created from its source if the
    # target has it empty or lacks it
    def resolve(self, name):
        if name not in self.sources:
            raise MergeError(f"no input defines {name}")
        path, layout, source = self.sources[name]
        existing = self.target.cell(name)
        if existing is not None and (name in self.filled or not is_empty(existing)):
            if name not in self.filled:
                reason = difference(self.target, existing, layout, source)
                if reason:
                    raise MergeError(f"{name} of the level differs from {path}: {reason}")
                self.filled.add(name)
                self.counts["kept"] += 1
            return existing.cell_index()
        cell = existing if existing is not None else self.target.create_cell(name)
        self.filled.add(name)
        self.counts["filled" if existing is not None else "copied"] += 1
        self.copy(layout, source, cell)
        return cell.cell_index()

    def check_block(self, path, layout):
        repeats = []
        for cell in layout.each_cell():
            if cell.is_top():
                continue
            # Left out where a library builds the parent from other cells,
            # and the parent is then compared flattened
            merged = self.target.cell(cell.name)
            if merged is None:
                continue
            if size(layout, cell) > size(self.target, merged):
                repeats.append(cell.name)
            reason = difference(self.target, merged, layout, cell)
            if reason:
                raise MergeError(f"{cell.name} of {path} differs from the one merged: {reason}")
        if repeats:
            print(f"note: {path} holds more shapes or instances than the merged layout in "
                  f"{len(repeats)} cells (first {repeats[0]}), repeats that it leaves out")


# ============================================================================
# Main
# ============================================================================

def read(path):
    if not os.path.isfile(path):
        raise MergeError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MergeError(f"cannot read {path}: {str(error).splitlines()[0]}")
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--library", action="append", default=[], help="GDS whose cells are taken first")
    parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may stay empty")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("level")
    args = parser.parse_args()

    target = read(args.level)
    if len(target.top_cells()) != 1:
        raise MergeError(f"{args.level} has {len(target.top_cells())} top cells")
    merge = Merge(target)

    libraries = [(path, read(path)) for path in args.library]
    blocks = [(path, read(path)) for path in args.block]
    for path, layout in libraries + blocks:
        if layout.dbu != target.dbu:
            raise MergeError(f"{path} has a database unit of {layout.dbu}, the level {target.dbu}")
    merge.check_libraries(libraries)
    for path, layout in libraries + blocks:
        merge.add_source(path, layout)

    # Blocks first, then whatever else the level left empty
    for path, layout in blocks:
        for top in layout.top_cells():
            placed = target.cell(top.name)
            if placed is None or not is_empty(placed):
                raise MergeError(f"{args.level} has no empty cell {top.name} for {path}")
            merge.resolve(top.name)
    for cell in list(target.each_cell()):
        if is_empty(cell) and cell.name in merge.sources:
            merge.resolve(cell.name)
    for path, layout in blocks:
        merge.check_block(path, layout)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = [cell.name for cell in target.each_cell()
             if is_empty(cell) and not (allowed and allowed.match(cell.name))]
    if empty:
        raise MergeError(f"{len(empty)} cells stay empty, first {empty[0]}")
    tops = [cell.name for cell in target.top_cells()]
    if len(tops) != 1:
        raise MergeError(f"the merged layout has {len(tops)} top cells: {', '.join(tops[:5])}")

    target.write(args.output)
    print(f"merged {args.output}: {target.cells()} cells, {merge.counts['filled']} filled, "
          f"{merge.counts['copied']} copied, {merge.counts['kept']} kept from the level")


if __name__ == "__main__":
    try:
        main()
    except MergeError as error:
        print(f"[ERROR] {error}")
        sys.exit(1)
