#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py
# Kit cell models with delayed flop outputs
# ----------------------------------------------------------------------------
"""Copy the kit's standard-cell models and give every flop output a small
delay.

Without specify blocks all cells switch in zero time, and a flop behind a
clock gate or a clock buffer sees its clock one delta later than the flop
that feeds it. It then takes the new value, and a shifted bit is lost. A
delay on each flop's Q and Q_N moves the new value past every clock edge of
that instant.

    cell_models.py --delay 0.1 -o build/checks/cells/sg13g2_stdcell.v KIT_MODELS.v
"""

import argparse
import re
import sys
from pathlib import Path

OUTPUT_BUFFER = re.compile(r"^(\s*)buf\s*\((Q|Q_N)\s*,", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--delay", type=float, default=0.1, help="flop output delay in ns")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("models")
    args = parser.parse_args()

    try:
        text = Path(args.models).read_text()
    except OSError as error:
        sys.exit(f"cannot read {args.models}: {error.strerror}")

    pieces = re.split(r"(?=^module\s)", text, flags=re.MULTILINE)
    flops = []
    for index, piece in enumerate(pieces):
        if not piece.startswith("module") or "ihp_dff" not in piece:
            continue
        name = piece.split()[1]
        pieces[index], count = OUTPUT_BUFFER.subn(rf"\1buf #({args.delay}) (\2,", piece)
        if count == 0:
            sys.exit(f"{name}: no output buffer on Q to delay")
        flops.append(name)
    if not flops:
        sys.exit(f"no flop models in {args.models}")

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("".join(pieces))
    print(f"cell models: {len(flops)} flops with a {args.delay} ns output delay, {args.output}")


if __name__ == "__main__":
    main()
