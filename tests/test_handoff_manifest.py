"""The hand-off manifest must pass a consistent folder and fail on a missing, stale or unjudged file."""

import hashlib
import json
import pathlib
import shutil
import subprocess
import sys
import tempfile

import klayout.db

ROOT = pathlib.Path(__file__).resolve().parents[1]


def make_case(folder):
    """A one-level build: a GDS with an empty macro cell, a Liberty view and its session log, an SDC."""
    build = folder / "build"
    build.mkdir()
    layout = klayout.db.Layout()
    top = layout.create_cell("block")
    macro = layout.create_cell("fake_macro")
    top.shapes(layout.layer(1, 0)).insert(klayout.db.Box(0, 0, 1000, 1000))
    top.insert(klayout.db.CellInstArray(macro.cell_index(), klayout.db.Trans()))
    layout.write(str(build / "block.gds"))
    typical = folder / "fake_macro.lib"
    typical.write_text("library(fake_macro) {}\n")
    (build / "block_ss.lib").write_text("library(block_ss) {}\n")
    (build / "block_ss.lib.log").write_text(f"read {typical}\nread cells_ss.lib\n")
    (build / "block.sdc").write_text("create_clock -period 1 [get_ports clk]\n")
    (build / "stamp").write_text("0123456789abcdef\n")
    (build / "final.log").write_text("final report\n")
    gds_hash = hashlib.sha256((build / "block.gds").read_bytes()).hexdigest()
    (folder / "block.toml").write_text(f'[files]\ngds = "{build / "block.gds"}"\n')
    report = folder / "reports" / "block"
    report.mkdir(parents=True)
    (report / "report.json").write_text(json.dumps({"verdict": "PASS", "inputs": {str(build / "block.gds"): gds_hash}}))
    out = folder / "handoff"
    out.mkdir()
    for name in ("block.gds", "block_ss.lib", "block.sdc"):
        shutil.copy(build / name, out)
    return build, typical, out


def manifest(folder, build, typical, out):
    run = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "handoff_manifest.py"), "--out", str(out),
         "--view", f"gds:block:{build / 'block.gds'}", "--view", f"liberty:block:{build / 'block_ss.lib'}",
         "--view", f"sdc:block:{build / 'block.sdc'}", "--signoff", str(folder / "block.toml"),
         "--reports", str(folder / "reports"), "--stamp", "block", str(build / "stamp"),
         "--log", "block", str(build / "final.log"), "--typical-only", str(typical)],
        capture_output=True, text=True, cwd=ROOT)
    print(run.stdout + run.stderr)
    return run


def test_consistent_folder_passes():
    with tempfile.TemporaryDirectory() as name:
        folder = pathlib.Path(name)
        build, typical, out = make_case(folder)
        run = manifest(folder, build, typical, out)
        assert run.returncode == 0
        text = (out / "MANIFEST.rst").read_text()
        assert "the GDS that sign-off of block judged (PASS)" in text
        assert "estimate: rests on the typical-only view of fake_macro" in text
        assert "no layout inside fake_macro" in text


def test_missing_file_fails():
    with tempfile.TemporaryDirectory() as name:
        folder = pathlib.Path(name)
        build, typical, out = make_case(folder)
        (out / "block.sdc").unlink()
        run = manifest(folder, build, typical, out)
        assert run.returncode == 1
        assert "missing hand-off file" in run.stderr
        assert not (out / "MANIFEST.rst").exists()


def test_unjudged_gds_fails():
    with tempfile.TemporaryDirectory() as name:
        folder = pathlib.Path(name)
        build, typical, out = make_case(folder)
        with open(build / "block.gds", "ab") as gds:
            gds.write(b"\0" * 4)
        shutil.copy(build / "block.gds", out)
        run = manifest(folder, build, typical, out)
        assert run.returncode == 1
        assert "is not the GDS that" in run.stderr


if __name__ == "__main__":
    test_consistent_folder_passes()
    test_missing_file_fails()
    test_unjudged_gds_fails()
    print("the hand-off manifest passes a consistent folder and fails on a missing or unjudged file")
