#!/usr/bin/env python3
import argparse
import hashlib
import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# VIEWS
# Name in the hand-off, source, level, corner or mode, and what made it.
SLICE_STAGES = "routed slice (make final-slice)"
TOP_STAGES = "routed top (make final-top)"
VIEWS = [
    ("fsync_slice.gds", "build/fsync_slice/final.gds", "fsync_slice", "", "GDS merge of the " + SLICE_STAGES),
    ("fsync_slice.v", "build/fsync_slice/final.v", "fsync_slice", "", SLICE_STAGES),
    ("fsync_slice.spef", "build/fsync_slice/final.spef", "fsync_slice", "", "extraction of the " + SLICE_STAGES),
    ("fsync_slice.lef", "build/fsync_slice/views/fsync_slice.lef", "fsync_slice", "", "make views-slice"),
    ("fsync_slice_SS.lib", "build/fsync_slice/views/fsync_slice_SS.lib", "fsync_slice", "SS", "make views-slice"),
    ("fsync_slice_TT.lib", "build/fsync_slice/views/fsync_slice_TT.lib", "fsync_slice", "TT", "make views-slice"),
    ("fsync_slice_FF.lib", "build/fsync_slice/views/fsync_slice_FF.lib", "fsync_slice", "FF", "make views-slice"),
    ("fsync_slice_func.sdc", "build/fsync_slice/views/fsync_slice_func.sdc", "fsync_slice", "func", "make views-slice"),
    ("fsync_slice_shift.sdc", "build/fsync_slice/views/fsync_slice_shift.sdc", "fsync_slice", "shift", "make views-slice"),
    ("fsync_slice_pins.csv", "build/handoff_work/fsync_slice_pins.csv", "fsync_slice", "", "pin order of the routed slice"),
    ("budgets.rst", "doc/budgets.rst", "fsync_slice", "", "the slice's port budgets (doc/budgets.rst)"),
    ("fsync_top.gds", "build/fsync_top/final.gds", "fsync_top", "", "GDS merge of the " + TOP_STAGES),
    ("fsync_top.v", "build/fsync_top/final.v", "fsync_top", "", TOP_STAGES),
    ("fsync_top.spef", "build/fsync_top/final.spef", "fsync_top", "", "extraction of the " + TOP_STAGES),
    ("fsync_top.lef", "build/fsync_top/views/fsync_top.lef", "fsync_top", "", "make views-top"),
    ("fsync_top_SS.lib", "build/fsync_top/views/fsync_top_SS.lib", "fsync_top", "SS", "make views-top"),
    ("fsync_top_TT.lib", "build/fsync_top/views/fsync_top_TT.lib", "fsync_top", "TT", "make views-top"),
    ("fsync_top_FF.lib", "build/fsync_top/views/fsync_top_FF.lib", "fsync_top", "FF", "make views-top"),
    ("fsync_top_func.sdc", "build/fsync_top/views/fsync_top_func.sdc", "fsync_top", "func", "make views-top"),
    ("fsync_top_shift.sdc", "build/fsync_top/views/fsync_top_shift.sdc", "fsync_top", "shift", "make views-top"),
    ("fsync_top_pins.csv", "build/handoff_work/fsync_top_pins.csv", "fsync_top", "", "pin order of the routed top"),
    ("thermal_droop_sensor.lef", "views/thermal_droop_sensor.lef", "sensor", "", "the sensor's delivered view"),
    ("thermal_droop_sensor_ss.lib", "views/thermal_droop_sensor_ss.lib", "sensor", "SS", "the sensor's delivered view"),
    ("thermal_droop_sensor_tt.lib", "views/thermal_droop_sensor_tt.lib", "sensor", "TT", "the sensor's delivered view"),
    ("thermal_droop_sensor_ff.lib", "views/thermal_droop_sensor_ff.lib", "sensor", "FF", "the sensor's delivered view"),
    ("thermal_droop_sensor.v", "rtl/thermal_droop_sensor.sv", "sensor", "", "the sensor's black box"),
    ("thermal_droop_sensor.gds", "build/sensor/thermal_droop_sensor.gds", "sensor", "",
     "layout abstract from the LEF (scripts/sensor_gds.py)"),
    ("integration.rst", "doc/integration.rst", "fsync_top", "", "integration notes (doc/integration.rst)"),
]
REPORTS = {"fsync_slice": "build/signoff/fsync_slice/report.json", "fsync_top": "build/signoff/fsync_top/report.json"}


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()[:16]


def commit():
    result = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True)
    if result.returncode:
        raise SystemExit(f"no commit: {result.stderr.strip()}")
    changed = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.strip()
    return result.stdout.strip() + (" with uncommitted changes" if changed else "")


def verdict(path):
    report = json.loads(Path(path).read_text())
    return report["verdict"]


def table(rows):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


def gather(root, out):
    missing = [source for _, source, *_ in VIEWS if not (root / source).is_file() or (root / source).stat().st_size == 0]
    missing += [path for path in REPORTS.values() if not (root / path).is_file()]
    if missing:
        for path in missing:
            print(f"FAIL missing or empty: {path}")
        return 1
    verdicts = {level: verdict(root / path) for level, path in REPORTS.items()}
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    rows = [("view", "level", "corner or mode", "made by", "sha256 (first 16)")]
    for name, source, level, corner, made in VIEWS:
        shutil.copyfile(root / source, out / name)
        rows.append((f"``{name}``", level, corner or "-", made, digest(out / name)))
    run = commit()
    lines = ["Hand-off of fsync_top and fsync_slice", "=====================================", "",
             f"Every view below comes from one ``make signoff`` run on commit {run}.",
             "The sign-off verdicts of that run:", ""]
    lines += [f"* {level}: SIGNOFF {text}" for level, text in verdicts.items()]
    lines += ["", "Views", "-----", ""] + table(rows) + [""]
    (out / "README.rst").write_text("\n".join(lines))
    print(f"hand-off: {len(VIEWS)} views in {out}, commit {run}")
    for level, text in verdicts.items():
        print(f"hand-off: {level} SIGNOFF {text}")
    failed = [level for level, text in verdicts.items() if text != "PASS"]
    if failed:
        print(f"FAIL not signed off: {', '.join(failed)}")
        return 1
    return 0


def complete_scratch(scratch):
    for _, source, *_ in VIEWS:
        (scratch / source).parent.mkdir(parents=True, exist_ok=True)
        (scratch / source).write_text("view\n")
    for path in REPORTS.values():
        (scratch / path).parent.mkdir(parents=True, exist_ok=True)
        (scratch / path).write_text(json.dumps({"verdict": "PASS"}))


def self_test():
    """Hand-offs with a view missing, empty or a level not passed must fail."""
    cases = [
        ("complete", None),
        ("missing view", lambda scratch: (scratch / VIEWS[-2][1]).unlink()),
        ("empty view", lambda scratch: (scratch / VIEWS[0][1]).write_text("")),
        ("top not passed", lambda scratch: (scratch / REPORTS["fsync_top"]).write_text(
            json.dumps({"verdict": "FAIL"}))),
    ]
    passed = 0
    for label, breaking in cases:
        with tempfile.TemporaryDirectory() as folder:
            scratch = Path(folder)
            complete_scratch(scratch)
            if breaking:
                breaking(scratch)
            failed = gather(scratch, scratch / "handoff") != 0
        ok = failed == (breaking is not None)
        print(f"{'PASS' if ok else 'FAIL'} {label}: the hand-off {'fails' if failed else 'passes'}")
        passed += ok
    print(f"{passed} passed, {len(cases) - passed} failed")
    return 0 if passed == len(cases) else 1


def main():
    parser = argparse.ArgumentParser(description="Gathers the hand-off views of one run and lists them.")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--self-test", action="store_true", help="incomplete hand-offs, each of which must fail")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    return gather(ROOT, ROOT / args.out)


if __name__ == "__main__":
    sys.exit(main())
