"""Command and result vectors for the engine's unit testbench, from the model."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import fp24, rls  # noqa: E402

UPDATE, SEED, PRELOAD = 1, 2, 3
MAX_TERMS = 14


def pack_window(codes) -> int:
    return sum((c & 0x3FFF) << (14 * n) for n, c in enumerate(codes))


def pack_coefs(coefs) -> int:
    values = list(coefs) + [0] * (MAX_TERMS - len(coefs))
    return sum((c & 0xFFFF) << (16 * n) for n, c in enumerate(values))


def random_window(rng: random.Random, step: int) -> tuple:
    if step % 9 == 4:
        return tuple(rng.choice([-8192, 8191]) for _ in range(4))
    scale = rng.choice([8191, 2000, 300, 20])
    return tuple(max(-8192, min(8191, int(rng.gauss(0, scale)))) for _ in range(4))


def huge_diagonal_state(K: int, rng: random.Random) -> rls.RlsState:
    """A state whose running sum saturates, so rotations are skipped."""
    state = rls.init_state(K)
    for j in range(K):
        state.d[j] = fp24.from_float(2.0 ** rng.randint(60, 100))
        for i in range(j):
            state.u[i][j] = fp24.from_float(rng.uniform(-4, 4))
    state.w = [fp24.from_float(rng.uniform(-0.3, 0.3)) for _ in range(K)]
    return state


def main(out_dir: str, K: int, count: int) -> None:
    rng = random.Random(1000 + K)
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    states = [rls.init_state(K) for _ in range(8)]
    live = [[0] * K for _ in range(8)]

    commands = []
    preloads = []
    for step in range(count):
        phase = rng.randrange(8)
        kind = UPDATE
        if step in (0, 7, count // 2):
            kind = SEED
        elif step == count // 3:
            kind = PRELOAD
        window = (0, 0, 0, 0)
        error = 0
        seed_coefs = [0] * K
        expected = [0] * K
        if kind == SEED:
            seed_coefs = [rng.randrange(-32768, 32768) for _ in range(K)]
            live[phase] = list(seed_coefs)
            rls.seed(states[phase], seed_coefs)
        elif kind == PRELOAD:
            states[phase] = huge_diagonal_state(K, rng)
            preloads.extend(rls.memory_words(states[phase]))
        else:
            window = random_window(rng, step)
            if all(t == 0 for t in rls.terms(window, K)):
                window = (1, 0, 0, 0)
            error = rng.choice([rng.randrange(-40, 40), rng.randrange(-32768, 32768), -32768, 32767])
            expected = rls.update(states[phase], window, error)
            live[phase] = expected
        delay = rng.randrange(4, 41)
        fields = ((pack_coefs(expected) << 224) | (pack_coefs(seed_coefs) << 0))
        record = ((kind << 532) | (phase << 528) | (pack_window(window) << 472)
                  | ((error & 0xFFFF) << 456) | (delay << 448) | fields)
        commands.append(f"{record:0136x}")

    # After a reset in mid-update: one update from the initial state of phase 5
    fresh = rls.init_state(K)
    window = random_window(rng, 1)
    error = rng.randrange(-300, 300)
    expected = rls.update(fresh, window, error)
    record = ((UPDATE << 532) | (5 << 528) | (pack_window(window) << 472)
              | ((error & 0xFFFF) << 456) | (4 << 448) | (pack_coefs(expected) << 224))
    commands.append(f"{record:0136x}")

    (out / "commands.hex").write_text("\n".join(commands) + "\n")
    (out / "preloads.hex").write_text("\n".join(f"{w:016x}" for w in preloads or [0]) + "\n")

    image = []
    for row in range(4):
        image.extend(rls.memory_words(states[2 * row]))
        image.extend(rls.memory_words(states[2 * row + 1]))
    (out / "final.hex").write_text("\n".join(f"{w:016x}" for w in image) + "\n")

    initial = rls.memory_words(rls.init_state(K)) * 2
    (out / "initial.hex").write_text("\n".join(f"{w:016x}" for w in initial) + "\n")

    schedule = rls.schedule(K)
    (out / "params.hex").write_text(f"{count:08x}\n{schedule['swap']:08x}\n{len(preloads) // 64:08x}\n")


if __name__ == "__main__":
    main(sys.argv[1], int(sys.argv[2]), int(sys.argv[3]) if len(sys.argv) > 3 else 40)
