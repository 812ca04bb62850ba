#!/usr/bin/env python3
import argparse
import math
import shutil
import subprocess
import sys
from pathlib import Path

from layout_views import ROOT, Def, Lef, SelfTest, ViewError, place_rect

# TARGET
SUPPLY_V = 0.63
LIMIT_PCT = 1.0
INSTANCE = "u_sensor"
MASTER = "thermal_droop_sensor"
LEF = ROOT / "views" / "thermal_droop_sensor.lef"
RAILS = {"VDD": "POWER", "VSS": "GROUND"}
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
CURRENT_HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,"
                  "Node1 Layer,Node1 X location,Node1 Y location,Current")
TOLERANCE_UM = 0.0005
PASS, FAIL, UNDECIDED = 0, 1, 2


class Undecided(Exception):
    pass


# SENSOR PINS
def sensor_shapes(run):
    """The sensor's supply pin shapes where the run's layout places it, by rail."""
    path = run / "layout" / "final.def"
    try:
        macro = Lef(LEF).macros.get(MASTER)
        layout = Def(path)
    except ViewError as error:
        raise Undecided(str(error))
    component = layout.component(INSTANCE)
    if macro is None or macro.size is None:
        raise Undecided(f"{LEF} has no MACRO {MASTER} with a SIZE")
    if component is None:
        raise Undecided(f"{path} has no component {INSTANCE}")
    if component.master != MASTER:
        raise Undecided(f"{INSTANCE} is a {component.master} in {path}, not a {MASTER}")
    if component.origin is None:
        raise Undecided(f"{INSTANCE} is not placed in {path}")
    origin = layout.location(component)
    shapes = {}
    for rail, use in RAILS.items():
        pin = macro.pins.get(rail)
        if pin is None or not pin.shapes:
            raise Undecided(f"{LEF} gives {MASTER} no {rail} pin shapes")
        if pin.use != use:
            raise Undecided(f"{LEF}: pin {rail} is USE {pin.use}, not {use}")
        try:
            shapes[rail] = [(layer, place_rect(box, macro.size, origin, component.orient)) for layer, box in pin.shapes]
        except ViewError as error:
            raise Undecided(f"{INSTANCE}: {error}")
    return shapes, origin, component.orient


def bounds(shapes):
    return (min(box[0] for _, box in shapes) - TOLERANCE_UM, min(box[1] for _, box in shapes) - TOLERANCE_UM,
            max(box[2] for _, box in shapes) + TOLERANCE_UM, max(box[3] for _, box in shapes) + TOLERANCE_UM)


def shape_at(shapes, x, y, layer=None):
    for index, (shape_layer, box) in enumerate(shapes):
        if layer is not None and layer != shape_layer:
            continue
        if (box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM
                and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM):
            return index
    return None


# SOLVER FILES
def open_table(path, header):
    if not path.is_file():
        raise Undecided(f"{path} is missing")
    lines = open(path)
    first = lines.readline().rstrip("\n")
    if first != header:
        lines.close()
        raise Undecided(f"{path} starts with '{first[:80]}', not the expected columns")
    return lines


def read_voltages(path, rail, shapes):
    """Returns the nodes on the rail's pin shapes and the file's voltage range."""
    nodes = []
    count = 0
    lowest, highest = float("inf"), float("-inf")
    area = bounds(shapes)
    with open_table(path, VOLTAGE_HEADER) as lines:
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").rsplit(",", 5)
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise ValueError
            except ValueError:
                raise Undecided(f"{path}:{number} does not parse: '{line.strip()[:80]}'")
            count += 1
            lowest, highest = min(lowest, volts), max(highest, volts)
            if not (area[0] <= x <= area[2] and area[1] <= y <= area[3]):
                continue
            # The solver names the bottom layer for every terminal, so nodes are matched by location alone.
            bar = shape_at(shapes, x, y)
            if bar is not None:
                nodes.append({"instance": fields[0], "terminal": fields[1], "x": x, "y": y,
                              "volts": volts, "bar": bar})
    if count == 0:
        raise Undecided(f"{path} holds no node")
    return nodes, count, lowest, highest


def read_solver_nodes(path, shapes):
    """Returns the solver's nodes on the pin shapes and those of them with a via."""
    on_pins = set()
    via_up = set()
    area = bounds(shapes)
    with open_table(path, CURRENT_HEADER) as lines:
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 7:
                    raise ValueError
                ends = [(fields[0], float(fields[1]), float(fields[2])), (fields[3], float(fields[4]), float(fields[5]))]
                if not all(math.isfinite(value) for value in (ends[0][1], ends[0][2], ends[1][1], ends[1][2],
                                                               float(fields[6]))):
                    raise ValueError
            except ValueError:
                raise Undecided(f"{path}:{number} does not parse: '{line.strip()[:80]}'")
            for end, other in (ends, ends[::-1]):
                if not (area[0] <= end[1] <= area[2] and area[1] <= end[2] <= area[3]):
                    continue
                if shape_at(shapes, end[1], end[2], end[0]) is not None:
                    on_pins.add(end)
                    if other[0] != end[0]:
                        via_up.add(end)
    return on_pins, via_up


# CHECK
def drop_of(rail, volts):
    return SUPPLY_V - volts if rail == "VDD" else volts


def check(run, report_path):
    lines = []
    verdict = PASS
    try:
        shapes, origin, orient = sensor_shapes(run)
        lines.append(f"Sensor {INSTANCE} ({MASTER}) at ({origin[0]:.3f}, {origin[1]:.3f}) {orient}, run {run}")
        lines.append(f"Supply {SUPPLY_V:.2f} V, limit {LIMIT_PCT:.1f}% ({SUPPLY_V * LIMIT_PCT * 10:.2f} mV) per rail")
        figures = {}
        for rail in RAILS:
            ir = run / "ir"
            nodes, count, lowest, highest = read_voltages(ir / f"{rail}.voltage.csv", rail, shapes[rail])
            solver, via_up = read_solver_nodes(ir / f"{rail}.current.csv", shapes[rail])
            layers = sorted({layer for layer, _ in shapes[rail]})
            lines.append(f"{rail}: {len(shapes[rail])} pin shapes on {', '.join(layers)}, "
                         f"{len(solver)} solver nodes on them ({len(via_up)} with a via), "
                         f"{len(nodes)} of {count} voltage-file nodes on them")
            if not solver:
                raise Undecided(f"{rail}: the solver has no node on the sensor's {rail} pins")
            if not nodes:
                raise Undecided(f"{rail}: no node of the voltage file lies on the sensor's {rail} pins")
            # A rail solved at another supply would give percentages of the wrong base.
            if rail == "VDD" and highest > SUPPLY_V + 0.0005:
                raise Undecided(f"VDD reaches {highest:.6f} V, above the {SUPPLY_V:.2f} V supply")
            if rail == "VSS" and lowest < -0.0005:
                raise Undecided(f"VSS reaches {lowest:.6f} V, below 0 V")
            worst = max(nodes, key=lambda node: drop_of(rail, node["volts"]))
            meshed = any(abs(x - worst["x"]) <= TOLERANCE_UM and abs(y - worst["y"]) <= TOLERANCE_UM
                         for _, x, y in solver)
            drop_v = drop_of(rail, worst["volts"])
            percent = 100.0 * drop_v / SUPPLY_V
            over = percent > LIMIT_PCT
            figures[rail] = percent
            lines.append(f"{rail}: worst {worst['instance']}/{worst['terminal']} at ({worst['x']:.3f}, {worst['y']:.3f}) "
                         f"on pin shape {worst['bar'] + 1} of {len(shapes[rail])}"
                         f"{', at a solver node' if meshed else ', between solver nodes'}, {worst['volts']:.6f} V, "
                         f"drop {1000 * drop_v:.3f} mV = {percent:.2f}% {'FAIL' if over else 'pass'}")
            if over:
                verdict = FAIL
        summary = ", ".join(f"{rail} {percent:.2f}%" for rail, percent in figures.items())
        lines.append(f"sensor IR: {'FAIL' if verdict else 'PASS'} ({summary}, limit {LIMIT_PCT:.1f}%)")
    except Undecided as reason:
        verdict = UNDECIDED
        lines.append(f"sensor IR: UNDECIDED ({reason})")
    except (IndexError, ValueError, ViewError) as error:
        verdict = UNDECIDED
        lines.append(f"sensor IR: UNDECIDED (the sensor's view or placement does not parse: {error})")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    report_path.parent.mkdir(parents=True, exist_ok=True)
    report_path.write_text(text)
    return verdict


# BROKEN COPIES
def rewrite_sensor_rows(source, target, rail, shapes, change):
    """Copies a voltage file, passing each row on the rail's pin shapes through change."""
    with open(source) as lines, open(target, "w") as out:
        out.write(lines.readline())
        for line in lines:
            fields = line.rstrip("\n").rsplit(",", 5)
            x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            if shape_at(shapes[rail], x, y) is not None:
                x, y, volts = change(x, y, volts)
                line = ",".join(fields[:3] + [f"{x:.4f}", f"{y:.4f}", f"{volts:.6f}"]) + "\n"
            out.write(line)


def make_run(folder, real, voltages):
    """Lays out a run folder whose voltage files are given, the rest linked to the real run."""
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "ir").mkdir(parents=True)
    (folder / "layout").symlink_to((real / "layout").resolve())
    for rail in RAILS:
        (folder / "ir" / f"{rail}.current.csv").symlink_to((real / "ir" / f"{rail}.current.csv").resolve())
        if voltages.get(rail) is not None:
            (folder / "ir" / f"{rail}.voltage.csv").symlink_to(Path(voltages[rail]).resolve())


def self_test(real):
    try:
        shapes, _, _ = sensor_shapes(real)
        for rail in RAILS:
            if not (real / "ir" / f"{rail}.voltage.csv").is_file():
                raise Undecided(f"{real / 'ir' / (rail + '.voltage.csv')} is missing")
    except Undecided as reason:
        print(f"FAIL self-test: no copy can be made ({reason})")
        print("0 passed, 1 failed")
        return 1
    broken = ROOT / "build" / "sensor_ir" / "broken"
    shutil.rmtree(broken, ignore_errors=True)
    files = broken / "files"
    files.mkdir(parents=True)

    # HEALTHY REFERENCE
    # The real files may fail already, so each break starts from a copy whose
    # sensor nodes sit at 0.4% drop and which must pass.
    healthy_drop = 0.004 * SUPPLY_V
    rewrite_sensor_rows(real / "ir" / "VDD.voltage.csv", files / "VDD.healthy.csv", "VDD", shapes,
                        lambda x, y, volts: (x, y, SUPPLY_V - healthy_drop))
    rewrite_sensor_rows(real / "ir" / "VSS.voltage.csv", files / "VSS.healthy.csv", "VSS", shapes,
                        lambda x, y, volts: (x, y, healthy_drop))
    healthy = {"VDD": files / "VDD.healthy.csv", "VSS": files / "VSS.healthy.csv"}

    # BREAKS
    rewrite_sensor_rows(healthy["VDD"], files / "VDD.lowered.csv", "VDD", shapes,
                        lambda x, y, volts: (x, y, volts - 0.010))
    rewrite_sensor_rows(healthy["VSS"], files / "VSS.raised.csv", "VSS", shapes,
                        lambda x, y, volts: (x, y, volts + 0.010))
    # Half a bar pitch up puts each node into the gap between a VDD and a VSS bar.
    rewrite_sensor_rows(healthy["VDD"], files / "VDD.off_pins.csv", "VDD", shapes,
                        lambda x, y, volts: (x, y + 0.48, volts))
    bad_line = files / "VSS.bad_line.csv"
    with open(healthy["VSS"]) as source, open(bad_line, "w") as out:
        out.write(source.readline())
        out.write("u_unreadable,VSS,M1,12.3400,,0.000100\n")
        shutil.copyfileobj(source, out)

    cases = [
        ("healthy", dict(healthy), PASS, None),
        ("vdd-lowered-10mv", dict(healthy, VDD=files / "VDD.lowered.csv"), FAIL, "VDD"),
        ("vss-raised-10mv", dict(healthy, VSS=files / "VSS.raised.csv"), FAIL, "VSS"),
        ("no-node-on-pins", dict(healthy, VDD=files / "VDD.off_pins.csv"), UNDECIDED, None),
        ("missing-file", dict(healthy, VSS=None), UNDECIDED, None),
        ("unparsed-line", dict(healthy, VSS=bad_line), UNDECIDED, None),
    ]
    outcomes = {PASS: "pass", FAIL: "fail", UNDECIDED: "undecided"}
    tally = SelfTest()
    for name, voltages, expected, rail in cases:
        folder = broken / name
        make_run(folder, real, voltages)
        result = subprocess.run([sys.executable, __file__, str(folder), "--report", str(folder / "report.txt")],
                                capture_output=True, text=True)
        last = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else result.stderr.strip()[-200:]
        ok = result.returncode == expected and (rail is None or any(
            line.startswith(f"{rail}: worst") and line.endswith("FAIL") for line in result.stdout.splitlines()))
        wanted = outcomes[expected] + (f" on {rail}" if rail else "")
        tally.result(name, ok, f"expected {wanted}, exit {result.returncode} ({last})")
    return tally.finish()


def main():
    parser = argparse.ArgumentParser(description="Static IR drop at the supply pins of the droop sensor.")
    parser.add_argument("run", nargs="?", default=str(ROOT / "build" / "signoff" / "fsync_top_1250"),
                        help="sign-off run folder of the top (default build/signoff/fsync_top_1250)")
    parser.add_argument("--report", default=str(ROOT / "build" / "sensor_ir" / "report.txt"))
    parser.add_argument("--self-test", action="store_true",
                        help="check broken copies under build/sensor_ir/broken, each of which must fail")
    args = parser.parse_args()
    run = Path(args.run)
    if args.self_test:
        return self_test(run)
    return check(run, Path(args.report))


if __name__ == "__main__":
    sys.exit(main())
