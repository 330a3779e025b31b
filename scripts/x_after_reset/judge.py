#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# judge.py
# Verdict on the after-reset runs
# ----------------------------------------------------------------------------
"""Read the simulator's logs of x_after_reset_tb, one for each netlist, and
give one verdict.

    judge.py synth=build/checks/x_after_reset/synth.log placed=...
"""

import re
import sys

NAME = "x_after_reset"

HEADER = re.compile(r"^outputs (\d+), watched from ([\d.]+) ns for (\d+) clk cycles of ([\d.]+) ns")
ROW = re.compile(r"^output\s+(\S+)\s+(\S+)\s+unknown\s+(\d+)(?:\s+first\s+([\d.]+))?")


def finish(passed, message):
    print(f"CHECK {'PASS' if passed else 'FAIL'} {NAME}: {message}")
    sys.exit(0 if passed else 1)


def read_run(label, path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return None, None, [f"{label}: cannot read {path}: {error.strerror}"]
    expected = None
    period = None
    rows = []
    ended = False
    for line in lines:
        header = HEADER.match(line)
        row = ROW.match(line)
        if header:
            expected = int(header.group(1))
            period = header.group(4)
        elif row:
            rows.append((row.group(1), row.group(2), int(row.group(3)), row.group(4)))
        elif line.strip() == "run end":
            ended = True
    if expected is None or not ended or len(rows) != expected:
        causes = [line for line in lines if line.startswith(("no input", "core period", "simulator status"))]
        return None, None, [f"{label} did not finish ({'; '.join(causes) or f'see {path}'})"]
    return rows, period, []


def main():
    runs = [argument.split("=", 1) for argument in sys.argv[1:]]
    if not runs or any(len(run) != 2 for run in runs):
        finish(False, "give LABEL=LOG for each run")

    faults = []
    unfinished = []
    periods = set()
    for label, path in runs:
        rows, period, problems = read_run(label, path)
        unfinished.extend(problems)
        if rows is None:
            continue
        periods.add(period)
        print(f"{label}, clk at {period} ns:")
        for name, value, unknown, first in rows:
            note = f", unknown in {unknown} samples from {first} ns" if unknown else ""
            print(f"    {name:<18} {value}{note}")
            if unknown or value.lower() not in ("0", "1"):
                faults.append(f"{label} {name}")

    labels = ", ".join(label for label, _ in runs)
    if faults or unfinished:
        finish(False, "; ".join(unfinished + ([f"unknown after reset: {', '.join(faults)}"] if faults else [])))
    finish(True, f"every control output known after reset on {labels}, clk at {' and '.join(sorted(periods))} ns")


if __name__ == "__main__":
    main()
