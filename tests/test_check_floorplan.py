"""The floorplan check must fail on a partition that misses its targets."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "floorplan_bad"


def test_bad_partition_fails():
    run = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
         "--def", str(CASE / "placed.def"),
         "--config", str(CASE / "config.mk"),
         "--lef", str(CASE / "cells.lef")],
        capture_output=True, text=True)
    print(run.stdout)
    assert run.returncode == 1
    misses = {line.split()[1] for line in run.stdout.splitlines() if line.startswith("MISS")}
    assert {"utilization", "pin", "macro", "keep-out", "scan", "routing"} <= misses


if __name__ == "__main__":
    test_bad_partition_fails()
    print("floorplan check fails on the bad case as it should")
