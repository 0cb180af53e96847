#!/usr/bin/env python3
"""Floorplan and cell targets of the routed levels; exits 1 on a miss."""

import argparse
import re
import sys

from check_floorplan import read_config, read_lefs

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
SLVT = re.compile(r"_ASAP7_75t_SL$")


def components(path):
    """Name, master, x, y and orientation of each placed component of a DEF."""
    found = []
    units = None
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
            if re.match(r"\s*COMPONENTS\s+\d+", line):
                inside = True
                entry = ""
                continue
            if not inside:
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            entry += line
            if not entry.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
            if match:
                name, master, x, y, orient = match.groups()
                found.append((name, master, int(x) / units, int(y) / units, orient))
            entry = ""
    return found


def die_area(path):
    with open(path) as def_file:
        text = def_file.read(200000)
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    values = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()
    return [int(value) / units for value in values]


def report(name, value, unit, low, high, bounds=None):
    missed = (low is not None and value < low) or (high is not None and value > high)
    if bounds is None and low is not None and high is not None:
        bounds = f"{low:g} to {high:g}"
    elif bounds is None and high is not None:
        bounds = f"at most {high:g}"
    elif bounds is None:
        bounds = f"at least {low:g}"
    print(f"{name}: {value:.2f}{unit} (target {bounds}{unit}) {'MISS' if missed else 'ok'}")
    return 1 if missed else 0


def utilization(args):
    cells = read_lefs(args.lef)
    settings = read_config(args.config)
    x1, y1, x2, y2 = (float(value) for value in settings["CORE_AREA"].split())
    used = 0.0
    for _, master, _, _, _ in components(args.def_file):
        if FILL.match(master):
            continue
        if master not in cells:
            print(f"utilization: no LEF for {master}")
            return 1
        used += cells[master]["width"] * cells[master]["height"]
    percent = 100 * used / ((x2 - x1) * (y2 - y1))
    bounds = f"{args.target:g} +/- {args.tolerance:g}"
    return report("partition utilization", percent, "%", args.target - args.tolerance,
                  args.target + args.tolerance, bounds)


def slvt(args):
    def counts(path):
        logic = [master for _, master, _, _, _ in components(path) if re.search(r"_ASAP7_75t_", master) and not PHYSICAL.match(master)]
        return len(logic), sum(1 for master in logic if SLVT.search(master))

    total, fast = counts(args.top_def)
    block_total, block_fast = counts(args.block_def)
    copies = sum(1 for _, master, _, _, _ in components(args.top_def) if master == args.block)
    if not copies:
        print(f"SLVT share: no instance of {args.block} in the top")
        return 1
    total += copies * block_total
    fast += copies * block_fast
    print(f"cells {total} of which SLVT {fast} ({copies} partitions of {block_total} cells)")
    return report("SLVT share", 100 * fast / total, "%", None, args.max)


def floorplan(args):
    cells = read_lefs(args.lef)
    x1, y1, x2, y2 = die_area(args.def_file)
    aspect = (y2 - y1) / (x2 - x1)

    # Partition boxes by column, north to south
    columns = {}
    for name, master, x, y, orient in components(args.def_file):
        if master != args.block:
            continue
        width, height = cells[master]["width"], cells[master]["height"]
        if orient not in ("N", "S", "FN", "FS"):
            width, height = height, width
        columns.setdefault(round(x, 1), []).append((y, y + height, name))
    if not columns:
        print(f"channels: no instance of {args.block}")
        return 1
    widest = 0.0
    for column in columns.values():
        column.sort()
        for lower, upper in zip(column, column[1:]):
            channel = upper[0] - lower[1]
            print(f"channel {lower[2]} to {upper[2]}: {channel:.2f} um")
            widest = max(widest, channel)

    status = report("widest channel", widest, " um", None, args.max_channel)
    status |= report("aspect ratio", aspect, "", args.aspect - args.aspect_tolerance, args.aspect + args.aspect_tolerance)
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="check", required=True)

    check = commands.add_parser("utilization", help="cells, taps and macros over the core area of a partition")
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--config", required=True)
    check.add_argument("--lef", action="append", required=True)
    check.add_argument("--target", type=float, default=54.0)
    check.add_argument("--tolerance", type=float, default=0.3)

    check = commands.add_parser("slvt", help="share of SLVT cells over both levels")
    check.add_argument("--top-def", required=True)
    check.add_argument("--block-def", required=True)
    check.add_argument("--block", default="corrector")
    check.add_argument("--max", type=float, default=28.0)

    check = commands.add_parser("floorplan", help="channels between partitions and the die's aspect ratio")
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--lef", action="append", required=True)
    check.add_argument("--block", default="corrector")
    check.add_argument("--max-channel", type=float, default=12.0)
    check.add_argument("--aspect", type=float, default=1.3)
    check.add_argument("--aspect-tolerance", type=float, default=0.05)

    args = parser.parse_args()
    return {"utilization": utilization, "slvt": slvt, "floorplan": floorplan}[args.check](args)


if __name__ == "__main__":
    sys.exit(main())
