#!/usr/bin/env python3
"""Registers behind a clock gate, and the share of clock edges they take, by unit."""
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")


def unit_of(name):
    parts = name.split(".")
    return ".".join(parts[:-1]) if len(parts) > 1 else "(level)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the routed level's Verilog")
    parser.add_argument("activity", help="the sign-off's activity/activity.tcl")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    drivers = {}
    registers = []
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
    if not registers:
        sys.exit("clock_gating: no registers in the netlist")

    rates = {}
    with open(args.activity) as handle:
        for line in handle:
            match = ACTIVITY.match(line.strip())
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if "clk" not in rates:
        sys.exit("clock_gating: the activity has no clk")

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


if __name__ == "__main__":
    main()
