#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_spare_flop.py    DEF with one spare flop moved, unclocked or started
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


def drop_pin(statement, inst, pin):
    return re.sub(r"\(\s*%s\s+%s\s*\)\s*" % (re.escape(inst), re.escape(pin)), "", statement, count=1)


def add_pin(statement, inst, pin):
    return re.sub(r"^(\s*- \S+)", r"\1 ( %s %s )" % (inst, pin), statement, count=1)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser(description="Move the spare flop nearest its own leaf to the row end "
                                                 "furthest from that leaf, tie its clock pin again, or start its "
                                                 "leaf on the nearest clock net")
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", default=["flow/settings.tcl"])
    parser.add_argument("--keep", help="list of cells that stay as they are")
    fault = parser.add_mutually_exclusive_group()
    fault.add_argument("--tie-clock", action="store_true",
                       help="remove the flop's leaf buffer and tie its clock pin with its data pin")
    fault.add_argument("--start-clock", action="store_true",
                       help="move the leaf's input from its tie net to the nearest clock net of a clock buffer")
    args = parser.parse_args()

    settings = spares.read_settings(args.settings)
    _sites, macros = spares.read_lefs(args.lef)
    rows, components, nets = spares.read_def(args.def_in)

    kept = set()
    if args.keep:
        with open(args.keep) as handle:
            kept = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    flops = [name for name, (master, location) in components.items()
             if name.startswith(settings["spare_prefix"]) and name not in kept and location is not None
             and spares.CLOCK_PIN in macros[master]["pins"] and name + spares.LEAF_SUFFIX in components]
    if not flops:
        sys.exit(f"{args.def_in}: no free spare flop with a leaf of its own")

    def leaf_place(name):
        return spares.centre(macros, components, name + spares.LEAF_SUFFIX)

    flop = min(flops, key=lambda name: distance(spares.centre(macros, components, name), leaf_place(name)))

    with open(args.def_in) as handle:
        text = handle.read()

    if args.tie_clock:
        tie_clock(text, flop, nets, args)
        return
    if args.start_clock:
        start_clock(text, flop, components, nets, macros, settings, args)
        return

    # Row ends, with the flop's lower left corner on the row
    width, height = macros[components[flop][0]]["size"]
    ends = []
    for _site, x, y, count_x, _count_y, step_x in rows:
        ends += [(x, y), (x + max(count_x - 1, 0) * step_x - width, y)]

    def reach(end):
        return distance((end[0] + width / 2, end[1] + height / 2), leaf_place(flop))

    target = max(ends, key=reach)

    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    pattern = re.compile(r"^(\s*- %s \S+ \+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \) )\S+" % re.escape(flop), re.M)
    text, count = pattern.subn(lambda m: f"{m.group(1)}{round(target[0] * dbu)} {round(target[1] * dbu)}{m.group(2)}N",
                               text, count=1)
    if count != 1:
        sys.exit(f"{args.def_in}: no placed component {flop}")
    with open(args.def_out, "w") as handle:
        handle.write(text)
    print(f"{args.def_out}: {flop} moved to {target[0]:.1f} {target[1]:.1f}, {reach(target):.0f} um from its leaf")


def pin_nets(nets, insts):
    return {pin: name for name, net in nets.items() for pin in net["pins"] if pin[0] in insts}


# ----------------------------------------------------------------------------
# Clock pin tied again
# ----------------------------------------------------------------------------

# The leaf buffer and its net go, the buffer's input leaves its tie net,
# and the clock pin joins the tie net of the flop's data pin, as it was
# before the clock tree stage.
def tie_clock(text, flop, nets, args):
    leaf = flop + spares.LEAF_SUFFIX
    net_of = pin_nets(nets, (flop, leaf))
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
            continue
        if name == feed:
            statement = drop_pin(statement, leaf, "A")
        if name == tie_net:
            statement = add_pin(statement, flop, spares.CLOCK_PIN)
        if name in (feed, tie_net):
            edits[start] = statement
    if len(edits) != len({clock_net, feed, tie_net}):
        sys.exit(f"{args.def_in}: nets {clock_net}, {feed} or {tie_net} not found")
    text = rewrite(text, "NETS", edits, 1)

    with open(args.def_out, "w") as handle:
        handle.write(text)
    print(f"{args.def_out}: {leaf} and {clock_net} removed, {flop}/{spares.CLOCK_PIN} tied on {tie_net}")


# ----------------------------------------------------------------------------
# Leaf started without a change that takes the flop
# ----------------------------------------------------------------------------

# The leaf's input leaves its tie net for the nearest clock net that a
# clock buffer drives, as a change would connect it, but the flop is not
# listed as taken.
def start_clock(text, flop, components, nets, macros, settings, args):
    leaf = flop + spares.LEAF_SUFFIX
    net_of = pin_nets(nets, (leaf,))
    feed = net_of.get((leaf, "A"))
    if feed is None:
        sys.exit(f"{args.def_in}: {leaf}/A is not connected")
    buffers = set(settings["clock_buffers"])
    drivers = spares.net_drivers(components, nets, macros)
    here = spares.centre(macros, components, leaf)
    best = None
    for name, net in nets.items():
        driver = drivers.get(name)
        if net["use"] != "CLOCK" or driver is None or components[driver][0] not in buffers \
                or driver.startswith(settings["spare_prefix"]) or components[driver][1] is None:
            continue
        gap = distance(here, spares.centre(macros, components, driver))
        if best is None or gap < best[0]:
            best = (gap, name)
    if best is None:
        sys.exit(f"{args.def_in}: no clock net driven by a clock buffer")
    clock_net = best[1]

    _match, found = statements(text, "NETS")
    edits = {}
    for start, _end, statement in found:
        name = statement.split()[1]
        if name == feed:
            edits[start] = drop_pin(statement, leaf, "A")
        elif name == clock_net:
            edits[start] = add_pin(statement, leaf, "A")
    if len(edits) != 2:
        sys.exit(f"{args.def_in}: nets {feed} or {clock_net} not found")
    text = rewrite(text, "NETS", edits, 0)

    with open(args.def_out, "w") as handle:
        handle.write(text)
    print(f"{args.def_out}: {leaf}/A moved from {feed} to clock net {clock_net}, {best[0]:.0f} um")


if __name__ == "__main__":
    main()
