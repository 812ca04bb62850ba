#!/usr/bin/env python3
import argparse
import csv
import re
import sys

SPARE = re.compile(r"(spare_\d+_\d+)_(\w+)$")
OUTPUTS = {"Y", "QN"}


# DEF COMPONENTS
def read_spares(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if not units or start < 0 or end < 0:
        raise SystemExit(f"{path}: no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    spares = []
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        name, master = block.split()[:2]
        name = name.replace("\\", "")
        match = SPARE.match(name)
        if not match:
            continue
        place = re.search(r"\+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if not place:
            raise SystemExit(f"{path}: spare {name} is not placed")
        spares.append((name, master, int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4),
                       match.group(1), place.group(1)))
    if not spares:
        raise SystemExit(f"{path}: no spare cells")
    unfixed = [spare[0] for spare in spares if spare[6] != "FIXED"]
    if unfixed:
        raise SystemExit(f"{path}: {len(unfixed)} spare cells not fixed, {unfixed[0]} first")
    return spares


# DEF NETS
def used_spares(path, names):
    """The net that each spare in use drives: its output has a load besides itself."""
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS")
    if start < 0 or end < 0:
        raise SystemExit(f"{path}: no NETS section")
    used = {}
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        net = block.split()[0].replace("\\", "")
        pins = [(cell.replace("\\", ""), pin) for cell, pin in re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])]
        cells = {cell for cell, _ in pins}
        for cell, pin in pins:
            if cell in names and pin in OUTPUTS and not SPARE.match(cell).group(2).startswith("tie") and len(cells) > 1:
                used[cell] = net
    return used


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a placed level, group by group.")
    parser.add_argument("def_file")
    parser.add_argument("out_csv")
    parser.add_argument("--eco", action="store_true", help="name the net that each spare in use drives")
    args = parser.parse_args()
    spares = sorted(read_spares(args.def_file), key=lambda spare: (spare[5], spare[2]))
    used = used_spares(args.def_file, {spare[0] for spare in spares}) if args.eco else {}
    with open(args.out_csv, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["instance", "cell", "x_um", "y_um", "orientation", "group"] + (["eco_net"] if args.eco else []))
        for name, master, x, y, orient, group, _ in spares:
            writer.writerow([name, master, f"{x:.3f}", f"{y:.3f}", orient, group] + ([used.get(name, "")] if args.eco else []))
    groups = len({spare[5] for spare in spares})
    print(f"{args.out_csv}: {len(spares)} spare cells in {groups} groups"
          + (f", {len(used)} in use by an ECO" if args.eco else ""))


if __name__ == "__main__":
    sys.exit(main())
