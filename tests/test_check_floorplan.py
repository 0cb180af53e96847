"""The floorplan check must pass good partitions and fail on those that miss their targets."""

import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = str(ROOT / "scripts" / "check_floorplan.py")
CASE = ROOT / "tests" / "cases" / "floorplan_bad"
PAIR = ROOT / "tests" / "floorplan_pair"
HISTORY = "u_history.u_history_ram.u_macro"
CAPTURE = "u_capture.u_capture_ram.u_macro"
# The synthetic partition is 32 um wide, too narrow for the 16 um bay
PAIR_MODE = ("--sram-arrangement", "pair", "--pair-bay", "6")


def run_check(def_file, case=PAIR, *options):
    run = subprocess.run(
        [sys.executable, SCRIPT, "--def", str(def_file), "--config", str(case / "config.mk"),
         "--lef", str(case / "cells.lef"), *options],
        capture_output=True, text=True)
    print(run.stdout, run.stderr)
    return run


def misses(output):
    return [(line[6:28].strip(), line[29:]) for line in output.splitlines() if line.startswith("MISS")]


def mutated(folder, old, new):
    text = (PAIR / "pair.def").read_text()
    assert text.count(old) == 1
    path = pathlib.Path(folder) / "pair.def"
    path.write_text(text.replace(old, new))
    return path


def test_bad_partition_fails():
    run = run_check(CASE / "placed.def", CASE)
    assert run.returncode == 1
    names = {name.split()[0] for name, _ in misses(run.stdout)}
    assert {"utilization", "pin", "macro", "keep-out", "scan", "routing"} <= names


def test_stack_passes():
    run = run_check(PAIR / "stack.def")
    assert run.returncode == 0
    assert "stack.def: 17 checks, 0 missed" in run.stdout


def test_pair_passes():
    run = run_check(PAIR / "pair.def", PAIR, *PAIR_MODE)
    assert run.returncode == 0
    assert "pair.def: 18 checks, 0 missed" in run.stdout


def test_narrow_bay_fails():
    run = run_check(PAIR / "pair.def", PAIR, "--sram-arrangement", "pair")
    assert run.returncode == 1
    assert misses(run.stdout) == [("pin bay", "5.988 um from the west core edge to the pair (at least 16.0)")]


def test_stack_fails_as_pair():
    run = run_check(PAIR / "stack.def", PAIR, *PAIR_MODE)
    assert run.returncode == 1
    assert misses(run.stdout) == [
        ("macro orientation", "%s ram_side: pin edge west turned FN to the east, wanted west" % CAPTURE),
        ("macro at south edge", "%s 9.500 um from the south core edge, FIXED" % HISTORY),
        ("macros back to back", "gap of -4.000 um between the pair"),
        ("pin bay", "0.000 um from the west core edge to the pair (at least 6.0)"),
        ("keep-out", "pair and 2.0 um beside its pins not blocked, 0 cells inside")]


def test_pair_fails_as_stack():
    run = run_check(PAIR / "pair.def")
    assert run.returncode == 1
    names = {name for name, _ in misses(run.stdout)}
    assert {"macro orientation", "macro at far edge", "macro stack"} <= names


def test_pins_facing_each_other_fail():
    with tempfile.TemporaryDirectory() as folder:
        def_file = mutated(folder, "( 10528 576 ) FN", "( 10528 576 ) N")
        run = run_check(def_file, PAIR, *PAIR_MODE)
    assert run.returncode == 1
    assert misses(run.stdout) == [
        ("macro orientation", "%s ram_side: pin edge west turned N to the west, wanted east" % HISTORY)]


def test_gap_between_macros_fails():
    with tempfile.TemporaryDirectory() as folder:
        def_file = mutated(folder, "( 10528 576 ) FN", "( 12528 576 ) FN")
        run = run_check(def_file, PAIR, *PAIR_MODE)
    assert run.returncode == 1
    found = misses(run.stdout)
    assert found[0] == ("macros back to back", "gap of 2.000 um between the pair")
    assert [name for name, _ in found] == ["macros back to back", "keep-out"]


def test_lifted_pair_fails():
    with tempfile.TemporaryDirectory() as folder:
        def_file = mutated(folder, "( 6528 576 ) N", "( 6528 5576 ) N")
        def_file.write_text(def_file.read_text().replace("( 10528 576 ) FN", "( 10528 5576 ) FN"))
        run = run_check(def_file, PAIR, *PAIR_MODE)
    assert run.returncode == 1
    found = misses(run.stdout)
    assert found[:2] == [("macro at south edge", "%s 5.036 um from the south core edge, FIRM" % CAPTURE),
                         ("macro at south edge", "%s 5.036 um from the south core edge, FIXED" % HISTORY)]
    assert [name for name, _ in found] == ["macro at south edge", "macro at south edge", "keep-out"]


def test_unfixed_macro_fails():
    with tempfile.TemporaryDirectory() as folder:
        def_file = mutated(folder, "FIXED ( 10528 576 ) FN", "PLACED ( 10528 576 ) FN")
        run = run_check(def_file, PAIR, *PAIR_MODE)
    assert run.returncode == 1
    assert misses(run.stdout) == [("macro at south edge", "%s 0.036 um from the south core edge, PLACED" % HISTORY)]


def test_cell_in_keepout_fails():
    with tempfile.TemporaryDirectory() as folder:
        def_file = mutated(folder, "u_chain3.stage2 SDFHx1_ASAP7_75t_R + PLACED ( 10260 14310 )",
                           "u_chain3.stage2 SDFHx1_ASAP7_75t_R + PLACED ( 5000 5130 )")
        run = run_check(def_file, PAIR, *PAIR_MODE)
    assert run.returncode == 1
    assert misses(run.stdout) == [
        ("keep-out", "pair and 2.0 um beside its pins blocked, 1 cells inside: u_chain3.stage2")]


def test_missing_blockage_fails():
    with tempfile.TemporaryDirectory() as folder:
        def_file = mutated(folder, "( 4528 540 ) ( 16528 9576 )", "( 6528 540 ) ( 14528 9576 )")
        run = run_check(def_file, PAIR, *PAIR_MODE)
    assert run.returncode == 1
    assert misses(run.stdout) == [("keep-out", "pair and 2.0 um beside its pins not blocked, 0 cells inside")]


def test_missing_macro_fails():
    with tempfile.TemporaryDirectory() as folder:
        def_file = mutated(folder, "    - %s ram_side + FIXED ( 10528 576 ) FN ;\n" % HISTORY, "")
        run = run_check(def_file, PAIR, *PAIR_MODE)
    assert run.returncode == 1
    found = misses(run.stdout)
    assert ("macro pair", "1 macros: %s" % CAPTURE) in found
    assert not any(name in ("macro at south edge", "keep-out") for name, _ in found)
    assert "pair.def: 11 checks, 2 missed" in run.stdout


if __name__ == "__main__":
    test_bad_partition_fails()
    test_stack_passes()
    test_pair_passes()
    test_narrow_bay_fails()
    test_stack_fails_as_pair()
    test_pair_fails_as_stack()
    test_pins_facing_each_other_fail()
    test_gap_between_macros_fails()
    test_lifted_pair_fails()
    test_unfixed_macro_fails()
    test_cell_in_keepout_fails()
    test_missing_blockage_fails()
    test_missing_macro_fails()
    print("floorplan check passes the good cases and fails the bad ones")
