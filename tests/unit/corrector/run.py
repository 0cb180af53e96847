#!/usr/bin/env python3
"""Build and run the corrector unit testbench."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
TOP = "tb_corrector"

RTL = [
    ROOT / "rtl" / "greenfinch_pkg.sv",
    ROOT / "rtl" / "lib" / "clock_gate.sv",
    ROOT / "rtl" / "lib" / "sram_256x64.sv",
    *sorted((ROOT / "rtl" / "corrector").glob("*.sv")),
]
MODELS = [
    ROOT / "sim" / "cells" / "ICGx1_ASAP7_75t_R.v",
    ROOT / "sim" / "macros" / "fakeram_256x64.v",
]
BENCH = [HERE / "tb_corrector.sv"]
WAIVERS = HERE / "lint.vlt"


def run(command, **options):
    print("+", " ".join(str(word) for word in command), flush=True)
    return subprocess.run([str(word) for word in command], **options).returncode


def lint():
    return run(["verilator", "--lint-only", "-Wall", WAIVERS, "--top-module", "corrector",
                *RTL, *MODELS])


def verilator(build: Path, seed: int):
    folder = build / "verilator"
    status = run(["verilator", "--binary", "--timing", "-j", "3", "--top-module", TOP,
                  "-Mdir", folder, "-o", TOP, WAIVERS, *RTL, *MODELS, *BENCH],
                 stdout=subprocess.DEVNULL)
    if status != 0:
        return status
    return run([folder / TOP, f"+verilator+seed+{seed}"])


def four_state(build: Path, seed: int):
    # The four-state simulator is called through a hook, which takes a file
    # list, the top, the seed and a work folder.
    hook = os.environ.get("SIM_FOUR_STATE", str(ROOT / "tools" / "sim_four_state.sh"))
    if not Path(hook).is_file():
        print(f"four-state simulator hook {hook} not found", file=sys.stderr)
        return 1
    folder = build / "four_state"
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in [*RTL, *MODELS, *BENCH]))
    return run(["bash", hook, file_list, TOP, seed, folder])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "corrector-unit")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", choices=["lint", "verilator", "four-state"])
    arguments = parser.parse_args()
    arguments.build.mkdir(parents=True, exist_ok=True)

    steps = {
        "lint": lambda: lint(),
        "verilator": lambda: verilator(arguments.build, arguments.seed),
        "four-state": lambda: four_state(arguments.build, arguments.seed),
    }
    failures = []
    for name, step in steps.items():
        if arguments.only and name != arguments.only:
            continue
        if step() != 0:
            failures.append(name)
    if failures:
        print("failed: " + ", ".join(failures))
        return 1
    print("all steps passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
