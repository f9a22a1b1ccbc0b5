#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_spares.py    Functional patch mapped onto spare cells
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch as base  # noqa: E402

# ----------------------------------------------------------------------------
# Spare cells and their places
# ----------------------------------------------------------------------------


def read_spares(path):
    spares = []
    for line in open(path):
        words = line.split()
        if not words or line.startswith("#") or words[0] == "instance":
            continue
        name, master, x, y, _orient, cluster = words
        spares.append({"name": name, "master": master, "x": float(x), "y": float(y), "cluster": int(cluster)})
    return spares


def read_places(path):
    """Lower left corner of every component, in um."""
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(2)) / unit, int(match.group(3)) / unit)
    return places


def free_clock_taps(cells, functions, pad):
    """Taps of the core clock above every clock gate: the nets of buffers
    below the pad that drive a leaf buffer, one whose net clocks registers.
    Each comes with its load count and the cells on it."""
    loads = {}
    drivers = {}
    for name, (master, pins) in cells.items():
        outputs = functions.get(master, (False, {}))[1]
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs or pin == "p2c":
                    drivers[net] = name
                else:
                    loads.setdefault(net, []).append((name, pin))
    start = [net for net, name in drivers.items() if name == pad]
    if not start:
        raise SystemExit(f"eco_spares: clock pad {pad} drives no net")

    def clocks_registers(net):
        return any(pin == "CLK" and "GCLK" not in functions.get(cells[name][0], (False, {}))[1]
                   for name, pin in loads.get(net, []))

    taps = {}
    queue = list(start)
    while queue:
        net = queue.pop()
        leaf_buffers = 0
        for name, _pin in loads.get(net, []):
            master, pins = cells[name]
            if master.startswith("sg13g2_buf"):
                queue += pins.get("X", [])
                leaf_buffers += any(clocks_registers(output) for output in pins.get("X", []))
        if leaf_buffers:
            members = [name for name, _pin in loads.get(net, [])] + [drivers[net]]
            taps[net] = [len(loads.get(net, [])), members]
    return taps


# ----------------------------------------------------------------------------
# Networks of spare gates
# ----------------------------------------------------------------------------

VARIABLES = [0xF0, 0xCC, 0xAA]
MAX_COUNTEREXAMPLES = 40


# Every function of up to three inputs that one or two spare gates of one
# cluster give, the smallest first. Inputs are 0, 1, 2; gate outputs follow.
def spare_networks(masters, functions, compiled):
    gates = []
    for master in masters:
        _sequential, outputs = functions[master]
        (output_pin, function), = outputs.items()
        pins = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
        gates.append((master, output_pin, function, pins))

    def table(network, inputs):
        values = list(inputs)
        for _master, _output_pin, function, pins, sources in network:
            values.append(compiled[function]({pin: values[s] for pin, s in zip(pins, sources)}, 0xFF))
        return values[-1]

    found = {}
    for count in (1, 2, 3):
        inputs = VARIABLES[:count]
        for first in gates:
            for sources in itertools.product(range(count), repeat=len(first[3])):
                if len(set(sources)) < len(sources):
                    continue
                network = [(*first, sources)]
                found.setdefault((count, table(network, inputs)), network)
        for first in gates:
            for second in gates:
                if second[0] == first[0]:
                    continue
                for sources in itertools.product(range(count), repeat=len(first[3])):
                    if len(set(sources)) < len(sources):
                        continue
                    for sources2 in itertools.product(range(count + 1), repeat=len(second[3])):
                        if count not in sources2 or len(set(sources2)) < len(sources2):
                            continue
                        network = [(*first, sources), (*second, sources2)]
                        found.setdefault((count, table(network, inputs)), network)
    return found


class Cones(base.Cones):
    """Cone definitions in topological order, each net once."""

    def define(self, net, lines, done, leaves):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in ("const0", "const1"):
                continue
            if expanded:
                _name, _master, function, inputs = self.design.gates[current]
                arguments = {pin: self.name(in_net) for pin, in_net in inputs.items()}
                lines.append(f"(define-fun {self.name(current)} () Bool {base.smt_expression(function, arguments)})")
                continue
            if current in done:
                continue
            done.add(current)
            if current in self.design.sources:
                leaves.add(self.name(current))
                continue
            if current not in self.design.gates:
                raise SystemExit(f"eco_spares: net {current} has no driver")
            stack.append((current, True))
            for in_net in self.design.gates[current][3].values():
                if in_net not in done:
                    stack.append((in_net, False))
        return self.name(net)


def network_smt(network, names):
    values = list(names)
    for _master, _output_pin, function, pins, sources in network:
        values.append(base.smt_expression(function, {pin: values[s] for pin, s in zip(pins, sources)}))
    return values[-1]


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist of the start database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the start database")
    parser.add_argument("--spares", required=True, help="spare list of the start database")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--taken", required=True, help="list of the spare cells that the patch takes")
    parser.add_argument("--bits", type=int, default=4096)
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="instances whose inputs the layout rewired, such as scan output pads")
    parser.add_argument("--clock-pad", default="u_pad_clk_core", help="pad of the core clock")
    parser.add_argument("--max-fanout", type=int, default=8, help="most loads of a clock tap")
    arguments = parser.parse_args()

    functions = base.read_functions(arguments.lib)
    old = base.Design(arguments.old, functions)
    new = base.Design(arguments.new, functions)
    compiled = {}
    for design in (old, new):
        for _name, _master, function, _inputs in design.gates.values():
            compiled.setdefault(function, base.compile_function(function))

    spares = read_spares(arguments.spares)
    gate_masters = sorted({s["master"] for s in spares if functions.get(s["master"], (True,))[0] is False
                           and "tie" not in s["master"] and not s["master"].startswith("sg13g2_buf")})
    flop_master = sorted({s["master"] for s in spares if s["master"].startswith("sg13g2_df")})[0]
    for master in gate_masters:
        for function in functions[master][1].values():
            compiled.setdefault(function, base.compile_function(function))
    networks = spare_networks(gate_masters, functions, compiled)
    places = read_places(arguments.def_file)

    # Random values propose candidates; each counterexample of a refuted
    # proof becomes one more pattern, so that the candidates that it
    # refutes drop out of the next search.
    random_leaves = base.leaf_signatures(arguments.bits, 1)
    patterns = []

    def leaf_symbol(source):
        return "|leaf " + f"{source[0]}/{source[1]}".replace("|", "_") + "|"

    def leaves(source):
        value = random_leaves(source)
        symbol = leaf_symbol(source)
        for index, pattern in enumerate(patterns):
            if pattern.get(symbol):
                value |= 1 << (arguments.bits + index)
        return value

    def simulate():
        width = (1 << (arguments.bits + len(patterns))) - 1
        return width, old.simulate(leaves, width, compiled), new.simulate(leaves, width, compiled)

    mask, old_values, new_values = simulate()

    # New registers: sources of the new netlist that the start lacks
    old_sources = set(old.sources.values())
    new_registers = {}
    for net, source in new.sources.items():
        if source in old_sources:
            continue
        if source[0] == "port":
            raise SystemExit(f"eco_spares: new port {source[1]}")
        name = source[0]
        master = new.cells[name][0]
        if not functions.get(master, (False,))[0]:
            raise SystemExit(f"eco_spares: new source {name} is not a register")
        new_registers.setdefault(name, {})[source[1]] = net
    register_d = {}
    for name in new_registers:
        register_d[name] = new.endpoints[(name, "D")]
        unknown = [pin for (inst, pin) in new.endpoints if inst == name and pin not in ("D", "CLK", "RESET_B")]
        if unknown:
            raise SystemExit(f"eco_spares: new register {name} has pins {unknown}")

    # Endpoints whose function changed
    changed = []
    for key, net in sorted(new.endpoints.items()):
        if key[0] in new_registers or net not in new_values:
            continue
        if any(fnmatch.fnmatchcase(key[0], pattern) for pattern in arguments.inserted):
            continue
        if key not in old.endpoints or old.endpoints[key] not in old_values:
            raise SystemExit(f"eco_spares: endpoint {key} is not in the start netlist")
        if new_values[net] != old_values[old.endpoints[key]]:
            changed.append(key)

    # Loads of each start net
    old_loads = {}
    for net, (name, _master, _function, inputs) in old.gates.items():
        for pin, in_net in inputs.items():
            old_loads.setdefault(in_net, []).append((name, pin))
    for key, net in old.endpoints.items():
        old_loads.setdefault(net, []).append(key)
    old_driver = {net: gate[0] for net, gate in old.gates.items()}
    old_driver.update({net: source[0] for net, source in old.sources.items()})

    # An endpoint that takes a new register's output directly is moved at
    # the head of its chain of buffers and inverters, so that the routed
    # chain keeps driving the pin.
    moves = []
    rewired_nets = set()
    targets = []
    register_of_q = {}
    for name, outputs in new_registers.items():
        for pin, net in outputs.items():
            register_of_q[net] = (name, pin)
    for key in changed:
        new_net = new.endpoints[key]
        if new_net in register_of_q:
            point = key
            net = old.endpoints[key]
            inverted = False
            while net in old.gates and len(old_loads.get(net, [])) == 1:
                name, master, function, inputs = old.gates[net]
                if not (master.startswith("sg13g2_buf") or master.startswith("sg13g2_inv")) or len(inputs) != 1:
                    break
                rewired_nets.add(net)
                point = (name, next(iter(inputs)))
                inverted ^= master.startswith("sg13g2_inv")
                net = next(iter(inputs.values()))
            moves.append({"endpoint": key, "point": point, "register": register_of_q[new_net][0],
                          "pin": "Q_N" if inverted else "Q", "head": net})
        else:
            targets.append({"kind": "endpoint", "key": key, "new_net": new_net})
    for name in sorted(new_registers):
        targets.append({"kind": "register", "key": (name, "D"), "new_net": register_d[name], "register": name})

    # Start nets by signature, the root of a buffer tree first
    def signatures():
        by_value = {}
        for net in sorted(old_values, key=lambda n: (n in old.gates and old.gates[n][1].startswith("sg13g2_buf"), n)):
            if net in ("const0", "const1") or net in rewired_nets:
                continue
            by_value.setdefault(old_values[net], net)
        register_values = {}
        for name, outputs in new_registers.items():
            for pin, net in outputs.items():
                register_values[f"{name}/{pin}"] = new_values[net]
        return by_value, register_values

    by_value, register_values = signatures()

    def cone(design, net, depth):
        result = []
        frontier = [net]
        seen = {net}
        for _ in range(depth):
            following = []
            for current in frontier:
                if current in design.gates:
                    for in_net in design.gates[current][3].values():
                        if in_net not in seen:
                            seen.add(in_net)
                            following.append(in_net)
                            result.append(in_net)
            frontier = following
        return result

    old_cones = Cones(old, "o")
    new_cones = Cones(new, "n")
    proofs = []
    solutions = []

    def fitting_networks(values, value):
        """Spare networks whose table fits the cases that occur."""
        table = 0
        occurring = 0
        for row in range(8):
            selected = mask
            for position, divisor_value in enumerate(values):
                selected &= divisor_value if (VARIABLES[position] >> row) & 1 else ~divisor_value & mask
            if not selected:
                continue
            hit = value & selected
            if hit == selected:
                table |= 1 << row
            elif hit:
                return []
            occurring |= 1 << row
        return sorted((network for (inputs, network_table), network in networks.items()
                       if inputs == len(values) and network_table & occurring == table & occurring), key=len)

    def prove(target, new_net, names, network):
        symbols = []
        lines = []
        leaves_used = set()
        done = set()
        for name in names:
            if name in register_values:
                register, pin = name.split("/")
                symbols.append(new_cones.name(new_registers[register][pin]))
                leaves_used.add(symbols[-1])
            else:
                symbols.append(old_cones.define(name, lines, done, leaves_used))
        new_lines = []
        new_symbol = new_cones.define(new_net, new_lines, set(), leaves_used)
        expression = symbols[0] if network is None else network_smt(network, symbols)
        text = [f"(declare-const {leaf} Bool)" for leaf in sorted(leaves_used)]
        text += lines + new_lines
        text.append(f"(assert (distinct {new_symbol} {expression}))")
        text.append("(check-sat)")
        leaf_names = sorted(leaf for leaf in leaves_used if leaf.startswith("|leaf"))
        text.append("(get-value (" + " ".join(leaf_names) + "))")
        result = base.subprocess.run(["z3", "-T:120", "-in"], input="\n".join(text), capture_output=True, text=True)
        lines_out = result.stdout.strip().splitlines()
        answer = lines_out[0] if lines_out else ""
        if "(error" in result.stdout and answer != "unsat":
            answer = "error"
        description = "wire" if network is None else " + ".join(gate[0] for gate in network)
        verdict = {"unsat": "proved", "sat": "refuted"}.get(answer, "undecided")
        proofs.append(f"{target['key'][0]}/{target['key'][1]} = {description} of {', '.join(names)}: {verdict}")
        model = None
        if answer == "sat":
            model = {name: value == "true" for name, value in
                     re.findall(r"\((\|leaf [^|]*\|) (true|false)\)", result.stdout)}
        return answer == "unsat", model

    for target in targets:
        for attempt in range(MAX_COUNTEREXAMPLES + 1):
            new_net = target["new_net"]
            value = new_values[new_net]
            # Divisors: start nets equal to nets of the new cone, the old
            # endpoint's cone, the heads of the moved chains and the new
            # registers' outputs
            divisors = []
            seen_values = set()

            def add(name, divisor_value):
                if divisor_value in (0, mask) or divisor_value in seen_values:
                    return
                seen_values.add(divisor_value)
                divisors.append((name, divisor_value))

            for label, register_value in sorted(register_values.items()):
                add(label, register_value)
            for move in moves:
                add(move["head"], old_values[move["head"]])
            if target["kind"] == "endpoint":
                old_net = old.endpoints[target["key"]]
                add(old_net, old_values[old_net])
            for net in [new_net] + cone(new, new_net, 8):
                if net in new_values and new_values[net] in by_value:
                    add(by_value[new_values[net]], new_values[net])
            if target["kind"] == "endpoint":
                for net in cone(old, old_net, 3):
                    if net in old_values and net not in rewired_nets:
                        add(net, old_values[net])
            limits = {1: 200, 2: 200, 3: 40}

            def divisor_candidates():
                # Smallest network first: a wire, then one, two and three inputs
                candidates = []
                for name, divisor_value in divisors:
                    if divisor_value == value:
                        candidates.append((0, [name], None))
                for count in (1, 2, 3):
                    for chosen in itertools.combinations(divisors[:limits[count]], count):
                        for network in fitting_networks([v for _n, v in chosen], value):
                            candidates.append((len(network), [n for n, _v in chosen], network))
                    if candidates:
                        break
                return sorted(candidates, key=lambda c: (c[0], len(c[1])))

            def pair_candidates():
                # The old net and any one start net, the narrowest first
                found = []
                for net, net_value in old_values.items():
                    if net in ("const0", "const1") or net in rewired_nets or net_value in (0, mask):
                        continue
                    for network in fitting_networks([old_values[old_net], net_value], value):
                        found.append((bin(net_value).count("1"), len(network), [old_net, net], network))
                found.sort(key=lambda f: (f[0], f[1], f[2]))
                return [(size, names, network) for _count, size, names, network in found]

            def triple_candidates():
                # The old net and two start nets that each split the changed
                # cases from the rest, the narrowest first
                difference = value ^ old_values[old_net]
                splitting = []
                for net, net_value in old_values.items():
                    if net in ("const0", "const1") or net in rewired_nets or net_value in (0, mask):
                        continue
                    # Size of the side that holds every changed case
                    ones = bin(net_value).count("1")
                    if net_value & difference == difference:
                        splitting.append((ones, net))
                    elif net_value & difference == 0:
                        splitting.append((arguments.bits - ones, net))
                splitting.sort()
                splitting = [net for _count, net in splitting[:150]]
                found = []
                for first, second in itertools.combinations(splitting, 2):
                    values = [old_values[old_net], old_values[first], old_values[second]]
                    for network in fitting_networks(values, value):
                        found.append((len(network), [old_net, first, second], network))
                    if len(found) > 400:
                        break
                return sorted(found, key=lambda f: f[0])

            stages = [divisor_candidates]
            if target["kind"] == "endpoint":
                stages += [pair_candidates, triple_candidates]
            solution = None
            model = None
            for stage in stages:
                for _size, names, network in stage()[:60]:
                    proved, model = prove(target, new_net, names, network)
                    if proved:
                        solution = (names, network)
                    if proved or model:
                        break
                if solution or model:
                    break
            if solution:
                solutions.append((target, solution))
                break
            if model is None or attempt == MAX_COUNTEREXAMPLES:
                sys.stderr.write("\n".join(proofs) + "\n")
                raise SystemExit(f"eco_spares: no spare network found for {target['key'][0]}/{target['key'][1]}")
            patterns.append(model)
            mask, old_values, new_values = simulate()
            by_value, register_values = signatures()

    # ------------------------------------------------------------------------
    # Clusters
    # ------------------------------------------------------------------------

    free = {}
    for spare in spares:
        free.setdefault(spare["cluster"], {}).setdefault(spare["master"], []).append(spare)
    cluster_place = {}
    for spare in spares:
        cluster_place.setdefault(spare["cluster"], []).append((spare["x"], spare["y"]))
    cluster_place = {c: (sum(p[0] for p in ps) / len(ps), sum(p[1] for p in ps) / len(ps))
                     for c, ps in cluster_place.items()}

    def point_of(net_or_label):
        if net_or_label in register_values:
            return None
        driver = old_driver.get(net_or_label)
        if driver in places:
            return places[driver]
        return None

    # A register goes with the network of its D input, and the network of
    # an endpoint sits between its inputs and the endpoint.
    groups = []
    for target, (names, network) in solutions:
        points = [p for p in (point_of(n) for n in names) if p]
        masters = [gate[0] for gate in network] if network else []
        if target["kind"] == "register":
            masters.append(flop_master)
            for move in moves:
                if move["register"] == target["register"]:
                    points.append(places[move["point"][0]] if move["point"][0] in places else None)
        else:
            points.append(places.get(target["key"][0]))
        points = [p for p in points if p]
        groups.append({"target": target, "names": names, "network": network, "masters": masters, "points": points})

    # A group that takes a flop also pays the wire from that flop's own
    # leaf buffer to the nearest tap of the free core clock with a free
    # load, where eco_spares.tcl connects the leaf, so that a cluster far
    # from that clock loses.
    taps = free_clock_taps(old.cells, functions, arguments.clock_pad)

    def tap_distance(cell):
        lx, ly = places.get(cell["name"] + "_leaf", (cell["x"], cell["y"]))
        best = None
        for net, (loads, members) in taps.items():
            if loads >= arguments.max_fanout:
                continue
            for member in members:
                if member in places:
                    distance = abs(places[member][0] - lx) + abs(places[member][1] - ly)
                    if best is None or distance < best[0]:
                        best = (distance, net)
        if best is None:
            raise SystemExit("eco_spares: no tap of the free core clock has a free load")
        return best

    assignments = []
    for group in groups:
        best = None
        for cluster, cells in free.items():
            if any(len(cells.get(master, [])) < group["masters"].count(master) for master in group["masters"]):
                continue
            x, y = cluster_place[cluster]
            cost = sum(abs(x - px) + abs(y - py) for px, py in group["points"])
            if flop_master in group["masters"]:
                cost += tap_distance(cells[flop_master][0])[0]
            if best is None or cost < best[0]:
                best = (cost, cluster)
        if best is None:
            raise SystemExit(f"eco_spares: no cluster has {group['masters']} free")
        cluster = best[1]
        cells = [free[cluster][master].pop(0) for master in group["masters"]]
        for cell in cells:
            if cell["master"] == flop_master:
                distance, tap = tap_distance(cell)
                cell["tap"] = (tap, distance)
                taps[tap][0] += 1
        assignments.append((group, cluster, cells))

    # ------------------------------------------------------------------------
    # Tcl
    # ------------------------------------------------------------------------

    register_cell = {}
    for group, _cluster, cells in assignments:
        if group["target"]["kind"] == "register":
            register_cell[group["target"]["register"]] = cells[-1]["name"]

    def start_net(name):
        if name in register_values:
            register, pin = name.split("/")
            return f"eco_{register_cell[register]}_{pin}"
        return name

    lines = ["# Generated by flow/eco_spares.py from the start and the new netlist", ""]
    taken = []
    report = [f"changed endpoints {len(changed)}"]
    report += [f"  endpoint {key[0]}/{key[1]}" for key in changed]
    report.append(f"new registers {len(new_registers)}")
    report += [f"  register {name}" for name in sorted(new_registers)]
    report.append(f"proofs {len(proofs)}")
    report += [f"  {line}" for line in proofs]
    report.append("spare cells taken")

    lines.append("# Register outputs")
    for register, cell in sorted(register_cell.items(), key=lambda item: item[1]):
        for pin in ("Q", "Q_N"):
            used = any(move["register"] == register and move["pin"] == pin for move in moves) \
                or any(f"{register}/{pin}" in group["names"] for group, _c, _cells in assignments)
            if used:
                lines.append(f"eco_output {cell} {pin} eco_{cell}_{pin}")
    lines.append("")

    for group, cluster, cells in assignments:
        target = group["target"]
        lines.append(f"# {target['key'][0]}/{target['key'][1]}: cluster {cluster}")
        network = group["network"]
        inputs = [start_net(n) for n in group["names"]]
        if network is None:
            output_net = inputs[0]
        else:
            values = list(inputs)
            for index, (master, output_pin, _function, pins, sources) in enumerate(network):
                cell = cells[index]["name"]
                net = f"eco_{cell}_{output_pin}"
                lines.append(f"eco_output {cell} {output_pin} {net}")
                for pin, source in zip(pins, sources):
                    lines.append(f"eco_input {cell} {pin} {base.tcl_name(values[source])}")
                values.append(net)
            output_net = values[-1]
        if target["kind"] == "register":
            flop = cells[-1]["name"]
            lines.append(f"eco_input {flop} D {base.tcl_name(output_net)}")
            lines.append(f"eco_clock {flop}")
            lines.append(f"eco_reset {flop} RESET_B")
        else:
            lines.append(f"eco_reconnect {base.tcl_name(target['key'][0])} {target['key'][1]} {base.tcl_name(output_net)}")
        lines.append("")
        for cell in cells:
            x, y = cell["x"], cell["y"]
            distances = [abs(x - px) + abs(y - py) for px, py in group["points"]]
            far = max(distances) if distances else 0.0
            taken.append((cell["name"], cell["master"], cluster, far, f"{target['key'][0]}/{target['key'][1]}"))
            tap = f", free clock tap {cell['tap'][0]} {cell['tap'][1]:.0f} um" if "tap" in cell else ""
            report.append(f"  {cell['name']:24s} {cell['master']:16s} cluster {cluster:3d} "
                          f"for {target['key'][0]}/{target['key'][1]}, farthest start pin {far:.0f} um{tap}")

    lines.append("# Endpoints moved to the new registers")
    for move in moves:
        cell = register_cell[move["register"]]
        lines.append(f"eco_reconnect {base.tcl_name(move['point'][0])} {move['point'][1]} eco_{cell}_{move['pin']}")
        report.append(f"  {move['endpoint'][0]}/{move['endpoint'][1]} takes {cell}/{move['pin']} "
                      f"at {move['point'][0]}/{move['point'][1]}")

    with open(arguments.tcl, "w") as output:
        output.write("\n".join(lines) + "\n")
    with open(arguments.taken, "w") as output:
        output.write("# Spare cells taken by the patch, written by flow/eco_spares.py\n")
        output.write("# instance cell cluster farthest_um function\n")
        for name, master, cluster, far, function in taken:
            output.write(f"{name} {master} {cluster} {far:.0f} {function}\n")
    with open(arguments.report, "w") as output:
        output.write("\n".join(report) + "\n")
    print(f"eco_spares: {len(changed)} changed endpoints, {len(new_registers)} new registers, "
          f"{len(taken)} spare cells taken")


if __name__ == "__main__":
    main()
