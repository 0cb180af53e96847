"""Clock edges of the documents that the predictions use.

Edges are counted from edge 0, the first clk rising edge that samples
rst_n high, and K is the edge on which the crossing takes an access.
"""

INSTANT_CLOCKS = 16
SLOT_CLOCKS = 256

# The first word taken after rst_n
FIRST_TAKEN_EDGE = 3

# Slot j starts on edge FIRST_SLOT_EDGE + 256 j, and follows the CTRL
# writes taken on its first edge less CTRL_TO_SLOT or earlier
FIRST_SLOT_EDGE = 133
CTRL_TO_SLOT = 5

# Update, counted from its slot's first edge S. A history read that meets a
# store moves every edge from S + CMD_UPDATE on one later, which happens on
# every slot at one STROBE_PHASE.
CMD_UPDATE = 8
UPDATE_END = 170
FIRST_NEW_WORD = 169
COLLIDING_STROBE_PHASE = 2


def slot_start(j: int) -> int:
    return FIRST_SLOT_EDGE + SLOT_CLOCKS * j


def slot_follows(write_k: int, start: int) -> bool:
    """Whether a slot starting on edge start acts on a CTRL write taken on write_k."""
    return write_k <= start - CTRL_TO_SLOT


def update_edge(start: int, offset: int, strobe_phase: int) -> int:
    """Edge start + offset of an update, one later when its history read meets a store."""
    late = int(offset >= CMD_UPDATE and strobe_phase == COLLIDING_STROBE_PHASE)
    return start + offset + late


def strobe_phase_for(release: int, strobe_word: int) -> int:
    """STROBE_PHASE that puts a strobe on the word N samples at strobe_word (both absolute clocks).

    The clock phase counter holds (k - 2) mod 16 after edge k, and a strobe
    falls on an edge when the counter held STROBE_PHASE just before it.
    """
    return (strobe_word - release - 1 - 2) % INSTANT_CLOCKS
