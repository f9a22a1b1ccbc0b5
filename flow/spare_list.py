#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_list.py    Hand-off list of the spare cells of a DEF
# ----------------------------------------------------------------------------

import argparse
import hashlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a final DEF")
    parser.add_argument("def_file")
    parser.add_argument("list_file")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--taken", help="list of the spare cells that a metal-only change took")
    args = parser.parse_args()

    taken = set()
    if args.taken:
        with open(args.taken) as handle:
            taken = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}

    with open(args.def_file, "rb") as handle:
        data = handle.read()
    text = data.decode()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (design and units and components):
        sys.exit(f"{args.def_file}: no DESIGN, UNITS or COMPONENTS")
    dbu = float(units.group(1))

    name_pattern = re.compile(r"^%s(\d+)_" % re.escape(args.prefix))
    spares = []
    for statement in components.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        match = name_pattern.match(words[1])
        if not match or words[1] in taken:
            continue
        # A spare flop's own clock leaf belongs to the clock tree.
        if words[1].endswith("_leaf"):
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not placed:
            sys.exit(f"{args.def_file}: {words[1]} is not placed")
        spares.append((int(match.group(1)), int(placed.group(2)), int(placed.group(1)),
                       words[1], words[2], placed.group(3)))
    if not spares:
        sys.exit(f"{args.def_file}: no cell named {args.prefix}<cluster>_*")
    spares.sort()

    with open(args.list_file, "w") as handle:
        handle.write(f"# Spare cells of {design.group(1)}, written by flow/spare_list.py from "
                     f"{args.def_file} (sha256 {hashlib.sha256(data).hexdigest()[:16]})\n")
        if taken:
            handle.write(f"# The {len(taken)} cells that the metal-only change took are left out: "
                         f"{' '.join(sorted(taken))}.\n")
        handle.write("# x and y give the lower left corner of the placed cell in um, orientation as in DEF.\n")
        handle.write(f"{'instance':<28} {'cell':<16} {'x_um':>10} {'y_um':>10} {'orient':<6} {'cluster':>7}\n")
        for cluster, y, x, name, master, orient in spares:
            handle.write(f"{name:<28} {master:<16} {x / dbu:>10.2f} {y / dbu:>10.2f} {orient:<6} {cluster:>7}\n")
    clusters = len({entry[0] for entry in spares})
    print(f"{args.list_file}: {len(spares)} spare cells in {clusters} clusters")


if __name__ == "__main__":
    main()
