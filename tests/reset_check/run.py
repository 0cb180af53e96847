#!/usr/bin/env python3
"""Four-state reset check of the top's RTL."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
TOP = "reset_check_tb"


def sources():
    rtl = [ROOT / "rtl" / "greenfinch_pkg.sv", *sorted((ROOT / "rtl" / "lib").glob("*.sv"))]
    for unit in ("corrector", "spine", "engine"):
        rtl += sorted((ROOT / "rtl" / unit).glob("*.sv"))
    rtl.append(ROOT / "rtl" / "greenfinch_dpc.sv")
    models = [ROOT / "sim" / "cells" / "ICGx1_ASAP7_75t_R.v", *sorted((ROOT / "sim" / "macros").glob("*.v"))]
    return rtl, models


def without_reset(rtl, target, folder):
    """Copy of the RTL in which one register loses its reset value, given as
    MODULE.SIGNAL: the line that assigns SIGNAL a constant is dropped."""
    module, signal = target.split(".", 1)
    matches = [path for path in rtl if path.stem == module]
    if len(matches) != 1:
        raise SystemExit(f"no RTL file for module {module}")
    original = matches[0]
    lines = original.read_text().splitlines(keepends=True)
    reset_line = re.compile(rf"^\s*{re.escape(signal)}\s*<=\s*('[01]|\d*'[bdh][0-9a-fA-F_]+|[A-Z_][A-Z0-9_]*)\s*;")
    hits = [number for number, line in enumerate(lines) if reset_line.match(line)]
    if len(hits) != 1:
        raise SystemExit(f"{original.name}: {len(hits)} constant assignments of {signal}, expected one")
    print(f"dropping {original.name} line {hits[0] + 1}: {lines[hits[0]].strip()}")
    del lines[hits[0]]
    folder.mkdir(parents=True, exist_ok=True)
    patched = folder / original.name
    patched.write_text("".join(lines))
    return [patched if path == original else path for path in rtl]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "reset_check")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--without-reset", metavar="MODULE.SIGNAL",
                        help="run on a copy of the RTL with this register's reset removed")
    arguments = parser.parse_args()
    folder = arguments.build.resolve()
    folder.mkdir(parents=True, exist_ok=True)

    rtl, models = sources()
    if arguments.without_reset:
        rtl = without_reset(rtl, arguments.without_reset, folder / "patched")

    hook = Path(os.environ.get("SIM_RESET_CHECK", ROOT / "tools" / "sim_reset_check.sh"))
    if not hook.is_file():
        print(f"simulator hook {hook} not found", file=sys.stderr)
        return 1
    file_list = folder / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in [*rtl, *models, HERE / "reset_check_tb.sv"]))
    run = subprocess.run(["bash", str(hook), str(file_list), TOP, str(arguments.seed), str(folder)],
                         capture_output=True, text=True)
    output = run.stdout + run.stderr
    (folder / "simulation.log").write_text(output)
    print(output.rstrip())
    passed = run.returncode == 0 and "reset check passed" in output
    print("reset check: PASS" if passed else f"reset check: FAIL (simulator exit {run.returncode})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
