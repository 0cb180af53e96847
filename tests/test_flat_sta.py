"""Flat timing and the flat clock check must fail on a bad hierarchy."""

import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "flat_bad"


def flat(check, out):
    run = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "flat_sta.py"), check,
         "--top-netlist", str(CASE / "top.v"), "--top-spef", str(CASE / "top.spef"),
         "--block-netlist", str(CASE / "block.v"), "--block-spef", str(CASE / "blk.spef"),
         "--block", "blk", "--mode", "func=" + str(CASE / "func.sdc"), "--out", out],
        capture_output=True, text=True)
    print(run.stdout)
    return run


def test_flat_timing_fails():
    with tempfile.TemporaryDirectory() as out:
        run = flat("timing", out)
    assert run.returncode == 1
    rows = [line.split() for line in run.stdout.splitlines() if line.startswith("func")]
    assert len(rows) == 2
    assert all(float(row[2]) < 0 and float(row[4]) < 0 for row in rows)


def test_flat_clock_fails():
    with tempfile.TemporaryDirectory() as out:
        run = flat("clock", out)
    assert run.returncode == 1
    misses = [line for line in run.stdout.splitlines() if line.endswith("MISS")]
    assert any("skew over every flop" in line for line in misses)


if __name__ == "__main__":
    test_flat_timing_fails()
    test_flat_clock_fails()
    print("flat checks fail on the bad case as they should")
