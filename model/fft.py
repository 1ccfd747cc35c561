"""The transform engine's radix-2 decimation-in-frequency transform, stage by stage."""
import numpy as np

from . import arith

POINTS = 256
BUTTERFLIES = 128
STAGES = 8


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def parity(value):
    return bin(value).count("1") & 1


def butterfly_elements(stage, b):
    """Elements (i, i + h) and twiddle index k of butterfly b in a stage."""
    span = 128 >> stage
    top = ((b >> (7 - stage)) << (8 - stage)) + (b % span)
    return top, top + span, (b % span) << stage


def bank_location(element, half):
    """Bank and word of an element for a job that uses the given bank half."""
    return parity(element), (half << 7) | (element >> 1)


def readout_order():
    """Bin k read out by readout word w, which also carries bin k + 128."""
    return [bitrev(w, 7) for w in range(BUTTERFLIES)]


def readout_positions(w):
    """Element positions of bins k and k + 128 in readout word w."""
    return 2 * w, 2 * w + 1


def butterfly(a, b, twiddle, inverse, width=None):
    """One butterfly on (i, q) pairs a and b with twiddle (C, S); returns (A', B')."""
    width = arith.width_or_default(width)
    cos_k, sin_k = twiddle
    w_i = cos_k
    w_q = sin_k if inverse else -sin_k
    top = ((a[0] + b[0] + 1) >> 1, (a[1] + b[1] + 1) >> 1)
    d_i = a[0] - b[0]
    d_q = a[1] - b[1]
    p_i = d_i * w_i - d_q * w_q
    p_q = d_i * w_q + d_q * w_i
    bottom = (arith.saturate(arith.round_shift(p_i, width)), arith.saturate(arith.round_shift(p_q, width)))
    return top, bottom


def _stage_indices(stage):
    b = np.arange(BUTTERFLIES)
    span = 128 >> stage
    top = ((b >> (7 - stage)) << (8 - stage)) + (b % span)
    return top, top + span, (b % span) << stage


def _run_stage(real, imag, stage, inverse, width):
    top, bottom, k = _stage_indices(stage)
    cos_table, sin_table = arith.twiddle_table(width)
    w_i = cos_table[k]
    w_q = sin_table[k] if inverse else -sin_table[k]

    a_i = real[top]
    a_q = imag[top]
    b_i = real[bottom]
    b_q = imag[bottom]

    d_i = a_i - b_i
    d_q = a_q - b_q
    p_i = d_i * w_i - d_q * w_q
    p_q = d_i * w_q + d_q * w_i

    real = real.copy()
    imag = imag.copy()
    real[top] = (a_i + b_i + 1) >> 1
    imag[top] = (a_q + b_q + 1) >> 1
    real[bottom] = arith.saturate_array(arith.round_shift_array(p_i, width))
    imag[bottom] = arith.saturate_array(arith.round_shift_array(p_q, width))
    return real, imag


def stages(samples, inverse=False, width=None):
    """Element contents before stage 0 and after each stage, in element order."""
    width = arith.width_or_default(width)
    real, imag = arith.to_arrays(samples)
    if real.size != POINTS:
        raise ValueError("a transform takes 256 samples")
    history = [arith.to_pairs(real, imag)]
    for stage in range(STAGES):
        real, imag = _run_stage(real, imag, stage, inverse, width)
        history.append(arith.to_pairs(real, imag))
    return history


_BIN_POSITION = np.array([bitrev(m, 8) for m in range(POINTS)])


def transform_arrays(real, imag, inverse=False, width=None):
    """Array form of forward and inverse: returns bins in natural order."""
    width = arith.width_or_default(width)
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    for stage in range(STAGES):
        real, imag = _run_stage(real, imag, stage, inverse, width)
    return real[_BIN_POSITION], imag[_BIN_POSITION]


def forward(samples, width=None):
    real, imag = arith.to_arrays(samples)
    return arith.to_pairs(*transform_arrays(real, imag, False, width))


def inverse(samples, width=None):
    real, imag = arith.to_arrays(samples)
    return arith.to_pairs(*transform_arrays(real, imag, True, width))
