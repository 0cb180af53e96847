"""The scan shift check must pass the small level and fail on its broken copies."""

import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "scan_shift" / "small_level.v"
SCRIPT = str(ROOT / "scripts" / "scan_shift.py")


def run_check(folder, netlist):
    run = subprocess.run([sys.executable, SCRIPT, "--netlist", str(netlist), "--build", str(folder)],
                         capture_output=True, text=True)
    print(run.stdout, run.stderr)
    return run


def chain_row(output, index):
    for line in output.splitlines():
        fields = line.split()
        if len(fields) > 8 and fields[0] == "small_level:" and fields[1] == str(index):
            return fields
    raise AssertionError(f"no result row for chain {index}")


def mutated(folder, old, new):
    text = CASE.read_text()
    assert text.count(old) == 1
    path = folder / "small_level.v"
    path.write_text(text.replace(old, new))
    return path


def test_good_level_passes():
    with tempfile.TemporaryDirectory() as temporary:
        run = run_check(pathlib.Path(temporary) / "good", CASE)
        assert run.returncode == 0
        assert chain_row(run.stdout, 0)[1:6] == ["0", "3", "1", "4", "true"]
        assert chain_row(run.stdout, 1)[1:6] == ["1", "3", "0", "3", "inverted"]
        assert "2 of 2 chains pass" in run.stdout


def test_open_scan_input_fails():
    with tempfile.TemporaryDirectory() as temporary:
        folder = pathlib.Path(temporary)
        netlist = mutated(folder, ".SI(stage_0));", ".SI());")
        run = run_check(folder / "open", netlist)
        assert run.returncode == 1
        assert re.search(r"broken after u_first\.q\[0\]\$_DFF_P_", run.stdout)
        assert "1 of 2 chains pass" in run.stdout


def test_flop_without_scan_enable_fails():
    with tempfile.TemporaryDirectory() as temporary:
        folder = pathlib.Path(temporary)
        netlist = mutated(folder, "    .QN(stage_4),\n    .SE(enable_buffered),",
                          "    .QN(stage_4),\n    .SE(1'b0),")
        run = run_check(folder / "enable", netlist)
        assert run.returncode == 1
        assert "scan enable: u_second.q[1]$_DFF_P_" in run.stdout
        row = chain_row(run.stdout, 1)
        assert row[8] == "FAIL" and int(row[7]) > 0
        assert chain_row(run.stdout, 0)[8] == "PASS"


if __name__ == "__main__":
    test_good_level_passes()
    test_open_scan_input_fails()
    test_flop_without_scan_enable_fails()
    print("scan shift check passes the good level and fails the broken ones")
