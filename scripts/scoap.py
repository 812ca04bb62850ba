#!/usr/bin/env python3
import argparse
import math
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

from layout_views import ROOT, Expression, Lef, Liberty, NetlistParser, SelfTest, ViewError, port_bits, top_option

INF = math.inf

# The tester holds test_mode at 1 through shift and capture and toggles
# scan_en between them, so scan_en is an ordinary input.
HELD_PORTS = {"test_mode": 1}
SHIFT_PORTS = {"test_mode": 1, "scan_en": 1}
INTERFACE_PREFIXES = ("u_sensor_if.", "u_sensor_if_")
TIME_LIMIT_S = 300

RULES = """Rules
Scan flops set their Q and QN at cost 1 when they load in shift, which needs
scan enable at 1 and every clock gate on their clock open with test_mode and
scan_en at 1. They observe D and SI at 0 when scan_en can select them.
Inputs cost 1 and outputs are observed at 0. test_mode is held at 1 by the
tester, so its CC0 is unbounded, and its buffered copies are not measured.
A gated clock is a clock. A clock gate's enable is observed through the
flops it clocks. Lockup latches pass D to Q.
Slice outputs cost 1 and slice inputs are observed at 0, since the slices
register both at their edge and are scanned.
Outputs of the sensor and the memories cost one access, 1 plus the cheapest
value of each non-clock input. Their inputs are observed only through other
loads on the same net.
Clock nets are not measured."""


# SETTINGS
def read_settings():
    script = ("source flow/settings.tcl\n"
              "foreach name {cell_libs macro_libs cell_lefs slice_master sensor_master} "
              "{puts \"$name=[set $name]\"}\n")
    environment = dict(os.environ, LEVEL="fsync_top")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT,
                            env=environment, timeout=60)
    if result.returncode != 0:
        raise ViewError(f"flow/settings.tcl does not evaluate: {result.stderr.strip()[:200]}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = value.split()
    return settings


# BOOLEAN FUNCTIONS
class Function:
    def __init__(self, variables, table):
        self.variables = list(variables)
        self.count = len(variables)
        self.size = 1 << self.count
        self.full = (1 << self.size) - 1
        self.table = table & self.full
        self.masks = [sum(1 << minterm for minterm in range(self.size) if minterm >> index & 1)
                      for index in range(self.count)]
        self.primes = {1: self._primes(self.table), 0: self._primes(self.full ^ self.table)}
        # An input is seen when the other inputs fix the output to opposite
        # values for its two values, so that an XOR still needs its other input.
        self.sensitize = []
        for index in range(self.count):
            low = self.cofactor(self.table, index, 0)
            high = self.cofactor(self.table, index, 1)
            rising = self._primes(high & (self.full ^ low), exclude=index)
            falling = self._primes(low & (self.full ^ high), exclude=index)
            self.sensitize.append(sorted(set(rising) | set(falling)))

    def cofactor(self, table, index, value):
        result = 0
        for minterm in range(self.size):
            source = minterm | (1 << index) if value else minterm & ~(1 << index)
            if table >> source & 1:
                result |= 1 << minterm
        return result

    def depends(self, table, index):
        return self.cofactor(table, index, 0) != self.cofactor(table, index, 1)

    def _cube_mask(self, cube):
        mask = self.full
        for index, value in cube:
            mask &= self.masks[index] if value else self.full ^ self.masks[index]
        return mask

    def _primes(self, target, exclude=None):
        if target == 0:
            return []
        indices = [index for index in range(self.count) if index != exclude]
        found = []

        def extend(position, mask, cube):
            if mask & target == mask:
                found.append(cube)
                return
            if mask & target == 0 or position == len(indices):
                return
            index = indices[position]
            extend(position + 1, mask, cube)
            extend(position + 1, mask & (self.full ^ self.masks[index]), cube + ((index, 0),))
            extend(position + 1, mask & self.masks[index], cube + ((index, 1),))

        extend(0, self.full, ())
        primes = set()
        for cube in found:
            reduced = list(cube)
            for literal in cube:
                trial = [other for other in reduced if other != literal]
                mask = self._cube_mask(trial)
                if mask & target == mask:
                    reduced = trial
            primes.add(tuple(reduced))
        return sorted(primes)

    def evaluate(self, values):
        mask = self.full
        for index, value in enumerate(values):
            if value is not None:
                mask &= self.masks[index] if value else self.full ^ self.masks[index]
        ones = self.table & mask
        if ones == 0:
            return 0
        if ones == mask:
            return 1
        return None


# CELL MODELS
class Model:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind                # comb, flop, latch, gate, blackbox, scanned, physical
        self.inputs = []
        self.outputs = {}               # output pin -> Function over its input pins
        self.clocks = set()
        self.data = None                # flop and latch data pin
        self.scan_in = None
        self.scan_enable = None
        self.enable = None              # clock gate enable Function over its non-clock inputs
        self.clock = None
        self.pins = set()
        self.output_pins = []


def build_model(name, cell, library, scanned_masters, macro):
    pins = {}
    for pin, group in library.pins(cell).items():
        direction = group.attributes.get("direction")
        if direction not in ("input", "output", "inout", "internal"):
            raise ViewError(f"pin {pin} of {name} has no direction")
        pins[pin] = group
    inputs = [pin for pin, group in pins.items() if group.attributes["direction"] == "input"]
    outputs = [pin for pin, group in pins.items() if group.attributes["direction"] in ("output", "inout")]
    clocks = {pin for pin in inputs if pins[pin].attributes.get("clock") == "true"}
    flops = cell.children("ff")
    latches = cell.children("latch")
    tables = cell.children("statetable")

    if name in scanned_masters:
        model = Model(name, "scanned")
    elif flops:
        model = flop_model(name, cell, flops[0], pins, inputs, outputs)
    elif latches:
        model = latch_model(name, latches[0], pins, inputs, outputs)
    elif tables:
        model = gate_model(name, cell, tables[0], pins, inputs, outputs, clocks)
    elif outputs and all("function" in pins[pin].attributes for pin in outputs):
        model = Model(name, "comb")
        for pin in outputs:
            expression = Expression(pins[pin].attributes["function"])
            variables = [variable for variable in inputs if variable in expression.names()]
            model.outputs[pin] = Function(variables, expression.table(variables))
    elif macro and not any("function" in pins[pin].attributes for pin in outputs):
        model = Model(name, "blackbox")
    else:
        raise ViewError(f"cell {name} has an output without a function")
    model.inputs = inputs
    model.clocks |= clocks
    model.pins = set(inputs) | set(outputs)
    model.output_pins = outputs
    return model


def flop_model(name, cell, flop, pins, inputs, outputs):
    model = Model(name, "flop")
    model.clocks = set(Expression(flop.attributes.get("clocked_on", "")).names())
    state = Expression(flop.attributes.get("next_state", ""))
    variables = state.names()
    function = Function(variables, state.table(variables))
    if len(variables) == 1:
        model.data = variables[0]

    # scan mux
    for select in variables if len(variables) == 3 else []:
        index = variables.index(select)
        picked = []
        for value in (0, 1):
            branch = function.cofactor(function.table, index, value)
            picked.append([other for position, other in enumerate(variables)
                           if position != index and function.depends(branch, position)])
        if len(picked[0]) == 1 and len(picked[1]) == 1 and picked[0] != picked[1]:
            model.scan_enable, model.data, model.scan_in = select, picked[0][0], picked[1][0]
            break
    if model.data is None:
        raise ViewError(f"flop {name}: next_state {flop.attributes.get('next_state')!r} is neither D nor a scan mux")
    for pin in outputs:
        text = pins[pin].attributes.get("function", "")
        if not text or not set(Expression(text).names()) <= set(flop.args):
            raise ViewError(f"flop {name}: output {pin} function {text!r} is not the state")
        model.outputs[pin] = None
    return model


def latch_model(name, latch, pins, inputs, outputs):
    model = Model(name, "latch")
    enable = Expression(latch.attributes.get("enable", ""))
    model.clocks = set(enable.names())
    data = Expression(latch.attributes.get("data_in", "")).names()
    if len(data) != 1:
        raise ViewError(f"latch {name}: data_in is not one pin")
    model.data = data[0]
    states = latch.args
    for pin in outputs:
        text = pins[pin].attributes.get("function", "")
        if text.strip() not in states:
            raise ViewError(f"latch {name}: output {pin} function {text!r} is not the state")
        inverted = states.index(text.strip()) == 1
        model.outputs[pin] = Function([model.data], 0b01 if inverted else 0b10)
    return model


def gate_model(name, cell, table, pins, inputs, outputs, clocks):
    model = Model(name, "gate")
    columns = table.args[0].split()
    if len(clocks) != 1 or len(outputs) != 1:
        raise ViewError(f"clock gate {name} has {len(clocks)} clock pins and {len(outputs)} outputs")
    model.clock = next(iter(clocks))
    enables = [column for column in columns if column != model.clock]

    # enable from the rows with the clock low
    rows = [row.strip() for row in table.attributes.get("table", "").replace("\\", "").split(",") if row.strip()]
    enable_table = 0
    covered = 0
    for row in rows:
        fields = row.split(":")
        if len(fields) != 3:
            raise ViewError(f"clock gate {name}: statetable row {row!r}")
        levels = dict(zip(columns, fields[0].split()))
        if levels.get(model.clock) != "L":
            continue
        for minterm in range(1 << len(enables)):
            if all(levels[pin] == "-" or (levels[pin] == "H") == bool(minterm >> index & 1)
                   for index, pin in enumerate(enables)):
                covered |= 1 << minterm
                if fields[2].strip() == "H":
                    enable_table |= 1 << minterm
                elif fields[2].strip() != "L":
                    raise ViewError(f"clock gate {name}: statetable row {row!r} is not a level")
    if covered != (1 << (1 << len(enables))) - 1:
        raise ViewError(f"clock gate {name}: statetable leaves enable values open")

    output = outputs[0]
    state_function = pins[output].attributes.get("state_function", pins[output].attributes.get("function", ""))
    internal = {pin for pin, group in pins.items() if group.attributes.get("direction") == "internal"}
    if set(Expression(state_function).names()) - {model.clock} - internal:
        raise ViewError(f"clock gate {name}: output function {state_function!r}")
    model.enable = Function(enables, enable_table)
    variables = [model.clock] + enables
    gated = 0
    for minterm in range(1 << len(variables)):
        if minterm & 1 and enable_table >> (minterm >> 1) & 1:
            gated |= 1 << minterm
    model.outputs[output] = Function(variables, gated)
    return model


# NETLIST
class Netlist:
    """The routed netlist's one module: ports by bit, connected instances and the count of unconnected ones."""

    def __init__(self, path):
        modules = NetlistParser(Path(path).read_text()).modules()
        if len(modules) != 1:
            raise ViewError(f"{path} holds {len(modules)} modules, not one")
        module = next(iter(modules.values()))
        if module.assigns:
            raise ViewError(f"{path}: assign statements are not modelled")
        self.ports = port_bits(module)
        self.instances = []
        self.unconnected = {}
        for name, (cell, pins) in module.instances.items():
            if not pins:
                self.unconnected[cell] = self.unconnected.get(cell, 0) + 1
                continue
            self.instances.append((name.lstrip("\\"), cell,
                                   [(pin, [bit.lstrip("\\") for bit in bits]) for pin, bits in pins.items()]))
        if not self.instances:
            raise ViewError(f"{path} holds no instances")


# DESIGN GRAPH
class Design:
    def __init__(self, netlist, models):
        self.net_index = {}
        self.net_names = []
        self.drivers = []
        self.loads = []
        self.instances = []
        self.ports = netlist.ports
        for port, direction in netlist.ports.items():
            net = self.net(port)
            if direction == "input":
                self.drivers[net].append((None, port))
            else:
                self.loads[net].append((None, port))
        for name, master, connections in netlist.instances:
            model = models.get(master)
            if model is None:
                raise ViewError(f"no model for cell {master} ({name})")
            pins = {}
            for pin, bits in connections:
                if not bits:
                    continue
                bus = [candidate for candidate in model.pins if candidate.startswith(pin + "[")]
                if len(bits) == 1 and pin in model.pins:
                    names = [pin]
                elif bus and len(bus) == len(bits):
                    numbers = sorted((int(candidate[len(pin) + 1:-1]) for candidate in bus), reverse=True)
                    names = [f"{pin}[{number}]" for number in numbers]
                else:
                    raise ViewError(f"instance {name}: pin {pin} of {master} does not take {len(bits)} bits")
                for pin_name, bit in zip(names, bits):
                    pins[pin_name] = self.net(bit)
            if model.kind == "physical" and pins:
                raise ViewError(f"instance {name}: {master} has no signal pins but is connected")
            index = len(self.instances)
            self.instances.append((name, model, pins))
            for pin, net in pins.items():
                if pin in model.output_pins:
                    self.drivers[net].append((index, pin))
                else:
                    self.loads[net].append((index, pin))
        for net, drivers in enumerate(self.drivers):
            if len(drivers) > 1:
                raise ViewError(f"net {self.net_names[net]} has {len(drivers)} drivers")

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
            self.drivers.append([])
            self.loads.append([])
        return index

    def driver(self, net):
        return self.drivers[net][0] if self.drivers[net] else None

    def combinational_order(self):
        passing = [index for index, (_, model, _) in enumerate(self.instances)
                   if model.kind in ("comb", "latch", "gate")]
        waiting = {}
        users = {}
        for index in passing:
            _, model, pins = self.instances[index]
            count = 0
            for pin, net in pins.items():
                if pin in model.output_pins:
                    continue
                driver = self.driver(net)
                if driver and driver[0] is not None and self.instances[driver[0]][1].kind in ("comb", "latch", "gate"):
                    count += 1
                    users.setdefault(driver[0], []).append(index)
            waiting[index] = count
        order = [index for index in passing if waiting[index] == 0]
        position = 0
        while position < len(order):
            for user in users.get(order[position], []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    order.append(user)
            position += 1
        if len(order) != len(passing):
            stuck = next(index for index in passing if waiting[index] > 0)
            raise ViewError(f"combinational loop through {self.instances[stuck][0]}")
        return order


KEPT_GROUPS = {"library", "cell", "pin", "bus", "ff", "latch", "statetable", "type"}


def load_models(settings, netlist):
    masters = {master for _, master, _ in netlist.instances} | set(netlist.unconnected)
    found = {}
    macro_paths = {ROOT / path for path in settings["macro_libs"]}
    for path in [ROOT / path for path in settings["cell_libs"] + settings["macro_libs"]]:
        if not path.exists():
            raise ViewError(f"Liberty file {path} does not exist")
        library = Liberty(path, masters - set(found), KEPT_GROUPS)
        found.update({name: (library, cell, path in macro_paths) for name, cell in library.cells.items()})
    lef_pins = {}
    for path in settings["cell_lefs"]:
        lef_pins.update({name: [pin.use for pin in macro.pins.values()] for name, macro in Lef(path).macros.items()})
    scanned = set(settings["slice_master"])
    models = {}
    for master in sorted(masters):
        if master in netlist.unconnected and master in found:
            raise ViewError(f"{netlist.unconnected[master]} instances of {master} have no connections")
        if master in found:
            library, cell, macro = found[master]
            models[master] = build_model(master, cell, library, scanned, macro)
        elif master in lef_pins and all(use in ("POWER", "GROUND") for use in lef_pins[master]):
            models[master] = Model(master, "physical")
        else:
            raise ViewError(f"cell {master} is in no Liberty file and is not a cell without signal pins")
    return models


# MODES
def shift_values(design, order):
    values = [None] * len(design.net_names)
    for port, value in SHIFT_PORTS.items():
        if port in design.net_index:
            values[design.net_index[port]] = value
    for name, net in design.net_index.items():
        if name in ("1'b0", "1'b1"):
            values[net] = int(name[-1])
    for index in order:
        _, model, pins = design.instances[index]
        for pin, function in model.outputs.items():
            if pin in pins:
                values[pins[pin]] = function.evaluate([values[pins[variable]] if variable in pins else None
                                                      for variable in function.variables])
    return values


def clock_path(design, net):
    gates = []
    for _ in range(1000):
        driver = design.driver(net)
        if driver is None:
            return gates, None
        index, pin = driver
        if index is None:
            return gates, pin
        _, model, pins = design.instances[index]
        if model.kind == "gate":
            gates.append(index)
            net = pins.get(model.clock)
        elif model.kind == "comb" and len(model.outputs[pin].variables) == 1:
            net = pins.get(model.outputs[pin].variables[0])
        else:
            return gates, None
        if net is None:
            return gates, None
    return gates, None


# SCOAP
class Scoap:
    def __init__(self, design):
        self.design = design
        self.order = design.combinational_order()
        self.shift = shift_values(design, self.order)
        count = len(design.net_names)
        self.cc0 = [INF] * count
        self.cc1 = [INF] * count
        self.co = [INF] * count
        self.load_faults = {}
        self.gated = {}
        self.pin_co = {}
        self._find_loadable()
        self._controllability()
        self._gated_elements()
        self._observability()

    def _find_loadable(self):
        design = self.design
        for index, (_, model, pins) in enumerate(design.instances):
            if model.kind != "flop":
                continue
            reasons = []
            if model.scan_enable is None:
                reasons.append("not a scan flop")
            elif model.scan_enable not in pins or self.shift[pins[model.scan_enable]] != 1:
                reasons.append("scan enable not 1 in shift")
            clock = next(iter(model.clocks))
            gates, source = clock_path(design, pins[clock]) if clock in pins else ([], None)
            if source is None:
                reasons.append("clock not from a port")
            for gate in gates:
                _, gate_model, gate_pins = design.instances[gate]
                value = gate_model.enable.evaluate([self.shift[gate_pins[pin]] if pin in gate_pins else None
                                                    for pin in gate_model.enable.variables])
                if value != 1:
                    reasons.append(f"clock gate {design.instances[gate][0]} closed in shift")
            self.load_faults[index] = reasons

    def _controllability(self):
        design = self.design
        cc0, cc1 = self.cc0, self.cc1
        for port, direction in design.ports.items():
            if direction == "input":
                net = design.net_index[port]
                held = HELD_PORTS.get(port)
                cc0[net] = INF if held == 1 else 1
                cc1[net] = INF if held == 0 else 1
        for name, net in design.net_index.items():
            if name == "1'b0":
                cc0[net], cc1[net] = 0, INF
            elif name == "1'b1":
                cc0[net], cc1[net] = INF, 0
        blackboxes = []
        for index, (_, model, pins) in enumerate(design.instances):
            if model.kind == "flop" and not self.load_faults[index]:
                for pin in model.outputs:
                    if pin in pins:
                        cc0[pins[pin]] = cc1[pins[pin]] = 1
            elif model.kind == "scanned":
                for pin in model.output_pins:
                    if pin in pins:
                        cc0[pins[pin]] = cc1[pins[pin]] = 1
            elif model.kind == "blackbox":
                blackboxes.append(index)
        # Macro outputs that no scan cell sets count as pseudo-inputs whose cost
        # is one access with every non-clock input set; the passes repeat until
        # those costs settle, since macro inputs may depend on other macros.
        for _ in range(50):
            self._propagate()
            changed = False
            for index in blackboxes:
                _, model, pins = design.instances[index]
                cost = 1 + sum(min(cc0[pins[pin]], cc1[pins[pin]]) if pin in pins else INF
                               for pin in model.inputs if pin not in model.clocks)
                for pin in model.output_pins:
                    if pin in pins and cc0[pins[pin]] != cost:
                        cc0[pins[pin]] = cc1[pins[pin]] = cost
                        changed = True
            if not changed:
                return
        raise ViewError("macro output controllability does not settle")

    def _propagate(self):
        design = self.design
        cc0, cc1 = self.cc0, self.cc1
        for index in self.order:
            _, model, pins = design.instances[index]
            for pin, function in model.outputs.items():
                if pin not in pins:
                    continue
                costs = {0: [], 1: []}
                for variable in function.variables:
                    net = pins.get(variable)
                    costs[0].append(cc0[net] if net is not None else INF)
                    costs[1].append(cc1[net] if net is not None else INF)
                for value, target in ((0, cc0), (1, cc1)):
                    best = INF
                    for cube in function.primes[value]:
                        total = 0
                        for variable, level in cube:
                            total += costs[level][variable]
                        if total < best:
                            best = total
                    target[pins[pin]] = best + 1

    def _gated_elements(self):
        design = self.design
        for index, (_, model, pins) in enumerate(design.instances):
            if model.kind != "flop":
                continue
            clock = next(iter(model.clocks))
            if clock not in pins:
                continue
            gates, _ = clock_path(design, pins[clock])
            extra = 0
            for gate in gates:
                self.gated.setdefault(gate, []).append((index, extra))
                _, gate_model, gate_pins = design.instances[gate]
                extra += self.cube_cost(gate_model.enable.primes[1], gate_model.enable.variables, gate_pins)

    def cube_cost(self, cubes, variables, pins):
        best = INF
        for cube in cubes:
            total = 0
            for variable, level in cube:
                net = pins.get(variables[variable])
                total += INF if net is None else (self.cc1[net] if level else self.cc0[net])
            best = min(best, total)
        return best

    def _observe(self, net, cost, index=None, pin=None):
        if net is None:
            return
        if index is not None:
            self.pin_co[(index, pin)] = cost
        if cost < self.co[net]:
            self.co[net] = cost

    def _observability(self):
        design = self.design
        cc0, cc1 = self.cc0, self.cc1
        for port, direction in design.ports.items():
            if direction == "output":
                self.co[design.net_index[port]] = 0
        for index, (_, model, pins) in enumerate(design.instances):
            if model.kind == "scanned":
                for pin in model.inputs:
                    if pin not in model.clocks:
                        self._observe(pins.get(pin), 0, index, pin)
            elif model.kind == "flop":
                self._observe_flop(index, model, pins)
            elif model.kind == "blackbox":
                for pin in model.inputs:
                    if pin in pins:
                        self.pin_co[(index, pin)] = INF
            elif model.kind == "gate":
                self._observe_gate(index, model, pins)
        for index in reversed(self.order):
            _, model, pins = design.instances[index]
            if model.kind == "gate":
                continue
            for pin, function in model.outputs.items():
                if pin not in pins:
                    continue
                out = self.co[pins[pin]]
                for position, variable in enumerate(function.variables):
                    cost = out + 1 + self.cube_cost(function.sensitize[position], function.variables, pins)
                    previous = self.pin_co.get((index, variable), INF)
                    self._observe(pins.get(variable), min(cost, previous), index, variable)

    def _observe_flop(self, index, model, pins):
        if model.scan_enable is None or self.load_faults[index]:
            for pin in model.inputs:
                if pin not in model.clocks and pin in pins:
                    self.pin_co[(index, pin)] = INF
            return
        select = pins.get(model.scan_enable)
        data = pins.get(model.data)
        scan_in = pins.get(model.scan_in)
        if select is None:
            return
        self._observe(data, 0 if self.cc0[select] < INF else INF, index, model.data)
        self._observe(scan_in, 0 if self.cc1[select] < INF else INF, index, model.scan_in)
        if data is not None and scan_in is not None:
            cost = min(self.cc0[data] + self.cc1[scan_in], self.cc1[data] + self.cc0[scan_in])
            self._observe(select, cost, index, model.scan_enable)

    # An enable is seen when the gate, open or shut, makes one of its flops
    # load or hold a value that differs from the one it holds.
    def _observe_gate(self, index, model, pins):
        best = INF
        for flop, extra in self.gated.get(index, []):
            _, flop_model, flop_pins = self.design.instances[flop]
            data = flop_pins.get(flop_model.data)
            if data is None or self.load_faults[flop] or flop_model.scan_enable is None:
                continue
            if self.cc0[flop_pins[flop_model.scan_enable]] == INF:
                continue
            best = min(best, extra + min(self.cc0[data], self.cc1[data]) + 1)
        for position, variable in enumerate(model.enable.variables):
            cost = best + 1 + self.cube_cost(model.enable.sensitize[position], model.enable.variables, pins)
            self._observe(pins.get(variable), cost, index, variable)


# SENSOR INTERFACE
# The flat netlist names only the interface's registers and clock gate. Its
# logic is taken as the cells that feed only interface cells or are driven
# only by them, grown until nothing changes.
def interface_cells(design, sensor_master):
    sensors = [index for index, (_, model, _) in enumerate(design.instances) if model.name == sensor_master]
    if len(sensors) != 1:
        raise ViewError(f"{len(sensors)} instances of {sensor_master}, expected 1")
    named = [index for index, (name, _, _) in enumerate(design.instances) if name.startswith(INTERFACE_PREFIXES)]
    if not named:
        raise ViewError("no cell carries the sensor interface's name")
    members = set(named) | set(sensors)

    def neighbours(index):
        _, model, pins = design.instances[index]
        for pin, net in pins.items():
            if pin in model.output_pins:
                yield from (load[0] for load in design.loads[net] if load[0] is not None)
            else:
                driver = design.driver(net)
                if driver is not None and driver[0] is not None:
                    yield driver[0]

    def belongs(index):
        _, model, pins = design.instances[index]
        if model.kind not in ("comb", "latch", "gate"):
            return False
        outputs = [net for pin, net in pins.items() if pin in model.output_pins]
        inputs = [net for pin, net in pins.items() if pin not in model.output_pins]
        loads = [load for net in outputs for load in design.loads[net]]
        if loads and all(load[0] in members for load in loads):
            return True
        drivers = [design.driver(net) for net in inputs]
        return bool(inputs) and all((driver is not None and driver[0] in members)
                                    or design.net_names[net] in ("1'b0", "1'b1")
                                    for driver, net in zip(drivers, inputs))

    waiting = [neighbour for index in members for neighbour in neighbours(index)]
    while waiting:
        index = waiting.pop()
        if index in members or not belongs(index):
            continue
        members.add(index)
        waiting.extend(neighbours(index))
    return members, sensors[0], named


def clock_nets(design, order):
    clocks = set()

    def decide(net):
        loads = design.loads[net]
        if loads and all(is_clock_load(design, load, clocks) for load in loads):
            clocks.add(net)

    for index in reversed(order):
        _, model, pins = design.instances[index]
        for pin in model.output_pins:
            if pin in pins:
                decide(pins[pin])
    for net, drivers in enumerate(design.drivers):
        driver = drivers[0] if drivers else None
        if driver is None or driver[0] is None or design.instances[driver[0]][1].kind not in ("comb", "latch", "gate"):
            decide(net)
    return clocks


def is_clock_load(design, load, clocks):
    index, pin = load
    if index is None:
        return False
    _, model, pins = design.instances[index]
    if pin in model.clocks:
        return True
    if model.kind == "comb" and len(model.outputs) == 1 and len(model.inputs) == 1:
        output = next(iter(model.outputs))
        return pins.get(output) in clocks
    return False


def held_nets(design):
    held = set()
    frontier = [design.net_index[port] for port in HELD_PORTS if port in design.net_index]
    while frontier:
        net = frontier.pop()
        if net in held:
            continue
        held.add(net)
        for index, pin in design.loads[net]:
            if index is None:
                continue
            _, model, pins = design.instances[index]
            if model.kind == "comb" and len(model.inputs) == 1 and len(model.outputs) == 1:
                output = pins.get(next(iter(model.outputs)))
                if output is not None:
                    frontier.append(output)
    return held


def describe(design, net):
    driver = design.driver(net)
    if driver is None:
        source = "no driver"
    elif driver[0] is None:
        source = f"port {driver[1]}"
    else:
        name, model, _ = design.instances[driver[0]]
        source = f"{name}/{driver[1]} ({model.name})"
    loads = []
    for index, pin in design.loads[net][:3]:
        loads.append(f"port {pin}" if index is None else f"{design.instances[index][0]}/{pin}")
    more = len(design.loads[net]) - len(loads)
    return f"from {source} to {', '.join(loads) or 'nothing'}" + (f" and {more} more" if more > 0 else "")


def show(value):
    return "inf" if value == INF else str(value)


# CHECK
def run_check(netlist_path, report_path):
    started = time.time()
    lines = []
    failures = []

    def say(text):
        print(text)
        lines.append(text)

    settings = read_settings()
    netlist = Netlist(netlist_path)
    models = load_models(settings, netlist)
    design = Design(netlist, models)
    scoap = Scoap(design)
    members, sensor, named = interface_cells(design, settings["sensor_master"][0])
    clocks = clock_nets(design, scoap.order)
    held = held_nets(design)

    # NETS
    nets = set()
    for index in members:
        nets.update(design.instances[index][2].values())
    nets.discard(design.net_index.get("1'b0"))
    nets.discard(design.net_index.get("1'b1"))
    measured = sorted(net for net in nets if net not in clocks and net not in held)
    sensor_name, sensor_model, sensor_pins = design.instances[sensor]
    signal_pins = [pin for pin in sensor_model.pins if pin not in sensor_model.clocks]
    loose = [pin for pin in signal_pins if pin not in sensor_pins]
    registers = [index for index in named if design.instances[index][1].kind in ("flop", "gate")]
    outputs_missing = [design.instances[index][0] for index in registers
                       if not any(design.instances[index][2].get(pin) in measured or
                                  design.instances[index][2].get(pin) in clocks
                                  for pin in design.instances[index][1].output_pins)]
    floor = len(registers) + len(signal_pins)
    gates = [index for index in members if design.instances[index][1].kind == "gate"]
    flops = [index for index in members if design.instances[index][1].kind == "flop"]
    logic = len(members) - len(flops) - len(gates) - 1
    say(f"sensor interface: {len(flops)} flops, {len(gates)} clock gate{'s' * (len(gates) != 1)}, "
        f"{logic} cells of logic, {sensor_name} ({sensor_model.name})")
    say(f"nets: {len(measured)} measured, {len(nets & clocks)} clock nets and "
        f"{len(nets & held)} copies of the held test_mode not measured")
    if loose or outputs_missing or len(measured) < floor:
        failures.append("nets")
        say(f"FAIL nets: {len(measured)} measured, at least {floor} expected"
            + (f"; sensor pins {', '.join(loose)} unconnected" if loose else "")
            + (f"; {outputs_missing[0]} has no measured output" if outputs_missing else ""))

    # FIGURES
    for label, values in (("CC0", scoap.cc0), ("CC1", scoap.cc1), ("CO", scoap.co)):
        finite = [net for net in measured if values[net] < INF]
        if finite:
            worst = max(finite, key=lambda net: (values[net], design.net_names[net]))
            say(f"worst finite {label}: {show(values[worst])} on {design.net_names[worst]}")
        else:
            say(f"worst finite {label}: none finite")
    unbounded = [net for net in measured if INF in (scoap.cc0[net], scoap.cc1[net], scoap.co[net])]
    if unbounded:
        failures.append("unbounded")
        say(f"FAIL unbounded: {len(unbounded)} of {len(measured)} nets")
        for net in unbounded:
            say(f"  net {design.net_names[net]}  CC0 {show(scoap.cc0[net])} CC1 {show(scoap.cc1[net])} "
                f"CO {show(scoap.co[net])}  {describe(design, net)}")
    else:
        say(f"PASS unbounded: none of {len(measured)} nets")

    # CLOCK GATES
    enables = [(index, pin) for index in gates for pin in design.instances[index][1].enable.variables]
    blind = [(index, pin) for index, pin in enables if scoap.pin_co.get((index, pin), INF) == INF]
    if not gates:
        failures.append("clock gates")
        say("FAIL clock gate enables: the interface has no clock gate")
    elif blind:
        failures.append("clock gates")
        say(f"FAIL clock gate enables: {len(blind)} of {len(enables)} pins unobservable")
        for index, pin in blind:
            say(f"  enable {design.instances[index][0]}/{pin}  CO inf, "
                f"{len(scoap.gated.get(index, []))} flops behind the gate")
    else:
        worst = max(enables, key=lambda item: scoap.pin_co[item])
        say(f"PASS clock gate enables: {len(enables)} enable pins observable through the flops they clock, "
            f"worst CO {show(scoap.pin_co[worst])} on {design.instances[worst[0]][0]}/{worst[1]}")

    # SCAN LOADING
    stuck = [(design.instances[index][0], scoap.load_faults[index][0]) for index in flops if scoap.load_faults[index]]
    if stuck:
        failures.append("scan loading")
        say(f"FAIL scan loading: {len(stuck)} of {len(flops)} flops do not load in shift")
        for name, reason in stuck:
            say(f"  flop {name}: {reason}")
    else:
        say(f"PASS scan loading: all {len(flops)} flops load in shift")

    elapsed = time.time() - started
    verdict = "FAIL" if failures else "PASS"
    say(f"{verdict} scoap: {len(failures)} failed ({', '.join(failures) or 'none'}), {elapsed:.1f} s")

    # SENSOR PINS
    lines.append("")
    lines.append(f"{'sensor pin':<18} {'net':<16} {'CC0':>5} {'CC1':>5} {'CO':>5}")
    for pin in sorted(sensor_pins, key=lambda pin: (pin in sensor_model.output_pins, pin)):
        net = sensor_pins[pin]
        lines.append(f"{pin:<18} {design.net_names[net]:<16} {show(scoap.cc0[net]):>5} "
                     f"{show(scoap.cc1[net]):>5} {show(scoap.co[net]):>5}"
                     + ("  clock" if net in clocks else ""))
    held_names = sorted(design.net_names[net] for net in nets & held)
    lines.append("")
    lines.append(f"held test_mode nets: {', '.join(held_names) or 'none'}")
    lines.append("")
    lines.append(RULES)
    report_path.parent.mkdir(parents=True, exist_ok=True)
    report_path.write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


# BROKEN COPIES
def statement(name):
    written = name if re.match(r"[A-Za-z_]\w*$", name) else "\\" + name + " "
    return re.compile(r"^[ \t]*\S+[ \t]+" + re.escape(written) + r"\s*\(.*?\);[ \t]*\n", re.M | re.S)


def break_netlist(kind, text, design, settings):
    sensor_master = settings["sensor_master"][0]
    sensor = next(index for index, (_, model, _) in enumerate(design.instances) if model.name == sensor_master)
    _, sensor_model, sensor_pins = design.instances[sensor]
    gate = next((index for index, (name, model, _) in enumerate(design.instances)
                 if model.kind == "gate" and name.startswith(INTERFACE_PREFIXES)), None)
    if kind == "no-capture-flops":
        frontier = [sensor_pins[pin] for pin in sensor_model.output_pins if pin in sensor_pins]
        victims = set()
        while frontier:
            net = frontier.pop()
            for index, pin in design.loads[net]:
                if index is None:
                    continue
                _, model, pins = design.instances[index]
                if model.kind == "flop" and pin == model.data:
                    victims.add(design.instances[index][0])
                elif model.kind == "comb" and len(model.inputs) == 1:
                    frontier.extend(pins[output] for output in model.outputs if output in pins)
        for name in victims:
            text, count = statement(name).subn("", text, count=1)
            if count != 1:
                return None, f"could not remove {name}"
        return text, f"removed the {len(victims)} flops whose D takes a sensor output"
    if kind in ("gate-on-test-mode", "gate-on-test-mode-own-decode"):
        if gate is None:
            return None, "no clock gate in the interface"
        name, model, pins = design.instances[gate]
        body = statement(name).search(text)
        if body is None or model.enable.variables != ["ENA", "SE"]:
            return None, "clock gate not found"
        old = body.group(0)
        new = re.sub(r"\.SE\([^)]*\)", ".SE(test_mode)", old)
        note = f"{name}: SE moved to test_mode"
        if kind == "gate-on-test-mode-own-decode":
            enable = design.net_names[pins["ENA"]]
            new = re.sub(r"\.ENA\([^)]*\)", ".ENA(gate_decode_only)", new)
            new = (f" BUFx2_ASAP7_75t_L gate_decode_copy (.A({enable}),\n    .Y(gate_decode_only));\n"
                   + new)
            text = text.replace(" wire ", " wire gate_decode_only;\n wire ", 1)
            note += f", ENA on a new net that a buffer of {enable} drives for the gate alone"
        return text.replace(old, new, 1), note
    raise ValueError(kind)


BREAKS = ["no-capture-flops", "gate-on-test-mode", "gate-on-test-mode-own-decode"]


def findings_of(output):
    findings = []
    for line in output.splitlines():
        if line.startswith("  "):
            findings.append(" ".join(line.split()[:2]))
        elif line.startswith("FAIL nets"):
            findings.append("nets")
    return findings


def self_test(netlist_path):
    folder = ROOT / "build" / "scoap" / "broken"
    folder.mkdir(parents=True, exist_ok=True)
    settings = read_settings()
    netlist = Netlist(netlist_path)
    models = load_models(settings, netlist)
    design = Design(netlist, models)
    text = Path(netlist_path).read_text()
    original = subprocess.run([sys.executable, __file__, "--netlist", str(netlist_path),
                               "--report", str(folder / "original.txt")],
                              capture_output=True, text=True, timeout=600)
    if original.returncode not in (0, 1):
        print(f"FAIL self-test: the check cannot run on {netlist_path}: {original.stdout.strip()[-200:]}")
        return 1
    known = findings_of(original.stdout)
    tally = SelfTest()
    for kind in BREAKS:
        broken, note = break_netlist(kind, text, design, settings)
        if broken is None or broken == text:
            tally.result(kind, False, f"the copy could not be broken ({note})")
            continue
        path = folder / f"{kind}.v"
        path.write_text(broken)
        result = subprocess.run([sys.executable, __file__, "--netlist", str(path),
                                 "--report", str(folder / f"{kind}.txt")],
                                capture_output=True, text=True, timeout=600)
        # Only a finding that the design itself does not show counts.
        findings = [finding for finding in findings_of(result.stdout) if finding not in known]
        ok = result.returncode == 1 and findings
        tally.result(kind, ok, f"{note}; the check " + (
            f"fails as it must with {len(findings)} new findings ({', '.join(findings[:3])})" if ok
            else f"passes the copy or cannot run (exit {result.returncode})"))
    return tally.finish()


def time_out(number, frame):
    raise ViewError(f"no result within {TIME_LIMIT_S} s")


def main():
    parser = argparse.ArgumentParser(description="SCOAP measures of the sensor interface on the scan netlist.")
    top_option(parser)
    parser.add_argument("--netlist", help="netlist to check instead of the top's final.v")
    parser.add_argument("--report", default=str(ROOT / "build" / "scoap" / "report.txt"))
    parser.add_argument("--self-test", action="store_true", help="check broken copies, each of which must fail")
    args = parser.parse_args()
    netlist = Path(args.netlist) if args.netlist else args.top.netlist
    signal.signal(signal.SIGALRM, time_out)
    signal.alarm(TIME_LIMIT_S * (4 if args.self_test else 1))
    try:
        if not netlist.exists():
            raise ViewError(f"{netlist} does not exist")
        if args.self_test:
            return self_test(netlist)
        return run_check(netlist, Path(args.report))
    except (ViewError, OSError, subprocess.SubprocessError) as error:
        print(f"FAIL scoap: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
