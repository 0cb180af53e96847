#!/usr/bin/env python3
"""Spare cells of a routed level as a CSV list for the ECO hand-off."""

import argparse
import csv
import sys

from check_targets import SPARE, SPARE_TIE, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    found = sorted(entry for entry in components(args.def_file) if entry[0].startswith(SPARE))
    spares = [entry for entry in found if not entry[0].startswith(SPARE_TIE)]
    if not spares:
        print(f"spare_list: no placed cell named {SPARE}* in {args.def_file}")
        return 1

    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["instance", "cell", "x_um", "y_um", "orientation"])
        for name, master, x, y, orient in found:
            writer.writerow([name, master, f"{x:.3f}", f"{y:.3f}", orient])
    print(f"spare_list: {len(spares)} spares and {len(found) - len(spares)} tie cells in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
