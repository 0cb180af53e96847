#!/usr/bin/env python3
"""Sort the speed grade's setup endpoints into path classes; exits 1 on a bad log."""

import argparse
import re
import sys

# Classes in the order in which they claim a path
CLASSES = [
    ("ports", "port paths"),
    ("clock_gates", "clock-gate enables"),
    ("memories", "SRAM and register-file access"),
    ("ahb", "AHB slave, crossing and register hub"),
    ("corrector", "corrector terms, products, sum tree, round and saturate"),
    ("spine", "spine stations, slot control and window bus"),
    ("engine", "engine floating-point datapath and sequencer"),
    ("other", "other"),
]

PARTITION = re.compile(r"^u_corr\d+/")
AHB = re.compile(r"^(u_ahb|u_cross|u_hub|u_hrst_sync)[./]")
SPINE = re.compile(r"^(u_row\d+|u_north|u_south|u_align|u_slot|u_rst_sync)[./]")
ENGINE = re.compile(r"^u_engine[./]")


def is_port(name):
    return "/" not in name


def classify(start, end, level):
    """The class of one path; in a block log every name is the partition's own."""
    if is_port(start) or is_port(end):
        return "ports"
    if end.endswith("/ENA"):
        return "clock_gates"
    if "u_macro/" in start or "u_macro/" in end:
        return "memories"
    if level == "block":
        return "corrector"
    if AHB.match(start) or AHB.match(end):
        return "ahb"
    start_partition = PARTITION.match(start)
    end_partition = PARTITION.match(end)
    if start_partition and end_partition and start_partition.group(0) == end_partition.group(0):
        return "corrector"
    if start_partition or end_partition or SPINE.match(start) or SPINE.match(end):
        return "spine"
    if ENGINE.match(start) or ENGINE.match(end):
        return "engine"
    return "other"


def read_log(path, level):
    """Endpoints of one session's log: (slack, start, end, class) each."""
    endpoints = []
    count = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("BUDGET_COUNT "):
                count = int(line.split()[1])
            elif line.startswith("BUDGET "):
                words = line.split()
                if len(words) != 4:
                    raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
                slack = float(words[1])
                endpoints.append((slack, words[2], words[3], classify(words[2], words[3], level)))
    if count is None:
        raise ValueError(f"{path}: no BUDGET_COUNT line, so the timing session did not finish")
    if count != len(endpoints):
        raise ValueError(f"{path}: {len(endpoints)} endpoints listed against a count of {count}")
    return endpoints


def table(endpoints, title):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "",
             "   * - class", "     - failing endpoints", "     - worst slack (ps)", "     - worst path"]
    for key, name in CLASSES:
        members = [endpoint for endpoint in endpoints if endpoint[3] == key]
        failing = [endpoint for endpoint in members if endpoint[0] < 0]
        if members:
            worst = min(members)
            worst_text = f"{worst[0]:+.1f}"
            path_text = f"``{worst[1]}`` to ``{worst[2]}``"
        else:
            worst_text = "none listed"
            path_text = ""
        lines += [f"   * - {name}", f"     - {len(failing)}", f"     - {worst_text}", f"     - {path_text}"]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", action="append", required=True, metavar="LEVEL=FILE",
                        help="a session's log; LEVEL is flat or block")
    args = parser.parse_args()
    status = 0
    for item in args.log:
        level, _, path = item.partition("=")
        if level not in ("flat", "block") or not path:
            print(f"speed budget: {item} is not flat=FILE or block=FILE")
            return 1
        try:
            endpoints = read_log(path, level)
        except (OSError, ValueError) as error:
            print(f"speed budget: {error}")
            status = 1
            continue
        print(table(endpoints, f"{level} ({path})"))
        print()
    return status


if __name__ == "__main__":
    sys.exit(main())
