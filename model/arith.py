"""Fixed-point operations of the specification's Arithmetic section."""
from functools import lru_cache

import numpy as np

from . import tables

SAMPLE_MIN = -32768
SAMPLE_MAX = 32767
MASK32 = 0xFFFFFFFF


def width_or_default(width):
    return tables.twiddle_width() if width is None else width


def round_shift(value, shift):
    """Round half up, then shift right arithmetically."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value):
    return min(max(value, SAMPLE_MIN), SAMPLE_MAX)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack(word):
    return signed(word >> 16, 16), signed(word, 16)


def wrap32(value):
    return value & MASK32


# array forms of the same operations, exact on int64
def round_shift_array(values, shift):
    if shift == 0:
        return values
    return (values + (1 << (shift - 1))) >> shift


def saturate_array(values):
    return np.clip(values, SAMPLE_MIN, SAMPLE_MAX)


def to_arrays(samples):
    """256 (i, q) pairs or packed words to two int64 arrays."""
    data = np.asarray(samples, dtype=np.int64)
    if data.ndim == 1:
        data = np.array([unpack(int(word)) for word in data], dtype=np.int64).reshape(-1, 2)
    return data[:, 0].copy(), data[:, 1].copy()


def to_pairs(real, imag):
    return [(int(i), int(q)) for i, q in zip(real, imag)]


@lru_cache(maxsize=None)
def phasor_table(width):
    """C(p) and S(p) of the 1,024-point phasor table as arrays."""
    pairs = [tables.phasor(p, width) for p in range(tables.PHASOR_POINTS)]
    table = np.array(pairs, dtype=np.int64)
    table.flags.writeable = False
    return table[:, 0], table[:, 1]


@lru_cache(maxsize=None)
def twiddle_table(width):
    """C(k) and S(k) of the 256-point twiddle table for k = 0 to 127."""
    pairs = [tables.twiddle(k, width) for k in range(128)]
    table = np.array(pairs, dtype=np.int64)
    table.flags.writeable = False
    return table[:, 0], table[:, 1]


def phasor_index(phase):
    """Index into the phasor table for a 32-bit phase, rounded to the nearest entry."""
    return ((phase + (1 << 21)) >> 22) & 0x3FF
