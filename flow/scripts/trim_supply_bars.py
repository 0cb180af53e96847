#!/usr/bin/env python3
"""Run-time copy of a kit macro's LEF with its M4 supply bars pulled back from the pin edge."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--clearance", type=float, default=0.24, help="um from the macro's edges")
    args = parser.parse_args()

    with open(args.source) as lef:
        text = lef.read()
    width = float(re.search(r"SIZE\s+([\d.]+)\s+BY", text).group(1))

    # Only the supply pins change. Their bars start 0.048 um from the pin edge,
    # where the signal pins stand 0.144 um apart, so every via onto a pin
    # next to a bar broke corner spacing to it.
    def trim(pin):
        lines = []
        layer = None
        for line in pin.group(0).splitlines(keepends=True):
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            rect = re.match(r"(\s*RECT\s+)([\d.]+)(\s+[\d.]+\s+)([\d.]+)(\s+[\d.]+\s*;.*)", line, re.S)
            if rect and layer == args.layer:
                left = max(float(rect.group(2)), args.clearance)
                right = min(float(rect.group(4)), width - args.clearance)
                line = f"{rect.group(1)}{left:.3f}{rect.group(3)}{right:.3f}{rect.group(5)}"
            lines.append(line)
        return "".join(lines)

    text = re.sub(r"^\s*PIN\s+(\S+)\s*\n(?:(?!^\s*END\s+\1\b).)*?USE\s+(?:POWER|GROUND).*?^\s*END\s+\1\b", trim, text, flags=re.M | re.S)
    with open(args.target, "w") as lef:
        lef.write(text)


if __name__ == "__main__":
    main()
