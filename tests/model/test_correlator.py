import numpy as np

from model import correlator


def unit_replica(seed):
    # constant-modulus bins, as a sync sequence has
    rng = np.random.default_rng(seed)
    angles = rng.integers(0, 4, size=512) * np.pi / 2 + np.pi / 4
    return [(int(round(16000 * np.cos(a))), int(round(16000 * np.sin(a)))) for a in angles]


def test_product_formula_and_conjugate():
    sync = [(0, 0)] * 256
    sync[10] = (1000, 2000)
    replica = [(0, 0)] * 512
    replica[256 + 7] = (16384, -8192)
    out = correlator.products(sync, replica, 1, 3)
    # (1000 + 2000j) (16384 + 8192j) / 32768
    assert out[10] == (0, 1250)
    assert all(value == (0, 0) for n, value in enumerate(out) if n != 10)


def test_product_shift_wraps_and_rounds_half_up():
    sync = [(1, 0)] * 256
    replica = [(0, 0)] * 512
    replica[255] = (16384, 0)
    out = correlator.products(sync, replica, 0, -128)
    assert out[127] == (1, 0)
    out = correlator.products(sync, replica, 0, 127)
    assert out[126] == (1, 0)


def test_products_saturate():
    sync = [(-32768, -32768)] * 256
    replica = [(-32768, -32768)] * 512
    out = correlator.products(sync, replica, 0, 0)
    assert out[0] == (32767, 0)
    replica = [(-32768, 32767)] * 512
    out = correlator.products(sync, replica, 0, 0)
    assert out[0][1] == 32767


def test_magnitude_estimate():
    assert correlator.magnitude(3, -4) == 5
    assert correlator.magnitude(-32768, -32768) == 49152
    assert correlator.magnitude(0, 7) == 7
    assert correlator.magnitude(5, 5) == 7


def test_peak_ties_go_to_the_lowest_position():
    outputs = [(0, 0)] * 256
    outputs[200] = (100, 0)
    outputs[37] = (0, -100)
    outputs[90] = (-99, 0)
    assert correlator.peak_search(outputs) == (100, 37, 299)


def test_detection_is_strict():
    assert correlator.detects(100, 6553599, 1)
    assert not correlator.detects(100, 6553600, 1)
    assert correlator.detects(100, 10000, 655)
    assert not correlator.detects(100, 10000, 656)


def test_matching_shift_gives_the_peak_at_the_delay():
    replica = unit_replica(3)
    n = np.arange(256)
    bins = np.array([complex(*replica[256 + m]) for m in range(256)])
    true_shift = -5
    delay = 17
    # a sync spectrum that is sequence 1 shifted by five bins, with a time offset of 17 samples
    received = np.roll(bins, true_shift) * np.exp(-2j * np.pi * n * delay / 256) / 2
    sync = [(int(round(v.real)), int(round(v.imag))) for v in received]
    best = correlator.run_hypothesis(sync, replica, 1, true_shift, 16)
    assert best.position == (256 - delay) % 256 or best.position == delay
    other = correlator.run_hypothesis(sync, replica, 1, true_shift + 1, 16)
    assert best.peak > 4 * other.peak
    assert correlator.detects(best.peak, best.noise_sum, 2000)
    assert not correlator.detects(other.peak, other.noise_sum, 2000)
    assert best.magnitudes[best.position] == best.peak
    assert sum(best.magnitudes) == best.noise_sum


def test_search_steps_shifts_then_sequences_then_wraps():
    search = correlator.Search(shift_min=0xFE, shift_count=3, seq_mask=3)
    order = [(h.seq, h.shift) for h in (search.next_hypothesis() for _ in range(8))]
    assert order == [(0, -2), (0, -1), (0, 0), (1, -2), (1, -1), (1, 0), (0, -2), (0, -1)]


def test_search_skips_disabled_sequence_and_wraps_shift():
    search = correlator.Search(shift_min=126, shift_count=4, seq_mask=2)
    order = [(h.seq, h.shift) for h in (search.next_hypothesis() for _ in range(5))]
    assert order == [(1, 126), (1, 127), (1, -128), (1, -127), (1, 126)]
    assert not correlator.Search(seq_mask=0).has_work()


def test_full_shift_range_when_count_is_zero():
    search = correlator.Search(shift_min=0x80, shift_count=0, seq_mask=1)
    shifts = [search.next_hypothesis().shift for _ in range(257)]
    assert shifts[:2] == [-128, -127] and shifts[255] == 127 and shifts[256] == -128


def test_rate_steps_at_each_sync_job_and_wraps():
    search = correlator.Search(rate_start=0xFFFFFFF0, rate_step=0x10, rate_count=3)
    assert [search.sync_rate() for _ in range(4)] == [(0xFFFFFFF0, 0), (0, 1), (0x10, 2), (0xFFFFFFF0, 0)]
    search = correlator.Search(rate_start=5, rate_step=1, rate_count=0)
    assert [search.sync_rate()[0] for _ in range(2)] == [5, 5]


def outcome(peak, position=77):
    magnitudes = [1] * 256
    magnitudes[position] = peak
    return correlator.HypothesisResult(0, 0, peak, position, sum(magnitudes), magnitudes)


def test_neighbours_follow_a_detection_and_the_search_resumes():
    acquisition = correlator.Acquisition(correlator.Search(shift_min=10, shift_count=4, seq_mask=1), 5000)
    first = acquisition.start(3, 0)
    assert acquisition.result(first, outcome(10)) is None
    second = acquisition.start(4, 0)
    assert acquisition.result(second, outcome(3000)) is None
    assert acquisition.detections == 1
    lower = acquisition.start(5, 0)
    acquisition.sync_started()
    upper = acquisition.start(6, 1)
    assert acquisition.result(lower, outcome(900)) is None
    found = acquisition.result(upper, outcome(700))
    after = acquisition.start(7, 1)
    assert (first.shift, second.shift, lower.shift, upper.shift, after.shift) == (10, 11, 10, 12, 12)
    assert (lower.role, upper.role, after.role) == ("lower", "upper", "regular")
    assert (found.shift, found.position, found.lower, found.upper, found.period) == (11, 77, 900, 700, 4)
    assert found.resync and acquisition.hypotheses == 4
    report = correlator.detection_report(found)
    assert report[0] == 0x2580_0B4D
    assert report[1:] == [3000, 3000 + 255, 900, 700, 4]


def test_a_detection_in_flight_with_pending_neighbours_is_ignored():
    acquisition = correlator.Acquisition(correlator.Search(shift_min=0, shift_count=8, seq_mask=1), 5000)
    first = acquisition.start(1, 0)
    second = acquisition.start(1, 0)
    acquisition.result(first, outcome(3000))
    acquisition.result(second, outcome(3000))
    assert acquisition.detections == 1 and acquisition.hypotheses == 2
    assert acquisition.start(2, 0).role == "lower"


def test_search_example_of_the_acquisition_section():
    # SHIFT_MIN = -2, SHIFT_COUNT = 3, SEQ_MASK = 3; job 7 starts before job 6's result
    acquisition = correlator.Acquisition(correlator.Search(shift_min=0xFE, shift_count=3, seq_mask=3), 5000)
    jobs = []
    for period in range(1, 4):
        jobs.append(acquisition.start(period, 0))
    for job in jobs[:2]:
        acquisition.result(job, outcome(10))
    acquisition.result(jobs[2], outcome(3000, 125))
    jobs.append(acquisition.start(4, 0))
    jobs.append(acquisition.start(5, 0))
    acquisition.result(jobs[3], outcome(800, 125))
    first = acquisition.result(jobs[4], outcome(600, 125))
    jobs.append(acquisition.start(6, 0))
    jobs.append(acquisition.start(7, 0))
    acquisition.result(jobs[5], outcome(3000, 3))
    acquisition.result(jobs[6], outcome(3000, 3))
    jobs.append(acquisition.start(8, 0))
    acquisition.sync_started()
    jobs.append(acquisition.start(9, 0))
    acquisition.result(jobs[7], outcome(100, 3))
    second = acquisition.result(jobs[8], outcome(100, 3))
    jobs.append(acquisition.start(10, 0))
    assert [(j.seq, j.shift) for j in jobs] == [(0, -2), (0, -1), (0, 0), (0, -1), (0, 1), (1, -2), (1, -1),
                                               (1, -3), (1, -1), (1, 0)]
    assert [j.role for j in jobs[3:5]] == ["lower", "upper"] and jobs[6].role == "regular"
    assert (first.shift, first.position, first.lower, first.upper) == (0, 125, 800, 600)
    assert acquisition.detections == 2 and acquisition.hypotheses == 9
    assert correlator.detection_report(second)[0] == 0x25C0FE03


def test_cleared_search_ignores_results_in_flight():
    acquisition = correlator.Acquisition(correlator.Search(shift_min=0, shift_count=4, seq_mask=1), 5000)
    job = acquisition.start(1, 0)
    acquisition.clear(correlator.Search(shift_min=0, shift_count=4, seq_mask=1))
    assert acquisition.result(job, outcome(3000)) is None
    assert acquisition.hypotheses == 0 and acquisition.detections == 0
    assert acquisition.start(2, 0).shift == 0
