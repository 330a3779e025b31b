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


def read_def(path):
    places = {}
    pins = {}
    wiring = defaultdict(set)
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
                net = def_name(match.group(1))
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", line):
                wiring[net].add(layer)
    if not places or not pins:
        fail(f"{path} has no placed components or no pins")
    return places, pins, wiring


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
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    random.seed(1)
    cells, nets = read_netlist(args.netlist)
    places, pins, wiring = read_def(args.def_file)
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

    def place(cell):
        if cell not in places:
            fail(f"{cell} is not placed in the DEF")
        return places[cell]

    # Nets that the change joins, found by register name and by function
    logic = Logic(cells, nets, functions)
    addresses = [random.choice([1, 1, 1, 0, 2, 3, 5, 9, 17, 33, 65, 129, 257, 513, random.getrandbits(10)])
                 for _ in range(VECTORS)]
    fixed = {f"u_apb_bridge.acc_addr[{bit}]": vector((a >> bit) & 1 for a in addresses) for bit in range(10)}
    valid = random.getrandbits(VECTORS)
    write = random.getrandbits(VECTORS)
    for name in ("acc_addr[0]", "acc_valid", "acc_write"):
        if f"u_apb_bridge.{name}" not in nets:
            fail(f"no net u_apb_bridge.{name}")
    fixed["u_apb_bridge.acc_valid"] = valid
    fixed["u_apb_bridge.acc_write"] = write
    value = logic.evaluate(fixed)
    mask = (1 << VECTORS) - 1
    select = vector(a == 1 for a in addresses)
    wanted = {"select": select, "strobe": select & valid & write, "strobe_n": ~(select & valid & write) & mask}
    found = defaultdict(list)
    for net in logic.driver:
        result = value(net)
        for key, target in wanted.items():
            if result == target:
                found[key].append(net)
    for key in wanted:
        if not found[key]:
            fail(f"no net of the register file computes the CTRL {key}")
    select_net = min(found["select"], key=lambda net: len(loads(net)))

    pairs = [random.choice([127, 127, 127, 126, 63, 0, 125, 111, 95, random.getrandbits(7)]) for _ in range(VECTORS)]
    for bit in range(7):
        if f"usr_pair[{bit}]" not in nets:
            fail(f"no port usr_pair[{bit}]")
    value = logic.evaluate({f"usr_pair[{bit}]": vector((p >> bit) & 1 for p in pairs) for bit in range(7)})
    last = vector(p == 127 for p in pairs)
    last_nets = [net for net in logic.driver if value(net) == last]
    not_last_nets = [net for net in logic.driver if value(net) == ~last & mask]
    capture = register("u_spec_buffer.in_valid")
    ready_flop = register("u_spec_buffer.usr_ready")
    ready_cone = set()
    frontier = [cells[ready_flop][1]["D"]]
    while frontier and len(ready_cone) < 200:
        net = frontier.pop()
        cell = driver_of(net)
        if cell is None or cell in ready_cone or cells[cell][0].startswith("sg13g2_sdf"):
            continue
        ready_cone.add(cell)
        frontier.extend(n for p, n in cells[cell][1].items() if p not in OUTPUT_PINS)
    hold_loads = [(cell, pin, net) for net in not_last_nets for cell, pin in loads(net) if cell in ready_cone]
    if len(hold_loads) != 1 or not last_nets:
        fail(f"the pair-127 term of usr_ready was found {len(hold_loads)} times")
    hold_gate, hold_pin, _ = hold_loads[0]
    last_net = min(last_nets, key=lambda net: len(loads(net)))
    user_nets = [cells[register(f"u_spec_buffer.in_user[{bit}]")][1]["D"] for bit in range(2)]
    strobe_n_net = min(found["strobe_n"], key=lambda net: len(loads(net)))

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
    read_data = [register(f"u_apb_bridge.core_rdata[{bit}]") for bit in range(8, 12)]
    enable = register("u_regs.enable")
    hold_zero = register("u_apb_bridge.hold_wdata[0]")
    access_zero = register("u_apb_bridge.acc_wdata[0]")

    # New cells, each with the existing cells it joins
    change = []

    def new(name, kind, joins, group_with=None):
        change.append({"name": name, "kind": kind, "joins": joins, "group_with": group_with})

    for i in range(4):
        new(f"u_apb_bridge.hold_wdata[{8 + i}]", "flop", [hold_zero])
    for i in range(4):
        new(f"u_apb_bridge.acc_wdata[{8 + i}]", "flop", [access_zero])
    for i in range(4):
        new(f"u_regs.user_off[{i}]", "flop", [enable, read_data[i]])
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
    new("CTRL select buffer", "buf", [read_data[0], read_data[3]])
    for i in range(4):
        new(f"core_rdata[{8 + i}] read term", "aoi21", [read_data[i]])
        new(f"core_rdata[{8 + i}] read term, inverter", "inv", [read_data[i]], group_with=f"core_rdata[{8 + i}] read term")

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
    gains[select_net] += 1
    gains[strobe_n_net] += 4
    for net in user_nets:
        gains[net] += 2 if net == user_nets[0] else 1
    gains[last_net] += 1
    for net, gain in gains.items():
        total = len(loads(net)) + gain
        verdict = "within" if total <= MAX_FANOUT else "over"
        out(f"fanout: {net} {len(loads(net))} + {gain} = {total}, {verdict} the limit of {MAX_FANOUT}")
        if total > MAX_FANOUT:
            blockers.append(f"{net} would drive {total} pins, over {MAX_FANOUT}")
    out(f"CTRL select {select_net}, write strobe inverted {strobe_n_net}, MAC-start prediction gate {prediction}")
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

    # Clocks of the new registers
    def clock_room(reference):
        leaf = cells[reference][1]["CLK"]
        buffer = driver_of(leaf)
        root = cells[buffer][1].get("A") if buffer else None
        siblings = [net for cell, pin in loads(root) for net in [cells[cell][1].get("X") or cells[cell][1].get("Y")]] if root else []
        room = {net: MAX_FANOUT - len(loads(net)) for net in siblings if net}
        return leaf, room

    for label, reference, count in (("hold_wdata, pclk behind the capture gate", hold_zero, 4),
                                    ("acc_wdata, clk behind the access gate", access_zero, 4)):
        leaf, room = clock_room(reference)
        total = sum(max(0, r) for r in room.values())
        out(f"clock: {label}: leaves {', '.join(f'{n} {r} free' for n, r in sorted(room.items()))}")
        if total < count:
            out(f"clock: {label}: {total} free pins on the neighbours' leaves for {count} flops, so the rest hang one stage earlier")

    # Chains: a flop that becomes a pclk register sits in a clk chain
    out("chain: the four hold_wdata flops become pclk registers, and each spare flop's chain link runs through a clk chain")

    # Ports that the change reads
    for bit in range(8, 12):
        port = f"apb_pwdata[{bit}]"
        if port not in pins:
            fail(f"no pin {port}")
        layer = pins[port]["layer"]
        below = sorted(wiring.get(port, set()))
        reachable = layer in CHANGE_LAYERS or any(l in CHANGE_LAYERS for l in below)
        out(f"port: {port} pin on {layer}, wiring on {', '.join(below) if below else 'no layer'}, loads {len(loads(port))}")
        if not reachable:
            lower = LAYER_ORDER.index(layer)
            needed = []
            for index in range(lower, LAYER_ORDER.index("Metal4"), -1):
                upper, under = LAYER_ORDER[index], LAYER_ORDER[index - 1]
                needed.append(VIAS_BETWEEN[(under, upper)])
                if under != "Metal4":
                    needed.append(under)
            blockers.append(f"{port} ends at its {layer} pin and reaching it needs {', '.join(needed)}")

    # Netlist edits, pin by pin. A new net takes the name of the spare
    # output that drives it.
    edits = []

    def spare(name):
        return by_name[name]["spare"] if name in by_name else None

    def connect(cell, pin, net):
        if cell is None:
            return
        old = cells[cell][1].get(pin) if cell in cells else None
        edits.append((cell, pin, old, net))

    def output_net(cell, pin):
        existing = cells[cell][1].get(pin) if cell in cells else None
        return existing or f"{cell}_{pin.lower()}"

    hold_root = None
    leaf, room = clock_room(hold_zero)
    if leaf:
        hold_root = cells[driver_of(leaf)][1]["A"]
    access_leaves = sorted(clock_room(access_zero)[1].items(), key=lambda item: -item[1])
    for i in range(4):
        hold = spare(f"u_apb_bridge.hold_wdata[{8 + i}]")
        access = spare(f"u_apb_bridge.acc_wdata[{8 + i}]")
        flop = spare(f"u_regs.user_off[{i}]")
        load = spare(f"user_off[{i}] load")
        if None in (hold, access, flop, load):
            continue
        connect(hold, "CLK", hold_root)
        connect(hold, "D", f"apb_pwdata[{8 + i}]")
        leaf_net = next(net for net, free in access_leaves if free > 0)
        access_leaves = [(net, free - (net == leaf_net)) for net, free in access_leaves]
        connect(access, "CLK", leaf_net)
        connect(access, "D", output_net(hold, "Q"))
        connect(load, "A0", output_net(access, "Q"))
        connect(load, "A1", output_net(flop, "Q"))
        connect(load, "S", strobe_n_net)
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
        connect(first[low], "A0", output_net(spare(f"u_regs.user_off[{2 * low}]"), "Q_N"))
        connect(first[low], "A1", output_net(spare(f"u_regs.user_off[{2 * low + 1}]"), "Q_N"))
        connect(first[low], "S", user_nets[0])
        connect(first[low], "X", output_net(first[low], "X"))
        connect(second, f"A{low}", output_net(first[low], "X"))
    connect(second, "S", user_nets[1])
    connect(second, "X", output_net(second, "X"))
    discard = spare("in_valid discard")
    invert = spare("in_valid discard, inverter")
    connect(discard, "A", cells[capture][1]["D"])
    connect(discard, "B", output_net(second, "X"))
    connect(discard, "Y", output_net(discard, "Y"))
    connect(invert, "A", output_net(discard, "Y"))
    connect(invert, "Y", output_net(invert, "Y"))
    connect(capture, "D", output_net(invert, "Y"))
    bypass = spare("pair-127 hold bypass")
    connect(bypass, "A", last_net)
    connect(bypass, "B", output_net(second, "X"))
    connect(bypass, "Y", output_net(bypass, "Y"))
    connect(hold_gate, hold_pin, output_net(bypass, "Y"))

    buffer = spare("CTRL select buffer")
    connect(buffer, "A", select_net)
    connect(buffer, "X", output_net(buffer, "X"))
    for i in range(4):
        term = spare(f"core_rdata[{8 + i}] read term")
        invert = spare(f"core_rdata[{8 + i}] read term, inverter")
        flop = spare(f"u_regs.user_off[{i}]")
        connect(term, "A1", output_net(buffer, "X"))
        connect(term, "A2", output_net(flop, "Q"))
        connect(term, "B1", cells[read_data[i]][1]["D"])
        connect(term, "Y", output_net(term, "Y"))
        connect(invert, "A", output_net(term, "Y"))
        connect(invert, "Y", output_net(invert, "Y"))
        connect(read_data[i], "D", output_net(invert, "Y"))

    touched = set()
    for cell, pin, old, net in edits:
        if old:
            touched.add(old)
        touched.add(net)
    new_nets = sorted(net for net in touched if net not in nets)
    out("")
    out("Netlist edits (cell, pin, net before, net after)")
    for cell, pin, old, net in edits:
        out(f"  {cell:34s} {pin:7s} {old or '-':36s} {net}")
    out("")
    out(f"nets touched: {len(touched)}, of which {len(new_nets)} new and {len(touched) - len(new_nets)} existing")
    out("")
    for text in blockers:
        out(f"blocked: {text}")
    verdict = "PLAN BLOCKED" if blockers else "PLAN OK"
    out(f"{verdict}: {len(change)} cells on {len(used)} spares in {len(groups)} groups, {len(touched)} nets touched, {len(blockers)} blockers")
    with open(args.output, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[-(len(blockers) + 1):]))
    sys.exit(1 if blockers else 0)


if __name__ == "__main__":
    main()
