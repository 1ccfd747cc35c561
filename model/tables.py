"""Twiddle and phasor tables, quantized as the specification's Arithmetic section says."""
import math
import re
from pathlib import Path

PHASOR_POINTS = 1024
QUARTER = PHASOR_POINTS // 4


def twiddle_width(package=Path(__file__).resolve().parent.parent / "rtl" / "trk_pkg.sv"):
    match = re.search(r"TWIDDLE_WIDTH\s*=\s*(\d+)", package.read_text())
    return int(match.group(1))


def quantize(value, width):
    scale = (1 << (width - 1)) - 1
    magnitude = math.floor(abs(value) * scale + 0.5)
    return -magnitude if value < 0 else magnitude


def quarter_wave(width):
    """Q(j) = quantized sin(2 pi j / 1024) for j = 0 to 256."""
    return [quantize(math.sin(2 * math.pi * j / PHASOR_POINTS), width) for j in range(QUARTER + 1)]


def phasor(p, width):
    """(C(p), S(p)) of the 1,024-point phasor table, folded from the quarter wave."""
    table = quarter_wave(width)
    quadrant, r = divmod(p % PHASOR_POINTS, QUARTER)
    if quadrant == 0:
        return table[QUARTER - r], table[r]
    if quadrant == 1:
        return -table[r], table[QUARTER - r]
    if quadrant == 2:
        return -table[QUARTER - r], -table[r]
    return table[r], -table[QUARTER - r]


def twiddle(k, width):
    """(C(k), S(k)) of the 256-point twiddle table."""
    return phasor(4 * k, width)
