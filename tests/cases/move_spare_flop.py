#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_spare_flop.py    DEF with one spare flop off the free clock
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import check_spares as spares  # noqa: E402


def statements(text, name):
    """Span of a DEF section's body and its statements, each with its span."""
    match = re.search(r"^%s (\d+) ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
    if match is None:
        sys.exit(f"no {name} section")
    found = [(item.start() + match.start(2), item.end() + match.start(2), item.group(0))
             for item in re.finditer(r"^\s*- .*?;[ \t]*$", match.group(2), re.M | re.S)]
    return match, found


def rewrite(text, name, edits, removed):
    """Section with statements replaced or dropped, and its count renewed."""
    match, found = statements(text, name)
    pieces = []
    position = match.start(2)
    for start, end, statement in found:
        pieces.append(text[position:start])
        pieces.append(edits.get(start, statement))
        position = end
    pieces.append(text[position:match.end(2)])
    body = "".join(pieces)
    body = re.sub(r"\n[ \t]*\n", "\n", body)
    return text[:match.start()] + f"{name} {int(match.group(1)) - removed} ;\n" + body + text[match.end(2):]


def main():
    parser = argparse.ArgumentParser(description="Move the spare flop nearest the free core clock to the row "
                                                 "end furthest from it, or tie its clock pin again")
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", default=["flow/settings.tcl"])
    parser.add_argument("--keep", help="list of cells that stay in place")
    parser.add_argument("--tie-clock", action="store_true",
                        help="remove the flop's leaf buffer and tie its clock pin with its data pin")
    args = parser.parse_args()

    settings = spares.read_settings(args.settings)
    _sites, macros = spares.read_lefs(args.lef)
    rows, components, nets = spares.read_def(args.def_in)
    _tree, leaves = spares.free_clock_tree(components, nets, macros, settings["core_clock_pad"],
                                           set(settings["clock_buffers"]), settings["clock_gate_cell"])
    places = {leaf["driver"]: spares.centre(macros, components, leaf["driver"]) for leaf in leaves.values()}
    if not leaves:
        sys.exit(f"{args.def_in}: no leaf of the free core clock")

    kept = set()
    if args.keep:
        with open(args.keep) as handle:
            kept = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    flops = [name for name, (master, location) in components.items()
             if name.startswith(settings["spare_prefix"]) and name not in kept and location is not None
             and spares.CLOCK_PIN in macros[master]["pins"]]
    if not flops:
        sys.exit(f"{args.def_in}: no free spare flop")
    flop = min(flops, key=lambda name: spares.nearest_leaf(spares.centre(macros, components, name), leaves, places)[0])

    with open(args.def_in) as handle:
        text = handle.read()

    if args.tie_clock:
        tie_clock(text, flop, components, nets, args)
        return

    # Row ends, with the flop's lower left corner on the row
    width, height = macros[components[flop][0]]["size"]
    ends = []
    for _site, x, y, count_x, _count_y, step_x in rows:
        ends += [(x, y), (x + max(count_x - 1, 0) * step_x - width, y)]

    def reach(end):
        return spares.nearest_leaf((end[0] + width / 2, end[1] + height / 2), leaves, places)[0]

    target = max(ends, key=reach)
    distance = reach(target)

    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    pattern = re.compile(r"^(\s*- %s \S+ \+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \) )\S+" % re.escape(flop), re.M)
    text, count = pattern.subn(lambda m: f"{m.group(1)}{round(target[0] * dbu)} {round(target[1] * dbu)}{m.group(2)}N",
                               text, count=1)
    if count != 1:
        sys.exit(f"{args.def_in}: no placed component {flop}")
    with open(args.def_out, "w") as handle:
        handle.write(text)
    print(f"{args.def_out}: {flop} moved to {target[0]:.1f} {target[1]:.1f}, {distance:.0f} um from the nearest free leaf")


# ----------------------------------------------------------------------------
# Clock pin tied again
# ----------------------------------------------------------------------------

# The leaf buffer and its net go, the buffer's input leaves its tree net,
# and the clock pin joins the tie net of the flop's data pin, as it was
# before the clock tree stage.
def tie_clock(text, flop, components, nets, args):
    leaf = flop + spares.LEAF_SUFFIX
    if leaf not in components:
        sys.exit(f"{args.def_in}: {flop} has no leaf buffer {leaf}")
    net_of = {pin: name for name, net in nets.items() for pin in net["pins"] if pin[0] in (flop, leaf)}
    clock_net = net_of.get((flop, spares.CLOCK_PIN))
    tie_net = net_of.get((flop, "D"))
    if clock_net is None or sorted(nets[clock_net]["pins"]) != sorted([(flop, spares.CLOCK_PIN), (leaf, "X")]):
        sys.exit(f"{args.def_in}: {flop}/{spares.CLOCK_PIN} is not on a net of its leaf alone")
    feeds = [name for (inst, _pin), name in net_of.items() if inst == leaf and name != clock_net]
    if len(feeds) != 1 or tie_net is None:
        sys.exit(f"{args.def_in}: {leaf} has no input net, or {flop}/D no tie net")
    feed = feeds[0]

    _match, found = statements(text, "COMPONENTS")
    edits = {start: "" for start, _end, statement in found if statement.split()[1] == leaf}
    text = rewrite(text, "COMPONENTS", edits, len(edits))

    _match, found = statements(text, "NETS")
    edits = {}
    for start, _end, statement in found:
        name = statement.split()[1]
        if name == clock_net:
            edits[start] = ""
        elif name == feed:
            edits[start] = re.sub(r"\(\s*%s\s+\S+\s*\)\s*" % re.escape(leaf), "", statement, count=1)
        elif name == tie_net:
            edits[start] = re.sub(r"(\( %s D \))" % re.escape(flop), r"\1 ( %s %s )" % (flop, spares.CLOCK_PIN),
                                  statement, count=1)
    if len(edits) != 3:
        sys.exit(f"{args.def_in}: nets {clock_net}, {feed} or {tie_net} not found")
    text = rewrite(text, "NETS", edits, 1)

    with open(args.def_out, "w") as handle:
        handle.write(text)
    print(f"{args.def_out}: {leaf} and {clock_net} removed, {flop}/{spares.CLOCK_PIN} tied on {tie_net}")


if __name__ == "__main__":
    main()
