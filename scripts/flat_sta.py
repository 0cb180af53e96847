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


def session_environment(args, corner, sdc):
    environment = dict(os.environ)
    environment.update({
        "FLAT_CORNER": corner,
        "FLAT_SDC": os.path.abspath(sdc),
        "FLAT_TOP_NETLIST": os.path.abspath(args.top_netlist),
        "FLAT_TOP_SPEF": os.path.abspath(args.top_spef),
        "FLAT_BLOCK_NETLIST": os.path.abspath(args.block_netlist),
        "FLAT_BLOCK_SPEF": os.path.abspath(args.block_spef),
        "FLAT_BLOCK": args.block,
        "FLAT_MACRO_LIBS": " ".join(os.path.abspath(lib) for lib in args.macro_lib),
        "FLAT_CLOCK": args.clock,
        "FLOW_HOME": args.flow_home,
    })
    return environment


def timing(args):
    jobs = []
    for entry in args.mode:
        mode, sdc = entry.split("=", 1)
        for corner, tag in CORNERS.items():
            log = os.path.join(args.out, f"flat_timing.{mode}.{corner}.log")
            jobs.append((mode, corner, log, session_environment(args, tag, sdc)))

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run_sta(os.path.join(SCRIPTS, "flat_timing.tcl"), job[3], job[2]), jobs))

    failed = False
    print(f"{'mode':8} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}  (ps)")
    for (mode, corner, log, _), lines in zip(jobs, results):
        if lines is None:
            print(f"{mode:8} {corner:6} did not run, see {log}")
            failed = True
            continue
        figures = {line[0]: (float(line[2]), float(line[4])) for line in lines}
        setup, hold = figures["setup"], figures["hold"]
        print(f"{mode:8} {corner:6} {setup[0]:10.1f} {setup[1]:10.1f} {hold[0]:10.1f} {hold[1]:10.1f}")
        if setup[0] < 0 or hold[0] < 0:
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
    parser.add_argument("--max-insertion", type=float, default=595.0)
    parser.add_argument("--max-skew", type=float, default=100.0)
    parser.add_argument("--max-top-insertion", type=float, default=270.0)
    parser.add_argument("--max-pin-spread", type=float, default=20.0)
    parser.add_argument("--max-spine-offset", type=float, default=30.0)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for path in (args.top_netlist, args.top_spef, args.block_netlist, args.block_spef, *args.macro_lib):
        if not os.path.exists(path):
            print(f"flat {args.check}: missing input {path}")
            return 1
    return timing(args) if args.check == "timing" else clock(args)


if __name__ == "__main__":
    sys.exit(main())
