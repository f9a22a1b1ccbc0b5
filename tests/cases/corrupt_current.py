#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# corrupt_current.py    Grid current report with one bad segment
# ----------------------------------------------------------------------------

import argparse
import csv
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy NET.current.csv with one segment scaled up or moved off the grid")
    parser.add_argument("kind", choices=("scaled", "stray"))
    parser.add_argument("csv_in")
    parser.add_argument("out_dir", help="folder of the copy, which keeps the file name and so the net")
    parser.add_argument("--layer", default="TopMetal2", help="layer of the segment that is changed")
    parser.add_argument("--factor", type=float, default=1000.0)
    args = parser.parse_args()

    with open(args.csv_in, newline="") as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2:
        sys.exit(f"{args.csv_in}: no segments")

    # The busiest wire segment of the layer
    candidates = [number for number, row in enumerate(rows[1:], start=1) if row[0] == row[3] == args.layer]
    if not candidates:
        sys.exit(f"{args.csv_in}: no segment on {args.layer}")
    number = max(candidates, key=lambda n: abs(float(rows[n][6])))
    row = rows[number]
    before = ",".join(row)

    if args.kind == "scaled":
        row[6] = f"{float(row[6]) * args.factor:.3e}"
    else:
        # Both ends go to the die corner, where no supply shape lies.
        row[1], row[2], row[4], row[5] = "1.0000", "1.0000", "2.0000", "1.0000"

    os.makedirs(args.out_dir, exist_ok=True)
    out_file = os.path.join(args.out_dir, os.path.basename(args.csv_in))
    with open(out_file, "w", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows(rows)
    print(f"{out_file}: line {number + 1} {before} -> {','.join(row)}")


if __name__ == "__main__":
    main()
