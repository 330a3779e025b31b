#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_heavy.py
# Netlist with too much hold buffer area
# ----------------------------------------------------------------------------
"""Write a small netlist in which the cells named as hold repair names them
take about a seventh of the cell area, which the hold buffer check must
reject.

    hold_heavy.py -o build/checks/selftest/hold_heavy.v
"""

import argparse
from pathlib import Path

LOGIC = 40
HOLD = 3


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = ["module hold_heavy (a,", "    b,", "    y);", " input a;", " input b;", " output y;", ""]
    for index in range(LOGIC + HOLD):
        lines.append(f" wire net{index};")
    lines.append("")

    # A chain of NAND gates, with the hold cells in front of its last gates
    previous = "a"
    for index in range(LOGIC):
        lines.append(f" sg13g2_nand2_1 _{index:03d}_ (.A({previous}),")
        lines.append("    .B(b),")
        lines.append(f"    .Y(net{index}));")
        previous = f"net{index}"
    for index in range(HOLD):
        net = f"net{LOGIC + index}"
        lines.append(f" sg13g2_dlygate4sd3_1 hold{index + 1} (.A({previous}),")
        lines.append(f"    .X({net}));")
        previous = net
    lines.append(f" sg13g2_buf_1 output_buffer (.A({previous}),")
    lines.append("    .X(y));")
    lines.append("endmodule")

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"{LOGIC} gates and {HOLD} hold cells, {args.output}")


if __name__ == "__main__":
    main()
