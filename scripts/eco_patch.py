#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import re
import subprocess
import sys
from pathlib import Path

sys.setrecursionlimit(100000)

REGISTER = re.compile(r"^(DFF|SDF)")
STANDARD = ("_ASAP7_75t_L", "_ASAP7_75t_SL")
CLOCK_PINS = {"CLK", "clk"}


# LIBERTY
def read_cells(paths):
    """Cell name to {pin: (direction, function)} from Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            lines = [line for line in handle if "(" in line or "direction" in line or "function" in line]
        cell = None
        pin = None
        for line in lines:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = cells.setdefault(found.group(1), {})
                pin = None
                continue
            found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if found and cell is not None:
                pin = found.group(1)
                cell[pin] = [None, None]
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if found and pin is not None:
                cell[pin][0] = found.group(1)
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and pin is not None:
                cell[pin][1] = found.group(1)
    if not cells:
        raise SystemExit("eco: no cells in the Liberty files")
    return cells


def smt_function(function, terms):
    """A Liberty function as an SMT-LIB term over the pins' terms."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()01]", function)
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
            if take() != ")":
                raise SystemExit(f"eco: unbalanced function {function}")
            return inner
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        if token not in terms:
            raise SystemExit(f"eco: function {function} names {token}")
        return terms[token]

    def conjunction():
        term = primary()
        while peek() == "*":
            take()
            term = f"(and {term} {primary()})"
        return term

    def exclusive():
        term = conjunction()
        while peek() == "^":
            take()
            term = f"(xor {term} {conjunction()})"
        return term

    def disjunction():
        term = exclusive()
        while peek() == "+":
            take()
            term = f"(or {term} {exclusive()})"
        return term

    term = disjunction()
    if position != len(tokens):
        raise SystemExit(f"eco: unread function {function}")
    return term


# NETLIST
def strip_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, flags=re.S)
    if not body:
        raise SystemExit(f"eco: no module {top} in {path}")
    ports = {}
    instances = {}
    for statement in body.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith("("):
            continue
        declared = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement)
        if declared:
            if declared.group(1) in ("input", "output"):
                for name in declared.group(5).split(","):
                    name = strip_name(name)
                    if declared.group(2):
                        high, low = int(declared.group(3)), int(declared.group(4))
                        for bit in range(min(low, high), max(low, high) + 1):
                            ports[f"{name}[{bit}]"] = declared.group(1)
                    else:
                        ports[name] = declared.group(1)
            continue
        if statement.startswith("assign"):
            raise SystemExit(f"eco: assign statements are not read ({statement[:60]})")
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not instance:
            raise SystemExit(f"eco: unread statement in {path}: {statement[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", instance.group(3) + " "):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                bits = [bit for item in net.strip("{} ").split(",") for bit in expand(item, ports)]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                bits = expand(net, ports)
                if len(bits) == 1 and not re.search(r"\[\d+:\d+\]$", net) and strip_name(net) not in bus_names(ports):
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
        instances[strip_name(instance.group(2))] = (instance.group(1), pins)
    return ports, instances


def bus_names(ports):
    return {name.split("[")[0] for name in ports if name.endswith("]")}


def expand(item, ports):
    """Bits of one connection item, most significant first."""
    item = item.strip()
    if item.startswith("\\"):
        return [strip_name(item)]
    ranged = re.match(r"^(\S+)\[(\d+):(\d+)\]$", item)
    if ranged:
        high, low = int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{ranged.group(1)}[{bit}]" for bit in range(high, low + step, step)]
    if item in bus_names(ports):
        bits = sorted((int(name[len(item) + 1:-1]) for name in ports if name.startswith(item + "[")), reverse=True)
        return [f"{item}[{bit}]" for bit in bits]
    if re.match(r"^\d+'", item):
        raise SystemExit(f"eco: constant connections are not read ({item})")
    return [item]


def base_name(name):
    return name.split("$")[0]


class Design:
    """One netlist, with its drivers and the structural signature of every net."""

    def __init__(self, path, top, cells):
        self.ports, self.instances = read_netlist(path, top)
        self.cells = cells
        self.driver = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        self.registers = {}
        physical = [name for name, (cell, pins) in self.instances.items() if cell not in cells and not pins]
        for name in physical:
            del self.instances[name]
        for name, (cell, pins) in self.instances.items():
            if cell not in cells:
                raise SystemExit(f"eco: no Liberty cell {cell} for {name}")
            if REGISTER.match(cell):
                self.registers[base_name(name)] = name
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco: net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
        self.memo = {}

    def direction(self, cell, pin):
        found = self.cells[cell].get(pin.split("[")[0])
        if found is None:
            raise SystemExit(f"eco: {cell} has no pin {pin}")
        return found[0]

    def function(self, cell, pin):
        return self.cells[cell][pin][1]

    def leaf(self, net):
        """The leaf key of a net, or None when a logic cell drives it."""
        driver = self.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco: net {net} has no driver")
        if driver[0] == "port":
            return ("port", driver[1])
        _, name, pin = driver
        cell = self.instances[name][0]
        if REGISTER.match(cell):
            return ("reg", base_name(name), pin)
        if not cell.endswith(STANDARD) or self.function(cell, pin) is None:
            return ("pin", name, pin)
        return None

    def inputs(self, name):
        cell, pins = self.instances[name]
        return [(pin, net) for pin, net in sorted(pins.items()) if self.direction(cell, pin) != "output"]

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            text = repr(leaf)
        else:
            _, name, pin = self.driver[net]
            cell = self.instances[name][0]
            text = repr((self.function(cell, pin), [(p, self.signature(n)) for p, n in self.inputs(name)]))
        digest = hashlib.sha1(text.encode()).hexdigest()
        self.memo[net] = digest
        return digest

    def sinks(self):
        """Every register data pin, block input and output port, with its net."""
        found = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output" or pin in CLOCK_PINS:
                    continue
                if REGISTER.match(cell):
                    found[("reg", base_name(name), pin)] = net
                elif not cell.endswith(STANDARD):
                    found[("pin", name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found[("port", port)] = port
        return found

    def smt(self, net, prefix, terms, lines, leaves):
        """Defines the net's cone as SMT-LIB functions and returns its term."""
        key = (prefix, net)
        if key in terms:
            return terms[key]
        leaf = self.leaf(net)
        if leaf is not None:
            if leaf not in leaves:
                leaves[leaf] = f"leaf{len(leaves)}"
                lines.append(f"(declare-const {leaves[leaf]} Bool)")
            terms[key] = leaves[leaf]
            return terms[key]
        _, name, pin = self.driver[net]
        cell = self.instances[name][0]
        pin_terms = {p: self.smt(n, prefix, terms, lines, leaves) for p, n in self.inputs(name)}
        term = f"{prefix}{len(terms)}"
        lines.append(f"(define-fun {term} () Bool {smt_function(self.function(cell, pin), pin_terms)})")
        terms[key] = term
        return term


# PROOF
def differing_sinks(old, new, candidates):
    """Sinks among the candidates whose new cone differs from the old, by one solver run."""
    terms = {}
    leaves = {}
    lines = []
    queries = []
    for key, old_net, new_net in candidates:
        old_term = old.smt(old_net, "o", terms, lines, leaves)
        new_term = new.smt(new_net, "n", terms, lines, leaves)
        queries.append(key)
        lines.append(f"(push 1)(assert (not (= {old_term} {new_term})))(check-sat)(pop 1)")
    script = "\n".join(lines) + "\n"
    result = subprocess.run(["z3", "-in", "-smt2"], input=script, capture_output=True, text=True, timeout=1800)
    answers = result.stdout.split()
    if len(answers) != len(queries) or any(answer not in ("sat", "unsat") for answer in answers):
        raise SystemExit(f"eco: the solver gave {len(answers)} answers for {len(queries)} sinks: "
                         f"{result.stdout[-300:]} {result.stderr[-300:]}")
    return [key for key, answer in zip(queries, answers) if answer == "sat"]


def find_changes(old, new, routed):
    """Changed sinks of the new netlist against the old, and the added registers."""
    # REGISTERS
    removed_registers = sorted(set(old.registers) - set(new.registers))
    if removed_registers:
        raise SystemExit(f"eco: the patch removes registers, such as {removed_registers[0]}")
    added_registers = sorted(set(new.registers) - set(old.registers))
    for register in old.registers:
        if register not in routed.registers:
            raise SystemExit(f"eco: register {register} is not in the routed top")

    # CHANGED SINKS
    # Equal structure means equal function. The others are proved one by one.
    old_sinks = old.sinks()
    new_sinks = new.sinks()
    missing = [key for key in old_sinks if key not in new_sinks]
    if missing:
        raise SystemExit(f"eco: the patch removes a sink, such as {missing[0]}")
    candidates = [(key, old_sinks[key], net) for key, net in sorted(new_sinks.items())
                  if key in old_sinks and new.signature(net) != old.signature(old_sinks[key])]
    changed = differing_sinks(old, new, candidates)
    changed += sorted(key for key in new_sinks if key not in old_sinks and key[1] not in added_registers)
    for key in changed:
        if key[0] == "reg" and key[2] != "D":
            raise SystemExit(f"eco: register pin {key} changes, which the layout stage cannot patch")

    return candidates, changed, added_registers, old_sinks, new_sinks


# TCL DATA
def word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch from two synthesized netlists")
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the released routed top")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file (repeat)")
    parser.add_argument("--top", default="fsync_top")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--out", required=True, help="Tcl data file for the layout stage")
    parser.add_argument("--report", required=True, help="summary of the patch")
    args = parser.parse_args()

    cells = read_cells(args.lib)
    old = Design(args.old, args.top, cells)
    new = Design(args.new, args.top, cells)
    routed = Design(args.routed, args.top, cells)

    candidates, changed, added_registers, old_sinks, new_sinks = find_changes(old, new, routed)

    # REUSE
    # A net of the new cone whose structure equals a net of the released
    # netlist is taken from the routed top, where the same cell still drives it.
    reusable = {}
    for net, (kind, *driver) in old.driver.items():
        if kind != "cell" or old.leaf(net) is not None:
            continue
        name, pin = driver
        if name not in routed.instances:
            continue
        old_cell = old.instances[name][0]
        routed_cell = routed.instances[name][0]
        if routed.function(routed_cell, pin) != old.function(old_cell, pin):
            continue
        reusable.setdefault(old.signature(net), (name, pin))

    def reference(net, names, copied):
        leaf = new.leaf(net)
        if leaf is None:
            found = reusable.get(new.signature(net))
            if found is not None:
                return "pin " + word(found[0]) + " " + found[1]
            copy(new.driver[net][1], names, copied)
            return "new " + word(names[net])
        if leaf[0] == "reg":
            if leaf[1] in added_registers:
                return "new " + word(names[net])
            return "pin " + word(routed.registers[leaf[1]]) + " " + leaf[2]
        if leaf[0] == "pin":
            return "pin " + word(leaf[1]) + " " + word(leaf[2])
        return "port " + word(leaf[1])

    def copy(name, names, copied):
        if name in copied:
            return
        cell, pins = new.instances[name]
        copied[name] = None
        for pin, net in sorted(pins.items()):
            if new.direction(cell, pin) == "output":
                names[net] = f"{args.prefix}_net_{len(names)}"
        connections = []
        for pin, net in sorted(pins.items()):
            if new.direction(cell, pin) == "output":
                connections.append(f"{pin} {{new {word(names[net])}}}")
            else:
                connections.append(f"{pin} {{{reference(net, names, copied)}}}")
        copied[name] = (cell, connections)

    names = {}
    copied = {}
    for register in added_registers:
        names[new.instances[new.registers[register]][1]["QN"]] = f"{args.prefix}_{register}_q"
    register_lines = []
    for register in added_registers:
        cell, pins = new.instances[new.registers[register]]
        register_lines.append(f"    {{{word(new.registers[register])} {cell} "
                              f"{{{reference(pins['D'], names, copied)}}} {word(names[pins['QN']])}}}")
    sink_lines = []
    for key in changed:
        if key[0] == "reg":
            target = "pin " + word(routed.registers[key[1]]) + " " + key[2]
        elif key[0] == "pin":
            target = "pin " + word(key[1]) + " " + word(key[2])
        else:
            target = "port " + word(key[1])
        sink_lines.append(f"    {{{{{target}}} {{{reference(new_sinks[key], names, copied)}}}}}")

    # OUTPUT
    lines = ["# generated by scripts/eco_patch.py from the synthesized netlists; do not edit",
             "set eco_registers {", *register_lines, "}", "set eco_cells {"]
    for index, (name, (cell, connections)) in enumerate(sorted(copied.items())):
        lines.append(f"    {{{args.prefix}_cell_{index} {cell} {{{' '.join(connections)}}}}}")
    lines += ["}", "set eco_sinks {", *sink_lines, "}"]
    Path(args.out).write_text("\n".join(lines) + "\n")

    report = [f"candidates {len(candidates)}", f"sinks_changed {len(changed)}",
              f"registers_added {len(added_registers)}", f"cells_copied {len(copied)}"]
    report += ["changed " + " ".join(key) for key in changed]
    report += ["added " + register for register in added_registers]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:4]))


if __name__ == "__main__":
    main()
