#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import time
from pathlib import Path

from layout_views import (KIT, ROOT, Liberty, Report, SelfTest, ViewError, port_bits, read_netlist, resolve_grade, top_option,
                          write_figures)

LEVEL = "fsync_top"
AREA = ROOT / "build" / "top_views"
CORNERS = ("SS", "TT", "FF")
GROUPS = ("rx", "tx", "cfg", "south")

# Request bits 29:16 are ignored in every beat, so these ports drive nothing
# and the model has no arc for them.
UNUSED_INPUTS = {f"cfg_in_data[{bit}]" for bit in range(16, 30)}


# CONSTRAINTS
def read_constraints():
    """Clock, uncertainties, port budgets, load, driver and derates from the top's constraints."""
    func = resolve_grade((ROOT / "constraints" / f"{LEVEL}_func.sdc").read_text(), f"{LEVEL}_func.sdc")
    ports = (ROOT / "constraints" / f"{LEVEL}_ports.sdc").read_text()
    # The budgets are the specification's. The model spread after them is the
    # top's own margin for the model's clock tree paths, which this check
    # takes from the model itself.
    if "# MODEL SPREAD" not in ports:
        raise ViewError("the port constraints lack their model spread")
    ports = ports.split("# MODEL SPREAD")[0]
    drivers = (ROOT / "constraints" / f"{LEVEL}_drivers.sdc").read_text()
    ocv = (ROOT / "constraints" / "ocv.sdc").read_text()
    found = {
        "period": re.search(r"^create_clock -name clk -period ([\d.]+) \[get_ports clk\]", func, re.M),
        "setup_uncertainty": re.search(r"^set_clock_uncertainty -setup ([\d.]+) \[get_clocks clk\]", func, re.M),
        "hold_uncertainty": re.search(r"^set_clock_uncertainty -hold ([\d.]+) \[get_clocks clk\]", func, re.M),
        "load": re.search(r"^set_load ([\d.]+) \[all_outputs\]", ports, re.M),
        "early_derate": re.search(r"^set_timing_derate -early -cell_delay ([\d.]+)\s*$", ocv, re.M),
        "late_derate": re.search(r"^set_timing_derate -late -cell_delay ([\d.]+)\s*$", ocv, re.M),
    }
    driver = re.search(r"^set_driving_cell -lib_cell (\S+) -pin (\S+) \[all_inputs\]", drivers, re.M)
    if not all(found.values()) or not driver:
        raise ViewError("the constraints lack the clock, an uncertainty, the output load, the driver or the derates")
    constraints = {name: float(match.group(1)) for name, match in found.items()}
    constraints["driver"], constraints["driver_pin"] = driver.groups()
    constraints["budgets"] = [(direction, side, float(value), patterns.split()) for direction, side, value, patterns in
                              re.findall(r"^set_(input|output)_delay \{\*\}\$outside -(max|min) ([\d.]+) "
                                         r"\[get_ports \{?([^}\]]+)\}?\]", ports, re.M)]
    if not constraints["budgets"]:
        raise ViewError("the constraints set no port budgets")
    return constraints


def read_modes():
    """The ports that the functional mode holds constant, and the shift clock's period."""
    func = resolve_grade((ROOT / "constraints" / f"{LEVEL}_func.sdc").read_text(), f"{LEVEL}_func.sdc")
    shift = resolve_grade((ROOT / "constraints" / f"{LEVEL}_shift.sdc").read_text(), f"{LEVEL}_shift.sdc")
    held = set(re.findall(r"^set_case_analysis [01] \[get_ports (\S+)\]", func, re.M))
    period = re.search(r"^create_clock -name clk -period ([\d.]+) \[get_ports clk\]", shift, re.M)
    if not held or not period:
        raise ViewError("the constraints name no mode controls or no shift clock")
    return held, float(period.group(1))


def port_budget(constraints, name, direction, side):
    found = [value for budget_direction, budget_side, value, patterns in constraints["budgets"]
             if budget_direction == direction and budget_side == side
             and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    if len(found) != 1:
        raise ViewError(f"{name} has {len(found)} {side} {direction} budgets in the constraints")
    return found[0]


def group_of(name):
    return next((group for group in ("rx", "tx", "cfg") if name.startswith(group + "_")), "south")


# LIBRARIES
def read_library(path, cells=None):
    library = Liberty(path, cells)
    load_unit = [value.lower() for value in library.library.attribute("capacitive_load_unit") or []]
    if library.library.attribute("time_unit") != "1ps" or load_unit != ["1", "ff"]:
        raise ViewError(f"{Path(path).name} is not in ps and fF")
    return library


def kit_library(corner):
    found = sorted((KIT / "lib" / "NLDM").glob(f"asap7sc7p5t_INVBUF_LVT_{corner}_nldm_*.lib.gz"))
    if len(found) != 1:
        raise ViewError(f"{len(found)} buffer libraries of the kit at {corner}")
    return found[0]


class Driver:
    """The driving cell of the inputs, into its output pin, with no transition at its input."""

    def __init__(self, corner, cell_name, pin_name):
        library = read_library(kit_library(corner), {cell_name})
        if library.names != [cell_name]:
            raise ViewError(f"the library has {library.names.count(cell_name)} cells {cell_name}")
        pins = library.pins(library.cells[cell_name])
        if pin_name not in pins:
            raise ViewError(f"{cell_name} has no pin {pin_name}")
        arcs = pins[pin_name].children("timing")
        if len(arcs) != 1:
            raise ViewError(f"{cell_name}/{pin_name} has {len(arcs)} arcs")
        if arcs[0].attribute("timing_sense") != "positive_unate":
            raise ViewError(f"{cell_name} is no buffer")
        self.tables = {kind: library.table(arcs[0], kind)
                       for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}

    def at(self, kind, load):
        return self.tables[kind](input_net_transition=0.0, total_output_net_capacitance=load)

    def delay(self, kind, load):
        """The load's share of the delay, which is what the timer adds to an input's budget."""
        return self.at(kind, load) - self.at(kind, 0.0)


# ARCS
def pin_load(pin):
    if pin.attribute("capacitance") is None:
        raise ViewError(f"pin {pin.args[0]} has no capacitance")
    return float(pin.attribute("capacitance"))


def input_arcs(library, timings, driver, load, clock_transition):
    """Worst setup and hold of an input, each with its edge; the driver's delay counts against setup only."""
    edges = {"rise": (driver.at("rise_transition", load), driver.delay("cell_rise", load)),
             "fall": (driver.at("fall_transition", load), driver.delay("cell_fall", load))}
    port = {}
    for kind, label in (("setup_rising", "setup"), ("hold_rising", "hold")):
        values = []
        for timing in [timing for timing in timings if timing.attribute("timing_type") == kind]:
            for edge, (transition, delay) in edges.items():
                if timing.children(f"{edge}_constraint"):
                    value = library.table(timing, f"{edge}_constraint")(
                        related_pin_transition=clock_transition, constrained_pin_transition=transition)
                    values.append((value + (delay if label == "setup" else 0.0), edge))
        if values:
            port[label] = max(values)
    return port, {"setup_rising", "hold_rising"}


def output_arcs(library, timings, constraints, clock_transition):
    """Latest and earliest clock to output of an output, each with its edge.

    The clock-to-output arcs come without derates, which the parent's timer
    adds as for any cell. The setup and hold arcs carry them already.
    """
    late, early = [], []
    for timing in [timing for timing in timings if timing.attribute("timing_type") == "rising_edge"]:
        side = early if timing.attribute("sdf_cond") is not None else late
        for edge in ("rise", "fall"):
            if timing.children(f"cell_{edge}"):
                side.append((library.table(timing, f"cell_{edge}")(
                    input_net_transition=clock_transition, total_output_net_capacitance=constraints["load"]), edge))
    port = {}
    if late:
        value, edge = max(late)
        port["late"] = (value * constraints["late_derate"], edge)
    if early:
        value, edge = min(early)
        port["early"] = (value * constraints["early_derate"], edge)
    return port, {"rising_edge"}


def model_arcs(library, driver, constraints):
    """Setup, hold and insertion figures of every port of the model, in ps at the budgets' conditions."""
    if len(library.names) != 1:
        raise ViewError(f"the model has {len(library.names)} cells")
    pins = library.pins(library.cells[library.names[0]])
    clock = pins.get("clk")
    if clock is None or clock.attribute("clock") != "true":
        raise ViewError("the model has no clock pin clk")

    # The clock pin's transition as the constraints' driver gives it.
    clock_transition = driver.at("rise_transition", pin_load(clock))
    tree = {}
    for timing in clock.children("timing"):
        kind = timing.attribute("timing_type")
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            tree[kind] = library.table(timing, "cell_rise")(input_net_transition=clock_transition)
    if len(tree) != 2:
        raise ViewError("the clock pin lacks its clock tree paths")

    ports = {}
    for name, pin in sorted(pins.items()):
        if name == "clk":
            continue
        direction = pin.attribute("direction")
        if any(timing.attribute("related_pin") not in (None, "clk") for timing in pin.children("timing")):
            raise ViewError(f"{name} has an arc from another pin than clk")
        timings = [timing for timing in pin.children("timing") if timing.attribute("related_pin") == "clk"]
        if direction == "input":
            port, known = input_arcs(library, timings, driver, pin_load(pin), clock_transition)
        elif direction == "output":
            port, known = output_arcs(library, timings, constraints, clock_transition)
        else:
            raise ViewError(f"{name} is {direction}")
        unknown = {timing.attribute("timing_type") for timing in timings} - known
        if unknown:
            raise ViewError(f"{name} has arcs of type {', '.join(sorted(unknown))}, which the check does not take")
        ports[name] = dict(port, direction=direction, group=group_of(name))
    return {"clock_transition": clock_transition, "tree_min": tree["min_clock_tree_path"],
            "tree_max": tree["max_clock_tree_path"], "ports": ports}


# MARGINS
# The model's arcs count from the clk pin, the budgets from the mean clock
# arrival at the registers. The model bounds that mean only by its shortest
# and longest clock tree path, so each check takes the bound that costs it.
def port_margins(name, port, constraints, modes, tree_min, tree_max):
    held, shift_period = modes
    period = constraints["period"]
    setup_uncertainty, hold_uncertainty = constraints["setup_uncertainty"], constraints["hold_uncertainty"]
    group = port["group"]
    if port["direction"] == "input":
        if "setup" not in port or "hold" not in port:
            return []
        cycle = shift_period if name in held else period
        label = f"{group} mode controls" if name in held else group
        budget = port_budget(constraints, name, "input", "max")
        least = port_budget(constraints, name, "input", "min")
        (setup, edge), (hold, hold_edge) = port["setup"], port["hold"]
        return [(label, "input setup", cycle - setup_uncertainty - budget - (setup + tree_max), setup, edge),
                (label, "input hold", tree_min + least - hold - hold_uncertainty, hold, hold_edge)]
    if "late" not in port or "early" not in port:
        return []
    budget = port_budget(constraints, name, "output", "max")
    least = port_budget(constraints, name, "output", "min")
    (late, edge), (early, early_edge) = port["late"], port["early"]
    return [(group, "clock to output", period - setup_uncertainty - budget - (late - tree_min), late, edge),
            (group, "output hold", early - (tree_max - least) - hold_uncertainty, early, early_edge)]


def check_corner(report, corner, library_path, constraints, modes, ports, figures):
    """Margins of every port arc of one corner's model against the budgets, worst by group."""
    driver = Driver(corner, constraints["driver"], constraints["driver_pin"])
    model = model_arcs(read_library(library_path), driver, constraints)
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

    # WORST BY GROUP
    worst = {}
    for name, port in model["ports"].items():
        for label, kind, margin, arc, edge in port_margins(name, port, constraints, modes, tree_min, tree_max):
            if name == "scan_en":
                figures[f"{corner}_scan_en_{kind.replace(' ', '_')}_margin_ps"] = round(margin, 1)
            count = worst[(label, kind)][4] + 1 if (label, kind) in worst else 1
            if (label, kind) not in worst or margin < worst[(label, kind)][0]:
                worst[(label, kind)] = (margin, name, arc, edge, count)
            else:
                worst[(label, kind)] = worst[(label, kind)][:4] + (count,)
    kinds = ["input setup", "input hold", "clock to output", "output hold"]
    for (label, kind), (margin, name, arc, edge, count) in sorted(
            worst.items(), key=lambda item: (GROUPS.index(item[0][0].split()[0]), item[0][0], kinds.index(item[0][1]))):
        period = modes[1] if label.endswith("mode controls") else constraints["period"]
        report.check(f"{corner} {label} {kind}", margin >= 0,
                     f"worst {name} ({edge}), arc {arc:.1f} ps, margin {margin:.1f} ps over {count} ports"
                     + (f" at the {period:g} ps shift clock" if period != constraints["period"] else ""))
        key = f"{corner}_{label.replace(' ', '_')}_{kind.replace(' ', '_')}"
        figures[f"{key}_margin_ps"] = round(margin, 1)
        figures[f"{key}_worst"] = name
    for group in GROUPS:
        if not any(label.split()[0] == group for label, _ in worst):
            report.check(f"{corner} {group}", False, "no port of the group has arcs")


def run(corners, netlist, verbose=True):
    report = Report(verbose)
    figures = {}
    try:
        constraints = read_constraints()
        modes = read_modes()
        ports = port_bits(read_netlist(netlist, LEVEL, declarations_only=True))
        if not ports:
            raise ViewError(f"{netlist} has no ports of {LEVEL}")
    except (OSError, ViewError) as error:
        report.check("inputs", False, str(error))
        return report, figures
    for corner, path in corners:
        try:
            check_corner(report, corner, path, constraints, modes, ports, figures)
        except (OSError, ViewError, ValueError, IndexError, KeyError, ZeroDivisionError) as error:
            report.check(f"{corner} model", False, f"cannot read {path}: {error}")
    return report, figures


# BROKEN COPIES
def pin_span(text, name):
    match = re.search(rf'^    pin\("{re.escape(name)}"\) \{{\n.*?^    \}}\n', text, re.M | re.S)
    if not match:
        raise ViewError(f"no pin {name} to break")
    return match


def timing_span(block, kind, early=False):
    for match in re.finditer(r"^      timing\(\) \{\n.*?^      \}\n", block, re.M | re.S):
        if f"timing_type : {kind};" in match.group(0) and ("sdf_cond" in match.group(0)) == early:
            return match
    raise ViewError(f"no {kind} arc to break")


def shift_values(block, amount):
    def moved(match):
        return '"' + ",".join(f"{float(value) + amount:.2f}" for value in match.group(1).split(",")) + '"'
    return re.sub(r'"(-?[\d.]+(?:,-?[\d.]+)*)"', moved, block)


def shift_table(table, amount):
    return lambda block: re.sub(rf"({table}\([^)]*\) \{{\n)(.*?)(\n\s*\}})",
                                lambda m: m.group(1) + shift_values(m.group(2), amount) + m.group(3), block, flags=re.S)


def break_library(kind, text):
    def edit(pin, arc, change, early=False):
        span = pin_span(text, pin)
        timing = timing_span(span.group(0), arc, early)
        block = span.group(0)[:timing.start()] + change(timing.group(0)) + span.group(0)[timing.end():]
        return text[:span.start()] + block + text[span.end():]

    if kind == "rx-setup-late":
        return edit("rx_data[17]", "setup_rising", lambda block: shift_values(block, 300.0))
    if kind == "cfg-hold-long":
        return edit("cfg_in_valid", "hold_rising", lambda block: shift_values(block, 300.0))
    if kind == "tx-output-late":
        return edit("tx_lock", "rising_edge", shift_table("cell_rise", 600.0))
    if kind == "south-output-early":
        return edit("scan_out[3]", "rising_edge", shift_table("cell_fall", -400.0), early=True)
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


def self_test(top):
    started = time.time()
    corner = "SS"
    source = top.model(corner)
    original, _ = run([(corner, source)], top.netlist, verbose=False)
    if not source.exists() or any(name.startswith(("inputs", f"{corner} model")) for name, _ in original.failures()):
        print(f"FAIL inputs: {source} cannot be read for the self-test")
        print("0 passed, 1 failed")
        return 1
    known = {name for name, _ in original.failures()}
    print(f"Original {corner} model: {original.passed} passed, {original.failed} failed")
    text = source.read_text()
    folder = AREA / "broken"
    folder.mkdir(parents=True, exist_ok=True)
    tally = SelfTest()
    for kind in BREAKS:
        try:
            broken = break_library(kind, text)
        except (ViewError, ValueError) as error:
            tally.result(kind, False, f"the copy could not be broken ({error})")
            continue
        if broken == text:
            tally.result(kind, False, "the copy could not be broken")
            continue
        path = folder / f"{LEVEL}_{corner}_{kind}.lib"
        path.write_text(broken)
        tally.judge(kind, run([(corner, path)], top.netlist, verbose=False)[0], known)
    print(f"self-test took {time.time() - started:.0f} s")
    return tally.finish()


def main():
    parser = argparse.ArgumentParser(description="Checks the port arcs of the top's timing models against the budgets.")
    top_option(parser)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--self-test", action="store_true", help="check broken copies, each of which must fail")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.top)
    started = time.time()
    report, figures = run([(corner, args.top.model(corner)) for corner in args.corners], args.top.netlist)
    figures.update(checks_passed=report.passed, checks_failed=report.failed, seconds=round(time.time() - started, 1))
    write_figures(AREA / "port_arcs.figures", figures)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
