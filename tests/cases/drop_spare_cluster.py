#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_spare_cluster.py    DEF with one spare cell cluster removed
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Remove the spare cells of one cluster from a DEF")
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--cluster", type=int, help="cluster number; the one nearest the core centre by default")
    parser.add_argument("--keep", help="list of cells whose clusters stay")
    args = parser.parse_args()

    with open(args.def_in) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not (units and components and nets and die):
        sys.exit(f"{args.def_in}: no UNITS, DIEAREA, COMPONENTS or NETS")

    # Cells of each cluster with their places
    name_pattern = re.compile(r"^%s(\d+)_" % re.escape(args.prefix))
    statements = re.findall(r"^\s*- .*?;\s*$", components.group(2), re.M | re.S)
    places = {}
    for statement in statements:
        name = statement.split()[1]
        match = name_pattern.match(name)
        placed = re.search(r"\( (-?\d+) (-?\d+) \)", statement)
        if match and placed:
            places.setdefault(int(match.group(1)), []).append((int(placed.group(1)), int(placed.group(2))))
    if not places:
        sys.exit(f"{args.def_in}: no cell named {args.prefix}<cluster>_*")

    cluster = args.cluster
    if cluster is None:
        centre_x = (int(die.group(1)) + int(die.group(3))) / 2
        centre_y = (int(die.group(2)) + int(die.group(4))) / 2

        def distance(number):
            xs, ys = zip(*places[number])
            return math.hypot(sum(xs) / len(xs) - centre_x, sum(ys) / len(ys) - centre_y)

        candidates = set(places)
        if args.keep:
            with open(args.keep) as handle:
                for line in handle:
                    match = name_pattern.match(line.split()[0]) if line.strip() and not line.startswith("#") else None
                    if match:
                        candidates.discard(int(match.group(1)))
        cluster = min(candidates, key=distance)
    if cluster not in places:
        sys.exit(f"{args.def_in}: no cluster {cluster}")
    prefix = f"{args.prefix}{cluster}_"

    # The cluster's components go, and their pins leave every net. A net
    # left without pins goes too.
    kept = [statement for statement in statements if not statement.split()[1].startswith(prefix)]
    removed = len(statements) - len(kept)
    component_text = f"COMPONENTS {len(kept)} ;\n" + "".join(line.rstrip() + "\n" for line in kept)

    pin = re.compile(r"\(\s*%s\S*\s+\S+\s*\)\s*" % re.escape(prefix))
    net_statements = re.findall(r"^\s*- .*?;\s*$", nets.group(2), re.M | re.S)
    kept_nets = []
    for statement in net_statements:
        head, plus, rest = statement.partition(" + ")
        head = pin.sub("", head)
        if not re.search(r"\(\s*\S+\s+\S+\s*\)", head):
            continue
        kept_nets.append(head.rstrip() + (" " + plus.strip() + " " + rest if plus else ""))
    net_text = f"NETS {len(kept_nets)} ;\n" + "".join(line.rstrip() + "\n" for line in kept_nets)

    text = text[:components.start()] + component_text + text[components.end() - len("END COMPONENTS"):]
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    text = text[:nets.start()] + net_text + text[nets.end() - len("END NETS"):]

    with open(args.def_out, "w") as handle:
        handle.write(text)
    print(f"{args.def_out}: cluster {cluster} removed ({removed} cells)")


if __name__ == "__main__":
    main()
