import numpy as np
import pytest

from model import arith, fft, rotator


@pytest.mark.parametrize("phase,freq,rate", [(0, 0, 0), (0x12345678, 0x01000000, 0x00001234),
                                             (0xFFFFFFFF, 0xFFF00000, 0xFFFFFF00), (7, 0x7FFFFFFF, 0x80000000)])
def test_lanes_follow_the_closed_form(phase, freq, rate):
    phases = rotator.carrier_phases(phase, freq, rate)
    for n in range(256):
        assert phases[n] == (phase + n * freq + n * (n - 1) // 2 * rate) % (1 << 32)


def test_lane_one_start_continues_lane_zero():
    phase, freq, rate = 0x9ABCDEF0, 0x00ABCDEF, 0x00000321
    for _ in range(128):
        phase = (phase + freq) % (1 << 32)
        freq = (freq + rate) % (1 << 32)
    assert rotator.lane_start(0x9ABCDEF0, 0x00ABCDEF, 0x00000321, 1) == (phase, freq)


def test_quarter_turn_sign():
    samples = [(1000, 0)] * 256
    out = rotator.rotate_window(samples, 0x40000000, 0, 0, 16)
    assert out[0] == (0, -1000)
    out = rotator.rotate_window(samples, 0xC0000000, 0, 0, 16)
    assert out[0] == (0, 1000)


def test_rotator_output_saturates():
    samples = [(32767, 32767)] * 256
    out = rotator.rotate_window(samples, 0x20000000, 0, 0, 16)
    assert out[0] == (32767, 0)
    samples = [(-32768, -32768)] * 256
    out = rotator.rotate_window(samples, 0x20000000, 0, 0, 16)
    assert out[0] == (-32768, 0)


def test_tone_with_rate_is_removed():
    freq = 0x01234567
    rate = 0x00003000
    phase = 0x10000000
    phases = np.array(rotator.carrier_phases(phase, freq, rate), dtype=np.float64) / 2 ** 32
    tone = 12000 * np.exp(2j * np.pi * phases)
    samples = [(int(round(v.real)), int(round(v.imag))) for v in tone]
    out = rotator.rotate_window(samples, phase, freq, rate, 16)
    for i, q in out:
        # the phasor index is good to half of 2 pi / 1024
        assert abs(i - 12000) <= 4 and abs(q) <= 40


def test_ramp_index_of_negative_bins_and_signed_tau():
    assert rotator.ramp_index(0, 0xFFFF) == 0
    assert rotator.ramp_index(1, 0x4000) == 1
    assert rotator.ramp_index(255, 0x4000) == 1023
    assert rotator.ramp_index(64, 0xC000) == 1024 - 64
    assert rotator.ramp_index(128, 0x8000) == 256
    assert rotator.ramp_index(1, 0xFFFF) == 0
    assert rotator.ramp_index(1, 0x8000) == 1024 - 2


def test_ramp_undoes_a_fractional_delay_of_any_spectrum():
    rng = np.random.default_rng(11)
    spectrum = rng.normal(size=256) + 1j * rng.normal(size=256)
    spectrum *= 300
    signed_bins = np.array([rotator.signed_bin(m) for m in range(256)])
    delay = -0.1875
    delayed = np.fft.ifft(spectrum * np.exp(-2j * np.pi * signed_bins * delay / 256)) * 256
    samples = [(int(round(v.real)), int(round(v.imag))) for v in delayed]
    out = rotator.ramp(fft.forward(samples), int(delay * 65536) & 0xFFFF, 16)
    error = np.abs(np.array([complex(i, q) for i, q in out]) - spectrum)
    assert error.max() < 8


def test_ramp_takes_sixteen_bits_of_timing():
    bins = [(1000, 0)] * 256
    assert rotator.ramp(bins, 0x10000, 16) == bins
    assert rotator.ramp_index(3, 0x18000) == rotator.ramp_index(3, 0x8000)


def test_ramp_undoes_a_fractional_delay():
    n = np.arange(256)
    tone_bin = 5
    delay = 0.375
    tone = 10000 * np.exp(2j * np.pi * tone_bin * (n - delay) / 256)
    samples = [(int(round(v.real)), int(round(v.imag))) for v in tone]
    bins = rotator.ramp(fft.forward(samples, 16), int(delay * 65536), 16)
    i, q = bins[tone_bin]
    assert abs(i - 10000) <= 4 and abs(q) <= 40


def test_scalar_and_array_forms_agree():
    rng = np.random.default_rng(12)
    data = rng.integers(-32768, 32768, size=(256, 2))
    samples = [(int(i), int(q)) for i, q in data]
    tau = 0xB3C1
    out = rotator.ramp(samples, tau, 16)
    cos_table, sin_table = arith.phasor_table(16)
    for m, (i, q) in enumerate(samples):
        p = rotator.ramp_index(m, tau)
        c, s = int(cos_table[p]), int(sin_table[p])
        assert out[m] == (arith.saturate(arith.round_shift(i * c - q * s, 15)),
                          arith.saturate(arith.round_shift(q * c + i * s, 15)))
