#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_buffers.py
# Hold repair cell area against the level's cell area
# ----------------------------------------------------------------------------
"""Sum the area of the cells that hold repair inserted, found by the name
that the repair gives them, and compare it with the standard-cell area of
the level. The share must stay under 10 %. The counts that the layout logs
report are checked against the names found, so that a change in naming
cannot pass unseen.

    hold_buffers.py --liberty CELLS.lib --name 'hold[0-9]+' \\
        --log-count 'Inserted ([0-9]+) hold buffers' --out DIR \\
        fdic_part=NETLIST[,LOG_DIR] fdic=...
"""

import argparse
import re
import sys
from pathlib import Path

NAME = "hold_buffers"

LIMIT_PCT = 10.0

# Physical cells carry no logic and stay out of the total
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)_")

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}


class InputError(Exception):
    pass


def finish(passed, message):
    print(f"CHECK {'PASS' if passed else 'FAIL'} {NAME}: {message}")
    sys.exit(0 if passed else 1)


def cell_areas(paths):
    areas = {}
    for path in paths:
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{[^{}]*?\barea\s*:\s*([0-9.eE+-]+)", text):
            areas[match.group(1)] = float(match.group(2))
    if not areas:
        raise InputError(f"no cell area in {', '.join(paths)}")
    return areas


def instances(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
    if not re.search(r"^\s*module\s", text, re.MULTILINE) or "endmodule" not in text:
        raise InputError(f"{path} is not a Verilog netlist")
    found = [(name.lstrip("\\"), master) for master, name in INSTANCE.findall(text) if master not in KEYWORDS]
    if not found:
        raise InputError(f"{path} has no cell instances")
    return found


def stage_logs(folder, netlist, pattern):
    """Logs of the stages up to the netlist's own, by their leading number."""
    logs = sorted(path for path in Path(folder).glob("*.log") if re.match(r"^\d+_", path.name))
    if not Path(folder).is_dir():
        raise InputError(f"no log folder {folder}")
    stage = re.match(r"^(\d+)_", Path(netlist).name)
    if stage:
        logs = [path for path in logs if int(path.name.split("_", 1)[0]) <= int(stage.group(1))]
    count = 0
    for path in logs:
        for match in re.finditer(pattern, path.read_text(errors="replace")):
            count += int(next(group for group in match.groups() if group is not None))
    return count, logs


def measure(level, netlist, log_folder, areas, args):
    out = Path(args.out)
    name_pattern = re.compile(rf"^(?:{args.name})$")
    total = 0.0
    hold = 0.0
    hold_count = 0
    macros = {}
    unknown = set()
    rows = []
    for instance, master in instances(netlist):
        if master not in areas:
            if master.startswith("sg13g2_"):
                unknown.add(master)
            else:
                macros[master] = macros.get(master, 0) + 1
            continue
        if PHYSICAL.match(master):
            continue
        area = areas[master]
        is_hold = bool(name_pattern.match(instance))
        total += area
        if is_hold:
            hold += area
            hold_count += 1
        rows.append(f"{instance}\t{master}\t{area:.4f}\t{'hold' if is_hold else 'cell'}")
    if unknown:
        raise InputError(f"{level}: no area for {', '.join(sorted(unknown))}")
    if total <= 0.0:
        raise InputError(f"{level}: no standard cells in {netlist}")

    out.mkdir(parents=True, exist_ok=True)
    (out / f"{level}.areas.tsv").write_text("instance\tcell\tarea_um2\tkind\n" + "\n".join(rows) + "\n")

    faults = []
    logged = None
    if log_folder:
        logged, logs = stage_logs(log_folder, netlist, args.log_count)
        if logged > 0 and hold_count == 0:
            faults.append(f"{level}: the logs report {logged} hold cells, none carries the name")
        if hold_count > logged:
            faults.append(f"{level}: {hold_count} cells carry the hold name, the logs report {logged}")
    share = 100.0 * hold / total
    macro_text = ", ".join(f"{count} {master}" for master, count in sorted(macros.items()))
    log_text = f", logs report {logged}" if logged is not None else ""
    print(f"{level}: {netlist}")
    print(f"    hold cells {hold_count}{log_text}, area {hold:,.1f} um2")
    print(f"    standard cells {len(rows)}, area {total:,.1f} um2, share {share:.2f} %")
    if macro_text:
        print(f"    macros left out: {macro_text}")
    return share, hold, total, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--name", required=True, help="instance names of hold repair cells, a regular expression")
    parser.add_argument("--log-count", required=True, help="log line with the count of inserted hold cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("levels", nargs="+", metavar="LEVEL=NETLIST[,LOG_FOLDER]")
    args = parser.parse_args()

    results = []
    faults = []
    try:
        areas = cell_areas(args.liberty)
        for item in args.levels:
            if "=" not in item:
                raise InputError(f"{item}: give LEVEL=NETLIST")
            level, files = item.split("=", 1)
            netlist, _, log_folder = files.partition(",")
            share, hold, total, level_faults = measure(level, netlist, log_folder, areas, args)
            results.append((level, share, hold, total))
            faults.extend(level_faults)
    except InputError as error:
        finish(False, str(error))

    over = [level for level, share, _, _ in results if share >= LIMIT_PCT]
    summary = ", ".join(f"{level} {share:.2f} % ({hold:,.0f} of {total:,.0f} um2)"
                        for level, share, hold, total in results)
    for fault in faults:
        print(f"fault: {fault}")
    if over or faults:
        problems = [f"{level} at or over {LIMIT_PCT:.0f} %" for level in over] + faults
        finish(False, f"{summary}; {'; '.join(problems)}")
    finish(True, f"{summary}, each under {LIMIT_PCT:.0f} %")


if __name__ == "__main__":
    main()
