#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_hold_cells.py    Hold cells by endpoint class against their bounds
# ----------------------------------------------------------------------------

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="hold cells by endpoint class of the clock report")
parser.add_argument("--max-sram", type=int, required=True)
parser.add_argument("--max-total", type=int, required=True)
arguments = parser.parse_args()

counts = {}
try:
    lines = open(arguments.report).read().splitlines()
except OSError as error:
    sys.exit(f"FAIL hold cells: no report ({error})")
for line in lines[1:]:
    words = line.split()
    if len(words) != 2 or not words[1].isdigit():
        sys.exit(f"FAIL hold cells: unread line '{line}'")
    counts[words[0]] = int(words[1])
for name in ("sram", "total"):
    if name not in counts:
        sys.exit(f"FAIL hold cells: no line for {name}")

misses = []
if counts["sram"] > arguments.max_sram:
    misses.append(f"{counts['sram']} at SRAM inputs, over {arguments.max_sram}")
if counts["total"] > arguments.max_total:
    misses.append(f"{counts['total']} in all, over {arguments.max_total}")
summary = ", ".join(f"{name} {count}" for name, count in counts.items())
if misses:
    print(f"FAIL hold cells: {'; '.join(misses)} ({summary})")
    sys.exit(1)
print(f"PASS hold cells: {summary} (bounds {arguments.max_sram} at SRAM inputs, {arguments.max_total} in all)")
