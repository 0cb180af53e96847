"""The scan table must read the chain paths that the scan shift check prints, and stop on one it can't read."""

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

from integration_tables import TableError, chain_steps  # noqa: E402


def test_paths_read():
    assert chain_steps("122 flops, then through u_corr0[3]; clock clk") == [("flops", 122), ("block", "u_corr0")]
    assert chain_steps("1 flop, then through u_block[1]; clock clk") == [("flops", 1), ("block", "u_block")]
    assert chain_steps("through u_corr7[2]; clock clk") == [("block", "u_corr7")]
    assert chain_steps("clock hclk") == []


def test_unknown_step_fails():
    for path in ("122 flops, then into u_corr0[3]; clock clk", "through u_corr0[3]", "clock clk; first wrong bit"):
        try:
            chain_steps(path)
        except TableError as error:
            assert path in str(error)
        else:
            raise AssertionError(f"the path {path!r} was read")


if __name__ == "__main__":
    test_paths_read()
    test_unknown_step_fails()
    print("scan table reads the chain paths and stops on an unknown step")
