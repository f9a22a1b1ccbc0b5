#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_current_density.py    Supply current density against the LEF limit
# ----------------------------------------------------------------------------

import argparse
import csv
import math
import os
import sys
from collections import defaultdict

# Every supply wire, via and pad connection must stay under 70% of the LEF
# limit with the currents of the peak run scaled by 1.25. The 150 MHz grade
# scales them by 1.25 x 150 / 133.3 more, since the peak run's activity is
# taken at the bench's 133.3 MHz clocks (--scale).
POWER_SCALE     = 1.25
LIMIT_FRACTION  = 0.70

# Node coordinates in the grid report carry four decimals of a micron.
TOLERANCE_DBU   = 2
BUCKET_DBU      = 20000

# The solver ties each via to the nearest node of the wires that it joins,
# up to 0.45 um outside the via on TopMetal straps. A segment between two
# layers goes to the via of their cut layer with the nearest centre within
# 0.5 um, because single TopVia2 cuts at the pads stand closer than that.
VIA_MARGIN_DBU  = 500

# Core supply pads are named after their net (u_pad_vdd_w0 on VDD).
CORE_PAD_PREFIX = "u_pad_{net}_"

ORIENTATIONS    = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def lef_lines(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                lines.append(line)
    return lines


def block_end(lines, index, name):
    while index < len(lines):
        words = lines[index].split()
        if words[0].upper() == "END" and words[-1] == name:
            return index
        index += 1
    raise CheckError(f"no END {name}")


def dbu(value):
    return round(float(value) * 1000)


def read_tech_lef(path):
    lines = lef_lines(path)
    layers = []
    kind = {}
    limit = {}
    vias = {}
    index = 0
    while index < len(lines):
        words = lines[index].split()
        keyword = words[0].upper()
        if keyword == "PROPERTYDEFINITIONS":
            index = block_end(lines, index + 1, "PROPERTYDEFINITIONS")
        elif keyword == "LAYER" and len(words) == 2:
            name = words[1]
            end = block_end(lines, index + 1, name)
            for line in lines[index + 1:end]:
                fields = line.rstrip(";").split()
                if fields[0].upper() == "TYPE":
                    kind[name] = fields[1].upper()
                elif fields[0].upper() == "DCCURRENTDENSITY":
                    if len(fields) != 3 or fields[1].upper() != "AVERAGE":
                        raise CheckError(f"{path}: DCCURRENTDENSITY of {name} is a table, which this check does not read")
                    limit[name] = float(fields[2])
            layers.append(name)
            index = end
        elif keyword == "VIA" and len(words) >= 2:
            name = words[1]
            end = block_end(lines, index + 1, name)
            vias[name] = lef_via_shapes(lines[index + 1:end], name)
            index = end
        index += 1

    routing = [name for name in layers if kind.get(name) == "ROUTING"]
    if not routing:
        raise CheckError(f"{path}: no routing layers")
    cut_of = {}
    for position, name in enumerate(layers):
        if kind.get(name) == "CUT":
            below = [layer for layer in layers[:position] if layer in routing]
            above = [layer for layer in layers[position + 1:] if layer in routing]
            if below and above:
                cut_of[(below[-1], above[0])] = name
    return routing, cut_of, limit, vias


def lef_via_shapes(lines, name):
    shapes = defaultdict(list)
    layer = None
    for line in lines:
        fields = line.rstrip(";").split()
        if fields[0].upper() == "LAYER":
            layer = fields[1]
        elif fields[0].upper() == "RECT":
            x0, y0, x1, y1 = (dbu(value) for value in fields[-4:])
            shapes[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif fields[0].upper() == "POLYGON":
            raise CheckError(f"via {name} has polygons, which this check does not read")
    return dict(shapes)


def read_macros(paths):
    macros = {}
    for path in paths:
        lines = lef_lines(path)
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if words[0].upper() == "PROPERTYDEFINITIONS":
                index = block_end(lines, index + 1, "PROPERTYDEFINITIONS")
            elif words[0].upper() == "MACRO" and len(words) == 2:
                end = block_end(lines, index + 1, words[1])
                macros[words[1]] = macro_pins(lines[index + 1:end])
                index = end
            index += 1
    return macros


def macro_pins(lines):
    macro = {"class": "", "size": (0, 0), "pins": defaultdict(list)}
    pin = None
    layer = None
    for line in lines:
        fields = line.rstrip(";").split()
        keyword = fields[0].upper()
        if keyword == "CLASS" and pin is None:
            macro["class"] = fields[1].upper()
        elif keyword == "SIZE":
            macro["size"] = (dbu(fields[1]), dbu(fields[3]))
        elif keyword == "PIN":
            pin = fields[1]
        elif keyword == "OBS":
            pin = None
        elif keyword == "END" and len(fields) == 2 and fields[1] == pin:
            pin = None
        elif keyword == "LAYER":
            layer = fields[1]
        elif keyword == "RECT" and pin is not None:
            x0, y0, x1, y1 = (dbu(value) for value in fields[-4:])
            macro["pins"][pin].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return macro


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def(path, wanted):
    """Statements of the wanted sections, each one a list of tokens."""
    sections = {name: [] for name in wanted}
    sections["UNITS"] = None
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if current is None:
                if words and words[0] in wanted:
                    current = words[0]
                    statement = []
                elif words[:2] == ["UNITS", "DISTANCE"]:
                    sections["UNITS"] = int(float(words[3]))
                continue
            if words[:2] == ["END", current]:
                current = None
                continue
            statement.extend(words)
            if statement and statement[-1] == ";":
                sections[current].append(statement)
                statement = []
    return sections


def def_via_shapes(name, tokens):
    """Layer shapes of a via of the VIAS section, around its origin."""
    options = {}
    rects = defaultdict(list)
    index = 0
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        option = tokens[index + 1]
        if option == "RECT":
            x0, y0, x1, y1 = (int(tokens[index + k]) for k in (4, 5, 8, 9))
            rects[tokens[index + 2]].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            index += 11
            continue
        if option in ("POLYGON", "PATTERN"):
            raise CheckError(f"via {name} has + {option}, which this check does not read")
        values = []
        index += 2
        while index < len(tokens) and tokens[index] not in ("+", ";"):
            values.append(tokens[index])
            index += 1
        options[option] = values
    if rects:
        return dict(rects)
    if "LAYERS" not in options or "CUTSIZE" not in options:
        raise CheckError(f"via {name} has neither shapes nor LAYERS and CUTSIZE")

    bottom, cut, top = options["LAYERS"]
    cut_x, cut_y = (int(value) for value in options["CUTSIZE"])
    space_x, space_y = (int(value) for value in options.get("CUTSPACING", ["0", "0"]))
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in options.get("ENCLOSURE", ["0"] * 4))
    rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ["0", "0"]))
    offset = [int(value) for value in options.get("OFFSET", ["0"] * 4)]

    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left = origin_x - width // 2
    low = origin_y - height // 2
    cuts = []
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            cuts.append((x, y, x + cut_x, y + cut_y))
    return {
        bottom: [(left - bottom_x + offset[0], low - bottom_y + offset[1],
                  left + width + bottom_x + offset[0], low + height + bottom_y + offset[1])],
        cut: cuts,
        top: [(left - top_x + offset[2], low - top_y + offset[3],
               left + width + top_x + offset[2], low + height + top_y + offset[3])],
    }


def special_net(name, tokens, via_shapes, cut_layers):
    """Wire rectangles, placed vias and pin connections of one special net."""
    connections = []
    index = 0
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] == "(":
            connections.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        else:
            index += 1

    wires = []
    vias = []
    layer = None
    width = 0
    shape = ""
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == ";":
            break
        if token == "NEW" or (token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD")):
            step = {"NEW": 1, "SHIELD": 3}.get(token if token == "NEW" else tokens[index + 1], 2)
            layer = tokens[index + step]
            width = int(tokens[index + step + 1])
            shape = ""
            last = None
            index += step + 2
            continue
        if token == "+":
            keyword = tokens[index + 1]
            if keyword == "SHAPE":
                shape = tokens[index + 2]
            elif keyword == "RECT":
                x0, y0, x1, y1 = (int(tokens[index + k]) for k in (4, 5, 8, 9))
                wires.append((tokens[index + 2], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), "RECT"))
                index += 11
                continue
            elif keyword not in ("USE", "STYLE", "MASK", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"):
                raise CheckError(f"net {name} has + {keyword}, which this check does not read")
            index += 3
            continue
        if token == "(":
            end = tokens.index(")", index)
            x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
            y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
            if last is not None and width > 0 and (x, y) != last:
                if x != last[0] and y != last[1]:
                    raise CheckError(f"net {name} has a diagonal wire on {layer} at ({x} {y})")
                # Special wires end at their points, without extension.
                low = -(width // 2)
                if y == last[1]:
                    wires.append((layer, min(x, last[0]), y + low, max(x, last[0]), y + low + width, shape))
                else:
                    wires.append((layer, x + low, min(y, last[1]), x + low + width, max(y, last[1]), shape))
            last = (x, y)
            index = end + 1
            continue

        # Via name after a point
        if token not in via_shapes:
            raise CheckError(f"net {name} uses via {token}, which no LEF or VIAS section defines")
        index += 1
        orient = "N"
        if index < len(tokens) and tokens[index] in ORIENTATIONS:
            orient = tokens[index]
            index += 1
        repeat_x, repeat_y, step_x, step_y = 1, 1, 0, 0
        if index < len(tokens) and tokens[index] == "DO":
            repeat_x, repeat_y = int(tokens[index + 1]), int(tokens[index + 3])
            step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
            index += 7
        for column in range(repeat_x):
            for row in range(repeat_y):
                vias.append(placed_via(token, via_shapes[token], orient,
                                       last[0] + column * step_x, last[1] + row * step_y, cut_layers))
    return wires, vias, connections


def placed_via(name, shapes, orient, x, y, cut_layers):
    cut = [layer for layer in shapes if layer in cut_layers]
    if len(cut) != 1:
        raise CheckError(f"via {name} has {len(cut)} cut layers")
    if orient != "N":
        raise CheckError(f"via {name} is placed {orient}, which this check does not read")
    placed = {layer: [(box[0] + x, box[1] + y, box[2] + x, box[3] + y) for box in boxes]
              for layer, boxes in shapes.items()}
    every = [box for boxes in placed.values() for box in boxes]
    return {
        "name": name,
        "cut": cut[0],
        "cuts": len(shapes[cut[0]]),
        "x": x,
        "y": y,
        "box": (min(b[0] for b in every), min(b[1] for b in every), max(b[2] for b in every), max(b[3] for b in every)),
        "metal": [(layer, *box) for layer, boxes in placed.items() if layer != cut[0] for box in boxes],
        "current": 0.0,
    }


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

class Buckets:
    def __init__(self):
        self.table = defaultdict(list)

    def add(self, key, box, item, margin=0):
        for column in range((box[0] - margin) // BUCKET_DBU, (box[2] + margin) // BUCKET_DBU + 1):
            for row in range((box[1] - margin) // BUCKET_DBU, (box[3] + margin) // BUCKET_DBU + 1):
                self.table[(key, column, row)].append(item)

    def near(self, key, x, y):
        return self.table.get((key, x // BUCKET_DBU, y // BUCKET_DBU), ())


def inside(box, x, y, margin=TOLERANCE_DBU):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def touching(box0, box1):
    return (box0[0] <= box1[2] + TOLERANCE_DBU and box1[0] <= box0[2] + TOLERANCE_DBU
            and box0[1] <= box1[3] + TOLERANCE_DBU and box1[1] <= box0[3] + TOLERANCE_DBU)


def place_pin(orient, size, box, x, y):
    width, height = size
    corners = []
    for px, py in ((box[0], box[1]), (box[2], box[3])):
        corners.append({
            "N": (px, py), "S": (width - px, height - py),
            "W": (height - py, px), "E": (py, width - px),
            "FN": (width - px, py), "FS": (px, height - py),
            "FW": (py, px), "FE": (height - py, width - px),
        }[orient])
    return (min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
            max(c[0] for c in corners) + x, max(c[1] for c in corners) + y)


def microns(value):
    return value / 1000.0


def widest_sum(spans):
    """Largest summed current over any cross-section, and where it is."""
    events = []
    for start, end, current in spans:
        if end > start:
            events.append((start, 1, current))
            events.append((end, 0, current))
        else:
            events.append((start, 2, current))
    events.sort(key=lambda event: (event[0], event[1]))
    best = (0.0, spans[0][0])
    running = 0.0
    for position, kind, current in events:
        if kind == 1:
            running += current
            if running > best[0]:
                best = (running, position)
        elif kind == 0:
            running -= current
        elif current > best[0]:
            best = (current, position)
    return best


# ----------------------------------------------------------------------------
# Matching of report segments to the layout
# ----------------------------------------------------------------------------

class Grid:
    def __init__(self, wires, vias, pins, cells, cell_layer):
        self.wires = wires
        self.vias = vias
        self.cell_layer = cell_layer
        self.cell_index = Buckets()
        for owner, box in cells:
            self.cell_index.add(cell_layer, box, (owner, box))
        self.wire_index = Buckets()
        for number, wire in enumerate(wires):
            self.wire_index.add(wire[0], wire[1:5], number)
        self.via_index = Buckets()
        for number, via in enumerate(vias):
            self.via_index.add(via["cut"], via["box"], number, VIA_MARGIN_DBU)
        self.pin_index = Buckets()
        for owner, layer, box in pins:
            self.pin_index.add(layer, box, (owner, box))

    def wire_of(self, layer, x0, y0, x1, y1):
        """Wire that holds the whole segment, the widest across it where wires overlap."""
        best = None
        for number in self.wire_index.near(layer, (x0 + x1) // 2, (y0 + y1) // 2):
            box = self.wires[number][1:5]
            if inside(box, x0, y0) and inside(box, x1, y1):
                section = self.section(box, x0, y0, x1, y1)
                if best is None or section > best[0]:
                    best = (section, number)
        if best is not None:
            return best[1]

        # A segment from one wire into another that touches it is taken by
        # the narrower of the two.
        for first in self.wire_index.near(layer, x0, y0):
            box0 = self.wires[first][1:5]
            if not inside(box0, x0, y0):
                continue
            for second in self.wire_index.near(layer, x1, y1):
                box1 = self.wires[second][1:5]
                if inside(box1, x1, y1) and touching(box0, box1):
                    for number, box in ((first, box0), (second, box1)):
                        section = self.section(box, x0, y0, x1, y1)
                        if best is None or section < best[0]:
                            best = (section, number)
        return None if best is None else best[1]

    @staticmethod
    def section(box, x0, y0, x1, y1):
        return (box[3] - box[1]) if abs(x1 - x0) >= abs(y1 - y0) else (box[2] - box[0])

    def via_of(self, cut, x0, y0, x1, y1):
        """Nearest via of the cut layer that holds the segment's middle or an end.

        The node at either end can lie on a cell pin beside the via.
        """
        middle = ((x0 + x1) // 2, (y0 + y1) // 2)
        candidates = set(self.via_index.near(cut, *middle))
        candidates.update(self.via_index.near(cut, x0, y0), self.via_index.near(cut, x1, y1))
        best = None
        for number in candidates:
            via = self.vias[number]
            if inside(via["box"], *middle, VIA_MARGIN_DBU) or inside(via["box"], x0, y0) or inside(via["box"], x1, y1):
                distance = math.hypot(via["x"] - middle[0], via["y"] - middle[1])
                if best is None or distance < best[0]:
                    best = (distance, number)
        return None if best is None else best[1]

    def owners(self, layer, x, y):
        return {owner for owner, box in self.pin_index.near(layer, x, y) if inside(box, x, y)}

    def on_wire(self, layer, x, y):
        return any(inside(self.wires[number][1:5], x, y) for number in self.wire_index.near(layer, x, y))

    def pin_of(self, layer0, x0, y0, layer1, x1, y1):
        """Cell whose pin holds one end, where the other end is on a pin or a wire."""
        owners0 = self.owners(layer0, x0, y0)
        owners1 = self.owners(layer1, x1, y1)
        if owners0 or owners1:
            if (owners0 or self.on_wire(layer0, x0, y0)) and (owners1 or self.on_wire(layer1, x1, y1)):
                return min(owners0 | owners1)

        # The analyzer also models the supply metal inside a standard cell,
        # from its rail to the node where its current enters. Such a segment
        # lies on the cells' layer with both ends inside standard cells, and
        # it is no grid wire, since a rail segment has matched its wire.
        if layer0 == layer1 == self.cell_layer:
            cells0 = self.cells_at(x0, y0)
            cells1 = self.cells_at(x1, y1)
            if cells0 and cells1:
                return min(cells0 | cells1)
        return None

    def cells_at(self, x, y):
        return {owner for owner, box in self.cell_index.near(self.cell_layer, x, y) if inside(box, x, y, 0)}


# ----------------------------------------------------------------------------
# Check of one supply net
# ----------------------------------------------------------------------------

def judge_net(net, path, layout, tech, result):
    routing, cut_of, limit = tech["routing"], tech["cut_of"], tech["limit"]
    if net not in layout["nets"]:
        raise CheckError(f"the layout has no special net {net} for {path}")
    wires, vias, connections = special_net(net, layout["nets"][net], layout["vias"], set(cut_of.values()))
    if not wires or not vias:
        raise CheckError(f"net {net} has no wires or no vias in the layout")
    # The metal of a via array also carries current between its cuts.
    for via in vias:
        wires.extend((*box, via["name"]) for box in via["metal"])

    # Cell pins on the net, and the outlines of the standard cells
    pins = []
    cells = []
    pads = defaultdict(list)
    pad_prefix = CORE_PAD_PREFIX.format(net=net.lower())
    components, macros = layout["components"], layout["macros"]
    for instance, pin in connections:
        for name in (components if instance == "*" else [instance]):
            if name not in components:
                continue
            master, x, y, orient = components[name]
            macro = macros.get(master)
            if macro is None or pin not in macro["pins"]:
                continue
            if macro["class"].startswith("CORE"):
                cells.append((name, place_pin(orient, macro["size"], (0, 0, *macro["size"]), x, y)))
            for layer, *box in macro["pins"][pin]:
                placed = place_pin(orient, macro["size"], box, x, y)
                pins.append((name, layer, placed))
                if name.startswith(pad_prefix):
                    pads[name].append((layer, placed))
    if not pads:
        raise CheckError(f"net {net} has no core supply pad ({pad_prefix}*)")
    pad_index = Buckets()
    for pad, shapes in pads.items():
        for layer, box in shapes:
            pad_index.add(layer, box, (pad, layer, box))
    grid = Grid(wires, vias, pins, cells, routing[0])

    # Segments of the grid report
    sweeps = defaultdict(list)
    crossings = defaultdict(float)
    unmatched = []
    counts = result["segments"][net]
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) != 7 or "Current" not in header[6]:
            raise CheckError(f"{path} has an unexpected header: {header}")
        rows = 0
        for row in reader:
            rows += 1
            if len(row) != 7 or row[0] not in routing or row[3] not in routing:
                raise CheckError(f"{path} line {rows + 1} is not a segment: {','.join(row)}")
            layer0, layer1 = row[0], row[3]
            x0, y0, x1, y1 = (dbu(row[k]) for k in (1, 2, 4, 5))
            current = abs(float(row[6]))

            if layer0 == layer1:
                number = grid.wire_of(layer0, x0, y0, x1, y1)
            else:
                pair = tuple(sorted((layer0, layer1), key=routing.index))
                number = grid.via_of(cut_of[pair], x0, y0, x1, y1) if pair in cut_of else None
            if number is None:
                owner = grid.pin_of(layer0, x0, y0, layer1, x1, y1)
                if owner is None:
                    unmatched.append(row)
                else:
                    count_pin(result, net, owner, layout, current, row)
                continue

            touched = set(pad_index.near(layer0, x0, y0)) | set(pad_index.near(layer1, x1, y1))
            if layer0 == layer1:
                counts["wire"] += 1
                if y0 == y1 or x0 != x1:
                    sweeps[(number, "x")].append((min(x0, x1), max(x0, x1), current))
                if x0 == x1 or y0 != y1:
                    sweeps[(number, "y")].append((min(y0, y1), max(y0, y1), current))
                for pad, _, box in touched:
                    if inside(box, x0, y0, 0) != inside(box, x1, y1, 0):
                        crossings[(pad, "wire", number)] += current
            else:
                counts["via"] += 1
                vias[number]["current"] += current
                for pad, layer, box in touched:
                    if (layer == layer0 and inside(box, x0, y0, 0)) or (layer == layer1 and inside(box, x1, y1, 0)):
                        crossings[(pad, "via", number)] += current
        if rows == 0:
            raise CheckError(f"{path} has no segments")

    counts["unmatched"] = len(unmatched)
    for row in unmatched[:3]:
        result["problems"].append(f"{net} segment on no wire, via or cell pin: {','.join(row)}")

    # Wires: the current through a cross-section is the sum over the parallel
    # segments that span it, because the solver meshes a wide wire in rows.
    for (number, axis), spans in sweeps.items():
        layer, x0, y0, x1, y1, shape = wires[number]
        section = (y1 - y0) if axis == "x" else (x1 - x0)
        current, position = widest_sum(spans)
        capacity = limit[layer] * 1e-3 * microns(section)
        if axis == "x":
            where = (position, (y0 + y1) // 2)
        else:
            where = ((x0 + x1) // 2, position)
        record(result, layer, net, current * POWER_SCALE, capacity, where, f"{shape} {microns(section):g} um")

    for via in vias:
        capacity = limit[via["cut"]] * 1e-3 * via["cuts"]
        record(result, via["cut"], net, via["current"] * POWER_SCALE, capacity, (via["x"], via["y"]),
               f"{via['name']} {via['cuts']} cuts")

    # Pad connections: the current that leaves a pad pin through each grid
    # wire that crosses its edge, or each via on it, against that wire's
    # width or that via's cuts.
    for pad in sorted(pads):
        paths = [(kind, number, current) for (name, kind, number), current in crossings.items() if name == pad]
        total = sum(current for _, _, current in paths) * POWER_SCALE
        if not paths:
            result["problems"].append(f"{net} pad {pad} meets no grid wire or via")
            continue
        if total <= 0.0:
            result["problems"].append(f"{net} pad {pad} carries no current")
            continue
        worst = None
        for kind, number, current in paths:
            if kind == "wire":
                layer, x0, y0, x1, y1, _ = wires[number]
                capacity = limit[layer] * 1e-3 * microns(min(x1 - x0, y1 - y0))
            else:
                layer = vias[number]["cut"]
                capacity = limit[layer] * 1e-3 * vias[number]["cuts"]
            ratio = current * POWER_SCALE / capacity
            if worst is None or ratio > worst[0]:
                worst = (ratio, layer, current * POWER_SCALE, capacity)
        result["pads"].append((pad, net, len(paths), total, *worst))


def record(result, layer, net, current, capacity, where, what):
    ratio = current / capacity
    if ratio > result["worst"].get(layer, (-1.0,))[0]:
        result["worst"][layer] = (ratio, net, current, capacity, where, what)


def count_pin(result, net, owner, layout, current, row):
    master = layout["components"][owner][0]
    kind = layout["macros"][master]["class"]
    entry = result["pins"][(net, kind)]
    entry[0] += 1
    if current > entry[1]:
        entry[1] = current
        entry[2] = f"{owner} {row[0]}-{row[3]} ({float(row[1]):.2f}, {float(row[2]):.2f})"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def place(point):
    return f"({microns(point[0]):.2f}, {microns(point[1]):.2f})"


def report(args, tech, result):
    lines = [
        "Current density of the core supply grid",
        "",
        f"Layout          {args.def_file}",
        f"Grid currents   {' '.join(args.current)} (scaled by {POWER_SCALE:g})",
        f"Limit           {LIMIT_FRACTION * 100:.0f}% of DCCURRENTDENSITY in {args.tech_lef}",
        "",
        "Segments of the grid report",
        f"  {'net':6s} {'wire':>9s} {'via':>9s} {'cell pin':>9s} {'unmatched':>9s}",
    ]
    for net, counts in result["segments"].items():
        on_pins = sum(entry[0] for (pin_net, _), entry in result["pins"].items() if pin_net == net)
        lines.append(f"  {net:6s} {counts['wire']:9d} {counts['via']:9d} {on_pins:9d} {counts['unmatched']:9d}")

    lines += [
        "",
        "Segments inside cell pins, not supply wires (largest current, unscaled)",
        f"  {'net':6s} {'class':8s} {'segments':>9s} {'mA':>9s}  where",
    ]
    for (net, kind), (count, current, where) in sorted(result["pins"].items()):
        lines.append(f"  {net:6s} {kind:8s} {count:9d} {current * 1e3:9.4f}  {where}")

    routing, cut_of = tech["routing"], tech["cut_of"]
    order = [layer for pair in zip(routing, routing[1:]) for layer in (pair[0], cut_of.get(pair))] + routing[-1:]
    lines += [
        "",
        "Worst wire and via per layer (current scaled, capacity = LEF limit x width or cuts)",
        f"  {'layer':10s} {'net':5s} {'limit':>11s} {'mA':>9s} {'cap mA':>9s} {'ratio':>8s}  {'at um':22s} shape",
    ]
    for layer in order:
        if layer not in result["worst"]:
            continue
        ratio, net, current, capacity, where, what = result["worst"][layer]
        unit = "mA/um" if layer in routing else "mA/cut"
        lines.append(f"  {layer:10s} {net:5s} {tech['limit'][layer]:4g} {unit:6s} {current * 1e3:9.4f} "
                     f"{capacity * 1e3:9.3f} {ratio * 100:7.2f}%  {place(where):22s} {what}")

    lines += [
        "",
        "Pad connections",
        "  A pad connection is where grid wires and vias meet the supply pin of a core pad",
        "  (u_pad_vdd_*, u_pad_vss_*), whose shapes come from the pad LEF placed as in the DEF.",
        "  Its current is that of the wire segments that cross the edge of a pin shape on their",
        "  own layer, and of the vias with an end on a pin shape. Each wire or via is judged",
        "  with its own current against its own width or cuts, and the worst is listed.",
        "  Segments that lie on pin shapes alone are the pad's own metal, listed with the cell pins.",
        "",
        f"  {'pad':14s} {'net':5s} {'paths':>5s} {'total mA':>9s} {'layer':10s} {'mA':>9s} {'cap mA':>9s} {'ratio':>8s}",
    ]
    for pad, net, paths, total, ratio, layer, current, capacity in result["pads"]:
        lines.append(f"  {pad:14s} {net:5s} {paths:5d} {total * 1e3:9.4f} {layer:10s} {current * 1e3:9.4f} "
                     f"{capacity * 1e3:9.3f} {ratio * 100:7.2f}%")
    return lines


def run(args):
    routing, cut_of, limit, lef_vias = read_tech_lef(args.tech_lef)
    for layer in routing + sorted(cut_of.values()):
        if layer not in limit:
            raise CheckError(f"{args.tech_lef} gives no DCCURRENTDENSITY for {layer}")
    tech = {"routing": routing, "cut_of": cut_of, "limit": limit}
    macros = read_macros([path for path in args.lef if os.path.abspath(path) != os.path.abspath(args.tech_lef)])

    sections = read_def(args.def_file, ("VIAS", "COMPONENTS", "SPECIALNETS"))
    if sections["UNITS"] != 1000:
        raise CheckError(f"{args.def_file} has {sections['UNITS']} units per micron, where 1000 are expected")
    if not sections["COMPONENTS"] or not sections["SPECIALNETS"]:
        raise CheckError(f"{args.def_file} has no COMPONENTS or no SPECIALNETS")
    via_shapes = dict(lef_vias)
    for statement in sections["VIAS"]:
        via_shapes[statement[1]] = def_via_shapes(statement[1], statement[2:])
    components = {}
    for statement in sections["COMPONENTS"]:
        if "(" in statement:
            at = statement.index("(")
            components[statement[1]] = (statement[2], int(statement[at + 1]), int(statement[at + 2]), statement[at + 4])
    layout = {
        "components": components,
        "macros": macros,
        "vias": via_shapes,
        "nets": {statement[1]: statement[2:] for statement in sections["SPECIALNETS"]},
    }

    result = {
        "segments": defaultdict(lambda: defaultdict(int)),
        "pins": defaultdict(lambda: [0, 0.0, ""]),
        "worst": {},
        "pads": [],
        "problems": [],
    }
    for path in args.current:
        judge_net(os.path.basename(path).split(".")[0], path, layout, tech, result)
    if not result["worst"]:
        raise CheckError("no wire or via was judged")

    lines = report(args, tech, result)
    over = []
    for layer, (ratio, net, current, capacity, where, what) in result["worst"].items():
        if ratio >= LIMIT_FRACTION:
            over.append(f"{layer} {net} at {place(where)} {what}: {ratio * 100:.1f}% of the LEF limit")
    for pad, net, paths, total, ratio, layer, current, capacity in result["pads"]:
        if ratio >= LIMIT_FRACTION:
            over.append(f"pad {pad} on {layer}: {ratio * 100:.1f}% of the LEF limit")
    problems = result["problems"] + over
    if problems:
        lines += [""] + problems

    layer, (ratio, net, current, capacity, where, what) = max(result["worst"].items(), key=lambda item: item[1][0])
    pad_worst = max((row[4] for row in result["pads"]), default=0.0)
    summary = (f"worst {ratio * 100:.2f}% of LEF limit on {layer} {net} at {place(where)}, "
               f"pads {pad_worst * 100:.2f}%, allowed under {LIMIT_FRACTION * 100:.0f}%")
    if result["problems"]:
        count = len(result["problems"])
        summary = f"{count} problem{'s' if count > 1 else ''}, first: {result['problems'][0]}; {summary}"
    return lines, problems, summary


def main():
    global POWER_SCALE
    parser = argparse.ArgumentParser(description="Supply current density against the LEF limit")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="cell, pad and macro LEF files")
    parser.add_argument("--current", nargs="+", required=True, help="NET.current.csv files of the grid report")
    parser.add_argument("--report", required=True)
    parser.add_argument("--scale", type=float, default=POWER_SCALE,
                        help="factor on the peak run's currents")
    args = parser.parse_args()
    POWER_SCALE = args.scale

    try:
        lines, problems, summary = run(args)
        verdict = ("FAIL" if problems else "PASS") + " current_density " + summary
    except Exception as error:
        lines, problems = [], []
        verdict = f"FAIL current_density cannot run: {type(error).__name__}: {error}"

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines + ["", verdict]) + "\n")
    for problem in problems[:5]:
        print(problem)
    print(verdict)
    return 0 if verdict.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
