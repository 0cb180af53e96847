#!/usr/bin/env python3
"""rls_term's rounding against a copy with one product bit forced high."""

import argparse
import sys
from pathlib import Path

# The RTL's rounding and saturation, which the model below follows
RULES = (
    "assign rounded = (product + 30'sd4096) >>> 13;",
    "assign value = (rounded > 30'sd8191) ? 17'sd8191 : ((rounded < -30'sd8192) ? -17'sd8192 : 17'(rounded));",
)


def rounded(product):
    return (product + 4096) >> 13


def clamp(value):
    return max(-8192, min(8191, value))


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--bit", type=int, default=8, help="product bit forced to 1 (default 8, mutant 9)")
parser.add_argument("--rtl", type=Path, help="rls_term.sv, checked for the rules modelled here")
args = parser.parse_args()

if args.rtl:
    try:
        lines = {" ".join(line.split()) for line in args.rtl.read_text().splitlines()}
    except OSError as error:
        print(f"term rounding: cannot read {args.rtl}: {error.strerror}")
        sys.exit(2)
    for rule in RULES:
        if rule not in lines:
            print(f"term rounding: {args.rtl.name} has no line '{rule}'")
            sys.exit(2)

# Operands are 15-bit signed, so the product lies in [-2^28, 2^28]. Only
# the low 13 bits decide the rounding carry, so every one of them is tried
# at a few hundred high parts across the range.
differing = 0
for high in list(range(-32769, 32769, 97)) + [-32768, -1, 0, 1, 32767]:
    for low in range(8192):
        product = high * 8192 + low
        mutant = product | (1 << args.bit)
        if clamp(rounded(product)) != clamp(rounded(mutant)):
            differing += 1

print(f"term rounding, bit {args.bit} forced: {differing} products differ")
sys.exit(1 if differing else 0)
