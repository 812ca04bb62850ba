#!/usr/bin/env python3
import argparse
import math
import re
import sys
import time
from pathlib import Path

from layout_views import (ROOT, TECH_LEF, Def, Lef, Pin, Report, SelfTest, ViewError, contains, flow_settings, top_option,
                          write_figures)

AREA = ROOT / "build" / "top_views"
SUPPLY_LAYERS = ("M8", "M9")
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
EPSILON = 0.0005


def fmt(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


# ABSTRACT
def read_abstract(path):
    """The one macro of an abstract, with its blockages by layer and the lines that hold them."""
    lef = Lef(path)
    macros = [macro for macro in lef.macros.values() if macro.size]
    if len(lef.macros) != 1 or not macros:
        raise ViewError(f"{path} holds {len(lef.macros)} macros, not one with a size")
    macro = macros[0]
    layers = [layer for layer, _, _ in macro.obstruction_lines]
    twice = sorted({layer for layer in layers if layers.count(layer) > 1})
    if twice:
        raise ViewError(f"the blockage of {twice[0]} stands twice")
    return lef, macro


def layer_obstructions(macro, layer):
    return [(rule_width, rect) for name, rule_width, rect in macro.obstructions if name == layer]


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
            raise ViewError(f"the blockage {fmt(low)} to {fmt(high)} holds no track")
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
    metal = Lef(args.tech).layers[args.layer]
    lef, macro = read_abstract(args.blocked)
    width, height = macro.size
    blockage = layer_obstructions(macro, args.layer)
    if len(blockage) != 1 or any(abs(a - b) > EPSILON for a, b in zip(blockage[0][1], (0.0, 0.0, width, height))):
        raise ViewError(f"the writer's blockage of {args.layer} is not one rectangle over the outline")
    stripes = [tuple(float(value) for value in stripe) for stripe in args.stripe]
    if not stripes:
        raise ViewError(f"the layout has no blockage on {args.layer}")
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
    first, last = next((first, last) for layer, first, last in macro.obstruction_lines if layer == args.layer)
    indent = re.match(r"\s*", lef.lines[first]).group(0)
    rect_indent = re.match(r"\s*", lef.lines[first + 1]).group(0)
    replacement = [f"{indent}LAYER {args.layer} DESIGNRULEWIDTH {fmt(metal.width)} ;"]
    replacement += [f"{rect_indent}RECT  {fmt(x0)} 0 {fmt(x1)} {fmt(height)} ;" for x0, x1 in rects]
    Path(args.output).write_text("\n".join(lef.lines[:first] + replacement + lef.lines[last + 1:]) + "\n")
    print(f"{args.layer}: {tracks} DSP tracks in {len(windows)} windows left open, {len(rects)} blockages between them")
    return 0


# LAYOUT
class Layout:
    def __init__(self, path, tech):
        self.design = Def(path)
        self.tech = tech
        self.die = self.design.die
        self.pins = {}
        for name, placed in self.design.pins.items():
            pin = Pin(name)
            pin.direction, pin.use, pin.special = placed.direction, placed.use, placed.special
            for shapes, placement in placed.ports:
                if shapes and placement is None:
                    raise ViewError(f"pin {name} has shapes without a place")
                if placement and placement[2] != "N":
                    raise ViewError(f"pin {name} stands {placement[2]}, which the check does not take")
                pin.shapes += [(layer, self.design.microns((placement[0] + x0, placement[1] + y0,
                                                            placement[0] + x1, placement[1] + y1)))
                               for layer, (x0, y0, x1, y1) in shapes]
            self.pins[name] = pin
        if not self.pins or not self.design.section("SPECIALNETS").strip() or not self.design.section("NETS").strip():
            raise ViewError(f"{path} lacks pins, special nets or nets")

    def shapes(self, section, wanted):
        return self.design.route_shapes(section, self.tech, wanted)


# RULE
def read_rule():
    """The DSP's share of M7 as the floorplan blocks it, from the level's settings and the floorplan script."""
    settings = flow_settings("flow/fsync_top.tcl", "flow/floorplan_top.tcl")
    missing = [name for name in ("dsp_layer", "dsp_period_tracks", "dsp_blocked_tracks", "dsp_pitch", "dsp_offset")
               if name not in settings]
    if missing:
        raise ViewError(f"the stripe rule has no {missing[0]}")
    # The first stripe starts half a pitch before the first track, and each
    # stripe holds whole tracks. The check knows the rule in this form only.
    floorplan = (ROOT / "flow" / "floorplan_top.tcl").read_text()
    forms = [r"set period \[expr \{\$dsp_period_tracks \* \$dsp_pitch\}\]",
             r"set stripe \[expr \{\$dsp_blocked_tracks \* \$dsp_pitch\}\]",
             r"for \{set left \[expr \{\$dsp_offset - \$dsp_pitch / 2\}\]\} \{\$left < \$die_width\} "
             r"\{set left \[expr \{\$left \+ \$period\}\]\}",
             r"set right \[expr \{min\(\$left \+ \$stripe, \$die_width\)\}\]",
             r"\[ord::microns_to_dbu \[expr \{max\(\$left, 0\)\}\]\] 0 \\\s*\n\s*\[ord::microns_to_dbu \$right\] "
             r"\[ord::microns_to_dbu \$die_height\]"]
    if not all(re.search(form, floorplan) for form in forms):
        raise ViewError("the floorplan's stripe rule is not in the form the check knows")
    return {"layer": settings["dsp_layer"], "period": int(settings["dsp_period_tracks"]),
            "blocked": int(settings["dsp_blocked_tracks"]), "pitch": float(settings["dsp_pitch"]),
            "offset": float(settings["dsp_offset"])}


def rule_tracks(rule, metal, width):
    """Centres of every track of the layer over the outline, and of the DSP's among them."""
    pitch, offset = rule["pitch"], rule["offset"]
    stripes = []
    left = offset - pitch / 2
    while left < width:
        stripes.append((max(left, 0.0), min(left + rule["blocked"] * pitch, width)))
        left += rule["period"] * pitch
    tracks = []
    while offset + len(tracks) * pitch + metal.width / 2 <= width + EPSILON:
        tracks.append(offset + len(tracks) * pitch)
    dsp = {x for x in tracks if any(low - EPSILON <= x <= high + EPSILON for low, high in stripes)}
    return tracks, dsp, stripes


# CHECKS
def covered_span(intervals, low, high):
    reach = low
    for start, end in sorted(intervals):
        if start > reach + EPSILON:
            return False
        reach = max(reach, end)
        if reach >= high - EPSILON:
            return True
    return reach >= high - EPSILON


def side_of(rect, width, height):
    sides = [side for side, at_edge in (("west", rect[0] <= EPSILON), ("east", rect[2] >= width - EPSILON),
                                        ("south", rect[1] <= EPSILON), ("north", rect[3] >= height - EPSILON)) if at_edge]
    return sides[0] if len(sides) == 1 else None


def check_share(report, macro, rule, metal, figures):
    layer = rule["layer"]
    width, height = macro.size
    tracks, dsp, stripes = rule_tracks(rule, metal, width)
    blockage = layer_obstructions(macro, layer)
    figures["dsp_tracks"] = len(dsp)
    figures["other_tracks"] = len(tracks) - len(dsp)

    # A DSP track is obstructed where a wire of least width on it, over the
    # whole height, would come nearer a blockage than the spacing that the
    # blockage's design rule width, or else its own width, asks.
    obstructed = []
    for x in sorted(dsp):
        wire = (x - metal.width / 2, 0.0, x + metal.width / 2, height)
        for rule_width, rect in blockage:
            run = min(rect[3], height) - max(rect[1], 0.0)
            own = rule_width if rule_width is not None else min(rect[2] - rect[0], rect[3] - rect[1])
            spacing = metal.spacing_for(max(own, metal.width), max(run, 0.0))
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
    open_tracks = [x for x in tracks if x not in dsp and not covered_span(
        [(rect[1], rect[3]) for _, rect in blockage
         if rect[0] <= x - metal.width / 2 + EPSILON and rect[2] >= x + metal.width / 2 - EPSILON], 0.0, height)]
    others = len(tracks) - len(dsp)
    report.check(f"{layer} other tracks blocked", others and not open_tracks,
                 f"{others - len(open_tracks)} of {others} other tracks blocked over the full height"
                 + (f"; the one at x {fmt(open_tracks[0])} is open" if open_tracks else ""))
    figures["other_tracks_blocked"] = others - len(open_tracks)
    outside = [rect for _, rect in blockage if not contains((0.0, 0.0, width, height), rect, EPSILON)]
    report.check(f"{layer} blockage within the outline", blockage and not outside,
                 f"{len(blockage)} blockages" + (f"; {', '.join(fmt(v) for v in outside[0])} reaches out" if outside else ""))


def check_layout_share(report, macro, layout, rule, figures):
    """Every shape of the routed layout on the DSP's layer lies under the abstract's blockage."""
    layer = rule["layer"]
    blockage = [rect for _, rect in layer_obstructions(macro, layer)]
    shapes = [(net, rect) for section in ("SPECIALNETS", "NETS")
              for net, found in layout.shapes(section, {layer}).items() for _, rect in found]
    uncovered = [(net, rect) for net, rect in shapes if not any(contains(block, rect, EPSILON) for block in blockage)]
    report.check(f"{layer} layout under the blockage", shapes and not uncovered,
                 f"{len(shapes) - len(uncovered)} of {len(shapes)} {layer} shapes of the routed layout lie under the "
                 f"abstract's blockage" + (f"; {uncovered[0][0]} at {', '.join(fmt(v) for v in uncovered[0][1])} "
                                            f"lies on the DSP's tracks" if uncovered else ""))
    figures["layout_shapes_dsp_layer"] = len(shapes)
    figures["layout_shapes_on_dsp_tracks"] = len(uncovered)


def check_signal_pins(report, macro, layout, figures):
    width, height = macro.size
    wanted = {name: pin for name, pin in layout.pins.items() if not pin.special and pin.use not in ("POWER", "GROUND")}
    missing, wrong = [], []
    by_side = {}
    for name, pin in sorted(wanted.items()):
        lef_pin = macro.pins.get(name)
        if lef_pin is None or lef_pin.use in ("POWER", "GROUND"):
            missing.append(name)
            continue
        if lef_pin.direction != pin.direction:
            wrong.append(f"{name} is {lef_pin.direction}, the layout has {pin.direction}")
            continue
        if not lef_pin.shapes or not pin.shapes:
            wrong.append(f"{name} has no shape")
            continue
        lef_layers = sorted({layer for layer, _ in lef_pin.shapes})
        def_layers = sorted({layer for layer, _ in pin.shapes})
        lef_sides = sorted({side_of(rect, width, height) or "inside" for _, rect in lef_pin.shapes})
        def_sides = sorted({side_of(rect, width, height) or "inside" for _, rect in pin.shapes})
        if lef_layers != def_layers or lef_sides != def_sides or "inside" in lef_sides:
            wrong.append(f"{name} on {'/'.join(lef_layers)} {'/'.join(lef_sides)}, "
                         f"the layout has {'/'.join(def_layers)} {'/'.join(def_sides)}")
            continue
        bare = [(layer, rect) for layer, rect in pin.shapes if not any(
            lef_layer == layer and contains(lef_rect, rect, EPSILON) for lef_layer, lef_rect in lef_pin.shapes)]
        if bare:
            wrong.append(f"{name} lacks the shape {', '.join(fmt(v) for v in bare[0][1])} on {bare[0][0]}")
            continue
        key = f"{lef_layers[0]} {lef_sides[0]}"
        by_side[key] = by_side.get(key, 0) + 1
    extra = [name for name, pin in macro.pins.items() if pin.use not in ("POWER", "GROUND") and name not in wanted]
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


def check_supply_pins(report, macro, layout, figures):
    straps = layout.shapes("SPECIALNETS", set(SUPPLY_LAYERS))
    for name, use in SUPPLY_PINS.items():
        pin = macro.pins.get(name)
        if pin is None or pin.use != use:
            report.check(f"{name} pin", False, f"the abstract has no {name} pin of use {use}")
            continue
        for layer in SUPPLY_LAYERS:
            shapes = [rect for shape_layer, rect in pin.shapes if shape_layer == layer]
            narrow = layout.tech.layers[layer].width + EPSILON
            found = [rect for shape_layer, rect in straps.get(name, []) if shape_layer == layer
                     and min(rect[2] - rect[0], rect[3] - rect[1]) > narrow
                     and max(rect[2] - rect[0], rect[3] - rect[1]) > 10 * min(rect[2] - rect[0], rect[3] - rect[1])]
            bare = [rect for rect in found if not any(contains(shape, rect, EPSILON) for shape in shapes)]
            report.check(f"{name} pin on {layer}", shapes and found and not bare,
                         f"{len(shapes)} pin shapes, {len(found) - len(bare)} of {len(found)} straps of the layout "
                         f"covered" + (f"; the strap {', '.join(fmt(v) for v in bare[0])} is no pin" if bare else ""))
            figures[f"{name.lower()}_{layer.lower()}_pin_shapes"] = len(shapes)
            figures[f"{name.lower()}_{layer.lower()}_straps"] = len(found)


def check_blocked_layers(report, macro, layout, rule):
    width, height = macro.size
    used = {"M1"} | layout.design.route_layers("SPECIALNETS", "NETS")
    layers = sorted(used - {rule["layer"]}, key=lambda name: (len(name), name))
    whole = (0.0, 0.0, width, height)
    open_layers = [layer for layer in layers
                   if not any(contains(rect, whole, EPSILON) for _, rect in layer_obstructions(macro, layer))]
    report.check("blocked layers", layers and not open_layers,
                 f"{len(layers) - len(open_layers)} of {len(layers)} other layers in use blocked over the outline "
                 f"({', '.join(layers)})" + (f"; {open_layers[0]} is not" if open_layers else ""))


def run_check(lef_path, layout, rule, verbose=True):
    report = Report(verbose)
    figures = {}
    try:
        _, macro = read_abstract(lef_path)
    except (OSError, ViewError) as error:
        report.check("abstract", False, f"cannot read {lef_path}: {error}")
        return report, figures
    width, height = macro.size
    die = layout.die
    report.check("outline", abs(die[0]) < EPSILON and abs(die[1]) < EPSILON and abs(die[2] - width) < EPSILON
                 and abs(die[3] - height) < EPSILON,
                 f"{fmt(width)} x {fmt(height)} um, the layout's die {fmt(die[2] - die[0])} x {fmt(die[3] - die[1])}")
    figures["width_um"], figures["height_um"] = width, height
    check_share(report, macro, rule, layout.tech.layers[rule["layer"]], figures)
    check_layout_share(report, macro, layout, rule, figures)
    check_signal_pins(report, macro, layout, figures)
    check_supply_pins(report, macro, layout, figures)
    check_blocked_layers(report, macro, layout, rule)
    return report, figures


def load_inputs(top):
    for path in (top.abstract, top.layout, TECH_LEF):
        if not Path(path).exists():
            raise ViewError(f"{path} does not exist")
    tech = Lef(TECH_LEF)
    rule = read_rule()
    if rule["layer"] not in tech.layers or tech.layers[rule["layer"]].type != "ROUTING":
        raise ViewError(f"the technology has no routing layer {rule['layer']}")
    return rule, Layout(top.layout, tech)


def check(top):
    started = time.time()
    try:
        rule, layout = load_inputs(top)
        report, figures = run_check(top.abstract, layout, rule)
    except (OSError, ViewError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL inputs: {error}")
        print("0 passed, 1 failed")
        return 1
    figures["checks_failed"] = report.failed
    figures["seconds"] = round(time.time() - started, 1)
    write_figures(AREA / "top_abstract.figures", figures)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


# BROKEN COPIES
def obs_block(text, layer):
    match = re.search(rf"^(\s*LAYER {layer}\b[^\n]*\n)((?:\s*RECT[^\n]*\n)+)", text, re.M)
    if not match:
        raise ViewError(f"no blockage of {layer} to break")
    return match


def pin_block(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    if not match:
        raise ViewError(f"no pin {name} to break")
    return match


def shift_rects(text, layer, change):
    match = obs_block(text, layer)
    lines = []
    for line in match.group(2).splitlines():
        values = change([float(word) for word in line.replace(";", " ").split()[1:5]])
        lines.append(f"{line[:line.index('RECT')]}RECT  {' '.join(fmt(value) for value in values)} ;")
    return text[:match.start(2)] + "\n".join(lines) + "\n" + text[match.end(2):]


def replace_block(text, match, block):
    return text[:match.start()] + block + text[match.end():]


def break_abstract(kind, text, rule):
    layer, pitch = rule["layer"], rule["pitch"]
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    if kind == "share-blocked":
        match = obs_block(text, layer)
        indent = match.group(2)[:match.group(2).index("RECT")]
        return replace_block(text, match, f"    LAYER {layer} ;\n{indent}RECT  0 0 {fmt(width)} {fmt(height)} ;\n")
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
        return replace_block(text, pin_block(text, "rx_data[17]"), "")
    if kind == "pin-other-layer":
        match = pin_block(text, "tx_valid")
        return replace_block(text, match, re.sub(r"LAYER M\d ;", "LAYER M6 ;", match.group(0)))
    if kind == "pin-other-side":
        match = pin_block(text, "cfg_in_valid")

        def moved(found):
            values = [float(word) for word in found.group(1).split()]
            return f"RECT  {fmt(values[0])} 0 {fmt(values[2])} {fmt(values[3] - values[1])} ;"
        return replace_block(text, match, re.sub(r"RECT\s+([\d. ]+) ;", moved, match.group(0)))
    if kind == "supply-m8-missing":
        match = pin_block(text, "VDD")
        block = re.sub(r"    PORT\n      LAYER M8 ;\n(?:\s*RECT[^\n]*\n)+    END\n", "", match.group(0))
        return replace_block(text, match, re.sub(r"      LAYER M8 ;\n(?:\s*RECT[^\n]*\n)+", "", block))
    if kind == "supply-m9-strap-missing":
        match = pin_block(text, "VSS")
        return replace_block(text, match, re.sub(r"(LAYER M9 ;\n)\s*RECT[^\n]*\n", r"\1", match.group(0), count=1))
    if kind == "m6-open":
        return replace_block(text, obs_block(text, "M6"), "")
    raise ValueError(kind)


BREAKS = ["share-blocked", "share-off-by-one-track", "window-one-track-wide", "no-design-rule-width",
          "blockage-short", "pin-missing", "pin-other-layer", "pin-other-side", "supply-m8-missing",
          "supply-m9-strap-missing", "m6-open"]


def break_layout(text, rule):
    """A copy of the DEF with one signal wire on the first DSP track of the second stripe."""
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    x = round((rule["offset"] + rule["period"] * rule["pitch"]) * units)
    nets = text.index("\nNETS ")
    match = re.search(r"^(\s*NEW M7 \( \d+ (\d+) \) \( \* (\d+) \)[^\n]*\n)", text[nets:], re.M)
    if not match:
        raise ViewError("no M7 wire in the nets to copy")
    start = nets + match.end()
    return text[:start] + f"      NEW M7 ( {x} {match.group(2)} ) ( * {match.group(3)} )\n" + text[start:]


def self_test(top):
    started = time.time()
    try:
        rule, layout = load_inputs(top)
    except (OSError, ViewError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL inputs: {error}")
        print("0 passed, 1 failed")
        return 1
    folder = AREA / "broken"
    folder.mkdir(parents=True, exist_ok=True)
    print("Original:")
    known = {name for name, _ in run_check(top.abstract, layout, rule)[0].failures()}
    text = top.abstract.read_text()
    tally = SelfTest()
    for kind in BREAKS:
        try:
            broken = break_abstract(kind, text, rule)
        except (ViewError, ValueError, AttributeError, IndexError) as error:
            tally.result(kind, False, f"the copy could not be broken ({error})")
            continue
        if broken == text:
            tally.result(kind, False, "the copy could not be broken")
            continue
        path = folder / f"{kind}.lef"
        path.write_text(broken)
        tally.judge(kind, run_check(path, layout, rule, verbose=False)[0], known)

    kind = "layout-wire-on-dsp-track"
    try:
        broken_def = folder / f"{kind}.def"
        broken_def.write_text(break_layout(top.layout.read_text(), rule))
        tally.judge(kind, run_check(top.abstract, Layout(broken_def, layout.tech), rule, verbose=False)[0], known)
    except (OSError, ViewError, ValueError) as error:
        tally.result(kind, False, f"the copy could not be broken or read ({error})")
    print(f"self-test took {time.time() - started:.0f} s")
    return tally.finish()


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
        top_option(sub)
        sub.add_argument("--self-test", action="store_true", help="check broken copies, each of which must fail")
    args = parser.parse_args()
    if args.command == "open":
        try:
            return open_share(args)
        except (OSError, ViewError, KeyError) as error:
            print(f"{args.layer}: cannot open the DSP's tracks: {error}", file=sys.stderr)
            return 1
    return self_test(args.top) if args.self_test else check(args.top)


if __name__ == "__main__":
    sys.exit(main())
