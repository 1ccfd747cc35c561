#!/usr/bin/env python3
"""Writes the vector files of the testbench's edges run from the reference model.

Run from anywhere: python3 tests/cases/bench/case_edges.py
"""
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import generate  # noqa: E402
from generate import (COMPARE_ALL, SYMBOL, Satellite, configuration, default_pilot_map,  # noqa: E402
                      entry_flags, expect_words, model_reports, packet_words, pilot_counts, register_values,
                      sample_words, write_hex, write_params)
from model import packets, signals, system, tracker  # noqa: E402

# the shared writers name the script that wrote each file on its first line
generate.SCRIPT = "tests/cases/bench/case_edges.py"

NAME = "edges"
FRAME_LEN = 5
SYNC_OFFSET = 100
PERIODS = 51
SEED = 61

# channel roles, as the run expects them
ABORTED = 0
WAITING = 1
LONG_FRAME = 2
LOCK_CHANNELS = {3: 13, 4: 14, 5: 15}

# period of the aborted channel's last pull-in update; the host clears its ACTIVE during that update
ABORT_PERIOD = 3

# LOCK_PHASE 255, so that every tracking update is good whatever its signal, and LOCK_UPDATES 15
TRACK_LOCK = 15 << 8 | 255

# PULLIN_BOUND of about 1.6 kHz
TRACK_PULLIN = 3000

# channel: t, tau, frame length, first symbol's period, Doppler in Hz, error of the handed Doppler in Hz,
# amplitude (0 for a channel that sees only the other signals and noise)
PLAN = {
    ABORTED: (20, 0x2000, FRAME_LEN, 2, 4e3, 10e3, 1500.0),
    WAITING: (150, 0x9000, FRAME_LEN, 1, -7e3, 0.0, 6000.0),
    LONG_FRAME: (60, 0x4000, 256, 27, 12e3, 0.0, 1500.0),
    3: (200, 0x1234, FRAME_LEN, 1, -15e3, 0.0, 1000.0),
    4: (250, 0xC000, FRAME_LEN, 2, 9e3, 0.0, 1000.0),
    5: (100, 0x7777, FRAME_LEN, 3, 21e3, 0.0, 1000.0),
    6: (40, 0x0800, FRAME_LEN, 2, -3e3, 0.0, 0.0),
    7: (180, 0xE000, FRAME_LEN, 2, 17e3, 0.0, 0.0),
    8: (270, 0x5000, FRAME_LEN, 3, -11e3, 0.0, 0.0),
}

# update slot: channel
SLOTS = {0: WAITING, 2: 6, 5: 8, 6: 7, 12: LONG_FRAME, 13: 3, 14: 4, 15: 5}


def run_model(registers, stream, pilot_map, channels, writes):
    """The model's block, with the period E of every pull-in end."""
    block = system.Block()
    block.apply_packets(system.configuration_packets(registers, None, pilot_map, channels))
    ends = []
    end_pullin = block.tracker.end_pullin

    def recorded(period):
        ends.append((block.tracker.pullin_channel, period))
        end_pullin(period)

    block.tracker.end_pullin = recorded
    block.run(stream, writes)
    return block, ends


def reports_of(reports, channel):
    return [r for r in reports if r[0] >> 20 & 0xF == channel]


def flags(report):
    header = report[0]
    return {"period": header & 0xFFFF, "dropped": header >> 19 & 1, "pullin": header >> 18 & 1,
            "locked": header >> 17 & 1, "coasted": header >> 16 & 1, "pilots": report[5] >> 24 & 0x3F}


def main():
    rng = np.random.default_rng(SEED)
    pilot_map = default_pilot_map()
    satellites = {}
    for channel, (t, tau, frame_len, frame_start, hertz, _, amplitude) in PLAN.items():
        satellites[channel] = Satellite(pilot_map, frame_len, t, tau, frame_start, hertz, 0,
                                        float(rng.uniform(0, 1)), amplitude, SEED + channel)
    length = SYMBOL * PERIODS
    stream = signals.sample_stream([s.emitter for s in satellites.values() if s.emitter.amplitude], length, frame_len=FRAME_LEN,
                                   noise=300.0, seed=SEED)

    # hand-overs: a channel in its slot's first period, the pull-in channels as the host would start them
    first_slot = {channel: slot for slot, channel in sorted(SLOTS.items(), reverse=True)}
    channels = {}
    for channel, satellite in satellites.items():
        words = satellite.hand_over(first_slot.get(channel, 1))
        if channel in (ABORTED, WAITING):
            words[tracker.CONTROL] |= 2
            words[tracker.FREQ] = (words[tracker.FREQ] + signals.hertz_word(PLAN[channel][5])) & 0xFFFFFFFF
        if channel in LOCK_CHANNELS:
            words[tracker.LOCK] = tracker.lock_word(LOCK_CHANNELS[channel], False, False)
        channels[channel] = words

    slot_list = [SLOTS.get(slot, 0) for slot in range(16)]
    slot_valid = sum(1 << slot for slot in SLOTS)
    registers = register_values(FRAME_LEN, SYNC_OFFSET, slot_valid, slot_list, rate_count=1, lock=TRACK_LOCK,
                                pullin=TRACK_PULLIN)
    registers.append((packets.CTRL, packets.ctrl(run=True)))
    config = configuration(registers, pilot_map, None, dict(sorted(channels.items())))

    # ACTIVE of the aborted channel cleared in the middle of its update's time in flight
    first = run_model(registers, stream, pilot_map, channels, ())[0]
    job = next(j for j in first.results.jobs
               if j.kind == system.JOB_CHANNEL and j.channel == ABORTED and j.period == ABORT_PERIOD)
    late_sample = (job.start + 700) // 8
    cleared = channels[ABORTED][tracker.CONTROL] & ~3
    late = packets.channel_state_packets(ABORTED, [cleared])
    block, ends = run_model(registers, stream, pilot_map, channels, [(late_sample, packet) for packet in late])

    # the case must show what the run checks
    reports = model_reports(block)
    aborted = [flags(r) for r in reports_of(reports, ABORTED)]
    waiting = [flags(r) for r in reports_of(reports, WAITING)]
    problems = []
    if [r["period"] for r in aborted] != list(range(1, ABORT_PERIOD + 1)) or not all(r["pullin"] for r in aborted):
        problems.append(f"the aborted channel reports {aborted}")
    if len(ends) != 2 or ends[0] != (ABORTED, ABORT_PERIOD) or ends[1][0] != WAITING:
        problems.append(f"pull-ins end at {ends}")
    pullin_periods = [r["period"] for r in waiting if r["pullin"]]
    if not pullin_periods or pullin_periods[0] < ABORT_PERIOD + 18:
        problems.append(f"the waiting channel pulls in at {pullin_periods}")
    if not any(r["coasted"] and not r["pullin"] and r["period"] < pullin_periods[0] for r in waiting):
        problems.append("the waiting channel never coasts in its slot")
    if len(pullin_periods) > 3 or block.tracker.state[WAITING][tracker.CONTROL] & 3 != 1:
        problems.append(f"the waiting channel does not converge: {waiting}")
    long_frame = {r["period"]: r["pilots"] for r in map(flags, reports_of(reports, LONG_FRAME))}
    if long_frame.get(28) != 16 or long_frame.get(12) != 32:
        problems.append(f"the long-frame channel reports pilots {long_frame}")
    for channel, count in LOCK_CHANNELS.items():
        seen = [(r["locked"], r["coasted"]) for r in map(flags, reports_of(reports, channel))]
        wanted = [(int(count + k + 1 >= 15), 0) for k in range(len(seen))]
        if len(seen) < 3 or seen != wanted:
            problems.append(f"lock channel {channel} reports (LOCKED, coasted) {seen}")
    for channel in PLAN:
        if block.tracker.state[channel][tracker.CONTROL] >> 24 != channels[channel][tracker.CONTROL] >> 24:
            problems.append(f"channel {channel} moved its OFFSET")
    if block.slots.drops:
        problems.append(f"{block.slots.drops} windows dropped")
    if problems:
        raise SystemExit(f"{NAME}: " + "; ".join(problems))

    last_period = PERIODS - 3
    entries = [(report, COMPARE_ALL, entry_flags(report, last_period)) for report in reports]
    print(f"{NAME}: {len(entries)} channel reports, abort sent at sample {late_sample}, pull-ins end at {ends}, "
          f"the next pull-in runs periods {pullin_periods}")
    # the run takes each channel's t, CONTROL and handed LOCK word from the parameters
    channel_params = []
    for channel in range(16):
        if channel in channels:
            channel_params.append((PLAN[channel][0], channels[channel][tracker.CONTROL],
                                   channels[channel][tracker.LOCK]))
        else:
            channel_params.append((0, 0, 0))
    write_hex(f"{NAME}_samples.hex", sample_words(stream), 9, f"samples of {NAME}, bit 32 the mark")
    write_hex(f"{NAME}_config.hex", packet_words(config + late), 9,
              f"configuration of {NAME} and the write that clears ACTIVE in a pull-in, bit 32 the last flag")
    write_hex(f"{NAME}_expect.hex", expect_words(entries), 8, f"expected channel reports of {NAME}")
    write_params(NAME, {
        "samples": length, "frame_len": FRAME_LEN, "config_words": len(packet_words(config)),
        "expect_reports": len(entries), "first_period": 1, "last_period": last_period, "ready_percent": 70,
        "watchdog_us": 200 + PERIODS * 30, "interval": 16, "late_words": len(packet_words(late)),
        "pilot_counts": pilot_counts(pilot_map), "late_period": ABORT_PERIOD, "late_sample": late_sample,
        "sync_offset": SYNC_OFFSET, "seed": SEED,
    }, NAME, channel_params)


if __name__ == "__main__":
    main()
