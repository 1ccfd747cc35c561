"""The pilot tracker: pilot scan and sums, arctangent, FLL-aided PLL, carrier-aided DLL and pull-in."""
from dataclasses import dataclass, field

from . import arith, fft

MASK64 = (1 << 64) - 1
SYMBOL = 288
MAX_PILOTS = 32
ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
FLL_SCALE = {1: 58254, 2: 29127, 16: 3641}
PLL_FREQUENCY_SCALE = 3641
AMPLITUDE_MAX = (1 << 24) - 1
TAU_MIN = -(1 << 15)
TAU_MAX = (1 << 15) - 1
DLL_RATE_MIN = -(1 << 20)
DLL_RATE_MAX = (1 << 20) - 1

# channel state words
CONTROL = 0
PHASE = 1
CYCLES = 2
FREQ = 3
RATE = 4
TIMING = 5
REF_PERIOD = 6
DLL_RATE = 7
PREVIOUS = 8
LOCK = 9
AMPLITUDE = 10

UPDATE_KIND_TRACKING = "tracking"
UPDATE_KIND_PULLIN = "pullin"
UPDATE_KIND_COASTED = "coasted"


def round_to(value, shift):
    return arith.round_shift(value, shift)


def wrap16(value):
    return ((value + (1 << 15)) % (1 << 16)) - (1 << 15)


def signed(value, bits):
    return arith.signed(value, bits)


def field_or(value, default):
    return value if value else default


@dataclass
class Settings:
    """The tracker registers with their defaults applied."""
    kp: int = 1
    ki: int = 3
    kf: int = 2
    kfp: int = 1
    kd: int = 2
    kdi: int = 0
    aiding: int = 0
    lock_phase: int = 32
    lock_updates: int = 4
    lock_amplitude: int = 0
    pullin_bound: int = 922
    pullin_limit: int = 16


def settings(gains=0, aiding=0, lock=0, pullin=0):
    """Settings from the TRACK_GAINS, TRACK_AIDING, TRACK_LOCK and TRACK_PULLIN values."""
    return Settings(
        kp=field_or(gains & 0xF, 1),
        ki=field_or(gains >> 4 & 0xF, 3),
        kf=field_or(gains >> 8 & 0xF, 2),
        kfp=field_or(gains >> 12 & 0xF, 1),
        kd=field_or(gains >> 16 & 0xF, 2),
        kdi=gains >> 20 & 0xF,
        aiding=aiding & 0xFFFF,
        lock_phase=field_or(lock & 0xFF, 32),
        lock_updates=field_or(lock >> 8 & 0xF, 4),
        lock_amplitude=lock >> 16 & 0xFFFF,
        pullin_bound=field_or(pullin & 0xFFFF, 922),
        pullin_limit=field_or(pullin >> 16 & 0xF, 16),
    )


# CONTROL fields
def control_word(active=True, pullin=False, patterns=(0, 0, 0, 0), frame_len=0, offset=0):
    value = int(bool(active)) | int(bool(pullin)) << 1
    for t, pattern in enumerate(patterns):
        value |= (pattern & 3) << (8 + 2 * t)
    return value | (frame_len & 0xFF) << 16 | (offset & 0xFF) << 24


def active_of(control):
    return control & 1 == 1


def pullin_of(control):
    return control >> 1 & 1 == 1


def frame_len_of(control):
    return field_or(control >> 16 & 0xFF, 256)


def offset_of(control):
    return control >> 24 & 0xFF


def symbol_of(control, period):
    length = frame_len_of(control)
    symbol = period % length + offset_of(control)
    return symbol - length if symbol >= length else symbol


def symbol_type(symbol):
    if symbol <= 1:
        return symbol
    return 2 if symbol % 2 == 0 else 3


def pattern_index(control, period):
    t = symbol_type(symbol_of(control, period))
    return control >> (8 + 2 * t) & 3


def timing_word(t, tau):
    return (t & 0x1FF) << 16 | (tau & 0xFFFF)


def lock_word(count, locked, prev_valid):
    return (count & 0xF) | int(bool(locked)) << 4 | int(bool(prev_valid)) << 5


def previous_word(prev_phase, prev_period):
    return (prev_phase & 0xFFFF) << 16 | (prev_period & 0xFFFF)


# NCO
def extrapolate(phase64, freq, rate, n):
    """64-bit phase and 32-bit frequency n samples on, with signed frequency and rate."""
    f = signed(freq, 32)
    r = signed(rate, 32)
    triangle = n * (n - 1) // 2
    return (phase64 + n * f + triangle * r) & MASK64, (f + n * r) & arith.MASK32


def phase64_of(words):
    return (words[CYCLES] & arith.MASK32) << 32 | (words[PHASE] & arith.MASK32)


def window_advance(period, ref_period):
    return SYMBOL * signed(period - ref_period, 9)


def nco_at(words, period):
    """64-bit phase and frequency of the channel's NCO at the first sample of the window of a period."""
    n = window_advance(period, words[REF_PERIOD])
    return extrapolate(phase64_of(words), words[FREQ], words[RATE], n)


def nco_answer(words, period):
    """(nco_phase, nco_freq, nco_rate, nco_tau) for the window of a period."""
    phase64, freq = nco_at(words, period)
    return phase64 & arith.MASK32, freq, words[RATE] & arith.MASK32, words[TIMING] & 0xFFFF


def integer_timing(words):
    return words[TIMING] >> 16 & 0x1FF


# pilots
def pilot_list(entries):
    """(bin, VALUE) of the first 32 pilots of a pattern, in readout order."""
    pilots = []
    for k in fft.readout_order():
        for m in (k, k + 128):
            entry = entries[m]
            if entry & 1 and len(pilots) < MAX_PILOTS:
                pilots.append((m, entry >> 1 & 3))
    return pilots


def remove_pilot(i, q, value):
    if value == 0:
        return i, q
    if value == 1:
        return q, -i
    if value == 2:
        return -i, -q
    return -q, i


@dataclass
class PilotSums:
    u: tuple = (0, 0)
    n_u: int = 0
    v: tuple = (0, 0)
    n_v: int = 0

    @property
    def z(self):
        return self.u[0] + self.v[0], self.u[1] + self.v[1]

    @property
    def n(self):
        return self.n_u + self.n_v


def pilot_sums(bins, pilots):
    """Sums of the pilot-removed bins over each half of the band; bins in natural order."""
    sums = PilotSums()
    for m, value in pilots:
        y_i, y_q = remove_pilot(bins[m][0], bins[m][1], value)
        if m < 128:
            sums.u = (sums.u[0] + y_i, sums.u[1] + y_q)
            sums.n_u += 1
        else:
            sums.v = (sums.v[0] + y_i, sums.v[1] + y_q)
            sums.n_v += 1
    return sums


def arctangent(x_in, y_in):
    """Angle in cycles x 2^16 and magnitude (about 1.6468 times) of (X, Y), by 14 iterations."""
    if x_in == 0 and y_in == 0:
        return 0, 0
    e = 0
    while not (-(1 << 14) <= x_in >> e < (1 << 14) and -(1 << 14) <= y_in >> e < (1 << 14)):
        e += 1
    x = x_in >> e
    y = y_in >> e
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 1 << 15
    for i, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return wrap16(z), x << e


@dataclass
class Update:
    """One update's outcome: the words it writes back and its report."""
    channel: int
    period: int
    kind: str
    coasted: bool
    words: list
    report: list
    dropped: bool = False
    converged: bool = False
    detail: dict = field(default_factory=dict)


def report_words(channel, period, dropped, pullin, locked, coasted, timing, freq, phase64, n, amplitude):
    header = (1 << 28 | 5 << 24 | (channel & 0xF) << 20 | int(dropped) << 19 | int(pullin) << 18
              | int(locked) << 17 | int(coasted) << 16 | (period & 0xFFFF))
    quality = 0 if coasted else (n & 0x3F) << 24 | (amplitude & 0xFFFFFF)
    return [header, timing & arith.MASK32, freq & arith.MASK32, phase64 >> 32, phase64 & arith.MASK32, quality]


def update(channel, period, words, sums, config, in_pullin, pullin_count=0, coast_request=False):
    """The update of one channel job (sums of its pilots) or coast request (sums None).

    words are the channel's 16 state words as read after the readout; in_pullin tells whether the
    channel is the one in pull-in, and pullin_count is its pull-in count before this update.
    Returns an Update, or None when the channel is inactive and the job is dropped.
    """
    control = words[CONTROL]
    if not active_of(control):
        return None
    n = 0 if sums is None else sums.n
    if coast_request:
        kind = UPDATE_KIND_COASTED
        in_pullin = False
    elif in_pullin:
        kind = UPDATE_KIND_PULLIN
    elif pullin_of(control) or n == 0:
        kind = UPDATE_KIND_COASTED
    else:
        kind = UPDATE_KIND_TRACKING
    coasted = coast_request or n == 0 or kind == UPDATE_KIND_COASTED
    gain_periods = 1 if in_pullin else 16

    phase_p, freq_p = nco_at(words, period)
    t = integer_timing(words)
    timing = (t << 16) + signed(words[TIMING] & 0xFFFF, 16)
    dll_rate = signed(words[DLL_RATE], 32)
    prev_phase = signed(words[PREVIOUS] >> 16, 16)
    prev_period = words[PREVIOUS] & 0xFFFF
    lock_count = words[LOCK] & 0xF
    locked = words[LOCK] >> 4 & 1 == 1
    prev_valid = words[LOCK] >> 5 & 1 == 1
    gap = (period - prev_period) % (1 << 16)
    detail = {"phase_p": phase_p, "freq_p": freq_p}

    a_f = 0
    fll_valid = False
    if coasted:
        new_phase = phase_p
        new_freq = freq_p
        d = 0
        amplitude = 0
        new_words_previous = words[PREVIOUS]
    else:
        a_phi, m_z = arctangent(*sums.z)
        amplitude = min(m_z, AMPLITUDE_MAX)
        if sums.n_u > 0 and sums.n_v > 0:
            a_u, _ = arctangent(*sums.u)
            a_v, _ = arctangent(*sums.v)
            e_tau = wrap16(a_u - a_v)
        else:
            e_tau = 0
        d = -2 * e_tau
        if prev_valid and gap in FLL_SCALE:
            fll_valid = True
            a_f = wrap16(a_phi - prev_phase)
            fll_term = a_f * FLL_SCALE[gap]
        else:
            fll_term = 0

        if kind == UPDATE_KIND_TRACKING:
            dphi = a_phi * (1 << (16 - config.kp))
            dfreq = round_to(a_phi * PLL_FREQUENCY_SCALE, 8 + config.ki) + round_to(fll_term, 8 + config.kf)
            new_prev_phase = wrap16(a_phi - round_to(a_phi, config.kp) - round_to(dfreq, 9))
        else:
            dphi = 0
            dfreq = round_to(fll_term, 8 + config.kfp)
            new_prev_phase = wrap16(a_phi - round_to(dfreq, 9))
        new_phase = (phase_p + dphi) & MASK64
        new_freq = (freq_p + dfreq) & arith.MASK32
        new_words_previous = previous_word(new_prev_phase, period)
        detail.update(a_phi=a_phi, amplitude=amplitude, e_tau=e_tau, a_f=a_f, dphi=dphi, dfreq=dfreq)

    # delay loop
    dtau = round_to(d, config.kd)
    new_dll_rate = dll_rate + round_to(d, config.kdi) if config.kdi else dll_rate
    new_dll_rate = min(max(new_dll_rate, DLL_RATE_MIN), DLL_RATE_MAX)
    if config.aiding:
        aid = round_to(-9 * gain_periods * ((signed(new_freq, 32) * config.aiding) >> 16), 17)
    else:
        aid = 0
    timing_u = timing + dtau + new_dll_rate + aid
    detail.update(dtau=dtau, aid=aid, timing_u=timing_u)

    wrap = 0
    dt = 0
    if kind == UPDATE_KIND_TRACKING and not coasted and prev_valid and gap >= 8:
        t_u = (timing_u + (1 << 15)) >> 16
        new_t = t_u
        if t_u < 0:
            new_t = t_u + SYMBOL
            wrap = -1
        elif t_u >= SYMBOL:
            new_t = t_u - SYMBOL
            wrap = 1
        dt = t_u - t
        new_timing = timing_word(new_t, timing_u - (t_u << 16))
    else:
        new_tau = min(max(timing_u - (t << 16), TAU_MIN), TAU_MAX)
        new_timing = timing_word(t, new_tau)

    length = frame_len_of(control)
    offset = offset_of(control)
    if wrap == 1:
        offset = length - 1 if offset == 0 else offset - 1
    elif wrap == -1:
        offset = 0 if offset + 1 >= length else offset + 1

    # advance to the next window
    next_phase, next_freq = extrapolate(new_phase, new_freq, words[RATE], SYMBOL * gain_periods + dt)

    # lock
    if coasted:
        new_count, new_locked = lock_count, locked
        new_prev_valid = prev_valid
    elif kind == UPDATE_KIND_PULLIN:
        new_count, new_locked = 0, False
        new_prev_valid = True
    else:
        good = abs(detail["a_phi"]) < config.lock_phase * 256 and (amplitude >> 8) >= config.lock_amplitude
        if good:
            new_count = min(lock_count + 1, 15)
            new_locked = locked or new_count >= config.lock_updates
        else:
            new_count, new_locked = 0, False
        new_prev_valid = True

    # pull-in outcome
    active = True
    pullin = pullin_of(control)
    dropped = False
    converged = False
    if in_pullin:
        count = pullin_count + 1
        if fll_valid and abs(a_f) < config.pullin_bound:
            pullin = False
            converged = True
        elif count >= config.pullin_limit:
            active = False
            pullin = False
            dropped = True
        detail["pullin_count"] = count

    new_control = (control & 0x00FFFFFC) | int(active) | int(pullin) << 1 | (offset & 0xFF) << 24
    new_words = list(words)
    new_words[CONTROL] = new_control
    new_words[PHASE] = next_phase & arith.MASK32
    new_words[CYCLES] = next_phase >> 32
    new_words[FREQ] = next_freq
    new_words[TIMING] = new_timing
    new_words[REF_PERIOD] = (period + gain_periods + wrap) & arith.MASK32
    new_words[DLL_RATE] = new_dll_rate & arith.MASK32
    new_words[PREVIOUS] = new_words_previous
    new_words[LOCK] = lock_word(new_count, new_locked, new_prev_valid)
    if not coasted:
        new_words[AMPLITUDE] = (n & 0x3F) << 24 | amplitude

    report = report_words(channel, period, dropped, kind == UPDATE_KIND_PULLIN, new_locked, coasted,
                          timing + dtau, new_freq, new_phase, n, amplitude)
    return Update(channel, period, kind, coasted, new_words, report, dropped, converged, detail)


class Tracker:
    """The tracker's channel state, pull-in control and update counter, one event at a time."""

    PULLIN_GAP = 17

    def __init__(self, pilot_map=None, channel_words=None):
        self.pilot_map = list(pilot_map) if pilot_map is not None else [0] * 1024
        self.state = [list(w) for w in channel_words] if channel_words else [[0] * 16 for _ in range(16)]
        for words in self.state:
            words.extend([0] * (16 - len(words)))
        # copies of ACTIVE, PULLIN and t that a reset clears; memory contents are not reset
        self.active = [False] * 16
        self.pullin_flag = [False] * 16
        self.offset = [0] * 16
        self.pullin_channel = None
        self.pullin_count = 0
        self.gap_ticks = 0
        self.latest_job_period = 0
        self.pullin_ends = []
        self.updates = 0
        self.held = {}

    # configuration
    def write(self, address, value):
        channel = address >> 4 & 0xF
        word = address & 0xF
        self.state[channel][word] = value & arith.MASK32
        if word == CONTROL:
            self.active[channel] = active_of(value)
            self.pullin_flag[channel] = pullin_of(value)
            if channel == self.pullin_channel and not self.active[channel]:
                self.end_pullin(self.latest_job_period)
        elif word == TIMING:
            self.offset[channel] = value >> 16 & 0x1FF
        self.try_start_pullin()

    def write_pilot_map(self, address, value):
        self.pilot_map[address & 0x3FF] = value & 0xFF

    # pull-in
    def end_pullin(self, period):
        """The pull-in ends; period is that of its last update, or of the latest job for a host's clear.

        The gap counts period ticks from here, so job periods neither end it nor hold it.
        """
        self.pullin_ends.append((self.pullin_channel, period))
        self.pullin_channel = None
        self.gap_ticks = self.PULLIN_GAP

    def period_tick(self):
        """A tick of the time base, after the sequencer has requested the next period's window."""
        self.gap_ticks = max(self.gap_ticks - 1, 0)
        self.try_start_pullin()

    def job_started(self, period):
        self.latest_job_period = period

    def try_start_pullin(self):
        if self.pullin_channel is not None or self.gap_ticks:
            return
        for channel in range(16):
            if self.active[channel] and self.pullin_flag[channel]:
                self.pullin_channel = channel
                self.pullin_count = 0
                return

    # jobs
    def nco(self, channel, period):
        return nco_answer(self.state[channel], period)

    def pattern_of_job(self, channel, period):
        return pattern_index(self.state[channel][CONTROL], period)

    def pilots_of(self, pattern):
        return pilot_list(self.pilot_map[256 * pattern:256 * pattern + 256])

    def channel_update(self, channel, period, bins, pilots, config, apply=True):
        """Update of a channel job from its ramped bins (natural order) and the pilots of its scan.

        With apply False the result is returned without its write-back, which apply() then makes.
        """
        sums = pilot_sums(bins, pilots)
        result = update(channel, period, self.state[channel], sums, config, channel == self.pullin_channel,
                        self.pullin_count)
        return self.apply(result) if apply else result

    def coast(self, channel, period, config, apply=True):
        result = update(channel, period, self.state[channel], None, config, False, 0, coast_request=True)
        return self.apply(result) if apply else result

    def apply(self, result):
        """Write-back of an update; held configuration writes follow it."""
        if result is None:
            return None
        channel = result.channel
        self.state[channel] = list(result.words)
        self.active[channel] = active_of(result.words[CONTROL])
        self.pullin_flag[channel] = pullin_of(result.words[CONTROL])
        self.offset[channel] = integer_timing(result.words)
        if channel == self.pullin_channel and result.kind == UPDATE_KIND_PULLIN:
            self.pullin_count = result.detail.get("pullin_count", self.pullin_count + 1)
            if result.converged or result.dropped:
                self.end_pullin(result.period)
        self.updates = (self.updates + 1) & arith.MASK32
        for word, value in sorted(self.held.pop(channel, {}).items()):
            self.write(16 * channel + word, value)
        self.try_start_pullin()
        return result


def handover_words(control, freq=0, rate=0, t=0, tau=0, ref_period=0, phase64=0):
    """The 16 state words that start a channel, as the specification's Hand-over section lists them."""
    words = [0] * 16
    words[CONTROL] = control
    words[PHASE] = phase64 & arith.MASK32
    words[CYCLES] = phase64 >> 32 & arith.MASK32
    words[FREQ] = freq & arith.MASK32
    words[RATE] = rate & arith.MASK32
    words[TIMING] = timing_word(t, tau)
    words[REF_PERIOD] = ref_period & arith.MASK32
    return words
