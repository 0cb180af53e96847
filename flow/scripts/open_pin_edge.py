#!/usr/bin/env python3
"""Run-time copy of a kit macro's LEF with its pin edge opened on one layer."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--clearance", type=float, default=0.24, help="um from the pin edge")
    args = parser.parse_args()

    with open(args.source) as lef:
        text = lef.read()

    # The kit's abstract obstructs the whole macro on the pin layer and runs the
    # supply bars to within 0.048 um of the west pin edge. That only allows the
    # router to leave a pin along the layer, westwards. With the macro turned on
    # its side, pins must be left through a via upward instead, so the supply
    # bars and the obstruction stop short of the pin edge by the clearance.
    def trim(block, only_supply):
        lines = []
        layer = None
        for line in block.splitlines(keepends=True):
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            rect = re.match(r"(\s*RECT\s+)([\d.]+)(\s+[\d.]+\s+[\d.]+\s+[\d.]+\s*;.*)", line, re.S)
            if rect and layer == args.layer:
                left = max(float(rect.group(2)), args.clearance)
                line = f"{rect.group(1)}{left:.3f}{rect.group(3)}"
            lines.append(line)
        return "".join(lines)

    supply = r"^\s*PIN\s+(\S+)\s*\n(?:(?!^\s*END\s+\1\b).)*?USE\s+(?:POWER|GROUND).*?^\s*END\s+\1\b"
    text, pins = re.subn(supply, lambda match: trim(match.group(0), True), text, flags=re.M | re.S)
    text, blocks = re.subn(r"^\s*OBS\s*\n.*?^\s*END\s*$", lambda match: trim(match.group(0), False), text, flags=re.M | re.S)
    if pins != 2 or blocks != 1:
        raise SystemExit(f"open_pin_edge: expected two supply pins and one OBS block, found {pins} and {blocks}")
    with open(args.target, "w") as lef:
        lef.write(text)


if __name__ == "__main__":
    main()
