"""The bus plan must fail on a layout without a station and on a broken timing log."""

import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "bus_plan_bad"
sys.path.insert(0, str(ROOT / "scripts"))

import bus_plan  # noqa: E402

# Registers of stations N and S for the case's two partitions and 1-bit codes
NORTH_AND_SOUTH = ["u_north.code_q\\[0\\]$_SDFF_PP0_", "u_north.code_q\\[1\\]$_SDFF_PP0_", "u_north.hist_we_q$_SDFF_PP0_",
                   "u_north.hist_addr_q\\[0\\]$_SDFF_PP0_", "u_south.out_code\\[0\\]$_SDFF_PP0_",
                   "u_south.out_code\\[1\\]$_SDFF_PP0_", "u_south.out_valid$_SDFF_PP0_"]


def layout(top_def, out):
    run = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "bus_plan.py"), "layout",
         "--top-def", str(top_def), "--block-def", str(CASE / "block.def"),
         "--lef", str(CASE / "cells.lef"), "--out", out],
        capture_output=True, text=True)
    print(run.stdout)
    return run


def test_missing_station_fails():
    with tempfile.TemporaryDirectory() as out:
        run = layout(CASE / "top.def", out)
        assert run.returncode == 1
        assert "FAIL station N: register u_north.code_q[0] is not in" in run.stdout
        assert not (pathlib.Path(out) / "buses.json").exists()

        # With N and S placed, the failure moves on to the first row tap
        text = (CASE / "top.def").read_text()
        added = "".join(f"    - {name} SDFHx1_ASAP7_75t_R + PLACED ( 30000 {1000 + 270 * index} ) N ;\n"
                        for index, name in enumerate(NORTH_AND_SOUTH))
        text = text.replace("COMPONENTS 4 ;\n", f"COMPONENTS {4 + len(NORTH_AND_SOUTH)} ;\n" + added)
        placed = pathlib.Path(out) / "top.def"
        placed.write_text(text)
        run = layout(placed, out)
        assert run.returncode == 1
        assert "FAIL station T of row 0: register u_row0.win_code[0] is not in" in run.stdout


def test_broken_timing_log_fails():
    for log, message in (("nopath.log", "no path through window_row0:0 (min)"),
                         ("garbled.log", "unparsed line: BUS code_in:0 min slack")):
        try:
            bus_plan.read_records(str(CASE / log))
        except bus_plan.PlanError as error:
            print(error)
            assert message in str(error)
        else:
            raise AssertionError(f"{log} was read without an error")


if __name__ == "__main__":
    test_missing_station_fails()
    test_broken_timing_log_fails()
    print("the bus plan fails on the bad cases as it should")
