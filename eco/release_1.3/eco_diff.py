#!/usr/bin/env python3
"""Functional ECO: the netlist change that takes a laid-out netlist to a resynthesized one.

Usage: eco_diff.py --liberty LIB --start START.json --new NEW.json --hold PORT=VALUE ...
                   [--tcl CHANGE.tcl] [--report REPORT.txt] [--expect-equal]

START and NEW are the two netlists as Yosys JSON (cells read as black boxes from the Liberty). Both are
simulated together from the same random values on their common boundary: input ports, the outputs of
registers, latches, clock gates and macros, which match by instance and pin name. Every compare point, the
non-clock inputs of those cells and the output ports, whose value differs is a changed point.

For each changed point the change is built from the new netlist's logic in front of it, gate by gate from
the point backwards. A gate is taken only where no net of the start netlist already carries its function (by
signature over three sets of 65,536 random patterns, one of them uniform and two biased, in the functional
mode given by --hold, preferring a net with a load to spare under --max-fanout); the new gates take fresh
names (eco13_*). The start's logic that then drives nothing is removed. The change is then applied to the
start's netlist in memory and simulated again, also from values it was not built on, and the script fails
unless that gives the new netlist at every point. The change is written as a Tcl file for the layout session,
and the report lists every point, added gate and removed cell.

--tie-candidates PREFIX: load pins of the outputs of the start's registers so named are tried held at 0 and
at 1, for a term that the change takes out of the logic.

A flip-flop of the new netlist that the start lacks is added under its own name, its inputs built like any
changed point. Its clock is named by the root of its clock net in the new netlist (an input port or a clock
gate), since the layout connects it to the leaf of the start's tree nearest to it, and the layout also puts
it into a scan chain. Any other state cell or macro that the start lacks stops the script.

--expect-equal: exit 1 unless no point differs (the check on the ECO's own result).
"""
import argparse
import json
import random
import re
import sys

# Three sets of 65,536 patterns: one uniform, one with each bit 1 at 1/8, one at 7/8. The biased sets make a
# function that needs several valid bits and a wide equality at once (a learn of the waited-for session, say)
# true in many patterns, so that it is not taken for a constant or for a neighbour of its.
SEGMENT = 65536
WIDTH = 3 * SEGMENT
MASK = (1 << WIDTH) - 1
CLOCK_PINS = {"CLK", "CK", "CLKIN"}
SCAN_PINS = {"SCD", "SCE"}


# LIBERTY
def liberty_cells(path):
    """Cell name -> {'outputs': {pin: function or None}, 'inputs': [pins], 'state': bool}."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        state = bool(re.search(r'\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(', body)) or \
            "clock_gating_integrated_cell" in body
        outputs = {}
        inputs = []
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pstart = pin.end()
            depth = 1
            pindex = pstart
            while depth:
                char = body[pindex]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                pindex += 1
            pbody = body[pstart:pindex]
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pbody)
            direction = direction.group(1) if direction else ""
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pbody)
            if direction == "output":
                outputs[pin.group(1)] = function.group(1) if function else None
            elif direction == "input":
                inputs.append(pin.group(1))
        cells[name] = {"outputs": outputs, "inputs": inputs, "state": state}
    return cells


def parse_function(text):
    """Liberty Boolean function -> nested tuples: ('pin', A) ('const', v) ('not', x) ('and'|'or'|'xor', a, b)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError("unbalanced function: " + text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while True:
            token = peek()
            if token in ("&", "*"):
                take()
                node = ("and", node, primary())
            elif token is not None and token not in ("|", "+", "^", ")"):
                node = ("and", node, primary())
            else:
                return node

    def xor_term():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = xor_term()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, xor_term())
        return node

    tree = expression()
    if position[0] != len(tokens):
        raise ValueError("unparsed function: " + text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# NETLIST
class Netlist:
    def __init__(self, path, library):
        data = json.load(open(path)) if isinstance(path, str) else path
        tops = [name for name, module in data["modules"].items()
                if module.get("attributes", {}).get("top") or not module.get("attributes", {}).get("blackbox")]
        modules = [name for name in tops if data["modules"][name].get("cells")]
        if len(modules) != 1:
            raise SystemExit(f"FAIL netlist: {path} holds {len(modules)} modules with cells, not one")
        self.top = modules[0]
        module = data["modules"][self.top]
        self.library = library
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}      # bit -> ('cell', name, pin) | ('port', name, index)
        self.loads = {}       # bit -> [(name, pin)]
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and (bit not in self.names or name.startswith("$") is False):
                    self.names.setdefault(bit, f"{name}[{index}]" if len(net["bits"]) > 1 else name)
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    key = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if directions.get(pin) == "output":
                        self.driver[bit] = ("cell", name, key)
                    else:
                        self.loads.setdefault(bit, []).append((name, key))

    def kind(self, name):
        cell = self.library.get(self.cells[name]["type"])
        if cell is None:
            return "macro"
        if cell["state"]:
            return "state"
        return "logic"

    def pin_bits(self, name):
        """(pin key, bit) of every connection of a cell."""
        for pin, bits in self.cells[name]["connections"].items():
            for index, bit in enumerate(bits):
                yield (pin if len(bits) == 1 else f"{pin}[{index}]"), bit, self.cells[name].get(
                    "port_directions", {}).get(pin)


class Simulator:
    def __init__(self, netlist, boundary, holds, forced=None):
        self.netlist = netlist
        self.boundary = boundary
        self.holds = holds
        self.cache = dict(forced or {})
        self.trees = {}

    def value(self, bit):
        if bit == "0" or bit == "x" or bit == "z":
            return 0
        if bit == "1":
            return MASK
        if bit in self.cache:
            return self.cache[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.cache:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                self.cache[current] = 0          # undriven reads 0
                stack.pop()
                continue
            if source[0] == "port":
                key = ("port", source[1], source[2])
                if source[1] in self.holds:
                    self.cache[current] = MASK if self.holds[source[1]] else 0
                else:
                    self.cache[current] = self.boundary(key)
                stack.pop()
                continue
            name, pin = source[1], source[2]
            if self.netlist.kind(name) != "logic":
                self.cache[current] = self.boundary(("cell", name, pin))
                stack.pop()
                continue
            cell = self.netlist.cells[name]
            library_cell = self.netlist.library[cell["type"]]
            function = library_cell["outputs"].get(pin)
            if function is None:
                self.cache[current] = self.boundary(("cell", name, pin))
                stack.pop()
                continue
            pending = []
            values = {}
            for input_pin in library_cell["inputs"]:
                bits = cell["connections"].get(input_pin, ["0"])
                input_bit = bits[0]
                if isinstance(input_bit, int) and input_bit not in self.cache:
                    pending.append(input_bit)
                else:
                    values[input_pin] = None
            if pending:
                stack.extend(pending)
                continue
            for input_pin in library_cell["inputs"]:
                values[input_pin] = self.value(cell["connections"].get(input_pin, ["0"])[0])
            key = (cell["type"], pin)
            if key not in self.trees:
                self.trees[key] = parse_function(function)
            self.cache[current] = evaluate(self.trees[key], values)
            stack.pop()
        return self.cache[bit]


def compare_points(netlist):
    """(name, pin) -> bit for the non-clock inputs of state cells and macros, and output port bits."""
    points = {}
    for name in netlist.cells:
        if netlist.kind(name) == "logic":
            continue
        for pin, bit, direction in netlist.pin_bits(name):
            base = pin.split("[")[0]
            if direction == "output" or base in CLOCK_PINS or base in SCAN_PINS:
                continue
            points[(name, pin)] = bit
    for name, port in netlist.ports.items():
        if port["direction"] == "output":
            for index, bit in enumerate(port["bits"]):
                points[("port", f"{name}[{index}]" if len(port["bits"]) > 1 else name)] = bit
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--ignore-port", action="append", default=[])
    parser.add_argument("--tcl")
    parser.add_argument("--report")
    parser.add_argument("--expect-equal", action="store_true")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--cut-candidates", type=int, default=6)
    parser.add_argument("--cut-limit", type=int, default=4)
    parser.add_argument("--tie-candidates", action="append", default=[])
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    library = liberty_cells(arguments.liberty)
    start = Netlist(arguments.start, library)
    new = Netlist(arguments.new, library)
    holds = {}
    for item in arguments.hold:
        port, value = item.split("=")
        holds[port] = int(value)

    generator = random.Random(12)
    boundary_values = {}

    def boundary(key, generator=generator, boundary_values=boundary_values):
        if key not in boundary_values:
            words = [generator.getrandbits(SEGMENT) for _ in range(7)]
            uniform = words[0]
            low = words[1] & words[2] & words[3]
            high = words[4] | words[5] | words[6]
            boundary_values[key] = uniform | (low << SEGMENT) | (high << (2 * SEGMENT))
        return boundary_values[key]

    start_sim = Simulator(start, boundary, holds)
    new_sim = Simulator(new, boundary, holds)
    lines = []

    # STATE CELLS ON BOTH SIDES
    start_state = {name for name in start.cells if start.kind(name) != "logic"}
    new_state = {name for name in new.cells if new.kind(name) != "logic"}
    missing = sorted(new_state - start_state)
    added_registers = []
    for name in missing:
        pins = {pin.split("[")[0] for pin, bit, direction in new.pin_bits(name)}
        if new.kind(name) != "state" or not pins & CLOCK_PINS or not {"D", "Q"} <= pins:
            print(f"FAIL register: state cell {name} ({new.cells[name]['type']}) of the new netlist is not in the "
                  f"start and is no flip-flop")
            return 1
        added_registers.append(name)
    dropped = sorted(name for name in start_state - new_state if start.kind(name) == "state")
    lines.append(f"state cells: {len(new_state)} in the new netlist, {len(start_state)} in the start, "
                 f"{len(dropped)} in the start alone")

    # CHANGED POINTS
    new_points = compare_points(new)
    start_points = compare_points(start)
    ignored = set(arguments.ignore_port)
    changed = []
    compared = 0
    for key, bit in sorted(new_points.items()):
        if key[0] == "port" and key[1].split("[")[0] in ignored:
            continue
        if key[0] in added_registers:
            continue
        if key not in start_points:
            print(f"FAIL point: {key[0]}/{key[1]} of the new netlist is not in the start")
            return 1
        compared += 1
        if new_sim.value(bit) != start_sim.value(start_points[key]):
            changed.append(key)
    lines.append(f"compare points: {compared}, changed: {len(changed)}")
    for key in changed:
        lines.append(f"changed {key[0]}/{key[1]}")
    print(f"eco_diff: {compared} compare points, {len(changed)} changed")
    for key in changed:
        print(f"eco_diff: changed {key[0]}/{key[1]}")

    if arguments.expect_equal:
        if arguments.report:
            open(arguments.report, "w").write("\n".join(lines) + "\n")
        if changed:
            print("FAIL equal: the netlists differ at the points above")
            return 1
        print("eco_diff: equal at every compare point")
        return 0

    # CUT POINTS
    # Where one changed signal fans out to many points, as an enable does, the change is made once at that
    # signal: the nets of the start that carry a function the new netlist lacks take the function of a net of
    # the new netlist that the start lacks, if that leaves fewer points changed. Candidates are each side's
    # largest such functions, counted by their loads; the roots of a function are its nets whose drivers
    # take no input of the same function (not the buffers behind them).
    def signatures(netlist, sim):
        table = {}
        for bit, source in netlist.driver.items():
            if source[0] == "cell" and netlist.kind(source[1]) == "logic":
                table[bit] = sim.value(bit)
        return table

    start_values = signatures(start, start_sim)
    new_values = signatures(new, new_sim)
    start_set = set(start_values.values())
    new_set = set(new_values.values())

    def groups(netlist, values, other_set):
        table = {}
        for bit, signature in values.items():
            if signature in other_set or signature in (0, MASK):
                continue
            table.setdefault(signature, []).append(bit)
        ranked = []
        for signature, bits in table.items():
            weight = sum(len(netlist.loads.get(bit, [])) for bit in bits)
            roots = []
            for bit in bits:
                driver = netlist.cells[netlist.driver[bit][1]]
                inputs = [b for pin, b, d in netlist.pin_bits(netlist.driver[bit][1]) if d != "output"]
                if not any(isinstance(b, int) and values.get(b) == signature for b in inputs):
                    roots.append(bit)
            if roots:
                ranked.append((weight, signature, tuple(sorted(roots))))
        ranked.sort(key=lambda item: (-item[0], item[2]))
        return ranked[:arguments.cut_candidates]

    def changed_points(forced):
        sim = Simulator(start, boundary, holds, forced)
        points = []
        for key, bit in new_points.items():
            if key[0] == "port" and key[1].split("[")[0] in ignored:
                continue
            if key[0] in added_registers:
                continue
            if new_sim.value(bit) != sim.value(start_points[key]):
                points.append(key)
        return points

    forced = {}

    # TIES
    # A term that the change takes out of the logic: each load pin of the outputs of the start's registers
    # named by --tie-candidates (a name prefix) is held at 0, then at 1, and kept so where fewer points
    # then differ.
    ties = []           # (instance, pin, value, start bit)
    fresh = [1 << 40]
    for prefix in arguments.tie_candidates:
        for name in sorted(start.cells):
            if not name.startswith(prefix) or start.kind(name) == "logic":
                continue
            for pin, bit, direction in list(start.pin_bits(name)):
                if direction != "output" or not isinstance(bit, int):
                    continue
                for load, load_pin in list(start.loads.get(bit, [])):
                    if start.kind(load) != "logic" or "[" in load_pin:
                        continue
                    for value in (0, 1):
                        fresh[0] += 1
                        start.cells[load]["connections"][load_pin] = [fresh[0]]
                        trial = dict(forced)
                        trial[fresh[0]] = MASK if value else 0
                        remaining = changed_points(trial)
                        if len(remaining) < len(changed):
                            forced = trial
                            start.loads[bit].remove((load, load_pin))
                            start.loads[fresh[0]] = [(load, load_pin)]
                            ties.append((load, load_pin, value, bit))
                            lines.append(f"tie {load}/{load_pin} (from {name}/{pin}) to {value}: {len(changed)} "
                                         f"changed points before, {len(remaining)} after")
                            print(f"eco_diff: tie {load}/{load_pin} to {value}: {len(changed)} changed points "
                                  f"before, {len(remaining)} after")
                            changed = remaining
                            break
                        start.cells[load]["connections"][load_pin] = [bit]
    if ties:
        start_sim = Simulator(start, boundary, holds, forced)
        start_values = signatures(start, start_sim)
        start_set = set(start_values.values())

    cuts = []           # (start root bit, new root bit)
    while changed and len(cuts) < arguments.cut_limit:
        best = None
        for start_weight, start_signature, start_roots in groups(start, start_values, new_set):
            if any(root in forced for root in start_roots):
                continue
            for new_weight, new_signature, new_roots in groups(new, new_values, start_set):
                if any(new_roots[0] == cut[1] for cut in cuts):
                    continue
                trial = dict(forced)
                for root in start_roots:
                    trial[root] = new_signature
                remaining = changed_points(trial)
                if arguments.verbose:
                    print(f"eco_diff: trial {start_weight} {len(start_roots)} -> {new_weight} {len(new_roots)}: {len(remaining)}")
                if best is None or len(remaining) < len(best[2]):
                    best = (start_roots, new_roots[0], remaining, new_signature)
        if best is None or len(best[2]) >= len(changed):
            break
        for root in best[0]:
            forced[root] = best[3]
            cuts.append((root, best[1]))
        drivers = sorted(start.driver[root][1] for root in best[0])
        lines.append(f"cut at {len(drivers)} nets of one function ({', '.join(drivers)}), which take the function "
                     f"of new net {new.names.get(best[1], best[1])}: {len(changed)} changed points before, "
                     f"{len(best[2])} after")
        print(f"eco_diff: cut at {len(drivers)} nets of one function: {len(changed)} changed points before, "
              f"{len(best[2])} after")
        changed = best[2]

    lines.append(f"changed points to build: {len(changed)}")
    for key in changed:
        lines.append(f"to build {key[0]}/{key[1]}")

    # The start's nets behind a cut carry other functions afterwards and may not be taken.
    behind = set()
    for root, _ in cuts:
        stack = [root]
        while stack:
            bit = stack.pop()
            for name, pin in start.loads.get(bit, []):
                if start.kind(name) != "logic":
                    continue
                for p, b, d in start.pin_bits(name):
                    if d == "output" and isinstance(b, int) and b not in behind:
                        behind.add(b)
                        stack.append(b)

    # SIGNATURES OF THE START'S NETS
    # Each bit driven in the start, by the driver's instance and pin or by its port.
    # Of the nets with one function the one with the fewest loads is taken, and none that would then drive
    # more than the kit's fanout limit.
    # Every load that the change adds to a net of the start counts against that limit.
    start_signatures = {}
    over_limit = []
    cut_roots = {root for root, _ in cuts}
    load_total = {}
    for bit, source in sorted(start.driver.items(), key=lambda item: str(item[1])):
        loads = len(start.loads.get(bit, []))
        if bit in cut_roots:
            loads = 0       # its loads move to the new net
        if bit in behind:
            continue
        load_total[bit] = loads
        start_signatures.setdefault(start_sim.value(bit), []).append((bit, source))
    for candidates in start_signatures.values():
        candidates.sort(key=lambda item: (load_total[item[0]], str(item[1])))

    # A net of the start at the fanout limit is taken too where no other carries the function, rather than
    # its whole cone built again; the last stage's repair buffers it.
    def reuse(signature):
        candidates = start_signatures.get(signature, [])
        for bit, source in candidates:
            if load_total[bit] + 1 <= arguments.max_fanout:
                return bit, source
        if candidates:
            bit, source = min(candidates, key=lambda item: (load_total[item[0]], str(item[1])))
            over_limit.append(start.names.get(bit, bit))
            return bit, source
        return None

    # A register or port of the start whose nets are all at the fanout limit gives its least loaded net one
    # load more; the last stage's repair buffers it.
    boundary_nets = {}
    for bit, source in sorted(start.driver.items(), key=lambda item: str(item[1])):
        if bit in behind or bit in cut_roots:
            continue
        if source[0] == "port" or start.kind(source[1]) != "logic":
            boundary_nets.setdefault(start_sim.value(bit), []).append((bit, source))

    # THE CHANGE
    added = []          # (name, master)
    connections = []    # (instance, pin, reference)
    made = {}           # new bit -> reference
    counter = [0]

    register_outputs = {}
    register_outputs_made = []
    for name in added_registers:
        for pin, pin_bit, direction in new.pin_bits(name):
            if direction == "output" and isinstance(pin_bit, int):
                register_outputs[pin_bit] = (name, pin)

    def realize(bit):
        """Reference to a net that carries the function of the new netlist's bit."""
        if bit in made:
            return made[bit]
        if bit in register_outputs:
            name, pin = register_outputs[bit]
            reference = ("net", f"eco13_q{len(register_outputs_made)}")
            register_outputs_made.append(bit)
            made[bit] = reference
            connections.append((name, pin, reference))
            return reference
        signature = new_sim.value(bit)
        found = reuse(signature)
        if found is not None:
            start_bit, source = found
            load_total[start_bit] += 1
            return ("port", source[1], source[2]) if source[0] == "port" else ("pin", source[1], source[2])
        source = new.driver.get(bit)
        if (source is None or source[0] != "cell" or new.kind(source[1]) != "logic") and signature in boundary_nets:
            start_bit, start_source = min(boundary_nets[signature],
                                          key=lambda item: (len(start.loads.get(item[0], [])), str(item[1])))
            over_limit.append(start.names.get(start_bit, start_bit))
            return (("port", start_source[1], start_source[2]) if start_source[0] == "port"
                    else ("pin", start_source[1], start_source[2]))
        if source is None or source[0] != "cell" or new.kind(source[1]) != "logic":
            raise SystemExit(f"FAIL cone: no net of the start carries new net {new.names.get(bit, bit)} "
                             f"of {source}; this stage adds no register")
        cell = new.cells[source[1]]
        counter[0] += 1
        name = f"eco13_{counter[0]}"
        net = f"eco13_n{counter[0]}"
        added.append((name, cell["type"], source[1]))
        reference = ("net", net)
        made[bit] = reference
        for pin, pin_bit, direction in new.pin_bits(source[1]):
            if direction == "output":
                if pin_bit == bit:
                    connections.append((name, pin, reference))
                continue
            if pin_bit in ("0", "1"):
                raise SystemExit(f"FAIL cone: constant input {pin} of {source[1]}")
            connections.append((name, pin, realize(pin_bit)))
        return reference

    # ADDED REGISTERS
    # The clock root: through buffers and inverters back to an input port or a clock gate.
    def clock_root(netlist, bit):
        for _ in range(64):
            source = netlist.driver.get(bit)
            if source is None:
                return None
            if source[0] == "port":
                return source[1]
            inputs = [b for p, b, d in netlist.pin_bits(source[1]) if d != "output"]
            if netlist.kind(source[1]) != "logic" or len(inputs) != 1:
                return source[1]
            bit = inputs[0]
        return None

    registers = []
    for name in added_registers:
        root = None
        for pin, pin_bit, direction in new.pin_bits(name):
            base = pin.split("[")[0]
            if base in CLOCK_PINS:
                root = clock_root(new, pin_bit)
            elif direction != "output" and base not in SCAN_PINS:
                if pin_bit in ("0", "1"):
                    raise SystemExit(f"FAIL register: constant input {pin} of {name}")
                connections.append((name, pin, realize(pin_bit)))
        if root is None:
            raise SystemExit(f"FAIL register: no clock root for {name}")
        registers.append((name, new.cells[name]["type"], root))
        for pin, pin_bit, direction in new.pin_bits(name):
            if direction == "output" and isinstance(pin_bit, int):
                realize(pin_bit)

    reconnect = []
    for load, load_pin, value, bit in ties:
        reconnect.append((load, load_pin, ("tie", value)))
    for root, new_root in cuts:
        reference = realize(new_root)
        for name, pin in start.loads.get(root, []):
            reconnect.append((name, pin, reference))
    for key in changed:
        if key[0] == "port":
            raise SystemExit(f"FAIL cone: output port {key[1]} changed; this stage changes register and macro inputs")
        reconnect.append((key[0], key[1], realize(new_points[key])))

    # THE START'S LOGIC THAT DRIVES NOTHING AFTERWARDS
    load_count = {bit: len(loads) for bit, loads in start.loads.items()}
    port_bits = {bit for port in start.ports.values() for bit in port["bits"] if isinstance(bit, int)}
    for instance, pin, reference in connections + reconnect:
        if reference[0] == "pin":
            for bit_pin, bit, direction in start.pin_bits(reference[1]):
                if bit_pin == reference[2]:
                    load_count[bit] = load_count.get(bit, 0) + 1
    removed = []
    worklist = []
    tied = {(load, load_pin): bit for load, load_pin, value, bit in ties}
    for instance, pin, reference in reconnect:
        bit = tied.get((instance, pin), start_points.get((instance, pin)))
        if bit is None:
            bit = next(b for p, b, d in start.pin_bits(instance) if p == pin)
        load_count[bit] = load_count.get(bit, 0) - (0 if (instance, pin) in tied else 1)
        worklist.append(bit)
    removed_names = set()
    while worklist:
        bit = worklist.pop()
        if load_count.get(bit, 0) > 0 or bit in port_bits:
            continue
        source = start.driver.get(bit)
        if source is None or source[0] != "cell" or start.kind(source[1]) != "logic" or source[1] in removed_names:
            continue
        outputs = [b for p, b, d in start.pin_bits(source[1]) if d == "output"]
        if any(load_count.get(b, 0) > 0 or b in port_bits for b in outputs):
            continue
        removed_names.add(source[1])
        removed.append((source[1], start.cells[source[1]]["type"]))
        for p, b, d in start.pin_bits(source[1]):
            if d != "output" and isinstance(b, int):
                load_count[b] -= 1
                worklist.append(b)

    # A cell behind a cut that drives nothing afterwards goes, and its reconnections with it.
    reconnect = [item for item in reconnect if item[0] not in removed_names]

    lines.append(f"nets of the start given a load over the fanout limit: {len(over_limit)}")
    for name in over_limit:
        lines.append(f"over the fanout limit: {name}")
    lines.append(f"added registers: {len(registers)}")
    for name, master, root in registers:
        lines.append(f"register {name} {master} on {root}")
    lines.append(f"added cells: {len(added)}")
    for name, master, origin in added:
        lines.append(f"added {name} {master} (new netlist {origin})")
    lines.append(f"removed cells: {len(removed)}")
    for name, master in removed:
        lines.append(f"removed {name} {master}")
    for instance, pin, reference in reconnect:
        lines.append(f"reconnected {instance}/{pin} to {' '.join(str(item) for item in reference)}")
    print(f"eco_diff: {len(registers)} registers and {len(added)} cells added, {len(removed)} removed, "
          f"{len(reconnect)} pins reconnected")

    # THE CHANGE APPLIED
    # Applied to the start's netlist as the layout applies it, the change must give the new netlist's value at
    # every compare point.
    data = json.load(open(arguments.start))
    module = data["modules"][start.top]
    cells = module["cells"]
    used = [bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits
            if isinstance(bit, int)]
    next_bit = [max(used) + 1]
    net_bits = {}

    def pin_bit(instance, pin):
        match = re.match(r"(.+)\[(\d+)\]$", pin)
        if pin in cells[instance]["connections"]:
            return cells[instance]["connections"][pin][0]
        return cells[instance]["connections"][match.group(1)][int(match.group(2))]

    def bit_of(reference):
        if reference[0] == "net":
            if reference[1] not in net_bits:
                net_bits[reference[1]] = next_bit[0]
                next_bit[0] += 1
            return net_bits[reference[1]]
        if reference[0] == "pin":
            return pin_bit(reference[1], reference[2])
        if reference[0] == "port":
            return module["ports"][reference[1]]["bits"][int(reference[2])]
        return "1" if reference[1] else "0"

    edits = [(instance, pin, bit_of(reference)) for instance, pin, reference in connections + reconnect]
    for name, master in removed:
        del cells[name]
    for name, master, _ in added + registers:
        cell = library[master]
        directions = {pin: "output" for pin in cell["outputs"]}
        directions.update({pin: "input" for pin in cell["inputs"]})
        cells[name] = {"type": master, "connections": {}, "port_directions": directions}
    for instance, pin, bit in edits:
        match = re.match(r"(.+)\[(\d+)\]$", pin)
        if pin in cells[instance]["connections"] or not match:
            cells[instance]["connections"][pin] = [bit]
        else:
            cells[instance]["connections"][match.group(1)][int(match.group(2))] = bit
    patched = Netlist(data, library)
    # and again from values that the change was not built on
    other_generator = random.Random(13)
    other_values = {}

    def other_boundary(key):
        return boundary(key, other_generator, other_values)
    patched_points = compare_points(patched)
    wrong = []
    for first, second in ((new_sim, Simulator(patched, boundary, holds)),
                          (Simulator(new, other_boundary, holds), Simulator(patched, other_boundary, holds))):
        for key, bit in sorted(new_points.items()):
            if key[0] == "port" and key[1].split("[")[0] in ignored:
                continue
            if key in wrong:
                continue
            if key not in patched_points or first.value(bit) != second.value(patched_points[key]):
                wrong.append(key)
    lines.append(f"points that the change applied to the start leaves different: {len(wrong)}")
    for key in wrong:
        lines.append(f"wrong {key[0]}/{key[1]}")
    print(f"eco_diff: the change applied to the start leaves {len(wrong)} points different")

    if arguments.report:
        open(arguments.report, "w").write("\n".join(lines) + "\n")
    if wrong:
        print("FAIL change: applied to the start it does not give the new netlist")
        return 1
    if arguments.tcl:
        def tcl_reference(reference):
            return "{" + " ".join(str(item) for item in reference) + "}"
        with open(arguments.tcl, "w") as out:
            out.write("# Generated by scripts/eco_diff.py: the functional ECO's netlist change. Do not edit.\n")
            out.write("set eco_registers {\n")
            for name, master, root in registers:
                out.write(f"  {{{{{name}}} {master} {{{root}}}}}\n")
            out.write("}\n")
            out.write("set eco_added {\n")
            for name, master, origin in added:
                out.write(f"  {{{name} {master}}}\n")
            out.write("}\nset eco_removed {\n")
            for name, master in removed:
                out.write(f"  {{{name}}}\n")
            out.write("}\nset eco_connections {\n")
            for instance, pin, reference in connections:
                out.write(f"  {{{{{instance}}} {pin} {tcl_reference(reference)}}}\n")
            out.write("}\nset eco_reconnect {\n")
            for instance, pin, reference in reconnect:
                out.write(f"  {{{{{instance}}} {pin} {tcl_reference(reference)}}}\n")
            out.write("}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
