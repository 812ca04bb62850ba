#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from functools import lru_cache
from pathlib import Path

from layout_views import ROOT, NetlistParser, SelfTest, ViewError, resolve_grade, top_option

AREA = ROOT / "build" / "flat_timing"
SCRIPT = "flow/flat_timing.tcl"

# INPUTS
SLICE_NETLIST = ROOT / "build" / "fsync_slice" / "final.v"
SLICE_SPEF = ROOT / "build" / "fsync_slice" / "final.spef"
SLICES = [f"u_slice{index}" for index in range(4)]
TOP_MODULE = "fsync_top"
SLICE_MODULE = "fsync_slice"
CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]

# The kit gives these macros one typical view for every corner, so a slack
# that rests on one of them is an estimate.
TYPICAL_ONLY = ["fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64"]

DEFAULT_TOOL = "sta -no_init -no_splash -exit -threads 1"
TIMEOUT_S = 3600
SECTIONS = ["LINK", "PARASITICS", "CLOCKS", "CHECK_SETUP", "REGISTERS", "SUMMARY", "SETUP", "HOLD", "BOUNDARY",
            "INTO_SLICE_SETUP", "INTO_SLICE_HOLD", "OUT_OF_SLICE_SETUP", "OUT_OF_SLICE_HOLD",
            "SCAN_ENABLE_SETUP", "SCAN_ENABLE_HOLD", "SCAN_ENABLE_PINS", "SLICE_PINS", "MACROS", "MACRO_SETUP", "MACRO_HOLD", "END"]
CROSSINGS = [("into_slice", "INTO_SLICE"), ("out_of_slice", "OUT_OF_SLICE")]
NUMBER = r"-?\d+(?:\.\d+)?"

# Flip-flops and latches of the kit, scan flops included, by cell name
REGISTER_CELL = re.compile(r"(?:DFF|SDF|DHL|DLL)\w*_ASAP7_75t_\w+")
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(")
CLOCK_FIELDS = ("flops", "latches", "macros", "clock_pins", "unclocked", "no_clock", "no_rise", "no_fall")


class ParseError(Exception):
    pass


# SESSIONS
class Session:
    def __init__(self, name, corner, mode, folder, top, netlists=None, slice_spefs=None, period=None,
                 test_enable="mode", budgets=None):
        self.name = name
        self.corner = corner
        self.mode = mode
        self.folder = folder
        self.netlists = netlists if netlists is not None else [SLICE_NETLIST, top.netlist]
        self.top_spef = top.parasitics
        self.slice_spefs = slice_spefs if slice_spefs is not None else {instance: SLICE_SPEF for instance in SLICES}
        self.period = period
        self.test_enable = test_enable
        self.budgets = budgets
        self.returncode = None
        self.seconds = 0.0
        self.problem = None

    def inputs(self):
        return list(self.netlists) + [self.top_spef] + list(self.slice_spefs.values())

    def environment(self):
        environment = dict(os.environ)
        environment.update({
            "CORNER": self.corner,
            "MODE": self.mode,
            "FLAT_OUT": str(self.folder),
            "FLAT_NETLISTS": " ".join(str(path) for path in self.netlists),
            "FLAT_TOP_SPEF": str(self.top_spef),
            "FLAT_SLICE_SPEFS": " ".join(f"{name} {path}" for name, path in self.slice_spefs.items()),
            "FLAT_PERIOD": "" if self.period is None else str(self.period),
            "FLAT_TEST_ENABLE": self.test_enable,
        })
        return environment


def run_session(session, tool):
    if session.folder.exists():
        shutil.rmtree(session.folder)
    session.folder.mkdir(parents=True)
    absent = [str(path) for path in session.inputs() if not Path(path).is_file() or Path(path).stat().st_size == 0]
    if absent:
        session.problem = ("input", f"missing or empty: {', '.join(absent)}")
        return session
    command = shlex.split(tool) + [SCRIPT]
    if shutil.which(command[0]) is None:
        session.problem = ("run", f"timer '{command[0]}' not found")
        return session
    start = time.monotonic()
    with open(session.folder / "session.log", "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, env=session.environment(), stdout=log,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
            session.returncode = result.returncode
        except subprocess.TimeoutExpired:
            session.problem = ("run", f"no result after {TIMEOUT_S} s")
    session.seconds = time.monotonic() - start
    return session


def run_all(sessions, tool, jobs):
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(lambda session: run_session(session, tool), sessions))


# REPORT
def split_sections(text):
    sections = {}
    name = None
    for line in text.splitlines():
        match = re.match(r"^== (\w+)$", line)
        if match:
            name = match.group(1)
            if name in sections:
                raise ParseError(f"section {name} appears twice")
            sections[name] = []
        elif name is None:
            if line.strip():
                raise ParseError(f"text ahead of the first section: {line.strip()[:80]}")
        else:
            sections[name].append(line)
    return sections


def parse_lines(lines, patterns, section):
    """Matches every non-blank line against one of the patterns; returns (key, groups) pairs."""
    found = []
    for line in lines:
        if not line.strip():
            continue
        for key, pattern in patterns.items():
            match = re.fullmatch(pattern, line.strip())
            if match:
                found.append((key, match.groups()))
                break
        else:
            raise ParseError(f"unread line in {section}: {line.strip()[:100]}")
    return found


def parse_paths(lines, section):
    text = "\n".join(line for line in lines if line.strip() != "No paths found.").strip()
    if not text:
        return []
    chunks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    if chunks[0].strip():
        raise ParseError(f"unread text in {section}: {chunks[0].strip()[:80]}")
    paths = []
    for chunk in chunks[1:]:
        start = re.match(r"Startpoint: (\S+)", chunk)
        end = re.search(r"^Endpoint: (\S+)", chunk, re.M)
        group = re.search(r"^Path Group: (\S+)", chunk, re.M)
        slack = re.search(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)\s*$", chunk, re.M)
        if not (start and end and group and slack):
            raise ParseError(f"a path in {section} lacks its start, end, group or slack")
        value = float(slack.group(1))
        if (slack.group(2) == "VIOLATED") != (value < 0):
            raise ParseError(f"slack {value} in {section} is marked {slack.group(2)}")
        macros = sorted({name for name in TYPICAL_ONLY if f"({name})" in chunk})
        paths.append({"start": start.group(1), "end": end.group(1), "group": group.group(1),
                      "slack": value, "macros": macros})
    return paths


def parse_link(lines):
    return parse_lines(lines, {
        "instance": r"instance (\S+) hierarchical ([01])",
        "cells": r"cells (\S+) (\d+)",
        "no_liberty": r"no_liberty (\S+) (\d+)"}, "LINK")


def parse_parasitics(lines):
    return parse_lines(lines, {
        "spef": r"spef (\S+) (\S+)",
        "found": r"found_(unannotated|partial) (\d+)",
        "owner": r"owner (\S+) nets (\d+) unannotated (\d+) partial (\d+)"}, "PARASITICS")


def parse_clocks(lines):
    return {name: float(period) for _, (name, period) in parse_lines(
        lines, {"clock": rf"clock (\S+) period ({NUMBER})"}, "CLOCKS")}


def parse_summary(lines):
    summary = {}
    for key, groups in parse_lines(lines, {
            "worst": rf"worst slack (max|min) ({NUMBER})",
            "tns": rf"tns (max|min) ({NUMBER})",
            "violators": r"violators (max|min) (\d+)"}, "SUMMARY"):
        summary[f"{key}_{groups[0]}"] = float(groups[1])
    expected = {f"{key}_{side}" for key in ("worst", "tns", "violators") for side in ("max", "min")}
    if set(summary) != expected:
        raise ParseError(f"SUMMARY lacks {', '.join(sorted(expected - set(summary)))}")
    return summary


def parse_single(lines, section, pattern):
    found = parse_lines(lines, {"value": pattern}, section)
    if len(found) != 1:
        raise ParseError(f"{section} holds {len(found)} values, not one")
    return tuple(int(value) for value in found[0][1])


def parse_registers(lines):
    registers = {"test_enable": None, "owners": {}, "examples": []}
    owner_pattern = r"owner (\S+) " + " ".join(rf"{field} (\d+)" for field in CLOCK_FIELDS)
    for key, groups in parse_lines(lines, {
            "test_enable": r"test_enable (mode|high) gates (\d+)",
            "owner": owner_pattern,
            "unclocked": r"unclocked (\S+) missing ((?:clock|rise|fall)(?:,(?:clock|rise|fall))*)"}, "REGISTERS"):
        if key == "test_enable":
            if registers["test_enable"] is not None:
                raise ParseError("REGISTERS gives the test enables twice")
            registers["test_enable"] = (groups[0], int(groups[1]))
        elif key == "owner":
            if groups[0] in registers["owners"]:
                raise ParseError(f"REGISTERS counts {groups[0]} twice")
            registers["owners"][groups[0]] = dict(zip(CLOCK_FIELDS, (int(value) for value in groups[1:])))
        else:
            registers["examples"].append(f"{groups[0]} ({groups[1]})")
    if registers["test_enable"] is None:
        raise ParseError("REGISTERS does not say how the test enables are set")
    if not registers["owners"]:
        raise ParseError("REGISTERS counts no owner")
    return registers


PARSERS = {
    "LINK": ("link", parse_link),
    "PARASITICS": ("parasitics", parse_parasitics),
    "CLOCKS": ("clocks", parse_clocks),
    "CHECK_SETUP": ("check_setup", lambda lines: [line.strip() for line in lines if line.strip()]),
    "REGISTERS": ("registers", parse_registers),
    "SUMMARY": ("summary", parse_summary),
    "BOUNDARY": ("boundary", lambda lines: parse_single(lines, "BOUNDARY", r"pins input (\d+) output (\d+)")),
    "MACROS": ("macros", lambda lines: parse_single(lines, "MACROS", r"macros (\d+)")[0]),
    "SCAN_ENABLE_PINS": ("scan_enable_pins", lambda lines: parse_lines(
        lines, {"pin": rf"pin (\w+)/scan_en latest ({NUMBER}) earliest ({NUMBER})"}, "SCAN_ENABLE_PINS")),
    "SLICE_PINS": ("slice_pins", lambda lines: parse_lines(
        lines, {"port": rf"port (\w+)/(\S+) (input|output) ({NUMBER}) ({NUMBER})",
                "none": r"port (\w+)/(\S+) (input|output) none"}, "SLICE_PINS")),
}
PATH_SECTIONS = ("SETUP", "HOLD", "SCAN_ENABLE_SETUP", "SCAN_ENABLE_HOLD", "MACRO_SETUP", "MACRO_HOLD") + tuple(
    f"{prefix}_{side}" for _, prefix in CROSSINGS for side in ("SETUP", "HOLD"))


def parse_report(path):
    """Reads each section on its own, so that one unread section leaves the others judged."""
    if not path.is_file():
        raise ParseError(f"{path.relative_to(ROOT)} was not written")
    sections = split_sections(path.read_text())
    report = {"sections": sections, "errors": []}
    for name, lines in sections.items():
        try:
            if name in PARSERS:
                key, parser = PARSERS[name]
                report[key] = parser(lines)
            elif name in PATH_SECTIONS:
                report[name] = parse_paths(lines, name)
            elif name != "END" or any(line.strip() for line in lines):
                raise ParseError(f"unknown section {name}")
        except ParseError as error:
            report["errors"].append(str(error))
    return report


def slice_scan_enable_budget():
    text = (ROOT / "constraints" / "fsync_slice_shift.sdc").read_text()
    found = dict(re.findall(rf"^set_input_delay \{{\*\}}\$outside -(max|min) ({NUMBER}) \[get_ports scan_en\]", text, re.M))
    if set(found) != {"max", "min"}:
        raise ParseError("constraints/fsync_slice_shift.sdc gives scan_en no shift budget")
    return {side: float(value) for side, value in found.items()}


def slice_port_budgets():
    """The slice's functional port budgets (constraints/fsync_slice_ports.sdc): one pair for every pin."""
    text = (ROOT / "constraints" / "fsync_slice_ports.sdc").read_text()
    found = dict(re.findall(rf"^set (input|output)_budget ({NUMBER})\s*$", text, re.M))
    minimums = set(re.findall(rf"^set_(?:input|output)_delay \{{\*\}}\$outside -min ({NUMBER}) ", text, re.M))
    if set(found) != {"input", "output"} or len(minimums) != 1:
        raise ParseError("constraints/fsync_slice_ports.sdc gives no single input and output budget and minimum")
    return {"input": float(found["input"]), "output": float(found["output"]), "min": float(minimums.pop())}


def clock_uncertainty(mode, side):
    text = (ROOT / "constraints" / f"fsync_top_{mode}.sdc").read_text()
    match = re.search(rf"^set_clock_uncertainty -{side} ({NUMBER}) \[get_clocks clk\]", text, re.M)
    if not match:
        raise ParseError(f"constraints/fsync_top_{mode}.sdc gives clk no {side} uncertainty")
    return float(match.group(1))


def clock_period(mode):
    try:
        text = resolve_grade((ROOT / "constraints" / f"fsync_top_{mode}.sdc").read_text(), f"fsync_top_{mode}.sdc")
    except ViewError as error:
        raise ParseError(str(error))
    match = re.search(rf"create_clock -name clk -period ({NUMBER})", text)
    if not match:
        raise ParseError(f"constraints/fsync_top_{mode}.sdc creates no clock clk")
    return float(match.group(1))


# NETLIST REGISTERS
@lru_cache(maxsize=None)
def netlist_registers(path):
    """Counts the flops and latches of each module in a netlist."""
    try:
        modules = NetlistParser(Path(path).read_text()).modules()
    except ViewError as error:
        raise ParseError(f"{path}: {error}")
    return {name: sum(1 for cell, _ in module.instances.values() if REGISTER_CELL.fullmatch(cell))
            for name, module in modules.items()}


def expected_registers(session):
    """Flops and latches that the session's netlists hold, by owner, or None where a module is missing."""
    modules = {}
    for path in session.netlists:
        modules.update(netlist_registers(str(path)))
    slice_count = modules.get(SLICE_MODULE)
    return {"top": modules.get(TOP_MODULE), **{name: slice_count for name in SLICES}}


# JUDGEMENT
def worst(paths):
    return min(paths, key=lambda path: path["slack"]) if paths else None


def judge(session):
    """Returns the failures as (kind, detail) pairs and the session's figures."""
    failures = []
    figures = {}
    if session.problem:
        return [session.problem], figures
    if session.returncode != 0:
        failures.append(("run", f"the timer ended with {session.returncode}, see {(session.folder / 'session.log').relative_to(ROOT)}"))
    try:
        report = parse_report(session.folder / "report.txt")
        missing = [name for name in SECTIONS if name not in report["sections"]]
        if missing:
            failures.append(("parse", f"the report stops before {missing[0]}"))
        failures += [("parse", error) for error in report["errors"]]
    except ParseError as error:
        failures.append(("parse", str(error)))
        return failures, figures

    # LINK
    if "link" in report:
        instances = {groups[0]: groups[1] == "1" for key, groups in report["link"] if key == "instance"}
        cells = {groups[0]: int(groups[1]) for key, groups in report["link"] if key == "cells"}
        unbound = [f"{groups[0]} ({groups[1]})" for key, groups in report["link"] if key == "no_liberty"]
        if sorted(instances) != SLICES:
            failures.append(("link", f"slice instances {', '.join(sorted(instances)) or 'none'}, expected {', '.join(SLICES)}"))
        empty = [name for name in SLICES if not instances.get(name) or cells.get(name, 0) == 0]
        if empty:
            failures.append(("link", f"{', '.join(empty)} not linked to the slice netlist"))
        if len({cells.get(name) for name in SLICES}) > 1:
            failures.append(("link", "the slice instances differ in cell count"))
        if cells.get("top", 0) == 0:
            failures.append(("link", "no cells at the top"))
        if unbound:
            failures.append(("link", f"cells without a timing view: {', '.join(unbound)}"))
        figures["cells"] = " ".join(f"{owner} {count}" for owner, count in cells.items())

    # PARASITICS
    if "parasitics" in report:
        read = {groups[0] for key, groups in report["parasitics"] if key == "spef"}
        owners = {groups[0]: tuple(int(value) for value in groups[1:]) for key, groups in report["parasitics"]
                  if key == "owner"}
        unread = [name for name in SLICES if name not in read]
        if unread:
            failures.append(("annotation", f"no SPEF read into {', '.join(unread)}"))
        faults = []
        for owner in SLICES + ["top"]:
            if owner not in owners:
                faults.append(f"{owner} not counted")
                continue
            nets, unannotated, partial = owners[owner]
            if nets == 0:
                faults.append(f"{owner} has no nets")
            elif unannotated or partial:
                faults.append(f"{owner} {unannotated} loaded drivers without parasitics and {partial} in part, of {nets} nets")
        if faults:
            failures.append(("annotation", "; ".join(faults)))
        figures["unannotated"] = " ".join(f"{owner} {counts[1] + counts[2]}" for owner, counts in owners.items())

    # CLOCKS
    if "clocks" in report:
        expected = session.period if session.period is not None else clock_period(session.mode)
        period = report["clocks"].get("clk")
        if period is None or abs(period - expected) > 0.01:
            failures.append(("clocks", f"clk has period {period}, expected {expected}"))
        figures["period_ps"] = "none" if period is None else f"{period:.2f}"

    if report.get("check_setup"):
        failures.append(("constraints", f"check_setup: {report['check_setup'][0]}"
                                        + (f" and {len(report['check_setup']) - 1} more lines" if len(report['check_setup']) > 1 else "")))

    # REGISTER CLOCKS
    registers = report.get("registers")
    if registers:
        failures += judge_clocking(session, registers, report.get("check_setup", []), figures)

    # SLACK
    summary = report.get("summary")
    if summary:
        for side, label in (("max", "setup"), ("min", "hold")):
            figures[f"{label}_wns_ps"] = f"{summary[f'worst_{side}']:.2f}"
            figures[f"{label}_tns_ps"] = f"{summary[f'tns_{side}']:.2f}"
            figures[f"{label}_violators"] = f"{int(summary[f'violators_{side}'])}"
            if summary[f"worst_{side}"] < 0 or summary[f"tns_{side}"] < 0 or summary[f"violators_{side}"] > 0:
                failures.append(("slack", f"{label} {summary[f'worst_{side}']:.2f} ps, TNS {summary[f'tns_{side}']:.2f} ps, "
                                          f"{int(summary[f'violators_{side}'])} violating endpoints"))
            paths = report.get(label.upper())
            if paths is None:
                continue
            path = worst(paths)
            if path is None:
                failures.append(("parse", f"no {label} path reported"))
                continue
            if abs(path["slack"] - summary[f"worst_{side}"]) > 0.011:
                failures.append(("parse", f"worst {label} path {path['slack']} differs from the summary {summary[f'worst_{side}']}"))
            figures[f"{label}_path"] = f"{path['start']} -> {path['end']}"
            figures[f"{label}_view"] = view(path)

    # SLICE BOUNDARY
    if "boundary" in report and min(report["boundary"]) == 0:
        failures.append(("boundary", f"slice pins input {report['boundary'][0]} output {report['boundary'][1]}"))
    for key, prefix in CROSSINGS:
        for side, label in (("SETUP", "setup"), ("HOLD", "hold")):
            paths = report.get(f"{prefix}_{side}")
            if paths is None:
                continue
            path = worst(paths)
            if path is None:
                failures.append(("boundary", f"no {label} path {key.replace('_', ' ')}"))
                continue
            figures[f"{key}_{label}_ps"] = f"{path['slack']:.2f}"
            figures[f"{key}_{label}_path"] = f"{path['start']} -> {path['end']}"
            figures[f"{key}_{label}_view"] = view(path)
            if path["slack"] < 0:
                failures.append(("slack", f"{key.replace('_', ' ')} {label} {path['slack']:.2f} ps, "
                                          f"{path['start']} -> {path['end']}"))

    # SCAN ENABLE
    # Shift times scan_en from its port; functional mode holds it, so no path may start there.
    for side, label in (("SETUP", "setup"), ("HOLD", "hold")):
        paths = report.get(f"SCAN_ENABLE_{side}")
        if paths is None:
            continue
        path = worst(paths)
        if session.mode != "shift":
            if path is not None:
                failures.append(("scan_enable", f"a {label} path starts at scan_en in {session.mode}: {path['end']}"))
            continue
        if path is None:
            failures.append(("scan_enable", f"no {label} path from scan_en in shift"))
            continue
        figures[f"scan_enable_{label}_ps"] = f"{path['slack']:.2f}"
        figures[f"scan_enable_{label}_path"] = f"{path['start']} -> {path['end']}"
        if path["slack"] < 0:
            failures.append(("slack", f"scan_en {label} {path['slack']:.2f} ps to {path['end']}"))

    # In shift each slice's scan_en pin reports its arrival against the mean, for the slice's budget.
    if session.mode == "shift" and "scan_enable_pins" in report and "registers" in report:
        pins = {groups[0]: (float(groups[1]), float(groups[2])) for _, groups in report["scan_enable_pins"]}
        if sorted(pins) != SLICES or any(abs(value) > 1e6 for pair in pins.values() for value in pair):
            failures.append(("scan_enable", f"scan_en arrivals at {', '.join(sorted(pins)) or 'no slice'}, "
                                            f"expected {', '.join(SLICES)}"))
        else:
            latest = max(pins.values(), key=lambda pair: pair[0])
            earliest = min(pins.values(), key=lambda pair: pair[1])
            figures["scan_enable_pin_latest_ps"] = f"{latest[0]:.2f}"
            figures["scan_enable_pin_earliest_ps"] = f"{earliest[1]:.2f}"
            budget = slice_scan_enable_budget()
            outside = [f"{name} {late:.2f}/{early:.2f} ps" for name, (late, early) in sorted(pins.items())
                       if late > budget["max"] or early < budget["min"]]
            if outside:
                failures.append(("scan_enable", f"scan_en reaches {', '.join(outside)} after the mean arrival, "
                                                f"outside the slice's shift budget of {budget['min']:g} to {budget['max']:g} ps"))

    # In the functional mode each slice pin reports what the top asks of it, for the slice's port budgets.
    if session.mode == "func" and "slice_pins" in report and "registers" in report:
        failures += judge_slice_pins(session, report["slice_pins"], figures)

    # TYPICAL-ONLY MACROS
    if report.get("macros") == 0:
        failures.append(("macros", "no SRAM or register file found"))
    for side, label in (("SETUP", "setup"), ("HOLD", "hold")):
        paths = report.get(f"MACRO_{side}")
        if paths is None:
            continue
        path = worst(paths)
        if path is None:
            failures.append(("macros", f"no {label} path to or from an SRAM or register file"))
            continue
        figures[f"macro_{label}_ps"] = f"{path['slack']:.2f}"
        figures[f"macro_{label}_path"] = f"{path['start']} -> {path['end']}"
        figures[f"macro_{label}_view"] = view(path)
    figures["run_s"] = f"{session.seconds:.0f}"
    return failures, figures


def judge_slice_pins(session, lines, figures):
    """Every functional slice pin in all four placements against the slice's port budgets.

    An input must arrive within the input budget after the mean clock arrival
    and not before the minimum. At an output the top's setup required time
    leaves the outside share (period less setup uncertainty less the required
    time), which must lie within the output budget, and its hold required time
    must lie within the hold uncertainty less the minimum."""
    failures = []
    if session.budgets is not None:
        budgets = session.budgets
    else:
        budgets = slice_port_budgets()
    period = session.period if session.period is not None else clock_period("func")
    setup_uncertainty = clock_uncertainty("func", "setup")
    hold_uncertainty = clock_uncertainty("func", "hold")
    missing = [f"{groups[0]}/{groups[1]}" for key, groups in lines if key == "none"]
    if missing:
        failures.append(("slice_pins", f"no cell on the net of {', '.join(missing[:5])}"))
    pins = {}
    for key, groups in lines:
        if key == "port":
            pins.setdefault(groups[0], {})[groups[1]] = (groups[2], float(groups[3]), float(groups[4]))
    counts = {name: len(pins.get(name, {})) for name in SLICES}
    if min(counts.values()) == 0 or len(set(counts.values())) > 1:
        failures.append(("slice_pins", "slice pins reported " + ", ".join(f"{name} {count}" for name, count in counts.items())))
        return failures
    needs = {"input_latest": [], "input_earliest": [], "output_share": [], "output_hold": []}
    for slice_name, ports in sorted(pins.items()):
        for port, (direction, late, early) in sorted(ports.items()):
            where = f"{slice_name}/{port}"
            if direction == "input":
                needs["input_latest"].append((late, where))
                needs["input_earliest"].append((early, where))
            else:
                needs["output_share"].append((period - setup_uncertainty - late, where))
                needs["output_hold"].append((early, where))
    figures["slice_pins"] = str(sum(counts.values()))
    latest = max(needs["input_latest"]) if needs["input_latest"] else None
    earliest = min(needs["input_earliest"]) if needs["input_earliest"] else None
    share = max(needs["output_share"]) if needs["output_share"] else None
    hold = max(needs["output_hold"]) if needs["output_hold"] else None
    if None in (latest, earliest, share, hold):
        failures.append(("slice_pins", "the slice pins lack inputs or outputs"))
        return failures
    figures["slice_input_latest_ps"] = f"{latest[0]:.2f} {latest[1]}"
    figures["slice_input_earliest_ps"] = f"{earliest[0]:.2f} {earliest[1]}"
    figures["slice_output_share_ps"] = f"{share[0]:.2f} {share[1]}"
    figures["slice_output_hold_required_ps"] = f"{hold[0]:.2f} {hold[1]}"
    outside = []
    outside += [f"input {where} arrives {value:.2f} ps after the mean, past the {budgets['input']:g} ps budget"
                for value, where in needs["input_latest"] if value > budgets["input"]]
    outside += [f"input {where} arrives {value:.2f} ps after the mean, before the {budgets['min']:g} ps minimum"
                for value, where in needs["input_earliest"] if value < budgets["min"]]
    outside += [f"output {where} leaves {value:.2f} ps outside, past the {budgets['output']:g} ps budget"
                for value, where in needs["output_share"] if value > budgets["output"]]
    outside += [f"output {where} must hold to {value:.2f} ps after the mean, past the "
                f"{hold_uncertainty - budgets['min']:g} ps that the minimum gives"
                for value, where in needs["output_hold"] if value > hold_uncertainty - budgets["min"]]
    if outside:
        failures.append(("slice_pins", f"{len(outside)} slice pins outside the slice's budgets; first {outside[0]}"))
    return failures


def judge_clocking(session, registers, check_setup, figures):
    """Every register clock pin of the top and of each slice must see both edges of a clock."""
    failures = []
    owners = registers["owners"]
    state, gates = registers["test_enable"]
    if state != session.test_enable:
        failures.append(("clocking", f"the clock gates' test enables are {state}, expected {session.test_enable}"))
    if gates == 0:
        failures.append(("clocking", "no clock gate found"))
    absent = [owner for owner in ["top"] + SLICES if owner not in owners]
    if absent:
        failures.append(("parse", f"REGISTERS lacks {', '.join(absent)}"))

    totals = {field: sum(counts[field] for counts in owners.values()) for field in CLOCK_FIELDS}
    checked = totals["flops"] + totals["latches"]
    figures["registers"] = str(checked)
    figures["flops"] = str(totals["flops"])
    figures["latches"] = str(totals["latches"])
    figures["macros"] = str(totals["macros"])
    figures["register_clock_pins"] = str(totals["clock_pins"])
    figures["unclocked_pins"] = str(totals["unclocked"])
    if checked == 0:
        failures.append(("registers", "the timer finds no flop or latch"))

    # Counts that cannot hold together mean a report that was misread.
    for owner, counts in owners.items():
        if counts["clock_pins"] < counts["flops"] + counts["latches"] + counts["macros"]:
            failures.append(("parse", f"{owner} has {counts['clock_pins']} register clock pins for "
                                      f"{counts['flops'] + counts['latches'] + counts['macros']} registers"))
        if not max(counts["no_clock"], counts["no_rise"], counts["no_fall"]) <= counts["unclocked"] <= counts["clock_pins"]:
            failures.append(("parse", f"{owner} counts {counts['unclocked']} unclocked pins, which its parts contradict"))

    # The timer's own count of pins that no clock reaches must agree.
    timer_count = 0
    for line in check_setup:
        match = re.fullmatch(r"Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.", line)
        if match:
            timer_count += int(match.group(1))
    if timer_count != totals["no_clock"]:
        failures.append(("parse", f"check_setup finds {timer_count} unclocked register pins, REGISTERS {totals['no_clock']}"))

    faults = [f"{owner} {counts['unclocked']} of {counts['clock_pins']} (no clock {counts['no_clock']}, "
              f"no rising edge {counts['no_rise']}, no falling edge {counts['no_fall']})"
              for owner, counts in owners.items() if counts["unclocked"]]
    if faults:
        example = f"; first {registers['examples'][0]}" if registers["examples"] else ""
        failures.append(("clocking", f"register clock pins without both clock edges: {'; '.join(faults)}{example}"))

    expected = expected_registers(session)
    figures["netlist_registers"] = str(sum(count for count in expected.values() if count is not None))
    for owner, count in expected.items():
        counts = owners.get(owner)
        if count is None:
            failures.append(("registers", f"no netlist holds the module of {owner}"))
        elif counts is not None and counts["flops"] + counts["latches"] != count:
            failures.append(("registers", f"{owner}: the timer checked {counts['flops'] + counts['latches']} flops "
                                          f"and latches, its netlist holds {count}"))
    return failures


def view(path):
    return "estimate:" + ",".join(path["macros"]) if path["macros"] else "corner"


# OUTPUT
def summary_line(session, failures, figures):
    state = "FAIL" if failures else "PASS"
    if "setup_wns_ps" not in figures:
        return f"{state} {session.name}: " + "; ".join(f"{kind}: {detail}" for kind, detail in failures)
    text = (f"{state} {session.name}: setup {figures['setup_wns_ps']} ps (TNS {figures['setup_tns_ps']}, "
            f"{figures['setup_violators']} violating), hold {figures['hold_wns_ps']} ps "
            f"({figures['hold_violators']} violating)")
    for key in [crossing for crossing, _ in CROSSINGS] + ["macro"]:
        if f"{key}_setup_ps" in figures and f"{key}_hold_ps" in figures:
            text += f"; {key.replace('_', ' ')} {figures[f'{key}_setup_ps']}/{figures[f'{key}_hold_ps']}"
    if "registers" in figures:
        text += (f"; {figures['registers']} flops and latches and {figures['macros']} macros, "
                 f"{figures['unclocked_pins']} of {figures['register_clock_pins']} clock pins unclocked")
    text += f"; {figures['run_s']} s"
    for kind, detail in failures:
        text += f"\n    {kind}: {detail}"
    return text


def write_figures(path, tool, sessions, results, wall):
    lines = [f"tool {tool}", f"wall_s {wall:.0f}"]
    for session, (failures, figures) in zip(sessions, results):
        suffix = f"{session.corner}_{session.mode}"
        lines.append(f"verdict_{suffix} {'fail' if failures else 'pass'}")
        for key, value in figures.items():
            lines.append(f"{key}_{suffix} {value}")
    passed = all(not failures for failures, _ in results)
    lines.append(f"verdict {'pass' if passed else 'fail'}")
    lines.append("note views marked estimate rest on a macro whose kit Liberty is a typical view for every corner")
    path.write_text("\n".join(lines) + "\n")


def check(tool, jobs, top):
    sessions = [Session(f"{corner} {mode}", corner, mode, AREA / f"{corner}_{mode}", top)
                for corner in CORNERS for mode in MODES]
    start = time.monotonic()
    run_all(sessions, tool, jobs)
    wall = time.monotonic() - start
    results = [judge(session) for session in sessions]
    for session, (failures, figures) in zip(sessions, results):
        print(summary_line(session, failures, figures))
        for key in ("setup", "hold") + tuple(f"{area}_{label}" for area in [crossing for crossing, _ in CROSSINGS] + ["macro"]
                                             for label in ("setup", "hold")):
            if f"{key}_path" in figures:
                print(f"    {key}: {figures[f'{key}_path']} ({figures[f'{key}_view']})")
        if "slice_pins" in figures:
            print(f"    slice pins: {figures['slice_pins']}; input latest {figures['slice_input_latest_ps']}, "
                  f"earliest {figures['slice_input_earliest_ps']}; output share {figures['slice_output_share_ps']}, "
                  f"hold required {figures['slice_output_hold_required_ps']} (ps after the mean)")
    write_figures(AREA / "figures.txt", tool, sessions, results, wall)
    failed = sum(1 for failures, _ in results if failures)
    print(f"{len(sessions) - failed} passed, {failed} failed; {wall:.0f} s with {tool}; figures in "
          f"{(AREA / 'figures.txt').relative_to(ROOT)}")
    return 1 if failed else 0


# SELF-TEST
def cut_spef(source, target):
    """Keeps the header and the first half of the nets, as of a write that stopped."""
    lines = source.read_text().splitlines(keepends=True)
    starts = [index for index, line in enumerate(lines) if line.startswith("*D_NET")]
    if len(starts) < 2:
        raise ParseError(f"{source} holds too few nets to cut")
    target.write_text("".join(lines[:starts[len(starts) // 2]]))


def open_clock_pin(source, target):
    """Leaves the clock pin of the netlist's first flop unconnected, as of a lost clock tree branch."""
    lines = source.read_text().splitlines(keepends=True)
    for index, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match and REGISTER_CELL.fullmatch(match.group(1)) and re.search(r"\.CLK\([^)]+\)", line):
            lines[index] = re.sub(r"\.CLK\([^)]+\)", ".CLK()", line, count=1)
            target.write_text("".join(lines))
            return
    raise ParseError(f"{source} holds no flop with its clock pin on the instance line")


def self_test(tool, jobs, top):
    broken = AREA / "broken"
    broken.mkdir(parents=True, exist_ok=True)
    for path in [top.netlist, SLICE_NETLIST, top.parasitics, SLICE_SPEF]:
        if not path.is_file():
            print(f"FAIL self-test: {path} does not exist")
            return 1
    cut = broken / "slice_half.spef"
    cut_spef(SLICE_SPEF, cut)
    unclocked_netlist = broken / "top_clock_open.v"
    open_clock_pin(top.netlist, unclocked_netlist)
    spefs = {instance: SLICE_SPEF for instance in SLICES}
    intact = Session("intact", "SS", "func", broken / "intact", top)
    cases = [
        ("short-period", {"slack"}, Session("short period", "SS", "func", broken / "short_period", top, period=600.0)),
        ("spef-left-out", {"annotation"}, Session("spef left out", "SS", "func", broken / "spef_left_out", top,
                                                  slice_spefs={name: path for name, path in spefs.items() if name != "u_slice2"})),
        ("spef-missing", {"input"}, Session("spef missing", "SS", "func", broken / "spef_missing", top,
                                            slice_spefs={**spefs, "u_slice3": broken / "absent" / "final.spef"})),
        ("spef-cut", {"annotation"}, Session("spef cut", "FF", "func", broken / "spef_cut", top,
                                             slice_spefs={**spefs, "u_slice1": cut})),
        ("unlinked", {"link"}, Session("unlinked", "SS", "shift", broken / "unlinked", top, netlists=[top.netlist])),
        ("test-enable-high", {"clocking", "scan_enable"}, Session("test enable high", "SS", "shift", broken / "test_enable_high", top,
                                                   test_enable="high")),
        ("clock-pin-open", {"clocking"}, Session("clock pin open", "FF", "func", broken / "clock_pin_open", top,
                                                 netlists=[SLICE_NETLIST, unclocked_netlist])),
    ]
    run_all([intact] + [session for _, _, session in cases], tool, jobs)

    # A report that stops halfway, as of a timer that crashed while writing it
    cut_report = Session("report cut", "SS", "func", broken / "report_cut", top)
    cut_report.folder.mkdir(parents=True, exist_ok=True)
    cut_report.returncode = 0
    source = intact.folder / "report.txt"
    text = source.read_text() if source.is_file() else ""
    (cut_report.folder / "report.txt").write_text(text[:text.find("== HOLD")] if "== HOLD" in text else "")
    cases.append(("report-cut", {"parse"}, cut_report))

    # The intact report against slice budgets that leave the top too little
    # (each a quarter of the stated one), as of budgets from another layout
    stated = slice_port_budgets()
    tight = Session("tight slice budgets", "SS", "func", intact.folder, top,
                    budgets={"input": stated["input"] / 4, "output": stated["output"] / 4, "min": stated["min"]})
    tight.returncode = 0
    cases.append(("slice-budgets-tight", {"slice_pins"}, tight))

    # Only a failure that the intact layouts do not show counts.
    known = {kind for kind, _ in judge(intact)[0]}
    if known:
        print(f"NOTE the intact layouts fail too ({', '.join(sorted(known))}), so those failures do not count")
    tally = SelfTest()
    for name, expected, session in cases:
        failures = [(kind, detail) for kind, detail in judge(session)[0] if kind not in known]
        caught = [(kind, detail) for kind, detail in failures if kind in expected]
        if caught:
            tally.result(name, True, f"the check fails as it must ({caught[0][0]}: {caught[0][1]})")
        elif failures:
            tally.result(name, False, f"the check fails, but not for the broken input ({failures[0][0]}: {failures[0][1]})")
        else:
            tally.result(name, False, "the check passes a broken input")
    return tally.finish()


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top with the four routed slices.")
    parser.add_argument("--tool", default=os.environ.get("FLAT_TIMING_TOOL") or DEFAULT_TOOL,
                        help=f"timer command, given the Tcl script last (default FLAT_TIMING_TOOL or '{DEFAULT_TOOL}')")
    parser.add_argument("--jobs", type=int, default=4, help="sessions side by side (default 4)")
    top_option(parser)
    parser.add_argument("--self-test", action="store_true", help="check broken inputs, each of which must fail")
    args = parser.parse_args()
    AREA.mkdir(parents=True, exist_ok=True)
    try:
        return (self_test if args.self_test else check)(args.tool, args.jobs, args.top)
    except ParseError as error:
        print(f"FAIL flat timing: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
