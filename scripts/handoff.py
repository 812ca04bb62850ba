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


def views(top, made):
    """The hand-off's views, with the top's from the folder top."""
    top_stages = f"routed top ({made})"
    return [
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
        ("fsync_slice_spares.csv", "build/handoff_work/fsync_slice_spares.csv", "fsync_slice", "",
         "spare cells of the routed slice"),
        ("budgets.rst", "doc/budgets.rst", "fsync_slice", "", "the slice's port budgets (doc/budgets.rst)"),
        ("fsync_top.gds", f"{top}/final.gds", "fsync_top", "", "GDS merge of the " + top_stages),
        ("fsync_top.v", f"{top}/final.v", "fsync_top", "", top_stages),
        ("fsync_top.spef", f"{top}/final.spef", "fsync_top", "", "extraction of the " + top_stages),
        ("fsync_top.lef", f"{top}/views/fsync_top.lef", "fsync_top", "", "abstract of the " + top_stages),
        ("fsync_top_SS.lib", f"{top}/views/fsync_top_SS.lib", "fsync_top", "SS", "timing model of the " + top_stages),
        ("fsync_top_TT.lib", f"{top}/views/fsync_top_TT.lib", "fsync_top", "TT", "timing model of the " + top_stages),
        ("fsync_top_FF.lib", f"{top}/views/fsync_top_FF.lib", "fsync_top", "FF", "timing model of the " + top_stages),
        ("fsync_top_func.sdc", f"{top}/views/fsync_top_func.sdc", "fsync_top", "func", "constraints of the " + top_stages),
        ("fsync_top_shift.sdc", f"{top}/views/fsync_top_shift.sdc", "fsync_top", "shift", "constraints of the " + top_stages),
        ("fsync_top_pins.csv", "build/handoff_work/fsync_top_pins.csv", "fsync_top", "", "pin order of the routed top"),
        ("fsync_top_spares.csv", "build/handoff_work/fsync_top_spares.csv", "fsync_top", "", "spare cells of the routed top"),
        ("thermal_droop_sensor.lef", "views/thermal_droop_sensor.lef", "sensor", "", "the sensor's delivered view"),
        ("thermal_droop_sensor_ss.lib", "views/thermal_droop_sensor_ss.lib", "sensor", "SS", "the sensor's delivered view"),
        ("thermal_droop_sensor_tt.lib", "views/thermal_droop_sensor_tt.lib", "sensor", "TT", "the sensor's delivered view"),
        ("thermal_droop_sensor_ff.lib", "views/thermal_droop_sensor_ff.lib", "sensor", "FF", "the sensor's delivered view"),
        ("thermal_droop_sensor.v", "rtl/thermal_droop_sensor.sv", "sensor", "", "the sensor's black box"),
        ("thermal_droop_sensor.gds", "build/sensor/thermal_droop_sensor.gds", "sensor", "",
         "layout abstract from the LEF (scripts/sensor_gds.py)"),
        ("integration.rst", "doc/integration.rst", "fsync_top", "", "integration notes (doc/integration.rst)"),
    ]


def reports(top_report, slice_report):
    return {"fsync_slice": slice_report, "fsync_top": top_report}


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()[:16]


def digest_text(text):
    return hashlib.sha256(text.encode()).hexdigest()[:16]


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


def gather(root, out, views, reports, unchanged):
    missing = [source for _, source, *_ in views if not (root / source).is_file() or (root / source).stat().st_size == 0]
    missing += [path for path in reports.values() if not (root / path).is_file()]
    if missing:
        for path in missing:
            print(f"FAIL missing or empty: {path}")
        return 1
    verdicts = {level: verdict(root / path) for level, path in reports.items()}
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    rows = [("view", "level", "corner or mode", "made by", "sha256 (first 16)")]
    changed = []
    for name, source, level, corner, made in views:
        shutil.copyfile(root / source, out / name)
        rows.append((f"``{name}``", level, corner or "-", made, digest(out / name)))
        if name in unchanged and digest(out / name) != unchanged[name]:
            changed.append(f"{name} is {digest(out / name)}, not {unchanged[name]}")
    run = commit()
    lines = ["Hand-off of fsync_top and fsync_slice", "=====================================", "",
             f"Every view below comes from one ``make signoff`` run on commit {run}.",
             "The sign-off verdicts of that run:", ""]
    lines += [f"* {level}: SIGNOFF {text}" for level, text in verdicts.items()]
    lines += ["", "Views", "-----", ""] + table(rows) + [""]
    if unchanged:
        lines += ["These views equal those of the earlier release: "
                  + ", ".join(f"``{name}``" for name in sorted(unchanged)) + ".", ""]
    (out / "README.rst").write_text("\n".join(lines))
    print(f"hand-off: {len(views)} views in {out}, commit {run}")
    for level, text in verdicts.items():
        print(f"hand-off: {level} SIGNOFF {text}")
    missing_names = sorted(set(unchanged) - {name for name, *_ in views})
    for name in missing_names:
        changed.append(f"{name} is not a view of the hand-off")
    for line in changed:
        print(f"FAIL changed since the earlier release: {line}")
    failed = [level for level, text in verdicts.items() if text != "PASS"]
    if failed:
        print(f"FAIL not signed off: {', '.join(failed)}")
    return 1 if failed or changed else 0


def complete_scratch(scratch, views, reports):
    for _, source, *_ in views:
        (scratch / source).parent.mkdir(parents=True, exist_ok=True)
        (scratch / source).write_text("view\n")
    for path in reports.values():
        (scratch / path).parent.mkdir(parents=True, exist_ok=True)
        (scratch / path).write_text(json.dumps({"verdict": "PASS"}))


def self_test():
    """Hand-offs with a view missing, empty, changed where it must not, or a level not passed must fail."""
    views_of_test = views("build/top", "test")
    reports_of_test = reports("build/signoff/top/report.json", "build/signoff/slice/report.json")
    same = digest_text("view\n")
    cases = [
        ("complete", None, {"fsync_top.lef": same}),
        ("missing view", lambda scratch: (scratch / views_of_test[-2][1]).unlink(), {}),
        ("empty view", lambda scratch: (scratch / views_of_test[0][1]).write_text(""), {}),
        ("top not passed", lambda scratch: (scratch / reports_of_test["fsync_top"]).write_text(
            json.dumps({"verdict": "FAIL"})), {}),
        ("abstract changed", lambda scratch: (scratch / "build/top/views/fsync_top.lef").write_text("other\n"),
         {"fsync_top.lef": same}),
        ("pin order changed", lambda scratch: (scratch / "build/handoff_work/fsync_top_pins.csv").write_text("other\n"),
         {"fsync_top_pins.csv": same}),
    ]
    passed = 0
    for label, breaking, unchanged in cases:
        with tempfile.TemporaryDirectory() as folder:
            scratch = Path(folder)
            complete_scratch(scratch, views_of_test, reports_of_test)
            if breaking:
                breaking(scratch)
            failed = gather(scratch, scratch / "handoff", views_of_test, reports_of_test, unchanged) != 0
        ok = failed == (breaking is not None)
        print(f"{'PASS' if ok else 'FAIL'} {label}: the hand-off {'fails' if failed else 'passes'}")
        passed += ok
    print(f"{passed} passed, {len(cases) - passed} failed")
    return 0 if passed == len(cases) else 1


def main():
    parser = argparse.ArgumentParser(description="Gathers the hand-off views of one run and lists them.")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--top", default="build/fsync_top", help="folder of the routed top and its views")
    parser.add_argument("--top-made", default="make final-top", help="what built the top")
    parser.add_argument("--top-report", default="build/signoff/fsync_top_1250/report.json")
    parser.add_argument("--slice-report", default="build/signoff/fsync_slice_1250/report.json")
    parser.add_argument("--unchanged", action="append", default=[], metavar="VIEW=SHA256",
                        help="a view that must keep this hash (first 16 digits)")
    parser.add_argument("--self-test", action="store_true", help="incomplete hand-offs, each of which must fail")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    unchanged = dict(item.split("=", 1) for item in args.unchanged)
    return gather(ROOT, ROOT / args.out, views(args.top, args.top_made), reports(args.top_report, args.slice_report), unchanged)


if __name__ == "__main__":
    sys.exit(main())
