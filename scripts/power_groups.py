#!/usr/bin/env python3
"""Power of one sign-off run by group of cells, from its per-instance table."""
import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict

GROUPS = ["memories (views)", "memories (fixed)", "slices (own runs)", "sensor", "flip-flops",
          "clock gates", "clock tree", "hold buffers", "other logic"]


def group_of(name, cell):
    if cell.startswith("fake"):
        return "memories (views)"
    if cell == "thermal_droop_sensor":
        return "sensor"
    if cell == "fsync_slice":
        return "slices (own runs)"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"(S?DFF|SDF|DHL|DLL|ASYNC)", cell):
        return "flip-flops"
    return "other logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the run's report.json")
    parser.add_argument("instances", help="the run's power/instances.tsv")
    parser.add_argument("limits", nargs="+", help="configuration files with [power] macro_mw")
    parser.add_argument("--slices", type=float, default=None,
                        help="power_mw of one slice, for a top whose slices were not counted by the run")
    args = parser.parse_args()

    with open(args.report) as handle:
        figures = json.load(handle)["figures"]
    if "power_mw" not in figures:
        sys.exit("power_groups: the report has no power_mw")
    total = figures["power_mw"]

    fixed = {}
    for path in args.limits:
        with open(path, "rb") as handle:
            fixed.update(tomllib.load(handle).get("power", {}).get("macro_mw", {}))

    power = defaultdict(float)
    leakage = defaultdict(float)
    count = defaultdict(int)
    instances = defaultdict(int)
    units = defaultdict(float)
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_groups: unexpected columns {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_groups: line {number} has {len(fields)} fields")
            name, cell = fields[0], fields[1]
            instances[cell] += 1
            if float(fields[5]) == 0.0 and cell.startswith(("FILLER", "TAP", "DECAP")):
                continue
            group = group_of(name, cell)
            power[group] += float(fields[5]) * 1e3
            units[name.split(".")[0] if "." in name else "(no unit in its name)"] += float(fields[5]) * 1e3
            leakage[group] += float(fields[4]) * 1e3
            count[group] += 1

    # The run adds each macro's fixed figure and each slice's own power to the
    # table's sum.
    for cell, milliwatts in fixed.items():
        if cell.startswith("fake") and instances[cell]:
            power["memories (fixed)"] += milliwatts * instances[cell]
            count["memories (fixed)"] += instances[cell]
        elif instances[cell]:
            power[group_of(cell, cell)] += milliwatts * instances[cell]
    added = total - sum(power.values())
    if instances["fsync_slice"]:
        if args.slices is not None:
            if abs(added) > 1e-6:
                sys.exit(f"power_groups: the run already counts {added:.3f} mW beyond the table")
            added = args.slices * instances["fsync_slice"]
            total += added
        power["slices (own runs)"] += added
        count["slices (own runs)"] = instances["fsync_slice"]
    elif abs(added) > 1e-3:
        sys.exit(f"power_groups: {added:.3f} mW of power_mw is in no group")

    print(f"{'group':<22} {'cells':>7} {'mW':>9} {'leakage mW':>11}")
    for group in GROUPS:
        if power[group] or count[group]:
            print(f"{group:<22} {count[group]:>7} {power[group]:>9.3f} {leakage[group]:>11.3f}")
    cells = sum(count.values()) - count["memories (fixed)"]
    print(f"{'total':<22} {cells:>7} {total:>9.3f} {sum(leakage.values()):>11.3f}")
    if abs(sum(power.values()) - total) > 1e-6:
        sys.exit("power_groups: the groups do not add up to power_mw")

    # UNITS
    # Each instance's own row by its first name component, without the fixed
    # figures and the slices' own runs, which the table does not hold.
    print(f"\n{'unit (table rows only)':<32} {'mW':>9}")
    for unit, milliwatts in sorted(units.items(), key=lambda item: -item[1]):
        if milliwatts >= 0.01:
            print(f"{unit:<32} {milliwatts:>9.3f}")


if __name__ == "__main__":
    main()
