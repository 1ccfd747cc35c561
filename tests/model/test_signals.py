import numpy as np

from model import capture, correlator, fft, rotator, signals


def window_of(stream, samples):
    return [stream[n][:2] for n in samples]


def test_marks_every_frame():
    stream = signals.sample_stream([], 3 * 5 * 288, frame_len=5, mark_at=100)
    marks = [n for n, s in enumerate(stream) if s[2]]
    assert marks == [100, 100 + 1440, 100 + 2880]


def test_stream_is_deterministic():
    emitter = signals.Emitter(frame_len=5, delay=3.5, frequency=1e-4, amplitude=3000)
    first = signals.sample_stream([emitter], 2000, frame_len=5, noise=50)
    second = signals.sample_stream([emitter], 2000, frame_len=5, noise=50)
    assert first == second


def test_pilots_come_back_at_the_channel_window():
    pilots = [8, 40, 72, 200]
    emitter = signals.Emitter(frame_len=5, delay=20, amplitude=4000, pilot_patterns={0: pilots},
                              symbol_pattern=[None, 0, 0, 0, 0])
    stream = signals.sample_stream([emitter], 4 * 288, frame_len=5)
    bins = fft.forward(window_of(stream, capture.channel_window(2, 20)))
    for k in pilots:
        i, q = bins[k]
        assert abs(i - 4000 / 16 / np.sqrt(2)) <= 3 and abs(q - 4000 / 16 / np.sqrt(2)) <= 3


def test_carrier_and_fractional_timing_are_removed():
    pilots = [10, 50, 246]
    frequency = 0.013
    rate = 2e-9
    emitter = signals.Emitter(frame_len=5, delay=7.25, frequency=frequency, rate=rate, amplitude=4000,
                              pilot_patterns={0: pilots}, symbol_pattern=[None, 0, 0, 0, 0])
    stream = signals.sample_stream([emitter], 5 * 288, frame_len=5)
    window = capture.channel_window(3, 7)
    first = window[0]
    phase = signals.frequency_word(frequency * first + rate * first * (first - 1) / 2)
    freq = signals.frequency_word(frequency + rate * first)
    rotated = rotator.rotate_window(window_of(stream, window), phase, freq, signals.frequency_word(rate))
    bins = rotator.ramp(fft.forward(rotated), int(0.25 * 65536))
    expected = 4000 / 16 / np.sqrt(2)
    for k in pilots:
        i, q = bins[k]
        assert abs(i - expected) <= 6 and abs(q - expected) <= 6


def test_sync_symbol_detects_at_its_bin_shift():
    sequences = (signals.sync_sequence(0), signals.sync_sequence(1))
    replica = signals.replica_words(sequences)
    shift = 3
    emitter = signals.Emitter(frame_len=5, sync_seq=1, delay=40, frequency=shift / 256, amplitude=4000)
    stream = signals.sample_stream([emitter], 2 * 5 * 288, frame_len=5, noise=300, seed=3)
    sync = fft.forward(window_of(stream, capture.sync_window(1, 5, 64)))
    hit = correlator.run_hypothesis(sync, replica, 1, shift)
    miss = correlator.run_hypothesis(sync, replica, 0, shift)
    assert correlator.detects(hit.peak, hit.noise_sum, 1000)
    assert not correlator.detects(miss.peak, miss.noise_sum, 1000)
    # the window starts 64 - 72 = -8 samples from the useful part
    assert hit.position == 8


def test_corner_stream_is_full_scale():
    stream = signals.corner_stream(12)
    assert stream[0] == (32767, 32767, True)
    assert {abs(s[0]) for s in stream} >= {32767, 32768}


def test_pilot_values_follow_the_map():
    patterns = {0: [8, 40], 2: {72: 1, 200: 2}}
    entries = signals.pilot_map_entries(patterns)
    assert entries[8] == 1 and entries[512 + 72] == 3 and entries[512 + 200] == 5 and sum(entries) == 1 + 1 + 3 + 5
    emitter = signals.Emitter(frame_len=5, delay=20, amplitude=4000, pilot_patterns=patterns,
                              symbol_pattern=[None, 2, 2, 2, 2], pilot_value=1.0)
    stream = signals.sample_stream([emitter], 4 * 288, frame_len=5)
    bins = fft.forward(window_of(stream, capture.channel_window(2, 20)))
    assert abs(bins[72][0]) <= 2 and abs(bins[72][1] - 250) <= 2
    assert abs(bins[200][0] + 250) <= 2 and abs(bins[200][1]) <= 2
