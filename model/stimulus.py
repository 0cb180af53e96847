"""Test signals shared by the bench and the model, computed from the cycle number alone."""

import math

from model.corrector import CODE_MAX, CODE_MIN, PHASES

MASK32 = 0xFFFFFFFF


def mix32(value: int) -> int:
    """Integer hash (the finaliser of MurmurHash3), also written in the bench."""
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & MASK32
    value ^= value >> 13
    value = (value * 0xC2B2AE35) & MASK32
    value ^= value >> 16
    return value


def random_code(cycle: int, phase: int, salt: int, shift: int) -> int:
    """Uniform 14-bit code, divided by 2^shift (arithmetic shift)."""
    bits = mix32(((cycle * PHASES + phase) ^ (salt * 0x9E3779B9)) & MASK32) >> 18
    code = bits - (1 << 14) if bits & (1 << 13) else bits
    return code >> shift


def random_word(cycle: int, salt: int, shift: int):
    return [random_code(cycle, phase, salt, shift) for phase in range(PHASES)]


def tone_table(period: int, amplitude: int):
    """One period of a sine across the interleave, as 14-bit codes."""
    return [max(CODE_MIN, min(CODE_MAX, round(amplitude * math.sin(2 * math.pi * n / period))))
            for n in range(period)]


def tone_word(cycle: int, table):
    period = len(table)
    return [table[(cycle * PHASES + phase) % period] for phase in range(PHASES)]
