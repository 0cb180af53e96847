"""Operand and result vectors for the floating-point unit testbench."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import fp24  # noqa: E402

CORNERS = [0x000000, 0x800000, 0x001234, 0x3F8000, 0xBF8000, 0x008000, 0x808000,
           0x00FFFF, 0x7FFFFF, 0xFFFFFF, 0x7F8000, 0x7E8000, 0x7EFFFF, 0x3FFFFF,
           0x3F8001, 0xBF8001, 0x3F7E00, 0x400000, 0x010000, 0x7F0000, 0x408000]


def random_value(rng: random.Random) -> int:
    choice = rng.random()
    if choice < 0.1:
        return rng.choice(CORNERS)
    if choice < 0.5:
        return rng.getrandbits(24)
    exp = rng.randint(100, 150)
    return (rng.getrandbits(1) << 23) | (exp << 15) | rng.getrandbits(15)


def close_pair(rng: random.Random) -> tuple:
    a = random_value(rng)
    b = a ^ 0x800000
    b ^= rng.getrandbits(rng.randint(0, 16))
    return a, b & 0xFFFFFF


def main(out_dir: str, count: int) -> None:
    rng = random.Random(7)
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)

    lines = []
    for n in range(count):
        if n < len(CORNERS) ** 2:
            a = CORNERS[n % len(CORNERS)]
            b = CORNERS[n // len(CORNERS)]
        elif n % 4 == 0:
            a, b = close_pair(rng)
        else:
            a, b = random_value(rng), random_value(rng)
        if n % 3 == 1 and 0 < (a >> 15) & 0xFF < 255:
            b = (b & ~0x7F8000) | ((((a >> 15) & 0xFF) + rng.randint(-20, 20)) % 256) << 15
        coef_in = rng.getrandbits(17)
        if n % 5 == 0:
            coef_in = rng.choice([0, 0x10000, 0x0FFFF, 0x1FFFF, 0x08000, 0x18000, 0x07FFF])
        n17 = coef_in - (1 << 17) if coef_in >> 16 else coef_in
        n17 = max(-65536, min(65536, n17))
        fields = [a, b, fp24.mul(a, b), fp24.add(a, b), fp24.recip(a),
                  fp24.to_coef(a) & 0xFFFF, coef_in & 0x1FFFF,
                  fp24.from_int(n17), fp24.scale_pow2(fp24.from_int(n17), -16)]
        lines.append("".join(f"{v:06x}" for v in fields))
    (out / "fp24_vectors.hex").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 20000)
