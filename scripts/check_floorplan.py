#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# TARGETS
SLICE_UTILIZATION_PCT = 50.0
CHANNEL_MAX_UM = 12.0
SLICE_TOP_LAYER = "M5"
TOP_TOP_LAYER = "M7"
DSP_SHARE = 1.0 / 3.0
M7_PITCH = 0.064
M7_OFFSET = 0.016
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def layer_index(name):
    return LAYERS.index(name)


# SETTINGS
def read_settings(level):
    settings = {}
    pattern = re.compile(r"^set (\w+) (\{[^}]*\}|\S+)\s*$")
    for line in (ROOT / "flow" / f"{level}.tcl").read_text().splitlines():
        match = pattern.match(line.strip())
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def number(settings, name):
    return float(settings[name])


# LEF
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_pins(paths):
    """Signal pin shapes of every block macro: {macro: [(pin, layer, rect in um)]}."""
    pins = {}
    for path in paths:
        macro = pin = layer = None
        block = False
        shapes = []
        use = "SIGNAL"
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, block, found = words[1], False, []
            elif macro and pin is None and words[:2] == ["CLASS", "BLOCK"]:
                block = True
            elif macro and words[0] == "PIN":
                pin, use, layer, shapes = words[1], "SIGNAL", None, []
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                shapes.append((layer, tuple(float(value) for value in words[-4:])))
            elif pin and words[:2] == ["END", pin]:
                if use not in ("POWER", "GROUND"):
                    found.extend((pin, shape_layer, rect) for shape_layer, rect in shapes)
                pin = None
            elif macro and words[:2] == ["END", macro]:
                if block:
                    pins[macro] = found
                macro = None
    return pins


def read_layer_directions():
    directions = {}
    layer = None
    for line in (KIT / "lef" / "asap7_tech_1x_201209.lef").read_text().splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif layer and words[:1] == ["DIRECTION"]:
            directions[layer] = words[1]
        elif words[:1] == ["END"]:
            layer = None
    return directions


def lef_paths(level):
    paths = [KIT / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef", KIT / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef"]
    if level == "fsync_slice":
        paths.append(KIT / "lef" / "fakeram_256x64.lef")
    else:
        paths += [KIT / "lef" / "fakeram7_256x32.lef", KIT / "lef" / "fakeregfile_128x64.lef",
                  ROOT / "views" / "thermal_droop_sensor.lef",
                  ROOT / "build" / "fsync_slice" / "views" / "fsync_slice.lef"]
    return paths


# DEF
class Design:
    def __init__(self, text):
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(value) / self.units for value in re.search(
            r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = tuple(die)
        self.components = {}
        self.raw_locations = {}
        for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);\s*$", section(text, "COMPONENTS"), re.M):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            if place:
                status, x, y, orient = place.groups()
                location = (float(x) / self.units, float(y) / self.units)
                self.raw_locations[name] = (int(x), int(y))
            else:
                status, location, orient = "UNPLACED", None, None
            self.components[name] = {"master": master, "status": status, "location": location, "orient": orient}
        self.pins = {}
        for chunk in section(text, "PINS").split("\n    - ")[1:]:
            name = chunk.split()[0]
            special = "+ SPECIAL" in chunk
            layers = re.findall(r"\+ LAYER (\w+)", chunk)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", chunk)
            location = (float(place.group(1)) / self.units, float(place.group(2)) / self.units) if place else None
            shape = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", chunk)
            self.pins[name] = {"special": special, "layers": layers, "location": location,
                               "raw": (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None,
                               "shape": (shape.group(1), tuple(int(value) for value in shape.groups()[1:])) if shape else None}
        self.tracks = {}
        for axis, start, count, step, layer in re.findall(
                r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+) ;", text, re.M):
            self.tracks.setdefault((layer, axis), []).append((int(start), int(count), int(step)))
        self.layer_blockages = []
        self.placement_blockages = []
        for match in re.finditer(r"- (LAYER (\w+)|PLACEMENT)[^(]*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 section(text, "BLOCKAGES")):
            box = tuple(float(value) / self.units for value in match.groups()[2:])
            if match.group(2):
                self.layer_blockages.append((match.group(2), box))
            else:
                self.placement_blockages.append(box)
        self.nets = {}
        for chunk in section(text, "NETS").split("\n    - ")[1:]:
            name = chunk.split()[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", chunk)
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d|Pad) ", section(text, "SPECIALNETS")))


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    return "\n" + match.group(1) if match else ""


def oriented_size(size, orient):
    width, height = size
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def box_of(design, sizes, name):
    component = design.components[name]
    width, height = oriented_size(sizes[component["master"]], component["orient"])
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.001):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


# CHECKS
class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


def check_scan_flops(report, design):
    plain = [name for name, component in design.components.items()
             if is_flop(component["master"]) and not component["master"].startswith("SDF")]
    latches = [name for name, component in design.components.items()
               if component["master"].startswith(("DHL", "DLL")) and not name.startswith("scan_lockup_")]
    scan = sum(1 for component in design.components.values() if component["master"].startswith("SDF"))
    report.check("scan flops", not plain and not latches,
                 f"{scan} scan flops, {len(plain)} plain flops{' (' + plain[0] + ' first)' if plain else ''}, "
                 f"{len(latches)} latches outside the lockup positions")


def trace_chains(design, chains):
    """Walks each chain back from its scan output; returns flops per chain and faults."""
    drivers = {}
    for net, pins in design.nets.items():
        for instance, pin in pins:
            drivers.setdefault(net, [])
            if instance == "PIN" or pin in ("QN", "Q", "Y") or re.match(r"scan_out\[\d+\]$", pin):
                drivers[net].append((instance, pin))
    net_of = {}
    for net, pins in design.nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net

    def driver_of(sink):
        net = net_of.get(sink)
        if net is None:
            return None
        for instance, pin in drivers.get(net, []):
            if (instance, pin) == sink:
                continue
            if instance == "PIN" and pin == net and net.startswith("scan_out"):
                continue
            return instance, pin
        return None

    results = []
    for scan_in, scan_out in chains:
        flops = []
        faults = []
        sink = ("PIN", scan_out)
        for _ in range(100000):
            source = driver_of(sink)
            if source is None:
                faults.append(f"no driver for {sink[0]}/{sink[1]}")
                break
            instance, pin = source
            if instance == "PIN":
                if pin != scan_in:
                    faults.append(f"reaches port {pin}, not {scan_in}")
                break
            master = design.components[instance]["master"]
            if master.startswith("SDF"):
                flops.append(instance)
                sink = (instance, "SI")
            elif master.startswith("DLL"):
                sink = (instance, "D")
            elif master == "fsync_slice":
                sink = (instance, pin.replace("scan_out", "scan_in"))
            elif master.startswith(("BUF", "INV", "HB")):
                sink = (instance, "A")
            else:
                faults.append(f"{instance} ({master}) breaks the chain")
                break
        results.append((flops, faults))
    return results


def check_chains(report, design, chains):
    results = trace_chains(design, chains)
    seen = {}
    for (scan_in, scan_out), (flops, faults) in zip(chains, results):
        for flop in flops:
            seen[flop] = seen.get(flop, 0) + 1
        report.check(f"chain {scan_in}", not faults and flops,
                     f"{len(flops)} flops to {scan_out}" + (f"; {faults[0]}" if faults else ""))
    scan = {name for name, component in design.components.items() if component["master"].startswith("SDF")}
    missing = scan - set(seen)
    twice = [flop for flop, count in seen.items() if count > 1]
    report.check("chains cover all", not missing and not twice,
                 f"{len(scan) - len(missing)} of {len(scan)} scan flops in a chain, {len(twice)} in two")


def check_layers(report, settings, design, top_layer):
    low, high = settings["signal_layers"].split("-")
    report.check("signal layers", layer_index(high) <= layer_index(top_layer),
                 f"the flow routes signals on {low} to {high}, the target is up to {top_layer}")
    pin_layers = {layer for pin in design.pins.values() if not pin["special"] for layer in pin["layers"]}
    bad = [layer for layer in pin_layers if layer_index(layer) > layer_index(top_layer)]
    report.check("pin layers", not bad, f"signal pins on {', '.join(sorted(pin_layers))}")


def utilization(design, sizes, core):
    area = 0.0
    for component in design.components.values():
        master = component["master"]
        if master.startswith(("FILLER", "DECAP")) and component["status"] != "FIXED":
            continue
        width, height = sizes[master]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100.0 * area / core_area


def core_box(design, settings):
    margin = number(settings, "core_margin")
    return (design.die[0] + margin, design.die[1] + margin, design.die[2] - margin, design.die[3] - margin)


def on_track(design, layer, direction, twice_centre):
    """True if a pin centre (in half database units) lies on a preferred-direction track of its layer."""
    axis = "X" if direction == "VERTICAL" else "Y"
    patterns = design.tracks.get((layer, axis))
    if not patterns:
        raise ValueError(f"the DEF has no {axis} tracks on {layer}")
    for start, count, step in patterns:
        offset = twice_centre - 2 * start
        if offset % (2 * step) == 0 and 0 <= offset // (2 * step) < count:
            return True
    return False


def placed_rect(design, name, rect, size):
    """A macro pin rectangle (um, macro frame) in the level's database units."""
    units = design.units
    x0, y0, x1, y1 = (round(value * units) for value in rect)
    width, height = (round(value * units) for value in size)
    origin_x, origin_y = design.raw_locations[name]
    orient = design.components[name]["orient"]
    flips = {"N": (False, False), "FN": (True, False), "FS": (False, True), "S": (True, True)}
    if orient not in flips:
        raise ValueError(f"{name} stands {orient}, which the check does not take")
    flip_x, flip_y = flips[orient]
    if flip_x:
        x0, x1 = width - x1, width - x0
    if flip_y:
        y0, y1 = height - y1, height - y0
    return (origin_x + x0, origin_y + y0, origin_x + x1, origin_y + y1)


def check_pin_tracks(report, design, sizes, pins, directions):
    """Every signal pin of each macro or block, and of the level itself, on a track of its layer."""
    macros = sorted({component["master"] for component in design.components.values() if component["master"] in pins})
    if not macros:
        report.check("macro pins on tracks", False, "no macro with pins found in the design")
    for master in macros:
        names = sorted(name for name, component in design.components.items() if component["master"] == master)
        total = 0
        off = []
        for name in names:
            for pin, layer, rect in pins[master]:
                total += 1
                box = placed_rect(design, name, rect, sizes[master])
                direction = directions[layer]
                twice = box[0] + box[2] if direction == "VERTICAL" else box[1] + box[3]
                if not on_track(design, layer, direction, twice):
                    off.append(f"{name}/{pin} on {layer} at {twice / 2 / design.units:.4f} um")
        report.check(f"pins on tracks, {master}", total and not off,
                     f"{total - len(off)} of {total} signal pins of {len(names)} placed on a preferred track"
                     + (f"; {off[0]} is not" if off else ""))
    total = 0
    off = []
    for name, pin in design.pins.items():
        if pin["special"]:
            continue
        total += 1
        if not pin["raw"] or not pin["shape"] or pin["raw"][2] != "N":
            off.append(f"{name} has no placed shape the check can read")
            continue
        x, y, _ = pin["raw"]
        layer, (x0, y0, x1, y1) = pin["shape"]
        direction = directions[layer]
        twice = 2 * x + x0 + x1 if direction == "VERTICAL" else 2 * y + y0 + y1
        if not on_track(design, layer, direction, twice):
            off.append(f"{name} on {layer} at {twice / 2 / design.units:.4f} um")
    report.check("pins on tracks, ports", total and not off,
                 f"{total - len(off)} of {total} signal ports on a preferred track" + (f"; {off[0]} is not" if off else ""))


def check_slice(design, settings, sizes, pins, directions):
    report = Report()
    core = core_box(design, settings)

    # UTILIZATION
    used = utilization(design, sizes, core)
    report.check("utilization", used <= SLICE_UTILIZATION_PCT,
                 f"{used:.1f}% of the core, target at most {SLICE_UTILIZATION_PCT:.0f}%")

    # PINS
    depth = number(settings, "pin_depth")
    signal = {name: pin for name, pin in design.pins.items() if not pin["special"]}
    off_edge = [name for name, pin in signal.items()
                if pin["location"] is None or pin["location"][1] > depth
                or pin["layers"] != [settings["pin_layer"]]]
    report.check("pin side", not off_edge,
                 f"{len(signal) - len(off_edge)} of {len(signal)} signal pins on the south (spine) edge on "
                 f"{settings['pin_layer']}" + (f"; {off_edge[0]} is not" if off_edge else ""))

    # SRAMS
    srams = sorted(name for name, component in design.components.items()
                   if component["master"] == settings["sram_master"])
    boxes = {name: box_of(design, sizes, name) for name in srams}
    faults = []
    for name in srams:
        box = boxes[name]
        orient = design.components[name]["orient"]
        if not -0.001 < core[3] - box[3] < 0.048:
            faults.append(f"{name} is not within one M4 pitch of the north core edge")
        if orient not in ("N", "FN"):
            faults.append(f"{name} stands {orient}")
            continue
        # The pins are on the west edge at N and on the east edge at FN.
        pin_x = box[0] if orient == "N" else box[2]
        facing = [other for other in boxes.values() if other is not box and overlaps(
            (min(pin_x, pin_x + (-10 if orient == "N" else 10)), box[1], max(pin_x, pin_x + (-10 if orient == "N" else 10)), box[3]), other)]
        room = pin_x - core[0] if orient == "N" else core[2] - pin_x
        if facing or room < 10:
            faults.append(f"{name} turns its pins to {'a macro' if facing else 'the core edge'}")
    report.check("sram placement", len(srams) == 4 and not faults,
                 f"{len(srams)} SRAMs, at the north edge, pins into channels" + (f"; {faults[0]}" if faults else ""))

    # PINS ON TRACKS
    check_pin_tracks(report, design, sizes, pins, directions)

    # SCAN
    check_scan_flops(report, design)
    chains = [(f"scan_in[{index}]", f"scan_out[{index}]") for index in range(int(settings["scan_chains"]))]
    check_chains(report, design, chains)

    # LAYERS
    check_layers(report, settings, design, SLICE_TOP_LAYER)
    supply_high = max(design.special_layers, key=layer_index) if design.special_layers else "M1"
    report.check("supply layers", layer_index(supply_high) <= layer_index(SLICE_TOP_LAYER),
                 f"supply wires up to {supply_high}")
    return report


def check_top(design, settings, sizes, pins, directions):
    report = Report()
    die = design.die

    # SLICES
    slices = sorted(name for name, component in design.components.items()
                    if component["master"] == settings["slice_master"])
    boxes = {name: box_of(design, sizes, name) for name in slices}
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    expected = {0: ("north", "west", "N"), 1: ("south", "west", "FS"), 2: ("north", "east", "N"), 3: ("south", "east", "FS")}
    faults = []
    for index, name in enumerate(slices):
        box = boxes[name]
        row = "north" if box[1] > middle_y else "south"
        column = "east" if box[0] > middle_x else "west"
        orient = design.components[name]["orient"]
        if (row, column, orient) != expected.get(index):
            faults.append(f"{name} stands {row}-{column} {orient}")
    report.check("slice placement", len(slices) == 4 and not faults,
                 "S0 north-west, S1 south-west MX, S2 north-east, S3 south-east MX"
                 + (f"; {faults[0]}" if faults else ""))
    if len(slices) != 4:
        return report
    north_channel = boxes[slices[2]][0] - boxes[slices[0]][2]
    south_channel = boxes[slices[3]][0] - boxes[slices[1]][2]
    report.check("channels", 0 < north_channel <= CHANNEL_MAX_UM and 0 < south_channel <= CHANNEL_MAX_UM,
                 f"north {north_channel:.3f} um, south {south_channel:.3f} um, at most {CHANNEL_MAX_UM:.0f}")
    spine = (die[0], boxes[slices[1]][3], die[2], boxes[slices[0]][1])
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.check("outline", abs(aspect - 1.25) < 0.005, f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {aspect:.4f}:1")

    # SENSOR KEEP-OUT
    sensor = next((name for name, component in design.components.items()
                   if component["master"] == settings["sensor_master"]), None)
    halo = number(settings, "sensor_halo")
    box = box_of(design, sizes, sensor)
    keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    spine_centre = ((spine[0] + spine[2]) / 2, (spine[1] + spine[3]) / 2)
    report.check("sensor site", abs(centre[0] - spine_centre[0]) < 1 and abs(centre[1] - spine_centre[1]) < 1,
                 f"centre at ({centre[0]:.2f}, {centre[1]:.2f}), spine centre at "
                 f"({spine_centre[0]:.2f}, {spine_centre[1]:.2f})")
    intruders = [name for name, component in design.components.items()
                 if name != sensor and component["location"] and component["master"] in sizes
                 and overlaps(box_of(design, sizes, name), keepout)]
    report.check("sensor halo empty", not intruders,
                 f"{len(intruders)} cells within {halo:g} um of the sensor" + (f", {intruders[0]} first" if intruders else ""))
    report.check("sensor placement blockage", any(covers(blockage, keepout) for blockage in design.placement_blockages),
                 "a placement blockage covers the sensor and its halo")
    blocked = settings["sensor_blocked_layers"].split()
    missing = [layer for layer in blocked
               if not any(name == layer and covers(rect, keepout) for name, rect in design.layer_blockages)]
    report.check("sensor routing blockage", blocked == ["M1", "M2", "M3", "M4"] and not missing,
                 f"routing blockages on {', '.join(blocked)} over the sensor and its halo"
                 + (f"; none on {', '.join(missing)}" if missing else ""))

    # SPINE MACROS
    def centre_x(name):
        macro_box = box_of(design, sizes, name)
        return (macro_box[0] + macro_box[2]) / 2
    scores = [name for name, component in design.components.items() if component["master"] == settings["score_master"]]
    regfiles = [name for name, component in design.components.items() if component["master"] == settings["regfile_master"]]
    inside_spine = all(covers(spine, box_of(design, sizes, name)) for name in scores + regfiles)
    report.check("spine macros", len(scores) == 1 and len(regfiles) == 2 and inside_spine
                 and all(centre_x(name) < centre[0] for name in scores)
                 and all(centre_x(name) > centre[0] for name in regfiles),
                 "score table west of the sensor, register files east of it, all within the spine")

    # PINS
    def pins_matching(pattern):
        return [name for name in design.pins if re.match(pattern, name) and not design.pins[name]["special"]]
    depth = 1.0
    groups = [
        ("west pins", r"rx_", lambda x, y: x <= depth and spine[1] <= y <= spine[3]),
        ("east pins", r"tx_", lambda x, y: x >= die[2] - depth and spine[1] <= y <= spine[3]),
        ("north pins", r"cfg_", lambda x, y: y >= die[3] - depth and boxes[slices[0]][2] <= x <= boxes[slices[2]][0]),
        ("south pins", r"(clk|rst_n|sensor_rst_n|test_mode|scan_en|scan_in|scan_out)",
         lambda x, y: y <= depth and boxes[slices[1]][2] <= x <= boxes[slices[3]][0]),
    ]
    for label, pattern, inside in groups:
        names = pins_matching(pattern)
        wrong = [name for name in names if design.pins[name]["location"] is None or not inside(*design.pins[name]["location"])]
        report.check(label, names and not wrong, f"{len(names) - len(wrong)} of {len(names)} {pattern} pins in place"
                     + (f"; {wrong[0]} is not" if wrong else ""))

    # PINS ON TRACKS
    check_pin_tracks(report, design, sizes, pins, directions)

    # M7 SHARE
    stripes = [rect for name, rect in design.layer_blockages if name == settings["dsp_layer"]]
    full_height = all(rect[1] <= die[1] + 0.001 and rect[3] >= die[3] - 0.001 for rect in stripes)
    tracks = int((die[2] - M7_OFFSET) / M7_PITCH) + 1
    blocked_tracks = sum(1 for index in range(tracks)
                         if any(rect[0] <= M7_OFFSET + index * M7_PITCH <= rect[2] for rect in stripes))
    share = blocked_tracks / tracks
    report.check("M7 share", stripes and full_height and share >= DSP_SHARE - 0.005,
                 f"{blocked_tracks} of {tracks} M7 tracks blocked over the full height ({100 * share:.1f}%)")

    # SCAN
    check_scan_flops(report, design)
    chains = [(f"scan_in[{index}]", f"scan_out[{index}]") for index in range(int(settings["scan_chains"]))]
    check_chains(report, design, chains)
    lockups = sum(1 for name, component in design.components.items() if component["master"].startswith("DLL"))
    report.check("lockup latches", lockups == len(chains), f"{lockups} lockup latches for {len(chains)} chains into slices")

    # LAYERS
    check_layers(report, settings, design, TOP_TOP_LAYER)

    # UTILIZATION
    used = utilization(design, sizes, core_box(design, settings))
    print(f"NOTE utilization: {used:.1f}% of the core, slices included")
    return report


def run_checks(level, def_path):
    settings = read_settings(level)
    sizes = read_lef_sizes(lef_paths(level))
    pins = read_lef_pins(lef_paths(level))
    directions = read_layer_directions()
    design = Design(Path(def_path).read_text())
    if level == "fsync_slice":
        return check_slice(design, settings, sizes, pins, directions)
    return check_top(design, settings, sizes, pins, directions)


# BROKEN COPIES
def break_design(kind, text):
    """Returns a copy of the DEF text with one deliberate fault."""
    if kind == "plain-flop":
        return re.sub(r"( - \S+ )SDFHx1_ASAP7_75t_L ", r"\1DFFHQNx1_ASAP7_75t_L ", text, count=1)
    if kind == "pin-side":
        die_top = re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\d+) \)", text).group(1)
        return re.sub(r"(- in_data\[0\] .*?\+ (?:PLACED|FIXED) \( \d+ )\d+( \))",
                      rf"\g<1>{int(die_top) - 250}\2", text, count=1, flags=re.S)
    if kind == "sram-turned":
        return re.sub(r"( fakeram_256x64 \+ \w+ \( \d+ \d+ \) )FN", r"\1N", text, count=1)
    if kind == "utilization":
        components = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
        extra = "".join(f"    - extra_{index} DECAPx10_ASAP7_75t_L + FIXED ( 540 540 ) N ;\n" for index in range(30000))
        text = text.replace(components.group(0), f"COMPONENTS {int(components.group(1)) + 30000} ;\n" + extra.rstrip("\n"), 1)
        return text
    if kind == "broken-chain":
        return re.sub(r" \( (\S+) SI \)", "", text, count=1)
    if kind == "sensor-halo":
        sensor = re.search(r"- u_sensor thermal_droop_sensor \+ \w+ \( (\d+) (\d+) \)", text)
        return re.sub(r"(- \S+ INVx1_ASAP7_75t_L \+ PLACED \( )\d+ \d+( \))",
                      rf"\g<1>{int(sensor.group(1)) - 1000} {sensor.group(2)}\2", text, count=1)
    if kind == "m7-share":
        return re.sub(r"    - LAYER M7 RECT [^\n]*\n", "", text, count=6)
    if kind == "slice-not-mirrored":
        return re.sub(r"(- u_slice1 fsync_slice \+ \w+ \( \d+ \d+ \) )FS", r"\1N", text, count=1)
    if kind in ("sram-off-grid", "slice-off-grid"):
        # One manufacturing-grid step (1 nm) off the tracks.
        master = "fakeram_256x64" if kind == "sram-off-grid" else "fsync_slice"
        axis = 1 if kind == "sram-off-grid" else 0
        def moved(match):
            values = [int(match.group(2)), int(match.group(3))]
            values[axis] += 1
            return f"{match.group(1)}( {values[0]} {values[1]} )"
        pattern = rf"(- \S+ {master} \+ (?:PLACED|FIXED|FIRM) )\( (\d+) (\d+) \)"
        return re.sub(pattern, moved, text, count=1)
    if kind == "sensor-m3":
        return re.sub(r"    - LAYER M3 RECT [^\n]*\n", "", text, count=1)
    raise ValueError(kind)


BREAKS = {
    "fsync_slice": ["plain-flop", "pin-side", "sram-turned", "utilization", "broken-chain", "sram-off-grid"],
    "fsync_top": ["plain-flop", "broken-chain", "sensor-halo", "m7-share", "slice-not-mirrored", "sensor-m3",
                  "slice-off-grid"],
}


def self_test(level, def_path):
    """Runs the check on broken copies; each copy must fail."""
    text = Path(def_path).read_text()
    folder = ROOT / "build" / level / "broken"
    folder.mkdir(parents=True, exist_ok=True)
    original = subprocess.run([sys.executable, __file__, level, "--def", str(def_path)], capture_output=True, text=True)
    known = {line.split(":")[0] for line in original.stdout.splitlines() if line.startswith("FAIL")}
    caught = 0
    for kind in BREAKS[level]:
        broken = break_design(kind, text)
        if broken == text:
            print(f"FAIL {kind}: the copy could not be broken")
            continue
        path = folder / f"{kind}.def"
        path.write_text(broken)
        result = subprocess.run([sys.executable, __file__, level, "--def", str(path)], capture_output=True, text=True)
        # Only a failure that the placed design itself does not show counts.
        failures = [line for line in result.stdout.splitlines()
                    if line.startswith("FAIL") and line.split(":")[0] not in known]
        ok = result.returncode != 0 and failures
        print(f"{'PASS' if ok else 'FAIL'} {kind}: the check "
              + (f"fails as it must ({failures[0][5:]})" if ok else "passes a broken copy"))
        caught += bool(ok)
    missed = len(BREAKS[level]) - caught
    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description="Checks a placed level against the floorplan and scan targets.")
    parser.add_argument("level", choices=["fsync_slice", "fsync_top"])
    parser.add_argument("--def", dest="def_path", help="placed DEF (default build/LEVEL/place.def)")
    parser.add_argument("--self-test", action="store_true", help="check broken copies, each of which must fail")
    args = parser.parse_args()
    def_path = args.def_path or ROOT / "build" / args.level / "place.def"
    if not Path(def_path).exists():
        print(f"FAIL {args.level}: {def_path} does not exist")
        print("0 passed, 1 failed")
        return 1
    if args.self_test:
        return self_test(args.level, def_path)
    report = run_checks(args.level, def_path)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
