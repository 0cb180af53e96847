"""Clock-level prediction of a bench run: stream, outputs, loopback, slots and updates.

A run's outcome depends on two things that the documents leave to the RTL:
the clock on which the first slot starts after rst_n, and the clock inside
the bench's AHB write on which CTRL changes. Every prediction is therefore
made for a range of both, and runs that lead to the same decisions are
merged into one scenario. The bench keeps every scenario that the outputs
agree with.
"""

import bisect
from dataclasses import dataclass, field

from model import rls
from model.corrector import OUT_DELAY, PHASES, correct, window_of, window_valid
from model.loopback import INSTANT_CLOCKS, SWAP_GUARD_INSTANTS, usable
from model.stimulus import mix32, random_code

SLOT_CLOCKS = 256
PLAN_ZERO, PLAN_RANDOM, PLAN_TONE, PLAN_INVALID, PLAN_DIRECTED, PLAN_GAPS = range(6)

# Clocks from an error's arrival at the south port to the slot that can use it
ARRIVAL_TO_SLOT = 2
# A swap is taken to reach words sampled by N from this many clocks after it
SWAP_TO_WORD = -4


class Stream:
    """The words the bench drives, as the design takes them (invalid words as zeros)."""

    def __init__(self, plan, tone=(), directed=(), forced_invalid=()):
        self.plan = sorted(plan)
        self.tone = list(tone)
        self.directed = list(directed)
        self.forced_invalid = set(forced_invalid)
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
        if cycle in self.forced_invalid:
            valid = False
        if not valid:
            codes = [0] * PHASES
        self.cache[cycle] = (codes, valid)
        return codes, valid


@dataclass
class Run:
    """What the bench does in one run, in clocks counted from the start of simulation."""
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
    first_slot_range: tuple = (110, 230)
    landing_step: int = 8
    update_clocks: int = 180


@dataclass
class Outcome:
    sets: list
    updates: list
    idles: list
    decisions: tuple
    used: list


class Prediction:
    def __init__(self, run: Run, first_slot: int, enable_landing: int, disable_landing: int):
        self.run = run
        self.first_slot = run.release + first_slot
        self.enable_landing = enable_landing
        self.disable_landing = disable_landing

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
            start = self.first_slot + SLOT_CLOCKS * slot
            if start > run.end_cycle - SLOT_CLOCKS:
                break
            phase = slot % PHASES
            slot += 1
            if start > self.enable_landing and not any(enabled) and start <= self.disable_landing:
                for p in range(PHASES):
                    if run.enable_mask >> p & 1:
                        enabled[p] = True
                        seed_pending[p] = True
            if start > self.disable_landing:
                enabled = [False] * PHASES
            if not enabled[phase]:
                continue
            if seed_pending[phase]:
                seed_pending[phase] = False
                result.append(("seed", phase, start))
                continue

            # Newest error that arrived in time for this slot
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
            swap_instant[phase] = self.instant_of(start + run.update_clocks) + SWAP_GUARD_INSTANTS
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
        history[phase].append((start + run.update_clocks + SWAP_TO_WORD, list(coefs)))
        if coefs != sets[phase][-1][1]:
            sets[phase].append((start, list(coefs)))
    return Outcome(sets, updates, idles, decisions, used)


def predict(run: Run):
    """Every distinct outcome over the range of first-slot clocks and CTRL landings.

    A landing window shorter than a slot holds at most one slot start, so
    its two ends give both possible outcomes.
    """
    low, high = run.first_slot_range
    seen = {}
    for first_slot in range(low, high + 1):
        for enable_offset in (0, run.land_max):
            for disable_offset in (0, run.land_max):
                prediction = Prediction(run, first_slot, run.enable_cycle + enable_offset,
                                        run.disable_cycle + disable_offset)
                decisions = prediction.decisions()
                key = tuple((d[0], d[1], d[3] if len(d) > 3 else 0) for d in decisions)
                starts = [d[2] for d in decisions]
                if key not in seen:
                    seen[key] = (first_slot, decisions, [[t, t] for t in starts])
                else:
                    for bounds, t in zip(seen[key][2], starts):
                        bounds[0] = min(bounds[0], t)
                        bounds[1] = max(bounds[1], t)

    cache = {}
    merged = {}
    for key, (first_slot, decisions, bounds) in seen.items():
        outcome = evaluate(run, decisions, cache)
        ranges = [[[0, 0] for _ in phase_sets] for phase_sets in outcome.sets]
        for p in range(PHASES):
            for decision, bound in zip(decisions, bounds):
                if decision[0] == "update" and decision[1] == p:
                    start = decision[2]
                    for index, (set_start, _) in enumerate(outcome.sets[p]):
                        if set_start == start:
                            ranges[p][index] = list(bound)
        signature = (tuple(tuple(tuple(c) for _, c in s) for s in outcome.sets),
                     tuple(outcome.updates), tuple(outcome.idles))
        if signature not in merged:
            merged[signature] = (first_slot, outcome, ranges)
        else:
            old = merged[signature][2]
            for p in range(PHASES):
                for index in range(len(old[p])):
                    if ranges[p][index] != [0, 0]:
                        if old[p][index] == [0, 0]:
                            old[p][index] = ranges[p][index]
                        else:
                            old[p][index][0] = min(old[p][index][0], ranges[p][index][0])
                            old[p][index][1] = max(old[p][index][1], ranges[p][index][1])
    return list(merged.values())
