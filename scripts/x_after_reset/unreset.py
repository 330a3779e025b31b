#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unreset.py
# Netlist copy whose output register has no reset
# ----------------------------------------------------------------------------
"""Write a copy of a netlist in which the register that drives one output
port has its reset pin tied inactive, so that the port starts unknown.

    unreset.py --top fdic --port out_valid -o BAD.v NETLIST
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan_shift"))
import netlist as vlog  # noqa: E402

OUTPUT_PINS = ("Q", "Q_N")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    try:
        modules = vlog.read([args.netlist])
    except vlog.NetlistError as error:
        sys.exit(str(error))
    if args.top not in modules:
        sys.exit(f"no module {args.top} in {args.netlist}")
    nets = vlog.Nets(modules[args.top])

    register = None
    for instance, pin, _ in nets.pins.get(nets.net(args.port), []):
        if pin in OUTPUT_PINS and "RESET_B" in instance.pins:
            register = instance
    if register is None:
        sys.exit(f"{args.port} is not driven straight by a register with a reset pin")

    text = Path(args.netlist).read_text()
    marker = f" {register.name} " if register.name.startswith("\\") else f" {register.name} ("
    start = text.find(marker)
    end = text.find(";", start)
    reset = text.find(".RESET_B(", start, end)
    if start < 0 or reset < 0:
        sys.exit(f"cannot find the reset pin of {register.name}")
    close = text.find(")", reset)
    text = text[:reset] + ".RESET_B(1'b1" + text[close:]
    Path(args.output).write_text(text)
    print(f"{args.port}: reset of {register.name} ({register.master}) tied off, {args.output}")


if __name__ == "__main__":
    main()
