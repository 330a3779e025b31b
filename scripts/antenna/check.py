#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check.py
# Strict antenna check of a GDS and its summary
# ----------------------------------------------------------------------------
"""Run the strict antenna ratios (strict.drc) on a GDS with KLayout, then
judge its figures and markers. Each gate over a limit is traced, where DEF
files are given, to the cell that holds it and to the partition pin on its
net.

    check.py --gds fdic.gds --top fdic --rules sg13g2_tech_default.json \\
        --out build/antenna/fdic --threads 4 --timeout 7200 \\
        --def fdic=7_route.def --def fdic_part=part.def --lef cells.lef ...

With --bar 0.9 the check also fails when the closest net part, with or
without a diode, metal or via, is above 90 % of its limit.
"""

import argparse
import json
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

NAME = "antenna_strict"

LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
          "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
RULES = {"metal": ("Ant_b", "Ant_e"), "via": ("Ant_d", "Ant_f")}
LIMIT_KEYS = ("Ant_b", "Ant_d", "Ant_e", "Ant_f", "Ant_g")

STRICT_DRC = Path(__file__).resolve().parent / "strict.drc"


def finish(passed, message):
    print(f"CHECK {'PASS' if passed else 'FAIL'} {NAME}: {message}")
    sys.exit(0 if passed else 1)


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def rules_of(layer):
    return RULES["via" if "Via" in layer else "metal"]


# ============================================================================
# KLayout run
# ============================================================================

def run_klayout(args, out):
    report = out / "antenna.lyrdb"
    figures = out / "figures.txt"
    log = out / "klayout.log"
    for stale in (report, figures, log):
        stale.unlink(missing_ok=True)

    command = ["klayout", "-b", "-r", str(STRICT_DRC),
               "-rd", f"input={Path(args.gds).resolve()}", "-rd", f"topcell={args.top}",
               "-rd", f"rules={Path(args.rules).resolve()}", "-rd", f"report={report.resolve()}",
               "-rd", f"figures={figures.resolve()}", "-rd", f"threads={args.threads}"]
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            finish(False, f"KLayout did not finish within {args.timeout} s, see {log}")
        except OSError as error:
            finish(False, f"KLayout could not be started ({error})")
    seconds = time.monotonic() - start

    # KLayout can end with status 0 after an error in its clean-up, so the
    # log is read as well.
    errors = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.startswith("ERROR")]
    if status != 0 or errors:
        finish(False, f"KLayout status {status}, {errors[0] if errors else 'no message'}, see {log}")
    return seconds


# ============================================================================
# Figures and markers
# ============================================================================

def read_figures(path):
    if not path.is_file():
        finish(False, f"no figures file {path}")
    limits, gates, worst, over = {}, None, {}, []
    ended = False
    point = r"(-?[\d.]+) (-?[\d.]+)"
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if ended:
            finish(False, f"{path} line {number}: text after the end line")
        words = line.split()
        if line.startswith("limits "):
            pairs = dict(zip(words[1::2], words[2::2]))
            if set(pairs) != set(LIMIT_KEYS):
                finish(False, f"{path} line {number}: limits line not understood")
            limits = {key: float(value) for key, value in pairs.items()}
        elif re.fullmatch(r"gates \d+", line):
            gates = int(words[1])
        elif match := re.fullmatch(rf"worst (\w+) (Ant_\w) ([\d.]+) ([\d.]+) at {point}", line):
            layer, rule, ratio, limit, x, y = match.groups()
            worst[layer, rule] = (float(ratio), float(limit), (float(x), float(y)))
        elif match := re.fullmatch(r"worst (\w+) (Ant_\w) none ([\d.]+)", line):
            worst[match[1], match[2]] = None
        elif match := re.fullmatch(rf"over (\w+) (Ant_\w) ([\d.]+) ([\d.]+) at {point}", line):
            layer, rule, ratio, limit, x, y = match.groups()
            over.append((layer, rule, float(ratio), float(limit), (float(x), float(y))))
        elif line == "end":
            ended = True
        else:
            finish(False, f"{path} line {number} not understood: {line[:80]}")

    if not ended or not limits or gates is None:
        finish(False, f"{path} is incomplete")
    if gates == 0:
        finish(False, "no gate was measured")
    expected = {(layer, rule) for layer in LAYERS for rule in rules_of(layer)}
    if set(worst) != expected:
        missing = sorted(expected - set(worst))
        finish(False, f"{path} lacks or adds worst figures ({missing[:2]})")
    for layer, rule, ratio, limit, _ in over:
        if (layer, rule) not in expected or ratio < limit:
            finish(False, f"{path}: marker {layer} {rule} {ratio} is not over its limit {limit}")
    return limits, gates, worst, over


def read_markers(path):
    if not path.is_file():
        finish(False, f"no report {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        finish(False, f"report {path} not readable ({error})")
    counts = Counter()
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        counts[category] += 1
    return counts


# ============================================================================
# Cells and pins from DEF
# ============================================================================

def read_cells(lef_files):
    """Size and input pins of each macro"""
    sizes, inputs = {}, defaultdict(set)
    for path in lef_files:
        macro = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "INPUT"] and pin:
                inputs[macro].add(pin)
    return sizes, inputs


class Design:
    """Placed cells, nets and pins of one DEF"""

    component_line = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    grid = 20.0

    def __init__(self, path, sizes):
        self.path = path
        self.units = 1000
        self.buckets = defaultdict(list)
        self.pins = {}
        section = None
        with open(path, errors="replace") as stream:
            for line in stream:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(line.split()[3])
                elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) ", line):
                    section = line.split()[0]
                elif line.startswith("END "):
                    section = None
                elif section == "COMPONENTS" and (match := self.component_line.match(line)):
                    name, macro, x, y, orient = match.groups()
                    if macro in sizes:
                        width, height = sizes[macro]
                        if orient in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        x, y = int(x) / self.units, int(y) / self.units
                        component = (name, macro, orient, x, y, width, height)
                        for column in range(int(x // self.grid), int((x + width) // self.grid) + 1):
                            for row in range(int(y // self.grid), int((y + height) // self.grid) + 1):
                                self.buckets[column, row].append(component)
                elif section == "PINS" and (match := re.match(r"^\s*- (\S+) \+ NET (\S+)", line)):
                    self.pins[match[2]] = match[1]

    def component_at(self, x, y):
        for component in self.buckets.get((int(x // self.grid), int(y // self.grid)), []):
            name, macro, orient, left, bottom, width, height = component
            if left <= x <= left + width and bottom <= y <= bottom + height:
                return component
        return None

    def nets_of(self, names):
        """Nets, with the cell pin, of each named component"""
        nets = defaultdict(list)
        wanted = set(names)
        section = False
        net = None
        with open(self.path, errors="replace") as stream:
            for line in stream:
                if line.startswith("NETS "):
                    section = True
                    continue
                if not section:
                    continue
                if line.startswith("END NETS"):
                    break
                if match := re.match(r"^\s*- (\S+)", line):
                    net = match[1]
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line.split("+")[0]):
                    if instance in wanted:
                        nets[instance].append((net, pin))
        return nets


def trace(points, designs, inputs, top):
    """The partition or top, cell and net of the gate at each point. The net
    is named by the partition pin or top port on it where there is one, else
    by the nets on the cell's inputs."""
    names = [("top", "no cell", "")] * len(points)
    located = defaultdict(list)
    for index, (x, y) in enumerate(points):
        component = designs[top].component_at(x, y)
        if component is None:
            continue
        name, macro, orient, left, bottom, width, height = component
        if macro in designs:
            local_x = left + width - x if orient in ("FN", "S") else x - left
            local_y = bottom + height - y if orient in ("FS", "S") else y - bottom
            inner = designs[macro].component_at(local_x, local_y)
            if inner:
                located[macro].append((index, name, inner))
            else:
                names[index] = (name, "no cell", "")
        else:
            located[top].append((index, "top", component))

    for level, entries in located.items():
        design = designs[level]
        nets = design.nets_of([component[0] for _, _, component in entries])
        for index, instance, (cell, macro, *_) in entries:
            on_inputs = [(net, pin) for net, pin in nets.get(cell, []) if pin in inputs.get(macro, ())]
            ports = [design.pins[net] for net, _ in on_inputs if net in design.pins]
            if ports:
                net = f"pin {ports[0]}"
            elif len(on_inputs) > 3:
                net = f"one of {len(on_inputs)} input nets"
            else:
                net = ", ".join(f"{pin} {net}" for net, pin in on_inputs)
            names[index] = (instance, f"{cell} ({macro})", net)
    return names


# ============================================================================
# Summary
# ============================================================================

def table(limits, worst, over):
    counts = Counter((layer, rule) for layer, rule, *_ in over)
    lines = [f"{'layer':<10} {'no diode':>10} {'limit':>7} {'at (um)':>19}  {'diode':>10} {'limit':>7} "
             f"{'at (um)':>19}  {'over':>5}"]
    for layer in LAYERS:
        cells = []
        for rule in rules_of(layer):
            entry = worst[layer, rule]
            if entry:
                ratio, limit, (x, y) = entry
                digits = 3 if "Via" in layer else 2
                cells.append(f"{ratio:>10.{digits}f} {limit:>7g} {f'{x:.1f}, {y:.1f}':>19}")
            else:
                cells.append(f"{'-':>10} {limits[rule]:>7g} {'':>19}")
        total = sum(counts[layer, rule] for rule in rules_of(layer))
        lines.append(f"{layer:<10} {cells[0]}  {cells[1]}  {total:>5}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rules", required=True, help="the kit's rule values (JSON)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="CELL=DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for cell sizes")
    parser.add_argument("--bar", type=float, default=1.0,
                        help="share of each limit that no net part may exceed; default 1, the limit itself")
    args = parser.parse_args()

    if not 0.0 < args.bar <= 1.0:
        finish(False, f"bar {args.bar:g} is not a share of the limit between 0 and 1")

    for path in [args.gds, args.rules] + [item.partition("=")[2] for item in args.defs] + args.lef:
        if not Path(path).is_file():
            finish(False, f"no input {path}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    seconds = run_klayout(args, out)
    limits, gates, worst, over = read_figures(out / "figures.txt")
    kit_rules = json.loads(Path(args.rules).read_text()).get("drc_rules", {})
    for key in LIMIT_KEYS:
        if key not in kit_rules or float(kit_rules[key]) != limits[key]:
            finish(False, f"the figures give {key} {limits[key]:g}, the kit's rules {kit_rules.get(key)}")
    markers = read_markers(out / "antenna.lyrdb")
    if sum(markers.values()) != len(over):
        finish(False, f"{sum(markers.values())} markers in the report but {len(over)} in the figures")

    # Trace the worst gate of each layer and every gate over a limit
    worst_keys = [key for key in sorted(worst, key=lambda key: LAYERS.index(key[0])) if worst[key]]
    points = [worst[key][2] for key in worst_keys] + [entry[4] for entry in over]
    names = [None] * len(points)
    if args.defs:
        sizes, inputs = read_cells(args.lef)
        designs = {cell: Design(path, sizes) for cell, path in (item.split("=", 1) for item in args.defs)}
        if args.top not in designs:
            finish(False, f"no DEF is given for the top cell {args.top}")
        names = trace(points, designs, inputs, args.top)
    worst_names = dict(zip(worst_keys, names))
    over_names = names[len(worst_keys):]

    lines = [f"{args.gds}, top cell {args.top}, {gates} gate shapes, KLayout {seconds:.0f} s",
             "limits " + ", ".join(f"{key} {limits[key]:g}" for key in LIMIT_KEYS), ""]
    lines += table(limits, worst, over)

    if args.defs:
        lines += ["", f"{'layer':<10} {'rule':<6} {'worst':>9}  {'in':<8} {'cell':<40} net"]
        for key in worst_keys:
            instance, cell, net = worst_names[key]
            lines.append(f"{key[0]:<10} {key[1]:<6} {worst[key][0]:>9.3f}  {instance:<8} {cell:<40} {net}")

    # One line for each net part over a limit at each layer
    parts = defaultdict(list)
    for (layer, rule, ratio, limit, point), name in zip(over, over_names):
        key = (layer, rule) + (name[::2] if name else (point,))
        parts[key].append((ratio, limit, point, name))
    if parts:
        lines += ["", f"{'layer':<10} {'rule':<6} {'ratio':>9} {'limit':>7} {'gates':>5}  {'at (um)':<17} net"]
        for key, entries in sorted(parts.items(), key=lambda item: -max(entry[0] for entry in item[1])):
            ratio, limit, (x, y), name = max(entries, key=lambda entry: entry[0])
            where = f"{name[0]} {name[2]} ({name[1]})" if name else "not traced"
            lines.append(f"{key[0]:<10} {key[1]:<6} {ratio:>9.2f} {limit:>7g} {len(entries):>5}  "
                         f"{f'{x:.1f}, {y:.1f}':<17} {where}")
    text = "\n".join(lines)
    (out / "summary.txt").write_text(text + "\n")
    print(text)

    if over:
        layer, rule, ratio, limit, (x, y) = max(over, key=lambda entry: entry[2] / entry[3])
        finish(False, f"{plural(len(over), 'gate')} on {plural(len(parts), 'net part')} over a limit, worst {layer} {ratio:.2f} "
                      f"against {limit:g} ({'no diode' if rule in ('Ant_b', 'Ant_d') else 'diode'}) "
                      f"at {x:.1f}, {y:.1f}")
    # Closest net part of each class, and of all, against the bar
    shares = [(entry[0] / entry[1], layer, rule, entry) for (layer, rule), entry in worst.items() if entry]
    share, layer, rule, (ratio, limit, (x, y)) = max(shares, key=lambda item: item[0])
    diode = "no diode" if rule in ("Ant_b", "Ant_d") else "diode"
    if share > args.bar:
        finish(False, f"closest net part {layer} {ratio:.2f} against {limit:g} ({diode}) at {x:.1f}, {y:.1f} "
                      f"is {100 * share:.2f} % of its limit, over the bar of {100 * args.bar:g} %")
    bare = [item for item in shares if item[2] in ("Ant_b", "Ant_d")]
    if bare:
        _, layer, _, (ratio, limit, _) = max(bare, key=lambda item: item[0])
        closest = f"closest without a diode {ratio:.2f} against {limit:g} at {layer}"
    else:
        closest = "every net part has a diode from Metal1 on"
    within = "under its limit" if args.bar == 1.0 else f"within {100 * args.bar:g} % of its limit"
    finish(True, f"{gates} gate shapes, every net part {within}, {closest}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, IndexError) as error:
        finish(False, f"the check stopped on {type(error).__name__}: {error}")
