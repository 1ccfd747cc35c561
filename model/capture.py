"""Symbol capture: the time base, window positions and window slots."""

SYMBOL_SAMPLES = 288
PREFIX_SAMPLES = 32
WINDOW_SAMPLES = 256
WINDOW_SLOTS = 4


def channel_window(period, timing):
    """Samples, counted from lock, of a channel's window in a symbol period."""
    first = SYMBOL_SAMPLES * period + timing + PREFIX_SAMPLES
    return range(first, first + WINDOW_SAMPLES)


def sync_window(frame, frame_len, sync_offset):
    """Samples, counted from lock, of a frame's sync window."""
    first = SYMBOL_SAMPLES * frame_len * frame + sync_offset
    return range(first, first + WINDOW_SAMPLES)


def slot_address(slot, n):
    """Buffer and word that sample n of a window slot is written to."""
    if n < 128:
        return 0, 128 * slot + n
    return 1, 128 * slot + n - 128


class TimeBase:
    """Sample count from lock; a mark off a frame start restarts it."""

    def __init__(self, frame_len):
        self.frame_len = frame_len
        self.locked = False
        self.count = 0

    def sample(self, mark):
        """Advance by one sample; returns True if this sample restarted the time base."""
        if self.locked:
            self.count += 1
        if mark and not (self.locked and self.count % (SYMBOL_SAMPLES * self.frame_len) == 0):
            restarted = self.locked
            self.locked = True
            self.count = 0
            return restarted
        return False

    @property
    def period(self):
        return self.count // SYMBOL_SAMPLES

    @property
    def offset(self):
        return self.count % SYMBOL_SAMPLES

    @property
    def symbol(self):
        return self.period % self.frame_len


class SlotPool:
    """Four window slots; a window takes the lowest free one at its first sample."""

    def __init__(self):
        self.busy = [False] * WINDOW_SLOTS
        self.drops = 0

    def take(self):
        for slot in range(WINDOW_SLOTS):
            if not self.busy[slot]:
                self.busy[slot] = True
                return slot
        self.drops += 1
        return -1

    def release(self, slot):
        self.busy[slot] = False
