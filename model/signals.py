"""Test signals: OFDM frames with sync symbols, pilots and QPSK data, as a satellite would send them."""
from dataclasses import dataclass, field

import numpy as np

from . import capture

SAMPLE_RATE = 10.24e6
BIN_SPACING = SAMPLE_RATE / 256
SYMBOL = capture.SYMBOL_SAMPLES
PREFIX = capture.PREFIX_SAMPLES


def signed_bins():
    return np.array([m if m < 128 else m - 256 for m in range(256)])


def occupied_bins(half_width=100):
    """Bins that carry energy: |m_s| up to half_width, DC left empty."""
    m = signed_bins()
    return [int(k) for k in np.nonzero((np.abs(m) <= half_width) & (m != 0))[0]]


def sync_sequence(seq, seed=1000, half_width=100):
    """Constant-modulus QPSK sync sequence q on the occupied bins, unit amplitude."""
    rng = np.random.default_rng(seed + seq)
    bins = np.zeros(256, dtype=complex)
    used = occupied_bins(half_width)
    bins[used] = np.exp(1j * (np.pi / 4 + np.pi / 2 * rng.integers(0, 4, size=len(used))))
    return bins


def replica_words(sequences, amplitude=16384):
    """The 512 replica bins, sequence 0 then 1, as (i, q) pairs."""
    words = []
    for bins in sequences:
        for value in bins:
            words.append((int(round(amplitude * value.real)), int(round(amplitude * value.imag))))
    return words


def pilot_values(pattern):
    """{bin: VALUE} of a pattern given as a list of bins (VALUE 0) or as such a dict."""
    if isinstance(pattern, dict):
        return dict(pattern)
    return {m: 0 for m in pattern}


def pilot_map_entries(patterns):
    """The 1,024 pilot map entries of up to four patterns, {pattern: bins or {bin: VALUE}}."""
    entries = [0] * 1024
    for pattern, bins in patterns.items():
        for m, value in pilot_values(bins).items():
            entries[256 * pattern + m] = 1 | (value & 3) << 1
    return entries


def frequency_word(cycles_per_sample):
    return int(round(cycles_per_sample * 2 ** 32)) % (1 << 32)


def hertz_word(hertz):
    """Frequency in cycles per sample times 2^32."""
    return frequency_word(hertz / SAMPLE_RATE)


def rate_word(hertz_per_second):
    """Doppler rate in cycles per sample squared times 2^32."""
    return frequency_word(hertz_per_second / SAMPLE_RATE ** 2)


@dataclass
class Emitter:
    """One satellite's signal as received.

    delay is the start of its frame in stream samples (fractional allowed), frequency and rate are
    the carrier offset in cycles per sample and its rate in cycles per sample squared at sample 0.
    pilot_patterns maps a pattern index to its bins (or {bin: VALUE}, the pilot being j^VALUE times
    pilot_value), and symbol_pattern gives the pattern of each symbol of the frame, None for none.
    """
    frame_len: int = 16
    sync_seq: int = 0
    delay: float = 0.0
    frequency: float = 0.0
    rate: float = 0.0
    phase: float = 0.0
    amplitude: float = 2000.0
    pilot_patterns: dict = field(default_factory=dict)
    symbol_pattern: list = field(default_factory=list)
    pilot_value: complex = (1 + 1j) / np.sqrt(2)
    sync_sequences: tuple = None
    seed: int = 1
    half_width: int = 100

    def pattern_of(self, symbol):
        if symbol < len(self.symbol_pattern):
            return self.symbol_pattern[symbol]
        return None

    def symbol_bins(self, index, rng):
        """Bins of the emitter's symbol index (0 is a frame's sync symbol)."""
        symbol = index % self.frame_len
        if symbol == 0:
            sequences = self.sync_sequences or (sync_sequence(0), sync_sequence(1))
            return np.array(sequences[self.sync_seq], dtype=complex)
        used = occupied_bins(self.half_width)
        bins = np.zeros(256, dtype=complex)
        bins[used] = np.exp(1j * (np.pi / 4 + np.pi / 2 * rng.integers(0, 4, size=len(used))))
        pattern = self.pattern_of(symbol)
        if pattern is not None:
            for m, value in pilot_values(self.pilot_patterns[pattern]).items():
                bins[m] = self.pilot_value * 1j ** value
        return bins

    def waveform(self, length):
        """Complex baseband of the emitter over receiver samples 0 to length - 1."""
        rng = np.random.default_rng(self.seed)
        whole = int(np.floor(self.delay))
        fraction = self.delay - whole
        ramp = np.exp(-2j * np.pi * signed_bins() * fraction / 256)
        first = -((whole + SYMBOL - 1) // SYMBOL) - 1
        out = np.zeros(length, dtype=complex)
        index = first
        while True:
            start = whole + index * SYMBOL
            if start >= length:
                break
            bins = self.symbol_bins(index, rng) * ramp
            useful = np.fft.ifft(bins) * np.sqrt(256)
            symbol = np.concatenate([useful[-PREFIX:], useful])
            low = max(start, 0)
            high = min(start + SYMBOL, length)
            if high > low:
                out[low:high] = symbol[low - start:high - start]
            index += 1
        n = np.arange(length, dtype=np.float64)
        carrier = self.phase + self.frequency * n + self.rate * n * (n - 1) / 2
        return self.amplitude * out * np.exp(2j * np.pi * carrier)


def sample_stream(emitters, length, frame_len=16, noise=0.0, seed=7, mark_at=0, marks=True):
    """(i, q, mark) per sample: the sum of the emitters plus noise, rounded and saturated.

    The receiver's marks come at mark_at and every frame after it.
    """
    total = np.zeros(length, dtype=complex)
    for emitter in emitters:
        total += emitter.waveform(length)
    if noise:
        rng = np.random.default_rng(seed)
        total += noise * (rng.normal(size=length) + 1j * rng.normal(size=length))
    real = np.clip(np.round(total.real), -32768, 32767).astype(int)
    imag = np.clip(np.round(total.imag), -32768, 32767).astype(int)
    period = SYMBOL * frame_len
    stream = []
    for n in range(length):
        mark = marks and n >= mark_at and (n - mark_at) % period == 0
        stream.append((int(real[n]), int(imag[n]), mark))
    return stream


def corner_stream(length, mark_at=0, frame_len=16):
    """Full-scale corner samples that turn through every octant."""
    corners = [(32767, 32767), (-32768, 32767), (-32768, -32768), (32767, -32768), (32767, 0), (0, -32768)]
    period = SYMBOL * frame_len
    return [(*corners[n % len(corners)], n >= mark_at and (n - mark_at) % period == 0) for n in range(length)]
