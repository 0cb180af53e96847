#!/usr/bin/env python3
"""Slack items of two sign-off reports side by side, as a reStructuredText table."""

import argparse
import json
import re
import sys

KINDS = ("setup", "hold", "recovery", "removal", "output_setup", "output_hold")


def slack_items(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("slack")
    if not check or not check.get("items"):
        raise SystemExit(f"slack_table: {path} has no slack items")
    items = {}
    for item in check["items"]:
        kind = item["name"].split("/")[0]
        if kind not in KINDS:
            continue
        match = re.match(r"(-?[0-9.]+) ns", item["text"])
        if not match:
            raise SystemExit(f"slack_table: {path}: can't read {item['name']}: {item['text']}")
        items[item["name"]] = (float(match.group(1)) * 1000, item["text"].split(", ", 1)[-1])
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="report.json of the first run")
    parser.add_argument("--after", required=True, help="report.json of the second run")
    parser.add_argument("--corner", action="append", default=[], help="corners to list (default SS and FF)")
    args = parser.parse_args()
    corners = args.corner or ["SS", "FF"]
    before = {name: value for name, value in slack_items(args.before).items() if name.split("/")[2] in corners}
    after = {name: value for name, value in slack_items(args.after).items() if name.split("/")[2] in corners}
    missing = sorted(set(before) ^ set(after))
    if missing:
        raise SystemExit(f"slack_table: items in one report only: {', '.join(missing)}")

    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - check, mode, corner\n     - before (ps)\n     - after (ps)\n     - worst path after")
    for name in sorted(before, key=lambda n: (n.split("/")[1], KINDS.index(n.split("/")[0]), n.split("/")[2])):
        print(f"   * - {name}\n     - {before[name][0]:+.1f}\n     - {after[name][0]:+.1f}\n     - ``{after[name][1]}``")
    return 0


if __name__ == "__main__":
    sys.exit(main())
