#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_source.py    Patched copy of the RTL, model, testbench and constraints
# ----------------------------------------------------------------------------

import argparse
import json
import os
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder of the copy, relative to the project root")
parser.add_argument("patches", nargs="+")
arguments = parser.parse_args()

# Copy
if os.path.exists(arguments.out):
    shutil.rmtree(arguments.out)
os.makedirs(arguments.out)
for folder in ("rtl", "model", "tb", "constraints"):
    shutil.copytree(folder, os.path.join(arguments.out, folder))

# Patches must apply exactly, without fuzz or offsets into other lines
for patch in arguments.patches:
    with open(patch) as patch_file:
        result = subprocess.run(
            ["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "--reject-file=-"],
            stdin=patch_file, cwd=arguments.out, capture_output=True, text=True)
    sys.stdout.write(f"{patch}: {result.stdout.strip()}\n")
    if result.returncode != 0:
        sys.stderr.write(result.stderr)
        sys.exit(f"eco_source: {patch} does not apply")

# File list and design description of the copy
def moved(path):
    return os.path.join(arguments.out, path)

with open("rtl/files.f") as source, open(moved("rtl/files.f"), "w") as target:
    for line in source:
        word = line.strip()
        target.write(moved(word) + "\n" if word and not word.startswith(("#", "//")) else line)

design = json.load(open("design.json"))
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(moved("design.json"), "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
