"""24-bit floating point of the adaptation engine, bit-exact.

A value is an int holding the 24-bit pattern: sign [23], biased exponent
[22:15] (bias 127) and 15 fraction bits [14:0] under a hidden one. Exponent
0 is zero, whatever the other bits hold. There are no denormals, infinities
or NaNs. Every operation rounds its exact result to nearest even, flushes a
result below 2^-126 to +0 and saturates one above the largest value.
"""

from fractions import Fraction

BIAS = 127
FRAC_BITS = 15
ZERO = 0x000000
MAX_POS = 0x7FFFFF
MAX_NEG = 0xFFFFFF
ONE = 0x3F8000


def is_zero(a: int) -> bool:
    return (a >> 15) & 0xFF == 0


def sign(a: int) -> int:
    return (a >> 23) & 1


def exponent(a: int) -> int:
    return (a >> 15) & 0xFF


def mantissa(a: int) -> int:
    """16-bit mantissa with the hidden one, in [2^15, 2^16)."""
    return (a & 0x7FFF) | 0x8000


def neg(a: int) -> int:
    return ZERO if is_zero(a) else a ^ 0x800000


def to_fraction(a: int) -> Fraction:
    if is_zero(a):
        return Fraction(0)
    value = Fraction(mantissa(a)) * Fraction(2) ** (exponent(a) - BIAS - FRAC_BITS)
    return -value if sign(a) else value


def to_float(a: int) -> float:
    return float(to_fraction(a))


def _pack(negative: bool, biased_exp: int, mant: int) -> int:
    if biased_exp < 1:
        return ZERO
    if biased_exp > 255:
        return MAX_NEG if negative else MAX_POS
    return (int(negative) << 23) | (biased_exp << 15) | (mant & 0x7FFF)


def round_exact(value: Fraction) -> int:
    """Round an exact rational to the format (nearest even, flush, saturate)."""
    if value == 0:
        return ZERO
    negative = value < 0
    magnitude = -value if negative else value

    # Find e with 2^e <= magnitude < 2^(e+1)
    e = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** e > magnitude:
        e -= 1
    elif Fraction(2) ** (e + 1) <= magnitude:
        e += 1

    scaled = magnitude / Fraction(2) ** (e - FRAC_BITS)
    mant = scaled.numerator // scaled.denominator
    rest = scaled - mant
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and mant & 1):
        mant += 1
    if mant == 1 << 16:
        mant >>= 1
        e += 1
    return _pack(negative, e + BIAS, mant)


def from_int(n: int) -> int:
    """Exact for |n| up to 2^16."""
    return round_exact(Fraction(n))


def from_float(x: float) -> int:
    return round_exact(Fraction(x))


def mul(a: int, b: int) -> int:
    if is_zero(a) or is_zero(b):
        return ZERO
    return round_exact(to_fraction(a) * to_fraction(b))


def add(a: int, b: int) -> int:
    if is_zero(a):
        return ZERO if is_zero(b) else b
    if is_zero(b):
        return a
    return round_exact(to_fraction(a) + to_fraction(b))


def sub(a: int, b: int) -> int:
    return add(a, neg(b))


# Reciprocal seeds: entry i is round(2^26 / (2^15 + 128 i + 64))
RECIP_SEEDS = [(2 ** 27 // (32768 + 128 * i + 64) + 1) // 2 for i in range(256)]


def recip(a: int) -> int:
    """1/a by a table and one Newton step, rounded at the 16th bit.

    The mantissa m = M 2^-15 gives y = T (2^27 - M T) with T = RECIP_SEEDS[M[14:7]],
    and the result mantissa is (y + 2^20) >> 21, which lies within 0.74 of
    2^31 / M. The reciprocal of zero is defined as zero.
    """
    if is_zero(a):
        return ZERO
    e = exponent(a)
    m = mantissa(a)
    if m == 1 << 15:
        return _pack(bool(sign(a)), 254 - e, m)
    seed = RECIP_SEEDS[(m >> 7) & 0xFF]
    estimate = seed * ((1 << 27) - m * seed)
    return _pack(bool(sign(a)), 253 - e, (estimate + (1 << 20)) >> 21)


def greater(a: int, b: int) -> bool:
    return to_fraction(a) > to_fraction(b)


def scale_pow2(a: int, shift: int) -> int:
    """a * 2^shift, exact unless it leaves the exponent range."""
    if is_zero(a):
        return ZERO
    return _pack(bool(sign(a)), exponent(a) + shift, mantissa(a))


def to_coef(a: int) -> int:
    """round(a * 2^16) to nearest even, saturated to 16-bit two's complement."""
    value = to_fraction(a) * 2 ** 16
    n = value.numerator // value.denominator
    rest = value - n
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and n & 1):
        n += 1
    return max(-32768, min(32767, n))


def from_coef(c: int) -> int:
    """c * 2^-16, exact for every 16-bit coefficient."""
    return scale_pow2(from_int(c), -16)


def hex24(a: int) -> str:
    return f"{a & 0xFFFFFF:06x}"
