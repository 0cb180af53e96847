"""The balanced scan stitch must even out the chains of a small top and stop on settings that don't fit it."""

import os
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE_DIR = ROOT / "tests" / "scan_balance"
STITCH = ROOT / "flow" / "scripts" / "scan_stitch_balanced.tcl"
SETTINGS = {
    "SCAN_CHAINS": "clk 8 2 hclk 10 1",
    "SCAN_BLOCK_CHAINS": "clk 0 8",
    "SCAN_BLOCK_FLOPS": "3",
    "SCAN_NOT_LAST": "*.meta*",
    "SCAN_PORT_BUFFER": "BUFx2_ASAP7_75t_R",
}


def stitch(folder, **changes):
    """Runs the case's layout script through the router's make function and
    returns its exit status and log."""
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "stitch.log"
    environment = {**os.environ, **SETTINGS, **changes, "CASE_DIR": str(CASE_DIR), "STITCH_SCRIPT": str(STITCH),
                   "NETLIST_OUT": str(folder / "small_rows.v")}
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    rule = f"stitch-case: ; $(call layout_script,{CASE_DIR / 'stitch_rows.tcl'},{log})"
    run = subprocess.run(["make", "--no-print-directory", "-s", "-C", str(ROOT), "-f", "tools/tools.mk",
                          "--eval", rule, "stitch-case"], env=environment, capture_output=True, text=True)
    text = pathlib.Path(f"{log}.out").read_text() if pathlib.Path(f"{log}.out").is_file() else ""
    print(text[-3000:], run.stderr[-1000:])
    return run.returncode, text


def test_rows_balanced():
    with tempfile.TemporaryDirectory() as temporary:
        folder = pathlib.Path(temporary)
        status, log = stitch(folder / "good")
        assert status == 0
        assert "Scan chain 0 on clk: 2 spine flops + 3 in u_block0 = 5" in log
        assert "Scan chain 7 on clk: 1 spine flops + 3 in u_block3 = 4" in log
        assert "Scan chain 9 on clk: 5 spine flops" in log
        assert "Scan chain 10 on hclk: 3 spine flops" in log
        assert "Scan balance: 11 chains, longest 5, mean 4.3, ratio 1.170" in log

        # The stitched netlist shifts, and the hclk chain does not end on
        # the synchronizer's first stage
        run = subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_shift.py"),
                              "--netlist", str(folder / "good" / "small_rows.v"),
                              "--block-netlist", str(CASE_DIR / "small_block.v"), "--build", str(folder / "shift")],
                             capture_output=True, text=True)
        print(run.stdout, run.stderr)
        assert run.returncode == 0
        assert "2 flops, then through u_block0[0]; clock clk" in run.stdout
        assert "1 flop, then through u_block3[1]; clock clk" in run.stdout
        assert "11 of 11 chains pass" in run.stdout


def test_port_without_partition_fails():
    with tempfile.TemporaryDirectory() as temporary:
        status, log = stitch(pathlib.Path(temporary), SCAN_BLOCK_CHAINS="clk 0 9")
        assert status != 0
        assert "scan_in[8] reaches 0 partition scan inputs, not one" in log


def test_too_few_spine_flops_fails():
    with tempfile.TemporaryDirectory() as temporary:
        status, log = stitch(pathlib.Path(temporary), SCAN_BLOCK_FLOPS="11")
        assert status != 0
        assert "20 flops on clk are too few to bring every chain to the partitions' 11" in log


def test_own_chain_count_must_match_rows():
    with tempfile.TemporaryDirectory() as temporary:
        status, log = stitch(pathlib.Path(temporary), SCAN_CHAINS="clk 8 3 hclk 11 1")
        assert status != 0
        assert "clk has 3 own chains for 2 partition rows" in log


def test_clock_without_chains_fails():
    with tempfile.TemporaryDirectory() as temporary:
        status, log = stitch(pathlib.Path(temporary), SCAN_CHAINS="clk 8 2")
        assert status != 0
        assert "scan flops on clocks without chains: hclk" in log


if __name__ == "__main__":
    test_rows_balanced()
    test_port_without_partition_fails()
    test_too_few_spine_flops_fails()
    test_own_chain_count_must_match_rows()
    test_clock_without_chains_fails()
    print("balanced scan stitch evens out the small top and stops on settings that don't fit")
