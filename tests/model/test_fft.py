import numpy as np
import pytest

from model import arith, fft, tables


# half an LSB of rounding a component in each of 8 stages
QUANTIZATION_BOUND = 8 * 0.5 * np.sqrt(2)

# accuracy is judged at a width of 16, where the table's gain error stays
# under the rounding bound; the design's own width is tested below
ACCURACY_WIDTH = 16


def random_samples(seed, amplitude):
    rng = np.random.default_rng(seed)
    values = rng.integers(-amplitude, amplitude + 1, size=(256, 2))
    return [(int(i), int(q)) for i, q in values]


def as_complex(pairs):
    return np.array([complex(i, q) for i, q in pairs])


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_forward_matches_dft(seed):
    samples = random_samples(seed, 20000)
    expected = np.fft.fft(as_complex(samples)) / 256
    error = np.abs(as_complex(fft.forward(samples, ACCURACY_WIDTH)) - expected)
    assert error.max() < QUANTIZATION_BOUND
    assert np.sqrt(np.mean(error ** 2)) < 1.5


@pytest.mark.parametrize("seed", [4, 5])
def test_inverse_matches_idft(seed):
    spectrum = random_samples(seed, 20000)
    expected = np.fft.ifft(as_complex(spectrum))
    error = np.abs(as_complex(fft.inverse(spectrum, ACCURACY_WIDTH)) - expected)
    assert error.max() < QUANTIZATION_BOUND
    assert np.sqrt(np.mean(error ** 2)) < 1.5


def test_single_tone_lands_in_its_bin():
    n = np.arange(256)
    tone = 16000 * np.exp(2j * np.pi * 37 * n / 256)
    samples = [(int(round(v.real)), int(round(v.imag))) for v in tone]
    bins = fft.forward(samples, ACCURACY_WIDTH)
    assert abs(bins[37][0] - 16000) <= 2 and abs(bins[37][1]) <= 2
    others = [max(abs(i), abs(q)) for k, (i, q) in enumerate(bins) if k != 37]
    assert max(others) <= 2


def test_vector_stages_match_scalar_butterflies():
    samples = random_samples(7, 32768)
    for inverse in (False, True):
        history = fft.stages(samples, inverse=inverse, width=16)
        elements = list(samples)
        for stage in range(8):
            for b in range(128):
                top, bottom, k = fft.butterfly_elements(stage, b)
                twiddle = tuple(int(t[k]) for t in arith.twiddle_table(16))
                elements[top], elements[bottom] = fft.butterfly(elements[top], elements[bottom], twiddle, inverse, 16)
            assert elements == history[stage + 1]


def test_output_is_bit_reversed_after_stage_seven():
    samples = random_samples(8, 30000)
    last = fft.stages(samples)[-1]
    bins = fft.forward(samples)
    for q in range(256):
        assert last[q] == bins[fft.bitrev(q, 8)]


def test_every_stage_touches_each_element_once_in_two_banks():
    for stage in range(8):
        seen = []
        for b in range(128):
            top, bottom, k = fft.butterfly_elements(stage, b)
            assert bottom - top == 128 >> stage
            assert 0 <= k < 128
            assert fft.bank_location(top, 0)[0] != fft.bank_location(bottom, 0)[0]
            seen += [top, bottom]
        assert sorted(seen) == list(range(256))


def test_bank_locations_fill_each_half():
    for half in (0, 1):
        locations = {fft.bank_location(i, half) for i in range(256)}
        assert len(locations) == 256
        assert {word >> 7 for _, word in locations} == {half}


def test_readout_words_hold_k_and_k_plus_128_in_two_banks():
    order = fft.readout_order()
    assert sorted(order) == list(range(128))
    assert order[:4] == [0, 64, 32, 96]
    for w, k in enumerate(order):
        low, high = fft.readout_positions(w)
        assert fft.bitrev(low, 8) == k
        assert fft.bitrev(high, 8) == k + 128
        assert fft.bank_location(low, 0) == (1 - fft.bank_location(high, 0)[0], w)
        assert fft.bank_location(high, 0)[1] == w


def test_corner_sample_at_45_degrees_saturates():
    # butterfly 32 of stage 0 joins elements 32 and 160 with twiddle 32, an eighth of a turn
    top, bottom, k = fft.butterfly_elements(0, 32)
    assert (top, bottom, k) == (32, 160, 32)
    samples = [(0, 0)] * 256
    samples[32] = (32767, 32767)
    samples[160] = (-32768, -32768)
    after = fft.stages(samples, width=16)[1]
    assert after[32] == (0, 0)
    assert after[160] == (32767, 0)
    after = fft.stages(samples, inverse=True, width=16)[1]
    assert after[160] == (0, 32767)
    samples[32] = (-32768, -32768)
    samples[160] = (32767, 32767)
    after = fft.stages(samples, width=16)[1]
    assert after[160] == (-32768, 0)


def test_corner_butterflies_never_wrap():
    corners = [(i, q) for i in (-32768, 32767) for q in (-32768, 32767)]
    cos_table, sin_table = arith.twiddle_table(16)
    for k in range(128):
        twiddle = (int(cos_table[k]), int(sin_table[k]))
        for a in corners:
            for b in corners:
                for inverse in (False, True):
                    _, bottom = fft.butterfly(a, b, twiddle, inverse, 16)
                    w_q = twiddle[1] if inverse else -twiddle[1]
                    d_i = a[0] - b[0]
                    d_q = a[1] - b[1]
                    exact = ((d_i * twiddle[0] - d_q * w_q) / 65536, (d_i * w_q + d_q * twiddle[0]) / 65536)
                    for value, target in zip(bottom, exact):
                        assert abs(value - min(max(target, -32768), 32767)) <= 0.5


def test_corner_butterfly_would_wrap_without_saturation():
    _, bottom = fft.butterfly((32767, 32767), (-32768, -32768), (23170, 23170), False, 16)
    assert bottom == (32767, 0)
    unsaturated = arith.round_shift(65535 * 23170 * 2, 16)
    assert unsaturated == 46339
    assert ((unsaturated + 32768) & 0xFFFF) - 32768 == -19197


@pytest.mark.parametrize("width", [12, 18])
def test_other_twiddle_widths_stay_accurate(width):
    samples = random_samples(9, 20000)
    expected = np.fft.fft(as_complex(samples)) / 256
    error = np.abs(as_complex(fft.forward(samples, width)) - expected)
    assert np.sqrt(np.mean(error ** 2)) < (3.0 if width < 16 else 1.5)


def test_design_width_stays_within_the_table_gain():
    # each of the 7 twiddled stages scales by (2^(TW-1) - 1) / 2^(TW-1)
    width = tables.twiddle_width()
    gain_error = 1 - (1 - 2.0 ** (1 - width)) ** 7
    samples = random_samples(1, 20000)
    expected = np.fft.fft(as_complex(samples)) / 256
    error = np.abs(as_complex(fft.forward(samples)) - expected)
    assert error.max() < QUANTIZATION_BOUND + gain_error * np.abs(expected).max()
