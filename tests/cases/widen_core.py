#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# widen_core.py    DEF whose rows reach past the east core edge
# ----------------------------------------------------------------------------

import argparse
import re
import sys

ROW = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;")


def main():
    parser = argparse.ArgumentParser(description="Add one row east of the core, so the core is no longer square")
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--microns", type=float, default=100.0, help="how far the core grows east")
    args = parser.parse_args()

    with open(args.def_in) as handle:
        lines = handle.readlines()
    units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    rows = [(number, ROW.match(line)) for number, line in enumerate(lines) if line.startswith("ROW ")]
    rows = [(number, match) for number, match in rows if match]
    if units is None or not rows:
        sys.exit(f"{args.def_in}: no UNITS or no ROW statements")

    # A one-site row whose east end lies the given distance past the core
    east = max(int(match[3]) + int(match[6]) * int(match[8]) for _, match in rows)
    last, first = rows[-1][0], rows[0][1]
    step = int(first[8])
    x = east + round(args.microns * units) - step
    lines.insert(last + 1, f"ROW ROW_east_fault {first[2]} {x} {first[4]} {first[5]} DO 1 BY 1 STEP {step} 0 ;\n")

    with open(args.def_out, "w") as handle:
        handle.writelines(lines)
    print(f"{args.def_out}: core grown {args.microns:g} um east by row ROW_east_fault")


if __name__ == "__main__":
    main()
