from collections import Counter

import pytest

from model import packets, signals, system, tracker

FRAME = 16
PILOTS = list(range(4, 128, 8)) + list(range(132, 256, 8))
SEQUENCES = (signals.sync_sequence(0), signals.sync_sequence(1))


def pilot_map():
    entries = [0] * 1024
    for m in PILOTS:
        entries[m] = 1
    return entries


def emitter(doppler, delay, seq=1, frame_len=FRAME, seed=1):
    return signals.Emitter(frame_len=frame_len, delay=delay, frequency=doppler / signals.SAMPLE_RATE,
                           amplitude=4000, pilot_patterns={0: PILOTS}, symbol_pattern=[None] + [0] * (frame_len - 1),
                           sync_sequences=SEQUENCES, sync_seq=seq, seed=seed)


def registers(frame_len=FRAME, slots=((5, 0),), acq=True, shift=(-3, 8, 2), threshold=1500, sync_offset=40):
    channels = [0] * 16
    valid = 0
    for slot, channel in slots:
        channels[slot] = channel
        valid |= 1 << slot
    low, high = packets.slot_map(channels)
    return [(packets.FRAME, packets.frame(frame_len, sync_offset)), (packets.SLOT_VALID, valid),
            (packets.SLOT_MAP_LO, low), (packets.SLOT_MAP_HI, high),
            (packets.ACQ_SHIFT, packets.acq_shift(*shift)), (packets.ACQ_THRESHOLD, threshold),
            (packets.CTRL, packets.ctrl(run=True, acq_en=acq))]


@pytest.fixture(scope="module")
def tracked():
    doppler = 3000.0
    stream = signals.sample_stream([emitter(doppler, 100.5)], 288 * FRAME * 6, frame_len=FRAME, noise=200)
    control = tracker.control_word(pullin=True, patterns=(1, 0, 0, 0), frame_len=FRAME)
    words = tracker.handover_words(control, freq=signals.hertz_word(doppler + 800), t=100)
    return system.predict(registers(), stream, replica=signals.replica_words(SEQUENCES), pilot_map=pilot_map(),
                          channels={0: words})


def test_pullin_then_slot_updates(tracked):
    results = tracked.results
    periods = sorted(p for c, p in results.channel_reports)
    headers = {p: reports[0][0] for (c, p), reports in results.channel_reports.items()}
    pullin = [p for p in periods if headers[p] >> 18 & 1]
    assert pullin == list(range(1, len(pullin) + 1)) and 2 <= len(pullin) <= 8
    slot_periods = [p for p in periods if p > 12]
    assert slot_periods and all(p % 16 == 5 for p in slot_periods)
    assert all(len(reports) == 1 for reports in results.channel_reports.values())
    assert results.counters["updates"] == len(results.channel_reports)


def test_reports_converge_to_the_signal(tracked):
    last = max(tracked.results.channel_reports)
    report = tracked.results.channel_reports[last][0]
    assert report[0] >> 17 & 1 == 1
    doppler = tracker.signed(report[2], 32) / 2 ** 32 * signals.SAMPLE_RATE
    assert abs(doppler - 3000) < 20
    assert abs(tracker.signed(report[1], 32) / 65536 - 100.5) < 0.1


def test_acquisition_detects_the_sync_symbol(tracked):
    results = tracked.results
    assert results.counters["detections"] >= len(results.detections) >= 3
    for words in results.detections:
        assert words[0] >> 28 == 2 and words[0] >> 24 & 0xF == 5
        assert words[0] >> 22 & 1 == 1
        assert words[0] >> 8 & 0xFF == 0
        assert abs((words[0] & 0xFF) - 92.5) <= 1
        assert words[1] > words[3] and words[1] > words[4]


def test_one_hypothesis_a_period_and_jobs_in_queue_order(tracked):
    results = tracked.results
    kinds = Counter(job.kind for job in results.jobs)
    periods = results.counters["period"]
    assert kinds[system.JOB_SYNC] == periods // FRAME + 1
    assert periods - 3 <= kinds[system.JOB_HYPOTHESIS] <= periods
    assert results.counters["hypotheses"] == kinds[system.JOB_HYPOTHESIS]
    jobs = results.jobs
    for before, after in zip(jobs, jobs[1:]):
        spacing = {system.JOB_CHANNEL: 1024, system.JOB_SYNC: 1152, system.JOB_HYPOTHESIS: 1024}[before.kind]
        assert after.start >= before.start + spacing
        if before.kind == system.JOB_SYNC and after.kind == system.JOB_HYPOTHESIS:
            assert after.start >= before.start + 10 + 1151 + 24


def test_hypothesis_uses_the_spectrum_of_the_latest_sync_job(tracked):
    jobs = tracked.results.jobs
    sync_starts = [job.start for job in jobs if job.kind == system.JOB_SYNC]
    first_hypothesis = min(job.start for job in jobs if job.kind == system.JOB_HYPOTHESIS)
    assert first_hypothesis > sync_starts[0] + tracked.timing.sync_last_write


def test_short_frames_keep_up_with_many_channels():
    frame_len = 5
    emitters = [emitter(1000.0 * c, 20 + 17 * c, frame_len=frame_len, seed=c + 1) for c in range(4)]
    stream = signals.sample_stream(emitters, 288 * frame_len * 8, frame_len=frame_len, noise=100)
    channels = {}
    for c in range(4):
        control = tracker.control_word(patterns=(1, 0, 0, 0), frame_len=frame_len)
        channels[c] = tracker.handover_words(control, freq=signals.hertz_word(1000.0 * c), t=20 + 17 * c)
    slots = [(s, s % 4) for s in range(16)]
    block = system.predict(registers(frame_len, slots), stream, pilot_map=pilot_map(), channels=channels)
    counters = block.results.counters
    assert counters["window_drops"] == 0
    reported = Counter(c for c, p in block.results.channel_reports)
    assert all(count >= counters["period"] // 4 - 1 for count in reported.values())
    for (c, p) in block.results.channel_reports:
        assert p % 4 == c


def test_packets_configure_the_same_block():
    block = system.Block()
    block.apply_packets([packets.register_write(address, value) for address, value in registers()])
    block.apply_packets(packets.replica_packets(signals.replica_words(SEQUENCES)))
    assert block.registers.frame_len == FRAME and block.replica[256] == signals.replica_words(SEQUENCES)[256]
    response = block.apply_packet(packets.register_read(packets.ID, 1))
    assert response == [0x31000028, 0x4D54524B]
    block.apply_packet([packets.header(5, 1, 0, 0), 0])
    assert block.packet_errors == 1


def test_a_detection_reports_its_neighbours():
    stream = signals.sample_stream([emitter(2 * signals.BIN_SPACING, 60, seq=0)], 288 * FRAME * 3,
                                   frame_len=FRAME, noise=200)
    block = system.predict(registers(slots=(), shift=(0, 4, 1)), stream, replica=signals.replica_words(SEQUENCES))
    assert block.results.detections
    for words in block.results.detections:
        assert words[0] >> 8 & 0xFF == 2
        assert words[3] < words[1] and words[4] < words[1]


def test_hypothesis_after_a_sync_job_waits_for_the_last_sync_write():
    # a late sync window ends after the tick that gives the next hypothesis credit
    stream = signals.sample_stream([emitter(0, 250, frame_len=5)], 288 * 5 * 3, frame_len=5, noise=200)
    block = system.predict(registers(5, slots=(), sync_offset=287), stream, replica=signals.replica_words(SEQUENCES))
    pairs = [(a, b) for a, b in zip(block.results.jobs, block.results.jobs[1:]) if a.kind == system.JOB_SYNC]
    gaps = [b.start - a.start for a, b in pairs if b.kind == system.JOB_HYPOTHESIS]
    # job_start 24 cycles after the sync job's last slot, which is slot 1,151 at 10 cycles after its start
    assert gaps and min(gaps) == 10 + 1151 + 24


@pytest.mark.parametrize("timings", [[20 + 17 * c for c in range(16)], [287] * 16, [287, 0] * 8])
def test_full_load_at_five_symbols_keeps_up(timings):
    frame_len = 5
    stream = signals.sample_stream([], 288 * frame_len * 10, frame_len=frame_len, noise=500)
    channels = {}
    for c in range(16):
        control = tracker.control_word(frame_len=frame_len)
        channels[c] = tracker.handover_words(control, t=timings[c])
    replica = signals.replica_words(SEQUENCES)
    block = system.predict(registers(frame_len, [(s, s) for s in range(16)], sync_offset=192, threshold=60000),
                           stream, replica=replica, pilot_map=pilot_map(), channels=channels)
    counters = block.results.counters
    assert counters["window_drops"] == 0
    jobs = block.results.jobs
    # whole frames after the first two
    first = 2 * frame_len
    last = counters["period"] // frame_len * frame_len
    channel_jobs = [j for j in jobs if j.kind == system.JOB_CHANNEL and first <= j.period < last]
    assert len(channel_jobs) == last - first
    assert sorted(j.period for j in channel_jobs) == list(range(first, last))
    hypotheses = [j for j in jobs if j.kind == system.JOB_HYPOTHESIS]
    assert len(hypotheses) >= counters["period"] - 2
    assert block.credits_peak <= 2


def test_a_write_to_a_channel_in_flight_waits_for_its_write_back():
    stream = signals.sample_stream([emitter(0.0, 50)], 288 * FRAME * 4, frame_len=FRAME, noise=200)
    control = tracker.control_word(patterns=(1, 0, 0, 0), frame_len=FRAME)
    channels = {0: tracker.handover_words(control, t=50)}
    config = dict(replica=signals.replica_words(SEQUENCES), pilot_map=pilot_map(), channels=channels)
    first = system.predict(registers(acq=False), stream, **config)
    job = [j for j in first.results.jobs if j.kind == system.JOB_CHANNEL][1]
    # switch the channel off 200 cycles into its job, while its update is pending
    write = (job.start + 200) // 8, packets.TARGET_CHAN_STATE, 0, 0
    second = system.predict(registers(acq=False), stream, writes=[write], **config)
    periods = sorted(p for _, p in second.results.channel_reports)
    assert periods[-1] == job.period
    assert second.results.channel_reports[(0, job.period)] == first.results.channel_reports[(0, job.period)]
    assert not second.tracker.active[0]
    # the same write before the NCO answer drops the job
    early = (job.start - 2000) // 8, packets.TARGET_CHAN_STATE, 0, 0
    third = system.predict(registers(acq=False), stream, writes=[early], **config)
    assert (0, job.period) not in third.results.channel_reports


def test_a_pullin_ended_by_the_host_leaves_a_gap_of_period_ticks():
    # hypothesis jobs carry the current period, so a job of an older window starts after the latest one
    frame_len = 5
    ended, waiting = 2, 6
    emitters = [emitter(6000.0, 200.3, frame_len=frame_len, seed=3),
                emitter(-4000.0, 120.3, frame_len=frame_len, seed=4)]
    stream = signals.sample_stream(emitters, 288 * frame_len * 7, frame_len=frame_len, noise=200)
    channels = {}
    for channel, hertz, t in ((ended, 6000.0 + 9000.0, 200), (waiting, -4000.0 + 200.0, 120)):
        control = tracker.control_word(pullin=True, patterns=(1, 0, 0, 0), frame_len=frame_len)
        channels[channel] = tracker.handover_words(control, freq=signals.hertz_word(hertz), t=t, ref_period=1)
    config = dict(replica=signals.replica_words(SEQUENCES), pilot_map=pilot_map(), channels=channels)
    chosen = registers(frame_len, slots=((12, waiting),))
    first = system.predict(chosen, stream, **config)
    job = [j for j in first.results.jobs if j.kind == system.JOB_CHANNEL and j.channel == ended][1]
    clear = (job.start + 700) // 8, packets.TARGET_CHAN_STATE, 16 * ended, 0
    block = system.predict(chosen, stream, writes=[clear], **config)

    reports = [(time, words) for time, words in block.results.reports if words[0] >> 28 == packets.REPORT_CHANNEL]
    end_time, last = [(time, words) for time, words in reports if words[0] >> 20 & 0xF == ended][-1]
    assert last[0] & 0xFFFF == job.period and last[0] >> 18 & 1
    latest = max(j.period for j in block.results.jobs if j.start <= end_time)
    assert any(j.start > end_time and j.period < latest for j in block.results.jobs)
    pulled = [words[0] & 0xFFFF for _, words in reports if words[0] >> 20 & 0xF == waiting and words[0] >> 18 & 1]
    # the gap passes at the 17th tick after the end, whose request still goes to the slot
    assert pulled[0] == end_time // (8 * 288) + 19
    assert pulled[0] >= job.period + 18


def test_an_update_takes_the_track_registers_once():
    stream = signals.sample_stream([emitter(3000.0, 50.3)], 288 * FRAME * 3, frame_len=FRAME, noise=200)
    control = tracker.control_word(patterns=(1, 0, 0, 0), frame_len=FRAME)
    channels = {0: tracker.handover_words(control, freq=signals.hertz_word(3000.0), t=50, ref_period=5)}
    chosen = registers(acq=False)
    base = system.predict(chosen, stream, pilot_map=pilot_map(), channels=channels)
    job = [j for j in base.results.jobs if j.kind == system.JOB_CHANNEL][1]
    read = job.start + base.timing.readout_last + base.timing.update_read

    def reports_with_kp4_from(cycle):
        write = cycle // 8, packets.TARGET_REGISTERS, packets.TRACK_GAINS, 4
        block = system.predict(chosen, stream, writes=[write], pilot_map=pilot_map(), channels=channels)
        return [block.results.channel_reports[(0, period)][0] for period in (job.period, job.period + 16)]

    unchanged = [base.results.channel_reports[(0, period)][0] for period in (job.period, job.period + 16)]
    early = reports_with_kp4_from(job.start - 1000)
    before = reports_with_kp4_from(read - 80)
    during = reports_with_kp4_from(read + 80)
    assert before[0] == early[0] != unchanged[0]
    # a write after the update has read the registers waits for the next update
    assert during[0] == unchanged[0] and during[1] != unchanged[1]
