#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_summary.py    Markers of the strict antenna deck, worst ratio
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("--markers", required=True, help="report database of the strict deck")
parser.add_argument("--ratios", required=True, help="verbose antenna report of the routed database")
arguments = parser.parse_args()

# Markers by rule
try:
    root = ElementTree.parse(arguments.markers).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"FAIL strict antenna deck: no report ({error})")
# Rules are the named categories; an item names its rule in a category
# element of its own, which has no name.
rules = [category.findtext("name") for category in root.iter("category") if category.find("name") is not None]
markers = collections.Counter(item.findtext("category").strip("'") for item in root.iter("item"))
if not rules:
    sys.exit("FAIL strict antenna deck: the report names no rule")

# Worst ratio against its limit, by the router's antenna model
worst = (0.0, "", "", "", 0.0, 0.0)
net = pin = layer = ""
pending = None
count = 0
for line in open(arguments.ratios):
    if line.startswith("Net:"):
        net = line.split()[1]
    elif line.strip().startswith("Pin:"):
        pin = line.split()[1]
    elif line.strip().startswith("Layer:"):
        layer = line.split()[1]
    match = re.match(r"\s*(Partial|Cumulative) (area|side area) ratio:\s+([\d.]+)", line)
    if match:
        pending = float(match.group(3))
        continue
    match = re.match(r"\s*Required ratio:\s+([\d.]+)", line)
    if match and pending is not None:
        required = float(match.group(1))
        if required > 0:
            count += 1
            if pending / required > worst[0]:
                worst = (pending / required, net, pin, layer, pending, required)
        pending = None
if count == 0:
    sys.exit("FAIL strict antenna deck: no ratio read from the verbose antenna report")

for rule in rules:
    print(f"{rule:24s} {markers.get(rule, 0):6d}")
total = sum(markers.values())
print(f"markers {total} in {len(rules)} rules")
print(f"worst ratio {worst[4]:.2f} of {worst[5]:.2f} ({100 * worst[0]:.1f}%) on net {worst[1]}, "
      f"pin {worst[2]}, {worst[3]}, over {count} ratios")
print(("PASS" if total == 0 else "FAIL") + f" strict antenna deck: {total} markers")
sys.exit(0 if total == 0 else 1)
