#!/usr/bin/env python3
"""Build and run the spine unit tests."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
THREADS = "3"

PACKAGE = [ROOT / "rtl" / "greenfinch_pkg.sv"]
SYNCHRONIZERS = [ROOT / "rtl" / "lib" / "sync_2ff.sv", ROOT / "rtl" / "lib" / "reset_sync.sv"]
SPINE = sorted((ROOT / "rtl" / "spine").glob("*.sv"))
TOP = ROOT / "rtl" / "greenfinch_dpc.sv"
WAIVERS = HERE / "lint.vlt"

# The partitions and the engine, with the models of the kit's cells
PARTITION = [
    ROOT / "sim" / "cells" / "ICGx1_ASAP7_75t_R.v",
    ROOT / "sim" / "macros" / "fakeram_256x64.v",
    ROOT / "rtl" / "lib" / "clock_gate.sv",
    ROOT / "rtl" / "lib" / "sram_256x64.sv",
    "-y", ROOT / "rtl" / "corrector",
]
ENGINE = [
    ROOT / "sim" / "macros" / "fakeregfile_128x64.v",
    ROOT / "rtl" / "lib" / "rf_128x64.sv",
    "-y", ROOT / "rtl" / "engine",
]

# The top's bench runs the real partitions with the engine stand-in
SPINE_BENCH = [
    *PACKAGE, *PARTITION, *SYNCHRONIZERS, *SPINE, TOP,
    HERE / "rls_engine_standin.sv", HERE / "tb_spine.sv",
]
CROSSING_BENCH = [
    *SYNCHRONIZERS, ROOT / "rtl" / "spine" / "ahb_slave.sv", ROOT / "rtl" / "spine" / "ahb_crossing.sv",
    HERE / "hub_stub.sv", HERE / "tb_crossing.sv",
]
ALIGN_BENCH = [*PACKAGE, ROOT / "rtl" / "spine" / "loopback_align.sv", HERE / "tb_align.sv"]


def run(command, **options):
    print("+", " ".join(str(word) for word in command), flush=True)
    return subprocess.run([str(word) for word in command], **options).returncode


def passed(command):
    print("+", " ".join(str(word) for word in command), flush=True)
    result = subprocess.run([str(word) for word in command], capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line and not line.startswith("- ")]
    for line in lines:
        print("  " + line)
    return result.returncode == 0 and lines and lines[-1] == "BENCH PASS"


def lint():
    return run(["verilator", "--lint-only", "-Wall", WAIVERS, "--top-module", "greenfinch_dpc",
                *PACKAGE, *PARTITION, *ENGINE, *SYNCHRONIZERS, *SPINE, TOP]) == 0


def build(folder: Path, top: str, files):
    # Warnings of the benches and stand-ins are not read here, the lint step
    # covers the RTL.
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "build.log"
    with open(log, "w") as output:
        status = run(["verilator", "--binary", "--timing", "-j", THREADS, "--timescale", "1ps/1ps",
                      "-CFLAGS", "-O0", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                      "--top-module", top, "-Mdir", folder, "-o", top, *files],
                     stdout=output, stderr=subprocess.STDOUT)
    if status != 0:
        print(log.read_text()[-3000:])
    return status == 0


def crossing(build_dir: Path, seeds):
    folder = build_dir / "crossing"
    if not build(folder, "tb_crossing", CROSSING_BENCH):
        return False
    return all([passed([folder / "tb_crossing", f"+seed={seed}"]) for seed in seeds])


def align(build_dir: Path):
    folder = build_dir / "align"
    return build(folder, "tb_align", ALIGN_BENCH) and passed([folder / "tb_align"])


def spine(build_dir: Path, seeds):
    folder = build_dir / "spine"
    if not build(folder, "tb_spine", SPINE_BENCH):
        return False
    return all([passed([folder / "tb_spine", f"+seed={seed}"]) for seed in seeds])


def four_state(build_dir: Path, seed: int):
    # The four-state simulator is called through a hook, which takes a file
    # list, the top, the seed and a work folder.
    hook = os.environ.get("SIM_FOUR_STATE", str(ROOT / "tools" / "sim_four_state.sh"))
    if not Path(hook).is_file():
        print(f"four-state simulator hook {hook} not found", file=sys.stderr)
        return False
    folder = build_dir / "four_state"
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / "files.f"
    words = [str(word) for word in SPINE_BENCH]
    file_list.write_text("".join(f"{word}\n" if word != "-y" else "-y " for word in words))
    log = folder / "sim.log"
    with open(log, "w") as output:
        status = run(["bash", hook, file_list, "tb_spine", seed, folder], stdout=output,
                     stderr=subprocess.STDOUT)
    lines = [line for line in log.read_text().splitlines() if line.strip()]
    for line in lines[-6:]:
        print("  " + line)
    return status == 0 and lines and lines[-1] == "BENCH PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "spine-unit")
    parser.add_argument("--seeds", type=int, default=8, help="seeds of the crossing test")
    parser.add_argument("--only", choices=["lint", "crossing", "align", "spine", "four_state"])
    arguments = parser.parse_args()
    arguments.build.mkdir(parents=True, exist_ok=True)

    steps = {
        "lint": lambda: lint(),
        "crossing": lambda: crossing(arguments.build, range(1, arguments.seeds + 1)),
        "align": lambda: align(arguments.build),
        "spine": lambda: spine(arguments.build, range(1, 4)),
        "four_state": lambda: four_state(arguments.build, 1),
    }
    results = {}
    for name, step in steps.items():
        if arguments.only and name != arguments.only:
            continue
        results[name] = bool(step())

    print()
    for name, ok in results.items():
        print(f"{name:12s} {'pass' if ok else 'FAIL'}")
    return 0 if all(results.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
