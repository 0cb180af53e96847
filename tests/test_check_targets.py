"""The target checks must fail on levels that miss every target."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "targets_bad"
SCRIPT = str(ROOT / "scripts" / "check_targets.py")


def check(*arguments):
    run = subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True)
    print(run.stdout)
    return run


def test_utilization_fails():
    run = check("utilization", "--def", str(CASE / "partition.def"), "--config", str(CASE / "config.mk"),
                "--lef", str(CASE / "cells.lef"))
    assert run.returncode == 1
    assert "partition utilization: 64.04% (target 54 +/- 0.3%) MISS" in run.stdout


def test_slvt_share_fails():
    run = check("slvt", "--top-def", str(CASE / "top.def"), "--block-def", str(CASE / "partition.def"),
                "--block", "block_small")
    assert run.returncode == 1
    assert "SLVT share: 66.67%" in run.stdout


def test_floorplan_fails():
    run = check("floorplan", "--def", str(CASE / "top.def"), "--lef", str(CASE / "cells.lef"), "--block", "block_small")
    assert run.returncode == 1
    assert "widest channel: 20.00 um (target at most 12 um) MISS" in run.stdout
    assert "aspect ratio: 1.00 (target 1.25 to 1.35) MISS" in run.stdout


if __name__ == "__main__":
    test_utilization_fails()
    test_slvt_share_fails()
    test_floorplan_fails()
    print("target checks fail on the bad case as they should")
