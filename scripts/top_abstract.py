#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TECH_LEF = KIT / "lef" / "asap7_tech_1x_201209.lef"
LEVEL = "fsync_top"
LEF = ROOT / "build" / LEVEL / "views" / f"{LEVEL}.lef"
DEF = ROOT / "build" / LEVEL / "final.def"
AREA = ROOT / "build" / "top_views"
SUPPLY_LAYERS = ("M8", "M9")
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
EPSILON = 0.0005


class ParseError(Exception):
    pass


def fmt(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


# TECHNOLOGY
class Metal:
    def __init__(self, name, width, spacing, run_lengths, rows):
        self.name = name
        self.width = width
        self.spacing = spacing
        self.run_lengths = run_lengths
        self.rows = rows

    def spacing_for(self, width, run_length):
        """Least spacing to a shape of this width over this parallel run, by the spacing table."""
        if not self.rows:
            return self.spacing
        row = [values for threshold, values in self.rows if width >= threshold - 1e-9][-1]
        column = max(index for index, threshold in enumerate(self.run_lengths) if run_length > threshold or index == 0)
        return row[column]


def read_tech(path):
    text = Path(path).read_text()
    metals = {}
    for match in re.finditer(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if not re.search(r"TYPE ROUTING", body):
            continue
        width = re.search(r"^\s*WIDTH ([\d.]+)\s*;", body, re.M)
        if not width:
            raise ParseError(f"the technology gives {name} no width")
        spacing = re.search(r"^\s*SPACING ([\d.]+)\s*;", body, re.M)
        run_lengths, rows = [], []
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", body)
        if table:
            words = table.group(1).split()
            first = words.index("WIDTH")
            run_lengths = [float(word) for word in words[:first]]
            for chunk in " ".join(words[first:]).split("WIDTH")[1:]:
                values = [float(word) for word in chunk.split()]
                if len(values) != len(run_lengths) + 1:
                    raise ParseError(f"the spacing table of {name} has a short row")
                rows.append((values[0], values[1:]))
        if not spacing and not rows:
            raise ParseError(f"the technology gives {name} no spacing")
        metals[name] = Metal(name, float(width.group(1)), float(spacing.group(1)) if spacing else rows[0][1][0],
                             run_lengths, rows)
    vias = {}
    for match in re.finditer(r"^VIA (\S+)[^\n]*$(.*?)^END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(word) for word in words[1:5])))
        vias[name] = shapes
    return metals, vias


# ABSTRACT
class Abstract:
    def __init__(self, text):
        self.lines = text.splitlines()
        self.name = None
        self.size = None
        self.pins = {}
        self.obstructions = []  # (layer, design rule width or None, rect)
        self.obs_lines = {}  # layer: (first line, last line) of its blockage
        self.parse()

    def parse(self):
        pin = port = layer = None
        in_obs = False
        layer_start = None
        for number, line in enumerate(self.lines):
            words = line.replace(";", " ").split()
            if not words or words[0] == "#":
                continue
            head = words[0]
            if self.name is None:
                if head == "MACRO":
                    self.name = words[1]
                elif head not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                    raise ParseError(f"line {number + 1}: {line.strip()}")
                continue
            if in_obs:
                if head == "LAYER":
                    self.close_layer(layer, layer_start, number - 1)
                    layer, layer_start = words[1], number
                    drw = None
                    if len(words) == 4 and words[2] == "DESIGNRULEWIDTH":
                        drw = float(words[3])
                    elif len(words) != 2:
                        raise ParseError(f"line {number + 1}: {line.strip()}")
                elif head == "RECT" and layer and len(words) == 5:
                    self.obstructions.append((layer, drw, tuple(float(word) for word in words[1:])))
                elif head == "END" and len(words) == 1:
                    self.close_layer(layer, layer_start, number - 1)
                    in_obs, layer = False, None
                else:
                    raise ParseError(f"line {number + 1}: {line.strip()}")
                continue
            if pin is not None:
                if head == "DIRECTION":
                    self.pins[pin]["direction"] = words[1]
                elif head == "USE":
                    self.pins[pin]["use"] = words[1]
                elif head == "PORT" and len(words) == 1:
                    port, layer = True, None
                elif head == "LAYER" and port:
                    layer = words[1]
                elif head == "RECT" and port and layer and len(words) == 5:
                    self.pins[pin]["shapes"].append((layer, tuple(float(word) for word in words[1:])))
                elif head == "END" and len(words) == 1 and port:
                    port = None
                elif words == ["END", pin]:
                    pin = None
                else:
                    raise ParseError(f"line {number + 1}: {line.strip()}")
                continue
            if head == "PIN":
                pin = words[1]
                if pin in self.pins:
                    raise ParseError(f"pin {pin} stands twice")
                self.pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif head == "SIZE":
                self.size = (float(words[1]), float(words[3]))
            elif head == "OBS":
                in_obs, layer = True, None
            elif head in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY"):
                pass
            elif words == ["END", self.name] or words == ["END", "LIBRARY"]:
                pass
            else:
                raise ParseError(f"line {number + 1}: {line.strip()}")
        if self.name is None or self.size is None:
            raise ParseError("no macro with a size")

    def close_layer(self, layer, first, last):
        if layer is None:
            return
        if layer in self.obs_lines:
            raise ParseError(f"the blockage of {layer} stands twice")
        self.obs_lines[layer] = (first, last)

    def layer_obstructions(self, layer):
        return [(drw, rect) for name, drw, rect in self.obstructions if name == layer]


# DSP SHARE
def share_windows(metal, stripes, track_offset, track_pitch, width, height):
    """Open windows over the DSP's tracks, each wide enough for a wire of least width on its outer tracks."""
    spacing = metal.spacing_for(metal.width, height)
    windows = []
    tracks = 0
    for low, high in sorted(stripes):
        first = math.ceil((max(low, 0.0) - track_offset) / track_pitch - 1e-9)
        last = math.floor((min(high, width) - track_offset) / track_pitch + 1e-9)
        if last < first:
            raise ParseError(f"the blockage {fmt(low)} to {fmt(high)} holds no track")
        tracks += last - first + 1
        left = track_offset + first * track_pitch - metal.width / 2 - spacing
        right = track_offset + last * track_pitch + metal.width / 2 + spacing
        windows.append((max(left, 0.0), min(right, width)))
    merged = []
    for left, right in windows:
        if merged and left <= merged[-1][1] + EPSILON:
            merged[-1] = (merged[-1][0], max(merged[-1][1], right))
        else:
            merged.append((left, right))
    return merged, tracks


def open_share(args):
    metals, _ = read_tech(args.tech)
    metal = metals[args.layer]
    text = Path(args.blocked).read_text()
    abstract = Abstract(text)
    width, height = abstract.size
    blockage = abstract.layer_obstructions(args.layer)
    whole = (0.0, 0.0, width, height)
    if len(blockage) != 1 or any(abs(a - b) > EPSILON for a, b in zip(blockage[0][1], whole)):
        raise ParseError(f"the writer's blockage of {args.layer} is not one rectangle over the outline")
    stripes = [tuple(float(value) for value in stripe) for stripe in args.stripe]
    if not stripes:
        raise ParseError(f"the layout has no blockage on {args.layer}")
    windows, tracks = share_windows(metal, stripes, args.tracks[0], args.tracks[1], width, height)
    rects = []
    left = 0.0
    for window_left, window_right in windows:
        if window_left > left + EPSILON:
            rects.append((left, window_left))
        left = window_right
    if width > left + EPSILON:
        rects.append((left, width))

    # The design rule width keeps the router to the least spacing at the
    # blockage's edges. Taken at its full width, the blockage would ask the
    # wide spacing of the table and close the outer track of each window.
    first, last = abstract.obs_lines[args.layer]
    indent = re.match(r"\s*", abstract.lines[first]).group(0)
    rect_indent = re.match(r"\s*", abstract.lines[first + 1]).group(0)
    replacement = [f"{indent}LAYER {args.layer} DESIGNRULEWIDTH {fmt(metal.width)} ;"]
    replacement += [f"{rect_indent}RECT  {fmt(x0)} 0 {fmt(x1)} {fmt(height)} ;" for x0, x1 in rects]
    lines = abstract.lines[:first] + replacement + abstract.lines[last + 1:]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"{args.layer}: {tracks} DSP tracks in {len(windows)} windows left open, {len(rects)} blockages between them")
    return 0


# DEF
class Design:
    def __init__(self, path):
        text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not units or not die:
            raise ParseError(f"{path} has no units or die area")
        self.units = float(units.group(1))
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.pins = self.read_pins(section(text, "PINS"))
        self.vias = self.read_vias(section(text, "VIAS"))
        self.widths = {}
        for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", section(text, "NONDEFAULTRULES")):
            self.widths[layer] = max(self.widths.get(layer, 0.0), int(width) / self.units)
        self.special = section(text, "SPECIALNETS")
        self.nets = section(text, "NETS")
        self.found = {}
        if not self.pins or not self.special or not self.nets:
            raise ParseError(f"{path} lacks pins, special nets or nets")

    def read_pins(self, text):
        pins = {}
        for chunk in text.split("\n    - ")[1:]:
            words = chunk.replace(";", " ").split()
            name = words[0]
            pin = {"direction": None, "use": "SIGNAL", "special": "SPECIAL" in words, "shapes": []}
            pending = []
            index = 1
            while index < len(words):
                word = words[index]
                if word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    values = [words[index + offset] for offset in (3, 4, 7, 8)]
                    pending.append((words[index + 1], tuple(int(value) for value in values)))
                    index += 9
                    continue
                elif word in ("FIXED", "PLACED"):
                    x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                    if orient != "N":
                        raise ParseError(f"pin {name} stands {orient}, which the check does not take")
                    for layer, (x0, y0, x1, y1) in pending:
                        pin["shapes"].append((layer, tuple(value / self.units for value in
                                                           (x + x0, y + y0, x + x1, y + y1))))
                    pending = []
                index += 1
            if pending:
                raise ParseError(f"pin {name} has shapes without a place")
            pins[name] = pin
        return pins

    def read_vias(self, text):
        vias = {}
        for chunk in text.split("\n    - ")[1:]:
            words = chunk.replace(";", " ").replace("(", " ").replace(")", " ").split()
            name = words[0]
            shapes = []
            if "VIARULE" in words:
                if any(word in words for word in ("ORIGIN", "OFFSET", "PATTERN")):
                    raise ParseError(f"via {name} has an origin, offset or pattern, which the check does not take")
                cut = [int(value) for value in words[words.index("CUTSIZE") + 1:][:2]]
                spacing = [int(value) for value in words[words.index("CUTSPACING") + 1:][:2]]
                enclosure = [int(value) for value in words[words.index("ENCLOSURE") + 1:][:4]]
                rows, columns = (int(value) for value in words[words.index("ROWCOL") + 1:][:2])
                bottom, _, top = words[words.index("LAYERS") + 1:][:3]
                array_x = columns * cut[0] + (columns - 1) * spacing[0]
                array_y = rows * cut[1] + (rows - 1) * spacing[1]
                for layer, ex, ey in ((bottom, enclosure[0], enclosure[1]), (top, enclosure[2], enclosure[3])):
                    half_x, half_y = array_x / 2 + ex, array_y / 2 + ey
                    shapes.append((layer, tuple(value / self.units for value in (-half_x, -half_y, half_x, half_y))))
            else:
                for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", chunk):
                    shapes.append((match.group(1), tuple(int(value) / self.units for value in match.groups()[1:])))
                if not shapes:
                    raise ParseError(f"via {name} has no shapes the check can read")
            vias[name] = shapes
        return vias


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\s*$", text, re.M | re.S)
    return "\n" + match.group(1) if match else ""


ROUTE = re.compile(r"(?:\+ )?(?:ROUTED|FIXED|COVER|NEW) (\S+)(.*)$")


def route_shapes(text, special, design, tech_vias, metals, wanted):
    """Rectangles (um) of the wanted layers in the routing of one section, by net: {net: [(layer, rect)]}."""
    key = (special, tuple(sorted(wanted)))
    if key not in design.found:
        design.found[key] = read_routes(text, special, design, tech_vias, metals, wanted)
    return design.found[key]


def read_routes(text, special, design, tech_vias, metals, wanted):
    found = {}
    net = None
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("- "):
            net = stripped.split()[1]
            continue
        match = ROUTE.match(stripped)
        if not match:
            continue
        layer, rest = match.groups()
        words = rest.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
        width = None
        index = 0
        if special:
            width = int(words[0]) / design.units
            index = 1
        else:
            width = max(metals[layer].width, design.widths.get(layer, 0.0)) if layer in metals else 0.0
        last = None
        while index < len(words):
            word = words[index]
            if word == "+":
                if words[index + 1] not in ("SHAPE", "MASK", "STYLE"):
                    raise ParseError(f"net {net}: + {words[index + 1]} in a wire, which the check does not take")
                index += 3
                continue
            if word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
                continue
            if word == "TAPER":
                index += 1
                continue
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0]) / design.units
                y = last[1] if values[1] == "*" else int(values[1]) / design.units
                extension = int(values[2]) / design.units if len(values) > 2 else (0.0 if special else width / 2)
                point = (x, y, extension)
                if last is not None and layer in wanted and width > 0:
                    shape = segment(last, point, width)
                    found.setdefault(net, []).append((layer, shape))
                last = point
                index = close + 1
                continue
            if word == "RECT":
                values = [int(value) / design.units for value in words[index + 2:index + 6]]
                if last is None:
                    raise ParseError(f"net {net}: a patch without a point")
                if layer in wanted:
                    found.setdefault(net, []).append(
                        (layer, (last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3])))
                index += 7
                continue
            if word == "VIRTUAL":
                values = words[index + 2:index + 4]
                x = last[0] if values[0] == "*" else int(values[0]) / design.units
                y = last[1] if values[1] == "*" else int(values[1]) / design.units
                last = (x, y, 0.0 if special else width / 2)
                index += 5
                continue
            shapes = design.vias.get(word) or tech_vias.get(word)
            if shapes is None:
                raise ParseError(f"net {net}: via or word {word} the check does not know")
            if last is None:
                raise ParseError(f"net {net}: via {word} without a point")
            for via_layer, (x0, y0, x1, y1) in shapes:
                if via_layer in wanted:
                    found.setdefault(net, []).append((via_layer, (last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1)))
            index += 1
    return found


def segment(start, end, width):
    (x0, y0, e0), (x1, y1, e1) = start, end
    if x0 == x1 and y0 == y1:
        half = width / 2
        return (x0 - half, y0 - half, x0 + half, y0 + half)
    if x0 == x1:
        low, high = (y0, e0), (y1, e1)
        if low[0] > high[0]:
            low, high = high, low
        return (x0 - width / 2, low[0] - low[1], x0 + width / 2, high[0] + high[1])
    if y0 == y1:
        low, high = (x0, e0), (x1, e1)
        if low[0] > high[0]:
            low, high = high, low
        return (low[0] - low[1], y0 - width / 2, high[0] + high[1], y0 + width / 2)
    raise ParseError(f"a diagonal wire from ({x0}, {y0}) to ({x1}, {y1})")


# RULE
def read_rule():
    """The DSP's share of M7 as the floorplan blocks it, from the level's settings and the floorplan script."""
    settings = (ROOT / "flow" / f"{LEVEL}.tcl").read_text()
    floorplan = (ROOT / "flow" / "floorplan_top.tcl").read_text()
    rule = {}
    for name, text in (("dsp_layer", settings), ("dsp_period_tracks", settings), ("dsp_blocked_tracks", settings),
                       ("dsp_pitch", floorplan), ("dsp_offset", floorplan)):
        match = re.search(rf"^set {name} (\S+)\s*$", text, re.M)
        if not match:
            raise ParseError(f"the stripe rule has no {name}")
        rule[name] = match.group(1)
    # The first stripe starts half a pitch before the first track, and each
    # stripe holds whole tracks. The check knows the rule in this form only.
    forms = [r"set period \[expr \{\$dsp_period_tracks \* \$dsp_pitch\}\]",
             r"set stripe \[expr \{\$dsp_blocked_tracks \* \$dsp_pitch\}\]",
             r"for \{set left \[expr \{\$dsp_offset - \$dsp_pitch / 2\}\]\} \{\$left < \$die_width\} "
             r"\{set left \[expr \{\$left \+ \$period\}\]\}",
             r"set right \[expr \{min\(\$left \+ \$stripe, \$die_width\)\}\]",
             r"\[ord::microns_to_dbu \[expr \{max\(\$left, 0\)\}\]\] 0 \\\s*\n\s*\[ord::microns_to_dbu \$right\] "
             r"\[ord::microns_to_dbu \$die_height\]"]
    for form in forms:
        if not re.search(form, floorplan):
            raise ParseError("the floorplan's stripe rule is not in the form the check knows")
    return {"layer": rule["dsp_layer"], "period": int(rule["dsp_period_tracks"]),
            "blocked": int(rule["dsp_blocked_tracks"]), "pitch": float(rule["dsp_pitch"]),
            "offset": float(rule["dsp_offset"])}


def rule_tracks(rule, metal, width):
    """Centres of every track of the layer over the outline, and of the DSP's among them."""
    pitch, offset = rule["pitch"], rule["offset"]
    stripes = []
    left = offset - pitch / 2
    while left < width:
        stripes.append((max(left, 0.0), min(left + rule["blocked"] * pitch, width)))
        left += rule["period"] * pitch
    tracks = []
    index = 0
    while offset + index * pitch + metal.width / 2 <= width + EPSILON:
        tracks.append(offset + index * pitch)
        index += 1
    dsp = {x for x in tracks if any(low - EPSILON <= x <= high + EPSILON for low, high in stripes)}
    return tracks, dsp, stripes


# CHECKS
class Report:
    def __init__(self, verbose=True):
        self.results = []
        self.verbose = verbose

    def check(self, name, ok, detail):
        self.results.append((name, bool(ok), detail))
        if self.verbose:
            print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    @property
    def failed(self):
        return sum(1 for _, ok, _ in self.results if not ok)

    @property
    def passed(self):
        return sum(1 for _, ok, _ in self.results if ok)


def inside(outer, inner):
    return (outer[0] <= inner[0] + EPSILON and outer[1] <= inner[1] + EPSILON
            and outer[2] >= inner[2] - EPSILON and outer[3] >= inner[3] - EPSILON)


def covered_span(intervals, low, high):
    """True if the intervals together cover low to high."""
    reach = low
    for start, end in sorted(intervals):
        if start > reach + EPSILON:
            return False
        reach = max(reach, end)
        if reach >= high - EPSILON:
            return True
    return reach >= high - EPSILON


def side_of(rect, width, height):
    sides = []
    if rect[0] <= EPSILON:
        sides.append("west")
    if rect[2] >= width - EPSILON:
        sides.append("east")
    if rect[1] <= EPSILON:
        sides.append("south")
    if rect[3] >= height - EPSILON:
        sides.append("north")
    return sides[0] if len(sides) == 1 else None


def check_share(report, abstract, rule, metals, figures):
    layer = rule["layer"]
    metal = metals[layer]
    width, height = abstract.size
    tracks, dsp, stripes = rule_tracks(rule, metal, width)
    blockage = abstract.layer_obstructions(layer)
    figures["dsp_tracks"] = len(dsp)
    figures["other_tracks"] = len(tracks) - len(dsp)

    # A DSP track is obstructed where a wire of least width on it, over the
    # whole height, would come nearer a blockage than the spacing that the
    # blockage's design rule width, or else its own width, asks.
    obstructed = []
    for x in sorted(dsp):
        wire = (x - metal.width / 2, 0.0, x + metal.width / 2, height)
        for drw, rect in blockage:
            rect_width = min(rect[2] - rect[0], rect[3] - rect[1])
            run = min(rect[3], height) - max(rect[1], 0.0)
            spacing = metal.spacing_for(max(drw if drw is not None else rect_width, metal.width), max(run, 0.0))
            gap_x = max(rect[0] - wire[2], wire[0] - rect[2])
            gap_y = max(rect[1] - wire[3], wire[1] - rect[3])
            if gap_x < spacing - EPSILON and gap_y < spacing - EPSILON:
                obstructed.append((x, rect, spacing))
                break
    report.check(f"{layer} DSP tracks open", dsp and not obstructed,
                 f"{len(dsp) - len(obstructed)} of {len(dsp)} DSP tracks in {len(stripes)} stripes free for a wire "
                 f"of {fmt(metal.width)} um over the full height" + (
                     f"; the one at x {fmt(obstructed[0][0])} comes within {fmt(obstructed[0][2])} um of the blockage "
                     f"{', '.join(fmt(value) for value in obstructed[0][1])}" if obstructed else ""))
    figures["dsp_tracks_open"] = len(dsp) - len(obstructed)

    # Every other track is covered over its wire's width and the full height.
    open_tracks = []
    for x in tracks:
        if x in dsp:
            continue
        spans = [(rect[1], rect[3]) for _, rect in blockage
                 if rect[0] <= x - metal.width / 2 + EPSILON and rect[2] >= x + metal.width / 2 - EPSILON]
        if not covered_span(spans, 0.0, height):
            open_tracks.append(x)
    others = len(tracks) - len(dsp)
    report.check(f"{layer} other tracks blocked", others and not open_tracks,
                 f"{others - len(open_tracks)} of {others} other tracks blocked over the full height"
                 + (f"; the one at x {fmt(open_tracks[0])} is open" if open_tracks else ""))
    figures["other_tracks_blocked"] = others - len(open_tracks)
    outside = [rect for _, rect in blockage if not inside((0.0, 0.0, width, height), rect)]
    report.check(f"{layer} blockage within the outline", blockage and not outside,
                 f"{len(blockage)} blockages" + (f"; {', '.join(fmt(v) for v in outside[0])} reaches out" if outside else ""))


def check_layout_share(report, abstract, design, tech_vias, metals, rule, figures):
    """Every shape of the routed layout on the DSP's layer lies under the abstract's blockage."""
    layer = rule["layer"]
    blockage = [rect for _, rect in abstract.layer_obstructions(layer)]
    shapes = []
    for text, special in ((design.special, True), (design.nets, False)):
        for net, found in route_shapes(text, special, design, tech_vias, metals, {layer}).items():
            shapes.extend((net, rect) for _, rect in found)
    uncovered = [(net, rect) for net, rect in shapes if not any(inside(block, rect) for block in blockage)]
    report.check(f"{layer} layout under the blockage", shapes and not uncovered,
                 f"{len(shapes) - len(uncovered)} of {len(shapes)} {layer} shapes of the routed layout lie under the "
                 f"abstract's blockage" + (f"; {uncovered[0][0]} at {', '.join(fmt(v) for v in uncovered[0][1])} "
                                            f"lies on the DSP's tracks" if uncovered else ""))
    figures["layout_shapes_dsp_layer"] = len(shapes)
    figures["layout_shapes_on_dsp_tracks"] = len(uncovered)


def check_signal_pins(report, abstract, design, figures):
    width, height = abstract.size
    wanted = {name: pin for name, pin in design.pins.items() if not pin["special"] and pin["use"] != "POWER"
              and pin["use"] != "GROUND"}
    missing, wrong = [], []
    by_side = {}
    for name, pin in sorted(wanted.items()):
        lef_pin = abstract.pins.get(name)
        if lef_pin is None or lef_pin["use"] in ("POWER", "GROUND"):
            missing.append(name)
            continue
        if lef_pin["direction"] != pin["direction"]:
            wrong.append(f"{name} is {lef_pin['direction']}, the layout has {pin['direction']}")
            continue
        if not lef_pin["shapes"] or not pin["shapes"]:
            wrong.append(f"{name} has no shape")
            continue
        lef_layers = sorted({layer for layer, _ in lef_pin["shapes"]})
        def_layers = sorted({layer for layer, _ in pin["shapes"]})
        lef_sides = sorted({side_of(rect, width, height) or "inside" for _, rect in lef_pin["shapes"]})
        def_sides = sorted({side_of(rect, width, height) or "inside" for _, rect in pin["shapes"]})
        if lef_layers != def_layers or lef_sides != def_sides or "inside" in lef_sides:
            wrong.append(f"{name} on {'/'.join(lef_layers)} {'/'.join(lef_sides)}, "
                         f"the layout has {'/'.join(def_layers)} {'/'.join(def_sides)}")
            continue
        for layer, rect in pin["shapes"]:
            if not any(lef_layer == layer and inside(lef_rect, rect) for lef_layer, lef_rect in lef_pin["shapes"]):
                wrong.append(f"{name} lacks the shape {', '.join(fmt(v) for v in rect)} on {layer}")
                break
        else:
            key = f"{lef_layers[0]} {lef_sides[0]}"
            by_side[key] = by_side.get(key, 0) + 1
    extra = [name for name, pin in abstract.pins.items()
             if pin["use"] not in ("POWER", "GROUND") and name not in wanted]
    report.check("signal pins", wanted and not missing and not extra,
                 f"{len(wanted) - len(missing)} of {len(wanted)} signal ports of the layout in the abstract, "
                 f"{len(extra)} besides" + (f"; {missing[0]} is missing" if missing else "")
                 + (f"; {extra[0]} is no port" if extra else ""))
    report.check("signal pin layers and sides", wanted and not wrong,
                 f"{len(wanted) - len(missing) - len(wrong)} pins on the layer and side of the layout "
                 f"({', '.join(f'{count} {key}' for key, count in sorted(by_side.items()))})"
                 + (f"; {wrong[0]}" if wrong else ""))
    figures["signal_pins"] = len(wanted) - len(missing) - len(wrong)
    figures["signal_ports"] = len(wanted)


def check_supply_pins(report, abstract, design, tech_vias, metals, figures):
    straps = route_shapes(design.special, True, design, tech_vias, metals, set(SUPPLY_LAYERS))
    for name, use in SUPPLY_PINS.items():
        pin = abstract.pins.get(name)
        if pin is None or pin["use"] != use:
            report.check(f"{name} pin", False, f"the abstract has no {name} pin of use {use}")
            continue
        for layer in SUPPLY_LAYERS:
            shapes = [rect for shape_layer, rect in pin["shapes"] if shape_layer == layer]
            layout = [rect for shape_layer, rect in straps.get(name, []) if shape_layer == layer
                      and min(rect[2] - rect[0], rect[3] - rect[1]) > metals[layer].width + EPSILON
                      and max(rect[2] - rect[0], rect[3] - rect[1]) > 10 * min(rect[2] - rect[0], rect[3] - rect[1])]
            bare = [rect for rect in layout if not any(inside(shape, rect) for shape in shapes)]
            report.check(f"{name} pin on {layer}", shapes and layout and not bare,
                         f"{len(shapes)} pin shapes, {len(layout) - len(bare)} of {len(layout)} straps of the layout "
                         f"covered" + (f"; the strap {', '.join(fmt(v) for v in bare[0])} is no pin" if bare else ""))
            figures[f"{name.lower()}_{layer.lower()}_pin_shapes"] = len(shapes)
            figures[f"{name.lower()}_{layer.lower()}_straps"] = len(layout)


def check_blocked_layers(report, abstract, design, rule):
    width, height = abstract.size
    used = {"M1"}
    for text in (design.special, design.nets):
        used.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (M\d+|Pad) ", text))
    whole = (0.0, 0.0, width, height)
    layers = sorted(used - {rule["layer"]}, key=lambda name: (len(name), name))
    open_layers = [layer for layer in layers
                   if not any(inside(rect, whole) for _, rect in abstract.layer_obstructions(layer))]
    report.check("blocked layers", layers and not open_layers,
                 f"{len(layers) - len(open_layers)} of {len(layers)} other layers in use blocked over the outline "
                 f"({', '.join(layers)})" + (f"; {open_layers[0]} is not" if open_layers else ""))


def run_check(lef_path, design, metals, tech_vias, rule, verbose=True):
    report = Report(verbose)
    figures = {}
    try:
        abstract = Abstract(Path(lef_path).read_text())
    except (OSError, ParseError) as error:
        report.check("abstract", False, f"cannot read {lef_path}: {error}")
        return report, figures
    width, height = abstract.size
    die = design.die
    report.check("outline", abs(die[0]) < EPSILON and abs(die[1]) < EPSILON and abs(die[2] - width) < EPSILON
                 and abs(die[3] - height) < EPSILON,
                 f"{fmt(width)} x {fmt(height)} um, the layout's die {fmt(die[2] - die[0])} x {fmt(die[3] - die[1])}")
    figures["width_um"], figures["height_um"] = width, height
    check_share(report, abstract, rule, metals, figures)
    check_layout_share(report, abstract, design, tech_vias, metals, rule, figures)
    check_signal_pins(report, abstract, design, figures)
    check_supply_pins(report, abstract, design, tech_vias, metals, figures)
    check_blocked_layers(report, abstract, design, rule)
    return report, figures


def load_inputs(def_path):
    metals, tech_vias = read_tech(TECH_LEF)
    rule = read_rule()
    if rule["layer"] not in metals:
        raise ParseError(f"the technology has no layer {rule['layer']}")
    design = Design(def_path)
    return metals, tech_vias, rule, design


def check(args):
    started = time.time()
    try:
        for path in (args.lef, args.def_path, TECH_LEF):
            if not Path(path).exists():
                raise ParseError(f"{path} does not exist")
        metals, tech_vias, rule, design = load_inputs(args.def_path)
        report, figures = run_check(args.lef, design, metals, tech_vias, rule)
    except (OSError, ParseError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL inputs: {error}")
        print("0 passed, 1 failed")
        return 1
    figures["checks_failed"] = report.failed
    figures["seconds"] = round(time.time() - started, 1)
    AREA.mkdir(parents=True, exist_ok=True)
    with open(AREA / "top_abstract.figures", "w") as out:
        for name, value in figures.items():
            out.write(f"{name} {value}\n")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


# BROKEN COPIES
def obs_block(text, layer):
    match = re.search(rf"^(\s*LAYER {layer}\b[^\n]*\n)((?:\s*RECT[^\n]*\n)+)", text, re.M)
    if not match:
        raise ParseError(f"no blockage of {layer} to break")
    return match


def pin_block(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    if not match:
        raise ParseError(f"no pin {name} to break")
    return match


def shift_rects(text, layer, change):
    match = obs_block(text, layer)
    lines = []
    for line in match.group(2).splitlines():
        words = line.replace(";", " ").split()
        values = change([float(word) for word in words[1:5]])
        lines.append(f"{line[:line.index('RECT')]}RECT  {' '.join(fmt(value) for value in values)} ;")
    return text[:match.start(2)] + "\n".join(lines) + "\n" + text[match.end(2):]


def break_abstract(kind, text, rule):
    layer = rule["layer"]
    pitch = rule["pitch"]
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    if kind == "share-blocked":
        match = obs_block(text, layer)
        indent = match.group(2)[:match.group(2).index("RECT")]
        return (text[:match.start()] + f"    LAYER {layer} ;\n{indent}RECT  0 0 {fmt(width)} {fmt(height)} ;\n"
                + text[match.end():])
    if kind == "share-off-by-one-track":
        return shift_rects(text, layer, lambda r: [min(r[0] + pitch, width), r[1], min(r[2] + pitch, width), r[3]])
    if kind == "window-one-track-wide":
        match = obs_block(text, layer)
        rects = match.group(2).splitlines()
        words = rects[1].replace(";", " ").split()
        rects[1] = f"{rects[1][:rects[1].index('RECT')]}RECT  {fmt(float(words[1]) + pitch)} {words[2]} {words[3]} {words[4]} ;"
        return text[:match.start(2)] + "\n".join(rects) + "\n" + text[match.end(2):]
    if kind == "no-design-rule-width":
        match = obs_block(text, layer)
        return text[:match.start(1)] + f"    LAYER {layer} ;\n" + text[match.end(1):]
    if kind == "blockage-short":
        return shift_rects(text, layer, lambda r: [r[0], r[1], r[2], r[3] - 1.0])
    if kind == "pin-missing":
        match = pin_block(text, "rx_data[17]")
        return text[:match.start()] + text[match.end():]
    if kind == "pin-other-layer":
        match = pin_block(text, "tx_valid")
        return text[:match.start()] + re.sub(r"LAYER M\d ;", "LAYER M6 ;", match.group(0)) + text[match.end():]
    if kind == "pin-other-side":
        match = pin_block(text, "cfg_in_valid")
        def moved(found):
            values = [float(word) for word in found.group(1).split()]
            return f"RECT  {fmt(values[0])} 0 {fmt(values[2])} {fmt(values[3] - values[1])} ;"
        return text[:match.start()] + re.sub(r"RECT\s+([\d. ]+) ;", moved, match.group(0)) + text[match.end():]
    if kind == "supply-m8-missing":
        match = pin_block(text, "VDD")
        block = re.sub(r"    PORT\n      LAYER M8 ;\n(?:\s*RECT[^\n]*\n)+    END\n", "", match.group(0))
        block = re.sub(r"      LAYER M8 ;\n(?:\s*RECT[^\n]*\n)+", "", block)
        return text[:match.start()] + block + text[match.end():]
    if kind == "supply-m9-strap-missing":
        match = pin_block(text, "VSS")
        block = re.sub(r"(LAYER M9 ;\n)\s*RECT[^\n]*\n", r"\1", match.group(0), count=1)
        return text[:match.start()] + block + text[match.end():]
    if kind == "m6-open":
        match = obs_block(text, "M6")
        return text[:match.start()] + text[match.end():]
    raise ValueError(kind)


BREAKS = ["share-blocked", "share-off-by-one-track", "window-one-track-wide", "no-design-rule-width",
          "blockage-short", "pin-missing", "pin-other-layer", "pin-other-side", "supply-m8-missing",
          "supply-m9-strap-missing", "m6-open"]


def break_layout(text, rule):
    """A copy of the DEF with one signal wire on the first DSP track of the second stripe."""
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    x = round((rule["offset"] + rule["period"] * rule["pitch"]) * units)
    match = re.search(r"^(\s*NEW M7 \( \d+ (\d+) \) \( \* (\d+) \)[^\n]*\n)", text[text.index("\nNETS "):], re.M)
    if not match:
        raise ParseError("no M7 wire in the nets to copy")
    start = text.index("\nNETS ") + match.end()
    line = f"      NEW M7 ( {x} {match.group(2)} ) ( * {match.group(3)} )\n"
    return text[:start] + line + text[start:]


def self_test(args):
    started = time.time()
    try:
        for path in (args.lef, args.def_path, TECH_LEF):
            if not Path(path).exists():
                raise ParseError(f"{path} does not exist")
        metals, tech_vias, rule, design = load_inputs(args.def_path)
    except (OSError, ParseError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL inputs: {error}")
        print("0 passed, 1 failed")
        return 1
    folder = AREA / "broken"
    folder.mkdir(parents=True, exist_ok=True)
    print("Original:")
    original, _ = run_check(args.lef, design, metals, tech_vias, rule)
    known = {name for name, ok, _ in original.results if not ok}
    text = Path(args.lef).read_text()
    caught = missed = 0

    def judge(kind, report):
        nonlocal caught, missed
        fresh = [(name, detail) for name, ok, detail in report.results if not ok and name not in known]
        if report.failed and fresh:
            print(f"PASS {kind}: the check fails as it must ({fresh[0][0]}: {fresh[0][1]})")
            caught += 1
        else:
            print(f"FAIL {kind}: the check passes a broken copy")
            missed += 1

    for kind in BREAKS:
        try:
            broken = break_abstract(kind, text, rule)
        except (ParseError, ValueError, AttributeError, IndexError) as error:
            print(f"FAIL {kind}: the copy could not be broken ({error})")
            missed += 1
            continue
        if broken == text:
            print(f"FAIL {kind}: the copy could not be broken")
            missed += 1
            continue
        path = folder / f"{kind}.lef"
        path.write_text(broken)
        judge(kind, run_check(path, design, metals, tech_vias, rule, verbose=False)[0])

    kind = "layout-wire-on-dsp-track"
    try:
        broken_def = folder / f"{kind}.def"
        broken_def.write_text(break_layout(Path(args.def_path).read_text(), rule))
        judge(kind, run_check(args.lef, Design(broken_def), metals, tech_vias, rule, verbose=False)[0])
    except (OSError, ParseError, ValueError) as error:
        print(f"FAIL {kind}: the copy could not be broken or read ({error})")
        missed += 1
    print(f"self-test took {time.time() - started:.0f} s")
    print(f"{caught} passed, {missed} failed")
    return 1 if missed or not caught else 0


def main():
    parser = argparse.ArgumentParser(description="Opens the DSP's tracks in the top's abstract, or checks the abstract.")
    commands = parser.add_subparsers(dest="command")
    opener = commands.add_parser("open", help="cut the DSP's tracks out of the writer's blockage")
    opener.add_argument("--layer", required=True)
    opener.add_argument("--tech", required=True)
    opener.add_argument("--tracks", nargs=2, type=float, required=True, metavar=("OFFSET", "PITCH"))
    opener.add_argument("--stripe", nargs=2, action="append", default=[], metavar=("LOW", "HIGH"))
    opener.add_argument("blocked")
    opener.add_argument("output")
    checker = commands.add_parser("check", help="check the abstract against the stripe rule and the layout")
    for sub in (checker, parser):
        sub.add_argument("--lef", default=str(LEF))
        sub.add_argument("--def", dest="def_path", default=str(DEF))
        sub.add_argument("--self-test", action="store_true", help="check broken copies, each of which must fail")
    args = parser.parse_args()
    if args.command == "open":
        try:
            return open_share(args)
        except (OSError, ParseError, KeyError) as error:
            print(f"{args.layer}: cannot open the DSP's tracks: {error}", file=sys.stderr)
            return 1
    if args.self_test:
        return self_test(args)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
