#!/usr/bin/env python3
"""Design file of a layout variant: the same sources, bench and model, with the variant's flow settings."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file that the variant derives from")
    parser.add_argument("--config", required=True, help="the variant's flow settings")
    parser.add_argument("--source", help="folder of a patched copy that the sources are taken from")
    parser.add_argument("--bench-from", help="design file whose bench the variant takes")
    parser.add_argument("--clocks-from", help="design file whose clock periods the variant takes")
    parser.add_argument("--inc", action="append", default=[],
                        help="a further include folder, in the patched copy when --source is given")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    if args.source:
        design["files"] = [os.path.join(args.source, path) for path in design["files"]]
        design["inc"] = [os.path.join(args.source, path) for path in design.get("inc", [])]
        if design.get("model"):
            design["model"] = os.path.join(args.source, design["model"])
        for key in ("files", "inc", "data"):
            design["bench"][key] = [os.path.join(args.source, path) for path in design["bench"].get(key, [])]

    for folder in args.inc:
        design["inc"].append(os.path.join(args.source, folder) if args.source else folder)

    # The runs, their defines and time come from the other design, whose
    # bench is the same top-level testbench
    if args.bench_from:
        with open(args.bench_from) as handle:
            other = json.load(handle)["bench"]
        for key in ("plusargs", "defines", "seconds", "timescale"):
            if key in other:
                design["bench"][key] = other[key]
    # A speed grade changes the periods of clocks that both designs share
    if args.clocks_from:
        with open(args.clocks_from) as handle:
            periods = {clock["port"]: clock for clock in json.load(handle)["clocks"]}
        for clock in design["clocks"]:
            if clock["port"] not in periods:
                raise SystemExit(f"variant_design: {args.clocks_from} has no clock {clock['port']}")
            for key in ("period_ns", "target_ns"):
                clock[key] = periods[clock["port"]][key]
    if "flow" not in design or "config" not in design["flow"]:
        raise SystemExit(f"variant_design: {args.design} names no flow settings")
    design["flow"]["config"] = args.config
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
