"""The rotator's carrier removal over a window and its timing ramp over a channel's bins."""
import numpy as np

from . import arith

LANE_SAMPLES = 128


def lane_start(phase, freq, rate, lane):
    """Phase and frequency that a lane's accumulators start from."""
    if lane == 0:
        return arith.wrap32(phase), arith.wrap32(freq)
    start_phase = arith.wrap32(phase + 128 * freq + 8128 * rate)
    start_freq = arith.wrap32(freq + 128 * rate)
    return start_phase, start_freq


def carrier_phases(phase, freq, rate):
    """32-bit carrier phase of samples 0 to 255, from the two lanes' accumulators."""
    phases = []
    for lane in (0, 1):
        lane_phase, lane_freq = lane_start(phase, freq, rate, lane)
        for _ in range(LANE_SAMPLES):
            phases.append(lane_phase)
            lane_phase = arith.wrap32(lane_phase + lane_freq)
            lane_freq = arith.wrap32(lane_freq + rate)
    return phases


def derotate(real, imag, index, width):
    """Multiply by C(p) - j S(p), as the carrier removal does."""
    cos_table, sin_table = arith.phasor_table(width)
    cos_p = cos_table[index]
    sin_p = sin_table[index]
    out_i = arith.round_shift_array(real * cos_p + imag * sin_p, width - 1)
    out_q = arith.round_shift_array(imag * cos_p - real * sin_p, width - 1)
    return arith.saturate_array(out_i), arith.saturate_array(out_q)


def turn(real, imag, index, width):
    """Multiply by C(p) + j S(p), as the timing ramp does."""
    cos_table, sin_table = arith.phasor_table(width)
    cos_p = cos_table[index]
    sin_p = sin_table[index]
    out_i = arith.round_shift_array(real * cos_p - imag * sin_p, width - 1)
    out_q = arith.round_shift_array(imag * cos_p + real * sin_p, width - 1)
    return arith.saturate_array(out_i), arith.saturate_array(out_q)


def rotate_arrays(real, imag, phase, freq, rate, width=None):
    width = arith.width_or_default(width)
    index = np.array([arith.phasor_index(p) for p in carrier_phases(phase, freq, rate)])
    return derotate(np.asarray(real, dtype=np.int64), np.asarray(imag, dtype=np.int64), index, width)


def rotate_window(samples, phase, freq, rate, width=None):
    """Stage-0 inputs of a channel or sync job: the window with its carrier removed."""
    real, imag = arith.to_arrays(samples)
    return arith.to_pairs(*rotate_arrays(real, imag, phase, freq, rate, width))


def signed_bin(m):
    return m if m < 128 else m - 256


def ramp_index(m, tau):
    theta = arith.wrap32((signed_bin(m) * arith.signed(tau & 0xFFFF, 16)) << 8)
    return arith.phasor_index(theta)


_RAMP_BINS = np.array([signed_bin(m) for m in range(256)], dtype=np.int64)


def ramp_arrays(real, imag, tau, width=None):
    width = arith.width_or_default(width)
    theta = ((_RAMP_BINS * arith.signed(tau & 0xFFFF, 16)) << 8) & arith.MASK32
    index = ((theta + (1 << 21)) >> 22) & 0x3FF
    return turn(np.asarray(real, dtype=np.int64), np.asarray(imag, dtype=np.int64), index, width)


def ramp(bins, tau, width=None):
    """A channel's readout with its fractional timing removed; bins in natural order, tau signed."""
    real, imag = arith.to_arrays(bins)
    return arith.to_pairs(*ramp_arrays(real, imag, tau, width))
