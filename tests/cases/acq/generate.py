#!/usr/bin/env python3
"""Writes the correlator unit cases: memory contents, the job script, readouts and expectations."""
import argparse
import heapq
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import arith, correlator  # noqa: E402

# job timeline of the testbench, in cycles after job_start
SYNC_WRITE_OFFSET = 900
READOUT_OFFSET = 1040
# the detection result follows the readout's last word after the pipeline and the 16-step test
RESULT_OFFSET = READOUT_OFFSET + 127 + 23
# job starts keep this far from a result so that the order of the two is certain
RESULT_MARGIN = 40

EVENT_CHANNEL = 1
EVENT_SYNC = 2
EVENT_HYPOTHESIS = 3
EVENT_ENABLE = 4
EVENT_THRESHOLD = 5
EVENT_REPLICA_UPDATE = 6
EVENT_REPLICA_CHECK = 7
EVENT_END = 8
EVENT_RATE_START = 9

TARGET_REPLICA = 1
TARGET_PILOT_MAP = 2

CONFIG = {
    "shift_min": -2,
    "shift_count": 3,
    "seq_mask": 3,
    "rate_start": 0xFFFF0000,
    "rate_step": 0x00123456,
    "rate_count": 3,
    "threshold": 2048,
}

CORNERS = [(-32768, -32768), (-32768, 32767), (32767, -32768), (32767, 32767)]


def bitrev7(value):
    return int(f"{value:07b}"[::-1], 2)


def pack_all(pairs):
    return [arith.pack(i, q) for i, q in pairs]


def random_pairs(rng, count, limit):
    return [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(count)]


def spectrum(rng):
    bins = random_pairs(rng, 256, 32767)
    for position, corner in zip(rng.sample(range(256), 8), CORNERS * 2):
        bins[position] = corner
    # with the replica's half-scale words, products that are exactly half an LSB
    for n in range(100, 108):
        bins[n] = rng.choice(((1, 0), (-1, 0), (0, 1), (0, -1)))
    return bins


def half_scale(words, base):
    """Replica words around bins 100 to 107 for every searched shift, each component +-16,384."""
    for m in range(96, 112):
        words[m - base] = arith.pack(16384 * (1 if m % 2 else -1), 16384 * (1 if m % 3 else -1))


def real_or_imaginary(rng, magnitude):
    sign = rng.choice((-1, 1))
    return (sign * magnitude, 0) if rng.random() < 0.5 else (0, sign * magnitude)


def readout(rng, kind):
    """256 inverse-transform outputs in natural order for one readout type."""
    if kind == "noise":
        return random_pairs(rng, 256, 1500)
    if kind == "signal":
        outputs = random_pairs(rng, 256, 1500)
        outputs[rng.randrange(256)] = (rng.randint(20000, 32767), rng.randint(-20000, 20000))
        return outputs
    if kind == "tie":
        # 129 arrives first in readout order, then 3, then 131; all three are equal
        outputs = random_pairs(rng, 256, 500)
        outputs[129] = (20000, 0)
        outputs[3] = (0, -20000)
        outputs[131] = (-20000, 1)
        return outputs
    if kind == "tie_late":
        # 2 arrives first, then 130 in the same word, then 129; all three are equal
        outputs = random_pairs(rng, 256, 500)
        outputs[2] = (20000, 0)
        outputs[130] = (0, 20000)
        outputs[129] = (-20000, 0)
        return outputs
    if kind in ("edge_equal", "edge_over"):
        # noise sum of exactly 32 x peak, or one less, for a threshold of 2,048
        peak = 20000
        total = 31 * peak - (1 if kind == "edge_over" else 0)
        while True:
            rest = [rng.randint(1000, 3800) for _ in range(254)]
            last = total - sum(rest)
            if 0 <= last < peak:
                break
        magnitudes = rest + [last]
        position = rng.randrange(256)
        magnitudes.insert(position, peak)
        return [real_or_imaginary(rng, m) for m in magnitudes]
    if kind == "fullscale":
        return [(-32768, -32768)] * 256
    if kind in ("single", "single_plus"):
        outputs = [(0, 0)] * 256
        outputs[rng.randrange(128, 256)] = (-32768, 12345)
        if kind == "single_plus":
            outputs[rng.randrange(0, 128)] = (1, 0)
        return outputs
    raise ValueError(kind)


class Unit:
    """The correlator's search, detection and rate stepping at job level, as the specification states."""

    def __init__(self, config, replica):
        self.config = config
        self.replica = list(replica)
        self.enabled = False
        self.state = "idle"
        self.records = []
        self.spectra = []
        self.spectrum = None
        self.spectrum_rate = 0
        self.hypotheses = 0
        self.detections = 0
        self.reports = []
        self.detection = {"position": 0}
        self.clear()

    def clear(self):
        self.search_seq = 0
        self.search_step = 0
        self.rate_index = 0
        self.rate_offset = 0
        self.spectrum_valid = False
        self.fill_time = None
        for record in self.records:
            record["live"] = False
        self.state = "idle"

    def acq_ready(self, time):
        self.settle(time)
        return int(self.enabled and self.spectrum_valid and self.config["seq_mask"] != 0)

    def settle(self, time):
        if self.fill_time is not None and time > self.fill_time:
            self.spectrum_valid = True
            self.fill_time = None

    def set_enable(self, time, value):
        self.settle(time)
        self.enabled = bool(value)
        if not value:
            self.clear()

    def sync_start(self, time, bins):
        self.settle(time)
        rate = arith.wrap32(self.config["rate_start"] + self.rate_offset)
        self.spectra.append(bins)
        for record in self.records:
            record["resync"] = True
        if self.state in ("lower_due", "upper_due"):
            self.detection["resync"] = True
        self.spectrum = bins
        if self.enabled:
            self.spectrum_rate = self.rate_index
            self.spectrum_valid = False
            self.fill_time = time + SYNC_WRITE_OFFSET + 255
            count = self.config["rate_count"] or 1
            if self.rate_index + 1 >= count:
                self.rate_index = 0
                self.rate_offset = 0
            else:
                self.rate_index += 1
                self.rate_offset = arith.wrap32(self.rate_offset + self.config["rate_step"])
        return rate

    def regular(self):
        mask = self.config["seq_mask"]
        seq = {1: 0, 2: 1}.get(mask, self.search_seq)
        shift = arith.signed(self.config["shift_min"] + self.search_step, 8)
        count = self.config["shift_count"] or 256
        if self.enabled:
            if self.search_step + 1 >= count:
                self.search_step = 0
                self.search_seq = 1 - seq if mask == 3 else seq
            else:
                self.search_step += 1
                self.search_seq = seq
        return seq, shift

    def hypothesis_start(self, time, period):
        self.settle(time)
        if self.state == "lower_due":
            seq, shift, role = self.detection["seq"], arith.signed(self.detection["shift"] - 1, 8), "lower"
            self.state = "upper_due"
        elif self.state == "upper_due":
            seq, shift, role = self.detection["seq"], arith.signed(self.detection["shift"] + 1, 8), "upper"
            self.state = "running"
        else:
            seq, shift = self.regular()
            role = "regular"
        record = {"live": self.enabled, "seq": seq, "shift": shift, "role": role, "rate": self.spectrum_rate,
                  "period": period, "resync": False}
        self.records.append(record)
        products = correlator.products(self.spectrum, self.replica, seq, shift)
        return record, products

    def result(self, time, record, outputs):
        self.settle(time)
        assert self.records[0] is record
        self.records.pop(0)
        peak, position, noise_sum = correlator.peak_search(outputs)
        detected = correlator.detects(peak, noise_sum, self.config["threshold"])
        neighbour = correlator.magnitude(*outputs[self.detection["position"]])
        if record["live"] and self.enabled:
            self.hypotheses += 1
            if record["role"] == "regular" and detected and self.state == "idle":
                self.detections += 1
                self.state = "lower_due"
                self.detection = dict(record, position=position, peak=peak, noise_sum=noise_sum)
            elif record["role"] == "lower":
                self.detection["lower"] = neighbour
            elif record["role"] == "upper" and self.state == "running":
                self.detection["upper"] = neighbour
                self.reports.append(self.report())
                self.state = "idle"
        return peak, position, noise_sum, int(detected)

    def report(self):
        d = self.detection
        header = ((2 << 28) | (5 << 24) | (int(d["resync"]) << 23) | (d["seq"] << 22) | (d["rate"] << 16)
                  | ((d["shift"] & 0xFF) << 8) | d["position"])
        return [header, d["peak"], d["noise_sum"], d["lower"], d["upper"], d["period"]]


class Scenario:
    def __init__(self, rng):
        self.rng = rng
        self.time = 0
        self.events = []

    def at(self, gap, kind, argument=0, readout_kind=None):
        self.time += gap
        self.events.append({"time": self.time, "kind": kind, "argument": argument, "readout": readout_kind})

    def hypothesis(self, gap, readout_kind="noise"):
        self.at(gap, EVENT_HYPOTHESIS, readout_kind=readout_kind)

    def build(self):
        """Job order and spacing; 1,024 to 1,100 cycles puts a start before the previous result."""
        self.at(20, EVENT_ENABLE, 1)
        self.at(20, EVENT_CHANNEL)
        self.at(1030, EVENT_SYNC)
        # sequence 0 hypotheses while sequence 1 of the replica is rewritten
        self.hypothesis(1300)
        self.at(0, EVENT_REPLICA_UPDATE)
        self.at(1100, EVENT_CHANNEL)
        self.hypothesis(1050)
        self.hypothesis(1300, "signal")
        self.hypothesis(1300)
        self.at(1050, EVENT_CHANNEL)
        self.hypothesis(1050)
        # a tie, then a regular hypothesis that detects while the first detection runs
        self.at(1300, EVENT_REPLICA_CHECK)
        self.hypothesis(0, "tie")
        self.hypothesis(1024, "signal")
        self.hypothesis(1300)
        # a sync job between the two neighbours
        self.at(1024, EVENT_SYNC)
        self.hypothesis(1300)
        self.hypothesis(1300, "tie_late")
        self.hypothesis(1300)
        self.hypothesis(1300)
        # threshold edge, full scale, single outputs
        self.hypothesis(1300, "edge_equal")
        self.hypothesis(1300, "edge_over")
        self.hypothesis(1300, "fullscale")
        self.hypothesis(1300)
        self.at(1300, EVENT_THRESHOLD, 65535)
        self.hypothesis(10, "single")
        self.hypothesis(1300)
        self.hypothesis(1300)
        self.hypothesis(1300, "single_plus")
        self.at(1300, EVENT_THRESHOLD, 2048)
        # a detection directly before a sync job
        self.hypothesis(10, "signal")
        self.at(1030, EVENT_SYNC)
        self.hypothesis(1300)
        self.hypothesis(1300)
        self.hypothesis(1300)
        # disable while idle, then again with a hypothesis in flight
        self.at(1300, EVENT_ENABLE, 0)
        self.at(50, EVENT_RATE_START, 0x00001000)
        self.at(50, EVENT_ENABLE, 1)
        self.at(100, EVENT_SYNC)
        self.hypothesis(1300)
        self.hypothesis(1300, "signal")
        self.at(500, EVENT_ENABLE, 0)
        self.at(900, EVENT_ENABLE, 1)
        self.at(100, EVENT_SYNC)
        # disabled and enabled again before the result, which then counts for nothing
        self.hypothesis(1300, "signal")
        self.at(500, EVENT_ENABLE, 0)
        self.at(100, EVENT_ENABLE, 1)
        self.at(700, EVENT_SYNC)
        self.hypothesis(1300)
        # rate index wrap
        for _ in range(3):
            self.at(1300, EVENT_SYNC)
            self.hypothesis(1300)
        self.at(1400, EVENT_END)

    def check_spacing(self):
        starts = [e["time"] for e in self.events if e["kind"] in (EVENT_CHANNEL, EVENT_SYNC, EVENT_HYPOTHESIS)]
        assert all(b - a >= 1024 for a, b in zip(starts, starts[1:])), "jobs overlap in stage 0"
        for event in self.events:
            if event["kind"] != EVENT_HYPOTHESIS:
                continue
            result = event["time"] + RESULT_OFFSET
            for other in self.events:
                if abs(other["time"] - result) < RESULT_MARGIN:
                    raise AssertionError(f"event at {other['time']} too close to a result at {result}")
        syncs = [e["time"] for e in self.events if e["kind"] == EVENT_SYNC]
        for event in self.events:
            if event["kind"] == EVENT_HYPOTHESIS:
                assert all(not 0 <= event["time"] - s < 1200 for s in syncs), "hypothesis reads a sync job's writes"


def replica_writes(rng, base, words, foreign):
    """Configuration writes of words from address base, with writes the correlator must ignore."""
    writes = []
    for offset, word in enumerate(words):
        writes.append((TARGET_REPLICA, base + offset, word))
        if foreign and offset % 16 == 5:
            writes.append((TARGET_PILOT_MAP, base + offset, rng.getrandbits(32)))
        if foreign and offset % 64 == 9:
            writes.append((TARGET_REPLICA, 512 + base + offset, rng.getrandbits(32)))
    return writes


def write_hex(path, words, digits=8):
    path.write_text("".join(f"{word & ((1 << (4 * digits)) - 1):0{digits}x}\n" for word in words))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected product bit")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    replica = pack_all(random_pairs(rng, 512, 32767))
    for position, corner in zip((0, 1, 300, 301), CORNERS):
        replica[position] = arith.pack(*corner)
    update = pack_all(random_pairs(rng, 256, 32767))
    half_scale(replica, 0)
    half_scale(replica, -256)
    half_scale(update, 0)
    initial_writes = replica_writes(rng, 0, replica, foreign=False)
    update_writes = replica_writes(rng, 256, update, foreign=True)

    scenario = Scenario(rng)
    scenario.build()
    scenario.check_spacing()

    unit = Unit(dict(CONFIG), [arith.unpack(w) for w in replica])
    queue = [(event["time"], 1, order, event) for order, event in enumerate(scenario.events)]
    heapq.heapify(queue)
    serial = len(queue)
    products = []
    readouts = []
    results = []
    spectra = []
    rows = []
    while queue:
        time, _, _, event = heapq.heappop(queue)
        kind = event["kind"]
        if kind == "result":
            results.extend(unit.result(time, event["record"], event["outputs"]))
            continue
        ready = unit.acq_ready(time)
        argument = event["argument"]
        period = 1000 + len(rows)
        if kind == EVENT_SYNC:
            bins = spectrum(rng)
            spectra.extend(pack_all(bins))
            argument = unit.sync_start(time, bins)
        elif kind == EVENT_HYPOTHESIS:
            record, expected = unit.hypothesis_start(time, period)
            products.extend(pack_all(expected))
            outputs = readout(rng, event["readout"])
            readouts.extend(pack_all(outputs))
            serial += 1
            heapq.heappush(queue, (time + RESULT_OFFSET, 0, serial,
                                   {"kind": "result", "record": record, "outputs": outputs}))
        elif kind == EVENT_ENABLE:
            unit.set_enable(time, argument)
        elif kind == EVENT_THRESHOLD:
            unit.config["threshold"] = argument
        elif kind == EVENT_RATE_START:
            unit.config["rate_start"] = argument
        elif kind == EVENT_REPLICA_CHECK:
            for offset, word in enumerate(update):
                unit.replica[256 + offset] = arith.unpack(word)
        previous = rows[-1][0] if rows else 0
        rows.append((time, kind, time - previous, period, argument, ready))

    if args.corrupt:
        products[len(products) // 2] ^= 1 << 7

    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    config = [CONFIG["shift_min"] & 0xFF, CONFIG["shift_count"], CONFIG["seq_mask"], CONFIG["rate_start"],
              CONFIG["rate_step"], CONFIG["rate_count"], CONFIG["threshold"]]
    write_hex(out / "config.hex", config)
    write_hex(out / "events.hex", [w for _, kind, gap, period, argument, ready in rows
                                   for w in (kind, gap, period, argument, ready)])
    write_hex(out / "initial_writes.hex", [w for target, address, data in initial_writes
                                           for w in ((target << 16) | address, data)])
    write_hex(out / "update_writes.hex", [w for target, address, data in update_writes
                                          for w in ((target << 16) | address, data)])
    write_hex(out / "spectra.hex", spectra)
    write_hex(out / "products.hex", products)
    write_hex(out / "readouts.hex", readouts)
    write_hex(out / "results.hex", results)
    write_hex(out / "reports.hex", [w for report in unit.reports for w in report])
    final_replica = [arith.pack(*pair) for pair in unit.replica]
    write_hex(out / "replica.hex", final_replica)
    counts = [len(rows), len(initial_writes), len(update_writes), len(spectra) // 256, len(products) // 256,
              len(unit.reports), unit.hypotheses, unit.detections]
    write_hex(out / "counts.hex", counts)
    print(f"{len(rows)} events, {counts[4]} hypotheses, {counts[3]} sync jobs, {len(unit.reports)} reports, "
          f"{unit.hypotheses} counted, {unit.detections} detections")


if __name__ == "__main__":
    main()
