"""The scan shift check must pass the small level and fail on its broken copies."""

import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "scan_shift" / "small_level.v"
TOP_CASE = ROOT / "tests" / "scan_balance" / "small_top.v"
BLOCK_CASE = ROOT / "tests" / "scan_balance" / "small_block.v"
SCRIPT = str(ROOT / "scripts" / "scan_shift.py")


def run_check(folder, netlist, *options):
    run = subprocess.run([sys.executable, SCRIPT, "--netlist", str(netlist), "--build", str(folder), *options],
                         capture_output=True, text=True)
    print(run.stdout, run.stderr)
    return run


def run_top(folder, netlist, *options):
    return run_check(folder, netlist, "--block-netlist", str(BLOCK_CASE), *options)


def chain_row(output, index, level="small_level"):
    for line in output.splitlines():
        fields = line.split()
        if len(fields) > 8 and fields[0] == f"{level}:" and fields[1] == str(index):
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


def test_chain_through_spine_flops_then_block_passes():
    with tempfile.TemporaryDirectory() as temporary:
        run = run_top(pathlib.Path(temporary) / "good", TOP_CASE, "--off-chain", "spare_*", "--max-over-mean", "1.10")
        assert run.returncode == 0
        assert chain_row(run.stdout, 0, "small_top")[1:6] == ["0", "5", "0", "5", "inverted"]
        assert chain_row(run.stdout, 1, "small_top")[1:6] == ["1", "4", "2", "6", "true"]
        assert chain_row(run.stdout, 2, "small_top")[1:6] == ["2", "5", "0", "5", "inverted"]
        assert "2 flops, then through u_block[0]; clock clk" in run.stdout
        assert "1 flop, then through u_block[1]; clock clk" in run.stdout
        assert "off chain: spare_flop_0" in run.stdout
        assert ("balance: longest 5 (chain 0), mean 4.7 over 3 chains, longest/mean 1.071, limit 1.100 PASS"
                in run.stdout)
        assert "3 of 3 chains pass" in run.stdout


def test_balance_limit_fails():
    with tempfile.TemporaryDirectory() as temporary:
        run = run_top(pathlib.Path(temporary) / "tight", TOP_CASE, "--off-chain", "spare_*", "--max-over-mean", "1.05")
        assert run.returncode == 1
        assert "longest/mean 1.071, limit 1.050 FAIL" in run.stdout
        assert "3 of 3 chains pass" in run.stdout


def test_spine_segment_cut_before_block_fails():
    with tempfile.TemporaryDirectory() as temporary:
        folder = pathlib.Path(temporary)
        text = TOP_CASE.read_text()
        old = ".scan_in({segment_1_inverted,\n    segment_0_1})"
        assert text.count(old) == 1
        netlist = folder / "small_top.v"
        netlist.write_text(text.replace(old, ".scan_in({segment_1_inverted,\n    1'b0})"))
        run = run_top(folder / "cut", netlist, "--off-chain", "spare_*", "--max-over-mean", "1.10")
        assert run.returncode == 1
        assert re.search(r"broken after u_spine\.a_q\[1\]\$_DFF_P_", run.stdout)
        assert chain_row(run.stdout, 0, "small_top")[8] == "FAIL"
        assert "small_top: 2 of 3 chains pass" in run.stdout


def test_spare_flop_needs_its_pattern():
    with tempfile.TemporaryDirectory() as temporary:
        run = run_top(pathlib.Path(temporary) / "spare", TOP_CASE)
        assert run.returncode == 1
        assert "left off the chains: spare_flop_0" in run.stdout
        assert "scan enable: spare_flop_0 (tied to 0)" in run.stdout


if __name__ == "__main__":
    test_good_level_passes()
    test_open_scan_input_fails()
    test_flop_without_scan_enable_fails()
    test_chain_through_spine_flops_then_block_passes()
    test_balance_limit_fails()
    test_spine_segment_cut_before_block_fails()
    test_spare_flop_needs_its_pattern()
    print("scan shift check passes the good levels and fails the broken ones")
