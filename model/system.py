"""Whole-block model: configuration and a sample stream in, reports and counters out.

Capture, the sequencer and the engine queue are followed at job granularity on a cycle time line, so
that every job sees the state (window contents, NCO values, sync spectrum, tracker words) that it
sees in the block. The datapath of each job is bit-accurate.
"""
import heapq
from dataclasses import dataclass, field

from . import arith, capture, correlator, fft, packets, rotator, tracker

JOB_CHANNEL = "channel"
JOB_SYNC = "sync"
JOB_HYPOTHESIS = "hypothesis"


@dataclass
class Timing:
    """Cycle offsets of the events that the model places on its time line.

    Engine figures count from the job_start cycle and are the transform engine section's. The others
    are the capture, correlator and tracker latencies, within the bounds that their sections give.
    """
    sample_cycles: int = 8
    tick_delay: int = 2
    channel_done_delay: int = 4
    sync_done_delay: int = 6
    nco_takeup: int = 2
    nco_answer: int = 24
    coast_delay: int = 8
    coast_update: int = 150
    start_to_slot: int = 10
    channel_spacing: int = 1024
    sync_spacing: int = 1152
    hypothesis_spacing: int = 1024
    sync_last_slot: int = 1161
    readout_last: int = 1165
    readout_busy_end: int = 1167
    ramp_extra: int = 7
    sync_last_write: int = 1169
    sync_gap: int = 24
    slot_release: int = 137
    peak_delay: int = 23
    update_read: int = 16
    update_delay: int = 300
    credit_max: int = 3


@dataclass
class Job:
    kind: str
    start: int
    period: int
    channel: int = -1
    slot: int = -1
    window: object = None
    nco: tuple = None
    hypothesis: object = None
    rate: int = 0


@dataclass
class Window:
    first: int
    sync: bool
    channel: int
    period: int
    offset: int
    start_index: int = 0
    slot: int = -1
    done: int = 0


@dataclass
class Results:
    channel_reports: dict = field(default_factory=dict)
    reports: list = field(default_factory=list)
    detections: list = field(default_factory=list)
    jobs: list = field(default_factory=list)
    counters: dict = field(default_factory=dict)
    read_responses: list = field(default_factory=list)


class Block:
    """Mouflon-TRK as seen at its sample input and packet ports."""

    def __init__(self, timing=None, width=None):
        self.timing = timing or Timing()
        self.width = arith.width_or_default(width)
        self.registers = packets.Registers()
        self.replica = [(0, 0)] * 512
        self.tracker = tracker.Tracker()
        self.packet_errors = 0
        self.results = Results()
        self.reset_dsp()

    # configuration
    def write(self, target, address, value):
        if target == packets.TARGET_REGISTERS:
            self.write_register(address, value)
        elif target == packets.TARGET_REPLICA:
            self.replica[address % 512] = arith.unpack(value)
        elif target == packets.TARGET_PILOT_MAP:
            self.tracker.write_pilot_map(address % 1024, value)
        else:
            self.write_state(address % 256, value)

    def write_register(self, address, value):
        was_acq = self.registers.acq_en
        was_run = self.registers.run
        self.registers.write(address, value)
        if address in (packets.ACQ_SHIFT, packets.ACQ_RATE_START, packets.ACQ_RATE_STEP,
                       packets.ACQ_RATE_COUNT, packets.ACQ_THRESHOLD):
            self.refresh_search()
        if was_acq and not self.registers.acq_en:
            self.clear_acquisition()
        if was_run and not self.registers.run:
            self.stop_running()

    def write_state(self, address, value):
        channel = address >> 4
        if channel in self.in_flight:
            self.tracker.held.setdefault(channel, {})[address & 0xF] = value & arith.MASK32
        else:
            self.tracker.write(address, value)

    def apply_packet(self, words):
        """Apply one configuration packet; returns the read response for a read."""
        packet = packets.check_packet(words)
        if packet.error:
            self.packet_errors += 1
            return None
        if packet.header.opcode == packets.OPCODE_READ:
            self.update_status()
            values = [self.registers.read((packet.header.address + i) & 0xFFFF)
                      for i in range(packet.header.count)]
            response = packets.read_response(words[0], values)
            self.results.read_responses.append(response)
            return response
        for target, address, value in packets.write_operations(packet):
            self.write(target, address, value)
        return None

    def apply_packets(self, packet_list):
        for words in packet_list:
            self.apply_packet(words)

    # acquisition settings
    def make_search(self):
        return correlator.Search(*self.search_settings())

    def search_settings(self):
        r = self.registers.values
        shift = r[packets.ACQ_SHIFT]
        return (shift & 0xFF, shift >> 8 & 0xFF, shift >> 16 & 3, r[packets.ACQ_RATE_START],
                r[packets.ACQ_RATE_STEP], r[packets.ACQ_RATE_COUNT])

    def refresh_search(self):
        """Settings are used as they stand, the search position and rate index are kept."""
        if self.acquisition is None:
            self.acquisition = correlator.Acquisition(self.make_search(), 0)
        self.acquisition.search.configure(*self.search_settings())
        self.acquisition.threshold = self.registers.values[packets.ACQ_THRESHOLD]

    def clear_acquisition(self):
        self.acquisition_epoch += 1
        self.acquisition.clear(self.make_search())
        self.spectrum = None
        self.spectrum_seen = False
        self.credits = 0

    # reset of the clk_dsp domain
    def reset_dsp(self):
        self.now = 0
        self.events = []
        self.order = 0
        self.time_base = None
        self.pending_windows = []
        self.open_windows = []
        self.slots = capture.SlotPool()
        self.queue = []
        self.credits = 0
        self.credits_peak = 0
        self.spectrum = None
        self.spectrum_seen = False
        self.spectrum_rate_index = 0
        self.rewriting = False
        self.engine_free = 0
        self.wakes = set()
        self.last_kind = None
        self.rotator_free_at = 0
        self.sync_gap_choice = 0
        self.in_flight = {}
        self.nco_held = None
        self.nco_pending = None
        self.nco_scheduled = False
        self.waiting_coasts = []
        self.acquisition = None
        self.acquisition_epoch = 0
        self.refresh_search()
        self.stream = []

    def stop_running(self):
        """RUN low: the time base unlocks, unfinished windows, the queue and the credits are cleared."""
        self.time_base = None
        self.pending_windows = []
        self.open_windows = []
        self.queue = []
        self.credits = 0
        self.spectrum_seen = False
        if self.nco_held is not None:
            # the held answer is handed back, and its channel leaves flight
            self.end_flight(self.nco_held[0].channel)
        self.nco_held = None
        for slot in range(capture.WINDOW_SLOTS):
            self.slots.release(slot)

    # event queue
    def at(self, time, action, *args):
        heapq.heappush(self.events, (time, self.order, action, args))
        self.order += 1

    def run_until(self, time):
        while self.events and self.events[0][0] < time:
            event_time, _, action, args = heapq.heappop(self.events)
            self.now = max(self.now, event_time)
            action(*args)
        self.now = max(self.now, time)

    # samples
    def run(self, stream, writes=(), first_cycle=0):
        """Run a stream of (i, q, mark) samples, one every 8 cycles from first_cycle.

        writes holds (sample index, target, address, value) or (sample index, packet words), applied
        just before that sample. Returns the Results, which also stay in self.results.
        """
        self.stream = stream
        timed = sorted(writes, key=lambda w: w[0])
        next_write = 0
        for index, (i, q, mark) in enumerate(stream):
            time = first_cycle + self.timing.sample_cycles * index
            self.run_until(time)
            while next_write < len(timed) and timed[next_write][0] <= index:
                entry = timed[next_write]
                if len(entry) == 2:
                    self.apply_packet(entry[1])
                else:
                    self.write(*entry[1:])
                next_write += 1
            self.sample(index, mark, time)
        self.run_until(first_cycle + self.timing.sample_cycles * len(stream) + 20000)
        self.update_status()
        return self.results

    def sample(self, index, mark, time):
        if not self.registers.run:
            return
        if self.time_base is None:
            if not mark:
                return
            self.time_base = capture.TimeBase(self.frame_len())
            self.lock_index = index
            self.time_base.sample(True)
            self.locked(time)
            return
        restarted = self.time_base.sample(mark)
        if restarted:
            self.lock_index = index
            self.drop_windows()
            self.locked(time)
            return
        self.count_sample(time)

    def frame_len(self):
        return max(self.registers.frame_len, 1)

    def locked(self, time):
        self.period_tick(0, time)
        self.window_samples(time)

    def drop_windows(self):
        for window in self.open_windows:
            self.slots.release(window.slot)
        self.open_windows = []
        self.pending_windows = []

    def count_sample(self, time):
        if self.time_base.offset == 0:
            self.period_tick(self.time_base.period, time)
        self.window_samples(time)

    def window_samples(self, time):
        count = self.time_base.count
        # channel windows take their slots before a sync window that starts on the same sample
        for window in sorted(self.pending_windows, key=lambda w: w.sync):
            if window.first == count:
                self.pending_windows.remove(window)
                window.slot = self.slots.take()
                if window.slot >= 0:
                    self.open_windows.append(window)
        for window in list(self.open_windows):
            if count == window.first + capture.WINDOW_SAMPLES - 1:
                self.open_windows.remove(window)
                delay = self.timing.sync_done_delay if window.sync else self.timing.channel_done_delay
                self.at(time + delay, self.window_done, window)

    # sequencer
    def period_tick(self, period, time):
        frame_len = self.frame_len()
        if period % frame_len == 0:
            first = capture.SYMBOL_SAMPLES * period + self.registers.sync_offset
            self.pending_windows.append(Window(first, True, 0, period, 0, self.lock_index + first))
        tick = time + self.timing.tick_delay
        self.at(tick, self.sequencer_tick, period)

    def sequencer_tick(self, period):
        r = self.registers
        # hypothesis credit
        if r.acq_en and (self.spectrum_seen or self.acquisition_ready()):
            self.credits = min(self.credits + 1, self.timing.credit_max)
            self.credits_peak = max(self.credits_peak, self.credits)
        # window request for the next period
        next_period = period + 1
        update_slot = next_period % 16
        map_channel = r.slot_channel(update_slot)
        map_ok = (r.slot_valid >> update_slot & 1) == 1 and self.tracker.active[map_channel]
        pullin = self.tracker.pullin_channel
        channel = pullin if pullin is not None else map_channel
        if pullin is not None or map_ok:
            offset = self.tracker.offset[channel]
            first = capture.SYMBOL_SAMPLES * next_period + offset + capture.PREFIX_SAMPLES
            self.pending_windows.append(Window(first, False, channel, next_period, offset,
                                               self.lock_index + first))
        if pullin is not None and map_ok and map_channel != pullin:
            self.at(self.now + self.timing.coast_delay, self.coast, map_channel, next_period)
        # the pull-in gap counts this tick only once the request above has seen the pull-in as it was
        self.tracker.period_tick()
        self.engine_try()

    def acquisition_ready(self):
        return (self.registers.acq_en and self.spectrum is not None and not self.rewriting
                and self.acquisition.search.has_work())

    def coast(self, channel, period):
        """Coast request taken: the channel is in flight until the coast's write-back."""
        if channel in self.in_flight:
            self.waiting_coasts.append((channel, period))
            return
        self.in_flight[channel] = period
        result = self.tracker.coast(channel, period, self.tracker_settings(), apply=False)
        self.at(self.now + self.timing.coast_update, self.update_written, channel, result)

    def end_flight(self, channel):
        """Write-back done: held writes follow, then waiting requests for the channel are taken up."""
        self.in_flight.pop(channel, None)
        for word, value in sorted(self.tracker.held.pop(channel, {}).items()):
            self.tracker.write(16 * channel + word, value)
        for waiting in list(self.waiting_coasts):
            if waiting[0] == channel:
                self.waiting_coasts.remove(waiting)
                self.coast(*waiting)
                break
        self.try_nco_takeup()
        self.engine_try()

    def window_done(self, window):
        window.done = self.now
        self.queue.append(window)
        self.fetch_nco()
        self.engine_try()

    def fetch_nco(self):
        """Ask the tracker for the NCO of the oldest channel window, ahead of its job."""
        if self.nco_pending is not None or self.nco_held is not None:
            return
        channel_windows = [w for w in self.queue if not w.sync]
        if not channel_windows:
            return
        self.nco_pending = channel_windows[0]
        self.nco_scheduled = False
        self.try_nco_takeup()

    def try_nco_takeup(self):
        window = self.nco_pending
        if window is None or self.nco_scheduled or window.channel in self.in_flight:
            return
        self.nco_scheduled = True
        self.at(self.now + self.timing.nco_takeup, self.nco_takeup, window)

    def nco_takeup(self, window):
        self.nco_scheduled = False
        if window.channel in self.in_flight:
            return
        self.in_flight[window.channel] = window.period
        values = self.tracker.nco(window.channel, window.period)
        self.at(self.now + self.timing.nco_answer, self.nco_answer, window, values)

    def nco_answer(self, window, values):
        self.nco_pending = None
        if window not in self.queue:
            # the queue was cleared: the answer is handed back, and its channel leaves flight
            self.end_flight(window.channel)
            self.fetch_nco()
            return
        self.nco_held = (window, values)
        self.engine_try()

    # engine
    def hypothesis_due(self):
        return self.credits > 0 and self.acquisition_ready()

    def wake_at(self, time):
        if time not in self.wakes:
            self.wakes.add(time)
            self.at(time, self.engine_wake, time)

    def engine_wake(self, time):
        self.wakes.discard(time)
        self.engine_try()

    def choose(self):
        """The queue rules: (kind, window) to start, or the cycle to look again."""
        sync_windows = [w for w in self.queue if w.sync]
        channel_windows = [w for w in self.queue if not w.sync]
        if self.last_kind == JOB_CHANNEL and self.hypothesis_due():
            return (JOB_HYPOTHESIS, None), None
        if self.last_kind == JOB_CHANNEL and self.now < self.rotator_free_at:
            return None, self.rotator_free_at
        if sync_windows:
            return (JOB_SYNC, sync_windows[0]), None
        if channel_windows:
            held = self.nco_held is not None and self.nco_held[0] is channel_windows[0]
            return ((JOB_CHANNEL, channel_windows[0]) if held else None), None
        if self.hypothesis_due():
            if self.last_kind == JOB_SYNC and self.now < self.sync_gap_choice:
                return None, self.sync_gap_choice
            return (JOB_HYPOTHESIS, None), None
        return None, None

    def engine_try(self):
        """Choose a job a cycle ahead; it starts in the next cycle, once the engine is ready."""
        if self.time_base is None:
            return
        if self.now < self.engine_free - 1:
            self.wake_at(self.engine_free - 1)
            return
        choice, wait = self.choose()
        if wait is not None:
            self.wake_at(wait)
        elif choice is not None:
            self.start_job(*choice)

    def start_job(self, kind, window):
        t = self.timing
        start = self.now + 1
        spacing = {JOB_CHANNEL: t.channel_spacing, JOB_SYNC: t.sync_spacing, JOB_HYPOTHESIS: t.hypothesis_spacing}
        self.engine_free = start + spacing[kind]
        self.last_kind = kind
        period = window.period if kind == JOB_CHANNEL else self.time_base.period
        job = Job(kind, start, period)
        self.results.jobs.append(job)
        self.tracker.job_started(period)

        if kind == JOB_CHANNEL:
            self.queue.remove(window)
            _, nco = self.nco_held
            self.nco_held = None
            job.channel = window.channel
            job.slot = window.slot
            job.window = window
            job.nco = nco
            self.rotator_free_at = max(start + t.readout_busy_end, start + t.readout_last + t.ramp_extra)
            pattern = self.tracker.pattern_of_job(window.channel, window.period)
            pilots = self.tracker.pilots_of(pattern)
            bins = self.channel_bins(window, nco)
            self.at(start + t.readout_last + t.update_read, self.channel_update, window, bins, pilots)
            self.at(start + t.slot_release, self.slots.release, window.slot)
            self.fetch_nco()
        elif kind == JOB_SYNC:
            self.queue.remove(window)
            job.slot = window.slot
            job.window = window
            if self.registers.acq_en:
                rate, rate_index = self.acquisition.search.sync_rate()
            else:
                rate, rate_index = self.acquisition.search.rate_start, 0
            job.rate = rate
            self.acquisition.sync_started()
            self.rewriting = True
            spectrum = self.sync_spectrum(window, rate)
            self.sync_gap_choice = start + t.sync_last_slot + t.sync_gap - 1
            epoch = self.acquisition_epoch if self.registers.acq_en else None
            self.at(start + t.sync_last_write + 1, self.spectrum_written, spectrum, rate_index, epoch)
            self.at(start + t.slot_release, self.slots.release, window.slot)
        else:
            self.credits -= 1
            hypothesis = self.acquisition.start(period, self.spectrum_rate_index)
            job.hypothesis = hypothesis
            outcome = correlator.run_hypothesis(self.spectrum, self.replica, hypothesis.seq, hypothesis.shift,
                                                self.width)
            self.at(start + t.readout_last + t.peak_delay, self.hypothesis_result, hypothesis, outcome)
        self.engine_try()

    def window_pairs(self, window):
        first = window.start_index
        return [self.stream[first + n][:2] for n in range(capture.WINDOW_SAMPLES)]

    def channel_bins(self, window, nco):
        phase, freq, rate, tau = nco
        real, imag = arith.to_arrays(self.window_pairs(window))
        real, imag = rotator.rotate_arrays(real, imag, phase, freq, rate, self.width)
        real, imag = fft.transform_arrays(real, imag, False, self.width)
        return arith.to_pairs(*rotator.ramp_arrays(real, imag, tau, self.width))

    def sync_spectrum(self, window, rate):
        real, imag = arith.to_arrays(self.window_pairs(window))
        real, imag = rotator.rotate_arrays(real, imag, 0, 0, rate, self.width)
        return arith.to_pairs(*fft.transform_arrays(real, imag, False, self.width))

    def spectrum_written(self, spectrum, rate_index, epoch):
        self.rewriting = False
        if epoch is not None and epoch == self.acquisition_epoch:
            self.spectrum = spectrum
            self.spectrum_rate_index = rate_index
            self.spectrum_seen = True
        self.engine_try()

    def hypothesis_result(self, hypothesis, outcome):
        detection = self.acquisition.result(hypothesis, outcome)
        if detection is not None:
            words = correlator.detection_report(detection)
            self.results.detections.append(words)
            self.results.reports.append((self.now, words))
        self.engine_try()

    # tracker
    def tracker_settings(self):
        v = self.registers.values
        return tracker.settings(v[packets.TRACK_GAINS], v[packets.TRACK_AIDING], v[packets.TRACK_LOCK],
                                v[packets.TRACK_PULLIN])

    def channel_update(self, window, bins, pilots):
        """The tracker reads the channel after the readout; the write-back follows later."""
        result = self.tracker.channel_update(window.channel, window.period, bins, pilots, self.tracker_settings(),
                                             apply=False)
        delay = self.timing.update_delay - self.timing.update_read
        self.at(self.now + delay, self.update_written, window.channel, result)

    def update_written(self, channel, result):
        self.tracker.apply(result)
        if result is not None:
            self.emit_channel_report(result)
        self.end_flight(channel)

    def emit_channel_report(self, result):
        key = (result.channel, result.period)
        self.results.channel_reports.setdefault(key, []).append(result.report)
        self.results.reports.append((self.now, result.report))

    # counters
    def update_status(self):
        status = self.registers.status
        status[packets.STATUS] = int(self.time_base is not None)
        status[packets.PERIOD] = self.time_base.period if self.time_base else 0
        status[packets.UPDATES] = self.tracker.updates
        status[packets.HYPOTHESES] = self.acquisition.hypotheses if self.acquisition else 0
        status[packets.DETECTIONS] = self.acquisition.detections if self.acquisition else 0
        status[packets.WINDOW_DROPS] = self.slots.drops
        status[packets.REPORT_DROPS] = 0
        status[packets.PACKET_ERRORS] = self.packet_errors
        self.results.counters = {name: self.registers.read(address) for name, address in COUNTER_NAMES.items()}


COUNTER_NAMES = {
    "locked": packets.STATUS,
    "period": packets.PERIOD,
    "updates": packets.UPDATES,
    "hypotheses": packets.HYPOTHESES,
    "detections": packets.DETECTIONS,
    "window_drops": packets.WINDOW_DROPS,
    "report_drops": packets.REPORT_DROPS,
    "packet_errors": packets.PACKET_ERRORS,
}


def configuration_packets(registers, replica=None, pilot_map=None, channels=None):
    """Configuration packets in the order the block should get them: memories, channels, registers.

    registers is a list of (address, value) written in order, replica 512 (i, q) bins, pilot_map
    1,024 entries, channels a dict of channel -> 16 state words. A channel's words 1 to 10 go before
    its CONTROL word, in a packet of their own, as the tracker section's Hand-over asks.
    """
    loads = []
    if replica is not None:
        loads += packets.replica_packets(replica)
    if pilot_map is not None:
        for pattern in range(4):
            loads += packets.pilot_map_packets(pattern, pilot_map[256 * pattern:256 * pattern + 256])
    for channel, words in sorted((channels or {}).items()):
        loads += packets.channel_state_packets(channel, words[1:11], first=1)
        loads += packets.channel_state_packets(channel, words[:1])
    for address, value in registers:
        loads.append(packets.register_write(address, value))
    return loads


def predict(registers, stream, replica=None, pilot_map=None, channels=None, writes=(), timing=None, width=None):
    """Run the block on a stream after loading the configuration_packets of the same arguments."""
    block = Block(timing, width)
    block.apply_packets(configuration_packets(registers, replica, pilot_map, channels))
    block.run(stream, writes)
    return block
