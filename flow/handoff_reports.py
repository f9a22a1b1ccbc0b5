#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_reports.py    Grid report and idle figure of the handed-off layout
# ----------------------------------------------------------------------------

import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys

# Layers of the core grid, from the Metal1 rails up to the TopMetal2 straps.
# The current-density report must judge each of them.
SUPPLY_LAYERS   = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
                   "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")

# The current-density check judges every pad named like this (u_pad_vdd_w0).
CORE_PAD        = re.compile(r"^\s*- (u_pad_(vdd|vss)_\S+) ")

POWER_SCALE     = 1.25
SUPPLY_VOLTS    = 1.2

# Drops nearer than this to a worse one belong to the same spot.
WORST_SPOTS     = 5
SPOT_SPACING_UM = 100.0

# Windows of the idle-power report, in the order printed
WINDOWS         = ("idle", "sustained", "burst")


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Freshness
# ----------------------------------------------------------------------------

def require_file(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ReportError(f"{what} {path} is missing or empty")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def require_recorded(run, key, path):
    recorded = run.get("inputs", {}).get(key)
    if not recorded:
        raise ReportError(f"the sign-off run records no sum of {key}")
    actual = sha256(path)
    if actual != recorded:
        raise ReportError(f"{path} is not the layout that the sign-off run judged: "
                          f"{key} was {recorded[:16]}, now {actual[:16]}")
    return actual


def require_newer(path, layout):
    if os.path.getmtime(path) <= os.path.getmtime(layout):
        raise ReportError(f"{path} is older than {layout}, so it describes an earlier layout")


def same_path(first, second):
    return os.path.realpath(first) == os.path.realpath(second)


# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------

def read_run(path):
    require_file(path, "sign-off report")
    with open(path) as handle:
        run = json.load(handle)
    for key in ("verdict", "figures", "checks", "inputs"):
        if key not in run:
            raise ReportError(f"{path} has no '{key}'")
    return run


def figure(run, name):
    value = run["figures"].get(name)
    if value is None:
        raise ReportError(f"the sign-off run has no figure {name}")
    return float(value)


def rail_drops(run):
    """Drop of each rail as the sign-off IR check gives it."""
    items = run["checks"].get("ir", {}).get("items", [])
    drops = {}
    for item in items:
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        if not match:
            continue
        text = item.get("text", "")
        found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", text)
        if not found:
            raise ReportError(f"IR item {item['name']} reads '{text}'")
        drops[match.group(1)] = {
            "status": item.get("status", ""),
            "pct": float(found.group(1)),
            "limit": float(found.group(2)),
            "mv": float(found.group(3)),
            "instance": found.group(4),
            "at": (float(found.group(5)), float(found.group(6))),
        }
    if not drops:
        raise ReportError("the sign-off run has no IR drop item")
    return drops


def worst_spots(path):
    """Worst drops of one rail, each at least SPOT_SPACING_UM from a worse one."""
    require_file(path, "voltage report")
    nodes = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for name in ("Instance", "Terminal", "X location", "Y location", "Voltage"):
            if name not in (reader.fieldnames or []):
                raise ReportError(f"{path} has no column '{name}'")
        for row in reader:
            nodes.append((float(row["Voltage"]), float(row["X location"]), float(row["Y location"]),
                          row["Instance"], row["Terminal"]))
    if not nodes:
        raise ReportError(f"{path} has no nodes")

    # A ground rail rises from 0 V, a supply rail falls from the nominal.
    ground = max(node[0] for node in nodes) < SUPPLY_VOLTS / 2
    drops = sorted(((voltage if ground else SUPPLY_VOLTS - voltage), x, y, instance, terminal)
                   for voltage, x, y, instance, terminal in nodes)
    spots = []
    for drop, x, y, instance, terminal in reversed(drops):
        if all(math.hypot(x - other[1], y - other[2]) >= SPOT_SPACING_UM for other in spots):
            spots.append((drop, x, y, instance, terminal))
            if len(spots) == WORST_SPOTS:
                break
    return spots, len(nodes)


# ----------------------------------------------------------------------------
# Current-density report
# ----------------------------------------------------------------------------

LAYER_ROW = re.compile(r"^\s+(\S+)\s+(\S+)\s+([\d.]+) (mA/um|mA/cut)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)%\s+"
                       r"\(([-\d.]+), ([-\d.]+)\)\s+(.*)$")
PAD_ROW = re.compile(r"^\s+(u_pad_\S+)\s+(\S+)\s+(\d+)\s+([\d.]+)\s+(\S+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)%$")


def read_density(path):
    require_file(path, "current-density report")
    result = {"layout": None, "currents": [], "layers": {}, "pads": {}, "verdict": None}
    section = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("Layout "):
                result["layout"] = line.split(None, 1)[1].strip()
            elif line.startswith("Grid currents "):
                result["currents"] = line.split(None, 2)[2].split(" (scaled")[0].split()
            elif line.startswith("Worst wire and via per layer"):
                section = "layers"
            elif line.startswith("Pad connections"):
                section = "pads"
            elif re.match(r"^(PASS|FAIL) current_density", line):
                result["verdict"] = line
            elif section == "layers" and LAYER_ROW.match(line):
                fields = LAYER_ROW.match(line).groups()
                result["layers"][fields[0]] = fields
            elif section == "pads" and PAD_ROW.match(line):
                fields = PAD_ROW.match(line).groups()
                result["pads"][fields[0]] = fields

    for name in ("layout", "verdict"):
        if result[name] is None:
            raise ReportError(f"{path} has no {name} line")
    missing = [layer for layer in SUPPLY_LAYERS if layer not in result["layers"]]
    if missing:
        raise ReportError(f"{path} judges no wire or via on {', '.join(missing)}")
    return result


def core_pads(def_file):
    pads = set()
    with open(def_file) as handle:
        for line in handle:
            match = CORE_PAD.match(line)
            if match:
                pads.add(match.group(1))
    if not pads:
        raise ReportError(f"{def_file} has no core supply pad")
    return pads


# ----------------------------------------------------------------------------
# Grid report
# ----------------------------------------------------------------------------

def grid_report(args):
    run = read_run(args.signoff_report)
    require_file(args.def_file, "layout")
    sums = {}
    for pair in args.layout:
        key, _, path = pair.partition("=")
        require_file(path, "hand-off view")
        sums[key] = require_recorded(run, key, path)

    density = read_density(args.density)
    require_newer(args.density, args.def_file)
    if not same_path(density["layout"], args.def_file):
        raise ReportError(f"{args.density} judges {density['layout']}, not {args.def_file}")
    voltage_dirs = {os.path.realpath(os.path.dirname(path)) for path in args.voltage}
    for path in density["currents"]:
        if os.path.realpath(os.path.dirname(path)) not in voltage_dirs:
            raise ReportError(f"{args.density} reads currents of another run ({path})")
    pads = core_pads(args.def_file)
    missing = sorted(pads - set(density["pads"]))
    if missing:
        raise ReportError(f"{args.density} judges no connection of {', '.join(missing)}")

    drops = rail_drops(run)
    spots = {}
    for path in args.voltage:
        net = os.path.basename(path).split(".")[0]
        if net not in drops:
            raise ReportError(f"the sign-off run gives no drop of {net} for {path}")
        spots[net], nodes = worst_spots(path)
        worst_pct = 100.0 * spots[net][0][0] / SUPPLY_VOLTS
        if abs(worst_pct - drops[net]["pct"]) > 1e-3:
            raise ReportError(f"{path} gives {worst_pct:.4f}% on {net}, "
                              f"the sign-off run {drops[net]['pct']:.4f}%, so it is from another run")
    missing = sorted(set(drops) - set(spots))
    if missing:
        raise ReportError(f"no voltage report of {', '.join(missing)}")

    power = figure(run, "power_mw")
    window = (figure(run, "bench_burst_start_ns"), figure(run, "bench_burst_end_ns"))
    peak_ma = power / SUPPLY_VOLTS

    lines = [
        f"Grid report of the core supply at peak power",
        "",
        f"Layout          {args.def_file}",
    ]
    lines += [f"                {key} sha256 {value}" for key, value in sums.items()]
    lines += [
        f"Sign-off run    {args.signoff_report} ({run['verdict']})",
        f"Peak            burst window {window[0]:.1f} to {window[1]:.1f} ns of the workload run,",
        f"                typical corner, {SUPPLY_VOLTS:.2f} V",
        f"Power           {power:.2f} mW in all, {figure(run, 'macro_power_mw'):.2f} mW in the SRAMs, "
        f"{figure(run, 'pad_power_mw'):.2f} mW in the pads",
        f"Rail current    {peak_ma:.1f} mA at peak, {peak_ma * POWER_SCALE:.1f} mA at {POWER_SCALE:g} times peak",
        "",
        "",
        "Static IR drop at peak",
        "",
        f"  {'rail':6s} {'drop %':>8s} {'mV':>7s} {'limit %':>8s}  {'at um':22s} instance",
    ]
    for net in sorted(drops):
        drop = drops[net]
        where = f"({drop['at'][0]:.2f}, {drop['at'][1]:.2f})"
        lines.append(f"  {net:6s} {drop['pct']:8.3f} {drop['mv']:7.2f} {drop['limit']:8.2f}  "
                     f"{where:22s} {drop['instance']}")
    lines += [
        "",
        f"  The limit is 2% at {POWER_SCALE:g} times peak. The drop is linear in the current,",
        f"  so the drop at {POWER_SCALE:g} times peak is {POWER_SCALE:g} times each figure above.",
        "",
        f"Worst locations, each at least {SPOT_SPACING_UM:g} um from a worse one",
        "",
        f"  {'rail':6s} {'mV':>7s} {'%':>7s}  {'at um':22s} instance, pin",
    ]
    for net in sorted(spots):
        for drop, x, y, instance, terminal in spots[net]:
            lines.append(f"  {net:6s} {drop * 1e3:7.3f} {100.0 * drop / SUPPLY_VOLTS:7.3f}  "
                         f"{f'({x:.2f}, {y:.2f})':22s} {instance}, {terminal}")

    lines += [
        "",
        "",
        f"Current density at {POWER_SCALE:g} times peak, against 70% of the LEF limit",
        "",
        f"  {'layer':10s} {'net':5s} {'limit':>12s} {'mA':>9s} {'cap mA':>9s} {'ratio':>8s}  {'at um':22s} shape",
    ]
    for layer in SUPPLY_LAYERS:
        name, net, limit, unit, current, capacity, ratio, x, y, shape = density["layers"][layer]
        lines.append(f"  {name:10s} {net:5s} {limit:>5s} {unit:6s} {float(current):9.4f} {float(capacity):9.3f} "
                     f"{float(ratio):7.2f}%  {f'({x}, {y})':22s} {shape}")
    lines += [
        "",
        "  Each row is the worst wire or via of its layer over both rails.",
        "",
        f"  {'pad':14s} {'net':5s} {'total mA':>9s} {'worst on':10s} {'mA':>9s} {'cap mA':>9s} {'ratio':>8s}",
    ]
    for pad in sorted(density["pads"], key=lambda name: (density["pads"][name][1], name)):
        name, net, paths, total, layer, current, capacity, ratio = density["pads"][pad]
        lines.append(f"  {name:14s} {net:5s} {float(total):9.2f} {layer:10s} {float(current):9.2f} "
                     f"{float(capacity):9.1f} {float(ratio):7.2f}%")
    lines += [
        "",
        f"  Total is the current of the pad at {POWER_SCALE:g} times peak, and the ratio that of its",
        "  busiest wire or via.",
        "",
        "",
        "Sources",
        "",
        f"  IR drop          {args.signoff_report}, {' '.join(args.voltage)}",
        f"  Current density  {args.density}",
        f"                   {density['verdict']}",
    ]
    return lines


# ----------------------------------------------------------------------------
# Idle figure
# ----------------------------------------------------------------------------

def read_idle(path):
    require_file(path, "idle-power report")
    result = {"layout": None, "columns": None, "rows": {}, "verdict": None}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "layout" and len(words) == 2:
                result["layout"] = words[1]
            elif words[0] == "window" and result["columns"] is None:
                result["columns"] = words
            elif (result["columns"] is not None and words[0] in WINDOWS and words[0] not in result["rows"]
                  and len(words) == len(result["columns"])):
                # The window table comes first; later tables and the target
                # lines ("burst with SRAMs ...") can start with a window name.
                result["rows"][words[0]] = dict(zip(result["columns"], words))
            elif re.match(r"^(PASS|FAIL) idle_power", line):
                result["verdict"] = line.strip()

    if result["layout"] is None:
        raise ReportError(f"{path} has no layout line")
    if result["columns"] is None or "standard" not in result["columns"]:
        raise ReportError(f"{path} has no window table with a standard column")
    missing = [window for window in WINDOWS if window not in result["rows"]]
    if missing:
        raise ReportError(f"{path} has no line for window {', '.join(missing)}")
    if result["verdict"] is None:
        raise ReportError(f"{path} has no verdict line")
    return result


def read_windows(path):
    require_file(path, "window figures")
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE":
                figures[words[1]] = float(words[2])
    windows = {}
    for window in WINDOWS:
        names = (f"{window}_start_ns", f"{window}_end_ns")
        missing = [name for name in names if name not in figures]
        if missing:
            raise ReportError(f"{path} has no figure {', '.join(missing)}")
        windows[window] = tuple(figures[name] for name in names)
    return windows


def idle_report(args):
    require_file(args.def_file, "layout")
    idle = read_idle(args.report)
    windows = read_windows(args.windows)
    for path in (args.report, args.windows):
        require_newer(path, args.def_file)
    if not same_path(idle["layout"], args.def_file):
        raise ReportError(f"{args.report} judges {idle['layout']}, not {args.def_file}")

    standard = {window: float(idle["rows"][window]["standard"]) for window in WINDOWS}
    for window in ("sustained", "burst"):
        if standard[window] <= 0.0:
            raise ReportError(f"{args.report} gives no standard-cell power in the {window} window")

    columns = [name for name in ("standard", "macros", "pads", "total") if name in idle["columns"]]
    lines = [
        "Idle standard-cell power at the typical corner",
        "",
        f"Layout        {args.def_file}",
        "",
        f"  {'window':10s} {'from ns':>10s} {'to ns':>10s} " + " ".join(f"{name + ' mW':>12s}" for name in columns),
    ]
    for window in WINDOWS:
        start, end = windows[window]
        values = " ".join(f"{float(idle['rows'][window][name]):12.3f}" for name in columns)
        lines.append(f"  {window:10s} {start:10.1f} {end:10.1f} {values}")
    lines += [
        "",
        f"Idle against sustained full load  {100.0 * standard['idle'] / standard['sustained']:5.1f}%",
        f"Idle against burst                {100.0 * standard['idle'] / standard['burst']:5.1f}%",
        "",
        "  Both ratios take standard cells alone. The windows are those of the workload",
        "  run on the final netlist, and the power is read with the typical parasitics.",
        "",
        "Sources",
        "",
        f"  Power          {args.report}",
        f"                 {idle['verdict']}",
        f"  Windows        {args.windows}",
    ]
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Grid report and idle figure of the handed-off layout")
    kinds = parser.add_subparsers(dest="kind", required=True)

    grid = kinds.add_parser("grid", help="IR drop and current density at peak")
    grid.add_argument("--signoff-report", required=True, help="report.json of the sign-off run")
    grid.add_argument("--voltage", nargs="+", required=True, help="NET.voltage.csv files of that run")
    grid.add_argument("--density", required=True, help="report of the current-density check")
    grid.add_argument("--def", dest="def_file", required=True, help="final DEF")
    grid.add_argument("--layout", nargs="+", required=True, metavar="KEY=FILE",
                      help="handed-off layout file and the input name that the sign-off run records for it")
    grid.add_argument("--out", required=True)

    idle = kinds.add_parser("idle", help="idle, sustained and burst power")
    idle.add_argument("--report", required=True, help="report of the idle-power check")
    idle.add_argument("--windows", required=True, help="FIGURE lines of the workload run")
    idle.add_argument("--def", dest="def_file", required=True, help="final DEF")
    idle.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lines = grid_report(args) if args.kind == "grid" else idle_report(args)
    except (ReportError, OSError, ValueError, KeyError) as error:
        if os.path.exists(args.out):
            os.remove(args.out)
        print(f"FAIL hand-off {args.kind} report: {error}")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.out + ".new", args.out)
    print(f"hand-off {args.kind} report: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
