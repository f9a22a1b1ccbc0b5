#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py    Functional patch from two gate-level netlists
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import random
import re
import subprocess
import sys

# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

IDENT = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+")


def plain_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]

    widths = {}
    ports = {}
    cells = {}
    for statement in split_statements(body):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "wire", "inout"):
            match = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            names = [plain_name(n.strip()) for n in match.group(5).split(",") if n.strip()]
            for name in names:
                if match.group(2):
                    widths[name] = (int(match.group(3)), int(match.group(4)))
                if word != "wire":
                    ports[name] = word
            continue
        if word == "assign":
            raise SystemExit(f"eco_patch: assign statement not handled: {statement[:80]}")
        cells_entry = read_instance(statement)
        if cells_entry:
            master, name, pins = cells_entry
            cells[name] = (master, pins)
    return widths, ports, cells


def split_statements(body):
    statements = []
    current = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    return statements


def read_instance(statement):
    match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
    if not match:
        raise SystemExit(f"eco_patch: unread statement: {statement[:80]}")
    master = match.group(1)
    name = plain_name(match.group(2))
    pins = {}
    for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", match.group(3)):
        pins[pin] = [plain_name(t) for t in IDENT.findall(expression)]
    return master, name, pins


def expand(bits, widths):
    result = []
    for bit in bits:
        if bit in widths:
            high, low = widths[bit]
            step = -1 if high >= low else 1
            result += [f"{bit}[{i}]" for i in range(high, low + step, step)]
        else:
            result.append(bit)
    return result


# ----------------------------------------------------------------------------
# Cell functions from Liberty
# ----------------------------------------------------------------------------

def group_body(text, start):
    depth = 1
    index = start
    while depth:
        brace = text.find("{", index)
        close = text.find("}", index)
        if brace != -1 and brace < close:
            depth += 1
            index = brace + 1
        else:
            depth -= 1
            index = close + 1
    return text[start:index - 1]


def read_functions(paths):
    functions = {}
    for path in paths:
        text = open(path).read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = group_body(text, cell_match.end())
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body))
            outputs = {}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin_match.end())
                pin_body = re.sub(r"\b(timing|internal_power)\s*\(.*", "", pin_body, flags=re.S)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output":
                    outputs[pin_match.group(1)] = function.group(1) if function else None
            functions[cell_match.group(1)] = (sequential, outputs)
    return functions


def compile_function(expression):
    code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", code)
    code = re.sub(r"(?<![\w'])1(?![\w'])", "mask", code)
    return eval(f"lambda v, mask: ({code}) & mask")


# ----------------------------------------------------------------------------
# Random simulation
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, path, functions):
        widths, ports, cells = read_netlist(path)
        self.cells = cells
        self.gates = {}
        self.sources = {}
        self.endpoints = {}

        for name, direction in ports.items():
            for bit in expand([name], widths):
                if direction == "input":
                    self.sources[bit] = ("port", bit)
                else:
                    self.endpoints[("port", bit)] = bit

        for name, (master, pins) in cells.items():
            sequential, outputs = functions.get(master, (True, {}))
            library_cell = master.startswith("sg13g2_") and not master.startswith("sg13g2_IOPad")
            combinational = library_cell and not sequential and len(outputs) == 1 and all(outputs.values())
            connections = {}
            for pin, bits in pins.items():
                bits = [constant_net(b) for b in expand(bits, widths)]
                keys = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - i}]" for i in range(len(bits))]
                connections.update(zip(keys, bits))

            if combinational:
                (out_pin, function), = outputs.items()
                inputs = {pin: net for pin, net in connections.items() if pin != out_pin}
                if out_pin in connections:
                    self.gates[connections[out_pin]] = (name, master, function, inputs)
                continue

            for key, net in connections.items():
                if self.is_output(master, key, outputs, library_cell):
                    self.sources[net] = (name, key)
                else:
                    self.endpoints[(name, key)] = net

        self.source_net = {source: net for net, source in self.sources.items()}

    @staticmethod
    def is_output(master, pin, outputs, library_cell):
        if library_cell:
            return pin in outputs
        # Pads and SRAMs: only their core-side and read-data pins drive
        return pin == "p2c" or re.match(r"[AB]_DOUT", pin) is not None

    def simulate(self, leaf_values, mask, compiled):
        values = {"const0": 0, "const1": mask}
        for net, source in self.sources.items():
            values[net] = leaf_values(source)
        order = self.topological_order()
        for net in order:
            name, master, function, inputs = self.gates[net]
            local = {pin: values[in_net] for pin, in_net in inputs.items()}
            values[net] = compiled[function](local, mask)
        return values

    def topological_order(self):
        order = []
        state = {}
        for start in self.gates:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net) == 2 or net not in self.gates:
                    continue
                if state.get(net) == 1:
                    continue
                state[net] = 1
                stack.append((net, True))
                for in_net in self.gates[net][3].values():
                    if in_net in self.gates and state.get(in_net) is None:
                        stack.append((in_net, False))
        return order


def constant_net(net):
    if re.match(r"\d+'", net):
        return "const0" if int(net.split("'")[1][1:], 16) == 0 else "const1"
    return net


def leaf_signatures(width, seed):
    generator = random.Random(seed)
    block = width // 8
    cache = {}

    def word(count, combine):
        bits = generator.getrandbits(block)
        for _ in range(count - 1):
            other = generator.getrandbits(block)
            bits = bits & other if combine == "and" else bits | other
        return bits

    # Blocks with ones at 1/2, 1/4, 3/4, 1/8, 7/8, 1/32 and 31/32, so that
    # wide decodes toggle too
    shapes = [(1, "and"), (1, "and"), (2, "and"), (2, "or"), (3, "and"), (3, "or"), (5, "and"), (5, "or")]

    def value(source):
        if source not in cache:
            result = 0
            for count, combine in shapes:
                result = (result << block) | word(count, combine)
            cache[source] = result
        return cache[source]
    return value


# ----------------------------------------------------------------------------
# Proof of a candidate
# ----------------------------------------------------------------------------

# Random values only propose a candidate. Each one is proved by the SMT
# solver on the whole cones of both netlists down to registers and pins,
# because a wide decode can look equal to a narrower one in any number of
# random patterns.

def smt_expression(function, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^01]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            inner = disjunction()
            take()
            return inner
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return inputs[token]

    def conjunction():
        terms = [primary()]
        while peek() == "*" or (peek() is not None and peek() not in ("+", "^", ")")):
            if peek() == "*":
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        result = terms[0]
        for term in terms[1:]:
            result = f"(xor {result} {term})"
        return result

    def disjunction():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return disjunction()


class Cones:
    def __init__(self, design, tag):
        self.design = design
        self.tag = tag
        self.names = {}

    def name(self, net):
        if net == "const0":
            return "false"
        if net == "const1":
            return "true"
        if net in self.design.sources:
            source = self.design.sources[net]
            return "|leaf " + f"{source[0]}/{source[1]}".replace("|", "_") + "|"
        if net not in self.names:
            self.names[net] = f"{self.tag}{len(self.names)}"
        return self.names[net]

    def define(self, net, lines, done, leaves):
        stack = [net]
        order = []
        while stack:
            current = stack.pop()
            if current in done or current in ("const0", "const1"):
                continue
            if current in self.design.sources:
                leaves.add(self.name(current))
                done.add(current)
                continue
            if current not in self.design.gates:
                raise SystemExit(f"eco_patch: net {current} has no driver")
            done.add(current)
            order.append(current)
            stack += list(self.design.gates[current][3].values())
        # Definitions follow their inputs
        for current in reversed(order):
            _name, _master, function, inputs = self.design.gates[current]
            arguments = {pin: self.name(in_net) for pin, in_net in inputs.items()}
            lines.append(f"(define-fun {self.name(current)} () Bool {smt_expression(function, arguments)})")
        return self.name(net)


def prove(old_cones, new_cones, new_net, old_expression, old_nets, timeout_s=120):
    """True where the new net equals the expression over start nets."""
    lines = []
    leaves = set()
    old_done = set()
    old_names = {}
    old_lines = []
    for key, net in old_nets.items():
        old_names[key] = old_cones.define(net, old_lines, old_done, leaves)
    new_lines = []
    new_name = new_cones.define(new_net, new_lines, set(), leaves)
    for leaf in sorted(leaves):
        lines.append(f"(declare-const {leaf} Bool)")
    lines += old_lines + new_lines
    expression = old_expression.format(**old_names)
    lines.append(f"(assert (distinct {new_name} {expression}))")
    lines.append("(check-sat)")
    result = subprocess.run(["z3", f"-T:{timeout_s}", "-in"], input="\n".join(lines),
                            capture_output=True, text=True)
    answer = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
    if answer not in ("sat", "unsat"):
        sys.stderr.write(f"eco_patch: solver gave '{answer}' for {new_net}\n")
    return answer == "unsat"


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist of the start database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--buffer", default="sg13g2_buf_2", help="buffer between a start net and the patch inputs")
    parser.add_argument("--max-fanout", type=int, default=8, help="fanout limit of the cell library")
    parser.add_argument("--bits", type=int, default=4096)
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="instances whose inputs the layout rewired, such as scan output pads")
    arguments = parser.parse_args()

    functions = read_functions(arguments.lib)
    old = Design(arguments.old, functions)
    new = Design(arguments.new, functions)
    compiled = {}
    for design in (old, new):
        for _name, _master, function, _inputs in design.gates.values():
            if function not in compiled:
                compiled[function] = compile_function(function)

    mask = (1 << arguments.bits) - 1
    single_gates = {}
    leaves = leaf_signatures(arguments.bits, 1)
    old_values = old.simulate(leaves, mask, compiled)
    new_values = new.simulate(leaves, mask, compiled)

    missing = [key for key in new.sources.values() if key not in set(old.sources.values())]
    if missing:
        raise SystemExit(f"eco_patch: {len(missing)} sources of the new netlist are not in the start, first {missing[:5]}")

    # Endpoints whose function changed
    # Output ports and pad pins carry no value here, their pads' core pins do
    changed = []
    for key, net in sorted(new.endpoints.items()):
        if net not in new_values:
            continue
        if any(fnmatch.fnmatchcase(key[0], pattern) for pattern in arguments.inserted):
            continue
        if key not in old.endpoints or old.endpoints[key] not in old_values:
            raise SystemExit(f"eco_patch: endpoint {key} is not in the start netlist")
        if new_values[net] != old_values[old.endpoints[key]]:
            changed.append(key)

    # Start nets by signature, the root of a buffer tree first
    by_value = {}
    for net in sorted(old_values, key=lambda n: (n in old.gates and old.gates[n][1].startswith("sg13g2_buf"), n)):
        if net in ("const0", "const1"):
            continue
        by_value.setdefault(old_values[net], net)

    # A change that one start net explains takes one gate: the new function
    # is the old one with that net's cases set, cleared or flipped. The
    # candidates are the start nets whose values fit, the narrowest first.
    old_cones = Cones(old, "o")
    new_cones = Cones(new, "n")
    patch_gates = []
    net_map = {}
    work = []
    proofs = []
    values_by_net = [(net, value) for net, value in old_values.items() if net not in ("const0", "const1")]
    for key in changed:
        old_net = old.endpoints[key]
        old_value = old_values[old_net]
        new_net = new.endpoints[key]
        new_value = new_values[new_net]
        difference = old_value ^ new_value
        candidates = []
        for net, value in values_by_net:
            if value & difference != difference:
                continue
            if new_value & ~old_value & mask == 0 and value & new_value == 0:
                # Cases cleared: new = old and not net
                candidates.append((bin(value).count("1"), net, ("sg13g2_nor2b_1", "Y", {"A": net, "B_N": old_net}),
                                   "(and {old} (not {other}))"))
            elif old_value & ~new_value & mask == 0 and value & ~new_value & mask == 0:
                # Cases set: new = old or net
                candidates.append((bin(value).count("1"), net, ("sg13g2_or2_1", "X", {"A": old_net, "B": net}),
                                   "(or {old} {other})"))
            elif value == difference:
                candidates.append((bin(value).count("1"), net, ("sg13g2_xor2_1", "X", {"A": old_net, "B": net}),
                                   "(xor {old} {other})"))
        candidates.sort(key=lambda c: (c[0], old.gates.get(c[1], ("", "sg13g2_buf"))[1].startswith("sg13g2_buf"), c[1]))
        gate = None
        for _count, other, candidate, expression in candidates[:20]:
            if prove(old_cones, new_cones, new_net, expression, {"old": old_net, "other": other}):
                gate = candidate
                proofs.append(f"{key[0]}/{key[1]} = {expression.format(old=old_net, other=other)}: proved")
                break
            proofs.append(f"{key[0]}/{key[1]} = {expression.format(old=old_net, other=other)}: disproved")
        if gate:
            master, output_pin, inputs = gate
            net_map[new_net] = arguments.prefix + f"net_{len(patch_gates)}"
            single_gates[new_net] = (master, output_pin, inputs)
            patch_gates.append(new_net)
        else:
            work.append(new_net)

    # Otherwise the new cone goes in, down to nets that the start already has
    while work:
        net = work.pop()
        if net in net_map:
            continue
        value = new_values[net]
        reusable = value not in (0, mask) or net not in new.gates
        if net in new.sources:
            net_map[net] = old_driver_net(old, new.sources[net])
            continue
        if reusable and value in by_value and prove(old_cones, new_cones, net, "{other}", {"other": by_value[value]}):
            net_map[net] = by_value[value]
            proofs.append(f"{net} = {by_value[value]}: proved")
            continue
        if net not in new.gates:
            raise SystemExit(f"eco_patch: net {net} has no driver")
        net_map[net] = arguments.prefix + f"net_{len(patch_gates)}"
        patch_gates.append(net)
        work += list(new.gates[net][3].values())

    buffer_count = write_tcl(arguments, old, new, changed, patch_gates, net_map, single_gates)
    with open(arguments.report, "w") as report:
        report.write(f"changed endpoints {len(changed)}\n")
        for key in changed:
            report.write(f"  endpoint {key[0]}/{key[1]}\n")
        report.write(f"proofs {len(proofs)}\n")
        for line in proofs:
            report.write(f"  {line}\n")
        report.write(f"patch gates {len(patch_gates)}\n")
        for net in patch_gates:
            if net in single_gates:
                master, _pin, inputs = single_gates[net]
                sources = ", ".join(f"{pin}={start}" for pin, start in sorted(inputs.items()))
                report.write(f"  {master:20s} ({sources}) -> {net_map[net]}\n")
                continue
            name, master, _function, inputs = new.gates[net]
            report.write(f"  {master:20s} {name} -> {net_map[net]}\n")
        reused = {net_map[n] for n in net_map if n not in patch_gates}
        reused |= {start for gate in single_gates.values() for start in gate[2].values()}
        reused = sorted(reused)
        report.write(f"start nets used {len(reused)}\n")
        for net in reused:
            report.write(f"  {net}\n")
    print(f"eco_patch: {len(changed)} changed endpoints, {len(patch_gates)} patch gates, {buffer_count} buffers")


def old_driver_net(old, source):
    if source not in old.source_net:
        raise SystemExit(f"eco_patch: source {source} not in the start netlist")
    return old.source_net[source]


def tcl_name(name):
    return "{" + name + "}"


def write_tcl(arguments, old, new, changed, patch_gates, net_map, single_gates):
    prefix = arguments.prefix
    patch_nets = {net_map[net] for net in patch_gates}

    # Pins of every patch cell, with the net each one takes
    cells = []
    for index, net in enumerate(patch_gates):
        if net in single_gates:
            master, output_pin, inputs = single_gates[net]
            pins = dict(inputs)
        else:
            name, master, _function, inputs = new.gates[net]
            output_pin = [pin for pin in new.cells[name][1] if pin not in inputs][0]
            pins = {pin: net_map[in_net] for pin, in_net in inputs.items()}
        cells.append((f"{prefix}{index}", master, output_pin, net_map[net], pins))

    # A start net feeds the patch inputs through a buffer of its own, which
    # the ECO script places beside the net's driver, so that the start net's
    # own paths keep their load and wire.
    start_loads = {}
    for name, _master, _output, _net, pins in cells:
        for pin, net in pins.items():
            if net not in patch_nets:
                start_loads.setdefault(net, []).append((name, pin))
    # Each buffer takes at most the library's fanout limit.
    buffers = []
    cell_pins = {cell[0]: cell[4] for cell in cells}
    for net, loads in sorted(start_loads.items()):
        for first in range(0, len(loads), arguments.max_fanout):
            buffered = f"{prefix}buffered_{len(buffers)}"
            buffers.append((f"{prefix}buffer_{len(buffers)}", net, buffered))
            for name, pin in loads[first:first + arguments.max_fanout]:
                cell_pins[name][pin] = buffered

    lines = ["# Generated by flow/eco_patch.py from the start and the new netlist", ""]
    lines.append("# Patch cells and nets")
    for name, master, _output, _net, _pins in cells:
        lines.append(f"eco_cell {name} {master}")
    for name, _net, _buffered in buffers:
        lines.append(f"eco_cell {name} {arguments.buffer}")
    for _name, _master, _output, net, _pins in cells:
        lines.append(f"eco_net {net}")
    for _name, _net, buffered in buffers:
        lines.append(f"eco_net {buffered}")
    lines.append("")
    lines.append("# Connections")
    for name, _master, output, net, pins in cells:
        lines.append(f"eco_connect {name} {output} {tcl_name(net)}")
        for pin, in_net in sorted(pins.items()):
            lines.append(f"eco_connect {name} {pin} {tcl_name(in_net)}")
    for name, net, buffered in buffers:
        lines.append(f"eco_connect {name} A {tcl_name(net)}")
        lines.append(f"eco_connect {name} X {tcl_name(buffered)}")
    lines.append("")
    lines.append("# Endpoints moved to the new function")
    for key in changed:
        instance, pin = key
        if instance == "port":
            raise SystemExit(f"eco_patch: a changed top port {pin} is not handled")
        lines.append(f"eco_reconnect {tcl_name(instance)} {pin} {tcl_name(net_map[new.endpoints[key]])}")
    with open(arguments.tcl, "w") as output:
        output.write("\n".join(lines) + "\n")
    return len(buffers)


if __name__ == "__main__":
    main()
