#!/usr/bin/env python3
"""Flat timing and clock figures across both levels in OpenSTA; exits 1 on a miss."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
CORNERS = {"slow": "SS", "fast": "FF"}


def run_sta(script, environment, log):
    """One OpenSTA session; returns its FLAT lines, or None if it failed."""
    with open(log, "w") as out:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script],
                                env=environment, stdout=out, stderr=subprocess.STDOUT).returncode
    with open(log) as text:
        lines = [line.split()[1:] for line in text if line.startswith("FLAT ")]
    if status != 0 or not lines:
        return None
    return lines


def corner_file(path, tag):
    """A parasitics path for one corner; {corner} stands for SS or FF."""
    return path.replace("{corner}", tag)


def unclocked_registers(log):
    with open(log) as text:
        return [line.split()[1] for line in text if line.startswith("UNCLOCKED ")]


def named(register, pattern):
    """Whether a list pattern names a register; * stands for any text, and brackets are literal."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), register) is not None


def read_allowed(path):
    """Registers that may stay unclocked: a pattern and its reason on each line."""
    allowed = []
    if not path:
        return allowed
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split(None, 1)
            if len(words) < 2:
                raise ValueError(f"{path}:{number}: {words[0]} has no reason")
            allowed.append((words[0], words[1]))
    return allowed


def session_environment(args, corner, sdc):
    environment = dict(os.environ)
    environment.update({
        "FLAT_CORNER": corner,
        "FLAT_SDC": os.path.abspath(sdc),
        "FLAT_TOP_NETLIST": os.path.abspath(args.top_netlist),
        "FLAT_TOP_SPEF": os.path.abspath(corner_file(args.top_spef, corner)),
        "FLAT_BLOCK_NETLIST": os.path.abspath(args.block_netlist),
        "FLAT_BLOCK_SPEF": os.path.abspath(corner_file(args.block_spef, corner)),
        "FLAT_BLOCK": args.block,
        "FLAT_MACRO_LIBS": " ".join(os.path.abspath(lib) for lib in args.macro_lib),
        "FLAT_CLOCK": args.clock,
        "FLOW_HOME": args.flow_home,
    })
    return environment


def timing(args):
    try:
        allowed = read_allowed(args.unclocked_allowed)
    except (OSError, ValueError) as error:
        print(f"flat timing: {error}")
        return 1

    jobs = []
    for entry in args.mode:
        mode, sdc = entry.split("=", 1)
        for corner, tag in CORNERS.items():
            log = os.path.join(args.out, f"flat_timing.{mode}.{corner}.log")
            jobs.append((mode, corner, log, session_environment(args, tag, sdc)))

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run_sta(os.path.join(SCRIPTS, "flat_timing.tcl"), job[3], job[2]), jobs))

    failed = False
    finished = 0
    matched = set()
    print(f"{'mode':8} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10} "
          f"{'unclocked':>10}  (ps)")
    for (mode, corner, log, _), lines in zip(jobs, results):
        if lines is None:
            print(f"{mode:8} {corner:6} did not run, see {log}")
            failed = True
            continue
        figures = {line[0]: line[1:] for line in lines}
        if not {"setup", "hold", "unclocked"} <= set(figures):
            print(f"{mode:8} {corner:6} did not finish, see {log}")
            failed = True
            continue
        setup = float(figures["setup"][1]), float(figures["setup"][3])
        hold = float(figures["hold"][1]), float(figures["hold"][3])
        registers = unclocked_registers(log)
        if len(registers) != int(figures["unclocked"][0]):
            print(f"{mode:8} {corner:6} lists {len(registers)} unclocked registers of {figures['unclocked'][0]}, see {log}")
            failed = True
            continue
        print(f"{mode:8} {corner:6} {setup[0]:10.1f} {setup[1]:10.1f} {hold[0]:10.1f} {hold[1]:10.1f} "
              f"{len(registers):10d}")
        finished += 1
        if setup[0] < 0 or hold[0] < 0:
            failed = True
        unlisted = []
        for register in registers:
            patterns = [pattern for pattern, _ in allowed if named(register, pattern)]
            matched.update(patterns)
            if not patterns:
                unlisted.append(register)
        for register in unlisted[:10]:
            print(f"  unclocked in {mode} at {corner}: {register}")
        if len(unlisted) > 10:
            print(f"  and {len(unlisted) - 10} more unclocked in {mode} at {corner}, see {log}")
        failed |= bool(unlisted)

    # A listed register that is clocked again must come off the list
    for pattern, reason in allowed:
        if pattern not in matched and finished == len(jobs):
            print(f"  {pattern} is listed as unclocked ({reason}) but every register it names is clocked")
            failed = True
    print("flat timing:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


def clock(args):
    mode, sdc = args.mode[0].split("=", 1)
    log = os.path.join(args.out, f"flat_clock.{mode}.log")
    lines = run_sta(os.path.join(SCRIPTS, "flat_clock.tcl"), session_environment(args, "SS", sdc), log)
    if lines is None:
        print(f"flat clock: did not run, see {log}")
        return 1
    figures = {line[0]: dict(zip(line[1::2], map(float, line[2::2]))) for line in lines}
    sinks = figures["sinks"]
    pins = figures["partition_pins"]
    partitions = figures["partition_sinks"]
    checks = [
        ("insertion to every flop and macro", sinks["insertion"], args.max_insertion),
        ("skew over every flop and macro", sinks["skew"], args.max_skew),
        ("clock port to a partition clock pin", pins["latest"], args.max_top_insertion),
        ("spread of the partition clock pins", pins["spread"], args.max_pin_spread),
        ("spine sinks from the partitions' mean", partitions["spine_offset"], args.max_spine_offset),
    ]
    failed = False
    print(f"{int(sinks['count'])} sinks of {args.clock}, late arrivals at the SS corner with the derates of the {mode} constraints")
    for name, value, limit in checks:
        verdict = "ok" if value <= limit else "MISS"
        failed |= value > limit
        print(f"  {name:40} {value:7.1f} ps  (at most {limit:g})  {verdict}")
    print("flat clock:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["timing", "clock"])
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-spef", required=True)
    parser.add_argument("--block", default="corrector")
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--out", default=".")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--unclocked-allowed", metavar="FILE",
                        help="registers that may stay unclocked: a name, with * for any text, and a reason on each line")
    parser.add_argument("--max-insertion", type=float, default=595.0)
    parser.add_argument("--max-skew", type=float, default=100.0)
    parser.add_argument("--max-top-insertion", type=float, default=270.0)
    parser.add_argument("--max-pin-spread", type=float, default=20.0)
    parser.add_argument("--max-spine-offset", type=float, default=30.0)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    spefs = [corner_file(spef, tag) for spef in (args.top_spef, args.block_spef) for tag in CORNERS.values()]
    for path in (args.top_netlist, args.block_netlist, *spefs, *args.macro_lib):
        if not os.path.exists(path):
            print(f"flat {args.check}: missing input {path}")
            return 1
    return timing(args) if args.check == "timing" else clock(args)


if __name__ == "__main__":
    sys.exit(main())
