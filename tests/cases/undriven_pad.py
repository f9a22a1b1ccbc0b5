#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# undriven_pad.py    Netlist copy with one output pad's core pin open
# ----------------------------------------------------------------------------

# Usage: python3 tests/cases/undriven_pad.py NETLIST PAD OUTPUT

import re
import sys

netlist, pad, output = sys.argv[1:4]
text = open(netlist).read()

# Only the pad's own instance loses its c2p net.
pattern = re.compile(r"(\b\w+ " + re.escape(pad) + r" \(.*?)\.c2p\([^)]*\)", re.S)
text, count = pattern.subn(r"\1.c2p()", text, count=1)
if count != 1:
    sys.exit(f"undriven_pad: no c2p pin of {pad} in {netlist}")
open(output, "w").write(text)
print(f"{pad}/c2p open in {output}")
