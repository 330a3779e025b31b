#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# doctor.py
# Netlist copies that bring the reset paths back
# ----------------------------------------------------------------------------
"""Writes a copy of the top's synthesized netlist with one fault.

core_up: the bridge's registered view of the core reset becomes a buffer, so
the reset synchronizer's output reaches the APB outputs through gates.
core_side: the reset pin of the bridge's acc_valid register moves to the APB
reset synchronizer's output.
"""

import argparse
import re
import sys


def cell_span(text, name):
    """Start and end of the instance whose name begins with name."""
    match = re.search(r"\n  (\S+) \\" + re.escape(name) + r"\S*\s+\(", text)
    if not match:
        sys.exit(f"doctor: no instance {name}")
    end = text.index(");", match.end()) + 2
    return match.start() + 1, end


def pin_net(block, pin):
    match = re.search(r"\." + pin + r"\(([^)]*)\)", block)
    if not match:
        sys.exit(f"doctor: no pin {pin} in {block.splitlines()[0]}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=["core_up", "core_side"], required=True)
    parser.add_argument("netlist")
    parser.add_argument("-o", dest="output", required=True)
    args = parser.parse_args()
    text = open(args.netlist).read()

    if args.fault == "core_up":
        start, end = cell_span(text, "u_apb_bridge.core_up$")
        block = text[start:end]
        buffer = (f"  sg13g2_buf_1 doctored_core_up (\n"
                  f"    .X({pin_net(block, 'Q')}),\n"
                  f"    .A({pin_net(block, 'D')})\n"
                  f"  );")
        text = text[:start] + buffer + text[end:]
    else:
        start, end = cell_span(text, "u_apb_bridge.acc_valid$")
        block = text[start:end]
        moved = re.sub(r"\.RESET_B\([^)]*\)", r".RESET_B(\\u_reset.u_apb_sync.stage2 )", block)
        if moved == block:
            sys.exit("doctor: acc_valid has no reset pin")
        text = text[:start] + moved + text[end:]

    open(args.output, "w").write(text)
    print(f"doctor: {args.fault} written to {args.output}")


if __name__ == "__main__":
    main()
