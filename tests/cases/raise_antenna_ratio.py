#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# raise_antenna_ratio.py    Antenna report with one ratio near its limit
# ----------------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines()

# The first cumulative ratio with a limit of 200 rises to 195.
for index, line in enumerate(lines[:-1]):
    if re.match(r"\s*Cumulative area ratio:", line) and "200.00" in lines[index + 1]:
        lines[index] = re.sub(r"[\d.]+\s*$", "195.00", line)
        break
else:
    sys.exit("raise_antenna_ratio: no cumulative ratio with a limit of 200")
open(target, "w").write("\n".join(lines) + "\n")
