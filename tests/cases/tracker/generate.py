#!/usr/bin/env python3
"""Pilot tracker unit cases: events for the testbench and the model's expected results.

The channels see a synthetic pilot signal whose carrier, Doppler, Doppler rate
and delay are known, so the generator also checks that the model's loops
converge on it; the testbench checks the RTL against the model bit for bit.
"""
import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import fft  # noqa: E402
from model import tracker as trk  # noqa: E402

SAMPLE_RATE = 10.24e6
CARRIER = 11.7e9
MASK32 = 0xFFFFFFFF

# testbench event codes, 8 words an event
EVENT_END = 0
EVENT_REGISTER = 1
EVENT_MAP = 2
EVENT_STATE = 3
EVENT_NCO = 4
EVENT_JOB = 5
EVENT_COAST = 6
EVENT_PULLIN = 7
EVENT_CHANNEL = 8
EVENT_OTHER_JOB = 9
EVENT_DUMP = 10
EVENT_SWEEP = 11
EVENT_SWITCH_DURING_SCAN = 12
EVENT_TICK = 13

NONE = MASK32
JOB_OVERLAP = 1


class Emitter:
    def __init__(self):
        self.events = []
        self.bins = []
        self.reports = []
        self.dumps = []

    def event(self, code, *args):
        words = [code] + [a & MASK32 for a in args]
        assert len(words) <= 8, words
        self.events.append(words + [0] * (8 - len(words)))

    def bin_block(self, bins):
        """Bins in readout order: word w gives bin k = bitrev7(w), then bin k + 128."""
        index = len(self.bins)
        words = []
        for k in fft.readout_order():
            for m in (k, k + 128):
                i, q = bins[m]
                words.append((i & 0xFFFF) << 16 | (q & 0xFFFF))
        self.bins.append(words)
        return index

    def report(self, words):
        self.reports.append(list(words))
        return len(self.reports) - 1

    def dump(self, words):
        self.dumps.append([w & MASK32 for w in words])
        return len(self.dumps) - 1


class Satellite:
    """Carrier phase, frequency and delay of one synthetic signal, by receiver sample."""

    def __init__(self, doppler, rate, delay, phase, amplitude, noise, entries, seed):
        self.f0 = doppler / SAMPLE_RATE
        self.r0 = rate / SAMPLE_RATE / SAMPLE_RATE
        self.delay0 = delay
        self.phase0 = phase
        self.amplitude = amplitude
        self.noise = noise
        self.entries = entries
        self.rng = random.Random(seed)

    def phase(self, n):
        return self.phase0 + self.f0 * n + 0.5 * self.r0 * n * n

    def freq(self, n):
        return self.f0 + self.r0 * n

    def delay(self, n):
        # the symbol arrives earlier as the range shrinks, by the Doppler over the carrier
        return self.delay0 - (self.f0 * SAMPLE_RATE / CARRIER) * n - 0.5 * (self.r0 * SAMPLE_RATE / CARRIER) * n * n

    def bins(self, pattern, start, nco_phase, nco_freq, window_timing):
        """Ramped bins of a window whose first sample is start, natural order."""
        theta = self.phase(start) - nco_phase / 2 ** 32
        offset = self.freq(start) - trk.signed(nco_freq, 32) / 2 ** 32
        # a delay past the symbol boundary belongs to the next or the previous period
        residual = (self.delay(start) - window_timing + 144) % 288 - 144
        loss = math.sin(math.pi * offset * 256) / (math.pi * offset * 256) if offset else 1.0
        entries = pattern if pattern is not None else [0] * 256
        out = []
        for m in range(256):
            ms = m if m < 128 else m - 256
            if entries[m] & 1:
                value = 1j ** (entries[m] >> 1 & 3)
            else:
                value = complex(self.rng.choice((1, -1)), self.rng.choice((1, -1))) / math.sqrt(2)
            angle = 2 * math.pi * (theta + offset * 127.5 - ms * residual / 256)
            x = self.amplitude * loss * value * complex(math.cos(angle), math.sin(angle))
            x += self.noise * complex(self.rng.gauss(0, 1), self.rng.gauss(0, 1))
            out.append((clip(x.real), clip(x.imag)))
        return out


def clip(value):
    return max(-32768, min(32767, int(round(value))))


def pattern_entries(step, first=-100, last=100, seed=1, skip_zero=True):
    rng = random.Random(seed)
    entries = [0] * 256
    for ms in range(first, last + 1, step):
        if skip_zero and ms == 0:
            continue
        entries[ms % 256] = 1 | rng.randrange(4) << 1
    return entries


class Scenario:
    """Drives the model as the sequencer would and records events and expectations."""

    def __init__(self, out, config_words=(0, 0, 0, 0)):
        self.out = out
        self.model = trk.Tracker()
        self.registers = list(config_words)
        self.config = trk.settings(*self.registers)
        self.satellites = {}
        self.log = []

    def register(self, index, value):
        self.registers[index] = value
        self.config = trk.settings(*self.registers)
        self.out.event(EVENT_REGISTER, index, value)

    def map_pattern(self, pattern, entries):
        for m, entry in enumerate(entries):
            self.model.write_pilot_map(256 * pattern + m, entry)
            self.out.event(EVENT_MAP, 256 * pattern + m, entry)

    def write_state(self, chan, word, value):
        self.model.write(16 * chan + word, value)
        self.out.event(EVENT_STATE, 16 * chan + word, value)

    def write_channel(self, chan, words):
        for word in range(1, 16):
            self.write_state(chan, word, words[word])
        self.write_state(chan, 0, words[0])

    def nco(self, chan, period):
        answer = self.model.nco(chan, period)
        self.out.event(EVENT_NCO, chan, period, *answer)
        return answer

    def other_job(self, period):
        self.model.job_started(period)
        self.out.event(EVENT_OTHER_JOB, period)

    def ticks(self, count):
        """Period ticks of the time base, which count the pull-in gap."""
        for _ in range(count):
            self.model.period_tick()
        self.out.event(EVENT_TICK, count)

    def job(self, chan, period, flags=0, delay=0):
        """One channel job: NCO answer, job start, readout and the update's report."""
        answer = self.nco(chan, period)
        self.model.job_started(period)
        words = self.model.state[chan]
        pattern = self.model.pattern_of_job(chan, period)
        entries = self.model.pilot_map[256 * pattern:256 * pattern + 256]
        pilots = self.model.pilots_of(pattern)
        t = trk.integer_timing(words)
        start = 288 * period + t + 32
        window_timing = t + trk.signed(answer[3], 16) / 65536
        sat = self.satellites.get(chan)
        if sat is None:
            bins = [(0, 0)] * 256
        else:
            bins = sat.bins(entries, start, answer[0] + ((trk.nco_at(words, period)[0] >> 32) << 32),
                            answer[1], window_timing)
        block = self.out.bin_block(bins)
        result = self.model.channel_update(chan, period, bins, pilots, self.config)
        report = NONE if result is None else self.out.report(result.report)
        self.out.event(EVENT_JOB, chan, period, block, report, flags, delay)
        if result is not None and sat is not None:
            self.log_truth(chan, result, start, sat)
        return result

    def coast(self, chan, period):
        result = self.model.coast(chan, period, self.config)
        report = NONE if result is None else self.out.report(result.report)
        self.out.event(EVENT_COAST, chan, period, report)
        return result

    def expect_pullin(self):
        chan = self.model.pullin_channel
        self.out.event(EVENT_PULLIN, int(chan is not None), chan or 0)

    def expect_channel(self, chan):
        self.out.event(EVENT_CHANNEL, int(self.model.active[chan]), chan, self.model.offset[chan])

    def dump(self, chan):
        self.out.event(EVENT_DUMP, chan, self.out.dump(self.model.state[chan]))

    def log_truth(self, chan, result, start, sat):
        report = result.report
        freq_error = (trk.signed(report[2], 32) / 2 ** 32 - sat.freq(start)) * SAMPLE_RATE
        phase = ((report[3] << 32 | report[4]) / 2 ** 32 - sat.phase(start) + 0.5) % 1 - 0.5
        delay_error = (trk.signed(report[1], 32) / 65536 - sat.delay(start) + 144) % 288 - 144
        self.log.append((chan, result.period, result.kind, freq_error, phase, delay_error, report[0] >> 16 & 0xF))


def handover(scenario, chan, sat, period, freq_error, delay_error, patterns, frame_len, offset):
    """Hand-over words from a detection with the given errors."""
    start = 288 * period + int(sat.delay0) + 32
    timing = sat.delay(start) + delay_error
    t = int(math.floor(timing + 0.5))
    tau = min(int(round((timing - t) * 65536)), 32767)
    t %= 288
    start = 288 * period + t + 32
    freq = round((sat.freq(start) + freq_error / SAMPLE_RATE) * 2 ** 32) & MASK32
    rate = round(sat.r0 * 2 ** 32) & MASK32
    phase64 = round(((sat.phase(start) + 0.1) % 1) * 2 ** 32)
    control = trk.control_word(True, True, patterns, frame_len, offset)
    return trk.handover_words(control, freq, rate, t, tau, period, phase64)


def run_pullin(scenario, chan, period, limit=16):
    """Jobs of the channel in pull-in in every period until its pull-in ends.

    As the sequencer does, each job's NCO request comes right after the
    previous readout, while that update is still running."""
    for _ in range(limit + 1):
        if scenario.model.pullin_channel != chan:
            break
        scenario.job(chan, period, flags=JOB_OVERLAP)
        period += 1
    return period


def build(out):
    scenario = Scenario(out)
    config = scenario.registers

    # patterns: 0 spread pilots, 1 no pilots, 2 dense (more than 32), 3 spread, other values
    spread = pattern_entries(8, seed=11)
    dense = pattern_entries(2, first=-60, last=60, seed=12)
    spread_b = pattern_entries(7, first=-110, last=110, seed=13)
    scenario.map_pattern(0, spread)
    scenario.map_pattern(1, [0] * 256)
    scenario.map_pattern(2, dense)
    scenario.map_pattern(3, spread_b)
    scenario.register(1, round(SAMPLE_RATE / CARRIER * 2 ** 22))
    scenario.expect_pullin()

    # NCO answers of a written state over a range of period offsets, negative and wrapped ones too.
    # Every answer is followed by its job, which is dropped because the channel is inactive.
    words = trk.handover_words(trk.control_word(False), freq=0x0123_4567, rate=0xFFFF_FFF3, t=17, tau=0x8001,
                               ref_period=1000, phase64=0x0000_0005_89AB_CDEF)
    scenario.write_channel(9, words)
    for period in (1000, 1001, 1016, 999, 984, 1255, 745, 1256, 744, 1000 + 4096):
        scenario.job(9, period)
    scenario.expect_channel(9)
    scenario.dump(9)

    # channel 3: hand-over 9 kHz off, pull-in, then tracking every 16 periods
    sat3 = Satellite(doppler=150e3, rate=-2000.0, delay=1.6, phase=0.3, amplitude=300, noise=100,
                     entries=spread, seed=3)
    scenario.satellites[3] = sat3
    period = 20
    words = handover(scenario, 3, sat3, period, 9000.0, 0.4, (1, 0, 0, 3), 20, 8)
    scenario.write_channel(3, words)
    scenario.expect_channel(3)
    scenario.expect_pullin()
    period = run_pullin(scenario, 3, period)
    scenario.expect_pullin()
    scenario.dump(3)
    # the windows already requested for the pull-in channel come as tracking jobs
    scenario.job(3, period)
    period += 1
    scenario.job(3, period)
    slot_period = period + 5
    for i in range(40):
        scenario.job(3, slot_period + 16 * i)
        scenario.other_job(slot_period + 16 * i + 1)
        scenario.ticks(16)
    scenario.dump(3)
    scenario.expect_channel(3)
    last3 = slot_period + 16 * 39

    # channel 5: a second hand-over waits for the gap after the first pull-in ended
    sat5 = Satellite(doppler=-80e3, rate=1500.0, delay=286.9, phase=0.7, amplitude=250, noise=90,
                     entries=spread, seed=5)
    scenario.satellites[5] = sat5
    period5 = last3 + 3
    words = handover(scenario, 5, sat5, period5, -4000.0, -0.3, (0, 2, 3, 2), 0, 0)
    scenario.write_channel(5, words)
    scenario.expect_pullin()
    period5 = run_pullin(scenario, 5, period5)
    scenario.expect_pullin()

    # channel 7: noise alone, so pull-in never converges and the channel is dropped. It is
    # handed over at once, and its pull-in waits for the 17th period tick after the last ended.
    ended = period5 - 1
    scenario.satellites[7] = Satellite(doppler=0.0, rate=0.0, delay=40.0, phase=0.0, amplitude=0, noise=200,
                                       entries=spread, seed=7)
    words = handover(scenario, 7, sat5, period5 + 1, 0.0, 0.0, (0, 0, 0, 0), 0, 0)
    scenario.write_channel(7, words)
    scenario.expect_pullin()
    scenario.other_job(ended + 17)
    scenario.ticks(16)
    scenario.expect_pullin()
    scenario.other_job(ended + 18)
    scenario.ticks(1)
    scenario.expect_pullin()
    run_pullin(scenario, 7, ended + 19, limit=20)
    scenario.expect_pullin()
    scenario.expect_channel(7)
    scenario.dump(7)

    # coasts of a displaced channel
    scenario.coast(3, last3 + 16)
    scenario.job(3, last3 + 32)

    # channel 13: the host clears ACTIVE during its pull-in, which ends at once and starts the gap
    ended = ended + 19 + 15
    scenario.other_job(ended + 18)
    scenario.ticks(18)
    words = handover(scenario, 13, sat5, ended + 19, 0.0, 0.0, (0, 0, 0, 0), 0, 0)
    scenario.write_channel(13, words)
    scenario.expect_pullin()
    scenario.job(13, ended + 19)
    scenario.job(13, ended + 20)
    scenario.write_state(13, trk.CONTROL, words[trk.CONTROL] & ~1)
    scenario.expect_pullin()
    scenario.expect_channel(13)
    scenario.write_state(13, trk.CONTROL, words[trk.CONTROL])
    scenario.other_job(ended + 20 + 17)
    scenario.ticks(16)
    scenario.expect_pullin()
    scenario.other_job(ended + 20 + 18)
    scenario.ticks(1)
    scenario.expect_pullin()
    scenario.write_state(13, trk.CONTROL, words[trk.CONTROL] & ~1)
    scenario.expect_pullin()

    # channel 11: the integer timing is held after a short gap and moves after a long one
    p11 = ended + 60
    sat11 = Satellite(doppler=20e3, rate=0.0, delay=51.25 + 20e3 / CARRIER * (288 * p11 + 82), phase=0.2,
                      amplitude=400, noise=60, entries=spread, seed=11)
    scenario.satellites[11] = sat11
    start = 288 * p11 + 50 + 32
    words = trk.handover_words(trk.control_word(True, False, (0, 0, 0, 0), 0, 0),
                               freq=round(sat11.freq(start) * 2 ** 32) & MASK32, t=50, tau=31232,
                               ref_period=p11, phase64=round((sat11.phase(start) % 1) * 2 ** 32))
    words[trk.PREVIOUS] = trk.previous_word(0, p11 - 1)
    words[trk.LOCK] = trk.lock_word(0, False, True)
    scenario.write_channel(11, words)
    scenario.job(11, p11)
    scenario.expect_channel(11)
    scenario.job(11, p11 + 16)
    scenario.expect_channel(11)
    scenario.dump(11)
    if scenario.model.offset[11] != 51:
        raise SystemExit("channel 11 did not move its integer timing")

    # channel 5 tracks with a pilotless symbol type between, and channel 3 goes on
    p = period5 + 40
    # Each job's NCO request and job start come while the other channel's update is running.
    for i in range(24):
        scenario.job(5, p + 16 * i, flags=JOB_OVERLAP, delay=(11 * i) % 160)
        scenario.job(3, p + 16 * i + 3, flags=JOB_OVERLAP if i < 23 else 0, delay=(13 * i + 5) % 160)
    scenario.dump(5)
    scenario.dump(3)

    # pattern switch by index during a scan: the held CONTROL write applies after the update
    p += 16 * 24
    control = scenario.model.state[3][trk.CONTROL]
    switched = (control & ~0xFF00) | (3 << 8) | (3 << 10) | (3 << 12) | (3 << 14)
    scenario.out.event(EVENT_SWITCH_DURING_SCAN, 3, p, 16 * 3, switched)
    scenario.model.held.setdefault(3, {})[trk.CONTROL] = switched
    scenario.job(3, p)
    scenario.job(3, p + 16)
    scenario.dump(3)
    return scenario


def build_sweep(out, scenario):
    """A DLL_RATE write in every cycle of one update's window, with both outcomes."""
    chan = 5
    base = list(scenario.model.state[chan])
    period = scenario.model.state[chan][trk.REF_PERIOD]
    sat = scenario.satellites[chan]
    value = 0x0000_0123
    pattern = scenario.model.pattern_of_job(chan, period)
    entries = scenario.model.pilot_map[256 * pattern:256 * pattern + 256]
    pilots = scenario.model.pilots_of(pattern)
    answer = trk.nco_answer(base, period)
    t = trk.integer_timing(base)
    bins = sat.bins(entries, 288 * period + t + 32, answer[0], answer[1], t + trk.signed(answer[3], 16) / 65536)
    block = out.bin_block(bins)

    def outcome(words, held):
        result = trk.update(chan, period, words, trk.pilot_sums(bins, pilots), scenario.config, False)
        final = list(result.words)
        if held:
            final[trk.DLL_RATE] = value
        return out.report(result.report), out.dump(final)

    used_words = list(base)
    used_words[trk.DLL_RATE] = value
    held = outcome(base, True)
    used = outcome(used_words, False)
    # the testbench restores the channel from the dump that follows the used outcome's
    out.dump(base)
    out.event(EVENT_SWEEP, chan, period, block, 16 * chan + trk.DLL_RATE, value,
              held[0] | held[1] << 16, used[0] | used[1] << 16)


def write_hex(path, rows):
    with open(path, "w") as handle:
        for row in rows:
            for word in row:
                handle.write(f"{word & MASK32:08x}\n")


def check_convergence(scenario):
    """The loops must converge on the synthetic signals, or the cases are not worth running."""
    for chan in (3, 5):
        tracking = [e for e in scenario.log if e[0] == chan and e[2] == "tracking"]
        tail = tracking[-8:]
        worst_freq = max(abs(e[3]) for e in tail)
        worst_phase = max(abs(e[4]) for e in tail)
        worst_delay = max(abs(e[5]) for e in tail)
        print(f"channel {chan}: {len(tracking)} tracking updates, last 8 within {worst_freq:.1f} Hz, "
              f"{worst_phase:.3f} cycle, {worst_delay:.3f} sample")
        if worst_freq > 60 or worst_phase > 0.1 or worst_delay > 0.1:
            raise SystemExit(f"channel {chan} did not converge")
    pullins = [e for e in scenario.log if e[2] == "pullin"]
    for chan in (3, 5):
        count = sum(1 for e in pullins if e[0] == chan)
        print(f"channel {chan}: pull-in took {count} updates")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent)
    parser.add_argument("--corrupt", action="store_true", help="flip one bit of one expected report")
    parser.add_argument("--log", action="store_true", help="print every update against the signal")
    args = parser.parse_args()

    out = Emitter()
    scenario = build(out)
    build_sweep(out, scenario)
    out.event(EVENT_END)
    if args.log:
        for entry in scenario.log:
            print(*entry)
    check_convergence(scenario)
    kinds = {}
    for report in out.reports:
        flags = report[0] >> 16 & 0xF
        for bit, name in ((1, "coasted"), (2, "locked"), (4, "pull-in"), (8, "dropped")):
            if flags & bit:
                kinds[name] = kinds.get(name, 0) + 1
    print("reports:", ", ".join(f"{count} {name}" for name, count in sorted(kinds.items())))
    if args.corrupt:
        out.reports[len(out.reports) // 2][2] ^= 1 << 7

    args.out.mkdir(parents=True, exist_ok=True)
    write_hex(args.out / "events.hex", out.events)
    write_hex(args.out / "bins.hex", out.bins)
    write_hex(args.out / "reports.hex", out.reports)
    write_hex(args.out / "dumps.hex", out.dumps)
    sizes = [len(out.events), len(out.bins), len(out.reports), len(out.dumps)]
    write_hex(args.out / "sizes.hex", [sizes])
    print(f"{sizes[0]} events, {sizes[1]} jobs, {sizes[2]} reports, {sizes[3]} state dumps")


if __name__ == "__main__":
    main()
