"""Exits 0 only if the failing points of an equivalence report are the names given."""
import json
import sys

with open(sys.argv[1]) as report_file:
    report = json.load(report_file)

# Netlist names without the cell type or pin that the report appends
found = sorted({point["candidate"].split("$")[0].split(":")[0]
                for point in report["diagnosis"]["failing"]})
expected = sorted(set(sys.argv[2:]))
print("differing points:", " ".join(found) or "none")
if found != expected:
    print("expected:", " ".join(expected) or "none")
    sys.exit(1)
