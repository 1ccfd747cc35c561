import math

import numpy as np
import pytest

from model import arith, capture, fft, rotator, signals, tracker


def turned(angle, size=20000):
    return round(size * math.cos(2 * math.pi * angle)), round(size * math.sin(2 * math.pi * angle))


def state_words(t, tau, ref=16, pullin=False, offset=0, prev_valid=True):
    words = [0] * 16
    words[tracker.CONTROL] = tracker.control_word(pullin=pullin, frame_len=16, offset=offset)
    words[tracker.TIMING] = tracker.timing_word(t, tau)
    words[tracker.REF_PERIOD] = ref
    words[tracker.LOCK] = tracker.lock_word(0, False, prev_valid)
    words[tracker.PREVIOUS] = tracker.previous_word(0, 0)
    return words


def delay_sums(turn):
    """Pilot sums of a residual delay that turns the upper half by -turn and the lower half by +turn."""
    return tracker.PilotSums(turned(-turn), 8, turned(turn), 8)


def signed_tau(word):
    return tracker.signed(word & 0xFFFF, 16)


# timing discriminator

@pytest.mark.parametrize("half", ["upper", "lower"])
def test_pilots_in_one_half_give_no_timing_error(half):
    # 32 pilots in one half with a carrier phase error of about 0.15 cycle
    words = state_words(145, 0x7A1C, prev_valid=False)
    z = (11882, -16088)
    sums = tracker.PilotSums((0, 0), 0, z, 32) if half == "lower" else tracker.PilotSums(z, 32, (0, 0), 0)
    result = tracker.update(3, 16, words, sums, tracker.settings(), False)
    assert result.detail["a_phi"] == -9749
    assert result.detail["e_tau"] == 0 and result.detail["dtau"] == 0
    assert result.report[1] == 0x00917A1C
    assert result.words[tracker.TIMING] == 0x00917A1C


# delay loop

def test_delay_loop_rounds_the_start_to_the_nearest_sample():
    words = state_words(40, 0x7000)
    words[tracker.FREQ] = signals.hertz_word(1000.0)
    result = tracker.update(1, 16, words, delay_sums(0.08), tracker.settings(), False)
    dtau = result.detail["dtau"]
    assert 0x7000 + dtau >= 0x8000
    assert result.words[tracker.TIMING] >> 16 == 41
    assert signed_tau(result.words[tracker.TIMING]) == 0x7000 + dtau - 0x10000
    assert result.words[tracker.REF_PERIOD] == 32
    # the NCO moves on by one more sample for the later cut
    phase64 = result.report[3] << 32 | result.report[4]
    expected = tracker.extrapolate(phase64, result.report[2], 0, 16 * 288 + 1)[0]
    assert result.words[tracker.CYCLES] << 32 | result.words[tracker.PHASE] == expected


def test_delay_loop_wraps_below_minus_half_a_sample():
    words = state_words(0, -0x7F00, offset=3)
    result = tracker.update(1, 16, words, delay_sums(-0.01), tracker.settings(), False)
    timing_u = -0x7F00 + result.detail["dtau"]
    assert timing_u < -0x8000
    assert result.words[tracker.TIMING] == tracker.timing_word(287, timing_u + 0x10000)
    assert result.words[tracker.REF_PERIOD] == 16 + 16 - 1
    assert tracker.offset_of(result.words[tracker.CONTROL]) == 4


@pytest.mark.parametrize("tau, turn, limit", [(0x7000, 0.1, 0x7FFF), (-0x7000, -0.1, -0x8000)])
def test_pullin_limits_tau_to_its_signed_range(tau, turn, limit):
    words = state_words(171, tau, ref=5, pullin=True)
    result = tracker.update(0, 5, words, delay_sums(turn), tracker.settings(), True, 1)
    assert abs(tau + result.detail["dtau"]) > 0x8000
    assert result.words[tracker.TIMING] == tracker.timing_word(171, limit)
    assert result.words[tracker.REF_PERIOD] == 6


def test_report_gives_the_start_with_a_signed_tau():
    words = state_words(0, -0x4000)
    result = tracker.update(2, 16, words, tracker.PilotSums(), tracker.settings(), False)
    assert result.coasted
    assert result.report[1] == (-0x4000) & 0xFFFFFFFF
    words = state_words(200, -1)
    result = tracker.update(2, 16, words, tracker.PilotSums(), tracker.settings(), False)
    assert result.report[1] == (200 << 16) - 1


# NCO answer and timing ramp

def test_hand_over_nco_answer_and_ramp_carry_a_signed_tau():
    words = tracker.handover_words(tracker.control_word(), t=100, tau=-0x2000, ref_period=7)
    assert words[tracker.TIMING] == 100 << 16 | 0xE000
    assert tracker.nco_answer(words, 7)[3] == 0xE000
    for m in (1, 5, 100, 128, 200, 255):
        theta = (rotator.signed_bin(m) * -0x2000 << 8) & 0xFFFFFFFF
        assert rotator.ramp_index(m, 0xE000) == arith.phasor_index(theta)


def test_ramp_undoes_a_start_before_the_cut():
    n = np.arange(256)
    tone_bin = -7
    start = -0.375
    tone = 10000 * np.exp(2j * np.pi * tone_bin * (n - start) / 256)
    samples = [(int(round(v.real)), int(round(v.imag))) for v in tone]
    bins = rotator.ramp(fft.forward(samples, 16), round(start * 65536) & 0xFFFF, 16)
    i, q = bins[tone_bin % 256]
    assert abs(i - 10000) <= 4 and abs(q) <= 40


# pull-in to a start on either side of the handed t

PATTERN_UPPER = list(range(20, 101, 5)) + [256 - m for m in range(20, 101, 10)]
PATTERN_LOWER = [256 - m for m in range(20, 101, 5)] + list(range(20, 101, 10))


def pullin_stream(start, doppler):
    """Frames of 6 symbols whose types 0 and 2 carry PATTERN_UPPER and types 1 and 3 PATTERN_LOWER."""
    patterns = {1: PATTERN_UPPER, 2: PATTERN_LOWER}
    types = [tracker.symbol_type(s) for s in range(6)]
    by_type = [1 if kind in (0, 2) else 2 for kind in types]
    sync = np.zeros(256, dtype=complex)
    sync[PATTERN_UPPER] = (1 + 1j) / np.sqrt(2)
    emitter = signals.Emitter(frame_len=6, delay=start, frequency=doppler / signals.SAMPLE_RATE, amplitude=4000,
                              pilot_patterns=patterns, symbol_pattern=by_type, sync_sequences=(sync, sync),
                              phase=0.2)
    entries = signals.pilot_map_entries(patterns)
    return signals.sample_stream([emitter], 288 * 200, frame_len=6, noise=50, seed=9), entries


def run_channel(stream, unit, period, config):
    phase, freq, rate, tau = unit.nco(0, period)
    window = [stream[n][:2] for n in capture.channel_window(period, unit.offset[0])]
    pilots = unit.pilots_of(unit.pattern_of_job(0, period))
    unit.job_started(period)
    bins = rotator.ramp(fft.forward(rotator.rotate_window(window, phase, freq, rate)), tau)
    return unit.channel_update(0, period, bins, pilots, config)


@pytest.mark.parametrize("start, t", [(170.58, 171), (30.55, 31), (60.45, 60), (100.3, 100)])
def test_pullin_reaches_a_start_within_half_a_sample_of_t(start, t):
    doppler = 3000.0
    stream, entries = pullin_stream(start, doppler)
    unit = tracker.Tracker(pilot_map=entries)
    config = tracker.settings()
    words = tracker.handover_words(0, freq=signals.hertz_word(doppler + 200), t=t, ref_period=1)
    for w in range(1, 11):
        unit.write(w, words[w])
    unit.write(tracker.CONTROL, tracker.control_word(pullin=True, patterns=(1, 2, 1, 2), frame_len=6))
    period = 1
    while unit.pullin_channel == 0:
        result = run_channel(stream, unit, period, config)
        period += 1
    assert result.converged and not result.dropped
    assert tracker.active_of(unit.state[0][tracker.CONTROL])
    period += 20
    while period < 195:
        result = run_channel(stream, unit, period, config)
        period += 16
    assert result.kind == tracker.UPDATE_KIND_TRACKING
    assert abs(tracker.signed(result.report[1], 32) / 65536 - start) < 0.05
    assert abs(tracker.signed(result.report[2], 32) / 2 ** 32 * signals.SAMPLE_RATE - doppler) < 20
