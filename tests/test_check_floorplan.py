"""The floorplan check must pass good partitions and fail on those that miss their targets."""

import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = str(ROOT / "scripts" / "check_floorplan.py")
CASE = ROOT / "tests" / "cases" / "floorplan_bad"
CORNERS = ROOT / "tests" / "floorplan_corners"
HISTORY = "u_history.u_history_ram.u_macro"
CAPTURE = "u_capture.u_capture_ram.u_macro"


def run_check(def_file, case=CORNERS, *options):
    run = subprocess.run(
        [sys.executable, SCRIPT, "--def", str(def_file), "--config", str(case / "config.mk"),
         "--lef", str(case / "cells.lef"), *options],
        capture_output=True, text=True)
    print(run.stdout, run.stderr)
    return run


def misses(output):
    return [(line[6:28].strip(), line[29:]) for line in output.splitlines() if line.startswith("MISS")]


def mutated(folder, old, new):
    text = (CORNERS / "corners.def").read_text()
    assert text.count(old) == 1
    path = pathlib.Path(folder) / "corners.def"
    path.write_text(text.replace(old, new))
    return path


def test_bad_partition_fails():
    run = run_check(CASE / "placed.def", CASE)
    assert run.returncode == 1
    names = {name.split()[0] for name, _ in misses(run.stdout)}
    assert {"utilization", "pin", "macro", "keep-out", "scan", "routing"} <= names


def test_stack_passes():
    run = run_check(CORNERS / "stack.def")
    assert run.returncode == 0
    assert "stack.def: 17 checks, 0 missed" in run.stdout


def test_corners_pass():
    run = run_check(CORNERS / "corners.def", CORNERS, "--sram-arrangement", "corners")
    assert run.returncode == 0
    assert "corners.def: 17 checks, 0 missed" in run.stdout


def test_stack_fails_as_corners():
    run = run_check(CORNERS / "stack.def", CORNERS, "--sram-arrangement", "corners")
    assert run.returncode == 1
    found = misses(run.stdout)
    assert ("macro orientation", "%s ram_side: pin edge west turned FN to the east, wanted south" % HISTORY) in found
    assert ("macro orientation", "%s ram_side: pin edge west turned FN to the east, wanted north" % CAPTURE) in found
    assert any(name == "macro in corner" and detail.startswith(HISTORY) for name, detail in found)


def test_corners_fail_as_stack():
    run = run_check(CORNERS / "corners.def")
    assert run.returncode == 1
    names = {name for name, _ in misses(run.stdout)}
    assert {"macro orientation", "macro at far edge", "macro stack"} <= names


def test_pins_toward_die_edge_fail():
    with tempfile.TemporaryDirectory() as folder:
        def_file = mutated(folder, "( 576 15456 ) W", "( 576 15456 ) E")
        run = run_check(def_file, CORNERS, "--sram-arrangement", "corners")
    assert run.returncode == 1
    assert misses(run.stdout) == [
        ("macro orientation", "%s ram_side: pin edge west turned E to the north, wanted south" % HISTORY)]


def test_macro_off_corner_fails():
    with tempfile.TemporaryDirectory() as folder:
        def_file = mutated(folder, "( 576 15456 ) W", "( 5576 15456 ) W")
        run = run_check(def_file, CORNERS, "--sram-arrangement", "corners")
    assert run.returncode == 1
    found = misses(run.stdout)
    assert ("macro in corner", "%s 5.036 um from the west core edge and 0.004 um from the north, FIXED" % HISTORY) in found
    assert any(name == "keep-out" and detail.startswith("%s: macro and 2.0 um beside its pins not blocked" % HISTORY)
               for name, detail in found)


def test_unfixed_macro_fails():
    with tempfile.TemporaryDirectory() as folder:
        def_file = mutated(folder, "FIXED ( 576 576 ) E", "PLACED ( 576 576 ) E")
        run = run_check(def_file, CORNERS, "--sram-arrangement", "corners")
    assert run.returncode == 1
    assert misses(run.stdout) == [
        ("macro in corner", "%s 0.036 um from the west core edge and 0.036 um from the south, PLACED" % CAPTURE)]


def test_cell_in_keepout_fails():
    with tempfile.TemporaryDirectory() as folder:
        def_file = mutated(folder, "u_chain3.stage2 SDFHx1_ASAP7_75t_R + PLACED ( 10260 11070 )",
                           "u_chain3.stage2 SDFHx1_ASAP7_75t_R + PLACED ( 5000 14040 )")
        run = run_check(def_file, CORNERS, "--sram-arrangement", "corners")
    assert run.returncode == 1
    assert misses(run.stdout) == [
        ("keep-out", "%s: macro and 2.0 um beside its pins blocked, 1 cells inside: u_chain3.stage2" % HISTORY)]


def test_missing_macro_fails():
    with tempfile.TemporaryDirectory() as folder:
        def_file = mutated(folder, "    - %s ram_side + FIXED ( 576 576 ) E ;\n" % CAPTURE, "")
        run = run_check(def_file, CORNERS, "--sram-arrangement", "corners")
    assert run.returncode == 1
    assert ("macro corners", "1 macros, north %s, south empty" % HISTORY) in misses(run.stdout)


if __name__ == "__main__":
    test_bad_partition_fails()
    test_stack_passes()
    test_corners_pass()
    test_stack_fails_as_corners()
    test_corners_fail_as_stack()
    test_pins_toward_die_edge_fail()
    test_macro_off_corner_fails()
    test_unfixed_macro_fails()
    test_cell_in_keepout_fails()
    test_missing_macro_fails()
    print("floorplan check passes the good cases and fails the bad ones")
