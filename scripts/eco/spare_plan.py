#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_plan.py
# Maps the user-disable change onto the top's spare cells
# ----------------------------------------------------------------------------

import argparse
import math
import random
import re
import sys
from collections import defaultdict

MAX_FANOUT = 8
CHANGE_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4"]
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS_BETWEEN = {
    ("Metal4", "Metal5"): "Via4",
    ("Metal5", "TopMetal1"): "TopVia1",
    ("TopMetal1", "TopMetal2"): "TopVia2",
}
OUTPUT_PINS = {"Q", "Q_N", "Y", "X", "L_HI", "L_LO", "GCLK"}
VECTORS = 256


def fail(text):
    print(f"PLAN FAIL: {text}")
    sys.exit(2)


# ============================================================================
# Readers
# ============================================================================

def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    cells = {}
    nets = defaultdict(list)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            net = pin.group(2).strip().lstrip("\\")
            pins[pin.group(1)] = net
            nets[net].append((name, pin.group(1)))
        cells[name] = (master, pins)
    if len(cells) < 1000:
        fail(f"{path} holds only {len(cells)} cells")
    return cells, nets


def def_name(name):
    return name.replace("\\", "")


# Half widths of the lowest wires, and a via's reach on its bottom layer, in
# database units
LOW_HALF_WIDTH = {"Metal1": 80, "Metal2": 100}
VIA_REACH = 300


def low_rects(net_text, lows):
    """Rectangles of a net's Metal1 and Metal2 wires and of the vias that stand on them."""
    for fragment in re.split(r"\b(?:ROUTED|NEW)\s+", net_text)[1:]:
        tokens = fragment.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        if layer not in LOW_HALF_WIDTH:
            continue
        half = LOW_HALF_WIDTH[layer]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[index + 2:close])
                x, y = points[-1]
                lows.append((x + dx1, y + dy1, x + dx2, y + dy2))
                index = close + 1
            elif token in (";", "+") or token.startswith("+"):
                break
            elif token == "MASK" or token == "TAPER":
                index += 2 if token == "MASK" else 1
            else:
                x, y = points[-1]
                lows.append((x - VIA_REACH, y - VIA_REACH, x + VIA_REACH, y + VIA_REACH))
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            lows.append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))


def read_def(path):
    places = {}
    pins = {}
    wiring = defaultdict(set)
    lows = defaultdict(list)
    masters = {}
    net_text = []
    section = None
    net = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    unit = 1000.0
    pin = None
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            unit = float(line.split()[3])
        if re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\b", line):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[def_name(match.group(1))] = (float(match.group(3)) / unit, float(match.group(4)) / unit)
                orient = re.search(r"\)\s+(N|S|FN|FS|E|W|FE|FW)\b", line)
                masters[def_name(match.group(1))] = (match.group(2), orient.group(1) if orient else "N")
        elif section == "PINS":
            match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", line)
            if match:
                pin = def_name(match.group(1))
                pins[pin] = {"layer": None, "place": None}
            match = re.search(r"\+\s+LAYER\s+(\S+)", line)
            if match and pin:
                pins[pin]["layer"] = match.group(1)
            match = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and pin:
                pins[pin]["place"] = (float(match.group(1)) / unit, float(match.group(2)) / unit)
        elif section == "NETS":
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                if net_text and net:
                    low_rects(" ".join(net_text), lows[net])
                net = def_name(match.group(1))
                net_text = []
            net_text.append(line)
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", line):
                wiring[net].add(layer)
    if net_text and net:
        low_rects(" ".join(net_text), lows[net])
    if not places or not pins:
        fail(f"{path} has no placed components or no pins")
    return places, pins, wiring, lows, masters, unit


def read_cell_pins(path):
    """Each cell's size and the Metal1 rectangles of its pins, in microns."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    cells = {}
    for macro in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
        body = macro.group(2)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            rects = []
            layer = None
            for line in pin.group(2).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer == "Metal1":
                    rects.append(tuple(float(v) for v in words[1:5]))
            pins[pin.group(1)] = rects
        if size:
            cells[macro.group(1)] = ((float(size.group(1)), float(size.group(2))), pins)
    if "sg13g2_nand2_1" not in cells:
        fail(f"{path} is not the kit's cell LEF")
    return cells


def placed_rect(rect, origin, size, orient):
    """A cell's rectangle at its place, for the row orientations."""
    x1, y1, x2, y2 = rect
    width, height = size
    if orient in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    return (origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    functions = {}
    for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        depth = 1
        index = cell.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[cell.end():index]
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body):
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)', pin.group(2))
            function = re.search(r'\bfunction\s*:\s*"([^"]+)"', pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
        functions[cell.group(1)] = pins
    if "sg13g2_nand2_1" not in functions:
        fail(f"{path} is not the kit's cell library")
    return functions


def read_spares(path):
    spares = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines:
        fields = line.split()
        if len(fields) >= 6 and fields[0].startswith("spare_g"):
            kind = re.match(r"spare_g\d+_(\w+?)(?:_[ab])?$", fields[0]).group(1)
            spares[fields[0]] = {"cell": fields[1], "place": (float(fields[2]), float(fields[3])),
                                 "group": int(fields[4]), "kind": kind}
    if not spares:
        fail(f"{path} lists no spare cells")
    return spares


# ============================================================================
# Logic
# ============================================================================

class Logic:
    """Random-vector evaluation of the netlist's combinational cells."""

    def __init__(self, cells, nets, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                direction, function = functions.get(master, {}).get(pin, (None, None))
                if direction == "output" and function and not function.startswith("IQ"):
                    code = re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]',
                                  function.replace("!", " ~").replace("*", "&").replace("+", "|")).strip()
                    self.driver[net] = (name, compile(code, name, "eval"))

    def evaluate(self, fixed):
        mask = (1 << VECTORS) - 1
        values = dict(fixed)
        values["1'b0"] = 0
        values["1'b1"] = mask

        def value(net):
            stack = [net]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                if top not in self.driver:
                    values[top] = random.getrandbits(VECTORS)
                    stack.pop()
                    continue
                name, code = self.driver[top]
                master, pins = self.cells[name]
                inputs = {pin: pins[pin] for pin, (direction, _) in self.functions[master].items()
                          if direction == "input" and pin in pins}
                missing = [net for net in inputs.values() if net not in values]
                if missing:
                    stack.extend(missing)
                    continue
                values[top] = eval(code, {}, {"v": {pin: values[net] for pin, net in inputs.items()}}) & mask
                stack.pop()
            return values[net]
        return value


def vector(bits):
    return sum(1 << index for index, bit in enumerate(bits) if bit)


# ============================================================================
# Plan
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Map the user-disable change onto the top's spare cells")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--lef", required=True, help="the cells' LEF, for their sizes")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--edits", help="pin edits and the nets to route again, for the layout stage")
    args = parser.parse_args()

    random.seed(1)
    cells, nets = read_netlist(args.netlist)
    places, pins, wiring, lows, masters, unit = read_def(args.def_file)
    lef_cells = read_cell_pins(args.lef)
    functions = read_liberty(args.liberty)
    spares = read_spares(args.spares)
    report = []
    blockers = []

    def out(text=""):
        report.append(text)

    def register(name):
        found = [cell for cell in cells if cell.startswith(name + "$") and cells[cell][0].startswith("sg13g2_sdf")]
        if len(found) != 1:
            fail(f"register {name} found {len(found)} times")
        return found[0]

    def loads(net):
        return [(cell, pin) for cell, pin in nets.get(net, []) if pin not in OUTPUT_PINS]

    def driver_of(net):
        found = [cell for cell, pin in nets.get(net, []) if pin in OUTPUT_PINS]
        return found[0] if found else None

    def high(net):
        return bool(wiring.get(net, set()) - set(CHANGE_LAYERS))

    def place(cell):
        if cell not in places:
            fail(f"{cell} is not placed in the DEF")
        return places[cell]

    def cone(net, limit=400):
        found = set()
        frontier = [net]
        while frontier and len(found) < limit:
            net = frontier.pop()
            cell = driver_of(net)
            if cell is None or cell in found or cells[cell][0].startswith("sg13g2_sdf"):
                continue
            found.add(cell)
            frontier.extend(n for p, n in cells[cell][1].items() if p not in OUTPUT_PINS)
        return found

    # Registers of the bridge and the register file that the change reads
    mask = (1 << VECTORS) - 1
    write_data = [register(f"u_apb_bridge.acc_wdata[{4 + i}]") for i in range(4)]
    data_nets = [cells[cell][1]["Q"] for cell in write_data]
    read_data = [register(f"u_apb_bridge.core_rdata[{4 + i}]") for i in range(4)]
    error = register("u_apb_bridge.core_err")
    enable = register("u_regs.enable")
    for cell in read_data + [error]:
        if cells[cell][1]["D"] in {n for c in cone(cells[cell][1]["D"]) for n in cells[c][1].values()} & {cells[cell][1].get("Q")}:
            fail(f"{cell} holds its own value through D, so a term added to D would change the hold")

    # Nets that the change joins, found by random-vector function match on
    # the routed netlist. The address of USER_CTRL is word 10.
    logic = Logic(cells, nets, functions)
    addresses = [random.choice([10, 10, 10, 10, 1, 2, 8, 9, 11, 14, 26, 42, 74, 138, 266, 522, random.getrandbits(10)])
                 for _ in range(VECTORS)]
    fixed = {f"u_apb_bridge.acc_addr[{bit}]": vector((a >> bit) & 1 for a in addresses) for bit in range(10)}
    for name in ("acc_valid", "acc_write"):
        if f"u_apb_bridge.{name}" not in nets:
            fail(f"no net u_apb_bridge.{name}")
    valid = random.getrandbits(VECTORS)
    write = random.getrandbits(VECTORS)
    fixed["u_apb_bridge.acc_valid"] = valid
    fixed["u_apb_bridge.acc_write"] = write
    value = logic.evaluate(fixed)
    values = {net: value(net) for net in logic.driver}
    strobe_nets = [net for net, result in values.items() if result == ~(valid & write) & mask]
    if not strobe_nets:
        fail("no net of the register file computes !(acc_valid & acc_write)")
    strobe_n_source = min(strobe_nets, key=lambda net: (high(net), len(loads(net))))

    # USER_CTRL's select from two nets of the address decode: two that are
    # both 1 at word 10 join in a nand2, two that are both 0 in a nor2. The
    # nets are evaluated on all 1,024 addresses, twice with other random
    # inputs, so that only those of the address alone are taken.
    table = [{}, {}]
    for run in range(2):
        for base in range(0, 1024, VECTORS):
            every = {f"u_apb_bridge.acc_addr[{bit}]": vector(((base + k) >> bit) & 1 for k in range(VECTORS))
                     for bit in range(10)}
            check = logic.evaluate(every)
            for net in logic.driver:
                table[run][net] = table[run].get(net, 0) | check(net) << base
    every_address = (1 << 1024) - 1
    word = 1 << 10
    literals = {}
    for net, result in table[0].items():
        if table[1][net] != result or result in (0, every_address) or net.startswith("spare_"):
            continue
        polarity = "+" if result & word else "-"
        function = result if polarity == "+" else ~result & every_address
        key = (polarity, function)
        if key not in literals or (high(net), len(loads(net))) < (high(literals[key]), len(loads(literals[key]))):
            literals[key] = net
    found = sorted((high(first) + high(second), len(loads(first)) + len(loads(second)), polarity, first, second)
                   for (polarity, one), first in literals.items() for (other_polarity, two), second in literals.items()
                   if polarity == other_polarity and first < second and one & two == word)
    decode = found[0][2:] if found else None
    if decode is None:
        blockers.append("no pair of nets of the register file decodes word 10 alone")

    # The pair-127 hold term of usr_ready and the port's user number
    pairs_in = [random.choice([127, 127, 127, 126, 63, 0, 125, 111, 95, random.getrandbits(7)]) for _ in range(VECTORS)]
    for bit in range(7):
        if f"usr_pair[{bit}]" not in nets:
            fail(f"no port usr_pair[{bit}]")
    value = logic.evaluate({f"usr_pair[{bit}]": vector((p >> bit) & 1 for p in pairs_in) for bit in range(7)})
    last = vector(p == 127 for p in pairs_in)
    last_nets = [net for net in logic.driver if value(net) == last]
    not_last_nets = [net for net in logic.driver if value(net) == ~last & mask]
    capture = register("u_spec_buffer.in_valid")
    ready_flop = register("u_spec_buffer.usr_ready")
    ready_cone = cone(cells[ready_flop][1]["D"], 200)
    hold_loads = [(cell, pin, net) for net in not_last_nets for cell, pin in loads(net) if cell in ready_cone]
    if len(hold_loads) != 1 or not last_nets:
        fail(f"the pair-127 term of usr_ready was found {len(hold_loads)} times")
    hold_gate, hold_pin, _ = hold_loads[0]
    last_net = min(last_nets, key=lambda net: len(loads(net)))
    user_nets = [cells[register(f"u_spec_buffer.in_user[{bit}]")][1]["D"] for bit in range(2)]

    users_ready = [register(f"u_spec_buffer.users_ready[{u}]") for u in range(4)]
    ready_next = [cells[cell][1]["D"] for cell in users_ready]
    gathers = [cell for cell in cells if set(ready_next) <= set(cells[cell][1].values()) and cell not in users_ready]
    if len(gathers) != 1:
        fail(f"the MAC-start prediction gate that reads all four users_ready_next nets was found {len(gathers)} times")
    prediction = gathers[0]
    taken = [register(f"u_spec_buffer.users_taken[{u}]") for u in range(4)]
    in_use = [register(f"u_spec_buffer.inuse_valid[{u}]") for u in range(4)]
    take_nets = [cells[cell][1]["D"] for cell in taken]
    in_use_gates = []
    for u in range(4):
        gate = driver_of(cells[in_use[u]][1]["D"])
        if gate is None or take_nets[u] not in cells[gate][1].values():
            fail(f"the D gate of inuse_valid[{u}] does not read users_taken[{u}]'s D net")
        in_use_gates.append(gate)

    # New cells, each with the existing cells it joins
    change = []

    def new(name, kind, joins, group_with=None):
        change.append({"name": name, "kind": kind, "joins": joins, "group_with": group_with})

    if decode:
        joins = [driver_of(decode[1]) or enable, driver_of(decode[2]) or enable]
        new("USER_CTRL select", "nand2" if decode[0] == "+" else "nor2", joins)
        new("USER_CTRL select, inverter", "inv", joins, group_with="USER_CTRL select")
        new("USER_CTRL select, buffer", "buf", joins, group_with="USER_CTRL select")
    new("USER_CTRL write strobe", "nor2", [enable])
    new("USER_CTRL write strobe, buffer", "buf", [enable], group_with="USER_CTRL write strobe")
    for i in range(4):
        new(f"u_regs.user_off[{i}]", "flop", [enable, read_data[i], write_data[i]])
        new(f"user_off[{i}] load", "mux2", [enable], group_with=f"u_regs.user_off[{i}]")
    for u in range(4):
        new(f"users_ready_next[{u}] or", "nor2", [users_ready[u], prediction])
        new(f"users_ready_next[{u}] or, inverter", "inv", [users_ready[u], prediction], group_with=f"users_ready_next[{u}] or")
        new(f"users_taken[{u}] mask", "nand2", [taken[u], in_use_gates[u]])
        new(f"users_taken[{u}] mask, inverter", "inv", [taken[u], in_use_gates[u]], group_with=f"users_taken[{u}] mask")
    for low in range(2):
        new(f"port user_off[{2 * low}:{2 * low + 1}] select", "mux2", [capture])
    new("port user_off select", "mux2", [capture])
    new("in_valid discard", "nand2", [capture])
    new("in_valid discard, inverter", "inv", [capture], group_with="in_valid discard")
    new("pair-127 hold bypass", "nand2", [hold_gate])
    for i in range(4):
        new(f"core_rdata[{4 + i}] read term", "aoi21", [read_data[i]])
        new(f"core_rdata[{4 + i}] read term, inverter", "inv", [read_data[i]], group_with=f"core_rdata[{4 + i}] read term")
    new("core_err clear at word 10", "nand2", [error])
    new("core_err clear at word 10, inverter", "inv", [error], group_with="core_err clear at word 10")

    # Assignment: the closest pair of a new cell and a free spare of its kind
    # is taken first, over every cell of the change. A cell that must share
    # a group with another is placed once that one has its spare.
    used = set()
    by_name = {}
    centres = {}
    for cell in change:
        xs = [place(c)[0] for c in cell["joins"]]
        ys = [place(c)[1] for c in cell["joins"]]
        centres[cell["name"]] = (sum(xs) / len(xs), sum(ys) / len(ys))
    companions = defaultdict(list)
    for cell in change:
        if cell["group_with"]:
            companions[cell["group_with"]].append(cell["kind"])

    def room(group, kinds):
        left = defaultdict(int)
        for name, spare in spares.items():
            if spare["group"] == group and name not in used:
                left[spare["kind"]] += 1
        return all(left[kind] >= kinds.count(kind) for kind in kinds)

    waiting = list(change)
    while waiting:
        best = None
        for cell in waiting:
            if cell["group_with"] and cell["group_with"] not in by_name:
                continue
            group = spares[by_name[cell["group_with"]]["spare"]]["group"] if cell["group_with"] else None
            for name, spare in spares.items():
                if spare["kind"] != cell["kind"] or name in used or (group is not None and spare["group"] != group):
                    continue
                if companions[cell["name"]] and not room(spare["group"], companions[cell["name"]]):
                    continue
                distance = math.dist(spare["place"], centres[cell["name"]])
                if best is None or distance < best[0]:
                    best = (distance, cell, name)
        if best is None:
            for cell in waiting:
                blockers.append(f"no free spare {cell['kind']} for {cell['name']}")
            break
        distance, cell, name = best
        used.add(name)
        cell["spare"] = name
        cell["distance"] = distance
        by_name[cell["name"]] = cell
        waiting.remove(cell)

    out("Mapping of the change onto the top's spare cells")
    out("")
    out(f"{'new cell':40s} {'spare':20s} {'cell':18s} {'distance (um)':>13s}")
    for cell in change:
        if "spare" in cell:
            out(f"{cell['name']:40s} {cell['spare']:20s} {spares[cell['spare']]['cell']:18s} {cell['distance']:13.0f}")
    out("")
    kinds = defaultdict(int)
    for cell in change:
        kinds[cell["kind"]] += 1
    free = defaultdict(int)
    for name, spare in spares.items():
        free[spare["kind"]] += 1
    out(f"{'kind':8s} {'needed':>6s} {'spares':>6s}")
    for kind in sorted(free):
        out(f"{kind:8s} {kinds.get(kind, 0):6d} {free[kind]:6d}")
    out("")
    groups = sorted({spares[cell['spare']]['group'] for cell in change if 'spare' in cell})
    out("Spares of each group, used by the change or free")
    for group in sorted({spare["group"] for spare in spares.values()}):
        members = sorted(name for name, spare in spares.items() if spare["group"] == group)
        in_group = [name for name in members if name in used]
        free = [name.split("_", 2)[2] for name in members if name not in used and not spares[name]["kind"].startswith("tie")]
        out(f"  g{group:02d}: {len(in_group)} used, free {' '.join(free) if free else 'none'}")
    out("")
    out(f"groups used: {len(groups)} of {len({s['group'] for s in spares.values()})} ({', '.join(f'g{g:02d}' for g in groups)})")

    # Fanout of the nets that gain loads
    gains = defaultdict(int)
    gains[strobe_n_source] += 1
    if decode:
        for net in decode[1:]:
            gains[net] += 1
    for net in data_nets:
        gains[net] += 1
    for net in user_nets:
        gains[net] += 2 if net == user_nets[0] else 1
    gains[last_net] += 1
    for net, gain in gains.items():
        total = len(loads(net)) + gain
        verdict = "within" if total <= MAX_FANOUT else "over"
        out(f"fanout: {net} {len(loads(net))} + {gain} = {total}, {verdict} the limit of {MAX_FANOUT}")
        if total > MAX_FANOUT:
            blockers.append(f"{net} would drive {total} pins, over {MAX_FANOUT}")
    if decode:
        out(f"USER_CTRL select: {decode[1]} and {decode[2]}, both {'1' if decode[0] == '+' else '0'} at word 10 alone of all 1,024 addresses")
    out(f"access write inverted {strobe_n_source}, MAC-start prediction gate {prediction}")
    out(f"pair 127 {last_net}, its hold term {hold_gate}/{hold_pin}, port user {', '.join(user_nets)}")

    # Resets of the user_off flops: a net of the same source as CTRL.enable's
    # reset, with room, nearest to the flop
    def source(net):
        steps = 0
        while True:
            cell = driver_of(net)
            if cell is None or not re.match(r"sg13g2_(buf|inv)_", cells[cell][0]):
                return cell or net, steps
            net = cells[cell][1]["A"]
            steps += 1 if cells[cell][0].startswith("sg13g2_inv") else 0

    reset_source = source(cells[enable][1]["RESET_B"])
    reset_nets = {}
    reset_choice = {}
    for cell, (master, cell_pins) in cells.items():
        net = cell_pins.get("RESET_B")
        if net and master.startswith("sg13g2_sdf") and net not in reset_nets and driver_of(net):
            if source(net) == reset_source:
                reset_nets[net] = len(loads(net))
    for i in range(4):
        flop = by_name.get(f"u_regs.user_off[{i}]")
        if flop is None:
            continue
        spot = spares[flop["spare"]]["place"]
        roomy = [net for net, count in reset_nets.items() if count < MAX_FANOUT]
        if not roomy:
            blockers.append(f"no reset net of CTRL.enable's source has room for user_off[{i}]")
            continue
        near = min(roomy, key=lambda net: min(math.dist(spot, place(c)) for c, p in loads(net)))
        reset_nets[near] += 1
        reset_choice[i] = near
        distance = min(math.dist(spot, place(c)) for c, p in loads(near) if c in places)
        out(f"reset: user_off[{i}] on {near} ({reset_nets[near]} pins, {distance:.0f} um to its nearest pin)")

    # Netlist edits, pin by pin. A new net takes the name of the spare
    # output that drives it.
    edits = []

    def spare(name):
        return by_name[name]["spare"] if name in by_name else None

    def connect(cell, pin, net):
        if cell is None or net is None:
            return
        old = cells[cell][1].get(pin) if cell in cells else None
        edits.append((cell, pin, old, net))

    def output_net(cell, pin):
        existing = cells[cell][1].get(pin) if cell in cells else None
        return existing or f"{cell}_{pin.lower()}"

    select_n_net = None
    select_net = None
    # The select and the write strobe reach spares up to 300 um apart, so a
    # buffer of the group drives them.
    gate = spare("USER_CTRL select")
    invert = spare("USER_CTRL select, inverter")
    buffer = spare("USER_CTRL select, buffer")
    if decode and gate and invert and buffer:
        connect(gate, "A", decode[1])
        connect(gate, "B", decode[2])
        connect(gate, "Y", output_net(gate, "Y"))
        connect(invert, "A", output_net(gate, "Y"))
        connect(invert, "Y", output_net(invert, "Y"))
        select_n_net, select_net = output_net(gate, "Y"), output_net(invert, "Y")
        if decode[0] == "-":
            select_n_net, select_net = select_net, select_n_net
        connect(buffer, "A", select_net)
        connect(buffer, "X", output_net(buffer, "X"))
        select_net = output_net(buffer, "X")
    gate = spare("USER_CTRL write strobe")
    buffer = spare("USER_CTRL write strobe, buffer")
    strobe_net = None
    if gate and buffer and select_n_net:
        connect(gate, "A", select_n_net)
        connect(gate, "B", strobe_n_source)
        connect(gate, "Y", output_net(gate, "Y"))
        connect(buffer, "A", output_net(gate, "Y"))
        connect(buffer, "X", output_net(buffer, "X"))
        strobe_net = output_net(buffer, "X")
    for i in range(4):
        flop = spare(f"u_regs.user_off[{i}]")
        load = spare(f"user_off[{i}] load")
        if None in (flop, load):
            continue
        connect(load, "A0", output_net(flop, "Q"))
        connect(load, "A1", data_nets[i])
        connect(load, "S", strobe_net)
        connect(load, "X", output_net(load, "X"))
        connect(flop, "D", output_net(load, "X"))
        connect(flop, "RESET_B", reset_choice.get(i))
        connect(flop, "Q_N", output_net(flop, "Q_N"))
    for u in range(4):
        gate = spare(f"users_ready_next[{u}] or")
        invert = spare(f"users_ready_next[{u}] or, inverter")
        load = spare(f"user_off[{u}] load")
        if None in (gate, invert, load):
            continue
        connect(gate, "A", ready_next[u])
        connect(gate, "B", output_net(load, "X"))
        connect(gate, "Y", output_net(gate, "Y"))
        connect(invert, "A", output_net(gate, "Y"))
        connect(invert, "Y", output_net(invert, "Y"))
        connect(users_ready[u], "D", output_net(invert, "Y"))
        for pin, net in cells[prediction][1].items():
            if net == ready_next[u]:
                connect(prediction, pin, output_net(invert, "Y"))
        gate = spare(f"users_taken[{u}] mask")
        invert = spare(f"users_taken[{u}] mask, inverter")
        flop = spare(f"u_regs.user_off[{u}]")
        if None in (gate, invert, flop):
            continue
        connect(gate, "A", take_nets[u])
        connect(gate, "B", output_net(flop, "Q_N"))
        connect(gate, "Y", output_net(gate, "Y"))
        connect(invert, "A", output_net(gate, "Y"))
        connect(invert, "Y", output_net(invert, "Y"))
        connect(taken[u], "D", output_net(invert, "Y"))
        for pin, net in cells[in_use_gates[u]][1].items():
            if net == take_nets[u]:
                connect(in_use_gates[u], pin, output_net(invert, "Y"))
    first = [spare(f"port user_off[{2 * low}:{2 * low + 1}] select") for low in range(2)]
    second = spare("port user_off select")
    for low in range(2):
        if None in (first[low], spare(f"u_regs.user_off[{2 * low}]"), spare(f"u_regs.user_off[{2 * low + 1}]")):
            continue
        connect(first[low], "A0", output_net(spare(f"u_regs.user_off[{2 * low}]"), "Q_N"))
        connect(first[low], "A1", output_net(spare(f"u_regs.user_off[{2 * low + 1}]"), "Q_N"))
        connect(first[low], "S", user_nets[0])
        connect(first[low], "X", output_net(first[low], "X"))
        connect(second, f"A{low}", output_net(first[low], "X"))
    connect(second, "S", user_nets[1])
    connect(second, "X", output_net(second, "X"))
    discard = spare("in_valid discard")
    invert = spare("in_valid discard, inverter")
    if None not in (discard, invert, second):
        connect(discard, "A", cells[capture][1]["D"])
        connect(discard, "B", output_net(second, "X"))
        connect(discard, "Y", output_net(discard, "Y"))
        connect(invert, "A", output_net(discard, "Y"))
        connect(invert, "Y", output_net(invert, "Y"))
        connect(capture, "D", output_net(invert, "Y"))
    bypass = spare("pair-127 hold bypass")
    if None not in (bypass, second):
        connect(bypass, "A", last_net)
        connect(bypass, "B", output_net(second, "X"))
        connect(bypass, "Y", output_net(bypass, "Y"))
        connect(hold_gate, hold_pin, output_net(bypass, "Y"))
    for i in range(4):
        term = spare(f"core_rdata[{4 + i}] read term")
        invert = spare(f"core_rdata[{4 + i}] read term, inverter")
        flop = spare(f"u_regs.user_off[{i}]")
        if None in (term, invert, flop):
            continue
        connect(term, "A1", select_net)
        connect(term, "A2", output_net(flop, "Q"))
        connect(term, "B1", cells[read_data[i]][1]["D"])
        connect(term, "Y", output_net(term, "Y"))
        connect(invert, "A", output_net(term, "Y"))
        connect(invert, "Y", output_net(invert, "Y"))
        connect(read_data[i], "D", output_net(invert, "Y"))

    # core_err's D with word 10 taken out: D & !select
    clear = spare("core_err clear at word 10")
    invert = spare("core_err clear at word 10, inverter")
    if None not in (clear, invert, select_n_net):
        connect(clear, "A", cells[error][1]["D"])
        connect(clear, "B", select_n_net)
        connect(clear, "Y", output_net(clear, "Y"))
        connect(invert, "A", output_net(clear, "Y"))
        connect(invert, "Y", output_net(invert, "Y"))
        connect(error, "D", output_net(invert, "Y"))

    # What the change leaves alone: no clock pin, no scan pin and no port
    # is rewired, and every net that it joins lies on Metal1 to Metal4 or is
    # new
    touched = set()
    for cell, pin, old, net in edits:
        if old:
            touched.add(old)
        touched.add(net)
    new_nets = sorted(net for net in touched if net not in nets)
    for cell, pin, old, net in edits:
        if pin in ("CLK", "SCD", "SCE", "GATE"):
            blockers.append(f"{cell}/{pin} would be rewired")
    for net in sorted(touched):
        if net in pins:
            blockers.append(f"port {net} would be rewired")
        high = sorted(wiring.get(net, set()) - set(CHANGE_LAYERS))
        if high:
            blockers.append(f"{net} has wiring on {', '.join(high)}, which the change would route again")
    # Nets whose Metal1 or Metal2 wires pass over or beside a rewired spare
    # pin can shut it in, so they are routed again with the touched nets.
    # Nets that already reach the cell, its clock, scan and chain nets, keep
    # their wires.
    # Each rewired pin of a spare, widened by the reach of a via on it
    boxes = []
    reach = VIA_REACH / unit
    for cell, pin in sorted({(cell, pin) for cell, pin, old, net in edits if cell.startswith("spare_")}):
        master, orient = masters[cell]
        size, shapes = lef_cells[master]
        if not shapes.get(pin):
            fail(f"{master} has no Metal1 shape for pin {pin}")
        for rect in shapes[pin]:
            x1, y1, x2, y2 = placed_rect(rect, places[cell], size, orient)
            boxes.append(((x1 - reach) * unit, (y1 - reach) * unit, (x2 + reach) * unit, (y2 + reach) * unit))
    rewired = {cell for cell, pin, old, net in edits if cell.startswith("spare_")}
    own = {net for cell in rewired for net in cells[cell][1].values()}
    crossing = sorted(net for net, rects in lows.items()
                      if net not in touched and net not in own and not net.startswith(("VDD", "VSS"))
                      and any(r[2] > b[0] and r[0] < b[2] and r[3] > b[1] and r[1] < b[3] for r in rects for b in boxes))
    for net in crossing:
        high = sorted(wiring.get(net, set()) - set(CHANGE_LAYERS))
        if high:
            blockers.append(f"{net} crosses a rewired spare and has wiring on {', '.join(high)}")
    out(f"crossing: {len(crossing)} nets come within {reach:.2f} um of the rewired spare pins on Metal1 or Metal2 and are routed again")

    flops = [spare(f"u_regs.user_off[{i}]") for i in range(4)]
    for flop in flops:
        if flop is None:
            continue
        clock = cells[flop][1].get("CLK")
        clock_root = clock
        while driver_of(clock_root) and not cells[driver_of(clock_root)][0].startswith("sg13g2_sdf"):
            inputs = [n for p, n in cells[driver_of(clock_root)][1].items() if p not in OUTPUT_PINS]
            if len(inputs) != 1:
                break
            clock_root = inputs[0]
        out(f"clock: {flop} keeps its leaf {clock}, traced to {clock_root}; chain link {cells[flop][1].get('SCD')} -> Q {cells[flop][1].get('Q')} kept")
        if clock_root != "clk":
            blockers.append(f"{flop} is clocked from {clock_root}, not clk")
    out("ports: none rewired; the change reads apb_pwdata[7:4] through the bridge's acc_wdata[7:4]")

    out("")
    out("Netlist edits (cell, pin, net before, net after)")
    for cell, pin, old, net in edits:
        out(f"  {cell:34s} {pin:7s} {old or '-':36s} {net}")
    out("")
    out("Nets routed again because they cross a rewired spare cell")
    for net in crossing:
        out(f"  {net}")
    out("")
    out(f"nets touched: {len(touched)}, of which {len(new_nets)} new and {len(touched) - len(new_nets)} existing")
    out(f"nets routed again: {len(touched) + len(crossing)}, the {len(touched)} touched and {len(crossing)} crossing")
    out("")
    for text in blockers:
        out(f"blocked: {text}")
    verdict = "PLAN BLOCKED" if blockers else "PLAN OK"
    out(f"{verdict}: {len(change)} cells on {len(used)} spares in {len(groups)} groups, {len(touched)} nets touched, "
        f"{len(touched) + len(crossing)} routed again, {len(blockers)} blockers")
    with open(args.output, "w") as handle:
        handle.write("\n".join(report) + "\n")
    if args.edits and not blockers:
        with open(args.edits, "w") as handle:
            for cell, pin, old, net in edits:
                handle.write(f"edit {cell} {pin} {old or '-'} {net}\n")
            for net in crossing:
                handle.write(f"route {net}\n")
    print("\n".join(report[-(len(blockers) + 1):]))
    sys.exit(1 if blockers else 0)


if __name__ == "__main__":
    main()
