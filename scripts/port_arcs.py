#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import gzip
import os
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEVEL = "fsync_top"
VIEWS = ROOT / "build" / LEVEL / "views"
AREA = ROOT / "build" / "top_views"
CORNERS = ("SS", "TT", "FF")
GROUPS = ("rx", "tx", "cfg", "south")

# Request bits 29:16 are ignored in every beat, so these ports drive nothing
# and the model has no arc for them.
UNUSED_INPUTS = {f"cfg_in_data[{bit}]" for bit in range(16, 30)}


class ParseError(Exception):
    pass


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def attribute(self, name, default=None):
        return self.attributes.get(name, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith(("/*", "//", "\\")):
            continue
        yield token


def parse_liberty(text):
    """The library group of a Liberty text, with its attributes and groups."""
    stream = list(tokens(text))
    position = 0

    def expect(token):
        nonlocal position
        if stream[position] != token:
            raise ParseError(f"expected {token!r} near token {position}, found {stream[position]!r}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while stream[position] != ")":
            if stream[position] != ",":
                values.append(stream[position].strip('"'))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        expect("{")
        while stream[position] != "}":
            name = stream[position]
            position += 1
            if stream[position] == ":":
                position += 1
                value = stream[position].strip('"')
                position += 1
                if stream[position] == ";":
                    position += 1
                group.attributes[name] = value
            elif stream[position] == "(":
                values = arguments()
                if stream[position] == "{":
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if stream[position] == ";":
                        position += 1
                    group.attributes[name] = values
            else:
                raise ParseError(f"cannot read {name!r} near token {position}")
        position += 1

    try:
        name = stream[position]
        position += 1
        library = Group(name, arguments())
        body(library)
    except IndexError:
        raise ParseError("the text ends inside a group")
    if library.kind != "library":
        raise ParseError("no library group")
    return library


def numbers(values):
    return [float(value) for value in ",".join(values).replace("\\", "").split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        if group.args and group.args[0] == "scalar":
            template = None
        elif group.args and template is None:
            raise ParseError(f"table template {group.args[0]} is not in the library")
        self.variables = []
        self.indices = []
        for number in (1, 2):
            variable = template.attribute(f"variable_{number}") if template else None
            if variable is None:
                break
            index = group.attribute(f"index_{number}") or template.attribute(f"index_{number}")
            if index is None:
                raise ParseError(f"table of {group.kind} has no index_{number}")
            self.variables.append(variable)
            self.indices.append(numbers(index))
        self.values = numbers(group.attribute("values") or [])
        expected = 1
        for index in self.indices:
            expected *= len(index)
        if len(self.values) != expected:
            raise ParseError(f"table of {group.kind} has {len(self.values)} values, its indices ask {expected}")

    def __call__(self, **point):
        if not self.indices:
            return self.values[0]
        coordinates = []
        for variable in self.variables:
            if variable not in point:
                raise ParseError(f"a table asks for {variable}, which the check does not give")
            coordinates.append(point[variable])
        if len(self.indices) == 1:
            return interpolate(self.indices[0], coordinates[0], lambda i: self.values[i])
        columns = len(self.indices[1])
        return interpolate(self.indices[0], coordinates[0], lambda i: interpolate(
            self.indices[1], coordinates[1], lambda j: self.values[i * columns + j]))


def interpolate(index, value, at):
    """Linear between the two nearest points of an index, and beyond its ends along the last two."""
    if len(index) == 1:
        return at(0)
    upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
    lower = upper - 1
    share = (value - index[lower]) / (index[upper] - index[lower])
    return at(lower) + share * (at(upper) - at(lower))


class Library:
    def __init__(self, path):
        path = Path(path)
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            self.group = parse_liberty(handle.read())
        load_unit = [value.lower() for value in self.group.attribute("capacitive_load_unit") or []]
        if self.group.attribute("time_unit") != "1ps" or load_unit != ["1", "ff"]:
            raise ParseError(f"{path.name} is not in ps and fF")
        self.templates = {template.args[0]: template for template in self.group.children("lu_table_template")}

    def cell(self, name):
        found = [cell for cell in self.group.children("cell") if cell.args == [name]]
        if len(found) != 1:
            raise ParseError(f"the library has {len(found)} cells {name}")
        return found[0]

    def table(self, group, kind):
        tables = group.children(kind)
        if len(tables) != 1:
            raise ParseError(f"a timing group has {len(tables)} {kind} tables")
        return Table(tables[0], self.templates)


def cell_pins(cell):
    """Every pin of a cell, bus bits included: {name: group}."""
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pins[pin.args[0]] = pin
            if pin.attribute("direction") is None:
                pin.attributes["direction"] = bus.attribute("direction")
    return pins


# CONSTRAINTS
def read_constraints():
    """Clock, uncertainties, port budgets, load and driver from the top's constraints."""
    func = (ROOT / "constraints" / f"{LEVEL}_func.sdc").read_text()
    ports = (ROOT / "constraints" / f"{LEVEL}_ports.sdc").read_text()
    drivers = (ROOT / "constraints" / f"{LEVEL}_drivers.sdc").read_text()
    period = re.search(r"^create_clock -name clk -period ([\d.]+) \[get_ports clk\]", func, re.M)
    setup = re.search(r"^set_clock_uncertainty -setup ([\d.]+) \[get_clocks clk\]", func, re.M)
    hold = re.search(r"^set_clock_uncertainty -hold ([\d.]+) \[get_clocks clk\]", func, re.M)
    load = re.search(r"^set_load ([\d.]+) \[all_outputs\]", ports, re.M)
    driver = re.search(r"^set_driving_cell -lib_cell (\S+) -pin (\S+) \[all_inputs\]", drivers, re.M)
    if not all((period, setup, hold, load, driver)):
        raise ParseError("the constraints lack the clock, an uncertainty, the output load or the driver")
    budgets = []
    for direction, side, value, patterns in re.findall(
            r"^set_(input|output)_delay \{\*\}\$outside -(max|min) ([\d.]+) \[get_ports \{?([^}\]]+)\}?\]", ports, re.M):
        budgets.append((direction, side, float(value), patterns.split()))
    if not budgets:
        raise ParseError("the constraints set no port budgets")
    ocv = (ROOT / "constraints" / "ocv.sdc").read_text()
    early = re.search(r"^set_timing_derate -early -cell_delay ([\d.]+)\s*$", ocv, re.M)
    late = re.search(r"^set_timing_derate -late -cell_delay ([\d.]+)\s*$", ocv, re.M)
    if not early or not late:
        raise ParseError("the constraints set no cell derates")
    return {"period": float(period.group(1)), "setup_uncertainty": float(setup.group(1)),
            "hold_uncertainty": float(hold.group(1)), "load": float(load.group(1)),
            "driver": driver.group(1), "driver_pin": driver.group(2), "budgets": budgets,
            "early_derate": float(early.group(1)), "late_derate": float(late.group(1))}


def port_budget(constraints, name, direction, side):
    found = [value for budget_direction, budget_side, value, patterns in constraints["budgets"]
             if budget_direction == direction and budget_side == side
             and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    if len(found) != 1:
        raise ParseError(f"{name} has {len(found)} {side} {direction} budgets in the constraints")
    return found[0]


def group_of(name):
    if name.startswith("rx_"):
        return "rx"
    if name.startswith("tx_"):
        return "tx"
    if name.startswith("cfg_"):
        return "cfg"
    return "south"


# DRIVER
class Driver:
    """The driving cell of the inputs, into its output pin, with no transition at its input."""

    def __init__(self, library, cell_name, pin_name):
        cell = library.cell(cell_name)
        pins = cell_pins(cell)
        if pin_name not in pins:
            raise ParseError(f"{cell_name} has no pin {pin_name}")
        arcs = pins[pin_name].children("timing")
        if len(arcs) != 1:
            raise ParseError(f"{cell_name}/{pin_name} has {len(arcs)} arcs")
        timing = arcs[0]
        if timing.attribute("timing_sense") != "positive_unate":
            raise ParseError(f"{cell_name} is no buffer")
        self.tables = {kind: library.table(timing, kind)
                       for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}

    def at(self, kind, load):
        return self.tables[kind](input_net_transition=0.0, total_output_net_capacitance=load)

    def delay(self, kind, load):
        """The load's share of the delay, which is what the timer adds to an input's budget."""
        return self.at(kind, load) - self.at(kind, 0.0)


# ARCS
def pin_load(pin):
    capacitance = pin.attribute("capacitance")
    if capacitance is None:
        raise ParseError(f"pin {pin.args[0]} has no capacitance")
    return float(capacitance)


def model_arcs(library, driver, constraints):
    """Setup, hold and insertion figures of every port of the model, in ps at the budgets' conditions."""
    cells = library.group.children("cell")
    if len(cells) != 1:
        raise ParseError(f"the model has {len(cells)} cells")
    pins = cell_pins(cells[0])
    clock = pins.get("clk")
    if clock is None or clock.attribute("clock") != "true":
        raise ParseError("the model has no clock pin clk")

    # The clock pin's transition as the constraints' driver gives it.
    clock_load = pin_load(clock)
    clock_transition = driver.at("rise_transition", clock_load)
    tree = {}
    for timing in clock.children("timing"):
        kind = timing.attribute("timing_type")
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            tree[kind] = library.table(timing, "cell_rise")(input_net_transition=clock_transition)
    if len(tree) != 2:
        raise ParseError("the clock pin lacks its clock tree paths")

    ports = {}
    for name, pin in sorted(pins.items()):
        if name == "clk":
            continue
        direction = pin.attribute("direction")
        timings = [timing for timing in pin.children("timing") if timing.attribute("related_pin") == "clk"]
        if any(timing.attribute("related_pin") not in (None, "clk") for timing in pin.children("timing")):
            raise ParseError(f"{name} has an arc from another pin than clk")
        port = {"direction": direction, "group": group_of(name)}
        if direction == "input":
            load = pin_load(pin)
            edges = {"rise": (driver.at("rise_transition", load), driver.delay("cell_rise", load)),
                     "fall": (driver.at("fall_transition", load), driver.delay("cell_fall", load))}
            for kind, label in (("setup_rising", "setup"), ("hold_rising", "hold")):
                values = []
                for timing in timings:
                    if timing.attribute("timing_type") != kind:
                        continue
                    for edge, (transition, delay) in edges.items():
                        if timing.children(f"{edge}_constraint"):
                            value = library.table(timing, f"{edge}_constraint")(
                                related_pin_transition=clock_transition, constrained_pin_transition=transition)
                            # The driver's delay counts against setup and is
                            # left out of hold, the safer side of each.
                            values.append((value + (delay if label == "setup" else 0.0), edge))
                if values:
                    port[label] = max(values)
            unknown = {timing.attribute("timing_type") for timing in timings} - {"setup_rising", "hold_rising"}
        elif direction == "output":
            # The clock-to-output arcs come without derates, which the
            # parent's timer adds as for any cell. The setup and hold arcs
            # carry them already.
            late, early = [], []
            for timing in timings:
                if timing.attribute("timing_type") != "rising_edge":
                    continue
                side = early if timing.attribute("sdf_cond") is not None else late
                for edge in ("rise", "fall"):
                    if timing.children(f"cell_{edge}"):
                        side.append((library.table(timing, f"cell_{edge}")(
                            input_net_transition=clock_transition,
                            total_output_net_capacitance=constraints["load"]), edge))
            if late:
                value, edge = max(late)
                port["late"] = (value * constraints["late_derate"], edge)
            if early:
                value, edge = min(early)
                port["early"] = (value * constraints["early_derate"], edge)
            unknown = {timing.attribute("timing_type") for timing in timings} - {"rising_edge"}
        else:
            raise ParseError(f"{name} is {direction}")
        if unknown:
            raise ParseError(f"{name} has arcs of type {', '.join(sorted(unknown))}, which the check does not take")
        ports[name] = port
    return {"clock_transition": clock_transition, "tree_min": tree["min_clock_tree_path"],
            "tree_max": tree["max_clock_tree_path"], "ports": ports}


# PORTS OF THE LAYOUT
def netlist_ports(path):
    """Every port bit of the routed netlist's top module: {name: direction}."""
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith(f"module {LEVEL} "):
                inside = True
                continue
            if not inside:
                continue
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("wire", "endmodule") or (words[0] not in ("input", "output", "inout") and ports):
                break
            if words[0] not in ("input", "output", "inout"):
                continue
            if len(words) == 3:
                high, low = (int(value) for value in words[1].strip("[]").split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{words[2]}[{bit}]"] = words[0]
            else:
                ports[words[1]] = words[0]
    if not ports:
        raise ParseError(f"{path} has no ports of {LEVEL}")
    return ports


# CHECK
class Report:
    def __init__(self, verbose=True):
        self.results = []
        self.verbose = verbose

    def check(self, name, ok, detail):
        self.results.append((name, bool(ok), detail))
        if self.verbose:
            print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    def note(self, text):
        if self.verbose:
            print(f"NOTE {text}")

    @property
    def failed(self):
        return sum(1 for _, ok, _ in self.results if not ok)

    @property
    def passed(self):
        return sum(1 for _, ok, _ in self.results if ok)


def read_modes():
    """The ports that the functional mode holds constant, and the shift clock's period."""
    func = (ROOT / "constraints" / f"{LEVEL}_func.sdc").read_text()
    shift = (ROOT / "constraints" / f"{LEVEL}_shift.sdc").read_text()
    held = set(re.findall(r"^set_case_analysis [01] \[get_ports (\S+)\]", func, re.M))
    period = re.search(r"^create_clock -name clk -period ([\d.]+) \[get_ports clk\]", shift, re.M)
    if not held or not period:
        raise ParseError("the constraints name no mode controls or no shift clock")
    return held, float(period.group(1))


def kit_library(corner):
    found = sorted((KIT / "lib" / "NLDM").glob(f"asap7sc7p5t_INVBUF_LVT_{corner}_nldm_*.lib.gz"))
    if len(found) != 1:
        raise ParseError(f"{len(found)} buffer libraries of the kit at {corner}")
    return found[0]


def check_corner(report, corner, library_path, constraints, modes, ports, figures):
    """Margins of every port arc of one corner's model against the budgets, worst by group."""
    driver = Driver(Library(kit_library(corner)), constraints["driver"], constraints["driver_pin"])
    model = model_arcs(Library(library_path), driver, constraints)
    held, shift_period = modes
    period = constraints["period"]
    setup_uncertainty = constraints["setup_uncertainty"]
    hold_uncertainty = constraints["hold_uncertainty"]
    tree_min, tree_max = model["tree_min"], model["tree_max"]
    report.note(f"{corner}: clock pin transition {model['clock_transition']:.1f} ps, clock tree paths "
                f"{tree_min:.1f} to {tree_max:.1f} ps")
    figures[f"{corner}_clock_tree_min_ps"] = round(tree_min, 1)
    figures[f"{corner}_clock_tree_max_ps"] = round(tree_max, 1)

    # PORTS
    expected = {name: direction for name, direction in ports.items() if name != "clk"}
    missing = sorted(set(expected) - set(model["ports"]))
    extra = sorted(set(model["ports"]) - set(expected))
    turned = sorted(name for name in set(expected) & set(model["ports"])
                    if model["ports"][name]["direction"] != expected[name])
    report.check(f"{corner} ports", not missing and not extra and not turned,
                 f"{len(expected) - len(missing)} of {len(expected)} ports of the netlist in the model"
                 + (f"; {missing[0]} is missing" if missing else "") + (f"; {extra[0]} is no port" if extra else "")
                 + (f"; {turned[0]} is turned" if turned else ""))
    bare, unused = [], []
    for name, port in model["ports"].items():
        kinds = ("setup", "hold") if port["direction"] == "input" else ("late", "early")
        present = [kind for kind in kinds if kind in port]
        if name in UNUSED_INPUTS and not present:
            unused.append(name)
        elif len(present) != 2:
            bare.append(f"{name} lacks {' and '.join(kind for kind in kinds if kind not in port)}")
    report.check(f"{corner} arcs", not bare,
                 f"{len(model['ports']) - len(bare) - len(unused)} ports with both arcs, {len(unused)} unused "
                 f"request bits without any" + (f"; {bare[0]}" if bare else ""))

    # MARGINS
    # The model's arcs count from the clk pin, the budgets from the mean clock
    # arrival at the registers. The model bounds that mean only by its shortest
    # and longest clock tree path, so each check takes the bound that costs it.
    worst = {}
    for name, port in model["ports"].items():
        group = port["group"]
        if port["direction"] == "input":
            if "setup" not in port or "hold" not in port:
                continue
            cycle = shift_period if name in held else period
            label = f"{group} mode controls" if name in held else group
            budget = port_budget(constraints, name, "input", "max")
            least = port_budget(constraints, name, "input", "min")
            setup, edge = port["setup"]
            entries = [(label, "input setup", cycle - setup_uncertainty - budget - (setup + tree_max), setup, edge)]
            hold, hold_edge = port["hold"]
            entries.append((label, "input hold", tree_min + least - hold - hold_uncertainty, hold, hold_edge))
        else:
            if "late" not in port or "early" not in port:
                continue
            budget = port_budget(constraints, name, "output", "max")
            least = port_budget(constraints, name, "output", "min")
            late, edge = port["late"]
            early, early_edge = port["early"]
            entries = [(group, "clock to output", period - setup_uncertainty - budget - (late - tree_min), late, edge),
                       (group, "output hold", early - (tree_max - least) - hold_uncertainty, early, early_edge)]
        for label, kind, margin, arc, edge in entries:
            key = (label, kind)
            count = worst.get(key, (None,) * 4 + (0,))[4] + 1
            if key not in worst or margin < worst[key][0]:
                worst[key] = (margin, name, arc, edge, count)
            else:
                worst[key] = worst[key][:4] + (count,)
    order = {group: index for index, group in enumerate(GROUPS)}
    kinds = ["input setup", "input hold", "clock to output", "output hold"]
    for (label, kind), (margin, name, arc, edge, count) in sorted(
            worst.items(), key=lambda item: (order[item[0][0].split()[0]], item[0][0], kinds.index(item[0][1]))):
        period_used = shift_period if label.endswith("mode controls") else period
        report.check(f"{corner} {label} {kind}",
                     margin >= 0,
                     f"worst {name} ({edge}), arc {arc:.1f} ps, margin {margin:.1f} ps over {count} ports"
                     + (f" at the {period_used:g} ps shift clock" if period_used != period else ""))
        figures[f"{corner}_{label.replace(' ', '_')}_{kind.replace(' ', '_')}_margin_ps"] = round(margin, 1)
        figures[f"{corner}_{label.replace(' ', '_')}_{kind.replace(' ', '_')}_worst"] = name
    for group in GROUPS:
        if not any(label.split()[0] == group for label, _ in worst):
            report.check(f"{corner} {group}", False, "no port of the group has arcs")


def run(corners, views, netlist, verbose=True, figures_path=None):
    report = Report(verbose)
    figures = {}
    try:
        constraints = read_constraints()
        modes = read_modes()
        ports = netlist_ports(netlist)
    except (OSError, ParseError) as error:
        report.check("inputs", False, str(error))
        return report, figures
    for corner, path in corners:
        try:
            if not Path(path).exists():
                raise ParseError(f"{path} does not exist")
            check_corner(report, corner, path, constraints, modes, ports, figures)
        except (OSError, ParseError, ValueError, IndexError, KeyError, ZeroDivisionError) as error:
            report.check(f"{corner} model", False, f"cannot read {path}: {error}")
    return report, figures


def write_figures(figures, report, seconds):
    figures["checks_passed"] = report.passed
    figures["checks_failed"] = report.failed
    figures["seconds"] = round(seconds, 1)
    AREA.mkdir(parents=True, exist_ok=True)
    with open(AREA / "port_arcs.figures", "w") as out:
        for name, value in figures.items():
            out.write(f"{name} {value}\n")


# BROKEN COPIES
def pin_span(text, name):
    match = re.search(rf'^    pin\("{re.escape(name)}"\) \{{\n.*?^    \}}\n', text, re.M | re.S)
    if not match:
        raise ParseError(f"no pin {name} to break")
    return match


def timing_span(block, kind, early=False):
    for match in re.finditer(r"^      timing\(\) \{\n.*?^      \}\n", block, re.M | re.S):
        if f"timing_type : {kind};" in match.group(0) and ("sdf_cond" in match.group(0)) == early:
            return match
    raise ParseError(f"no {kind} arc to break")


def shift_values(block, amount):
    def moved(match):
        values = ",".join(f"{float(value) + amount:.2f}" for value in match.group(1).split(","))
        return f'"{values}"'
    return re.sub(r'"(-?[\d.]+(?:,-?[\d.]+)*)"', moved, block)


def break_library(kind, text):
    def edit(pin, arc, change, early=False):
        span = pin_span(text, pin)
        block = span.group(0)
        timing = timing_span(block, arc, early)
        block = block[:timing.start()] + change(timing.group(0)) + block[timing.end():]
        return text[:span.start()] + block + text[span.end():]

    if kind == "rx-setup-late":
        return edit("rx_data[17]", "setup_rising", lambda block: shift_values(block, 300.0))
    if kind == "cfg-hold-long":
        return edit("cfg_in_valid", "hold_rising", lambda block: shift_values(block, 300.0))
    if kind == "tx-output-late":
        return edit("tx_lock", "rising_edge", lambda block: re.sub(
            r"(cell_rise\([^)]*\) \{\n)(.*?)(\n\s*\})", lambda m: m.group(1) + shift_values(m.group(2), 600.0) + m.group(3),
            block, flags=re.S))
    if kind == "south-output-early":
        return edit("scan_out[3]", "rising_edge", lambda block: re.sub(
            r"(cell_fall\([^)]*\) \{\n)(.*?)(\n\s*\})", lambda m: m.group(1) + shift_values(m.group(2), -400.0) + m.group(3),
            block, flags=re.S), early=True)
    if kind == "clock-tree-late":
        return edit("clk", "max_clock_tree_path", lambda block: shift_values(block, 500.0))
    if kind == "rx-arc-missing":
        return edit("rx_valid", "setup_rising", lambda block: "")
    if kind == "tx-pin-missing":
        span = pin_span(text, "tx_data[200]")
        return text[:span.start()] + text[span.end():]
    if kind == "truncated":
        return text[:len(text) // 2]
    raise ValueError(kind)


BREAKS = ["rx-setup-late", "cfg-hold-long", "tx-output-late", "south-output-early", "clock-tree-late",
          "rx-arc-missing", "tx-pin-missing", "truncated"]


def self_test(views, netlist):
    started = time.time()
    corner = "SS"
    source = Path(views) / f"{LEVEL}_{corner}.lib"
    original, _ = run([(corner, source)], views, netlist, verbose=False)
    if not source.exists() or any(name.startswith(("inputs", f"{corner} model")) for name, ok, _ in original.results
                                  if not ok):
        print(f"FAIL inputs: {source} cannot be read for the self-test")
        print("0 passed, 1 failed")
        return 1
    known = {name for name, ok, _ in original.results if not ok}
    print(f"Original {corner} model: {original.passed} passed, {original.failed} failed")
    text = source.read_text()
    folder = AREA / "broken"
    folder.mkdir(parents=True, exist_ok=True)
    caught = missed = 0
    for kind in BREAKS:
        try:
            broken = break_library(kind, text)
        except (ParseError, ValueError) as error:
            print(f"FAIL {kind}: the copy could not be broken ({error})")
            missed += 1
            continue
        if broken == text:
            print(f"FAIL {kind}: the copy could not be broken")
            missed += 1
            continue
        path = folder / f"{LEVEL}_{corner}_{kind}.lib"
        path.write_text(broken)
        report, _ = run([(corner, path)], views, netlist, verbose=False)
        fresh = [(name, detail) for name, ok, detail in report.results if not ok and name not in known]
        if fresh:
            print(f"PASS {kind}: the check fails as it must ({fresh[0][0]}: {fresh[0][1]})")
            caught += 1
        else:
            print(f"FAIL {kind}: the check passes a broken copy")
            missed += 1
    print(f"self-test took {time.time() - started:.0f} s")
    print(f"{caught} passed, {missed} failed")
    return 1 if missed or not caught else 0


def main():
    parser = argparse.ArgumentParser(description="Checks the port arcs of the top's timing models against the budgets.")
    parser.add_argument("--views", default=str(VIEWS), help="folder of the models")
    parser.add_argument("--netlist", default=str(ROOT / "build" / LEVEL / "final.v"), help="routed netlist")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--self-test", action="store_true", help="check broken copies, each of which must fail")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.views, args.netlist)
    started = time.time()
    corners = [(corner, Path(args.views) / f"{LEVEL}_{corner}.lib") for corner in args.corners]
    report, figures = run(corners, args.views, args.netlist)
    write_figures(figures, report, time.time() - started)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
