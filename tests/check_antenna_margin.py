#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_antenna_margin.py    Worst antenna ratio against its limit
# ----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--ratios", required=True, help="verbose antenna report of the routed layout")
parser.add_argument("--max-percent", type=float, required=True, help="highest ratio allowed, in percent of its limit")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

# Each ratio line is followed by the ratio that the rule allows for it.
ratios = []
net = pin = layer = ""
pending = None
try:
    lines = open(arguments.ratios).read().splitlines()
except OSError as error:
    sys.exit(f"FAIL antenna margin: no report ({error})")
for line in lines:
    if line.startswith("Net:"):
        net = line.split()[1]
    elif line.strip().startswith("Pin:"):
        pin = line.split()[1]
    elif line.strip().startswith("Layer:"):
        layer = line.split()[1]
    match = re.match(r"\s*(Partial|Cumulative) (area|side area) ratio:\s+([\d.]+)", line)
    if match:
        pending = (float(match.group(3)), f"{match.group(1).lower()} {match.group(2)}")
        continue
    match = re.match(r"\s*Required ratio:\s+([\d.]+)", line)
    if match and pending is not None:
        limit = float(match.group(1))
        if limit > 0:
            ratios.append((pending[0] / limit, pending[0], limit, pending[1], net, pin, layer))
        pending = None
if not ratios:
    sys.exit("FAIL antenna margin: no ratio read from the report")

ratios.sort(reverse=True)
over = [ratio for ratio in ratios if 100 * ratio[0] > arguments.max_percent]
with open(arguments.report, "w") as report:
    report.write(f"Antenna ratios of the routed layout against their limits, worst ten of {len(ratios)}\n")
    report.write(f"{'percent':>8} {'ratio':>8} {'limit':>8}  {'rule':22s} {'layer':7s} net, pin\n")
    for share, ratio, limit, rule, net, pin, layer in ratios[:10]:
        report.write(f"{100 * share:8.1f} {ratio:8.2f} {limit:8.2f}  {rule:22s} {layer:7s} {net}, {pin}\n")
    verdict = "PASS" if not over else "FAIL"
    report.write(f"{verdict} antenna margin: worst {100 * ratios[0][0]:.1f}% of the limit, "
                 f"{len(over)} ratios over {arguments.max_percent:.0f}%\n")
print(open(arguments.report).read().splitlines()[-1])
sys.exit(0 if not over else 1)
