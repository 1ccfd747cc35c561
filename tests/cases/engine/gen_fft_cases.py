"""Writes the transform engine's unit test jobs with their expected results from the model."""
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import arith, fft  # noqa: E402

CHANNEL = 0
SYNC = 1
HYPOTHESIS = 2
CORNERS = [(i, q) for i in (-32768, 32767) for q in (-32768, 32767)]


def corner_at_45_degrees(flip):
    # butterfly 32 of stage 0 joins elements 32 and 160 with an eighth-turn twiddle
    samples = [(0, 0)] * 256
    high = (32767, 32767)
    low = (-32768, -32768)
    samples[32] = low if flip else high
    samples[160] = high if flip else low
    return samples


def random_full_scale(rng):
    values = rng.integers(-32768, 32768, size=(256, 2))
    return [(int(i), int(q)) for i, q in values]


def random_corners(rng):
    return [CORNERS[int(c)] for c in rng.integers(0, 4, size=256)]


def tone(bin_index, amplitude):
    n = np.arange(256)
    values = amplitude * np.exp(2j * np.pi * bin_index * n / 256)
    return [(int(round(v.real)), int(round(v.imag))) for v in values]


def impulse(position):
    samples = [(0, 0)] * 256
    samples[position] = (32767, -32768)
    return samples


def expected(kind, samples):
    if kind == HYPOTHESIS:
        return fft.inverse(samples)
    return fft.forward(samples)


def jobs(rng):
    # kind, cycles from job_ready to job_start, cycles from start to a reset (0 for none), samples
    return [
        (CHANNEL, 0, 0, corner_at_45_degrees(False)),
        (HYPOTHESIS, 0, 0, corner_at_45_degrees(False)),
        (CHANNEL, 0, 0, corner_at_45_degrees(True)),
        (HYPOTHESIS, 0, 0, corner_at_45_degrees(True)),
        (CHANNEL, 0, 0, random_full_scale(rng)),
        (CHANNEL, 0, 0, random_corners(rng)),
        (SYNC, 0, 0, random_full_scale(rng)),
        (HYPOTHESIS, 33, 0, random_corners(rng)),
        (SYNC, 0, 0, random_corners(rng)),
        (SYNC, 0, 0, tone(37, 16000)),
        (CHANNEL, 0, 0, random_full_scale(rng)),
        (HYPOTHESIS, 0, 0, random_full_scale(rng)),
        (HYPOTHESIS, 0, 0, impulse(201)),
        (SYNC, 5, 0, random_full_scale(rng)),
        (CHANNEL, 3000, 0, tone(200, 30000)),
        (HYPOTHESIS, 1, 0, random_corners(rng)),
        (CHANNEL, 0, 600, random_full_scale(rng)),
        (SYNC, 20, 0, random_corners(rng)),
        (CHANNEL, 0, 0, random_corners(rng)),
        (HYPOTHESIS, 0, 0, random_full_scale(rng)),
    ]


def main():
    out = Path(__file__).resolve().parent / "fft_jobs.hex"
    rng = np.random.default_rng(2304)
    job_list = jobs(rng)
    words = [len(job_list)]
    for kind, gap, reset_after, samples in job_list:
        words += [kind, gap, reset_after, 0]
        words += [arith.pack(i, q) for i, q in samples]
        words += [arith.pack(i, q) for i, q in expected(kind, samples)]
    out.write_text("".join(f"{word:08x}\n" for word in words))


if __name__ == "__main__":
    main()
