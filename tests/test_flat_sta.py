"""Flat timing and the flat clock check must fail on a bad hierarchy, an unclocked register or missing parasitics."""

import os
import pathlib
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
CASE = CASES / "flat_bad"
GATED = CASES / "flat_gated"


def flat(check, out):
    run = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "flat_sta.py"), check,
         "--top-netlist", str(CASE / "top.v"), "--top-spef", str(CASE / "top.spef"),
         "--block-netlist", str(CASE / "block.v"), "--block-spef", str(CASE / "blk.spef"),
         "--block", "blk", "--mode", "func=" + str(CASE / "func.sdc"), "--out", out],
        capture_output=True, text=True)
    print(run.stdout)
    return run


def signoff_layout(folder):
    """The gated case laid out as the sign-off writes each level: final.v and one SPEF a corner."""
    for level, name in (("top", "top"), ("blk", "block")):
        (folder / level / "layout").mkdir(parents=True)
        (folder / level / "parasitics").mkdir()
        shutil.copy(GATED / f"{name}.v", folder / level / "layout" / "final.v")
        for corner in ("SS", "FF"):
            shutil.copy(GATED / f"{name}.spef", folder / level / "parasitics" / f"{corner}.spef")


def flat_gated(folder, sdc, *extra):
    run = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "flat_sta.py"), "timing",
         "--top-netlist", str(folder / "top" / "layout" / "final.v"),
         "--top-spef", str(folder / "top" / "parasitics" / "{corner}.spef"),
         "--block-netlist", str(folder / "blk" / "layout" / "final.v"),
         "--block-spef", str(folder / "blk" / "parasitics" / "{corner}.spef"),
         "--block", "blk", "--mode", f"{sdc}={GATED / (sdc + '.sdc')}", "--out", str(folder / "out"), *extra],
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


def test_open_gate_is_clocked():
    # With the kit's Liberty as it stands, OpenSTA passes no rising edge
    # through an ICG whose SE is held at 1; the flat run's reading does.
    edges = {}
    for reading in ("kit", "flat"):
        environment = dict(os.environ, LIBERTY_READ=reading, FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(CASES / "icg_open_gate" / "probe.tcl")],
                             env=environment, capture_output=True, text=True)
        lines = [line for line in run.stdout.splitlines() if line.startswith("RISING ")]
        assert run.returncode == 0 and len(lines) == 1, run.stdout + run.stderr
        edges[reading] = lines[0].split()[2]
        print(f"{reading} Liberty: rising edge at flop/CLK {edges[reading]}")
    assert edges["kit"] == "none"
    assert edges["flat"] != "none"


def test_gated_shift_passes():
    with tempfile.TemporaryDirectory() as out:
        folder = pathlib.Path(out)
        signoff_layout(folder)
        run = flat_gated(folder, "shift")
    assert run.returncode == 0
    rows = [line.split() for line in run.stdout.splitlines() if line.startswith("shift")]
    assert len(rows) == 2 and all(row[6] == "0" for row in rows)


def test_unclocked_register_fails():
    with tempfile.TemporaryDirectory() as out:
        folder = pathlib.Path(out)
        signoff_layout(folder)
        run = flat_gated(folder, "closed")
    assert run.returncode == 1
    assert "unclocked in closed at slow: u_blk0/f0" in run.stdout


def test_listed_register_passes():
    with tempfile.TemporaryDirectory() as out:
        folder = pathlib.Path(out)
        signoff_layout(folder)
        (folder / "allowed.txt").write_text("u_blk0/f0  the case holds its clock gate closed\n")
        closed = flat_gated(folder, "closed", "--unclocked-allowed", str(folder / "allowed.txt"))
        shift = flat_gated(folder, "shift", "--unclocked-allowed", str(folder / "allowed.txt"))
        (folder / "bare.txt").write_text("u_blk0/f0\n")
        bare = flat_gated(folder, "closed", "--unclocked-allowed", str(folder / "bare.txt"))
    assert closed.returncode == 0
    assert shift.returncode == 1 and "but every register it names is clocked" in shift.stdout
    assert bare.returncode == 1 and "has no reason" in bare.stdout


def test_tied_spare_is_unclocked():
    with tempfile.TemporaryDirectory() as out:
        folder = pathlib.Path(out)
        signoff_layout(folder)
        netlist = folder / "top" / "layout" / "final.v"
        text = netlist.read_text().replace(
            "endmodule",
            "  wire spare_low;\n"
            "  TIELOx1_ASAP7_75t_R spare_tie_0 (.L(spare_low));\n"
            "  DFFHQNx1_ASAP7_75t_R spare_0 (.CLK(spare_low), .D(spare_low));\n"
            "endmodule")
        netlist.write_text(text)
        (folder / "allowed.txt").write_text("spare_*  tied spare flop\n")
        bare = flat_gated(folder, "shift")
        listed = flat_gated(folder, "shift", "--unclocked-allowed", str(folder / "allowed.txt"))
    assert bare.returncode == 1 and "unclocked in shift at slow: spare_0" in bare.stdout
    assert listed.returncode == 0


def test_missing_signoff_spef_fails():
    with tempfile.TemporaryDirectory() as out:
        folder = pathlib.Path(out)
        signoff_layout(folder)
        (folder / "blk" / "parasitics" / "FF.spef").unlink()
        run = flat_gated(folder, "shift")
    assert run.returncode == 1
    assert f"missing input {folder / 'blk' / 'parasitics' / 'FF.spef'}" in run.stdout


if __name__ == "__main__":
    test_flat_timing_fails()
    test_flat_clock_fails()
    test_open_gate_is_clocked()
    test_gated_shift_passes()
    test_unclocked_register_fails()
    test_listed_register_passes()
    test_tied_spare_is_unclocked()
    test_missing_signoff_spef_fails()
    print("flat checks fail on the bad cases as they should")
