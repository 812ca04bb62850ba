#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
MACRO = "thermal_droop_sensor"
FLOW_HOME = os.environ.get("FLOW_HOME", "")
PDK_ROOT = os.environ.get("PDK_ROOT", "")
KIT = Path(FLOW_HOME) / "platforms" / "asap7"
TECHNOLOGY = KIT / "KLayout" / "asap7.lyt"
TECH_LEF = KIT / "lef" / "asap7_tech_1x_201209.lef"
STREAM_MAP = Path(PDK_ROOT) / "asap7" / "cdslib" / "asap7_TechLib_10" / "asap7_fromAPR.layermap"
SUPPLIES = ("POWER", "GROUND")


class Problem(Exception):
    pass


def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise Problem(f"{where}: '{word}' is not a number") from None


# SENSOR VIEW
class Words:
    def __init__(self, path):
        if not Path(path).is_file():
            raise Problem(f"{shown(path)} is missing")
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())
        self.items = text.replace(";", " ; ").split()
        self.position = 0
        self.path = shown(path)

    def next(self, where):
        if self.position >= len(self.items):
            raise Problem(f"{self.path} ends inside {where}")
        self.position += 1
        return self.items[self.position - 1]

    def statement(self, where):
        """The words up to the next semicolon."""
        words = []
        while (word := self.next(where)) != ";":
            words.append(word)
        return words


def read_geometry(words, where):
    """RECT and POLYGON shapes of a PORT or OBS, each (layer, [(x, y)], is_box), up to its END."""
    shapes, layer = [], None
    while (word := words.next(where)) != "END":
        statement = words.statement(where)
        if word == "LAYER":
            layer = statement[0] if statement else None
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                raise Problem(f"{where}: a {word} comes before any LAYER")
            if statement[:1] == ["MASK"]:
                statement = statement[2:]
            values = [number(value, where) for value in statement]
            if word == "RECT" and len(values) != 4 or word == "POLYGON" and (len(values) < 6 or len(values) % 2):
                raise Problem(f"{where}: a {word} with {len(values)} coordinates")
            if word == "RECT":
                left, right = sorted(values[0::2])
                bottom, top = sorted(values[1::2])
                points = [(left, bottom), (right, top)]
            else:
                points = list(zip(values[0::2], values[1::2]))
            shapes.append((layer, points, word == "RECT"))
        elif word != "CLASS":
            raise Problem(f"{where}: {word} shapes are not supported")
    return shapes


def read_pin(words, pins, macro):
    name = words.next(f"a PIN of {macro}")
    where = f"pin {name}"
    if name in pins:
        raise Problem(f"{where} is defined twice")
    pin = {"use": "SIGNAL", "shapes": []}
    while True:
        word = words.next(where)
        if word == "END":
            if words.next(where) != name:
                raise Problem(f"{where} does not end with END {name}")
            break
        if word == "PORT":
            pin["shapes"] += read_geometry(words, f"{where} PORT")
            continue
        statement = words.statement(where)
        if word == "USE" and statement:
            pin["use"] = statement[0]
    pins[name] = pin


def read_macro(path, name):
    words = Words(path)
    while words.position < len(words.items) - 1:
        if words.items[words.position] == "MACRO" and words.items[words.position + 1] == name:
            break
        words.position += 1
    else:
        raise Problem(f"{words.path} has no MACRO {name}")
    words.position += 2
    macro = {"size": None, "origin": (0.0, 0.0), "foreign": None, "pins": {}, "obstructions": []}
    while True:
        word = words.next(f"MACRO {name}")
        if word == "END":
            if words.next(f"MACRO {name}") != name:
                raise Problem(f"MACRO {name} holds an END of something else")
            break
        if word == "PIN":
            read_pin(words, macro["pins"], name)
        elif word == "OBS":
            macro["obstructions"] += read_geometry(words, f"OBS of {name}")
        else:
            statement = words.statement(f"{word} of {name}")
            if word == "SIZE":
                if len(statement) != 3 or statement[1] != "BY":
                    raise Problem(f"SIZE of {name} does not parse")
                macro["size"] = (number(statement[0], "SIZE"), number(statement[2], "SIZE"))
            elif word == "ORIGIN":
                macro["origin"] = tuple(number(value, "ORIGIN") for value in statement[:2])
            elif word == "FOREIGN":
                macro["foreign"] = statement
    if macro["size"] is None:
        raise Problem(f"MACRO {name} has no SIZE")
    return macro


# LAYER NUMBERS
def read_stream_map(path):
    """The kit's stream map for placed and routed layouts: {(layer, purpose): (number, datatype)}."""
    if not Path(path).is_file():
        raise Problem(f"{shown(path)} is missing")
    entries = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 4 or not (words[2].isdigit() and words[3].isdigit()):
            raise Problem(f"{shown(path)}: the line '{line.strip()}' does not parse")
        if words[0] == "NAME":
            layer, _, purpose = words[1].partition("/")
            entries[layer, f"NAME {purpose}"] = (int(words[2]), int(words[3]))
        else:
            entries[words[0], words[1]] = (int(words[2]), int(words[3]))
    return entries


def read_technology(path):
    if not Path(path).is_file():
        raise Problem(f"{shown(path)} is missing")
    technology = db.Technology()
    technology.load(str(path))
    # Each step is held in a name, since KLayout frees a temporary's parts.
    options = technology.load_layout_options
    config = options.lefdef_config
    layer_map = config.layer_map
    numbers = {}
    for line in layer_map.to_string().splitlines():
        name = line.split(" : ")[0].strip()
        target = layer_map.mapping(layer_map.logical(db.LayerInfo(name)))
        numbers[name] = (target.layer, target.datatype)
    return technology.dbu, numbers.get


def read_grid(path):
    if not Path(path).is_file():
        raise Problem(f"{shown(path)} is missing")
    found = re.search(r"^\s*MANUFACTURINGGRID\s+([\d.]+)\s*;", Path(path).read_text(), re.M)
    if not found:
        raise Problem(f"{shown(path)} gives no MANUFACTURINGGRID")
    return float(found.group(1))


def layer_numbers(layer, stream, mapped):
    """Metal, pin and label numbers of a LEF layer, which the two maps must give alike."""
    # Labels go on the pin purpose, where the stream map puts the names of LEF
    # pins and where the kit's own cells carry theirs.
    purposes = {"metal": (layer, "LEFPIN"), "pin": (layer, "PIN"), "label": (layer, "NAME LEFPIN")}
    numbers = {}
    for role, key in purposes.items():
        if key not in stream:
            raise Problem(f"layer {layer}: the kit's stream map has no {key[1]} entry, so its {role} layer is unknown")
        numbers[role] = stream[key]
    # The top's GDS is streamed with the technology's map, so the abstract's
    # metal must land on the same numbers as the top's wires.
    for role, name in (("metal", layer), ("pin", f"{layer}.PIN")):
        if mapped(name) is None:
            raise Problem(f"layer {layer}: the technology's layer map has no {name}")
        if mapped(name) != numbers[role]:
            raise Problem(f"layer {layer}: the maps disagree on the {role} layer, "
                          f"{'/'.join(map(str, numbers[role]))} in the stream map and "
                          f"{'/'.join(map(str, mapped(name)))} in the technology")
    return numbers


# CHECKS OF THE VIEW
def on_grid(value, grid):
    return abs(value / grid - round(value / grid)) < 1e-6


def check_view(macro, grid):
    width, height = macro["size"]
    if not (width > 0 and height > 0):
        raise Problem(f"SIZE {width} BY {height} is empty")
    if macro["origin"] != (0.0, 0.0):
        raise Problem(f"ORIGIN {macro['origin']} is not supported, only 0 0")
    foreign = macro["foreign"]
    if foreign and (foreign[0] != MACRO or any(number(value, "FOREIGN") != 0 for value in foreign[1:3])):
        raise Problem(f"FOREIGN {' '.join(foreign)} is not supported, only {MACRO} at 0 0")
    if not macro["pins"]:
        raise Problem(f"MACRO {MACRO} has no PIN")
    for name, pin in macro["pins"].items():
        if not pin["shapes"]:
            raise Problem(f"pin {name} has no shape")
        for layer, points, _ in pin["shapes"]:
            xs, ys = [x for x, _ in points], [y for _, y in points]
            if any(not on_grid(value, grid) for value in xs + ys):
                raise Problem(f"pin {name} on {layer}: a corner is off the {grid} um manufacturing grid")
            if min(xs) == max(xs) or min(ys) == max(ys):
                raise Problem(f"pin {name} on {layer}: a shape without area")
            if min(xs) < 0 or min(ys) < 0 or max(xs) > width or max(ys) > height:
                raise Problem(f"pin {name} on {layer}: a shape lies outside the {width} x {height} um boundary")


# ABSTRACT
def polygon(points, is_box, dbu):
    def units(value):
        return round(value / dbu)
    if is_box:
        return db.Polygon(db.Box(*(units(value) for point in points for value in point)))
    return db.Polygon([db.Point(units(x), units(y)) for x, y in points])


def label_point(shape):
    return shape.decompose_trapezoids()[0].bbox().center()


def build(macro, numbers, boundary, dbu, note):
    layout = db.Layout()
    layout.dbu = dbu
    cell = layout.cell(layout.add_cell(MACRO))
    width, height = macro["size"]
    boundary_layer = layout.layer(*boundary)
    cell.shapes(boundary_layer).insert(polygon([(0, 0), (width, height)], True, dbu))
    cell.shapes(boundary_layer).insert(db.Text(note, db.Trans(0, 0)))
    for name, pin in macro["pins"].items():
        for layer, points, is_box in pin["shapes"]:
            shape = polygon(points, is_box, dbu)
            cell.shapes(layout.layer(*numbers[layer]["metal"])).insert(shape)
            cell.shapes(layout.layer(*numbers[layer]["pin"])).insert(shape)
            cell.shapes(layout.layer(*numbers[layer]["label"])).insert(db.Text(name, db.Trans(label_point(shape))))
    return layout


def region_on(cell, number):
    layout = cell.layout()
    index = layout.find_layer(*number)
    return db.Region(cell.shapes(index)) if index is not None else db.Region()


def texts_on(cell, number):
    layout = cell.layout()
    index = layout.find_layer(*number)
    return [(shape.text_string, shape.text_pos) for shape in cell.shapes(index).each(db.Shapes.STexts)] \
        if index is not None else []


def read_back(path, macro, numbers, boundary, dbu):
    """The written file holds one cell with exactly the boundary, the pins and their labels."""
    layout = db.Layout()
    layout.read(str(path))
    names = [cell.name for cell in layout.each_cell()]
    if names != [MACRO]:
        raise Problem(f"the written file holds the cells {', '.join(names) or 'none'}, not {MACRO} alone")
    if abs(layout.dbu - dbu) > 1e-12:
        raise Problem(f"the written file's unit is {layout.dbu}, not {dbu}")
    cell = layout.cell(MACRO)
    drawn = {(info.layer, info.datatype) for info in map(layout.get_info, layout.layer_indexes())
             if not cell.shapes(layout.find_layer(info)).is_empty()}
    known = {boundary} | {value for layer in numbers.values() for value in layer.values()}
    if drawn - known:
        raise Problem(f"the written file draws on {', '.join(f'{a}/{b}' for a, b in sorted(drawn - known))} as well")
    width, height = macro["size"]
    if not (region_on(cell, boundary) ^ db.Region(polygon([(0, 0), (width, height)], True, dbu))).is_empty():
        raise Problem("the boundary read back is not the LEF's SIZE")
    wanted = {}
    for name, pin in macro["pins"].items():
        for layer, points, is_box in pin["shapes"]:
            wanted.setdefault(layer, []).append((name, polygon(points, is_box, dbu)))
    labels = 0
    for layer, shapes in wanted.items():
        expected = db.Region([shape for _, shape in shapes])
        for role in ("metal", "pin"):
            if not (region_on(cell, numbers[layer][role]) ^ expected).is_empty():
                raise Problem(f"{layer}: the {role} layer read back differs from the LEF's pin shapes")
        texts = texts_on(cell, numbers[layer]["label"])
        for name, shape in shapes:
            if not any(text == name and shape.inside(point) for text, point in texts):
                raise Problem(f"pin {name} on {layer}: no label read back inside its shape")
            labels += 1
    return labels


# RUN
def generate(args):
    macro = read_macro(args.lef, MACRO)
    grid = read_grid(args.tech_lef)
    dbu, mapped = read_technology(args.technology)
    stream = read_stream_map(args.stream_map)
    if not on_grid(grid, dbu):
        raise Problem(f"the {grid} um manufacturing grid is not a multiple of the {dbu} um database unit")
    check_view(macro, grid)
    boundary = mapped("BOUNDARY")
    if boundary is None:
        raise Problem("the technology's layer map has no BOUNDARY")
    layers = sorted({layer for pin in macro["pins"].values() for layer, _, _ in pin["shapes"]})
    numbers = {layer: layer_numbers(layer, stream, mapped) for layer in layers}

    # WRITE
    # Obstructions stay out. Drawn as metal, the M4 blockage would join the VDD
    # and VSS straps, and the lower ones would be judged as wires of the top.

    note = f"generated by scripts/sensor_gds.py from {shown(args.lef)}"
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    build(macro, numbers, boundary, dbu, note).write(str(out), options)
    labels = read_back(out, macro, numbers, boundary, dbu)

    # SUMMARY
    width, height = macro["size"]
    lines = [f"sensor GDS: {MACRO} {width:.3f} x {height:.3f} um from {shown(args.lef)}",
             f"  boundary {'/'.join(map(str, boundary))} (BOUNDARY in {shown(args.technology)})"]
    figures = {"pins": len(macro["pins"]), "pin_shapes": 0, "labels": labels}
    for layer in layers:
        pins = [(name, pin) for name, pin in macro["pins"].items() if any(shape[0] == layer for shape in pin["shapes"])]
        supply = sum(pin["use"] in SUPPLIES for _, pin in pins)
        count = sum(shape[0] == layer for _, pin in pins for shape in pin["shapes"])
        figures["pin_shapes"] += count
        figures[f"{layer}_pins"] = len(pins)
        figures[f"{layer}_supply_pins"] = supply
        text = {role: "/".join(map(str, value)) for role, value in numbers[layer].items()}
        lines.append(f"  {layer}: {len(pins) - supply} signal and {supply} supply pins, {count} shapes, "
                     f"metal {text['metal']}, pin {text['pin']}, label {text['label']}")
    obstructions = macro["obstructions"]
    figures["obstructions_not_drawn"] = len(obstructions)
    if obstructions:
        lines.append(f"  obstructions: {len(obstructions)} shapes on "
                     f"{', '.join(sorted({layer for layer, _, _ in obstructions}))} not drawn")
    lines.append(f"  wrote {shown(out)}: {figures['pins']} pins, {figures['pin_shapes']} shapes, "
                 f"{labels} labels read back")
    lines.append("sensor GDS: PASS")
    print("\n".join(lines))
    out.with_suffix(".figures").write_text("".join(f"{key} {value}\n" for key, value in figures.items()))


# BROKEN COPIES
# Each break names the pin whose block it edits (None for the whole file), the
# pattern and its replacement, and the words that the failure must hold.
LEF_BREAKS = {
    "pin-without-shape": ("valid", r"^\s*RECT [^\n]*\n", "", "has no shape"),
    "pin-without-port": ("start", r"^\s*PORT\n.*?^\s*END\n", "", "has no shape"),
    "unknown-layer": ("clk", r"LAYER M5 ;", "LAYER M15 ;", "stream map has no"),
    "pin-outside": ("temperature[9]", r"11\.784 13\.920", "12.024 13.920", "outside"),
    "off-grid": ("mode[0]", r"0\.240 13\.440", "0.2405 13.440", "manufacturing grid"),
    "pin-twice": ("droop[1]", r"droop\[1\]", "droop[0]", "defined twice"),
    "path-shape": ("mode[3]", r"RECT 1\.680 13\.440 1\.704 13\.920", "PATH 1.692 13.440 1.692 13.920", "not supported"),
    "macro-renamed": (None, rf"MACRO {MACRO}\b", f"MACRO {MACRO}_old", "no MACRO"),
}
MAP_BREAKS = {
    "no-label-layer": (None, r"^NAME[ \t]+M5/LEFPIN[^\n]*\n", "", "no NAME LEFPIN entry"),
    "maps-disagree": (None, r"^(M4\s+PIN\s+40\s+)251", r"\g<1>250", "maps disagree"),
}


def broken_copy(text, pin, pattern, replacement):
    def change(part):
        return re.sub(pattern, replacement, part, flags=re.M | re.S)
    if pin is None:
        return change(text)
    found = re.search(rf"^\s*PIN {re.escape(pin)}\n.*?^\s*END {re.escape(pin)}\n", text, re.M | re.S)
    if not found:
        return text
    return text[:found.start()] + change(found.group(0)) + text[found.end():]


def self_test(args):
    folder = Path(args.out).parent / "broken"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    lef_text = Path(args.lef).read_text()
    map_text = Path(args.stream_map).read_text()

    def run(name, lef, stream_map):
        command = [sys.executable, __file__, "--lef", str(lef), "--stream-map", str(stream_map),
                   "--technology", str(args.technology), "--tech-lef", str(args.tech_lef),
                   "--out", str(folder / f"{name}.gds")]
        result = subprocess.run(command, capture_output=True, text=True)
        output = (result.stdout + result.stderr).strip().splitlines()
        return result.returncode, output[-1] if output else "no output"

    passed = failed = 0
    status, last = run("reference", args.lef, args.stream_map)
    ok = status == 0
    print(f"{'PASS' if ok else 'FAIL'} reference: the real inputs {'pass' if ok else 'fail'} ({last})")
    passed, failed = passed + ok, failed + (not ok)

    cases = [(name, *entry, "lef") for name, entry in LEF_BREAKS.items()]
    cases += [(name, *entry, "map") for name, entry in MAP_BREAKS.items()]
    for name, pin, pattern, replacement, reason, kind in cases:
        source = lef_text if kind == "lef" else map_text
        broken = broken_copy(source, pin, pattern, replacement)
        if broken == source:
            print(f"FAIL {name}: the copy could not be broken")
            failed += 1
            continue
        path = folder / (f"{name}.lef" if kind == "lef" else f"{name}.layermap")
        path.write_text(broken)
        status, last = run(name, path if kind == "lef" else args.lef, path if kind == "map" else args.stream_map)
        ok = status == 1 and reason in last
        print(f"{'PASS' if ok else 'FAIL'} {name}: " + (f"fails as it must ({last})" if ok else
                                                         f"exit {status}, wanted a failure on '{reason}' ({last})"))
        passed, failed = passed + ok, failed + (not ok)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=f"Writes the layout abstract of {MACRO} from its LEF.")
    parser.add_argument("--lef", default=str(ROOT / "views" / f"{MACRO}.lef"))
    parser.add_argument("--out", default=str(ROOT / "build" / "sensor" / f"{MACRO}.gds"))
    parser.add_argument("--technology", default=str(TECHNOLOGY), help="KLayout technology with the LEF/DEF layer map")
    parser.add_argument("--stream-map", default=str(STREAM_MAP), help="the kit's layer map for routed layouts")
    parser.add_argument("--tech-lef", default=str(TECH_LEF))
    parser.add_argument("--self-test", action="store_true", help="broken inputs under build/sensor/broken, each of which must fail")
    args = parser.parse_args()
    if not FLOW_HOME or not PDK_ROOT:
        print("FAIL sensor GDS: FLOW_HOME and PDK_ROOT must be set")
        return 1
    if args.self_test:
        return self_test(args)
    try:
        generate(args)
    except Problem as problem:
        Path(args.out).unlink(missing_ok=True)
        Path(args.out).with_suffix(".figures").unlink(missing_ok=True)
        print(f"FAIL sensor GDS: {problem}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
