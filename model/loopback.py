"""DAC and observation receiver of the bench, and the spine's loopback rules."""

from model.corrector import PHASES, product_term, sat16

TAGS = 4096
INSTANT_CLOCKS = 16
MAX_AGE = 255
SWAP_GUARD_INSTANTS = 2


class Dac:
    """Sub-DAC errors: gain, square term and a product with the code before it.

    The factors are in units of 2^-16 of a code, like the corrector's
    coefficients, so a trained corrector can cancel them to first order.
    """

    def __init__(self, gain, square, neighbour):
        self.gain = list(gain)
        self.square = list(square)
        self.neighbour = list(neighbour)

    def output(self, phase: int, code: int, code_before: int) -> int:
        accumulator = (self.gain[phase] * code
                       + self.square[phase] * product_term(code, code)
                       + self.neighbour[phase] * product_term(code, code_before))
        return code + ((accumulator + (1 << 15)) >> 16)

    def error(self, phase: int, out_word, previous_out_word, in_word) -> int:
        """lb_error: the DAC's output minus the code the upconverter sent."""
        code = out_word[phase]
        code_before = out_word[phase - 1] if phase > 0 else previous_out_word[PHASES - 1]
        return sat16(self.output(phase, code, code_before) - in_word[phase])


class Receiver:
    """Free-running observation receiver: one instant every 16 clocks.

    Instant k looks at the word that the DUT launched on out_code at clock
    base + 16 k, for phase (tag mod 8), and its error is registered by the
    DUT round_trip clocks later.
    """

    def __init__(self, base: int, first_tag: int, round_trip: int):
        self.base = base
        self.first_tag = first_tag
        self.round_trip = round_trip

    def instants(self, first_cycle: int, last_cycle: int):
        """(out cycle, tag, phase) of every instant in a range of out cycles."""
        k = max(0, -(-(first_cycle - self.base) // INSTANT_CLOCKS))
        while self.base + INSTANT_CLOCKS * k <= last_cycle:
            tag = (self.first_tag + k) % TAGS
            yield self.base + INSTANT_CLOCKS * k, tag, tag % PHASES
            k += 1


def strobe_phase(arrival_phase: int, delay: int) -> int:
    """ALIGN.STROBE_PHASE from LB_LAST's arrival phase (step 1 of the procedure)."""
    return (arrival_phase - delay) % INSTANT_CLOCKS


def tag_offset(lb_instant: int, lb_tag: int, delay: int) -> int:
    """ALIGN.TAG_OFFSET from LB_INSTANT and LB_LAST (step 2 of the procedure)."""
    return (lb_instant - 1 - (delay - 1) // INSTANT_CLOCKS - lb_tag) % TAGS


def age(newest_instant: int, aligned_tag: int) -> int:
    return (newest_instant - aligned_tag) % TAGS


def usable(aligned_tag: int, newest_instant: int, swap_instant, swap_age: int) -> bool:
    """Slot rule: young enough to be in the history and measured after the last swap.

    swap_instant is None while the phase has not swapped since reset, and
    swap_age is the age of its last swap in instants.
    """
    if age(newest_instant, aligned_tag) >= MAX_AGE:
        return False
    if swap_instant is None or swap_age > MAX_AGE:
        return True
    return (aligned_tag - swap_instant) % TAGS < TAGS // 2
