#!/usr/bin/env python3
import argparse
import csv
import re
import sys


# DEF PINS
def read_pins(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS")
    if not units or start < 0 or end < 0:
        raise SystemExit(f"{path}: no UNITS or PINS section")
    scale = float(units.group(1))
    pins = []
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = block.split()[0]
        use = re.search(r"\+ USE (\w+)", block)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        shape = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if not (direction and shape and place):
            raise SystemExit(f"{path}: pin {name} has no direction, shape or place")
        pins.append((name, direction.group(1), shape.group(1),
                     int(place.group(1)) / scale, int(place.group(2)) / scale))
    if not pins:
        raise SystemExit(f"{path}: no signal pins")
    return pins


def main():
    parser = argparse.ArgumentParser(description="Signal pins of a placed level in order along its edges.")
    parser.add_argument("def_file")
    parser.add_argument("out_csv")
    args = parser.parse_args()
    pins = sorted(read_pins(args.def_file), key=lambda pin: (pin[4], pin[3]))
    with open(args.out_csv, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["pin", "direction", "layer", "x_um", "y_um"])
        for name, direction, layer, x, y in pins:
            writer.writerow([name, direction, layer, f"{x:.3f}", f"{y:.3f}"])
    print(f"{args.out_csv}: {len(pins)} pins")


if __name__ == "__main__":
    sys.exit(main())
