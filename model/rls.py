"""Bit-accurate model of the adaptation engine (inverse-QR RLS, U-D form).

Usage:

    from model import rls
    state = rls.init_state(12)                 # factor U = I, D = d0 I, w = 0
    rls.seed(state, coefs)                     # reset the factor, w[k] = c[k] 2^-16
    new_coefs = rls.update(state, (x0, x1, x2, x3), lb_error)
    words = rls.memory_words(state)            # the phase's 64 memory words

Window codes are signed ints, or the packed 56-bit window (x0 in [13:0]).
Every floating-point value is a 24-bit pattern from model.fp24. The order
of operations below is the engine's own; changing it changes the bits.
"""

from dataclasses import dataclass, field

from . import fp24

LAMBDA = 0x3F7E00             # 1 - 2^-7
D0 = fp24.ONE                 # initial diagonal
CEILING = fp24.ONE            # diagonal values above it are not divided by lambda
INV_LAMBDA = 0x3F8102         # 1/lambda rounded, equal to recip(LAMBDA)

PRODUCT_PAIRS = ((0, 0), (0, 1), (1, 1), (0, 2), (1, 2), (2, 2),
                 (0, 3), (1, 3), (2, 3), (3, 3))


@dataclass
class RlsState:
    K: int
    u: list = field(default_factory=list)    # u[i][j] for i < j, else unused
    d: list = field(default_factory=list)
    w: list = field(default_factory=list)
    trace: dict = field(default_factory=dict)


def _signed(value: int, bits: int) -> int:
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def window_codes(window) -> tuple:
    if isinstance(window, int):
        return tuple(_signed(window >> (14 * n), 14) for n in range(4))
    return tuple(int(x) for x in window)


def terms(window, K: int) -> list:
    """Integer terms t[0..K-1], by the corrector's rule."""
    x = window_codes(window)
    result = list(x)
    for a, b in PRODUCT_PAIRS:
        p = x[a] * x[b]
        result.append(max(-8192, min(8191, (p + 4096) >> 13)))
    return result[:K]


def init_state(K: int) -> RlsState:
    assert 8 <= K <= 14
    state = RlsState(K)
    _reset_factor(state)
    state.w = [fp24.ZERO] * K
    return state


def _reset_factor(state: RlsState) -> None:
    K = state.K
    state.u = [[fp24.ZERO] * K for _ in range(K)]
    state.d = [D0] * K


def seed(state: RlsState, coefs) -> RlsState:
    _reset_factor(state)
    state.w = [fp24.from_coef(_signed(c, 16)) for c in coefs[:state.K]]
    return state


def coefficients(state: RlsState) -> list:
    return [fp24.to_coef(w) for w in state.w]


def update(state: RlsState, window, lb_error: int) -> list:
    """One update; returns the K new coefficients and changes state in place."""
    K = state.K
    u, d = state.u, state.d
    t = [fp24.from_int(n) for n in terms(window, K)]
    eps = fp24.from_int(-_signed(lb_error, 16))

    # Prepass f = U^T t, two accumulators per column (even and odd words)
    f = []
    for j in range(K):
        values = [u[i][j] for i in range(j)] + [fp24.ZERO] * 2
        products = [fp24.mul(values[i], t[i]) if i < j else fp24.ZERO
                    for i in range(2 * (j // 2 + 1))]
        even, odd = t[j], fp24.ZERO
        for word in range(j // 2 + 1):
            pair = fp24.add(products[2 * word], products[2 * word + 1])
            if word % 2 == 0:
                even = fp24.add(even, pair)
            else:
                odd = fp24.add(odd, pair)
        f.append(fp24.add(even, odd))

    # Running sum, reciprocals, diagonal and rotation factors
    v = [fp24.mul(d[j], f[j]) for j in range(K)]
    alpha = [LAMBDA]
    for j in range(K):
        alpha.append(fp24.add(alpha[j], fp24.mul(v[j], f[j])))
    r = [INV_LAMBDA] + [fp24.recip(a) for a in alpha[1:]]

    p = []
    d_new = []
    for j in range(K):
        skip = fp24.is_zero(r[j + 1])
        p.append(fp24.ZERO if skip else fp24.neg(fp24.mul(f[j], r[j])))
        d1 = fp24.mul(d[j], fp24.mul(alpha[j], r[j + 1]))
        if skip:
            d_new.append(d[j])
        elif fp24.greater(d1, CEILING):
            d_new.append(d1)
        else:
            d_new.append(fp24.mul(d1, INV_LAMBDA))

    # Rotations: U update and unnormalised gain b
    b = list(v)
    for j in range(1, K):
        for i in range(j):
            old = u[i][j]
            u[i][j] = fp24.add(old, fp24.mul(b[i], p[j]))
            b[i] = fp24.add(b[i], fp24.mul(old, v[j]))
    state.d = d_new

    # Weight step
    gain_scale = fp24.mul(eps, r[K])
    state.w = [fp24.add(state.w[i], fp24.mul(b[i], gain_scale)) for i in range(K)]

    state.trace = dict(t=t, eps=eps, f=f, v=v, alpha=alpha, r=r, p=p, b=b,
                       gain_scale=gain_scale)
    return coefficients(state)


# Memory layout: column j of the factor (u[0][j] .. u[j-1][j], d[j]) takes
# j // 2 + 1 words from column_start(j); the weights follow, two per word.

def column_words(j: int) -> int:
    return j // 2 + 1


def column_start(j: int) -> int:
    return sum(column_words(i) for i in range(j))


def weight_start(K: int) -> int:
    return column_start(K)


def memory_words(state: RlsState) -> list:
    """The 64 words of one phase; value 2n in [23:0], value 2n+1 in [47:24]."""
    K = state.K
    words = [0] * 64
    for j in range(K):
        record = [state.u[i][j] for i in range(j)] + [state.d[j]]
        for n, value in enumerate(record):
            words[column_start(j) + n // 2] |= value << (24 * (n % 2))
    for n, value in enumerate(state.w):
        words[weight_start(K) + n // 2] |= value << (24 * (n % 2))
    return words


def state_from_words(words, K: int) -> RlsState:
    state = RlsState(K)
    state.u = [[fp24.ZERO] * K for _ in range(K)]
    state.d = [fp24.ZERO] * K

    def value(base, n):
        return (words[base + n // 2] >> (24 * (n % 2))) & 0xFFFFFF

    for j in range(K):
        for i in range(j):
            state.u[i][j] = value(column_start(j), i)
        state.d[j] = value(column_start(j), j)
    state.w = [value(weight_start(K), n) for n in range(K)]
    return state


# Schedule, in clocks after the clock of cmd_update

SCALAR_PERIOD = 3


def pass2_span(j: int) -> int:
    """Clocks that record j (K for the weights) takes in the second pass."""
    return 1 if j == 0 else max(column_words(j), 3)


def schedule(K: int) -> dict:
    first_read = 2
    scalar_start = first_read + 1 + max(column_start(j + 1) + 10 - SCALAR_PERIOD * j
                                    for j in range(K))
    second_read = max(first_read + column_start(K),
                      scalar_start + SCALAR_PERIOD * K + 5)
    weight_read = second_read + sum(pass2_span(j) for j in range(K))
    first_coef = weight_read + 2 + 8
    swap = first_coef + K
    return dict(first_read=first_read, scalar_start=scalar_start,
                second_read=second_read, weight_read=weight_read,
                first_coef=first_coef, swap=swap)
