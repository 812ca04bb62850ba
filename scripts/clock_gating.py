#!/usr/bin/env python3
"""Registers behind a clock gate and the share of clock edges they take, by unit, and
the edges at each memory clock pin against its access enable."""
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
MEMORY_CLOCKS = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
TOLERANCE = 0.02


def unit_of(name):
    parts = name.split(".")
    return ".".join(parts[:-1]) if len(parts) > 1 else "(level)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the routed level's Verilog")
    parser.add_argument("activity", help="the sign-off's activity/activity.tcl")
    parser.add_argument("--self-test", action="store_true",
                        help="clock every memory at every edge in the activity; passes only if the check then fails")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    drivers = {}
    registers = []
    memories = []
    inputs = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        name = name.lstrip("\\")
        pins = dict(PIN.findall(body))
        if cell.startswith("ICG"):
            drivers[pins.get("GCLK")] = ("gate", name)
        elif re.match(r"^(BUF|INV|CKINV|HB)", cell) and "Y" in pins:
            drivers[pins["Y"]] = ("buffer", name)
            inputs[name] = pins.get("A")
        elif REGISTER.match(cell) and not name.startswith("spare"):
            registers.append((name, pins.get("CLK")))
        elif cell.startswith("fake"):
            memories.append((name, cell))
    if not registers:
        sys.exit("clock_gating: no registers in the netlist")

    rates = {}
    rates_duty = {}
    with open(args.activity) as handle:
        for line in handle:
            match = ACTIVITY.match(line.strip())
            if match:
                name = match.group(1).replace("\\", "")
                rates[name] = float(match.group(2))
                rates_duty[name] = float(match.group(3))
    if "clk" not in rates:
        sys.exit("clock_gating: the activity has no clk")
    if args.self_test:
        for name, cell in memories:
            for clock in MEMORY_CLOCKS:
                if f"{name}.{clock}" in rates:
                    rates[f"{name}.{clock}"] = rates["clk"]

    def gate_of(net, depth=0):
        kind, name = drivers.get(net, (None, None))
        if kind == "gate":
            return name
        if kind == "buffer" and depth < 64:
            return gate_of(inputs[name], depth + 1)
        return None

    units = defaultdict(lambda: [0, 0, 0.0])
    for name, clock in registers:
        key = f"{name}.CLK"
        if key not in rates:
            sys.exit(f"clock_gating: no activity at {key}")
        entry = units[unit_of(name)]
        entry[0] += 1
        entry[1] += gate_of(clock) is not None
        entry[2] += rates[key] / rates["clk"]

    print(f"{'unit':<44} {'registers':>9} {'gated':>6} {'share':>6} {'edges':>6}")
    total = [0, 0, 0.0]
    for unit in sorted(units):
        count, gated, edges = units[unit]
        total = [total[0] + count, total[1] + gated, total[2] + edges]
        print(f"{unit:<44} {count:>9} {gated:>6} {gated / count:>6.1%} {edges / count:>6.1%}")
    print(f"{'total':<44} {total[0]:>9} {total[1]:>6} {total[1] / total[0]:>6.1%} {total[2] / total[0]:>6.1%}")

    # MEMORY CLOCKS
    # A gate passes an edge where its enable was high, so a memory clock pin
    # that takes more edges than its enable's share of cycles is not gated.
    failed = 0
    print(f"\n{'memory clock pin':<56} {'edges':>6} {'enable':>7}")
    for name, cell in memories:
        clocks = [clock for clock in MEMORY_CLOCKS if f"{name}.{clock}" in rates]
        if not clocks:
            sys.exit(f"clock_gating: no activity at a clock pin of {name} ({cell})")
        for clock in clocks:
            enable = MEMORY_CLOCKS[clock]
            key = f"{name}.{clock}"
            edges = rates[key] / rates["clk"]
            duty = rates_duty[f"{name}.{enable}"]
            verdict = "" if edges <= duty + TOLERANCE else "  FAIL: clocked beyond its enable"
            failed += bool(verdict)
            print(f"{key:<56} {edges:>6.1%} {duty:>7.1%}{verdict}")
    if args.self_test:
        if not memories or failed != sum(f"{name}.{clock}" in rates for name, _ in memories for clock in MEMORY_CLOCKS):
            sys.exit("clock_gating: self-test: the check missed an ungated memory clock")
        print("clock_gating: self-test: every ungated memory clock failed the check")
    elif failed:
        sys.exit(f"clock_gating: {failed} memory clock pin(s) take edges that their enable does not ask for")


if __name__ == "__main__":
    main()
