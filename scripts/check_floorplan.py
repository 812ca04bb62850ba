#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from layout_views import (CELL_LEFS, KIT, ROOT, TECH_LEF, Def, Lef, Report, SelfTest, ViewError, flow_settings, lef_macros,
                          contains, place_rect)

# TARGETS
SLICE_UTILIZATION_PCT = 50.0
CHANNEL_MAX_UM = 12.0
TOP_LAYER = {"fsync_slice": "M5", "fsync_top": "M7"}
DSP_SHARE = 1.0 / 3.0
M7_PITCH = 0.064
M7_OFFSET = 0.016
SLACK_UM = 0.001
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def lef_paths(level):
    if level == "fsync_slice":
        return CELL_LEFS + [KIT / "lef" / "fakeram_256x64.lef"]
    return CELL_LEFS + [KIT / "lef" / "fakeram7_256x32.lef", KIT / "lef" / "fakeregfile_128x64.lef",
                        ROOT / "views" / "thermal_droop_sensor.lef",
                        ROOT / "build" / "fsync_slice" / "views" / "fsync_slice.lef"]


# GEOMETRY
def box_of(design, macros, name):
    component = design.components[name]
    width, height = macros[component.master].size
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = design.location(component)
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_box(design, settings):
    margin = float(settings["core_margin"])
    return (design.die[0] + margin, design.die[1] + margin, design.die[2] - margin, design.die[3] - margin)


def utilization(design, macros, core):
    area = 0.0
    for component in design.components.values():
        if component.master.startswith(("FILLER", "DECAP")) and component.status != "FIXED":
            continue
        width, height = macros[component.master].size
        area += width * height
    return 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))


def of_master(design, master):
    return sorted(name for name, component in design.components.items() if component.master == master)


# SCAN
def check_scan_flops(report, design):
    masters = {name: component.master for name, component in design.components.items()}
    plain = [name for name, master in masters.items() if master.startswith("DFF")]
    latches = [name for name, master in masters.items()
               if master.startswith(("DHL", "DLL")) and not name.startswith("scan_lockup_")]
    scan = sum(1 for master in masters.values() if master.startswith("SDF"))
    report.check("scan flops", not plain and not latches,
                 f"{scan} scan flops, {len(plain)} plain flops{' (' + plain[0] + ' first)' if plain else ''}, "
                 f"{len(latches)} latches outside the lockup positions")


def trace_chain(design, drivers, net_of, scan_in, scan_out):
    """Walks a chain back from its scan output; returns its flops and faults."""
    def driver_of(sink):
        net = net_of.get(sink)
        for instance, pin in drivers.get(net, []):
            if (instance, pin) != sink and not (instance == "PIN" and pin == net and net.startswith("scan_out")):
                return instance, pin
        return None

    flops = []
    sink = ("PIN", scan_out)
    for _ in range(100000):
        source = driver_of(sink)
        if source is None:
            return flops, [f"no driver for {sink[0]}/{sink[1]}"]
        instance, pin = source
        if instance == "PIN":
            return flops, [] if pin == scan_in else [f"reaches port {pin}, not {scan_in}"]
        master = design.components[instance].master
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
            return flops, [f"{instance} ({master}) breaks the chain"]
    return flops, []


def check_chains(report, design, count):
    drivers = {}
    net_of = {}
    for net, pins in design.connections.items():
        drivers[net] = [(instance, pin) for instance, pin in pins if instance == "PIN" or pin in ("QN", "Q", "Y")
                        or re.match(r"scan_out\[\d+\]$", pin)]
        net_of.update({pin: net for pin in pins})
    seen = {}
    for index in range(count):
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        flops, faults = trace_chain(design, drivers, net_of, scan_in, scan_out)
        for flop in flops:
            seen[flop] = seen.get(flop, 0) + 1
        report.check(f"chain {scan_in}", not faults and flops,
                     f"{len(flops)} flops to {scan_out}" + (f"; {faults[0]}" if faults else ""))
    scan = {name for name, component in design.components.items() if component.master.startswith("SDF")}
    missing = scan - set(seen)
    twice = [flop for flop, number in seen.items() if number > 1]
    report.check("chains cover all", not missing and not twice,
                 f"{len(scan) - len(missing)} of {len(scan)} scan flops in a chain, {len(twice)} in two")


def check_layers(report, settings, design, top_layer):
    low, high = settings["signal_layers"].split("-")
    report.check("signal layers", LAYERS.index(high) <= LAYERS.index(top_layer),
                 f"the flow routes signals on {low} to {high}, the target is up to {top_layer}")
    pin_layers = {layer for pin in design.pins.values() if not pin.special for layer in pin.layers}
    bad = [layer for layer in pin_layers if LAYERS.index(layer) > LAYERS.index(top_layer)]
    report.check("pin layers", not bad, f"signal pins on {', '.join(sorted(pin_layers))}")


# PINS ON TRACKS
def on_track(design, layer, direction, twice_centre):
    """True if a pin centre (in half database units) lies on a preferred-direction track of its layer."""
    axis = "X" if direction == "VERTICAL" else "Y"
    patterns = design.tracks.get((layer, axis))
    if not patterns:
        raise ViewError(f"the DEF has no {axis} tracks on {layer}")
    for start, count, step in patterns:
        offset = twice_centre - 2 * start
        if offset % (2 * step) == 0 and 0 <= offset // (2 * step) < count:
            return True
    return False


def placed_rect(design, component, rect, size):
    """A macro pin rectangle (um, macro frame) in the level's database units."""
    return place_rect(tuple(round(value * design.units) for value in rect),
                      tuple(round(value * design.units) for value in size), component.origin, component.orient)


def check_pin_tracks(report, design, macros, directions):
    """Every signal pin of each block macro, and of the level itself, on a track of its layer."""
    blocks = {name for name, macro in macros.items() if macro.macro_class[:1] == ["BLOCK"]}
    used = sorted({component.master for component in design.components.values() if component.master in blocks})
    if not used:
        report.check("macro pins on tracks", False, "no macro with pins found in the design")
    for master in used:
        names = of_master(design, master)
        shapes = [(pin.name, layer, rect) for pin in macros[master].pins.values() if pin.use not in ("POWER", "GROUND")
                  for layer, rect in pin.shapes]
        off = []
        for name in names:
            for pin, layer, rect in shapes:
                box = placed_rect(design, design.components[name], rect, macros[master].size)
                twice = box[0] + box[2] if directions[layer] == "VERTICAL" else box[1] + box[3]
                if not on_track(design, layer, directions[layer], twice):
                    off.append(f"{name}/{pin} on {layer} at {twice / 2 / design.units:.4f} um")
        total = len(shapes) * len(names)
        report.check(f"pins on tracks, {master}", total and not off,
                     f"{total - len(off)} of {total} signal pins of {len(names)} placed on a preferred track"
                     + (f"; {off[0]} is not" if off else ""))
    ports = [pin for pin in design.pins.values() if not pin.special]
    off = []
    for pin in ports:
        if not pin.placement or not pin.shape or pin.placement[2] != "N":
            off.append(f"{pin.name} has no placed shape the check can read")
            continue
        x, y, _ = pin.placement
        layer, (x0, y0, x1, y1) = pin.shape
        twice = 2 * x + x0 + x1 if directions[layer] == "VERTICAL" else 2 * y + y0 + y1
        if not on_track(design, layer, directions[layer], twice):
            off.append(f"{pin.name} on {layer} at {twice / 2 / design.units:.4f} um")
    report.check("pins on tracks, ports", ports and not off,
                 f"{len(ports) - len(off)} of {len(ports)} signal ports on a preferred track"
                 + (f"; {off[0]} is not" if off else ""))


# SLICE
def check_slice(report, design, settings, macros, directions):
    core = core_box(design, settings)
    used = utilization(design, macros, core)
    report.check("utilization", used <= SLICE_UTILIZATION_PCT,
                 f"{used:.1f}% of the core, target at most {SLICE_UTILIZATION_PCT:.0f}%")

    # PINS
    depth = float(settings["pin_depth"])
    signal = [pin for pin in design.pins.values() if not pin.special]
    off_edge = [pin.name for pin in signal if pin.placement is None or pin.placement[1] / design.units > depth
                or pin.layers != [settings["pin_layer"]]]
    report.check("pin side", not off_edge,
                 f"{len(signal) - len(off_edge)} of {len(signal)} signal pins on the south (spine) edge on "
                 f"{settings['pin_layer']}" + (f"; {off_edge[0]} is not" if off_edge else ""))

    # SRAMS
    # The pins are on the west edge at N and on the east edge at FN.
    boxes = {name: box_of(design, macros, name) for name in of_master(design, settings["sram_master"])}
    faults = []
    for name, box in boxes.items():
        orient = design.components[name].orient
        if not -0.001 < core[3] - box[3] < 0.048:
            faults.append(f"{name} is not within one M4 pitch of the north core edge")
        if orient not in ("N", "FN"):
            faults.append(f"{name} stands {orient}")
            continue
        pin_x = box[0] if orient == "N" else box[2]
        reach = pin_x - 10 if orient == "N" else pin_x + 10
        facing = [other for other in boxes.values()
                  if other is not box and overlaps((min(pin_x, reach), box[1], max(pin_x, reach), box[3]), other)]
        room = pin_x - core[0] if orient == "N" else core[2] - pin_x
        if facing or room < 10:
            faults.append(f"{name} turns its pins to {'a macro' if facing else 'the core edge'}")
    report.check("sram placement", len(boxes) == 4 and not faults,
                 f"{len(boxes)} SRAMs, at the north edge, pins into channels" + (f"; {faults[0]}" if faults else ""))

    check_pin_tracks(report, design, macros, directions)
    check_scan_flops(report, design)
    check_chains(report, design, int(settings["scan_chains"]))
    check_layers(report, settings, design, TOP_LAYER["fsync_slice"])
    supply = max(design.route_layers("SPECIALNETS"), key=LAYERS.index, default="M1")
    report.check("supply layers", LAYERS.index(supply) <= LAYERS.index(TOP_LAYER["fsync_slice"]),
                 f"supply wires up to {supply}")


# TOP
def check_top(report, design, settings, macros, directions):
    die = design.die
    slices = of_master(design, settings["slice_master"])
    boxes = {name: box_of(design, macros, name) for name in slices}
    expected = {0: ("north", "west", "N"), 1: ("south", "west", "FS"), 2: ("north", "east", "N"), 3: ("south", "east", "FS")}
    faults = []
    for index, name in enumerate(slices):
        row = "north" if boxes[name][1] > (die[1] + die[3]) / 2 else "south"
        column = "east" if boxes[name][0] > (die[0] + die[2]) / 2 else "west"
        orient = design.components[name].orient
        if (row, column, orient) != expected.get(index):
            faults.append(f"{name} stands {row}-{column} {orient}")
    report.check("slice placement", len(slices) == 4 and not faults,
                 "S0 north-west, S1 south-west MX, S2 north-east, S3 south-east MX" + (f"; {faults[0]}" if faults else ""))
    if len(slices) != 4:
        return
    north_channel = boxes[slices[2]][0] - boxes[slices[0]][2]
    south_channel = boxes[slices[3]][0] - boxes[slices[1]][2]
    report.check("channels", 0 < north_channel <= CHANNEL_MAX_UM and 0 < south_channel <= CHANNEL_MAX_UM,
                 f"north {north_channel:.3f} um, south {south_channel:.3f} um, at most {CHANNEL_MAX_UM:.0f}")
    spine = (die[0], boxes[slices[1]][3], die[2], boxes[slices[0]][1])
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.check("outline", abs(aspect - 1.25) < 0.005, f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {aspect:.4f}:1")

    # SENSOR KEEP-OUT
    layer_blockages, placement_blockages = design.blockages
    sensor = next(iter(of_master(design, settings["sensor_master"])), None)
    halo = float(settings["sensor_halo"])
    box = box_of(design, macros, sensor)
    keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    spine_centre = ((spine[0] + spine[2]) / 2, (spine[1] + spine[3]) / 2)
    report.check("sensor site", abs(centre[0] - spine_centre[0]) < 1 and abs(centre[1] - spine_centre[1]) < 1,
                 f"centre at ({centre[0]:.2f}, {centre[1]:.2f}), spine centre at "
                 f"({spine_centre[0]:.2f}, {spine_centre[1]:.2f})")
    intruders = [name for name, component in design.components.items()
                 if name != sensor and component.origin and component.master in macros
                 and overlaps(box_of(design, macros, name), keepout)]
    report.check("sensor halo empty", not intruders,
                 f"{len(intruders)} cells within {halo:g} um of the sensor" + (f", {intruders[0]} first" if intruders else ""))
    report.check("sensor placement blockage",
                 any(contains(blockage, keepout, SLACK_UM) for blockage in placement_blockages),
                 "a placement blockage covers the sensor and its halo")
    blocked = settings["sensor_blocked_layers"].split()
    missing = [layer for layer in blocked
               if not any(name == layer and contains(rect, keepout, SLACK_UM) for name, rect in layer_blockages)]
    report.check("sensor routing blockage", blocked == ["M1", "M2", "M3", "M4"] and not missing,
                 f"routing blockages on {', '.join(blocked)} over the sensor and its halo"
                 + (f"; none on {', '.join(missing)}" if missing else ""))

    # SPINE MACROS
    scores = of_master(design, settings["score_master"])
    regfiles = of_master(design, settings["regfile_master"])
    spine_boxes = {name: box_of(design, macros, name) for name in scores + regfiles}
    middle = {name: (macro_box[0] + macro_box[2]) / 2 for name, macro_box in spine_boxes.items()}
    report.check("spine macros", len(scores) == 1 and len(regfiles) == 2
                 and all(contains(spine, macro_box, SLACK_UM) for macro_box in spine_boxes.values())
                 and all(middle[name] < centre[0] for name in scores) and all(middle[name] > centre[0] for name in regfiles),
                 "score table west of the sensor, register files east of it, all within the spine")

    # PINS
    depth = 1.0
    groups = [
        ("west pins", r"rx_", lambda x, y: x <= depth and spine[1] <= y <= spine[3]),
        ("east pins", r"tx_", lambda x, y: x >= die[2] - depth and spine[1] <= y <= spine[3]),
        ("north pins", r"cfg_", lambda x, y: y >= die[3] - depth and boxes[slices[0]][2] <= x <= boxes[slices[2]][0]),
        ("south pins", r"(clk|rst_n|sensor_rst_n|test_mode|scan_en|scan_in|scan_out)",
         lambda x, y: y <= depth and boxes[slices[1]][2] <= x <= boxes[slices[3]][0]),
    ]
    for label, pattern, inside in groups:
        pins = [pin for name, pin in design.pins.items() if re.match(pattern, name) and not pin.special]
        wrong = [pin.name for pin in pins if pin.placement is None or not inside(*design.microns(pin.placement[:2]))]
        report.check(label, pins and not wrong, f"{len(pins) - len(wrong)} of {len(pins)} {pattern} pins in place"
                     + (f"; {wrong[0]} is not" if wrong else ""))

    check_pin_tracks(report, design, macros, directions)

    # M7 SHARE
    stripes = [rect for name, rect in layer_blockages if name == settings["dsp_layer"]]
    full_height = all(rect[1] <= die[1] + 0.001 and rect[3] >= die[3] - 0.001 for rect in stripes)
    tracks = int((die[2] - M7_OFFSET) / M7_PITCH) + 1
    blocked_tracks = sum(1 for index in range(tracks)
                         if any(rect[0] <= M7_OFFSET + index * M7_PITCH <= rect[2] for rect in stripes))
    share = blocked_tracks / tracks
    report.check("M7 share", stripes and full_height and share >= DSP_SHARE - 0.005,
                 f"{blocked_tracks} of {tracks} M7 tracks blocked over the full height ({100 * share:.1f}%)")

    # SCAN
    chains = int(settings["scan_chains"])
    check_scan_flops(report, design)
    check_chains(report, design, chains)
    lockups = sum(1 for component in design.components.values() if component.master.startswith("DLL"))
    report.check("lockup latches", lockups == chains, f"{lockups} lockup latches for {chains} chains into slices")

    check_layers(report, settings, design, TOP_LAYER["fsync_top"])
    report.note(f"utilization: {utilization(design, macros, core_box(design, settings)):.1f}% of the core, slices included")


def run_checks(level, def_path, verbose=True):
    report = Report(verbose)
    settings = flow_settings(f"flow/{level}.tcl")
    macros = lef_macros(lef_paths(level))
    directions = {name: layer.direction for name, layer in Lef(TECH_LEF).layers.items()}
    (check_slice if level == "fsync_slice" else check_top)(report, Def(def_path), settings, macros, directions)
    return report


# BROKEN COPIES
def break_design(kind, text):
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
        return text.replace(components.group(0), f"COMPONENTS {int(components.group(1)) + 30000} ;\n" + extra.rstrip("\n"), 1)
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
        master, axis = ("fakeram_256x64", 1) if kind == "sram-off-grid" else ("fsync_slice", 0)

        def moved(match):
            values = [int(match.group(2)), int(match.group(3))]
            values[axis] += 1
            return f"{match.group(1)}( {values[0]} {values[1]} )"
        return re.sub(rf"(- \S+ {master} \+ (?:PLACED|FIXED|FIRM) )\( (\d+) (\d+) \)", moved, text, count=1)
    if kind == "sensor-m3":
        return re.sub(r"    - LAYER M3 RECT [^\n]*\n", "", text, count=1)
    raise ValueError(kind)


BREAKS = {
    "fsync_slice": ["plain-flop", "pin-side", "sram-turned", "utilization", "broken-chain", "sram-off-grid"],
    "fsync_top": ["plain-flop", "broken-chain", "sensor-halo", "m7-share", "slice-not-mirrored", "sensor-m3",
                  "slice-off-grid"],
}


def self_test(level, def_path):
    text = Path(def_path).read_text()
    folder = ROOT / "build" / "check_floorplan" / "broken" / level
    folder.mkdir(parents=True, exist_ok=True)
    known = {name for name, _ in run_checks(level, def_path, verbose=False).failures()}
    tally = SelfTest()
    for kind in BREAKS[level]:
        broken = break_design(kind, text)
        if broken == text:
            tally.result(kind, False, "the copy could not be broken")
            continue
        path = folder / f"{kind}.def"
        path.write_text(broken)
        try:
            tally.judge(kind, run_checks(level, path, verbose=False), known)
        except (ViewError, KeyError, ValueError) as error:
            tally.result(kind, False, f"the check cannot run on the copy ({error})")
    return tally.finish()


def main():
    parser = argparse.ArgumentParser(description="Checks a placed level against the floorplan and scan targets.")
    parser.add_argument("level", choices=["fsync_slice", "fsync_top"])
    parser.add_argument("--def", dest="def_path", help="placed DEF (default build/LEVEL/place.def)")
    parser.add_argument("--self-test", action="store_true", help="check broken copies, each of which must fail")
    args = parser.parse_args()
    def_path = args.def_path or ROOT / "build" / args.level / "place.def"
    try:
        if not Path(def_path).exists():
            raise ViewError(f"{def_path} does not exist")
        if args.self_test:
            return self_test(args.level, def_path)
        report = run_checks(args.level, def_path)
    except (ViewError, KeyError, ValueError) as error:
        print(f"FAIL {args.level}: {error}")
        print("0 passed, 1 failed")
        return 1
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
