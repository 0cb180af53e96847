"""Clock-level prediction of a bench run: stream, outputs, loopback, slots and updates.

The slot grid and the update's edges follow the documents exactly (see
model/timing.py), and every CTRL write of a run is given as a window of
edges K in which the bench must have it taken. A window that holds the
last edge K that some slot follows would leave two outcomes, so it is
refused, and a run has exactly one predicted outcome.
"""

import bisect
from dataclasses import dataclass, field

from model import rls, timing
from model.corrector import OUT_DELAY, PHASES, correct, window_of, window_valid
from model.loopback import INSTANT_CLOCKS, SWAP_GUARD_INSTANTS, usable
from model.stimulus import mix32, random_code

SLOT_CLOCKS = timing.SLOT_CLOCKS
PLAN_ZERO, PLAN_RANDOM, PLAN_TONE, PLAN_INVALID, PLAN_DIRECTED, PLAN_GAPS = range(6)

# The documents do not give the edge from which a slot sees an error
# registered at the south port. The model takes errors registered on S - 2
# or earlier, and refuses a run in which an error of a slot's phase is
# registered on S - 8 to S - 1, so that any delay up to seven clocks gives
# the same outcome.
ARRIVAL_TO_SLOT = 2
ARRIVAL_UNSURE = 8


class Stream:
    """The words the bench drives, as the design takes them (invalid words as zeros)."""

    def __init__(self, plan, tone=(), directed=(), forced_invalid=(), taken_from=0):
        self.plan = sorted(plan)
        self.tone = list(tone)
        self.directed = list(directed)
        self.forced_invalid = set(forced_invalid)
        # Words sampled before the first edge taken after rst_n are dropped
        self.taken_from = taken_from
        self.cache = {}

    def word(self, cycle: int):
        if cycle in self.cache:
            return self.cache[cycle]
        entry = None
        for item in self.plan:
            if item[0] <= cycle:
                entry = item
        codes = [0] * PHASES
        valid = entry is not None
        if entry is not None:
            start, kind, arg0, arg1 = entry
            if kind == PLAN_RANDOM:
                codes = [random_code(cycle, p, arg0, arg1) for p in range(PHASES)]
            elif kind == PLAN_TONE:
                period = len(self.tone)
                codes = [self.tone[(cycle * PHASES + p) % period] for p in range(PHASES)]
            elif kind == PLAN_INVALID:
                valid = False
            elif kind == PLAN_DIRECTED:
                index = arg0 + cycle - start
                if index < len(self.directed):
                    valid, codes = self.directed[index]
                    codes = list(codes)
                else:
                    valid = False
            elif kind == PLAN_GAPS:
                valid = mix32(cycle ^ 0x5EED0000 ^ arg0) % 8 != 0
                codes = [random_code(cycle, p, arg0, arg1) for p in range(PHASES)]
        if cycle in self.forced_invalid or cycle < self.taken_from:
            valid = False
        if not valid:
            codes = [0] * PHASES
        self.cache[cycle] = (codes, valid)
        return codes, valid


@dataclass
class Run:
    """What the bench does in one run, in clocks counted from the start of simulation.

    release is the clock of edge 0 after rst_n. The CTRL writes are taken on
    an edge K from enable_cycle to enable_cycle + land_max, and likewise for
    disable_cycle.
    """
    num_terms: int
    stream: Stream
    dac: object
    receiver: object
    release: int
    enable_cycle: int
    enable_mask: int
    disable_cycle: int
    end_cycle: int
    land_max: int
    full_delivery: int
    initial_sets: dict = field(default_factory=dict)

    def strobe_phase(self) -> int:
        """STROBE_PHASE that the alignment procedure finds: strobes on the words the receiver samples."""
        return timing.strobe_phase_for(self.release, self.receiver.base - OUT_DELAY)

    def slot_start(self, j: int) -> int:
        return self.release + timing.slot_start(j)

    def update_edge(self, start: int, offset: int) -> int:
        return timing.update_edge(start, offset, self.strobe_phase())


@dataclass
class Outcome:
    sets: list
    updates: list
    idles: list
    decisions: tuple
    used: list


class Prediction:
    def __init__(self, run: Run):
        self.run = run
        for first in (run.enable_cycle, run.disable_cycle):
            for j in range(run.end_cycle // SLOT_CLOCKS + 1):
                start = run.slot_start(j)
                if timing.slot_follows(first, start) != timing.slot_follows(first + run.land_max, start):
                    raise ValueError(f"a CTRL write taken from {first} to {first + run.land_max} "
                                     f"may or may not reach the slot on {start}")

    # Timing only: which error and window each slot takes
    def decisions(self):
        run = self.run
        receiver = run.receiver
        arrivals = {p: [] for p in range(PHASES)}
        for out_cycle, tag, phase in receiver.instants(0, run.end_cycle):
            arrival = out_cycle + receiver.round_trip
            if run.full_delivery <= arrival <= run.end_cycle:
                arrivals[phase].append((arrival, out_cycle, tag))

        arrival_times = {p: [a[0] for a in arrivals[p]] for p in range(PHASES)}
        seed_pending = [False] * PHASES
        enabled = [False] * PHASES
        swap_instant = [None] * PHASES
        used_tags = set()
        result = []
        slot = 0
        while True:
            start = run.slot_start(slot)
            if start > run.end_cycle - SLOT_CLOCKS:
                break
            phase = slot % PHASES
            slot += 1
            following_enable = timing.slot_follows(run.enable_cycle, start)
            following_disable = timing.slot_follows(run.disable_cycle, start)
            if following_enable and not any(enabled) and not following_disable:
                for p in range(PHASES):
                    if run.enable_mask >> p & 1:
                        enabled[p] = True
                        seed_pending[p] = True
            if following_disable:
                enabled = [False] * PHASES
            if not enabled[phase]:
                continue
            if seed_pending[phase]:
                seed_pending[phase] = False
                result.append(("seed", phase, start))
                continue

            # Newest error that arrived in time for this slot
            near = [a for a in arrival_times[phase] if start - ARRIVAL_UNSURE <= a < start]
            if near:
                raise ValueError(f"an error of phase {phase} arrives on {near[0]}, too near its slot on {start}")
            position = bisect.bisect_right(arrival_times[phase], start - ARRIVAL_TO_SLOT)
            kept = arrivals[phase][position - 1] if position > 0 else None
            newest = self.instant_of(start) - 1
            if kept is None or kept[2] in used_tags:
                result.append(("idle", phase, start))
                continue
            aligned = self.instant_of_out(kept[1])
            swap_age = newest - swap_instant[phase] + SWAP_GUARD_INSTANTS if swap_instant[phase] is not None else 0
            if not usable(aligned, newest, swap_instant[phase], swap_age):
                result.append(("idle", phase, start))
                continue
            used_tags.add(kept[2])
            window, ok = history_window(run, kept[1], phase)
            if not ok or not any(window):
                result.append(("idle", phase, start))
                continue
            result.append(("update", phase, start, kept[1]))
            swap = run.update_edge(start, timing.UPDATE_END)
            swap_instant[phase] = self.instant_of(swap) + SWAP_GUARD_INSTANTS
        return tuple(result)

    # Instants in the receiver's numbering, since the alignment maps the two
    def instant_of_out(self, out_cycle: int) -> int:
        return (out_cycle - self.run.receiver.base) // INSTANT_CLOCKS

    def instant_of(self, cycle: int) -> int:
        """Strobes up to and including this clock, as the design's instant counter."""
        first_strobe = self.run.receiver.base - OUT_DELAY
        if cycle < first_strobe:
            return 0
        return (cycle - first_strobe) // INSTANT_CLOCKS + 1


def history_window(run: Run, out_cycle: int, phase: int):
    """The window stored at the strobe of the word that left at out_cycle, and hist_code_ok."""
    word, valid = run.stream.word(out_cycle - OUT_DELAY)
    previous, previous_valid = run.stream.word(out_cycle - OUT_DELAY - 1)
    return window_of(word, previous, phase), window_valid(valid, previous_valid, phase)


def sets_in_force(history, cycle):
    """The coefficient set a word sampled by N at this clock is corrected with."""
    coefs = history[0][1]
    for effective, values in history:
        if effective <= cycle:
            coefs = values
    return coefs


def out_word(run: Run, history, out_cycle: int):
    stream = run.stream
    word, valid = stream.word(out_cycle - OUT_DELAY)
    if not valid:
        return [0] * PHASES
    previous, _ = stream.word(out_cycle - OUT_DELAY - 1)
    n_cycle = out_cycle - OUT_DELAY
    return [correct(window_of(word, previous, p), sets_in_force(history[p], n_cycle)) for p in range(PHASES)]


def evaluate(run: Run, decisions, cache):
    """Coefficients and counts for one list of slot decisions."""
    K = run.num_terms
    zero = [0] * K
    history = []
    for p in range(PHASES):
        start = [(-(1 << 30), zero)]
        if p in run.initial_sets:
            start.append((run.enable_cycle - 1, list(run.initial_sets[p])))
        history.append(start)
    sets = [[(0, zero)] + ([(0, list(run.initial_sets[p]))] if p in run.initial_sets else []) for p in range(PHASES)]
    updates = [0] * PHASES
    idles = [0] * PHASES
    keys = [None] * PHASES
    used = []
    for decision in decisions:
        kind, phase, start = decision[:3]
        if kind == "seed":
            keys[phase] = ("seed", tuple(sets_in_force(history[phase], start)))
            continue
        if kind == "idle":
            idles[phase] += 1
            continue
        out_cycle = decision[3]
        window, _ = history_window(run, out_cycle, phase)
        error = run.dac.error(phase, out_word(run, history, out_cycle), out_word(run, history, out_cycle - 1),
                              run.stream.word(out_cycle - OUT_DELAY)[0])
        key = (keys[phase], tuple(window), error)
        if key not in cache:
            if keys[phase][0] == "seed":
                state = rls.seed(rls.init_state(K), list(keys[phase][1]))
            else:
                state = rls.RlsState(K, [row[:] for row in cache[keys[phase]][0].u],
                                     list(cache[keys[phase]][0].d), list(cache[keys[phase]][0].w))
            coefs = rls.update(state, window, error)
            cache[key] = (state, coefs)
        coefs = cache[key][1]
        keys[phase] = key
        updates[phase] += 1
        used.append((phase, out_cycle, error, tuple(window)))
        first_word = run.update_edge(start, timing.FIRST_NEW_WORD)
        history[phase].append((first_word, list(coefs)))
        if coefs != sets[phase][-1][1]:
            sets[phase].append((first_word, list(coefs)))
    return Outcome(sets, updates, idles, decisions, used)


def predict(run: Run):
    """The one outcome of a run: coefficient sets with the first word each corrects, and counts."""
    decisions = Prediction(run).decisions()
    outcome = evaluate(run, decisions, {})
    return outcome
