#!/usr/bin/env python3
"""Design file of a layout variant: the same sources, bench and model, with the variant's flow settings."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file that the variant derives from")
    parser.add_argument("--config", required=True, help="the variant's flow settings")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    if "flow" not in design or "config" not in design["flow"]:
        raise SystemExit(f"variant_design: {args.design} names no flow settings")
    design["flow"]["config"] = args.config
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
