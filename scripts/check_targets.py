#!/usr/bin/env python3
"""Floorplan and cell targets of the routed levels; exits 1 on a miss."""

import argparse
import csv
import math
import re
import sys
from collections import Counter

from check_floorplan import read_config, read_lefs

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
SLVT = re.compile(r"_ASAP7_75t_SL$")
SPARE = "spare_"
SPARE_TIE = "spare_tie_"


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
    print(f"SLVT in the partition: {block_fast} of {block_total} cells ({100 * block_fast / max(block_total, 1):.2f}%); "
          f"in the top's own cells: {fast} of {total} ({100 * fast / max(total, 1):.2f}%)")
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


def pin_directions(paths):
    """Direction of every signal pin of every macro in the LEFs."""
    directions = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            pins = directions.setdefault(match.group(1), {})
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\s", match.group(2), re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                direction = re.search(r"DIRECTION\s+(INPUT|OUTPUT|INOUT)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
    return directions


def def_section(path, section):
    """The ';'-ended statements of one DEF section, read line by line. Only
    the part of a statement before its first '+' option is kept, which is
    all that a net's pins or a component's name need."""
    inside = False
    entry = ""
    head = ""
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                inside = re.match(r"%s\s+\d+\s*;" % section, line) is not None
                continue
            if re.match(r"\s*END\s+%s\b" % section, line):
                return
            entry += line
            if not head and re.search(r"(^|\s)\+\s", entry):
                head = entry[:re.search(r"(^|\s)\+\s", entry).start()]
            if entry.rstrip().endswith(";"):
                yield (head or entry.rstrip().rstrip(";")).strip(), entry
                entry = ""
                head = ""
    if not inside:
        raise ValueError(f"{path}: no {section} section")
    raise ValueError(f"{path}: {section} section has no end")


def nearest_distances(points, targets, bin_size):
    """Distance from each point to its nearest target, searched in square
    rings of bins until a ring can hold nothing nearer."""
    bins = {}
    for x, y in targets:
        bins.setdefault((int(x // bin_size), int(y // bin_size)), []).append((x, y))
    distances = []
    for x, y in points:
        column, row = int(x // bin_size), int(y // bin_size)
        best = math.inf
        ring = 0
        while ring * bin_size < best + bin_size:
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for tx, ty in bins.get((i, j), ()):
                        best = min(best, math.hypot(tx - x, ty - y))
            ring += 1
        distances.append(best)
    return distances


def used_spares(path):
    """Instances of an ECO's record of the spares that it wired into the logic."""
    if not path:
        return set()
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or "instance" not in rows[0]:
        raise SystemExit(f"spares: {path} lists no instance column")
    return {row["instance"] for row in rows}


def spares(args):
    cells = read_lefs(args.lef)
    directions = pin_directions(args.lef)
    used = used_spares(args.used)

    # Components, placed or not
    units = None
    with open(args.def_file) as def_file:
        for line in def_file:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
                break
    if units is None:
        print(f"spares: no units in {args.def_file}")
        return 1
    placed = {}
    spare_names = set()
    logic = []
    for head, entry in def_section(args.def_file, "COMPONENTS"):
        words = head.split()
        if len(words) < 3 or words[0] != "-":
            print(f"spares: unparsed component: {head}")
            return 1
        name, master = words[1], words[2]
        if master not in cells:
            print(f"spares: no LEF for {master}")
            return 1
        match = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if name in used:
            used.discard(name)
        elif name.startswith(SPARE):
            spare_names.add(name)
            if not match:
                print(f"spares: {name} is not placed")
                return 1
        if not match:
            continue
        width, height = cells[master]["width"], cells[master]["height"]
        if match.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (int(match.group(1)) / units + width / 2, int(match.group(2)) / units + height / 2)
        placed[name] = (master, centre)
        if cells[master]["class"] == "CORE" and name not in spare_names:
            logic.append(centre)

    if used:
        print(f"spares: used spares not in {args.def_file}: {', '.join(sorted(used))}")
        return 1

    spare_cells = sorted(name for name in spare_names if not name.startswith(SPARE_TIE))
    if not spare_cells:
        print(f"spares: no cell named {SPARE}* in {args.def_file}")
        return 1
    if not logic:
        print(f"spares: no logic cells in {args.def_file}")
        return 1

    mix = Counter(placed[name][0] for name in spare_cells)
    for master, count in sorted(mix.items()):
        print(f"spare {master}: {count}")
    print(f"spares {len(spare_cells)}, tie cells {len(spare_names) - len(spare_cells)}, logic cells {len(logic)}")
    status = report("spare share", 100 * len(spare_cells) / len(logic), "%", args.min_share, args.max_share)

    distances = nearest_distances(logic, [placed[name][1] for name in spare_cells], args.max_distance)
    status |= report("farthest logic cell from a spare", max(distances), " um", None, args.max_distance)

    # Spare pins against the nets
    # Every spare input must hang on a net that a tie cell drives alone, and
    # every spare output on no net or on a net without a load.
    pins_on_nets = set()
    faults = []
    for head, _ in def_section(args.def_file, "NETS"):
        match = re.match(r"-\s+(\S+)(.*)", head, re.S)
        if not match:
            print(f"spares: unparsed net: {head[:80]}")
            return 1
        net, connections = match.group(1), re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        if not any(inst in spare_names for inst, _ in connections):
            continue
        drivers, loads, spare_pins = [], [], []
        for inst, pin in connections:
            if inst == "PIN":
                drivers.append(("PIN", pin))
                loads.append(("PIN", pin))
                continue
            if inst not in placed:
                print(f"spares: net {net} reaches {inst}, which is not placed")
                return 1
            direction = directions.get(placed[inst][0], {}).get(pin)
            if direction is None:
                print(f"spares: no pin {pin} on {placed[inst][0]} ({inst}, net {net})")
                return 1
            if direction in ("OUTPUT", "INOUT"):
                drivers.append((inst, pin))
            if direction in ("INPUT", "INOUT"):
                loads.append((inst, pin))
            if inst in spare_names and not inst.startswith(SPARE_TIE):
                spare_pins.append((inst, pin, direction))
        for inst, pin, direction in spare_pins:
            pins_on_nets.add((inst, pin))
            if direction == "OUTPUT" and loads:
                faults.append(f"output {inst}/{pin} drives {loads[0][0]}/{loads[0][1]} on {net}")
            if direction == "INPUT":
                tied = len(drivers) == 1 and drivers[0][0] != "PIN" and cells[placed[drivers[0][0]][0]]["class"] in ("CORE TIEHIGH", "CORE TIELOW")
                if not tied:
                    faults.append(f"input {inst}/{pin} is on {net}, which no tie cell alone drives")
    for name in spare_cells:
        for pin, direction in directions.get(placed[name][0], {}).items():
            if direction == "INPUT" and (name, pin) not in pins_on_nets:
                faults.append(f"input {name}/{pin} is on no net")
    for fault in faults:
        print(f"spare pin: {fault}")
    print(f"spare pins: {len(faults)} faults {'MISS' if faults else 'ok'}")
    return status | (1 if faults else 0)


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

    check = commands.add_parser("spares", help="spare cells: share, mix, reach and ties")
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--lef", action="append", required=True)
    check.add_argument("--min-share", type=float, default=0.8)
    check.add_argument("--max-share", type=float, default=1.5)
    check.add_argument("--max-distance", type=float, default=20.0)
    check.add_argument("--used", help="an ECO's record of the spares that it used, which count as logic")

    args = parser.parse_args()
    checks = {"utilization": utilization, "slvt": slvt, "floorplan": floorplan, "spares": spares}
    return checks[args.check](args)


if __name__ == "__main__":
    sys.exit(main())
