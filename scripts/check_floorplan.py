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
SPARE_SHARE_PCT = (1.0, 2.0)
SPARE_REACH_UM = 115.0  # unbuffered reach of a spare NAND2x1 at SS, derived in doc/floorplan.rst
SPARE_CELL = re.compile(r"(spare_(\d+)_(\d+))_(\w+)$")
FILL_CELLS = ("FILLER", "DECAP", "TAPCELL")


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
    # Spare flops stay off the chains, and the spare ties check their inputs.
    spares = {name for name in design.components if SPARE_CELL.match(name)}
    scan = {name for name, component in design.components.items()
            if component.master.startswith("SDF") and name not in spares}
    missing = scan - set(seen)
    twice = [flop for flop, number in seen.items() if number > 1]
    report.check("chains cover all", not missing and not twice,
                 f"{len(scan) - len(missing)} of {len(scan)} scan flops in a chain, {len(twice)} in two, "
                 f"spare flops aside")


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


# SPARE CELLS
def spare_kinds():
    """Kind, master and input ties of each cell of a group, left to right, the output pin of each tie cell and the
    suffix of each tie net."""
    text = (ROOT / "flow" / "spares.tcl").read_text()
    block = re.search(r"^set spare_kinds \{\n(.*?)^\}", text, re.M | re.S)
    tie_pins = re.search(r"^set spare_tie_pins \{([^}]*)\}", text, re.M)
    tie_nets = dict(re.findall(r"\b(lo|hi) \[odb::dbNet_create \$block \"\$\{group\}_(\w+)\"\]", text))
    if not block or not tie_pins or sorted(tie_nets) != ["hi", "lo"]:
        raise ViewError("flow/spares.tcl sets no spare_kinds or spare_tie_pins, or makes no lo and hi tie nets")
    kinds = []
    for line in block.group(1).splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*(\w+)\s+(\S+)\s+\{([^}]*)\}\s*", line)
        if not match:
            raise ViewError(f"flow/spares.tcl: spare kind '{line.strip()}' is not read")
        words = match.group(3).split()
        kinds.append((match.group(1), match.group(2), dict(zip(words[::2], words[1::2]))))
    words = tie_pins.group(1).split()
    return kinds, dict(zip(words[::2], words[1::2])), tie_nets


def setting_um(settings, name):
    value = settings[name]
    while value.startswith("$"):
        value = settings[value[1:]]
    return float(value)


def grown(box, x, y):
    return (box[0] - x, box[1] - y, box[2] + x, box[3] + y)


class SpareView:
    """The spare groups of a level and what the rules share, in database units."""

    def __init__(self, design, settings, macros):
        self.design = design
        self.settings = settings
        self.macros = macros
        self.kinds, self.tie_pins, self.tie_nets = spare_kinds()
        self.groups = {}
        for name, component in design.components.items():
            match = SPARE_CELL.match(name)
            if match:
                self.groups.setdefault(match.group(1), {})[match.group(4)] = component
        self.cells = sum(len(cells) for cells in self.groups.values())
        self.standard = [component for name, component in design.components.items()
                         if not SPARE_CELL.match(name) and not component.master.startswith(FILL_CELLS)
                         and macros[component.master].macro_class[:1] != ["BLOCK"]]
        self.net_of = {pin: net for net, pins in design.connections.items() for pin in pins}

    def dbu(self, microns):
        return round(microns * self.design.units)

    def box(self, component):
        width, height = self.macros[component.master].size
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component.origin
        return (x, y, x + self.dbu(width), y + self.dbu(height))

    def tie_net(self, group, tie):
        return f"{group}_{self.tie_nets[tie]}"

    def first(self, group):
        return min((component.origin for component in self.groups[group].values() if component.origin), default=None)

    def grid_point(self, group):
        match = re.fullmatch(r"spare_(\d+)_(\d+)", group)
        core = core_box(self.design, self.settings)
        col, row = int(match.group(1)), int(match.group(2))
        x = self.dbu(core[0]) + self.dbu(setting_um(self.settings, "spare_origin_x")) \
            + col * self.dbu(setting_um(self.settings, "spare_pitch_x"))
        y = self.dbu(core[1]) + self.dbu(setting_um(self.settings, "spare_origin_y")) \
            + row * self.dbu(setting_um(self.settings, "spare_pitch_y"))
        return x, y


def check_spare_grid(report, view):
    faults = []
    shift = view.dbu(setting_um(view.settings, "spare_shift"))
    height = view.dbu(view.macros[view.kinds[0][1]].size[1])
    order = [kind for kind, _, _ in view.kinds]
    for group, cells in sorted(view.groups.items()):
        strays = sorted(set(cells) - set(order))
        missing = [kind for kind in order if kind not in cells]
        if strays or missing:
            faults.append(f"{group} lacks {missing[0]}" if missing else f"{group} holds {group}_{strays[0]}")
            continue
        unplaced = [kind for kind in order if not cells[kind].origin]
        if unplaced:
            faults.append(f"{group}_{unplaced[0]} is not placed")
            continue
        grid_x, grid_y = view.grid_point(group)
        x, y = cells[order[0]].origin
        rows = [row for row in view.design.rows if row[1] <= grid_y < row[1] + height and row[0] <= x < row[3]]
        if not rows or rows[0][1] != y:
            faults.append(f"{group} is not in the row that holds its grid point ({grid_y / view.design.units:.3f} um)")
            continue
        if abs(x - grid_x) > shift:
            faults.append(f"{group} starts {abs(x - grid_x) / view.design.units:.3f} um from its grid point")
        for kind, master, _ in view.kinds:
            cell = cells[kind]
            if cell.master != master or cell.origin != (x, y) or cell.orient != rows[0][2] or cell.status != "FIXED":
                faults.append(f"{group}_{kind} is not a FIXED {master} at ({x / view.design.units:.3f}, "
                              f"{y / view.design.units:.3f}) {rows[0][2]}")
                break
            x += view.dbu(view.macros[master].size[0])
        if x > rows[0][3]:
            faults.append(f"{group} runs past the end of its row")
    # The clock tree and the repairs add a third to the top's cells, so the
    # share is judged on the routed layout only.
    share = 100.0 * view.cells / len(view.standard) if view.standard else 0.0
    low, high = SPARE_SHARE_PCT
    routed = any(component.master.startswith("FILLER") for component in view.design.components.values())
    report.check("spare grid", view.groups and not faults and (low <= share <= high or not routed),
                 f"{len(view.groups)} groups, {view.cells} cells, {share:.2f}% of {len(view.standard):,} other cells "
                 f"(target {low:g} to {high:g}% when routed)" + (f"; {faults[0]}" if faults else ""))


def check_spare_keepouts(report, view):
    design, macros = view.design, view.macros
    halo_x = view.dbu(setting_um(view.settings, "spare_macro_halo_x"))
    halo_y = view.dbu(setting_um(view.settings, "spare_macro_halo_y"))
    clearance = view.dbu(setting_um(view.settings, "spare_pin_clearance"))
    keepouts = []
    faults = []

    # Macros, their halos and signal pins
    for name, component in sorted(design.components.items()):
        macro = macros[component.master]
        if macro.macro_class[:1] != ["BLOCK"]:
            continue
        if not component.origin:
            faults.append(f"{name} is not placed")
            continue
        keepouts.append((f"{name} with its halo", grown(view.box(component), halo_x, halo_y)))
        for pin in macro.pins.values():
            if pin.use in ("POWER", "GROUND"):
                continue
            for _, rect in pin.shapes:
                box = placed_rect(design, component, rect, macro.size)
                keepouts.append((f"the clearance of {name}/{pin.name}", grown(box, clearance, clearance)))
    macro_count = len(keepouts)

    # Placement blockages and ports
    for rect in design.blockages[1]:
        keepouts.append(("a placement blockage", tuple(view.dbu(value) for value in rect)))
    for pin in design.pins.values():
        if pin.special or pin.use in ("POWER", "GROUND"):
            continue
        if not pin.ports or any(not shapes or not placement for shapes, placement in pin.ports):
            faults.append(f"port {pin.name} has no placed shape the check can read")
            continue
        for shapes, placement in pin.ports:
            for _, rect in shapes:
                box = place_rect(rect, (0, 0), placement[:2], placement[2])
                keepouts.append((f"the clearance of port {pin.name}", grown(box, clearance, clearance)))

    hits = 0
    for group, cells in sorted(view.groups.items()):
        boxes = {kind: view.box(cell) for kind, cell in cells.items() if cell.origin}
        if len(boxes) < len(cells):
            faults.append(f"{group} has cells that are not placed")
            continue
        span = (min(box[0] for box in boxes.values()), min(box[1] for box in boxes.values()),
                max(box[2] for box in boxes.values()), max(box[3] for box in boxes.values()))
        near = [(label, rect) for label, rect in keepouts if overlaps(span, rect)]
        for kind, box in sorted(boxes.items()):
            hit = next((label for label, rect in near if overlaps(box, rect)), None)
            if hit:
                hits += 1
                faults.append(f"{group}_{kind} overlaps {hit}")
    blockages = len(design.blockages[1])
    report.check("spare keep-outs", view.groups and not faults,
                 f"{view.cells - hits} of {view.cells} spare cells clear of {macro_count} macro and macro pin "
                 f"keep-outs, {blockages} placement blockages and {len(keepouts) - macro_count - blockages} port keep-outs"
                 + (f"; {faults[0]}" if faults else ""))


def check_spare_ties(report, view):
    design, macros, net_of = view.design, view.macros, view.net_of
    clocks = {net for net, pins in design.connections.items() if ("PIN", "clk") in pins}
    faults = []
    counts = {"inputs": [0, 0], "outputs": [0, 0], "clocks": [0, 0]}

    def tally(what, ok, fault):
        counts[what][0] += 1
        counts[what][1] += ok
        if not ok:
            faults.append(fault)

    # A spare whose output has a load is in use, as a metal-only ECO leaves
    # it: its inputs are on nets, any tie among them its own group's, and its
    # output drives no tie net
    tie_nets = {view.tie_net(group, tie) for group in view.groups for tie in view.tie_nets}
    used = 0
    expected = {}
    for group, cells in sorted(view.groups.items()):
        for kind, _, ties in view.kinds:
            name = f"{group}_{kind}"
            if kind not in cells:
                faults.append(f"{name} is missing")
                continue
            pins = [pin for pin in macros[cells[kind].master].pins.values() if pin.use not in ("POWER", "GROUND")]
            outputs = [net_of.get((name, pin.name)) for pin in pins if pin.direction == "OUTPUT"]
            if kind not in view.tie_pins and any(net and set(design.connections.get(net, [])) - {(name, pin.name)
                                                 for pin in pins} for net in outputs):
                used += 1
                for pin in pins:
                    net = net_of.get((name, pin.name))
                    if pin.direction == "OUTPUT":
                        tally("outputs", net not in tie_nets, f"{name}/{pin.name} in use drives the tie net {net}")
                    elif pin.use == "CLOCK":
                        tally("clocks", net in clocks or (net or "").startswith("clknet_"),
                              f"{name}/{pin.name} is on {net or 'no net'}, not on the clock")
                    else:
                        own = {view.tie_net(group, tie) for tie in view.tie_nets}
                        tally("inputs", net is not None and (net not in tie_nets or net in own),
                              f"{name}/{pin.name} in use is on {net or 'no net'}, not a signal or its group's tie")
                        if net in own:
                            expected.setdefault(net, set()).add((name, pin.name))
                continue
            for pin in pins:
                net = net_of.get((name, pin.name))
                if pin.use in ("POWER", "GROUND"):
                    continue
                if kind in view.tie_pins and pin.name == view.tie_pins[kind]:
                    tie_net = view.tie_net(group, kind[3:])
                    expected.setdefault(tie_net, set()).add((name, pin.name))
                    if net != tie_net:
                        faults.append(f"{name}/{pin.name} drives {net or 'nothing'}, not {tie_net}")
                elif pin.direction == "OUTPUT":
                    tally("outputs", net is None, f"output {name}/{pin.name} is on {net}")
                elif pin.name in ties:
                    tie_net = view.tie_net(group, ties[pin.name])
                    expected.setdefault(tie_net, set()).add((name, pin.name))
                    tally("inputs", net == tie_net, f"{name}/{pin.name} is on {net or 'no net'}, not {tie_net}")
                elif pin.use == "CLOCK":
                    tally("clocks", net in clocks or (net or "").startswith("clknet_"),
                          f"{name}/{pin.name} is on {net or 'no net'}, not on the clock")
                else:
                    faults.append(f"{name}/{pin.name} is neither tied nor clocked")
    for net, pins in sorted(expected.items()):
        extra = sorted(set(design.connections.get(net, [])) - pins)
        if extra:
            faults.append(f"{net} reaches {extra[0][0]}/{extra[0][1]}, which is not its group's")
    inputs, outputs, clocks = (f"{good} of {total}" for total, good in counts.values())
    report.check("spare ties", view.groups and not faults,
                 f"{used} spares in use; {inputs} spare inputs on their group's tie net as flow/spares.tcl lists or, "
                 f"in use, on a net, {outputs} outputs open or, in use, off the tie nets, {clocks} flop clocks on the clock"
                 + (f"; {len(faults)} faults, {faults[0]}" if faults else ""))


def check_spare_reach(report, view):
    reach = view.dbu(SPARE_REACH_UM)
    buckets = {}
    for group in view.groups:
        if not view.first(group):
            continue
        x, y = view.first(group)
        buckets.setdefault((x // reach, y // reach), []).append((x, y))
    farthest = (-1, None)
    far = []
    for component in view.standard:
        if not component.origin:
            far.append(f"{component.name} is not placed")
            continue
        x, y = component.origin
        column, row = x // reach, y // reach
        distance = min((abs(x - group_x) + abs(y - group_y) for i in (-1, 0, 1) for j in (-1, 0, 1)
                        for group_x, group_y in buckets.get((column + i, row + j), [])), default=reach + 1)
        if distance > reach:
            far.append(f"{component.name} has no spare group within {SPARE_REACH_UM:g} um")
        elif distance > farthest[0]:
            farthest = (distance, component.name)
    report.check("spare reach", view.groups and view.standard and not far,
                 f"{len(view.standard) - len(far):,} of {len(view.standard):,} standard cells within "
                 f"{SPARE_REACH_UM:g} um of a spare group"
                 + (f", the farthest {farthest[0] / view.design.units:.1f} um ({farthest[1]})" if farthest[1] else "")
                 + (f"; {len(far)} faults, {far[0]}" if far else ""))


def check_unloaded(report, view, allowed):
    design, macros = view.design, view.macros
    loads = {}
    for net, pins in design.connections.items():
        for instance, pin in pins:
            if instance == "PIN":
                loads.setdefault(net, set()).add(instance)
                continue
            component = design.components.get(instance)
            macro_pin = macros[component.master].pins.get(pin) if component else None
            if macro_pin and macro_pin.direction in ("INPUT", "INOUT"):
                loads.setdefault(net, set()).add(instance)
    # a cell that feeds only cells without load has none either
    outputs = {}
    for name, component in sorted(design.components.items()):
        if SPARE_CELL.match(name) or component.master.startswith(FILL_CELLS):
            continue
        pins = [pin.name for pin in macros[component.master].pins.values()
                if pin.direction == "OUTPUT" and pin.use not in ("POWER", "GROUND")]
        if pins:
            outputs[name] = pins
    driving = len(outputs)
    unloaded = []
    while True:
        found = [name for name, pins in outputs.items() if name not in unloaded and not any(
            loads.get(view.net_of.get((name, pin)), set()) - {name} - set(unloaded) for pin in pins)]
        if not found:
            break
        unloaded += found
    unloaded.sort()
    # cells that a metal-only ECO left without load are named in its list, exactly
    stale = sorted(set(allowed) - set(unloaded))
    unlisted = [name for name in unloaded if name not in allowed]
    report.check("unloaded outputs", driving and not unlisted and not stale,
                 f"{len(unlisted)} of {driving:,} cells with outputs, spares aside, drive no load"
                 + (f" ({', '.join(unlisted[:4])}{', ...' if len(unlisted) > 4 else ''})" if unlisted else "")
                 + (f", besides the {len(allowed)} that the ECO lists" if allowed else "")
                 + (f"; {len(stale)} listed cells drive a load, {stale[0]} first" if stale else ""))


def check_spares(report, design, settings, macros, allowed):
    view = SpareView(design, settings, macros)
    check_spare_grid(report, view)
    check_spare_keepouts(report, view)
    check_spare_ties(report, view)
    check_spare_reach(report, view)
    check_unloaded(report, view, allowed)


def run_checks(level, def_path, verbose=True, allowed=()):
    report = Report(verbose)
    settings = flow_settings(f"flow/{level}.tcl")
    macros = lef_macros(lef_paths(level))
    directions = {name: layer.direction for name, layer in Lef(TECH_LEF).layers.items()}
    design = Def(def_path)
    (check_slice if level == "fsync_slice" else check_top)(report, design, settings, macros, directions)
    check_spares(report, design, settings, macros, allowed)
    return report


# BROKEN COPIES
def split_nets(text):
    start = text.index("\nNETS ")
    return text[:start], text[start:]


def first_spare_group(text):
    return re.search(r"^\s*- (spare_\d+_\d+)_\w+ \S+ \+", text, re.M).group(1)


def move_group(text, group, dx, dy):
    def moved(match):
        return f"{match.group(1)}( {int(match.group(2)) + dx} {int(match.group(3)) + dy} )"
    return re.sub(rf"(- {group}_\w+ \S+ \+ \w+ )\( (-?\d+) (-?\d+) \)", moved, text)


def group_origin(text, group):
    return min((int(x), int(y)) for x, y in re.findall(rf"- {group}_\w+ \S+ \+ \w+ \( (-?\d+) (-?\d+) \)", text))


def move_pin(text, cell, pin, net):
    """Takes a cell pin off its net and puts it on another."""
    head, nets = split_nets(text)
    pair = f" ( {cell} {pin} )"
    if pair not in nets:
        return text
    nets = nets.replace(pair, "", 1)
    return head + re.sub(rf"(\n\s*- {re.escape(net)}) ", rf"\1{pair} ", nets, count=1)


def break_spares(kind, text, settings):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    group = first_spare_group(text)
    kinds, _, tie_nets = spare_kinds()
    if kind == "spare-keepout":
        # Two rows above the sensor's south edge, 5 um west of it
        sensor = re.search(r"- u_sensor thermal_droop_sensor \+ \w+ \( (\d+) (\d+) \)", text)
        x, y = group_origin(text, group)
        row = round(0.27 * units)
        dy = ((int(sensor.group(2)) - y) // row + 2) * row
        return move_group(text, group, int(sensor.group(1)) - 5 * units - x, dy)
    if kind == "spare-off-grid":
        def dbu(name):
            return round(units * setting_um(settings, name))
        die_left = int(re.search(r"^DIEAREA \( (-?\d+) ", text, re.M).group(1))
        column = int(group.split("_")[1])
        grid_x = die_left + dbu("core_margin") + dbu("spare_origin_x") + column * dbu("spare_pitch_x")
        x, _ = group_origin(text, group)
        return move_group(text, group, 3 * units if x >= grid_x else -3 * units, 0)
    if kind == "spare-untied":
        cell, pin, tie = next((f"{group}_{name}", pin, tie) for name, _, ties in kinds for pin, tie in ties.items())
        return move_pin(text, cell, pin, f"{group}_{tie_nets['hi' if tie == 'lo' else 'lo']}")
    if kind == "spare-clock":
        return move_pin(text, f"{group}_sdf", "CLK", f"{group}_{tie_nets['lo']}")
    if kind == "spare-output-used":
        head, nets = split_nets(text)
        return head + re.sub(rf"(\n\s*- {group}_{tie_nets['lo']}) ", rf"\1 ( {group}_inv Y ) ", nets, count=1)
    if kind == "spare-incomplete":
        head, nets = split_nets(text)
        return re.sub(rf"^\s*- {group}_xor2 [^\n]*\n", "", head, count=1, flags=re.M) + nets
    if kind == "spare-gap":
        head, nets = split_nets(text)
        return re.sub(rf"^\s*- (?!{group}_)spare_\d+_\d+_\w+ [^\n]*\n", "", head, flags=re.M) + nets
    if kind in ("spare-used-open", "spare-used-on-tie"):
        # the first input of a spare in use leaves its net, or goes to another group's tie
        head, nets = split_nets(text)
        used = re.search(r"\( (spare_\d+_\d+)_(nand2|nor2|aoi22|oai22|inv|xor2) (A1|A|B1|B) \)", nets)
        other = next(name for name in re.findall(r"^\s*- (spare_\d+_\d+)_tielo ", head, re.M) if name != used.group(1))
        pair = f" ( {used.group(1)}_{used.group(2)} {used.group(3)} )"
        if kind == "spare-used-open":
            return head + nets.replace(pair, "", 1)
        return move_pin(text, f"{used.group(1)}_{used.group(2)}", used.group(3), f"{other}_{tie_nets['hi']}")
    if kind == "unloaded-stale":
        return text + "\n"
    if kind == "unloaded-output":
        head, nets = split_nets(text)
        for match in re.finditer(r"^\s*- (\S+) (?:INV|BUF)x\w+ \+", head, re.M):
            pair = f" ( {match.group(1)} Y )"
            if not SPARE_CELL.match(match.group(1)) and pair in nets:
                return head + nets.replace(pair, "", 1)
        return text
    raise ValueError(kind)


def break_design(kind, text, settings):
    if kind in EXPECTED:
        return break_spares(kind, text, settings)
    if kind == "plain-flop":
        return re.sub(r"( - (?!spare_)\S+ )SDFHx1_ASAP7_75t_L ", r"\1DFFHQNx1_ASAP7_75t_L ", text, count=1)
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
    "fsync_slice": ["plain-flop", "pin-side", "sram-turned", "utilization", "broken-chain", "sram-off-grid",
                    "spare-off-grid", "spare-untied", "unloaded-output", "spare-gap", "spare-incomplete"],
    "fsync_top": ["plain-flop", "broken-chain", "sensor-halo", "m7-share", "slice-not-mirrored", "sensor-m3",
                  "slice-off-grid", "spare-keepout", "spare-untied", "unloaded-output", "spare-clock",
                  "spare-output-used"],
}

ECO_BREAKS = ["spare-used-open", "spare-used-on-tie", "unloaded-stale"]

# The rule that must catch each spare-cell break
EXPECTED = {
    "spare-used-open": "spare ties",
    "spare-used-on-tie": "spare ties",
    "unloaded-stale": "unloaded outputs",
    "spare-keepout": "spare keep-outs",
    "spare-off-grid": "spare grid",
    "spare-incomplete": "spare grid",
    "spare-untied": "spare ties",
    "spare-clock": "spare ties",
    "spare-output-used": "spare ties",
    "spare-gap": "spare reach",
    "unloaded-output": "unloaded outputs",
}


def self_test(level, def_path, allowed=()):
    text = Path(def_path).read_text()
    folder = ROOT / "build" / "check_floorplan" / "broken" / (level + ("_eco" if allowed else ""))
    folder.mkdir(parents=True, exist_ok=True)
    known = {name for name, _ in run_checks(level, def_path, verbose=False, allowed=allowed).failures()}
    settings = flow_settings(f"flow/{level}.tcl")
    tally = SelfTest()
    # a layout after a metal-only ECO also gets the breaks of spares in use
    kinds = BREAKS[level] + (ECO_BREAKS if allowed else [])
    for kind in kinds:
        broken = break_design(kind, text, settings)
        if broken == text:
            tally.result(kind, False, "the copy could not be broken")
            continue
        path = folder / f"{kind}.def"
        path.write_text(broken)
        try:
            checked = allowed + ["u_no_such_cell"] if kind == "unloaded-stale" else allowed
            tally.judge(kind, run_checks(level, path, verbose=False, allowed=checked), known, EXPECTED.get(kind))
        except (ViewError, KeyError, ValueError) as error:
            tally.result(kind, False, f"the check cannot run on the copy ({error})")
    return tally.finish()


def main():
    parser = argparse.ArgumentParser(description="Checks a placed level against the floorplan and scan targets.")
    parser.add_argument("level", choices=["fsync_slice", "fsync_top"])
    parser.add_argument("--def", dest="def_path", help="placed DEF (default build/LEVEL/place.def)")
    parser.add_argument("--self-test", action="store_true", help="check broken copies, each of which must fail")
    parser.add_argument("--unloaded", help="cells that a metal-only ECO left without load, one a line")
    args = parser.parse_args()
    def_path = args.def_path or ROOT / "build" / args.level / "place.def"
    try:
        if not Path(def_path).exists():
            raise ViewError(f"{def_path} does not exist")
        allowed = ()
        if args.unloaded:
            allowed = [line.strip() for line in Path(args.unloaded).read_text().splitlines() if line.strip()]
            if not allowed:
                raise ViewError(f"{args.unloaded} lists no cell")
        if args.self_test:
            return self_test(args.level, def_path, allowed)
        report = run_checks(args.level, def_path, allowed=allowed)
    except (ViewError, KeyError, ValueError) as error:
        print(f"FAIL {args.level}: {error}")
        print("0 passed, 1 failed")
        return 1
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
