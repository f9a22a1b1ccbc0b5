#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stale_handoff.py    Stale or incomplete reports for the hand-off reports
# ----------------------------------------------------------------------------

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a report so that it no longer describes the final layout")
    parser.add_argument("kind", choices=("redone_layout", "old_report", "dropped_window"))
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--window", default="idle", help="window row that dropped_window removes")
    args = parser.parse_args()

    os.makedirs(os.path.dirname(os.path.abspath(args.copy)), exist_ok=True)

    # Sign-off run of an earlier layout: its recorded DEF sum differs.
    if args.kind == "redone_layout":
        with open(args.source) as handle:
            run = json.load(handle)
        recorded = run.get("inputs", {}).get(args.def_file)
        if not recorded:
            sys.exit(f"{args.source} records no sum of {args.def_file}")
        run["inputs"][args.def_file] = recorded[::-1]
        with open(args.copy, "w") as handle:
            json.dump(run, handle, indent=1)
        print(f"{args.copy}: {args.def_file} recorded as {recorded[::-1][:16]}")
        return

    with open(args.source) as handle:
        lines = handle.readlines()

    # Report of a check that ran before the layout was last written
    if args.kind == "old_report":
        with open(args.copy, "w") as handle:
            handle.writelines(lines)
        stamp = os.path.getmtime(args.def_file) - 3600.0
        os.utime(args.copy, (stamp, stamp))
        print(f"{args.copy}: dated one hour before {args.def_file}")
        return

    # Power report without one window's row of the table
    kept = [line for line in lines if not (line.split()[:1] == [args.window] and len(line.split()) > 3)]
    if len(kept) == len(lines):
        sys.exit(f"{args.source} has no row of window {args.window}")
    with open(args.copy, "w") as handle:
        handle.writelines(kept)
    print(f"{args.copy}: row of window {args.window} removed")


if __name__ == "__main__":
    main()
