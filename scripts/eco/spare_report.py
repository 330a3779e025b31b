#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_report.py
# Spare-cell report with a change's spares marked
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict


def fail(text):
    print(f"SPARE REPORT FAIL: {text}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description="Mark the spare cells that the change uses")
    parser.add_argument("--spares", required=True, help="the base level's spare report")
    parser.add_argument("--plan", required=True, help="the spare plan's report")
    parser.add_argument("--edits", required=True, help="the plan's pin edits")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Function of each used spare, from the plan's mapping table
    functions = {}
    mapping = read(args.plan).split("Mapping of the change onto the spare cells", 1)
    if len(mapping) != 2:
        fail(f"{args.plan} has no mapping table")
    for line in mapping[1].splitlines():
        match = re.match(r"^(.+?)\s+(spare_g\d+_\w+)\s+(sg13g2_\w+)\s+(\d+)\s*$", line)
        if match:
            functions[match.group(2)] = match.group(1).strip()
        elif line.startswith("kind "):
            break
    if not functions:
        fail(f"{args.plan} maps no spare")

    # Nets of each used spare after the change
    nets = defaultdict(dict)
    for line in read(args.edits).splitlines():
        words = line.split()
        if words and words[0] == "edit" and words[1].startswith("spare_"):
            nets[words[1]][words[2]] = words[4]
    missing = sorted(set(functions) - set(nets))
    if missing:
        fail(f"the edits rewire no pin of {', '.join(missing)}")

    lines = read(args.spares).splitlines()
    rows = [line for line in lines if line.startswith("spare_g")]
    if not rows:
        fail(f"{args.spares} lists no spare cell")
    out = []
    for line in lines:
        if line.startswith("instance "):
            out.append(f"{line}  use")
        elif line.startswith("spare_g"):
            name = line.split()[0]
            if name in functions:
                pins = ", ".join(f"{pin} {net}" for pin, net in sorted(nets[name].items()))
                out.append(f"{line}  {functions[name]}: {pins}")
            else:
                out.append(f"{line}  free")
        else:
            out.append(line)

    # Each group's cells used by the change and left free
    groups = defaultdict(lambda: ([], []))
    for line in rows:
        name = line.split()[0]
        group = int(re.match(r"spare_g(\d+)_", name).group(1))
        kind = name.split("_", 2)[2]
        if kind.startswith("tie"):
            continue
        groups[group][0 if name in functions else 1].append(kind)
    out.append("")
    out.append(f"The change uses {len(functions)} spare cells in "
               f"{sum(1 for used, free in groups.values() if used)} of {len(groups)} groups")
    out.append("")
    out.append(f"{'group':6s} {'used':>4s}  free")
    for group in sorted(groups):
        used, free = groups[group]
        out.append(f"g{group:02d}    {len(used):4d}  {' '.join(free) if free else 'none'}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"spare report: {len(functions)} spares used, {args.output}")


if __name__ == "__main__":
    main()
