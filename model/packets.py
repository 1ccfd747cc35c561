"""Configuration packets, registers and reports of the interface specification."""
from dataclasses import dataclass, field

OPCODE_WRITE = 1
OPCODE_READ = 2

TARGET_REGISTERS = 0
TARGET_REPLICA = 1
TARGET_PILOT_MAP = 2
TARGET_CHAN_STATE = 3

REPORT_CHANNEL = 1
REPORT_DETECTION = 2
REPORT_READ = 3

MAX_COUNT = 15
MAX_PACKET_WORDS = 16
TARGET_WORDS = {TARGET_REPLICA: 512, TARGET_PILOT_MAP: 1024, TARGET_CHAN_STATE: 256}

# register addresses
CTRL = 0x00
FRAME = 0x01
SLOT_VALID = 0x02
SLOT_MAP_LO = 0x03
SLOT_MAP_HI = 0x04
ACQ_SHIFT = 0x08
ACQ_RATE_START = 0x09
ACQ_RATE_STEP = 0x0A
ACQ_RATE_COUNT = 0x0B
ACQ_THRESHOLD = 0x0C
TRACK_GAINS = 0x10
TRACK_AIDING = 0x11
TRACK_LOCK = 0x12
TRACK_PULLIN = 0x13
STATUS = 0x20
PERIOD = 0x21
UPDATES = 0x22
HYPOTHESES = 0x23
DETECTIONS = 0x24
WINDOW_DROPS = 0x25
REPORT_DROPS = 0x26
PACKET_ERRORS = 0x27
ID = 0x28

ID_VALUE = 0x4D54524B

# bits that a read-write register keeps
WRITABLE = {
    CTRL: 0x00000007,
    FRAME: 0x01FF00FF,
    SLOT_VALID: 0x0000FFFF,
    SLOT_MAP_LO: 0xFFFFFFFF,
    SLOT_MAP_HI: 0xFFFFFFFF,
    ACQ_SHIFT: 0x0003FFFF,
    ACQ_RATE_START: 0xFFFFFFFF,
    ACQ_RATE_STEP: 0xFFFFFFFF,
    ACQ_RATE_COUNT: 0x0000003F,
    ACQ_THRESHOLD: 0x0000FFFF,
    TRACK_GAINS: 0x00FFFFFF,
    TRACK_AIDING: 0x0000FFFF,
    TRACK_LOCK: 0xFFFF0FFF,
    TRACK_PULLIN: 0x000FFFFF,
}

STATUS_WIDTH = {
    STATUS: 0x00000001,
    PERIOD: 0xFFFFFFFF,
    UPDATES: 0xFFFFFFFF,
    HYPOTHESES: 0xFFFFFFFF,
    DETECTIONS: 0x0000FFFF,
    WINDOW_DROPS: 0x0000FFFF,
    REPORT_DROPS: 0x0000FFFF,
    PACKET_ERRORS: 0x0000FFFF,
}


def header(opcode, count, target, address):
    return ((opcode & 0xF) << 28) | ((count & 0xF) << 24) | ((target & 0x3) << 22) | (address & 0xFFFF)


@dataclass
class Header:
    opcode: int
    count: int
    target: int
    reserved: int
    address: int


def parse_header(word):
    return Header(word >> 28 & 0xF, word >> 24 & 0xF, word >> 22 & 0x3, word >> 16 & 0x3F, word & 0xFFFF)


def with_last(words):
    """(word, last) pairs of one packet for the stream."""
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


def write_packets(target, address, values):
    """Write packets of at most 15 data words that load values from address on."""
    packets = []
    for start in range(0, len(values), MAX_COUNT):
        chunk = [v & 0xFFFFFFFF for v in values[start:start + MAX_COUNT]]
        packets.append([header(OPCODE_WRITE, len(chunk), target, address + start)] + chunk)
    return packets


def register_write(address, value):
    return write_packets(TARGET_REGISTERS, address, [value])[0]


def register_read(address, count=1):
    return [header(OPCODE_READ, count, TARGET_REGISTERS, address)]


def replica_packets(sequences):
    """Packets that load the replica from 512 (i, q) bins, sequence 0 first."""
    words = [((i & 0xFFFF) << 16) | (q & 0xFFFF) for i, q in sequences]
    return write_packets(TARGET_REPLICA, 0, words)


def pilot_map_packets(pattern, entries):
    return write_packets(TARGET_PILOT_MAP, 256 * pattern, [e & 0xFF for e in entries])


def channel_state_packets(channel, words, first=0):
    return write_packets(TARGET_CHAN_STATE, 16 * channel + first, words)


# register field encoders
def ctrl(run=False, acq_en=False, irq_en=False):
    return int(bool(run)) | int(bool(acq_en)) << 1 | int(bool(irq_en)) << 2


def frame(frame_len, sync_offset):
    return (frame_len & 0xFF) | (sync_offset & 0x1FF) << 16


def slot_map(channels):
    """SLOT_MAP_LO and SLOT_MAP_HI from the channels of update slots 0 to 15."""
    value = 0
    for slot, channel in enumerate(channels):
        value |= (channel & 0xF) << (4 * slot)
    return value & 0xFFFFFFFF, value >> 32 & 0xFFFFFFFF


def acq_shift(shift_min, shift_count, seq_mask):
    return (shift_min & 0xFF) | (shift_count & 0xFF) << 8 | (seq_mask & 0x3) << 16


class Registers:
    """Register file as seen through packets; status values come from the block."""

    def __init__(self):
        self.values = {address: 0 for address in WRITABLE}
        self.status = {address: 0 for address in STATUS_WIDTH}

    def write(self, address, value):
        if address in WRITABLE:
            self.values[address] = value & WRITABLE[address]

    def read(self, address):
        if address in WRITABLE:
            return self.values[address]
        if address in STATUS_WIDTH:
            return self.status[address] & STATUS_WIDTH[address]
        if address == ID:
            return ID_VALUE
        return 0

    def field(self, address, low, bits):
        return self.values[address] >> low & ((1 << bits) - 1)

    @property
    def run(self):
        return self.field(CTRL, 0, 1) == 1

    @property
    def acq_en(self):
        return self.field(CTRL, 1, 1) == 1

    @property
    def irq_en(self):
        return self.field(CTRL, 2, 1) == 1

    @property
    def frame_len(self):
        return self.field(FRAME, 0, 8)

    @property
    def sync_offset(self):
        return self.field(FRAME, 16, 9)

    @property
    def slot_valid(self):
        return self.values[SLOT_VALID]

    def slot_channel(self, slot):
        word = self.values[SLOT_MAP_LO] if slot < 8 else self.values[SLOT_MAP_HI]
        return word >> (4 * (slot % 8)) & 0xF


@dataclass
class Packet:
    """A configuration packet as the port applies it, or the reason it is dropped."""
    words: list
    header: Header = None
    error: str = ""
    data: list = field(default_factory=list)


def check_packet(words):
    """Validate one packet, framed by its last word, per the Configuration packets section."""
    packet = Packet(list(words))
    packet.header = parse_header(words[0])
    h = packet.header
    if len(words) > MAX_PACKET_WORDS:
        packet.error = "length"
    elif h.opcode not in (OPCODE_WRITE, OPCODE_READ):
        packet.error = "opcode"
    elif h.count == 0:
        packet.error = "count"
    elif h.opcode == OPCODE_READ and h.target != TARGET_REGISTERS:
        packet.error = "target"
    elif h.opcode == OPCODE_READ and len(words) != 1:
        packet.error = "last"
    elif h.opcode == OPCODE_WRITE and len(words) != 1 + h.count:
        packet.error = "last"
    else:
        packet.data = list(words[1:])
    return packet


def split_stream(pairs, limit=None):
    """Cut a stream of (word, last) pairs into packets at each last.

    With a limit, a packet also ends at its limit-th word and the rest of it, up to its last word, is
    discarded, as the port's framer does with 17 words (a packet that long is then an error).
    """
    packets = []
    current = []
    discarding = False
    for word, last in pairs:
        if discarding:
            discarding = not last
            continue
        current.append(word)
        if last or (limit is not None and len(current) == limit + 1):
            packets.append(current)
            current = []
            discarding = not last
    return packets, current


def input_packets(pairs):
    """Packets of a configuration stream as the port frames them."""
    return split_stream(pairs, MAX_PACKET_WORDS)


def write_operations(packet):
    """(target, address, value) of each word that a valid write packet stores."""
    h = packet.header
    operations = []
    for offset, value in enumerate(packet.data):
        address = (h.address + offset) & 0xFFFF
        if h.target != TARGET_REGISTERS:
            address %= TARGET_WORDS[h.target]
        operations.append((h.target, address, value))
    return operations


def read_response(request_word, values):
    """Read response: the request's header with type 3, then the register values."""
    return [(request_word & 0x0FFFFFFF) | (REPORT_READ << 28)] + [v & 0xFFFFFFFF for v in values]


@dataclass
class Report:
    kind: int
    words: list


def split_reports(pairs):
    """Reports from the output stream; each is checked against its header's count."""
    packets, rest = split_stream(pairs)
    reports = []
    for words in packets:
        kind = words[0] >> 28 & 0xF
        count = words[0] >> 24 & 0xF
        if count != len(words) - 1:
            raise ValueError(f"report of type {kind} says {count} words and carries {len(words) - 1}")
        reports.append(Report(kind, words))
    if rest:
        raise ValueError("report stream ends inside a report")
    return reports


def signed_word(value, bits=32):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def decode_channel_report(words):
    """Fields of a channel update report, per the tracker section's report tables."""
    head = words[0]
    return {
        "channel": head >> 20 & 0xF,
        "dropped": head >> 19 & 1,
        "pullin": head >> 18 & 1,
        "locked": head >> 17 & 1,
        "coasted": head >> 16 & 1,
        "period": head & 0xFFFF,
        "timing": signed_word(words[1]),
        "freq": signed_word(words[2]),
        "cycles": signed_word(words[3]),
        "phase": words[4],
        "pilots": words[5] >> 24 & 0x3F,
        "amplitude": words[5] & 0xFFFFFF,
    }


def decode_detection_report(words):
    """Fields of a detection report, per the acquisition section's report table."""
    head = words[0]
    return {
        "resync": head >> 23 & 1,
        "seq": head >> 22 & 1,
        "rate_index": head >> 16 & 0x3F,
        "shift": signed_word(head >> 8, 8),
        "position": head & 0xFF,
        "peak": words[1] & 0xFFFF,
        "noise_sum": words[2] & 0xFFFFFF,
        "lower": words[3] & 0xFFFF,
        "upper": words[4] & 0xFFFF,
        "period": words[5],
    }
