#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scale_current.py
# Supply current file scaled by a factor
# ----------------------------------------------------------------------------

import argparse
import csv

parser = argparse.ArgumentParser()
parser.add_argument("--factor", type=float, default=10.0)
parser.add_argument("-o", "--output", required=True)
parser.add_argument("current")
args = parser.parse_args()

with open(args.current, newline="") as source, open(args.output, "w", newline="") as target:
    reader = csv.reader(source)
    writer = csv.writer(target)
    writer.writerow(next(reader))
    for row in reader:
        row[6] = f"{float(row[6]) * args.factor:.4e}"
        writer.writerow(row)
