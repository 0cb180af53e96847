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
    parser.add_argument("--used", help="an ECO's record of the spares that it used, left out of the list")
    args = parser.parse_args()

    used = set()
    if args.used:
        with open(args.used, newline="") as handle:
            used = {row["instance"] for row in csv.DictReader(handle)}
        if not used:
            print(f"spare_list: {args.used} lists no spare")
            return 1
    found = sorted(entry for entry in components(args.def_file) if entry[0].startswith(SPARE))
    missing = used - {entry[0] for entry in found}
    if missing:
        print(f"spare_list: used spares not in {args.def_file}: {', '.join(sorted(missing))}")
        return 1
    found = [entry for entry in found if entry[0] not in used]
    spares = [entry for entry in found if not entry[0].startswith(SPARE_TIE)]
    if not spares:
        print(f"spare_list: no placed cell named {SPARE}* in {args.def_file}")
        return 1

    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["instance", "cell", "x_um", "y_um", "orientation"])
        for name, master, x, y, orient in found:
            writer.writerow([name, master, f"{x:.3f}", f"{y:.3f}", orient])
    print(f"spare_list: {len(spares)} spares and {len(found) - len(spares)} tie cells in {args.out}"
          + (f", {len(used)} used by the ECO left out" if used else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
