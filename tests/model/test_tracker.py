import math

import numpy as np
import pytest

from model import capture, fft, rotator, signals, tracker


def test_arctangent_matches_atan2():
    rng = np.random.default_rng(21)
    for x, y in rng.integers(-(1 << 22), 1 << 22, size=(2000, 2)):
        a, m = tracker.arctangent(int(x), int(y))
        exact = math.atan2(y, x) / (2 * math.pi) * 65536
        error = (a - exact + 32768) % 65536 - 32768
        assert abs(error) <= 12
        assert abs(m - 1.6468 * math.hypot(x, y)) <= 0.002 * math.hypot(x, y) + 4 * 2 ** (max(0, int(math.log2(max(abs(x), abs(y), 1))) - 13))


def test_arctangent_special_values():
    assert tracker.arctangent(0, 0) == (0, 0)
    assert abs(tracker.wrap16(tracker.arctangent(-100, 0)[0] + 32768)) <= 8
    assert abs(tracker.arctangent(0, 1000)[0] - 16384) <= 8
    assert abs(tracker.arctangent(1000, -1000)[0] + 8192) <= 8
    a, m = tracker.arctangent(1 << 14, 0)
    assert abs(a) <= 8
    assert abs(m - 1.6468 * (1 << 14)) < 8


def test_arctangent_scales_by_powers_of_two():
    a_small, m_small = tracker.arctangent(12000, 3000)
    a_big, m_big = tracker.arctangent(12000 << 4, 3000 << 4)
    assert a_small == a_big and m_big == m_small << 4
    # 16,384 is out of range, so it is halved with its partner
    assert tracker.arctangent(16384, 3) == tracker.arctangent(8192, 1)[0:1] + (tracker.arctangent(8192, 1)[1] << 1,)


@pytest.mark.parametrize("n", [1, 100, 288, 4608])
def test_extrapolation_agrees_with_the_rotator(n):
    phase, freq, rate = 0x89ABCDEF, 0xFF000123, 0x00000345
    phases = rotator.carrier_phases(phase, freq, rate)
    phase64, next_freq = tracker.extrapolate(0x1234 << 32 | phase, freq, rate, n)
    if n < 256:
        assert phase64 & 0xFFFFFFFF == phases[n]
    back, back_freq = tracker.extrapolate(phase64, next_freq, rate, -n)
    assert back == 0x1234 << 32 | phase and back_freq == freq


def test_extrapolation_counts_whole_cycles():
    phase64, _ = tracker.extrapolate(0, 0x40000000, 0, 8)
    assert phase64 == 2 << 32
    phase64, _ = tracker.extrapolate(0, 0xC0000000, 0, 8)
    assert phase64 == (-2 << 32) & tracker.MASK64


def test_nco_answer_uses_nine_bits_of_period_difference():
    words = [0] * 16
    words[tracker.FREQ] = 1000
    words[tracker.REF_PERIOD] = 100
    words[tracker.TIMING] = tracker.timing_word(40, 0x1234)
    phase, freq, rate, tau = tracker.nco_answer(words, 116)
    assert (phase, freq, rate, tau) == (16 * 288 * 1000, 1000, 0, 0x1234)
    assert tracker.nco_answer(words, 100 + 256)[0] == (-256 * 288 * 1000) & 0xFFFFFFFF


def test_symbol_types_and_patterns():
    control = tracker.control_word(patterns=(0, 1, 2, 3), frame_len=5, offset=3)
    assert [tracker.symbol_of(control, p) for p in range(6)] == [3, 4, 0, 1, 2, 3]
    assert [tracker.pattern_index(control, p) for p in range(6)] == [3, 2, 0, 1, 2, 3]
    control = tracker.control_word(frame_len=0, offset=255)
    assert tracker.symbol_of(control, 1) == 0


def test_pilot_list_in_readout_order_and_capped():
    entries = [0] * 256
    for m in (1, 129, 64, 255):
        entries[m] = 1 | 2 << 1
    assert tracker.pilot_list(entries) == [(64, 2), (1, 2), (129, 2), (255, 2)]
    entries = [1] * 256
    pilots = tracker.pilot_list(entries)
    assert len(pilots) == 32
    assert pilots[:4] == [(0, 0), (128, 0), (64, 0), (192, 0)]


def test_pilot_removal_and_half_sums():
    bins = [(0, 0)] * 256
    bins[3] = (10, 20)
    bins[200] = (-5, 7)
    sums = tracker.pilot_sums(bins, [(3, 1), (200, 3)])
    assert sums.u == (20, -10) and sums.n_u == 1
    assert sums.v == (-7, -5) and sums.n_v == 1
    assert sums.z == (13, -15) and sums.n == 2


def state_words(freq=0, t=40, tau=0, ref=0, control=None):
    words = [0] * 16
    words[tracker.CONTROL] = control if control is not None else tracker.control_word(frame_len=16)
    words[tracker.FREQ] = freq & 0xFFFFFFFF
    words[tracker.TIMING] = tracker.timing_word(t, tau)
    words[tracker.REF_PERIOD] = ref
    return words


def test_inactive_channel_is_dropped():
    words = state_words(control=0)
    assert tracker.update(0, 5, words, tracker.PilotSums(), tracker.settings(), False) is None


def test_coasted_update_advances_sixteen_periods():
    words = state_words(freq=12345, ref=32)
    result = tracker.update(3, 32, words, tracker.PilotSums(), tracker.settings(), False)
    assert result.coasted and result.kind == tracker.UPDATE_KIND_COASTED
    assert result.words[tracker.REF_PERIOD] == 48
    phase64 = result.words[tracker.CYCLES] << 32 | result.words[tracker.PHASE]
    assert phase64 == 16 * 288 * 12345
    assert result.words[tracker.TIMING] == words[tracker.TIMING]
    assert result.report[0] == 0x15310020
    assert result.report[5] == 0


def test_tracking_update_with_clean_pilots_counts_lock():
    words = state_words(ref=16)
    words[tracker.LOCK] = tracker.lock_word(3, False, True)
    words[tracker.PREVIOUS] = tracker.previous_word(0, 0)
    sums = tracker.PilotSums((4000, 0), 8, (4000, 0), 8)
    result = tracker.update(1, 16, words, sums, tracker.settings(), False)
    assert result.kind == tracker.UPDATE_KIND_TRACKING and not result.coasted
    assert abs(result.detail["a_phi"]) <= 8 and abs(result.detail["dfreq"]) <= 16
    assert result.words[tracker.LOCK] == tracker.lock_word(4, True, True)
    assert result.report[0] >> 17 & 1 == 1
    assert result.report[5] >> 24 == 16
    assert result.words[tracker.AMPLITUDE] & 0xFFFFFF == result.report[5] & 0xFFFFFF


def test_phase_error_moves_the_nco_towards_the_signal():
    words = state_words(ref=16)
    sums = tracker.PilotSums((0, 4000), 4, (0, 4000), 4)
    result = tracker.update(1, 16, words, sums, tracker.settings(), False)
    assert abs(result.detail["a_phi"] - 16384) <= 2
    assert result.report[4] == (result.detail["a_phi"] << 15) & 0xFFFFFFFF
    assert tracker.signed(result.report[2], 32) > 0


def test_delay_error_moves_timing_later():
    # a residual delay turns positive bins negative and negative bins positive
    words = state_words(t=40, tau=0x8000, ref=16)
    words[tracker.LOCK] = tracker.lock_word(0, False, True)
    words[tracker.PREVIOUS] = tracker.previous_word(0, 0)
    turn = 0.05
    u = (int(4000 * math.cos(-2 * math.pi * turn)), int(4000 * math.sin(-2 * math.pi * turn)))
    v = (int(4000 * math.cos(2 * math.pi * turn)), int(4000 * math.sin(2 * math.pi * turn)))
    result = tracker.update(1, 16, words, tracker.PilotSums(u, 4, v, 4), tracker.settings(), False)
    assert result.detail["dtau"] > 0
    assert result.words[tracker.TIMING] > words[tracker.TIMING]


def test_integer_timing_wraps_into_the_next_period():
    control = tracker.control_word(frame_len=16, offset=0)
    words = state_words(t=287, tau=0x7F00, ref=16, control=control)
    words[tracker.LOCK] = tracker.lock_word(0, False, True)
    words[tracker.PREVIOUS] = tracker.previous_word(0, 0)
    turn = 0.01
    u = (int(4000 * math.cos(-2 * math.pi * turn)), int(4000 * math.sin(-2 * math.pi * turn)))
    v = (int(4000 * math.cos(2 * math.pi * turn)), int(4000 * math.sin(2 * math.pi * turn)))
    result = tracker.update(1, 16, words, tracker.PilotSums(u, 4, v, 4), tracker.settings(), False)
    assert result.words[tracker.TIMING] >> 16 == 0
    assert tracker.signed(result.words[tracker.TIMING] & 0xFFFF, 16) == 0x7F00 + result.detail["dtau"] - 0x10000
    assert result.words[tracker.REF_PERIOD] == 16 + 16 + 1
    assert tracker.offset_of(result.words[tracker.CONTROL]) == 15
    # the same update without a valid gap keeps t and limits tau
    words[tracker.PREVIOUS] = tracker.previous_word(0, 12)
    result = tracker.update(1, 16, words, tracker.PilotSums(u, 4, v, 4), tracker.settings(), False)
    assert result.words[tracker.TIMING] == tracker.timing_word(287, 0x7FFF)
    assert result.words[tracker.REF_PERIOD] == 32


def test_pullin_converges_or_drops():
    words = state_words(control=tracker.control_word(pullin=True, frame_len=16), ref=5)
    words[tracker.LOCK] = tracker.lock_word(0, False, True)
    words[tracker.PREVIOUS] = tracker.previous_word(100, 4)
    sums = tracker.PilotSums((4000, 100), 4, (4000, 100), 4)
    result = tracker.update(2, 5, words, sums, tracker.settings(), True, 3)
    assert result.kind == tracker.UPDATE_KIND_PULLIN and result.converged
    assert not tracker.pullin_of(result.words[tracker.CONTROL])
    assert result.words[tracker.REF_PERIOD] == 6
    assert result.report[0] >> 18 & 1 == 1
    words[tracker.PREVIOUS] = tracker.previous_word(-20000, 4)
    result = tracker.update(2, 5, words, sums, tracker.settings(), True, 15)
    assert result.dropped and not tracker.active_of(result.words[tracker.CONTROL])
    assert result.report[0] >> 19 & 1 == 1


def test_tracker_runs_one_pullin_at_a_time_with_a_gap():
    unit = tracker.Tracker()
    unit.write(16 * 2 + tracker.CONTROL, tracker.control_word(pullin=True))
    unit.write(16 * 1 + tracker.CONTROL, tracker.control_word(pullin=True))
    assert unit.pullin_channel == 2
    unit.write(16 * 2 + tracker.CONTROL, 0)
    assert unit.pullin_channel is None
    for _ in range(16):
        unit.period_tick()
        assert unit.pullin_channel is None
    unit.period_tick()
    assert unit.pullin_channel == 1 and unit.pullin_count == 0


def test_job_periods_neither_end_nor_hold_the_gap():
    unit = tracker.Tracker()
    unit.job_started(100)
    unit.write(16 * 2 + tracker.CONTROL, tracker.control_word(pullin=True))
    unit.write(16 * 3 + tracker.CONTROL, tracker.control_word(pullin=True))
    unit.write(16 * 2 + tracker.CONTROL, 0)
    # an older window's job after the latest one, then periods counted again from a new lock
    for period in [99, 100, 0, 1, 2, 0xFFFFFFFF, 150] + list(range(3, 12)):
        unit.job_started(period)
        assert unit.pullin_channel is None
        unit.period_tick()
    assert unit.pullin_channel is None
    unit.period_tick()
    assert unit.pullin_channel == 3


def run_channel(stream, unit, channel, period, config):
    """One channel job as the block runs it, from the NCO answer to the update."""
    phase, freq, rate, tau = unit.nco(channel, period)
    t = unit.offset[channel]
    window = [stream[n][:2] for n in capture.channel_window(period, t)]
    pilots = unit.pilots_of(unit.pattern_of_job(channel, period))
    unit.job_started(period)
    bins = rotator.ramp(fft.forward(rotator.rotate_window(window, phase, freq, rate)), tau)
    return unit.channel_update(channel, period, bins, pilots, config)


def test_closed_loop_pulls_in_and_tracks():
    doppler = 4000.0
    pilots = list(range(4, 128, 8)) + list(range(132, 256, 8))
    emitter = signals.Emitter(frame_len=16, delay=60.3, frequency=doppler / signals.SAMPLE_RATE,
                              amplitude=4000, pilot_patterns={0: pilots}, symbol_pattern=[None] + [0] * 15,
                              phase=0.3)
    stream = signals.sample_stream([emitter], 288 * 200, frame_len=16, noise=100, seed=5)
    entries = [0] * 1024
    for m in pilots:
        entries[m] = 1
    unit = tracker.Tracker(pilot_map=entries)
    config = tracker.settings()
    words = [0] * 16
    words[tracker.FREQ] = signals.hertz_word(doppler + 1500)
    words[tracker.TIMING] = tracker.timing_word(60, 0)
    words[tracker.REF_PERIOD] = 1
    for w in range(1, 11):
        unit.write(w, words[w])
    # pattern 1 is empty, so the sync symbol gives a coasted update
    unit.write(tracker.CONTROL, tracker.control_word(pullin=True, patterns=(1, 0, 0, 0), frame_len=16))
    assert unit.pullin_channel == 0
    period = 1
    kinds = []
    while unit.pullin_channel == 0:
        kinds.append(run_channel(stream, unit, 0, period, config).kind)
        period += 1
    assert tracker.active_of(unit.state[0][tracker.CONTROL])
    assert 3 <= len(kinds) <= 8
    assert run_channel(stream, unit, 0, 16, config).coasted
    period = 21
    while period < 190:
        result = run_channel(stream, unit, 0, period, config)
        period += 16
    assert result.kind == tracker.UPDATE_KIND_TRACKING
    error_hz = tracker.signed(result.report[2], 32) / 2 ** 32 * signals.SAMPLE_RATE - doppler
    assert abs(error_hz) < 20
    assert result.report[0] >> 17 & 1 == 1
    timing = tracker.signed(result.report[1], 32) / 65536
    assert abs(timing - 60.3) < 0.1
