#!/usr/bin/env python3
"""[power] sources of the top for the sign-off configuration: points on the M9 straps under each bump's pad."""

import argparse
import re
import sys


def straps(path, layer):
    """Centre x and half width of each vertical strap of each supply net."""
    found = {}
    net = None
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            stripe = re.search(r"%s\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+|\*)\s+(\d+|\*)\s*\)" % layer, line)
            if stripe and net:
                width, x1, _, x2, _ = stripe.groups()
                if x2 in ("*", x1):
                    found.setdefault(net, set()).add((int(x1) / 1000, int(width) / 2000))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bumps of one rail, um apart")
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    args = parser.parse_args()

    found = straps(args.def_file, args.layer)
    half = args.pad / 2
    # VDD bumps on the pitch from half a pitch in, VSS offset by half a pitch both ways
    origins = {"VDD": (args.pitch / 2, args.pitch / 2), "VSS": (args.pitch, args.pitch)}
    for net, (x0, y0) in origins.items():
        points = []
        x = x0
        while x + half <= args.width:
            y = y0
            while y + half <= args.height:
                under = [centre for centre, width in sorted(found.get(net, ())) if abs(centre - x) <= half - width]
                if not under:
                    print(f"bump_sources: no {net} strap under the pad at ({x}, {y})", file=sys.stderr)
                    return 1
                for centre in under:
                    points += [f'["{args.layer}", {centre:.2f}, {y + dy:.2f}]' for dy in (-6, -2, 2, 6)]
                y += args.pitch
            x += args.pitch
        print(f"sources.{net} = [")
        for i in range(0, len(points), 4):
            print("  " + ", ".join(points[i:i + 4]) + ",")
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
