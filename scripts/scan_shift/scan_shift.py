#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py
# Scan chain trace, shift testbench and judgement
# ----------------------------------------------------------------------------
"""Trace the scan chains of a gate-level netlist, write a shift testbench
for them, and judge what the simulator saw.

    scan_shift.py bench --top fdic --out DIR NETLIST...
    scan_shift.py judge DIR...
    scan_shift.py cut --top fdic_part --chain 0 --link 100 -o BAD.v NETLIST
"""

import argparse
import json
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as vlog  # noqa: E402

NAME = "scan_shift"

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"

ALTERNATING = 32
MARGIN = 64
SEED = 20


class TraceError(Exception):
    pass


def finish(passed, message):
    print(f"CHECK {'PASS' if passed else 'FAIL'} {NAME}: {message}")
    sys.exit(0 if passed else 1)


# ============================================================================
# Cell kinds
# ============================================================================

def is_scan_flop(master):
    return master.startswith("sg13g2_sdf")


def is_register(master):
    return master.startswith(("sg13g2_df", "sg13g2_sdf", "sg13g2_dl")) and not master.startswith("sg13g2_dly")


def pass_through(master):
    """Input pin, output pin and inversion of a buffer or inverter."""
    if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
        return "A", "X", False
    if master.startswith("sg13g2_inv_"):
        return "A", "Y", True
    return None


def port_base(bit):
    return bit.split("[", 1)[0]


# ============================================================================
# Trace
# ============================================================================

class Tracer:
    def __init__(self, modules, top):
        if top not in modules:
            raise TraceError(f"no module {top} in the netlists")
        self.modules = modules
        self.top = top
        self.nets = {}
        self.cache = {}

    def connectivity(self, name):
        if name not in self.nets:
            self.nets[name] = vlog.Nets(self.modules[name])
        return self.nets[name]

    def scan_sinks(self, module_name, net):
        """Chain elements that a net reaches through buffers and inverters."""
        nets = self.connectivity(module_name)
        found = []
        seen = set()
        waiting = [(net, False)]
        while waiting:
            current, inverted = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            for bit, direction in nets.ports.get(current, []):
                if direction == "output" and port_base(bit) == SCAN_OUT:
                    found.append(("port", bit, None, inverted))
            for instance, pin, offset in nets.pins.get(current, []):
                master = instance.master
                if master in self.modules:
                    child = self.modules[master]
                    if pin == SCAN_IN and child.directions.get(pin) == "input":
                        found.append(("block", instance, child.bits(pin)[offset], inverted))
                elif is_scan_flop(master) and pin == "SCD":
                    found.append(("flop", instance, None, inverted))
                else:
                    kind = pass_through(master)
                    if kind and pin == kind[0]:
                        output = nets.pin_net(instance, kind[1])
                        if output is not None:
                            waiting.append((output, inverted ^ kind[2]))
        return found

    def enable_source(self, module_name, net):
        """Port that drives a net through buffers and inverters."""
        nets = self.connectivity(module_name)
        inverted = False
        for _ in range(1000):
            for bit, direction in nets.ports.get(net, []):
                if direction == "input":
                    return bit, inverted
            drivers = []
            for instance, pin, offset in nets.pins.get(net, []):
                kind = pass_through(instance.master)
                if kind and pin == kind[1]:
                    drivers.append((instance, kind))
            if len(drivers) != 1:
                return net, inverted
            instance, kind = drivers[0]
            net = nets.pin_net(instance, kind[0])
            inverted ^= kind[2]
        return net, inverted

    def trace(self, module_name, start_bit):
        """Elements from an input port bit to a scan output bit."""
        key = (module_name, start_bit)
        if key in self.cache:
            return self.cache[key]
        nets = self.connectivity(module_name)
        outputs = [(nets.net(start_bit), False)]
        result = {"flops": 0, "segments": [], "inverted": False, "end": None, "faults": [],
                  "members": []}
        own = 0
        inverted = False
        for _ in range(200000):
            sinks = [sink[:3] + (sink[3] ^ parity,)
                     for net, parity in outputs for sink in self.scan_sinks(module_name, net)]
            if not sinks:
                where = result["members"][-1] if result["members"] else start_bit
                result["faults"].append(f"{module_name}: chain from {start_bit} stops after {where}")
                break
            if len(sinks) > 1:
                names = ", ".join(sink[1] if sink[0] == "port" else sink[1].name for sink in sinks)
                result["faults"].append(f"{module_name}: chain from {start_bit} forks to {names}")
                break
            kind, element, entry, parity = sinks[0]
            inverted ^= parity
            if kind == "port":
                result["end"] = element
                break
            if kind == "flop":
                if element.name in result["members"]:
                    result["faults"].append(f"{module_name}: chain from {start_bit} loops at {element.name}")
                    break
                own += 1
                result["members"].append(element.name)
                source, enable_inverted = self.enable_source(module_name, nets.pin_net(element, "SCE"))
                if source != SCAN_ENABLE or enable_inverted:
                    result["faults"].append(f"{module_name}: {element.name} has SCE from {source}"
                                            f"{' inverted' if enable_inverted else ''}")
                outputs = [(nets.pin_net(element, pin), pin == "Q_N") for pin in ("Q", "Q_N")
                           if nets.pin_net(element, pin) is not None]
                if not outputs:
                    result["faults"].append(f"{module_name}: {element.name} has no output net")
                    break
                continue
            # A hardened block: its own chain, then on from its output pin
            inner = self.trace(element.master, entry)
            if own:
                result["segments"].append((module_name, own))
                own = 0
            chain_name = entry[entry.find("[") + 1:-1] if "[" in entry else entry
            result["segments"].append((f"{element.name} chain {chain_name}", inner["flops"]))
            result["flops"] += inner["flops"]
            result["faults"].extend(f"{element.name}: {fault}" for fault in inner["faults"])
            result["members"].append(element.name)
            inverted ^= inner["inverted"]
            source, enable_inverted = self.enable_source(module_name, nets.pin_net(element, SCAN_ENABLE))
            if source != SCAN_ENABLE or enable_inverted:
                result["faults"].append(f"{module_name}: {element.name} has scan_en from {source}")
            if inner["end"] is None:
                break
            child = self.modules[element.master]
            end_base = port_base(inner["end"])
            net = nets.pin_net(element, end_base, child.bits(end_base).index(inner["end"]))
            if net is None:
                result["faults"].append(f"{module_name}: {element.name} pin {inner['end']} is open")
                break
            outputs = [(net, False)]
        if own:
            result["segments"].append((module_name, own))
        result["flops"] += own
        result["inverted"] = inverted
        self.cache[key] = result
        return result

    def registers(self, module_name):
        """Scan flops, plain registers and hardened block copies of a module."""
        scan = []
        plain = []
        blocks = []
        for instance in self.modules[module_name].instances:
            if instance.master in self.modules:
                blocks.append(instance)
            elif is_scan_flop(instance.master):
                scan.append(instance.name)
            elif is_register(instance.master):
                plain.append(instance.name)
        return scan, plain, blocks


def trace_design(tracer):
    top = tracer.modules[tracer.top]
    if SCAN_IN not in top.directions or SCAN_OUT not in top.directions:
        raise TraceError(f"{tracer.top} has no {SCAN_IN} or {SCAN_OUT} port")
    chains = []
    faults = []
    for index, bit in enumerate(reversed(top.bits(SCAN_IN))):
        result = tracer.trace(tracer.top, bit)
        expected = f"{SCAN_OUT}[{index}]" if top.ranges.get(SCAN_OUT) else SCAN_OUT
        chain_faults = list(result["faults"])
        if result["end"] is not None and result["end"] != expected:
            chain_faults.append(f"{bit} reaches {result['end']}, not {expected}")
        chains.append({
            "index": index,
            "input": bit,
            "output": result["end"],
            "flops": result["flops"] if not chain_faults else None,
            "reached": result["flops"],
            "inverted": result["inverted"],
            "segments": result["segments"],
            "faults": chain_faults,
        })
        faults.extend(chain_faults)

    # Every register of every level on some chain
    on_chain = {}
    for (module_name, _), result in tracer.cache.items():
        on_chain.setdefault(module_name, set()).update(result["members"])
    for module_name in [tracer.top] + sorted({i.master for i in top.instances if i.master in tracer.modules}):
        scan, plain, blocks = tracer.registers(module_name)
        off = [name for name in scan + [block.name for block in blocks]
               if name not in on_chain.get(module_name, set())]
        if off:
            faults.append(f"{module_name}: {len(off)} scan elements on no chain, first {off[0]}")
        if plain:
            faults.append(f"{module_name}: {len(plain)} registers without scan, first {plain[0]}")
    return chains, faults


# ============================================================================
# Testbench
# ============================================================================

def write_bench(args):
    try:
        modules = vlog.read(args.netlist)
        tracer = Tracer(modules, args.top)
        chains, faults = trace_design(tracer)
    except (vlog.NetlistError, TraceError) as error:
        sys.exit(f"bench not written: {error}")
    top = modules[args.top]

    for chain in chains:
        parts = ", ".join(f"{name} {count}" for name, count in chain["segments"])
        length = chain["flops"] if chain["flops"] is not None else f"broken after {chain['reached']}"
        print(f"traced chain {chain['index']}: {length} flops ({parts})"
              f"{', inverted' if chain['inverted'] else ''}")
    for fault in faults:
        print(f"trace fault: {fault}")

    # A broken chain has no length of its own. The run is then sized for all
    # flops that the trace reached, as if they stood in one chain.
    known = [chain["flops"] for chain in chains if chain["flops"] is not None]
    bound = max(known) if known and len(known) == len(chains) else \
        sum(chain["reached"] for chain in chains) + len(chains)
    cycles = ALTERNATING + 2 * bound + MARGIN

    width = len(chains)
    generator = random.Random(SEED)
    columns = []
    for chain in chains:
        bits = [(cycle + chain["index"]) % 2 for cycle in range(ALTERNATING)]
        bits += [generator.randint(0, 1) for _ in range(cycles - ALTERNATING)]
        columns.append(bits)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "pattern.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(columns[index][cycle]) for index in reversed(range(width))) + "\n")

    controls = {}
    for name in args.clock:
        controls[name] = "shift_clock"
    for name in args.reset_low:
        controls[name] = "reset_n"
    for name in args.high:
        controls[name] = "1'b1"
    for name in controls:
        if name not in top.directions:
            sys.exit(f"bench not written: {args.top} has no port {name}")

    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"    localparam int CYCLES = {cycles};",
        f"    localparam int WIDTH  = {width};",
        "",
        "    reg shift_clock = 1'b0;",
        "    reg reset_n     = 1'b0;",
        f"    reg [WIDTH-1:0] {SCAN_IN} = '0;",
        "    reg [WIDTH-1:0] pattern [0:CYCLES-1];",
        "    integer out_file;",
        "",
    ]
    connections = []
    for port, direction, bits in top.port_bits():
        declared = top.ranges.get(port)
        width_text = f"[{declared[0]}:{declared[1]}] " if declared else ""
        if port == SCAN_IN:
            pass
        elif port in controls:
            pass
        elif direction == "input":
            lines.append(f"    wire {width_text}{port} = '0;")
        else:
            lines.append(f"    wire {width_text}{port};")
        connections.append(f"        .{port}({controls.get(port, port)})")
    lines += [
        "",
        f"    {args.top} dut (",
        ",\n".join(connections),
        "    );",
        "",
        "    // Both clocks at the shift period, first rising edge at 20 ns",
        "    always #20 shift_clock = ~shift_clock;",
        "",
        "    initial begin",
        f"        $readmemb(\"{(out / 'pattern.mem').resolve()}\", pattern);",
        f"        out_file = $fopen(\"{(out / 'shift.out').resolve()}\", \"w\");",
        "",
        "        // Reset for 100 ns with the clocks running, released between edges",
        "        #110 reset_n = 1'b1;",
        "        repeat (4) @(posedge shift_clock);",
        "",
        "        // Drive on the falling edge, read just before the rising one",
        "        for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "            @(negedge shift_clock);",
        f"            {SCAN_IN} = pattern[cycle];",
        "            #19;",
        f"            $fwrite(out_file, \"%b\\n\", {SCAN_OUT});",
        "        end",
        "        $fclose(out_file);",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    (out / "scan_shift_tb.sv").write_text("\n".join(lines) + "\n")
    (out / "chains.json").write_text(json.dumps({
        "top": args.top, "cycles": cycles, "chains": chains, "faults": faults}, indent=1))
    print(f"bench: {width} chains, {cycles} shift cycles, {out / 'scan_shift_tb.sv'}")


# ============================================================================
# Judgement
# ============================================================================

def measured_length(sent, seen):
    """Lag at which the output repeats the input, and its polarity."""
    cycles = len(sent)
    matches = []
    for lag in range(0, cycles - ALTERNATING - MARGIN):
        for inverted in (False, True):
            flip = {"0": "1", "1": "0"} if inverted else {"0": "0", "1": "1"}
            if all(seen[cycle] == flip[sent[cycle - lag]] for cycle in range(lag, cycles)):
                matches.append((lag, inverted))
    return matches


def judge_level(out):
    """Lines, failures and measured lengths of one level's run."""
    try:
        design = json.loads((out / "chains.json").read_text())
        pattern = (out / "pattern.mem").read_text().split()
        status = (out / "sim.status").read_text().strip()
        seen = (out / "shift.out").read_text().split()
    except (OSError, ValueError) as error:
        return [], [f"{out.name}: no complete run ({error})"], []
    chains = design["chains"]
    width = len(chains)
    if status != "0":
        return [], [f"{design['top']}: the simulator ended with status {status}"], []
    if len(seen) != design["cycles"] or any(len(row) != width for row in seen):
        return [], [f"{design['top']}: the simulation wrote {len(seen)} of {design['cycles']} cycles"], []

    lines = []
    failed = []
    lengths = []
    for chain in chains:
        column = width - 1 - chain["index"]
        sent = [row[column] for row in pattern]
        got = [row[column].lower() for row in seen]
        matches = measured_length(sent, got)
        traced = chain["flops"]
        traced_text = traced if traced is not None else "broken"
        name = f"{design['top']} chain {chain['index']}"
        if len(matches) != 1:
            unknown = sum(1 for bit in got[-(len(got) // 2):] if bit not in "01")
            verdict = "no lag passes the pattern" if not matches else f"{len(matches)} lags fit"
            lines.append(f"{name}: traced {traced_text}, {verdict} ({unknown} unknown bits in the second half), FAIL")
            failed.append(name)
            continue
        lag, inverted = matches[0]
        lengths.append(lag)
        good = traced is not None and lag == traced and inverted == chain["inverted"]
        lines.append(f"{name}: traced {traced_text}, measured {lag}{' inverted' if inverted else ''}, "
                     f"{'pass' if good else 'FAIL'}")
        if not good:
            failed.append(name)
    lines.extend(f"{design['top']} trace fault: {fault}" for fault in design["faults"])
    if design["faults"]:
        failed.append(f"{design['top']} {len(design['faults'])} trace faults")
    summary = f"{design['top']} {width} chains"
    if lengths:
        summary += f" of {min(lengths)}" + (f" to {max(lengths)}" if max(lengths) != min(lengths) else "")
    return lines, failed, [summary]


def judge(args):
    failed = []
    summaries = []
    for folder in args.out:
        lines, level_failed, summary = judge_level(Path(folder))
        for line in lines:
            print(line)
        failed.extend(level_failed)
        summaries.extend(summary)
    text = ", ".join(summaries) if summaries else "no level ran"
    if failed:
        finish(False, f"{text}; failing: {', '.join(failed)}")
    finish(True, f"{text} flops; every chain passes the pattern")


# ============================================================================
# Bad input
# ============================================================================

def cut(args):
    """Copy of a netlist with one chain link tied low."""
    modules = vlog.read([args.netlist])
    tracer = Tracer(modules, args.top)
    result = tracer.trace(args.top, f"{SCAN_IN}[{args.chain}]")
    flops = [name for name in result["members"] if name not in modules]
    if len(flops) <= args.link:
        sys.exit(f"chain {args.chain} has only {len(flops)} flops")
    victim = flops[args.link]
    text = Path(args.netlist).read_text()
    marker = f" {victim} " if victim.startswith("\\") else f" {victim} ("
    start = text.find(marker)
    if start < 0:
        start = text.find(f" {victim}(")
    if start < 0:
        sys.exit(f"cannot find {victim} in {args.netlist}")
    end = text.find(";", start)
    body = text[start:end]
    scan_data = body.find(".SCD(")
    close = body.find(")", scan_data)
    if scan_data < 0:
        sys.exit(f"{victim} has no SCD pin")
    body = body[:scan_data] + ".SCD(1'b0" + body[close:]
    Path(args.output).write_text(text[:start] + body + text[end:])
    print(f"cut chain {args.chain} at flop {args.link} ({victim}), SCD tied low, {args.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    bench = commands.add_parser("bench")
    bench.add_argument("--top", required=True)
    bench.add_argument("--out", required=True)
    bench.add_argument("--clock", action="append", default=[])
    bench.add_argument("--reset-low", action="append", default=[])
    bench.add_argument("--high", action="append", default=[])
    bench.add_argument("netlist", nargs="+")

    verdict = commands.add_parser("judge")
    verdict.add_argument("out", nargs="+")

    bad = commands.add_parser("cut")
    bad.add_argument("--top", required=True)
    bad.add_argument("--chain", type=int, default=0)
    bad.add_argument("--link", type=int, default=100)
    bad.add_argument("-o", "--output", required=True)
    bad.add_argument("netlist")

    args = parser.parse_args()
    {"bench": write_bench, "judge": judge, "cut": cut}[args.command](args)


if __name__ == "__main__":
    main()
