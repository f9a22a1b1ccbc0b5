#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py    Spare cell clusters of a placed or final DEF
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys
from collections import defaultdict

# Distances run from the middle of each cluster, the mean of its cell
# centres. Samples every 2 um on the middle line of each row stand for the
# row within 2.2 um. The tolerance holds that and the shift of a cluster's
# middle in legalization.
SAMPLE_STEP_UM  = 2.0
TOLERANCE_UM    = 5.0

# A cell further than this from the middle of its cluster is reported,
# since the cluster then no longer serves one place.
SPREAD_LIMIT_UM = 50.0

SETTINGS_NEEDED = ("spare_prefix", "spare_cells", "spare_reach", "max_fanout",
                   "tie_low_master", "tie_high_master", "scan_data_pin", "scan_enable_pin",
                   "spare_leaf_reach", "spare_leaf_buffer", "clock_buffers", "clock_gate_cell")

# A spare flop's leaf buffer is named after the flop, and so is the tie
# cell of a leaf that found no room on a tie net of its cluster.
LEAF_SUFFIX     = "_leaf"
LEAF_TIE_SUFFIX = "_leaf_tie"
CLOCK_PIN       = "CLK"


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def read_settings(paths):
    """Values of plain 'set NAME VALUE' lines, with braced lists."""
    values = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        position = 0
        for match in re.finditer(r"^[ \t]*set[ \t]+(\w+)[ \t]+", text, re.M):
            if match.start() < position:
                continue
            name = match.group(1)
            start = match.end()
            if text.startswith("{", start):
                depth = 0
                for end in range(start, len(text)):
                    depth += {"{": 1, "}": -1}.get(text[end], 0)
                    if depth == 0:
                        break
                values[name] = text[start + 1:end].split()
                position = end
            else:
                values[name] = text[start:].split(None, 1)[0]
    return values


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def read_lefs(paths):
    """Sites and macros: size, class and the direction of each pin."""
    sites = {}
    macros = {}
    for path in paths:
        macro = site = pin = None
        properties = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "SITE" and macro is None:
                    site = words[1]
                elif words[0] == "MACRO":
                    macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro is not None:
                        macro["size"] = size
                    elif site is not None:
                        sites[site] = size
                elif macro is not None and words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif macro is not None and words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif pin is not None and words[0] == "DIRECTION":
                    macro["pins"][pin]["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    macro["pins"][pin]["use"] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif macro is not None and words[1] == macro["name"]:
                        macro = None
                    elif site is not None and words[1] == site:
                        site = None
    return sites, macros


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if match is None:
        raise ValueError(f"no {name} section")
    return match.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if units is None:
        raise ValueError("no UNITS DISTANCE MICRONS")
    dbu = float(units.group(1))

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, int(x) / dbu, int(y) / dbu, int(count_x), int(count_y), int(step_x) / dbu))

    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if placed:
            location = (int(placed.group(1)) / dbu, int(placed.group(2)) / dbu, placed.group(3))
        else:
            location = None
        components[name] = (master, location)

    nets = {}
    for statement in section(text, "NETS").split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        head, _, rest = statement.partition(" + ")
        name = head.split()[1]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        use = re.search(r"\+ USE (\w+)", statement)
        nets[name] = {"pins": pins, "use": use.group(1) if use else "SIGNAL"}
    return rows, components, nets


def footprint(master, location):
    x, y, orient = location
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def centre(macros, components, name):
    x0, y0, x1, y1 = footprint(macros[components[name][0]], components[name][1])
    return (x0 + x1) / 2, (y0 + y1) / 2


# ----------------------------------------------------------------------------
# Drivers
# ----------------------------------------------------------------------------

def net_drivers(components, nets, macros):
    """The instance that drives each net, from the LEF pin directions."""
    drivers = {}
    for net_name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst in components and components[inst][0] in macros \
                    and macros[components[inst][0]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net_name] = inst
    return drivers


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the spare cell clusters of a layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the clock tree stage or later")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, pad and SRAM LEFs")
    parser.add_argument("--settings", nargs="+", default=["flow/settings.tcl"],
                        help="files that set the spare plan, the tie cells and the scan pins")
    parser.add_argument("--report", help="file for the report, besides the standard output")
    parser.add_argument("--taken", help="list of the spare cells that a metal-only change took")
    args = parser.parse_args()

    lines = []
    failures = []

    def say(text=""):
        lines.append(text)

    def fail(name, problems):
        detail = "; ".join(problems[:3])
        if len(problems) > 3:
            detail += f" (and {len(problems) - 3} more)"
        failures.append(name)
        say(f"FAIL {name}: {detail}")

    def finish():
        say("FAIL spares" if failures else "PASS spares")
        output = "\n".join(lines) + "\n"
        sys.stdout.write(output)
        if args.report:
            with open(args.report, "w") as handle:
                handle.write(output)
        sys.exit(1 if failures else 0)

    try:
        settings = read_settings(args.settings)
        missing = [name for name in SETTINGS_NEEDED if name not in settings]
        if missing:
            raise ValueError(f"{' '.join(args.settings)} set no {', '.join(missing)}")
        sites, macros = read_lefs(args.lef)
        rows, components, nets = read_def(args.def_file)
    except (OSError, ValueError) as error:
        fail("inputs", [str(error)])
        finish()

    prefix = settings["spare_prefix"]
    plan = settings["spare_cells"]
    plan = [plan] if isinstance(plan, str) else plan
    ties = {settings["tie_low_master"], settings["tie_high_master"]}
    reach = float(settings["spare_reach"])
    fanout_limit = int(settings["max_fanout"])
    scan_pins = {settings["scan_data_pin"], settings["scan_enable_pin"]}
    unknown = [name for name in list(plan) + sorted(ties) if name not in macros]
    if unknown:
        fail("inputs", [f"no LEF macro {name}" for name in unknown])
        finish()

    # Spares by cluster, from names prefix, number, underscore. The leaf
    # buffer of a spare flop, and a tie cell of that leaf, carry the flop's
    # name too, but they are its clock and no spare cells.
    name_pattern = re.compile(r"^%s(\d+)_" % re.escape(prefix))
    named = {name for name in components if name_pattern.match(name)}

    def is_flop(name):
        master = macros.get(components[name][0])
        return master is not None and CLOCK_PIN in master["pins"]

    leaf_of = {}
    leaf_ties = set()
    for name in named:
        for suffix in (LEAF_SUFFIX, LEAF_TIE_SUFFIX):
            flop = name[:-len(suffix)]
            if name.endswith(suffix) and flop in named and is_flop(flop):
                if suffix == LEAF_SUFFIX:
                    leaf_of[flop] = name
                else:
                    leaf_ties.add(name)
    clusters = defaultdict(list)
    for name in sorted(named - set(leaf_of.values()) - leaf_ties):
        clusters[int(name_pattern.match(name).group(1))].append(name)
    spare_names = {name for members in clusters.values() for name in members}
    spare_flops = {name for name in spare_names if is_flop(name)}
    say(f"Spare cells of {args.def_file}")
    say(f"{len(clusters)} clusters, {len(spare_names)} cells named {prefix}*, "
        f"{len(leaf_of)} leaf buffers of the {len(spare_flops)} spare flops and {len(leaf_ties)} tie cells "
        "of such leaves (their clocks, not spare cells)")
    if not clusters:
        fail("clusters", [f"no cell is named {prefix}<cluster>_*"])
        finish()

    # Cells that a metal-only change took are used logic now: they keep
    # their place in the cluster but leave the checks of free spares.
    taken = set()
    if args.taken:
        try:
            with open(args.taken) as handle:
                taken = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        except OSError as error:
            fail("inputs", [str(error)])
            finish()
        unknown = sorted(taken - spare_names)
        if unknown:
            fail("taken", [f"{name} is not a spare cell of {args.def_file}" for name in unknown])
            finish()
        free_count = len([name for name in spare_names - taken if components[name][0] not in ties])
        say(f"{len(taken)} cells taken by the change ({' '.join(sorted(taken))}), {free_count} spare gates "
            "and flops free")

    # Pins of every spare cell and leaf buffer, by net
    leaf_names = set(leaf_of.values())
    pin_net = {}
    for net_name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst in spare_names or inst in leaf_names:
                pin_net[(inst, pin)] = net_name
    driver_of = net_drivers(components, nets, macros)
    leaf_master = settings["spare_leaf_buffer"]
    buffers = settings["clock_buffers"]
    buffers = {buffers} if isinstance(buffers, str) else set(buffers)

    # ------------------------------------------------------------------------
    # Cluster contents
    # ------------------------------------------------------------------------

    problems = []
    for number, members in sorted(clusters.items()):
        masters = [components[name][0] for name in members]
        for cell in plan:
            if cell not in masters:
                problems.append(f"cluster {number} has no {cell}")
        for name, master in zip(members, masters):
            if master not in plan and master not in ties:
                problems.append(f"{name} is a {master}, which the plan does not hold")
            if components[name][1] is None:
                problems.append(f"{name} is not placed")
    if problems:
        fail("contents", problems)
    else:
        say(f"PASS contents: every cluster holds {' '.join(plan)}")

    # ------------------------------------------------------------------------
    # Outputs open, inputs on tie nets of the cluster
    # ------------------------------------------------------------------------

    output_problems = []
    input_problems = []
    scan_clock_problems = []
    leaf_problems = []
    leaf_inputs = {}

    def check_leaf(flop, clock_net):
        leaf = leaf_of.get(flop)
        if leaf is None:
            tied = [inst for inst, _pin in nets[clock_net]["pins"]
                    if inst in components and components[inst][0] in ties] if clock_net in nets else []
            held = f"tied by {tied[0]}" if tied else f"on net {clock_net}"
            leaf_problems.append(f"{flop}/{CLOCK_PIN} is {held}, with no leaf buffer {flop}{LEAF_SUFFIX}")
            return
        master = components[leaf][0]
        if master != leaf_master:
            leaf_problems.append(f"{leaf} is a {master}, not a {leaf_master}")
            if master not in macros:
                return
        if components[leaf][1] is None:
            leaf_problems.append(f"{leaf} is not placed")
        pins = macros[master]["pins"]
        outputs = [pin for pin, info in pins.items() if info["direction"] == "OUTPUT"]
        inputs = [pin for pin, info in pins.items()
                  if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]
        if len(outputs) != 1 or len(inputs) != 1:
            leaf_problems.append(f"{leaf} is a {master}, which is no buffer")
            return
        leaf_net = pin_net.get((leaf, outputs[0]))
        if leaf_net is None or leaf_net != clock_net:
            leaf_problems.append(f"{flop}/{CLOCK_PIN} is on net {clock_net}, not on the output of {leaf}")
        else:
            others = [f"{inst}/{pin}" for inst, pin in nets[leaf_net]["pins"]
                      if (inst, pin) not in ((flop, CLOCK_PIN), (leaf, outputs[0]))]
            if others:
                leaf_problems.append(f"{leaf} drives net {leaf_net}, which also reaches {others[0]}")
        leaf_inputs[flop] = (leaf, inputs[0], pin_net.get((leaf, inputs[0])))

    for number, members in sorted(clusters.items()):
        for name in members:
            master_name = components[name][0]
            if name in taken and name in spare_flops:
                check_leaf(name, pin_net.get((name, CLOCK_PIN)))
                continue
            if master_name in ties or name in taken:
                continue
            for pin, info in macros[master_name]["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net_name = pin_net.get((name, pin))
                net = nets.get(net_name)
                others = [] if net is None else [p for p in net["pins"] if p != (name, pin)]
                if info["direction"] == "OUTPUT":
                    if others:
                        output_problems.append(f"{name}/{pin} drives net {net_name}")
                    continue
                if pin == CLOCK_PIN and name in spare_flops:
                    check_leaf(name, net_name)
                    continue
                if net is None:
                    input_problems.append(f"{name}/{pin} is not connected")
                    continue
                if net["use"] == "CLOCK":
                    scan_clock_problems.append(f"{name}/{pin} is on clock net {net_name}")
                outside = [f"{inst}/{other}" for inst, other in others
                           if inst == "PIN" or name_pattern.match(inst) is None]
                if any(other in scan_pins for inst, other in others if inst != "PIN"):
                    scan_clock_problems.append(f"{name}/{pin} shares net {net_name} with a scan pin")
                if outside:
                    scan_clock_problems.append(f"{name}/{pin} shares net {net_name} with {outside[0]}")
                drivers = [inst for inst, other in others
                           if inst in components and components[inst][0] in ties]
                loads = [p for p in net["pins"] if p[0] != "PIN" and p[0] in components
                         and components[p[0]][0] not in ties]
                if len(drivers) != 1:
                    input_problems.append(f"{name}/{pin} is on net {net_name}, which no tie cell drives")
                elif name_pattern.match(drivers[0]) is None:
                    input_problems.append(f"{name}/{pin} is tied by {drivers[0]}, not named {prefix}*")
                elif int(name_pattern.match(drivers[0]).group(1)) != number:
                    input_problems.append(f"{name}/{pin} is tied by {drivers[0]} of another cluster")
                elif len(loads) > fanout_limit:
                    input_problems.append(f"tie net {net_name} has {len(loads)} loads, over {fanout_limit}")
    if output_problems:
        fail("outputs_open", output_problems)
    else:
        say("PASS outputs_open: no spare output drives a net")
    if input_problems:
        fail("inputs_tied", sorted(set(input_problems)))
    else:
        say(f"PASS inputs_tied: every spare input but a flop's clock pin is on a tie net of its cluster, "
            f"at most {fanout_limit} loads")
    if scan_clock_problems:
        fail("no_scan_or_clock", scan_clock_problems)
    else:
        say("PASS no_scan_or_clock: no spare pin is on a scan net or a net of other cells, and none but the "
            "flops' clock pins on a clock net")
    free_flops = sorted(spare_flops - taken)
    if leaf_problems:
        fail("own_leaf", leaf_problems)
    elif not free_flops:
        fail("own_leaf", ["no free spare flop"])
    else:
        say(f"PASS own_leaf: each of the {len(spare_flops)} spare flops is clocked by a {leaf_master} of its "
            "own that drives nothing else")

    # ------------------------------------------------------------------------
    # Leaves of free flops tied low, leaves of taken flops on a clock tap
    # ------------------------------------------------------------------------

    # A free flop's leaf input is on a tie-low net of its cluster, either a
    # tie cell of the cluster or the leaf's own. A change that takes the
    # flop moves that input onto a clock net of the tree.
    tied_problems = []
    started = []
    for flop, (leaf, pin, feed) in sorted(leaf_inputs.items()):
        driver = driver_of.get(feed)
        master = components[driver][0] if driver else None
        if flop in taken:
            if feed is None or master not in buffers | {settings["clock_gate_cell"]} \
                    or nets[feed]["use"] != "CLOCK":
                tied_problems.append(f"{leaf}/{pin} of taken flop {flop} is on net {feed}, driven by "
                                     f"{driver or 'nothing'}, not on a clock net of the tree")
            else:
                started.append(f"{flop} from {feed} of {driver}")
            continue
        cluster = name_pattern.match(flop).group(1)
        own_tie = re.compile(r"^%s%s_tie_\d+$" % (re.escape(prefix), cluster))
        if feed is None or driver is None:
            tied_problems.append(f"{leaf}/{pin} is on net {feed}, which nothing drives")
        elif master != settings["tie_low_master"]:
            tied_problems.append(f"{leaf}/{pin} is on net {feed}, driven by {driver} ({master}), not tied low")
        elif not own_tie.match(driver) and driver != flop + LEAF_TIE_SUFFIX:
            tied_problems.append(f"{leaf}/{pin} is tied by {driver}, neither a tie cell of cluster {cluster} "
                                 f"nor {flop}{LEAF_TIE_SUFFIX}")
        else:
            loads = [p for p in nets[feed]["pins"] if p[0] in components and p[0] != driver]
            if len(loads) > fanout_limit:
                tied_problems.append(f"tie net {feed} of {leaf} has {len(loads)} loads, over {fanout_limit}")
    if started:
        say(f"taken flops clocked: {'; '.join(started)}")
    if tied_problems:
        fail("leaf_tied", tied_problems)
    elif not leaf_inputs:
        fail("leaf_tied", ["no spare flop has a leaf of its own"])
    else:
        say(f"PASS leaf_tied: the leaves of the {len(free_flops)} free spare flops are tied low in their clusters, "
            f"and those of the {len(spare_flops & taken)} taken flops are on clock nets")

    # ------------------------------------------------------------------------
    # Coverage of the rows
    # ------------------------------------------------------------------------

    middles = {}
    spread = 0.0
    spread_problems = []
    for number, members in clusters.items():
        boxes = [footprint(macros[components[name][0]], components[name][1])
                 for name in members if components[name][1] is not None]
        if not boxes:
            continue
        centres = [((x0 + x1) / 2, (y0 + y1) / 2) for x0, y0, x1, y1 in boxes]
        mx = sum(x for x, _ in centres) / len(centres)
        my = sum(y for _, y in centres) / len(centres)
        middles[number] = (mx, my)
        for name, (x, y) in zip(members, centres):
            distance = math.hypot(x - mx, y - my)
            spread = max(spread, distance)
            if distance > SPREAD_LIMIT_UM:
                spread_problems.append(f"{name} lies {distance:.1f} um from the middle of cluster {number}")
    if spread_problems:
        fail("cluster_spread", spread_problems)
    else:
        say(f"PASS cluster_spread: every cell within {spread:.1f} um of its cluster middle (limit {SPREAD_LIMIT_UM:g})")

    blocks = []
    for name, (master, location) in components.items():
        if master in macros and macros[master]["class"] == "BLOCK" and location is not None:
            blocks.append(footprint(macros[master], location))

    limit = reach + TOLERANCE_UM
    worst = 0.0
    worst_at = None
    uncovered = []
    samples = 0
    points = list(middles.values())
    for site, x, y, count_x, count_y, step_x in rows:
        if site not in sites:
            fail("coverage", [f"no LEF site {site}"])
            finish()
        height = sites[site][1]
        width = count_x * step_x if count_x > 1 else sites[site][0]
        y_middle = y + height / 2
        spans = [(x, x + width)]
        for x0, y0, x1, y1 in blocks:
            if y0 < y + height and y1 > y:
                spans = [piece for a, b in spans
                         for piece in ((a, min(b, x0)), (max(a, x1), b)) if piece[1] > piece[0]]
        near = [(px, py) for px, py in points if abs(py - y_middle) <= 2 * limit]
        for a, b in spans:
            steps = max(1, math.ceil((b - a) / SAMPLE_STEP_UM))
            for index in range(steps + 1):
                sx = a + (b - a) * index / steps
                best = min((math.hypot(px - sx, py - y_middle) for px, py in near), default=math.inf)
                samples += 1
                if best > worst:
                    worst = best
                    worst_at = (sx, y_middle)
                if best > limit:
                    uncovered.append((sx, y_middle, best))
    say(f"coverage: {samples} samples on {len(rows)} rows, worst distance {worst:.1f} um"
        + (f" at {worst_at[0]:.1f} {worst_at[1]:.1f}" if worst_at else ""))
    if not samples:
        fail("coverage", ["no row area found"])
    elif uncovered:
        uncovered.sort(key=lambda item: -item[2])
        fail("coverage", [f"row point {x:.1f} {y:.1f} lies {d:.1f} um from the nearest cluster, over {limit:g}"
                          for x, y, d in uncovered])
        say(f"  {len(uncovered)} of {samples} samples lie over {limit:g} um from a cluster")
    else:
        say(f"PASS coverage: every row point lies within {reach:g} um (+{TOLERANCE_UM:g}) of a cluster")

    # ------------------------------------------------------------------------
    # Spare flops near their own leaves
    # ------------------------------------------------------------------------

    leaf_reach = float(settings["spare_leaf_reach"])
    distances = []
    missing = []
    for name in sorted(spare_flops):
        leaf = leaf_of.get(name)
        if components[name][1] is None or leaf is None or components[leaf][1] is None:
            missing.append(name)
            continue
        fx, fy = centre(macros, components, name)
        lx, ly = centre(macros, components, leaf)
        distances.append((abs(lx - fx) + abs(ly - fy), name))
    if distances:
        largest, name = max(distances)
        say(f"leaf reach: {len(distances)} spare flops with a placed leaf of their own, largest distance "
            f"{largest:.1f} um, {name}")
    far = sorted((item for item in distances if item[0] > leaf_reach), reverse=True)
    problems = [f"{name} has no placed leaf of its own" for name in missing]
    problems += [f"{name} lies {distance:.1f} um from its own leaf, over {leaf_reach:g}" for distance, name in far]
    if problems:
        fail("leaf_reach", problems)
        say(f"  {len(far)} of {len(distances)} spare flops lie over {leaf_reach:g} um from their own leaf, "
            f"{len(missing)} have none")
    elif not distances:
        fail("leaf_reach", ["no spare flop"])
    else:
        say(f"PASS leaf_reach: every spare flop lies within {leaf_reach:g} um of its own leaf")

    finish()


if __name__ == "__main__":
    main()
