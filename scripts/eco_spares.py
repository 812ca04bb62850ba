#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import Design, find_changes, read_cells, smt_function, word  # noqa: E402

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SPARE = re.compile(r"^(spare_\d+_\d+)_(\w+)$")
REACH_UM = 115.0  # unbuffered reach of a spare NAND2x1 at SS, derived in doc/floorplan.rst

# Spare kinds, their pins in order and the tie that leaves a pin without effect
KINDS = {
    "nand2": (("A", "B"), "Y", "hi"),
    "nor2": (("A", "B"), "Y", "lo"),
    "inv": (("A",), "Y", None),
    "buf": (("A",), "Y", None),
    "xor2": (("A", "B"), "Y", None),
    "aoi22": (("A1", "A2", "B1", "B2"), "Y", None),
    "oai22": (("A1", "A2", "B1", "B2"), "Y", None),
}


# SIMULATION
def compile_function(function):
    """A Liberty function as a Python function over the pins' words."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()01]", function)
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position] if position < len(tokens) else None

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise SystemExit(f"eco: unbalanced function {function}")
            return inner
        if token in ("0", "1"):
            return "MASK" if token == "1" else "0"
        return f"v[{token!r}]"

    def chain(operator, symbol, inner):
        term = inner()
        while peek() == operator:
            take()
            term = f"({term} {symbol} {inner()})"
        return term

    def conjunction():
        return chain("*", "&", primary)

    def exclusive():
        return chain("^", "^", conjunction)

    def disjunction():
        return chain("+", "|", exclusive)

    text = disjunction()
    if position != len(tokens):
        raise SystemExit(f"eco: unread function {function}")
    return eval("lambda v: " + text, {"MASK": MASK})


class Simulator:
    """Random words on every leaf, evaluated through one design's cells."""

    def __init__(self, design, leaves):
        self.design = design
        self.leaves = leaves
        self.values = {}
        self.compiled = {}

    def leaf_value(self, key):
        if key not in self.leaves:
            self.leaves[key] = random.getrandbits(WIDTH)
        return self.leaves[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.design.leaf(current)
            if leaf is not None:
                self.values[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            _, name, pin = self.design.driver[current]
            inputs = self.design.inputs(name)
            waiting = [n for _, n in inputs if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            cell = self.design.instances[name][0]
            key = (cell, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(self.design.function(cell, pin))
            self.values[current] = self.compiled[key]({p.split("[")[0]: self.values[n] for p, n in inputs})
            stack.pop()
        return self.values[net]


# LOGIC GRAPH
class Graph:
    """And, xor and leaf nodes with complemented edges; a signal is (node, negated)."""

    def __init__(self):
        self.nodes = []
        self.index = {}

    def make(self, key):
        if key not in self.index:
            self.index[key] = len(self.nodes)
            self.nodes.append(key)
        return self.index[key]

    def leaf(self, name):
        return (self.make(("leaf", name)), 0)

    def conj(self, a, b):
        if a > b:
            a, b = b, a
        return (self.make(("and", a, b)), 0)

    def xor(self, a, b):
        negated = a[1] ^ b[1]
        a, b = (a[0], 0), (b[0], 0)
        if a > b:
            a, b = b, a
        return (self.make(("xor", a, b)), negated)

    def from_function(self, function, terms):
        tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()]", function)
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def peek():
            return tokens[position] if position < len(tokens) else None

        def primary():
            token = take()
            if token == "!":
                signal = primary()
                return (signal[0], 1 - signal[1])
            if token == "(":
                inner = disjunction()
                take()
                return inner
            return terms[token]

        def conjunction():
            term = primary()
            while peek() == "*":
                take()
                term = self.conj(term, primary())
            return term

        def exclusive():
            term = conjunction()
            while peek() == "^":
                take()
                term = self.xor(term, conjunction())
            return term

        def disjunction():
            term = exclusive()
            while peek() == "+":
                take()
                other = exclusive()
                inner = self.conj((term[0], 1 - term[1]), (other[0], 1 - other[1]))
                term = (inner[0], 1 - inner[1])
            return term

        return disjunction()


# Spare kinds that can stand for each gate: each spare pin takes one of the
# gate's inputs or a tie that leaves it without effect
STAND_INS = {
    "inv": [("inv", {"A": "A"}), ("nand2", {"A": "A", "B": "hi"}), ("nor2", {"A": "A", "B": "lo"}),
            ("xor2", {"A": "A", "B": "hi"}), ("aoi22", {"A1": "A", "A2": "hi", "B1": "lo", "B2": "lo"}),
            ("oai22", {"A1": "A", "A2": "lo", "B1": "hi", "B2": "hi"})],
    "buf": [("buf", {"A": "A"}), ("xor2", {"A": "A", "B": "lo"})],
    "nand2": [("nand2", {"A": "A", "B": "B"}), ("oai22", {"A1": "A", "A2": "lo", "B1": "B", "B2": "lo"}),
              ("aoi22", {"A1": "A", "A2": "B", "B1": "lo", "B2": "lo"})],
    "nor2": [("nor2", {"A": "A", "B": "B"}), ("aoi22", {"A1": "A", "A2": "hi", "B1": "B", "B2": "hi"}),
             ("oai22", {"A1": "A", "A2": "B", "B1": "hi", "B2": "hi"})],
    "xor2": [("xor2", {"A": "A", "B": "B"})],
    "aoi22": [("aoi22", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})],
    "oai22": [("oai22", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})],
}
SUBSTITUTE_UM = 15.0
MAX_LOADS = 4
STAR_UM = 140.0  # wire that a spare x1 gate drives within the 320 ps slew limit at SS, with margin

# MAPPING
MASTERS = {"NAND2x1": "nand2", "NOR2x1": "nor2", "INVx2": "inv", "BUFx2": "buf", "XOR2x1": "xor2",
           "AOI22x1": "aoi22", "OAI22x1": "oai22"}


def read_mapping(path, graph, prefix):
    """Gates of the mapped region, and the net of each output."""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    body = re.search(r"\bmodule\s+eco_region\b(.*?)\bendmodule", text, flags=re.S)
    if not body:
        raise SystemExit(f"eco: no module eco_region in {path}")
    names = {}
    for node, kind in enumerate(graph.nodes):
        if kind[0] == "leaf":
            leaf_kind, name = kind[1]
            names[f"n{node}"] = ("new", f"{prefix}_{name}_q") if leaf_kind == "register" else ("net", name)
    aliases = {}
    gates = []
    for statement in body.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith(("(", "input", "output", "wire")):
            continue
        assigned = re.match(r"^assign (\S+) = (\S+)$", statement)
        if assigned:
            aliases[assigned.group(1)] = assigned.group(2)
            continue
        instance = re.match(r"^(\w+?)_ASAP7_75t_L \S+ \((.*)\)$", statement)
        if not instance or instance.group(1) not in MASTERS:
            raise SystemExit(f"eco: unread or unknown cell in {path}: {statement[:80]}")
        kind = MASTERS[instance.group(1)]
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", instance.group(2)))
        if set(pins) != set(KINDS[kind][0]) | {KINDS[kind][1]}:
            raise SystemExit(f"eco: {statement[:80]} leaves a pin open")
        gates.append({"kind": kind, "pins": [(pin, pins[pin]) for pin in KINDS[kind][0]],
                      "output": pins[KINDS[kind][1]]})
    local = {}
    for gate in gates:
        local[gate["output"]] = ("new", f"{prefix}_net_{len(local)}")

    def resolve(name):
        seen = set()
        while name in aliases and name not in seen:
            seen.add(name)
            name = aliases[name]
        if name in names:
            return names[name]
        if name in local:
            return local[name]
        if name in ("1'b0", "1'h0"):
            return ("tie", "lo")
        if name in ("1'b1", "1'h1"):
            return ("tie", "hi")
        raise SystemExit(f"eco: net {name} of {path} has no driver")

    for gate in gates:
        gate["pins"] = [(pin, resolve(net)) for pin, net in gate["pins"]]
        gate["output"] = local[gate["output"]]
    outputs = {}
    for name in re.findall(r"\boutput\s+(?:wire\s+)?(out\d+)", body.group(1)):
        outputs[name] = resolve(name)
    return gates, outputs


def flip_signal(signal):
    return (signal[0], 1 - signal[1])


# LAYOUT
def read_places(def_path, lef_paths):
    """Centre of every component in um, and the cells' sizes from the LEFs."""
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    text = Path(def_path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS")
    places = {}
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        name, master = block.split()[:2]
        place = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if not place:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        places[name.replace("\\", "")] = (master, int(place.group(1)) / scale + width / 2,
                                          int(place.group(2)) / scale + height / 2)
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def distinct_outputs(roots):
    """The region's output number of each distinct root signal."""
    numbers = {}
    for _, signal in roots:
        numbers.setdefault(signal, len(numbers))
    return numbers


def region_verilog(graph, roots):
    """The cones above the reused nets as a Verilog module, for synthesis onto the spare kinds."""
    names = {}
    lines = []
    inputs = []

    def text(signal):
        node, negated = signal
        kind = graph.nodes[node]
        if node not in names:
            names[node] = f"n{node}"
            if kind[0] == "leaf":
                inputs.append(names[node])
            else:
                operator = "&" if kind[0] == "and" else "^"
                lines.append(f"  assign n{node} = {text(kind[1])} {operator} {text(kind[2])};")
        return f"~{names[node]}" if negated else names[node]

    # one output a distinct signal, since synthesis buffers outputs that share a net
    outputs = []
    for target, signal in roots:
        name = f"out{distinct_outputs(roots)[signal]}"
        if name not in outputs:
            lines.append(f"  assign {name} = {text(signal)};")
            outputs.append(name)
    ports = [f"  input {name}" for name in sorted(inputs)] + [f"  output {name}" for name in outputs]
    return "module eco_region (\n" + ",\n".join(ports) + "\n);\n" + "\n".join(lines) + "\nendmodule\n"


def proof_lines(left, right, pairs):
    """SMT-LIB queries, one a pair of (left net, right net, negated), over shared leaves."""
    terms = {}
    leaves = {}
    lines = []
    for left_net, right_net, negated in pairs:
        left_term = left.smt(left_net, "l", terms, lines, leaves)
        right_term = right.smt(right_net, "r", terms, lines, leaves)
        if negated:
            right_term = f"(not {right_term})"
        lines.append(f"(push 1)(assert (not (= {left_term} {right_term})))(check-sat)(pop 1)")
    return lines


def all_unsat(lines, count, what):
    result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(lines) + "\n", capture_output=True,
                            text=True, timeout=1800)
    answers = result.stdout.split()
    if len(answers) != count or any(answer not in ("sat", "unsat") for answer in answers):
        raise SystemExit(f"eco: the solver gave {len(answers)} answers for {count} {what}: "
                         f"{result.stdout[-300:]} {result.stderr[-300:]}")
    return [index for index, answer in enumerate(answers) if answer != "unsat"]


def counterexample(left, right, pair, joined=None):
    """Leaf values under which the pair differs, from the solver's model. With
    joined = (operation, sink net), the left net joined with the right one is
    compared with the right design's sink net."""
    terms = {}
    leaves = {}
    lines = []
    left_term = left.smt(pair[0], "l", terms, lines, leaves)
    right_term = right.smt(pair[1], "r", terms, lines, leaves)
    if pair[2]:
        right_term = f"(not {right_term})"
    if joined:
        sink_term = right.smt(joined[1], "r", terms, lines, leaves)
        if joined[2]:
            left_term = f"(not {left_term})"
        left_term, right_term = f"({joined[0]} {left_term} {right_term})", sink_term
    names = {name: key for key, name in leaves.items()}
    lines.append(f"(assert (not (= {left_term} {right_term})))(check-sat)")
    lines.append(f"(get-value ({' '.join(names)}))")
    result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(lines) + "\n", capture_output=True,
                            text=True, timeout=600)
    if not result.stdout.startswith("sat"):
        raise SystemExit(f"eco: no counterexample for {pair}: {result.stdout[:200]}")
    values = dict(re.findall(r"\((leaf\d+) (true|false)\)", result.stdout))
    if set(values) != set(names):
        raise SystemExit(f"eco: unread model for {pair}")
    return {names[name]: value == "true" for name, value in values.items()}


def model_of(lines, leaves):
    """Leaf values of a satisfiable query, from the solver's model."""
    names = {name: key for key, name in leaves.items()}
    script = "\n".join(lines) + f"\n(check-sat)\n(get-value ({' '.join(names)}))\n"
    result = subprocess.run(["z3", "-in", "-smt2"], input=script, capture_output=True, text=True, timeout=600)
    if not result.stdout.startswith("sat"):
        raise SystemExit(f"eco: no counterexample: {result.stdout[:200]}")
    values = dict(re.findall(r"\((leaf\d+) (true|false)\)", result.stdout))
    if set(values) != set(names):
        raise SystemExit("eco: unread model")
    return {names[name]: value == "true" for name, value in values.items()}


def prove(args, cells):
    """Every changed register input of the ECO'd top against the patch's synthesis."""
    new = Design(args.new, args.top, cells)
    final = Design(args.final, args.top, cells)
    data = Path(args.out).read_text()
    registers = re.findall(r"^\s*\{(\S+) \{(\S+)\} \{new \{\S+\}\} \{\S+\}\}$", data, flags=re.M)
    spare_of = {register: spare for spare, register in registers}
    listed = re.search(r"^set eco_register_inputs \{\n(.*?)^\}", data, flags=re.M | re.S)
    sinks = re.findall(r"^\s*\{\{(\S+)\} (\w+)\}$", listed.group(1), flags=re.M) if listed else []
    if not sinks:
        raise SystemExit("eco: no changed register input in the patch data")

    # The spare flop stands for the new register: its output is the same leaf.
    for register, spare in spare_of.items():
        final.registers[register] = spare
        for net, driver in list(final.driver.items()):
            if driver[0] == "cell" and driver[1] == spare:
                final.driver[net] = ("cell", new.registers[register], driver[2])
        final.instances[new.registers[register]] = final.instances[spare]
    pairs = []
    names = []
    for instance, pin in sinks:
        base = instance.split("$")[0]
        new_instance = new.registers.get(base)
        if new_instance is None or instance not in final.instances:
            raise SystemExit(f"eco: register {instance} is in only one netlist")
        pairs.append((final.instances[instance][1][pin], new.instances[new_instance][1][pin], 0))
        names.append(f"{instance}/{pin}")
    for register, spare in spare_of.items():
        pairs.append((final.instances[spare][1]["D"], new.instances[new.registers[register]][1]["D"], 0))
        names.append(f"{spare}/D ({register})")
    failed = all_unsat(proof_lines(final, new, pairs), len(pairs), "register inputs")
    lines = [f"proved {name}" if index not in failed else f"DIFFERS {name}" for index, name in enumerate(names)]
    Path(args.proof).write_text("\n".join(lines) + f"\nregister_inputs {len(pairs)} differing {len(failed)}\n")
    print(f"eco: {len(pairs) - len(failed)} of {len(pairs)} register inputs proved equal to the patch's synthesis")
    if failed:
        raise SystemExit(f"eco: {names[failed[0]]} differs from the patch's synthesis")


def main():
    parser = argparse.ArgumentParser(description="Metal-only ECO: the patch's changed cones on spare cells")
    parser.add_argument("--old", help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", help="netlist of the released routed top")
    parser.add_argument("--def", dest="def_path", help="DEF of the released routed top")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the cells' sizes (repeat)")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file (repeat)")
    parser.add_argument("--top", default="fsync_top")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True, help="Tcl data file for the layout stage")
    parser.add_argument("--report", help="the cone, its mapping and the spares used")
    parser.add_argument("--final", help="prove the ECO'd netlist against the patch's synthesis")
    parser.add_argument("--proof", help="the proof's report")
    parser.add_argument("--region", help="write the cones above the reused nets as Verilog")
    parser.add_argument("--mapped", help="the region after synthesis onto the spare kinds")
    parser.add_argument("--mapped-from", help="the region that was mapped")
    args = parser.parse_args()
    cells = read_cells(args.lib)
    if args.final:
        prove(args, cells)
        return
    if not (args.old and args.routed and args.def_path):
        parser.error("--old, --routed and --def are needed to map a patch")
    if args.mapped and not args.report:
        parser.error("--report is needed with --mapped")
    random.seed(20261224)

    old = Design(args.old, args.top, cells)
    new = Design(args.new, args.top, cells)
    routed = Design(args.routed, args.top, cells)
    candidates, changed, added_registers, old_sinks, new_sinks = find_changes(old, new, routed)
    places = read_places(args.def_path, args.lef)
    report = [f"sinks_changed {len(changed)}", f"registers_added {len(added_registers)}"]

    def driver_place(name):
        driver = routed.driver.get(name)
        if driver is None or driver[0] != "cell" or driver[1] not in places:
            return None
        return places[driver[1]][1:]

    # NETS OF THE ROUTED TOP
    # An old net is available if the routed top still has its driver with the
    # same function, or it is a register output, a port or a block pin.
    def routed_net(old_net):
        driver = old.driver[old_net]
        if driver[0] == "port":
            return driver[1]
        _, name, pin = driver
        cell = old.instances[name][0]
        leaf = old.leaf(old_net)
        if leaf is not None and leaf[0] == "reg":
            instance = routed.registers.get(leaf[1])
            return routed.instances[instance][1].get(pin) if instance else None
        if name not in routed.instances:
            return None
        routed_cell, routed_pins = routed.instances[name]
        if leaf is None and routed.function(routed_cell, pin) != old.function(cell, pin):
            return None
        return routed_pins.get(pin)

    leaves = {}
    examples = []

    def simulate():
        """Random words on the leaves, their last bits set by the counterexamples found so far."""
        for index, example in enumerate(examples):
            bit = 1 << (WIDTH - 1 - index)
            for key, value in example.items():
                word_value = leaves.get(key)
                if word_value is None:
                    word_value = leaves[key] = random.getrandbits(WIDTH)
                leaves[key] = word_value | bit if value else word_value & ~bit
        old_sim = Simulator(old, leaves)
        new_sim = Simulator(new, leaves)
        by_value = {}
        for net in sorted(old.driver):
            name = routed_net(net)
            if name is None:
                continue
            value = old_sim.value(net)
            by_value.setdefault(value, []).append((name, 0, net))
            by_value.setdefault(MASK ^ value, []).append((name, 1, net))
        return old_sim, new_sim, by_value

    old_sim, new_sim, by_value = simulate()

    # CONES ON THE SPARE KINDS
    # Each net of a new cone that equals an available net, or its complement,
    # is taken from the routed top, the plain polarity and the nearest driver
    # first. The rest is rebuilt from the new cells' functions.
    register_outputs = {}
    for register in added_registers:
        register_outputs[new.instances[new.registers[register]][1]["QN"]] = register

    def signal_of(net, near, graph, available, matches):
        if net in register_outputs:
            node = graph.leaf(("register", register_outputs[net]))
            available.setdefault(node[0], set()).add(0)
            return node
        found = by_value.get(new_sim.value(net))
        if found:
            def rank(entry):
                place = driver_place(entry[0])
                return (entry[1], distance(place, near) if place and near else 0.0)
            name, negated, old_net = min(found, key=rank)
            matches[(name, negated)] = (net, old_net)
            node = graph.leaf(("net", name))
            available.setdefault(node[0], set()).add(0)
            return (node[0], negated)
        if new.leaf(net) is not None:
            raise SystemExit(f"eco: {net} ({new.leaf(net)}) is not in the routed top")
        _, name, pin = new.driver[net]
        cell = new.instances[name][0]
        terms = {p.split("[")[0]: signal_of(n, near, graph, available, matches) for p, n in new.inputs(name)}
        return graph.from_function(new.function(cell, pin), terms)

    # A match that random words found but the proof refutes gives its
    # counterexample to the words, and the cones are built again
    def region_size(net, memo):
        """Cells of the new cone above the nets that the routed top has."""
        if net not in memo:
            memo[net] = 0
            if net not in register_outputs and not by_value.get(new_sim.value(net)):
                if new.leaf(net) is not None:
                    memo[net] = INFINITE
                else:
                    memo[net] = 1 + sum(region_size(n, memo) for _, n in new.inputs(new.driver[net][1]))
        return memo[net]

    def cone(net, found):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in found:
                continue
            found.add(current)
            if current in register_outputs or new.leaf(current) is not None or by_value.get(new_sim.value(current)):
                continue
            stack.extend(n for _, n in new.inputs(new.driver[current][1]))
        return found

    # A changed input that is its old net and-ed or or-ed with one net of
    # the new cone keeps the old net, when that takes fewer cells.
    # The old part is the old input or a net up to two cells before it; either
    # part may be inverted. A join costs one gate, and an inverter more unless
    # the old part is used inverted, which an inverting spare gives for free.
    def old_parts(key):
        parts = [old_sinks[key]]
        for _ in range(2):
            for net in list(parts):
                driver = old.driver.get(net)
                if driver and driver[0] == "cell" and old.leaf(net) is None:
                    parts += [n for _, n in old.inputs(driver[1]) if n not in parts]
        return [net for net in parts if routed_net(net) is not None]

    def inverter_input(net):
        """The net before an inverter that drives this one, if the routed top has it."""
        driver = old.driver.get(net)
        if driver and driver[0] == "cell" and old.leaf(net) is None:
            cell = old.instances[driver[1]][0]
            inputs = old.inputs(driver[1])
            if old.function(cell, driver[2]) == "!A" and len(inputs) == 1 and routed_net(inputs[0][1]):
                return inputs[0][1]
        return None

    def rectify(key):
        new_net = new_sinks[key]
        target = new_sim.value(new_net)
        memo = {}
        best = (region_size(new_net, memo), None)
        terms = [(net, new_sim.value(net)) for net in sorted(cone(new_net, set()))]

        # An input pin of the gate that drives only this register input may
        # move to a new net, its old net joined with one net of the new cone
        driver = old.driver[old_sinks[key]]
        loads = sum(1 for name, (cell, pins) in old.instances.items() for pin, net in pins.items()
                    if net == old_sinks[key] and old.direction(cell, pin) != "output")
        if driver[0] == "cell" and old.leaf(old_sinks[key]) is None and loads == 1 and routed_net(old_sinks[key]):
            gate = driver[1]
            cell = old.instances[gate][0]
            function = compile_function(old.function(cell, driver[2]))
            values = {pin.split("[")[0]: old_sim.value(net) for pin, net in old.inputs(gate)}
            for pin, old_net in old.inputs(gate):
                if routed_net(old_net) is None:
                    continue
                for old_negated in (0, 1):
                    left = MASK ^ values[pin] if old_negated else values[pin]
                    free_complement = old_negated or inverter_input(old_net) is not None
                    for net, value in terms:
                        for operation, negated in (("and", 0), ("and", 1), ("or", 0), ("or", 1)):
                            term = MASK ^ value if negated else value
                            joined = left & term if operation == "and" else left | term
                            cost = region_size(net, memo) + 1 + (0 if free_complement else 1)
                            if cost >= best[0]:
                                continue
                            if function({**values, pin: joined}) == target:
                                best = (cost, ("pin", gate, pin, operation, old_net, old_negated, net, negated))
        for old_net in old_parts(key):
            old_value = old_sim.value(old_net)
            for old_negated in (0, 1):
                left = MASK ^ old_value if old_negated else old_value
                for net, value in terms:
                    for operation, negated in (("and", 0), ("and", 1), ("or", 0), ("or", 1)):
                        term = MASK ^ value if negated else value
                        joined = left & term if operation == "and" else left | term
                        # one inverting gate joins the parts when the old part is taken inverted
                        cost = region_size(net, memo) + 1 + (0 if old_negated else 1)
                        if joined == target and cost < best[0]:
                            best = (cost, ("input", None, key[2], operation, old_net, old_negated, net, negated))
        return best[1]

    for attempt in range(20):
        graph = Graph()
        available = {}
        matches = {}
        roots = []
        rectified = []
        for key in changed:
            if key[0] != "reg":
                raise SystemExit(f"eco: only register inputs can change on spares ({key})")
            instance = routed.registers[key[1]]
            near = places[instance][1:]
            found = rectify(key)
            if found is None:
                roots.append((("sink", instance, key[2]), signal_of(new_sinks[key], near, graph, available, matches)))
                continue
            form, gate, pin, operation, old_net, old_negated, net, negated = found
            # an inverter's output is given as its input inverted, so that one
            # inverting spare can join the parts
            before = inverter_input(old_net)
            if before is not None:
                old_leaf = graph.leaf(("net", routed_net(before)))
                old_leaf = (old_leaf[0], 1 - old_negated)
            else:
                old_leaf = graph.leaf(("net", routed_net(old_net)))
                old_leaf = (old_leaf[0], old_negated)
            available.setdefault(old_leaf[0], set()).add(0)
            term = signal_of(net, near, graph, available, matches)
            term = (term[0], term[1] ^ negated)
            if operation == "and":
                signal = graph.conj(old_leaf, term)
            else:
                inner = graph.conj(flip_signal(old_leaf), flip_signal(term))
                signal = flip_signal(inner)
            roots.append((("sink", instance if form == "input" else gate, pin), signal))
            rectified.append((key, form, gate, pin, operation, old_net, old_negated, net, negated))
        for register in added_registers:
            instance = new.registers[register]
            roots.append((("register", register, "D"),
                          signal_of(new.instances[instance][1]["D"], None, graph, available, matches)))
        pairs = [(old_net, new_net, negated) for (name, negated), (new_net, old_net) in sorted(matches.items())]
        failed = all_unsat(proof_lines(old, new, pairs), len(pairs), "reused nets")
        lines = []
        queries = []
        terms = {}
        leaves_of_proof = {}
        for key, form, gate, pin, operation, old_net, old_negated, net, negated in rectified:
            old_term = old.smt(old_net, "o", terms, lines, leaves_of_proof)
            new_term = new.smt(net, "n", terms, lines, leaves_of_proof)
            sink_term = new.smt(new_sinks[key], "n", terms, lines, leaves_of_proof)
            new_term = f"(not {new_term})" if negated else new_term
            old_term = f"(not {old_term})" if old_negated else old_term
            joined = f"({operation} {old_term} {new_term})"
            if form == "pin":
                cell = old.instances[gate][0]
                driver_pin = old.driver[old_sinks[key]][2]
                pin_terms = {p.split("[")[0]: old.smt(n, "o", terms, lines, leaves_of_proof) for p, n in old.inputs(gate)}
                pin_terms[pin] = joined
                joined = smt_function(old.function(cell, driver_pin), pin_terms)
            queries.append(f"(assert (not (= {joined} {sink_term})))")
            lines.append(f"(push 1){queries[-1]}(check-sat)(pop 1)")
        wrong = all_unsat(lines, len(rectified), "kept register inputs") if rectified else []
        if not failed and not wrong:
            break
        for index in wrong:
            declarations = [line for line in lines if not line.startswith("(push")]
            examples.append(model_of(declarations + [queries[index]], leaves_of_proof))
        for index in failed:
            examples.append(counterexample(old, new, pairs[index]))
        old_sim, new_sim, by_value = simulate()
        print(f"eco: round {attempt}: {len(failed)} reused nets and {len(wrong)} kept inputs refuted")
    else:
        raise SystemExit("eco: reused nets still refuted after 20 rounds")
    report.append(f"nets_reused {len(pairs)} (each proved), counterexamples {len(examples)}")
    report.append(f"inputs_kept {len(rectified)} (an old net and-ed or or-ed with one new net, each proved), "
                  f"{sum(entry[1] == 'pin' for entry in rectified)} of them at a gate pin")


    # GATES
    # Synthesis maps the region onto the spare kinds between the two runs of
    # this script; the second builds the same region and reads the mapping.
    region_text = region_verilog(graph, roots)
    if args.region:
        Path(args.region).write_text(region_text)
        print(f"eco: region of {sum(kind[0] != 'leaf' for kind in graph.nodes)} nodes written to {args.region}")
        return
    if not args.mapped or not args.mapped_from:
        parser.error("--region, or --mapped with --mapped-from, is needed")
    if Path(args.mapped_from).read_text() != region_text:
        raise SystemExit(f"eco: {args.mapped_from} is not the region that this patch gives")
    gates, outputs = read_mapping(args.mapped, graph, args.prefix)
    sink_nets = []
    for target, signal in roots:
        net = outputs[f"out{distinct_outputs(roots)[signal]}"]
        if net[0] != "new":
            # a register input that takes an existing net unchanged gets a buffer of its own
            output = ("new", f"{args.prefix}_net_{len(gates)}")
            gates.append({"kind": "buf", "pins": [("A", net)], "output": output})
            net = output
        sink_nets.append((target, net))
    report.append(f"gates_mapped {len(gates)}")

    # FANOUT
    # A gate with more than MAX_LOADS loads is copied, each copy taking the
    # loads nearest one another, since a spare's x1 output is slow on many.
    def load_place(load):
        kind, item = load
        if kind == "sink":
            return places[item[1]][1:] if item[0] == "sink" else None
        ends = [driver_place(net[1]) for _, net in gates[item]["pins"] if net[0] == "net" and driver_place(net[1])]
        ends += [places[target[1]][1:] for target, net in sink_nets if net == gates[item]["output"] and target[0] == "sink"]
        if not ends:
            return None
        return (sum(end[0] for end in ends) / len(ends), sum(end[1] for end in ends) / len(ends))

    copies = 0
    for index in range(len(gates)):
        output = gates[index]["output"]
        loads = [("gate", other) for other, gate in enumerate(gates) for _, net in gate["pins"] if net == output]
        loads += [("sink", target) for target, net in sink_nets if net == output]
        if len(loads) <= MAX_LOADS:
            continue
        known = [(load_place(load) or (0.0, 0.0), load) for load in loads]
        known.sort(key=lambda item: (round(item[0][1] / 10.0), item[0][0]))
        groups = [known[start:start + MAX_LOADS] for start in range(0, len(known), MAX_LOADS)]
        for group in groups[1:]:
            net = ("new", f"{args.prefix}_net_{len(gates)}")
            gates.append({"kind": gates[index]["kind"], "pins": list(gates[index]["pins"]), "output": net})
            copies += 1
            for _, (kind, item) in group:
                if kind == "gate":
                    gates[item]["pins"] = [(pin, net if old == output else old) for pin, old in gates[item]["pins"]]
                else:
                    sink_nets[sink_nets.index((item, output))] = (item, net)
    report.append(f"gate_copies {copies} (no net drives more than {MAX_LOADS} loads)")

    producer = {gate["output"][1]: index for index, gate in enumerate(gates)}
    report.append(f"gates {len(gates)}: " + ", ".join(
        f"{kind} {sum(gate['kind'] == kind for gate in gates)}" for kind in KINDS
        if any(gate["kind"] == kind for gate in gates)))

    # SPARES
    free = {}
    for name, (master, x, y) in sorted(places.items()):
        found = SPARE.match(name)
        if found:
            free.setdefault(found.group(2), []).append((name, found.group(1), (x, y)))

    # First places: each gate at the mean of its fixed ends and neighbours
    fixed_ends = {index: [] for index in range(len(gates))}
    readers = {}
    for index, gate in enumerate(gates):
        for pin, net in gate["pins"]:
            if net[0] == "net" and driver_place(net[1]):
                fixed_ends[index].append(driver_place(net[1]))
            elif net[0] == "new":
                readers.setdefault(net[1], []).append(index)
    for target, net in sink_nets:
        if target[0] == "sink":
            fixed_ends[producer[net[1]]].append(places[target[1]][1:])
    position = {}

    def relax():
        for _ in range(40):
            for index, gate in enumerate(gates):
                ends = list(fixed_ends[index])
                ends += [position[producer[net[1]]] for _, net in gate["pins"]
                         if net[0] == "new" and net[1] in producer and producer[net[1]] in position]
                ends += [position[reader] for reader in readers.get(gate["output"][1], []) if reader in position]
                if ends:
                    position[index] = (sum(end[0] for end in ends) / len(ends), sum(end[1] for end in ends) / len(ends))

    relax()
    register_spares = {}
    for target, net in sink_nets:
        if target[0] != "register":
            continue
        near = position[producer[net[1]]]
        choice = min(free["sdf"], key=lambda entry: distance(entry[2], near))
        free["sdf"].remove(choice)
        register_spares[target[1]] = choice
        fixed_ends[producer[net[1]]].append(choice[2])
        for reader in readers.get(f"{args.prefix}_{target[1]}_q", []):
            fixed_ends[reader].append(choice[2])
    relax()
    unplaced = [index for index in range(len(gates)) if index not in position]
    if unplaced:
        raise SystemExit(f"eco: gate {unplaced[0]} has no placed end")

    # Gates take the nearest free spare that can stand for them: the gates
    # that only their own kind serves first, then the most stretched. Another
    # kind counts SUBSTITUTE_UM farther than the gate's own.
    assignment = {}
    chosen = {}
    order = sorted(range(len(gates)), key=lambda index: (len(STAND_INS[gates[index]["kind"]]), -max(
        [distance(position[index], end) for end in fixed_ends[index]] + [0.0])))
    for index in order:
        gate = gates[index]
        options = [(distance(entry[2], position[index]) + (0.0 if kind == gate["kind"] else SUBSTITUTE_UM),
                    entry, kind) for kind, _ in STAND_INS[gate["kind"]] for entry in free.get(kind, [])]
        if not options:
            raise SystemExit(f"eco: no free spare left for a {gate['kind']}")
        _, choice, kind = min(options, key=lambda option: option[0])
        free[kind].remove(choice)
        assignment[index] = choice
        chosen[index] = kind

    # Then each gate moves to the free spare, or trades with the gate, that
    # shortens its wires most, a connection beyond the reach counting a
    # hundred times over
    def source_place(net):
        if net[0] == "net":
            return driver_place(net[1])
        if net[1] in producer:
            return assignment[producer[net[1]]][2]
        if net[0] == "new" and net[1].endswith("_q"):
            return register_spares[net[1][len(args.prefix) + 1:-2]][2]
        return None

    load_places = {}

    def find_loads():
        load_places.clear()
        behind.clear()
        for index, gate in enumerate(gates):
            for _, net in gate["pins"]:
                if net[0] == "new":
                    load_places.setdefault(net[1], []).append(("gate", index))
        for target, net in sink_nets:
            place = places[target[1]][1:] if target[0] == "sink" else register_spares[target[1]][2]
            load_places.setdefault(net[1], []).append(("place", place))

    # A wire counts once for each register input behind it, so the shared
    # part of a cone (the clear of many registers) is kept shortest
    behind = {}
    find_loads()

    def registers_behind(index):
        if index not in behind:
            behind[index] = 0
            behind[index] = sum(1 if load_kind == "place" else registers_behind(load)
                                for load_kind, load in load_places.get(gates[index]["output"][1], []))
        return behind[index]

    def star(net, moved, here):
        """Wire from a spare's output to all its loads, one gate taken at here."""
        if net[0] != "new" or net[1] not in producer:
            return 0.0
        driver = producer[net[1]]
        start = here if driver == moved else assignment[driver][2]
        total = 0.0
        for load_kind, load in load_places.get(net[1], []):
            if load_kind == "gate":
                total += distance(start, here if load == moved else assignment[load][2])
            else:
                total += distance(start, load)
        return total

    def wire_cost(index, here, kind):
        weighted = []
        for _, net in gates[index]["pins"]:
            if net[0] != "tie" and source_place(net):
                weighted.append((distance(source_place(net), here), registers_behind(index)))
        for load_kind, load in load_places.get(gates[index]["output"][1], []):
            if load_kind == "gate":
                weighted.append((distance(here, assignment[load][2]), registers_behind(load)))
            else:
                weighted.append((distance(here, load), 1))
        penalty = 0.0 if kind == gates[index]["kind"] else SUBSTITUTE_UM
        # the output's slew: no spare drives more than STAR_UM of wire
        nets = {net for _, net in gates[index]["pins"]} | {gates[index]["output"]}
        penalty += 20 * sum(max(0.0, star(net, index, here) - STAR_UM) for net in nets)
        return sum(length * weight + 100 * max(0.0, length - REACH_UM) for length, weight in weighted) + penalty

    def stands_in(index, kind):
        return kind in dict(STAND_INS[gates[index]["kind"]])

    def improve():
        for _ in range(30):
            moved = 0
            for index in order:
                current = (wire_cost(index, assignment[index][2], chosen[index]), assignment[index], chosen[index])
                options = [(wire_cost(index, entry[2], kind), entry, kind)
                           for kind, _ in STAND_INS[gates[index]["kind"]] for entry in free.get(kind, [])]
                best = min(options + [current], key=lambda option: option[0])
                if best[0] < current[0] - 0.01:
                    free[chosen[index]].append(assignment[index])
                    free[best[2]].remove(best[1])
                    assignment[index], chosen[index] = best[1], best[2]
                    moved += 1
            # two gates whose spares can stand for each other trade places
            for first in order:
                for second in order:
                    if second <= first or not stands_in(first, chosen[second]) or not stands_in(second, chosen[first]):
                        continue
                    before = wire_cost(first, assignment[first][2], chosen[first]) + \
                        wire_cost(second, assignment[second][2], chosen[second])
                    assignment[first], assignment[second] = assignment[second], assignment[first]
                    chosen[first], chosen[second] = chosen[second], chosen[first]
                    after = wire_cost(first, assignment[first][2], chosen[first]) + \
                        wire_cost(second, assignment[second][2], chosen[second])
                    if after < before - 0.01:
                        moved += 1
                    else:
                        assignment[first], assignment[second] = assignment[second], assignment[first]
                        chosen[first], chosen[second] = chosen[second], chosen[first]
            if not moved:
                break

    # The copies of one gate then share its loads anew, each load going to the
    # nearest copy with room, and the spares are chosen again
    def share_loads():
        families = {}
        for index, gate in enumerate(gates):
            families.setdefault((gate["kind"], tuple(gate["pins"])), []).append(index)
        for members in families.values():
            if len(members) < 2:
                continue
            outputs = [gates[member]["output"] for member in members]
            loads = [("gate", other, pin) for other, gate in enumerate(gates)
                     for pin, net in gate["pins"] if net in outputs]
            loads += [("sink", target, None) for target, net in sink_nets if net in outputs]

            def where(load):
                if load[0] == "gate":
                    return assignment[load[1]][2]
                target = load[1]
                return places[target[1]][1:] if target[0] == "sink" else register_spares[target[1]][2]

            taken = {member: 0 for member in members}
            for load in sorted(loads, key=lambda load: min(distance(where(load), assignment[m][2]) for m in members)):
                member = min((m for m in members if taken[m] < MAX_LOADS),
                             key=lambda m: distance(where(load), assignment[m][2]))
                taken[member] += 1
                net = gates[member]["output"]
                if load[0] == "gate":
                    gates[load[1]]["pins"] = [(pin, net if pin == load[2] else old)
                                              for pin, old in gates[load[1]]["pins"]]
                else:
                    index = [target for target, _ in sink_nets].index(load[1])
                    sink_nets[index] = (load[1], net)
        find_loads()

    improve()
    for _ in range(3):
        share_loads()
        improve()

    for index, gate in enumerate(gates):
        inputs = dict(gate["pins"])
        pins = dict(STAND_INS[gate["kind"]])[chosen[index]]
        gate["spare_kind"] = chosen[index]
        gate["spare_pins"] = [(pin, inputs[role] if role in inputs else ("tie", role)) for pin, role in pins.items()]

    # REACH
    # Every driver to every load of a used spare, in um between cell centres
    def net_source(net):
        if net[0] == "net":
            return driver_place(net[1])
        if net[1] in producer:
            return assignment[producer[net[1]]][2]
        register = net[1][len(args.prefix) + 1:-2]
        return register_spares[register][2]

    connections = []
    for index, gate in enumerate(gates):
        for pin, net in gate["pins"]:
            if net[0] != "tie" and net_source(net):
                connections.append((distance(net_source(net), assignment[index][2]), assignment[index][0], pin, net[1]))
    for target, net in sink_nets:
        load = places[target[1]][1:] if target[0] == "sink" else register_spares[target[1]][2]
        name = target[1] if target[0] == "sink" else register_spares[target[1]][0]
        connections.append((distance(net_source(net), load), name, target[2], net[1]))
    connections.sort(reverse=True)
    report.append(f"spares_used {len(gates) + len(register_spares)}")

    # Nets that the ECO reroutes, at most: its new nets, the nets of the
    # routed top that the spares read, the old nets of the moved pins, both
    # tie nets of each group in use, and the scan enable and chain net of each
    # spare flop
    new_nets = {gate["output"][1] for gate in gates} | {f"{args.prefix}_{register}_q" for register in register_spares}
    read_nets = {net[1] for gate in gates for _, net in gate["spare_pins"] if net[0] == "net"}
    moved_nets = {routed.instances[target[1]][1].get(target[2]) for target, _ in sink_nets if target[0] == "sink"}
    groups_used = {assignment[index][1] for index in assignment} | {entry[1] for entry in register_spares.values()}
    estimate = len(new_nets) + len(read_nets - moved_nets) + len(moved_nets) + 2 * len(groups_used) + 2 * len(register_spares)
    report.append(f"nets_rerouted_estimate {estimate} (new {len(new_nets)}, read {len(read_nets - moved_nets)}, "
                  f"moved pins' old nets {len(moved_nets)}, ties of {len(groups_used)} groups {2 * len(groups_used)}, "
                  f"scan {2 * len(register_spares)})")
    report.append(f"longest_um {connections[0][0]:.1f} ({connections[0][3]} to {connections[0][1]}/{connections[0][2]})")
    beyond = [entry for entry in connections if entry[0] > REACH_UM]

    # TCL DATA
    def reference(net, group):
        if net[0] == "tie":
            return f"net {word(group + ('_zero' if net[1] == 'lo' else '_one'))}"
        return f"{net[0]} {word(net[1])}"

    lines = ["# generated by scripts/eco_spares.py from the synthesized netlists and the routed top; do not edit",
             "set eco_spare_gates {"]
    for index, gate in enumerate(gates):
        name, group, _ = assignment[index]
        pins = " ".join(f"{pin} {{{reference(net, group)}}}" for pin, net in gate["spare_pins"])
        lines.append(f"    {{{name} {{{pins}}} {KINDS[gate['spare_kind']][1]} {word(gate['output'][1])}}}")
    lines += ["}", "set eco_spare_registers {"]
    for target, net in sink_nets:
        if target[0] == "register":
            name, group, _ = register_spares[target[1]]
            lines.append(f"    {{{name} {{{target[1]}}} {{{reference(net, group)}}} {{{args.prefix}_{target[1]}_q}}}}")
    lines += ["}", "set eco_register_inputs {"]
    for key in changed:
        lines.append(f"    {{{{{routed.registers[key[1]]}}} {key[2]}}}")
    lines += ["}", "set eco_spare_sinks {"]
    for target, net in sink_nets:
        if target[0] == "sink":
            lines.append(f"    {{{{{target[1]}}} {target[2]} {{{net[1]}}}}}")
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    # REPORT
    # each spare with the gate it stands for and its longest wire to a driver or load
    def farthest(name, output):
        return max([entry[0] for entry in connections if entry[1] == name or entry[3] == output] + [0.0])

    report += ["", "spare group gate output farthest_um inputs"]
    for index, gate in enumerate(gates):
        name, group, _ = assignment[index]
        inputs = " ".join(f"{pin}={net[1]}" for pin, net in gate["spare_pins"])
        report.append(f"{name} {group} {gate['kind']} {gate['output'][1]} {farthest(name, gate['output'][1]):.1f} {inputs}")
    for register, (name, group, place) in register_spares.items():
        output = f"{args.prefix}_{register}_q"
        report.append(f"{name} {group} flop {output} {farthest(name, output):.1f} D={dict(sink_nets)[('register', register, 'D')][1]}")
    report += ["", "distance_um net load"]
    report += [f"{entry[0]:.1f} {entry[3]} {entry[1]}/{entry[2]}" for entry in connections]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(line for line in report if line and " " in line and not line[0].isdigit())[:2000].split("\n\nspare")[0])
    if beyond:
        raise SystemExit(f"eco: {len(beyond)} connections beyond the reach of {REACH_UM} um, "
                         f"such as {beyond[0][3]} to {beyond[0][1]}/{beyond[0][2]} at {beyond[0][0]:.1f} um")


if __name__ == "__main__":
    main()
