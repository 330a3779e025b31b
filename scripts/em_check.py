#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# em_check.py
# Supply grid current density against DC electromigration limits
# ----------------------------------------------------------------------------

import argparse
import csv
import math
import re
import sys
from collections import defaultdict

BIN_UM = 20.0


def fail(text):
    print(f"CHECK FAIL em: {text}")
    sys.exit(1)


# ============================================================================
# Technology limits
# ============================================================================

def read_limits(lef_path):
    limits, kinds, widths = {}, {}, {}
    layer = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1:
                layer = words[1]
            elif words[0] == "TYPE" and layer:
                kinds[layer] = words[1].rstrip(";")
            elif words[0] == "WIDTH" and layer and layer not in widths:
                widths[layer] = float(words[1].rstrip(";"))
            elif words[0] == "DCCURRENTDENSITY" and layer:
                # AVERAGE value in mA per um of width, or per cut
                limits[layer] = float(words[2].rstrip(";"))
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    return limits, kinds, widths


# ============================================================================
# Supply wires and vias of the layout
# ============================================================================

def read_supply(def_path, nets):
    scale = 1000.0
    vias = {}
    wires = defaultdict(list)
    placed = defaultdict(list)
    section = None
    net = None
    via_name = None
    with open(def_path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] in ("VIAS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "VIAS":
                if words[0] == "-":
                    via_name = words[1]
                    vias[via_name] = {"cuts": 1, "layers": None, "size": None, "spacing": (0, 0)}
                if via_name is None:
                    continue
                text = " ".join(words)
                match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
                if match:
                    vias[via_name]["layers"] = match.groups()
                match = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
                if match:
                    vias[via_name]["rowcol"] = (int(match.group(1)), int(match.group(2)))
                    vias[via_name]["cuts"] = int(match.group(1)) * int(match.group(2))
                match = re.search(r"\+ CUTSIZE (\d+) (\d+)", text)
                if match:
                    vias[via_name]["size"] = (int(match.group(1)), int(match.group(2)))
                match = re.search(r"\+ CUTSPACING (\d+) (\d+)", text)
                if match:
                    vias[via_name]["spacing"] = (int(match.group(1)), int(match.group(2)))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1] if words[1] in nets else None
                    continue
                if net is None:
                    continue
                text = " ".join(words)
                for match in re.finditer(r"(?:\+ ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? ((?:\( [^)]* \) ?)+)(\S+)?", text):
                    layer, width, points, via = match.groups()
                    coordinates = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points)
                    x, y = None, None
                    path = []
                    for cx, cy in coordinates:
                        x = x if cx == "*" else float(cx) / scale
                        y = y if cy == "*" else float(cy) / scale
                        path.append((x, y))
                    if via and via != ";":
                        placed[net].append((via, path[-1]))
                    width = float(width) / scale
                    for start, end in zip(path, path[1:]):
                        wires[(net, layer)].append((start, end, width))
    return scale, vias, wires, placed


def wire_boxes(segments):
    # Each centre line becomes a box of its width, binned for lookup
    index = defaultdict(list)
    for (x0, y0), (x1, y1), width in segments:
        half = width / 2.0
        box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half, width,
               "h" if y0 == y1 and x0 != x1 else "v" if x0 == x1 and y0 != y1 else "p")
        for bx in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
            for by in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                index[(bx, by)].append(box)
    return index


def contains(box, x, y, margin=1e-3):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


# ============================================================================
# Check
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("currents", nargs="+", help="NET=FILE.current.csv")
    args = parser.parse_args()

    try:
        limits, kinds, widths = read_limits(args.lef)
    except OSError as error:
        fail(f"unreadable {args.lef}: {error}")
    if not limits:
        fail(f"no DCCURRENTDENSITY in {args.lef}")

    files = {}
    for item in args.currents:
        net, _, path = item.partition("=")
        if not path:
            fail(f"give NET=FILE, not {item}")
        files[net] = path

    try:
        _, vias, wires, placed = read_supply(args.layout, set(files))
    except OSError as error:
        fail(f"unreadable {args.layout}: {error}")

    worst = {}
    unmatched = defaultdict(float)
    failures = []
    for net, path in files.items():
        boxes = {layer: wire_boxes(segments) for (owner, layer), segments in wires.items() if owner == net}
        if not boxes:
            fail(f"no supply wires of {net} in {args.layout}")

        # Via arrays by their lower and upper metal, as boxes of their cuts
        via_index = defaultdict(list)
        for number, (name, (x, y)) in enumerate(placed[net]):
            via = vias.get(name)
            if not via or not via["layers"] or not via["size"]:
                continue
            rows, columns = via.get("rowcol", (1, 1))
            width = (columns * via["size"][0] + (columns - 1) * via["spacing"][0]) / 1000.0
            height = (rows * via["size"][1] + (rows - 1) * via["spacing"][1]) / 1000.0
            box = (x - width / 2, y - height / 2, x + width / 2, y + height / 2, number, via)
            key = (via["layers"][0], via["layers"][2])
            for bx in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
                for by in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                    via_index[(key, bx, by)].append(box)

        via_current = defaultdict(float)
        rows = 0
        try:
            with open(path, newline="") as table:
                reader = csv.reader(table)
                header = next(reader)
                if len(header) != 7 or "Current" not in header[6]:
                    fail(f"{path}: unexpected header {header}")
                for row in reader:
                    rows += 1
                    layer0, x0, y0, layer1, x1, y1, current = row
                    x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
                    current = abs(float(current))
                    if not math.isfinite(current):
                        fail(f"{path}: current {row[6]} on row {rows}")
                    if layer0 == layer1:
                        middle = ((x0 + x1) / 2.0, (y0 + y1) / 2.0)
                        direction = "h" if y0 == y1 else "v"
                        width = 0.0
                        for box in boxes.get(layer0, {}).get((int(middle[0] // BIN_UM), int(middle[1] // BIN_UM)), []):
                            if contains(box, x0, y0) and contains(box, x1, y1):
                                across = box[3] - box[1] if direction == "h" else box[2] - box[0]
                                width = max(width, across)
                        if width <= 0.0:
                            # A shape that the DEF lacks (a macro's own pin) is
                            # held at the layer's least width, which bounds it.
                            unmatched[layer0] = max(unmatched[layer0], current)
                            width = widths[layer0]
                        ratio = current * 1e3 / width / limits[layer0]
                        if ratio > worst.get(layer0, (0.0,))[0]:
                            worst[layer0] = (ratio, current * 1e3 / width, f"{net} ({x0:.2f}, {y0:.2f}) width {width:.2f} um")
                    else:
                        pair = tuple(sorted((layer0, layer1), key=lambda name: list(kinds).index(name)))
                        found = None
                        for x, y in ((x0, y0), (x1, y1)):
                            for box in via_index.get((pair, int(x // BIN_UM), int(y // BIN_UM)), []):
                                if contains(box, x, y, margin=0.5):
                                    found = box
                                    break
                            if found:
                                break
                        if not found:
                            # Held as one cut, which bounds any array
                            names = list(kinds)
                            cut = names[names.index(pair[0]) + 1]
                            unmatched[cut] = max(unmatched[cut], current)
                            density = current * 1e3
                            if density / limits[cut] > worst.get(cut, (0.0,))[0]:
                                worst[cut] = (density / limits[cut], density, f"{net} ({x0:.2f}, {y0:.2f}) as one cut")
                            continue
                        via_current[found[4], found[5]["layers"][1], found[5]["cuts"], f"{net} ({found[0]:.2f}, {found[1]:.2f})"] += current
        except (OSError, ValueError, StopIteration) as error:
            fail(f"{path}: {error}")
        if not rows:
            fail(f"{path}: no segments")

        # Parallel resistors of one array share its cuts
        for (_, cut, cuts, where), current in via_current.items():
            density = current * 1e3 / cuts
            ratio = density / limits[cut]
            if ratio > worst.get(cut, (0.0,))[0]:
                worst[cut] = (ratio, density, f"{where} {cuts} cuts")

    label = f" {args.label}" if args.label else ""
    print(f"Current density against the DC limit{label}")
    print(f"{'layer':<12} {'limit':>8} {'worst':>10} {'ratio':>8}  where")
    for layer in kinds:
        if layer not in worst:
            continue
        ratio, density, where = worst[layer]
        unit = "mA/cut" if kinds[layer] == "CUT" else "mA/um"
        print(f"{layer:<12} {limits[layer]:>8.2f} {density:>10.4f} {ratio:>8.4f}  {where} ({unit})")
        if ratio > 1.0:
            failures.append(f"{layer} at {ratio:.2f} of its limit")
    for layer, current in unmatched.items():
        print(f"{layer}: segments outside the DEF's wires, at most {current * 1e3:.4f} mA each, bounded at least width or one cut")
    if not worst:
        failures.append("no segment matched")

    if failures:
        fail(f"{args.label} " + "; ".join(failures))
    top = max(worst.items(), key=lambda item: item[1][0])
    print(f"CHECK PASS em: {args.label} worst {top[0]} at {top[1][0]:.3f} of its limit")


if __name__ == "__main__":
    main()
