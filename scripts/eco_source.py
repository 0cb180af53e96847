#!/usr/bin/env python3
"""Patched copy of the frozen sources for an ECO, with a design file that names the copy."""

import argparse
import json
import os
import shutil
import subprocess
import sys


def prefixed(path, prefix):
    return os.path.join(prefix, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("--copy", action="append", required=True, help="file or folder of the project to copy")
    parser.add_argument("--patch", action="append", required=True)
    parser.add_argument("--design", required=True, help="the frozen design file")
    parser.add_argument("--design-out", required=True, help="design file of the copy, paths from the project's root")
    parser.add_argument("--bench-define", action="append", default=[], metavar="NAME=VALUE",
                        help="a define that the copy's bench gets")
    args = parser.parse_args()

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    for item in args.copy + [args.design]:
        target = os.path.join(args.out, item)
        os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
        if os.path.isdir(item):
            shutil.copytree(item, target)
        else:
            shutil.copy2(item, target)

    # Every hunk must apply exactly, or the copy is not the patched design
    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--fuzz=0", "-d", args.out,
                                 "-i", os.path.abspath(patch)], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            print(f"eco_source: {patch} does not apply", file=sys.stderr)
            return 1
        leftovers = [name for root, _, names in os.walk(args.out) for name in names
                     if name.endswith((".rej", ".orig"))]
        if leftovers:
            print(f"eco_source: {patch} left {', '.join(leftovers)}", file=sys.stderr)
            return 1

    with open(os.path.join(args.out, args.design)) as handle:
        design = json.load(handle)
    design["files"] = [prefixed(path, args.out) for path in design["files"]]
    design["inc"] = [prefixed(path, args.out) for path in design.get("inc", [])]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefixed(path, args.out) for path in bench.get(key, [])]
    defines = bench.get("defines") or {}
    if not isinstance(defines, dict):
        defines = dict(entry.split("=", 1) for entry in defines)
    for entry in args.bench_define:
        name, value = entry.split("=", 1)
        defines[name] = value
    if defines:
        bench["defines"] = defines
    if "model" in design:
        design["model"] = prefixed(design["model"], args.out)
    with open(args.design_out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_source: {len(args.patch)} patch(es) applied in {args.out}, design file {args.design_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
