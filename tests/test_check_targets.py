"""The target checks must fail on levels that miss every target."""

import csv
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "targets_bad"
SCRIPT = str(ROOT / "scripts" / "check_targets.py")
SPARE_LIST = str(ROOT / "scripts" / "spare_list.py")

# Spare layout: 400 inverters on a 30 x 20 um field, two spare clusters of
# an inverter and a scan flop at (7.5, 10) and (22.5, 10), one tie-low each
SPARE_LEF = """VERSION 5.8 ;
MACRO INV
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  PIN A DIRECTION INPUT ; USE SIGNAL ; END A
  PIN Y DIRECTION OUTPUT ; USE SIGNAL ; END Y
  PIN VDD DIRECTION INOUT ; USE POWER ; END VDD
END INV
MACRO SDFH
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
  PIN CLK DIRECTION INPUT ; USE CLOCK ; END CLK
  PIN D DIRECTION INPUT ; USE SIGNAL ; END D
  PIN SE DIRECTION INPUT ; USE SIGNAL ; END SE
  PIN SI DIRECTION INPUT ; USE SIGNAL ; END SI
  PIN QN DIRECTION OUTPUT ; USE SIGNAL ; END QN
END SDFH
MACRO TIELO
  CLASS CORE TIELOW ;
  SIZE 0.162 BY 0.27 ;
  PIN L DIRECTION OUTPUT ; USE SIGNAL ; END L
END TIELO
MACRO TAP
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAP
END LIBRARY
"""


def spare_def(folder, spares=((7500, 10000), (22500, 10000)), output_load=False, untied=False):
    components = [f"- tap_0 TAP + PLACED ( 0 0 ) N ;"]
    for index in range(400):
        components.append(f"- u_inv{index} INV + PLACED ( {(index % 20) * 1500} {(index // 20) * 1000} ) N ;")
    nets = ["- logic_0 ( u_inv0 Y ) ( u_inv1 A ) + USE SIGNAL ;"]
    for cluster, (x, y) in enumerate(spares):
        components.append(f"- spare_tie_lo_{cluster} TIELO + FIXED ( {x} {y} ) N ;")
        components.append(f"- spare_{cluster}_0 SDFH + FIXED ( {x + 200} {y} ) N ;")
        components.append(f"- spare_{cluster}_1 INV + FIXED ( {x + 1600} {y} ) N ;")
        pins = [f"( spare_{cluster}_0 {pin} )" for pin in ("CLK", "D", "SE", "SI")]
        if not (untied and cluster == 0):
            pins.append(f"( spare_{cluster}_1 A )")
        nets.append(f"- spare_low_{cluster} ( spare_tie_lo_{cluster} L ) {' '.join(pins)} + USE SIGNAL ;")
    if output_load:
        nets.append("- spare_out ( spare_0_1 Y ) ( u_inv5 A ) + USE SIGNAL\n  + ROUTED M2 ( 100 200 ) ( 300 * ) ;")
    if untied:
        nets.append("- logic_1 ( u_inv2 Y ) ( spare_0_1 A ) + USE SIGNAL ;")
    text = "\n".join([
        "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN spare_case ;",
        "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 40000 30000 ) ;",
        f"COMPONENTS {len(components)} ;", *("    " + line for line in components), "END COMPONENTS",
        f"NETS {len(nets)} ;", *("    " + line for line in nets), "END NETS", "END DESIGN", ""])
    (folder / "cells.lef").write_text(SPARE_LEF)
    (folder / "level.def").write_text(text)
    return str(folder / "level.def"), str(folder / "cells.lef")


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


def check_spares(**case):
    with tempfile.TemporaryDirectory() as folder:
        def_file, lef = spare_def(pathlib.Path(folder), **case)
        return check("spares", "--def", def_file, "--lef", lef)


def test_spares_pass():
    run = check_spares()
    assert run.returncode == 0
    assert "spare share: 1.00% (target 0.8 to 1.5%) ok" in run.stdout
    assert "spare SDFH: 2" in run.stdout
    assert "spare pins: 0 faults ok" in run.stdout


def test_spares_too_few():
    run = check_spares(spares=((7500, 10000),))
    assert run.returncode == 1
    assert "spare share: 0.50% (target 0.8 to 1.5%) MISS" in run.stdout


def test_spare_too_far():
    run = check_spares(spares=((7500, 10000), (60000, 10000)))
    assert run.returncode == 1
    assert "farthest logic cell from a spare:" in run.stdout and "um) MISS" in run.stdout


def test_spare_output_loaded():
    run = check_spares(output_load=True)
    assert run.returncode == 1
    assert "spare pin: output spare_0_1/Y drives u_inv5/A on spare_out" in run.stdout


def test_spare_input_untied():
    run = check_spares(untied=True)
    assert run.returncode == 1
    assert "spare pin: input spare_0_1/A is on logic_1, which no tie cell alone drives" in run.stdout


def test_spares_missing_def():
    run = check("spares", "--def", str(CASE / "no_such.def"), "--lef", str(CASE / "cells.lef"))
    assert run.returncode != 0


def test_spare_list():
    with tempfile.TemporaryDirectory() as folder:
        def_file, _ = spare_def(pathlib.Path(folder))
        out = pathlib.Path(folder) / "spares.csv"
        run = subprocess.run([sys.executable, SPARE_LIST, "--def", def_file, "--out", str(out)],
                             capture_output=True, text=True)
        assert run.returncode == 0, run.stdout + run.stderr
        rows = list(csv.DictReader(out.open()))
        assert len(rows) == 6
        assert rows[0] == {"instance": "spare_0_0", "cell": "SDFH", "x_um": "7.700", "y_um": "10.000", "orientation": "N"}

        run = subprocess.run([sys.executable, SPARE_LIST, "--def", str(CASE / "partition.def"), "--out", str(out)],
                             capture_output=True, text=True)
        assert run.returncode == 1
        assert "no placed cell named spare_*" in run.stdout


if __name__ == "__main__":
    test_utilization_fails()
    test_slvt_share_fails()
    test_floorplan_fails()
    test_spares_pass()
    test_spares_too_few()
    test_spare_too_far()
    test_spare_output_loaded()
    test_spare_input_untied()
    test_spares_missing_def()
    test_spare_list()
    print("target checks fail on the bad cases as they should, and the spare checks pass a good one")
