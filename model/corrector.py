"""Sample path of one corrector partition: terms, correction, banks and capture."""

import re
from pathlib import Path

CODE_MIN = -8192
CODE_MAX = 8191
COEF_MIN = -32768
COEF_MAX = 32767
PHASES = 8
LATENCY = 12
# Register stages count both ends, so a word sampled on one edge is on
# out_code after the edge LATENCY - 1 clocks later
OUT_DELAY = LATENCY - 1
CAPTURE_PAIRS = 512

# Term table: linear taps, then pairwise products with the nearest neighbours first
TERM_TABLE = [
    (0,), (1,), (2,), (3,),
    (0, 0), (0, 1), (1, 1), (0, 2), (1, 2),
    (2, 2), (0, 3), (1, 3), (2, 3), (3, 3),
]


def num_terms_from_package(root: Path) -> int:
    text = (root / "rtl" / "greenfinch_pkg.sv").read_text()
    match = re.search(r"NUM_TERMS\s*=\s*(\d+)", text)
    if match is None:
        raise ValueError("NUM_TERMS not found in greenfinch_pkg.sv")
    return int(match.group(1))


def sat14(value: int) -> int:
    return max(CODE_MIN, min(CODE_MAX, value))


def sat16(value: int) -> int:
    return max(COEF_MIN, min(COEF_MAX, value))


def product_term(a: int, b: int) -> int:
    # Python's >> on a negative int is an arithmetic shift, as in the RTL
    return sat14((a * b + (1 << 12)) >> 13)


def terms(window, num_terms: int):
    """Kernel terms of a window (x0, x1, x2, x3)."""
    result = []
    for entry in TERM_TABLE[:num_terms]:
        if len(entry) == 1:
            result.append(window[entry[0]])
        else:
            result.append(product_term(window[entry[0]], window[entry[1]]))
    return result


def correct(window, coefs) -> int:
    """Corrected code of x0 with the coefficients of the active bank."""
    accumulator = 0
    for coef, term in zip(coefs, terms(window, len(coefs))):
        accumulator += coef * term
    return sat14(window[0] + ((accumulator + (1 << 15)) >> 16))


def window_of(word, previous_word, phase: int):
    """x0 to x3 of one phase; codes before code 0 come from the previous word."""
    codes = list(previous_word) + list(word)
    base = PHASES + phase
    return (codes[base], codes[base - 1], codes[base - 2], codes[base - 3])


def window_valid(valid: bool, previous_valid: bool, phase: int) -> bool:
    return valid and (previous_valid or phase >= 3)


class Partition:
    """Coefficient banks and capture of one phase, as seen over AHB."""

    def __init__(self, num_terms: int):
        self.num_terms = num_terms
        self.banks = [[0] * num_terms, [0] * num_terms]
        self.active = 0
        self.capture_busy = False
        self.capture_done = False
        self.capture_pairs = [None] * CAPTURE_PAIRS
        self.capture_count = 0

    @property
    def live(self):
        return list(self.banks[self.active])

    @property
    def next(self):
        return list(self.banks[1 - self.active])

    def write_next(self, index: int, value: int):
        if index < self.num_terms:
            self.banks[1 - self.active][index] = sat16(value)

    def swap(self):
        self.active = 1 - self.active

    def arm_capture(self):
        self.capture_busy = True
        self.capture_done = False
        self.capture_count = 0

    def sample(self, window, valid: bool) -> int:
        """Correct one sample; zero when the word was invalid."""
        code = correct(window, self.live) if valid else 0
        if self.capture_busy:
            x0 = window[0] if valid else 0
            self.capture_pairs[self.capture_count] = (x0, code)
            self.capture_count += 1
            if self.capture_count == CAPTURE_PAIRS:
                self.capture_busy = False
                self.capture_done = True
        return code


def correct_word(word, previous_word, valid, previous_valid, coef_sets):
    """Eight corrected codes of one word; an invalid word leaves as zeros."""
    if not valid:
        return [0] * PHASES
    previous = previous_word if previous_valid else [0] * PHASES
    return [correct(window_of(word, previous, phase), coef_sets[phase]) for phase in range(PHASES)]
