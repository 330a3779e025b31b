#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tm2_pair.py
# DEF with two wide TopMetal2 straps too close
# ----------------------------------------------------------------------------
"""Write a DEF with two 10 um TopMetal2 straps, 100 um long and 3 um apart,
which the TopMetal2 spacing check must reject.

    tm2_pair.py -o build/checks/selftest/tm2_pair.def
"""

import argparse
from pathlib import Path

UNITS = 1000
WIDTH = 10.0
LENGTH = 100.0
GAP = 3.0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    def dbu(value):
        return int(round(value * UNITS))

    x_start, x_end = 50.0, 50.0 + LENGTH
    lower = 50.0
    upper = lower + WIDTH + GAP
    text = f"""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_pair ;
UNITS DISTANCE MICRONS {UNITS} ;
DIEAREA ( 0 0 ) ( {dbu(200)} {dbu(200)} ) ;
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED TopMetal2 {dbu(WIDTH)} + SHAPE STRIPE ( {dbu(x_start)} {dbu(lower)} ) ( {dbu(x_end)} * ) ;
    - VSS + USE GROUND
      + ROUTED TopMetal2 {dbu(WIDTH)} + SHAPE STRIPE ( {dbu(x_start)} {dbu(upper)} ) ( {dbu(x_end)} * ) ;
END SPECIALNETS
END DESIGN
"""
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(f"two {WIDTH:g} um TopMetal2 straps {GAP:g} um apart over {LENGTH:g} um, {args.output}")


if __name__ == "__main__":
    main()
