import filecmp
from pathlib import Path

import generate_cases

CASES = Path(__file__).resolve().parents[1] / "cases"


def test_case_files_are_current(tmp_path):
    generate_cases.main(["--out", str(tmp_path)])
    names = sorted(path.name for path in tmp_path.iterdir())
    assert "review_case_1.txt" in names and "check_bits.hex" in names
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, CASES, names, shallow=False)
    assert (mismatch, errors) == ([], [])
    assert len(match) == len(names) == 11


def test_review_case_values():
    pairs = [line.split() for line in (CASES / "review_case_1.txt").read_text().splitlines()[1:]]
    values = {key: int(value) for key, value in pairs}
    assert values["r1_failed"] == 2 and values["c1_corrected"] == 5
    assert values["failures"] == 0 and values["locked"] == 1
    assert values["n_end_phases3"] == 43945 and values["n_end_phases4"] == 32895
    assert [int(v) for k, v in pairs if k == "error_column"] == [10, 20, 30, 10, 40, 50]
