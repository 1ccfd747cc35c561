"""The acquisition correlator: products, peak search, detection and the search order."""
from dataclasses import dataclass

import numpy as np

from . import arith, fft

MAGNITUDE_BITS = 17


def _replica_arrays(replica):
    real, imag = arith.to_arrays(replica)
    if real.size != 512:
        raise ValueError("the replica holds 512 words")
    return real, imag


def product_arrays(sync_real, sync_imag, replica_real, replica_imag, seq, shift):
    n = np.arange(256)
    address = 256 * seq + ((n - shift) % 256)
    r_i = replica_real[address]
    r_q = replica_imag[address]
    p_i = arith.round_shift_array(sync_real * r_i + sync_imag * r_q, 15)
    p_q = arith.round_shift_array(sync_imag * r_i - sync_real * r_q, 15)
    return arith.saturate_array(p_i), arith.saturate_array(p_q)


def products(sync_spectrum, replica, seq, shift):
    """Stage-0 inputs of hypothesis (seq, shift): S(n) times the conjugate of R(seq, n - shift)."""
    sync_real, sync_imag = arith.to_arrays(sync_spectrum)
    replica_real, replica_imag = _replica_arrays(replica)
    return arith.to_pairs(*product_arrays(sync_real, sync_imag, replica_real, replica_imag, seq, shift))


def magnitude(i, q):
    """max(|I|, |Q|) + min(|I|, |Q|) / 2, 17 bits."""
    a = abs(i)
    b = abs(q)
    return max(a, b) + (min(a, b) >> 1)


def magnitude_array(real, imag):
    a = np.abs(real)
    b = np.abs(imag)
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def peak_search(outputs):
    """Peak, its position (lowest on ties) and the noise sum over 256 outputs in natural order."""
    real, imag = arith.to_arrays(outputs)
    magnitudes = magnitude_array(real, imag)
    position = int(np.argmax(magnitudes))
    return int(magnitudes[position]), position, int(magnitudes.sum())


def detects(peak, noise_sum, threshold):
    return peak * 65536 > threshold * noise_sum


@dataclass
class HypothesisResult:
    seq: int
    shift: int
    peak: int
    position: int
    noise_sum: int
    magnitudes: list


def run_hypothesis(sync_spectrum, replica, seq, shift, width=None):
    """Products, inverse transform and peak search of one hypothesis."""
    sync_real, sync_imag = arith.to_arrays(sync_spectrum)
    replica_real, replica_imag = _replica_arrays(replica)
    p_i, p_q = product_arrays(sync_real, sync_imag, replica_real, replica_imag, seq, shift)
    out_i, out_q = fft.transform_arrays(p_i, p_q, inverse=True, width=width)
    magnitudes = magnitude_array(out_i, out_q)
    position = int(np.argmax(magnitudes))
    return HypothesisResult(seq, shift, int(magnitudes[position]), position, int(magnitudes.sum()),
                            [int(m) for m in magnitudes])


@dataclass
class Hypothesis:
    seq: int
    shift: int
    role: str = "regular"
    period: int = 0
    rate_index: int = 0
    resync: bool = False
    live: bool = True


class Search:
    """Regular hypothesis and rate stepping of the specification's Search order section.

    Settings may change at any time and are used as they stand; the search keeps its step, its
    sequence, its rate index and the running sum of rate steps.
    """

    def __init__(self, shift_min=0, shift_count=0, seq_mask=1, rate_start=0, rate_step=0, rate_count=0):
        self.configure(shift_min, shift_count, seq_mask, rate_start, rate_step, rate_count)
        self.step = 0
        self.seq = 0
        self.rate_index = 0
        self.rate_offset = 0

    def configure(self, shift_min, shift_count, seq_mask, rate_start, rate_step, rate_count):
        self.shift_min = shift_min & 0xFF
        self.shift_count = shift_count & 0xFF or 256
        self.seq_mask = seq_mask & 3
        self.rate_start = arith.wrap32(rate_start)
        self.rate_step = arith.wrap32(rate_step)
        self.rate_count = rate_count & 0x3F or 1

    def has_work(self):
        return self.seq_mask != 0

    def sync_rate(self):
        """Rate hypothesis and rate index of the next sync job; steps the rate index."""
        index = self.rate_index
        rate = arith.wrap32(self.rate_start + self.rate_offset)
        if index + 1 >= self.rate_count:
            self.rate_index = 0
            self.rate_offset = 0
        else:
            self.rate_index = index + 1
            self.rate_offset = arith.wrap32(self.rate_offset + self.rate_step)
        return rate, index

    def regular_seq(self):
        if self.seq_mask == 1:
            return 0
        if self.seq_mask == 2:
            return 1
        return self.seq

    def next_hypothesis(self):
        seq = self.regular_seq()
        shift = arith.signed(self.shift_min + self.step, 8)
        if self.step + 1 >= self.shift_count:
            self.step = 0
            self.seq = 1 - seq if self.seq_mask == 3 else seq
        else:
            self.step += 1
            self.seq = seq
        return Hypothesis(seq, shift)


@dataclass
class Detection:
    seq: int
    shift: int
    rate_index: int
    period: int
    position: int
    peak: int
    noise_sum: int
    resync: bool = False
    lower: int = 0
    upper: int = 0


def detection_report(detection):
    """Detection report words, header first."""
    header = (2 << 28 | 5 << 24 | int(detection.resync) << 23 | (detection.seq & 1) << 22
              | (detection.rate_index & 0x3F) << 16 | (detection.shift & 0xFF) << 8 | (detection.position & 0xFF))
    return [header, detection.peak & 0xFFFF, detection.noise_sum & 0xFFFFFF, detection.lower & 0xFFFF,
            detection.upper & 0xFFFF, detection.period & arith.MASK32]


class Acquisition:
    """Hypothesis choice, detection and neighbour hypotheses at job granularity.

    A detection is taken from a regular hypothesis's result while no detection is pending; the next
    two hypothesis jobs that start after it are its lower and upper neighbours, and the report goes
    out with the upper neighbour's result.
    """

    def __init__(self, search, threshold):
        self.search = search
        self.threshold = threshold
        self.state = "idle"
        self.detection = None
        self.hypotheses = 0
        self.detections = 0
        self.in_flight = []

    def start(self, period, rate_index):
        if self.state == "lower_due":
            hypothesis = Hypothesis(self.detection.seq, arith.signed(self.detection.shift - 1, 8), "lower")
            self.state = "upper_due"
        elif self.state == "upper_due":
            hypothesis = Hypothesis(self.detection.seq, arith.signed(self.detection.shift + 1, 8), "upper")
            self.state = "neighbours_running"
        else:
            hypothesis = self.search.next_hypothesis()
        hypothesis.period = period
        hypothesis.rate_index = rate_index
        self.in_flight.append(hypothesis)
        return hypothesis

    def clear(self, search):
        """Acquisition disabled: the search restarts and results in flight are ignored."""
        for hypothesis in self.in_flight:
            hypothesis.live = False
        self.search = search
        self.state = "idle"
        self.detection = None

    def sync_started(self):
        for hypothesis in self.in_flight:
            hypothesis.resync = True
        if self.state in ("lower_due", "upper_due"):
            self.detection.resync = True

    def result(self, hypothesis, outcome):
        """Take a hypothesis result; returns a finished Detection when its report goes out."""
        self.in_flight.remove(hypothesis)
        if not hypothesis.live:
            return None
        self.hypotheses += 1
        if hypothesis.role == "regular":
            if self.state == "idle" and detects(outcome.peak, outcome.noise_sum, self.threshold):
                self.detections += 1
                self.detection = Detection(hypothesis.seq, hypothesis.shift, hypothesis.rate_index,
                                           hypothesis.period, outcome.position, outcome.peak,
                                           outcome.noise_sum, hypothesis.resync)
                self.state = "lower_due"
            return None
        magnitude_at = outcome.magnitudes[self.detection.position]
        if hypothesis.role == "lower":
            self.detection.lower = magnitude_at
            return None
        self.detection.upper = magnitude_at
        self.state = "idle"
        return self.detection
