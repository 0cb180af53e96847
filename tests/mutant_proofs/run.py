#!/usr/bin/env python3
"""Proofs that the surviving mutants of the top's mutant check change no port."""

import argparse
import difflib
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]

RELEASES = {
    "3.0": {
        "source": "build/speed/source",
        "proofs": ["seed_write.sby", "history_ok.sby", "seed_ack.sby"],
        "copies": {"corrector_history_mutant.sv": "rtl/corrector/corrector_history.sv",
                   "rls_sequencer_mutant.sv": "rtl/engine/rls_sequencer.sv"},
    },
    "3.1": {
        "source": "build/low_power/source",
        "proofs": ["seed_write.sby", "history_ok_3_1.sby", "seed_ack.sby"],
        "copies": {"corrector_history_mutant_3_1.sv": "rtl/corrector/corrector_history.sv",
                   "rls_sequencer_mutant.sv": "rtl/engine/rls_sequencer.sv"},
    },
    "3.2": {
        "source": "build/mend_3_2/source",
        "proofs": ["seed_write.sby", "history_ok_3_1.sby", "seed_ack.sby"],
        "copies": {"corrector_history_mutant_3_1.sv": "rtl/corrector/corrector_history.sv",
                   "rls_sequencer_mutant.sv": "rtl/engine/rls_sequencer.sv"},
    },
}
SOURCE_FILE = re.compile(r"^(\.\./)+build/[^/]+/source/(.+)$")


def run(command, log, timeout, cwd=None):
    """Run a command with its output in log. Returns the exit code, or None
    on a time-out, after which the command's whole process group is ended."""
    with open(log, "w") as out:
        try:
            process = subprocess.Popen(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            out.write(f"{command[0]}: {error.strerror}\n")
            return -1
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=10)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            return None


def write_config(sby, source, build):
    """Copy of an sby file whose [files] name absolute paths, with the
    patched sources taken from source. Returns it and the files missing."""
    lines = []
    missing = []
    section = None
    for line in sby.read_text().splitlines():
        entry = line.strip()
        if entry.startswith("["):
            section = entry
        elif section == "[files]" and entry:
            match = SOURCE_FILE.match(entry)
            path = source / match.group(2) if match else HERE / entry
            if not path.is_file():
                missing.append(str(path))
            line = str(path)
        lines.append(line)
    config = build / sby.name
    config.write_text("\n".join(lines) + "\n")
    return config, missing


def check_proof(config, missing, task, build, timeout):
    expected = "PASS" if task == "proof" else "FAIL"
    workdir = build / f"{config.stem}_{task}"
    if missing:
        return False, f"missing {', '.join(missing)}"
    if not shutil.which("sby"):
        return False, "sby not found"

    code = run(["sby", "-f", "-d", str(workdir), str(config), task], build / f"{workdir.name}.log", timeout, cwd=build)
    if code is None:
        return False, f"timed out after {timeout} s"
    status_file = workdir / "status"
    status = status_file.read_text().split()[0] if status_file.is_file() else "no status"
    if status == expected and code == {"PASS": 0, "FAIL": 2}[expected]:
        return True, "proved" if task == "proof" else "counterexample found"
    return False, f"{status}, expected {expected} (exit {code}), see {workdir / 'logfile.txt'}"


def check_rounding(bit, source, build, timeout):
    rtl = source / "rtl/engine/rls_term.sv"
    log = build / f"term_round_{bit}.log"
    code = run([sys.executable, str(HERE / "term_round.py"), "--bit", str(bit), "--rtl", str(rtl)], log, timeout)
    if code is None:
        return False, f"timed out after {timeout} s"
    text = log.read_text().strip()
    match = re.search(r"(\d+) products differ", text)
    if not match:
        return False, f"{text.splitlines()[-1] if text else 'no output'} (exit {code})"
    differing = int(match.group(1))
    if bit == 8:
        return code == 0 and differing == 0, f"{differing} products differ, expected none"
    return code == 1 and differing > 0, f"{differing} products differ, expected some"


def check_copy(copy, original):
    """A mutant copy must match its module apart from the first line, the
    module name and the one place of the mutant."""
    if not original.is_file():
        return False, f"missing {original}"
    module = original.stem
    mutant = (HERE / copy).read_text().splitlines()[1:]
    mutant = [f"module {module}" + line[len(f"module {module}_mutant"):]
              if line.startswith(f"module {module}_mutant") else line for line in mutant]
    places = [opcode for opcode in difflib.SequenceMatcher(None, original.read_text().splitlines(), mutant,
                                                           autojunk=False).get_opcodes() if opcode[0] != "equal"]
    if len(places) == 1:
        return True, f"matches {original.name} apart from the mutant"
    return False, f"differs from {original} in {len(places)} places, expected 1"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", choices=sorted(RELEASES), default="3.0",
                        help="picks the history proof and the default source (default 3.0)")
    parser.add_argument("--source", type=Path, help="patched source folder (default build/speed/source, "
                        "build/low_power/source for 3.1)")
    parser.add_argument("--build", type=Path, default=ROOT / "build/mutant_proofs", help="work folder")
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5), help="items run at once (1 to 4)")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one item (default 900)")
    args = parser.parse_args()

    release = RELEASES[args.release]
    source = (args.source or ROOT / release["source"]).absolute()
    build = args.build.absolute()
    build.mkdir(parents=True, exist_ok=True)
    print(f"mutant proofs of release {args.release} on {source}", flush=True)

    # Longest first, the seed_write proof takes about four minutes
    items = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name in release["proofs"]:
            config, missing = write_config(HERE / name, source, build)
            for task in ("proof", "bad"):
                items[pool.submit(check_proof, config, missing, task, build, args.timeout)] = f"{config.stem} {task}"
        for bit in (8, 12):
            items[pool.submit(check_rounding, bit, source, build, args.timeout)] = f"term_round bit {bit}"
        for copy, original in release["copies"].items():
            items[pool.submit(check_copy, copy, source / original)] = f"copy {copy}"

        start = time.monotonic()
        failed = 0
        for item in as_completed(items):
            try:
                good, detail = item.result()
            except Exception as error:
                good, detail = False, f"crashed: {error!r}"
            failed += not good
            print(f"{'ok    ' if good else 'NOT OK'}  {items[item]:<32} {detail} [{time.monotonic() - start:.0f} s]",
                  flush=True)

    print(f"mutant proofs: {len(items) - failed} of {len(items)} as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
