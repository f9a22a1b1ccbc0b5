#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slow_clock_net.py    SPEF with the clock pad net made resistive
# ----------------------------------------------------------------------------

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Multiply the resistances of the net that one pin drives")
    parser.add_argument("spef_in")
    parser.add_argument("spef_out")
    parser.add_argument("--driver", default="u_pad_clk_core:p2c", help="INSTANCE:PIN that drives the net")
    parser.add_argument("--factor", type=float, default=1000.0)
    args = parser.parse_args()

    instance, pin = args.driver.rsplit(":", 1)
    with open(args.spef_in) as handle:
        lines = handle.readlines()

    # Index of the driving instance
    index = None
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[1] == instance:
            index = fields[0]
            break
    if index is None:
        sys.exit(f"{args.spef_in}: no name map entry for {instance}")
    driver = f"*I {index}:{pin} O"

    # Net of that driver, and its resistances
    net_start = None
    found = None
    in_resistances = False
    changed = 0
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            net_start = number
            in_resistances = False
        elif line.startswith(driver):
            found = net_start
        elif line.startswith("*RES"):
            in_resistances = found == net_start and found is not None
        elif line.startswith("*END"):
            if in_resistances:
                break
            in_resistances = False
        elif in_resistances:
            fields = line.split()
            if len(fields) == 4:
                fields[3] = f"{float(fields[3]) * args.factor:g}"
                lines[number] = " ".join(fields) + "\n"
                changed += 1
    if changed == 0:
        sys.exit(f"{args.spef_in}: no resistances on the net driven by {args.driver}")

    with open(args.spef_out, "w") as handle:
        handle.writelines(lines)
    print(f"{args.spef_out}: {changed} resistances of net {lines[found].split()[1]} "
          f"(driven by {args.driver}) multiplied by {args.factor:g}")


if __name__ == "__main__":
    main()
