#!/usr/bin/env python3
"""Write the rotator unit cases: job values, window, expected stage-0 outputs, bins and expected ramp."""
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import arith, rotator, tables  # noqa: E402

JOB_CHANNEL = 0
JOB_SYNC = 1
HEADER_WORDS = 8
SAMPLE_RATE = 10.24e6
FULL_SCALE = (32767, -32768)


def hertz(value):
    """Frequency word in cycles per sample times 2^32."""
    return round(value / SAMPLE_RATE * 2**32) & arith.MASK32


def hertz_per_second(value):
    """Rate word in cycles per sample squared times 2^32."""
    return round(value / SAMPLE_RATE**2 * 2**32) & arith.MASK32


def random_samples(rng, amplitude):
    return [(rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1)) for _ in range(256)]


def corner_samples(rng):
    return [(rng.choice(FULL_SCALE), rng.choice(FULL_SCALE)) for _ in range(256)]


def cases(rng):
    """(name, kind, slot, phase, freq, rate, tau, samples, bins)"""
    yield ("nominal", JOB_CHANNEL, 0, 0x1234_5678, hertz(3e3), hertz_per_second(2e3), 0x1000,
           random_samples(rng, 8192), random_samples(rng, 8192))
    # the largest Doppler and rate of a low orbit, and beyond, so that both lanes wrap their phase many times
    yield ("high_doppler", JOB_CHANNEL, 1, 0xF000_0000, hertz(45e3), hertz_per_second(1.5e3), 0x7FFF,
           random_samples(rng, 32768), random_samples(rng, 32768))
    yield ("high_rate", JOB_CHANNEL, 2, 0x0800_0000, hertz(-42e3), hertz_per_second(-4e6), 0xFFFF,
           random_samples(rng, 32768), random_samples(rng, 32768))
    yield ("random_words", JOB_CHANNEL, 3, rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32),
           rng.getrandbits(16), random_samples(rng, 32768), random_samples(rng, 32768))
    # every sample at 45 degrees, full-scale corners, which must saturate
    yield ("corners_45", JOB_CHANNEL, 1, 1 << 29, 0, 0, 0x8000, corner_samples(rng), corner_samples(rng))
    yield ("corners_minus_45", JOB_CHANNEL, 2, 7 << 29, 0, 0, 0x8000 + 0x4000, corner_samples(rng),
           corner_samples(rng))
    # tau of 2^13 and 3 2^13 puts ramp phases exactly half way between table entries
    yield ("ramp_ties", JOB_CHANNEL, 0, 0, hertz(1e3), 0, 0x2000, random_samples(rng, 32768),
           random_samples(rng, 32768))
    yield ("ramp_ties_odd", JOB_CHANNEL, 3, 0x8000_0000, 0, 0, 0x6000, random_samples(rng, 32768),
           random_samples(rng, 32768))
    # a sync job has no readout; its bins must not reach the tracker
    yield ("sync", JOB_SYNC, 2, 0, 0, hertz_per_second(3e6), 0, random_samples(rng, 32768), random_samples(rng, 4))


def words(case, width):
    name, kind, slot, phase, freq, rate, tau, samples, bins = case
    rotated = rotator.rotate_window(samples, phase, freq, rate, width)
    turned = rotator.ramp(bins, tau, width)
    header = [kind, slot, phase, freq, rate, tau, 0, 0]
    body = [arith.pack(i, q) for i, q in samples + rotated + bins + turned]
    return name, header + body


def write(path, width, seed):
    rng = random.Random(seed)
    lines = []
    names = []
    for case in cases(rng):
        name, case_words = words(case, width)
        names.append(name)
        lines.extend(f"{word:08x}" for word in case_words)
    text = f"// {len(names)} cases: {' '.join(names)}\n{len(names):08x}\n" + "\n".join(lines) + "\n"
    path.write_text(text)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=Path, default=Path(__file__).resolve().parent / "rotator_cases.hex")
    parser.add_argument("--seed", type=int, default=2304)
    arguments = parser.parse_args()
    names = write(arguments.output, tables.twiddle_width(), arguments.seed)
    print(f"{arguments.output}: {len(names)} cases")


if __name__ == "__main__":
    main()
