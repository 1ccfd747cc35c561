#!/usr/bin/env python3
"""Writes the directed configuration packets of the port's unit testbench.

Each line of the output is one word for the simulator's $readmemh, 40 bits:
bits 39:36 mark the first word of a packet (1 a packet that must be applied,
2 one that must be dropped and counted as an error, 15 the end of the file),
bit 32 is pkt_in_last and bits 31:0 are pkt_in_data.
"""

import argparse
import random
from pathlib import Path

OPCODE_WRITE = 1
OPCODE_READ = 2

TARGET_REGISTERS = 0
TARGET_REPLICA = 1
TARGET_PILOT_MAP = 2
TARGET_CHAN_STATE = 3

MARK_GOOD = 1
MARK_ERROR = 2
MARK_END = 15


def header(opcode, count, target, address):
    return (opcode << 28) | (count << 24) | (target << 22) | (address & 0xFFFF)


class Script:
    def __init__(self):
        self.lines = []

    def comment(self, text):
        self.lines.append(f"// {text}")

    def packet(self, mark, words):
        for index, word in enumerate(words):
            flag = mark if index == 0 else 0
            last = 1 if index == len(words) - 1 else 0
            self.lines.append(f"{flag:01x}{last:01x}{word & 0xFFFFFFFF:08x}")

    def write(self, target, address, values):
        self.packet(MARK_GOOD, [header(OPCODE_WRITE, len(values), target, address)] + values)

    def read(self, address, count):
        self.packet(MARK_GOOD, [header(OPCODE_READ, count, TARGET_REGISTERS, address)])

    def error(self, words):
        self.packet(MARK_ERROR, words)

    def text(self):
        return "\n".join(self.lines + [f"{MARK_END:01x}0{0:08x}"]) + "\n"


def build(seed, corrupt=False):
    rng = random.Random(seed)
    script = Script()

    def values(count):
        return [rng.getrandbits(32) for _ in range(count)]

    script.comment("every writable register, gaps and read-only addresses included")
    script.write(TARGET_REGISTERS, 0x00, values(15))
    script.write(TARGET_REGISTERS, 0x0F, values(6))
    script.write(TARGET_REGISTERS, 0x20, values(9))
    script.write(TARGET_REGISTERS, 0x100, values(2))
    script.write(TARGET_REGISTERS, 0xFFFF, values(1))

    script.comment("read back the whole map and addresses beyond it")
    for address in range(0x00, 0x30, 15):
        script.read(address, 15)
    script.read(0x0040, 3)
    script.read(0x0100, 2)
    script.read(0xFFFE, 4)

    script.comment("one write of each size")
    for count in range(1, 16):
        script.write(TARGET_REGISTERS, 0x10 + (count % 4), values(count))
    script.read(0x10, 4)

    script.comment("memory writes, wrapping at the end of each memory")
    script.write(TARGET_REPLICA, 0x1F8, values(15))
    script.write(TARGET_PILOT_MAP, 0x3FA, values(10))
    script.write(TARGET_CHAN_STATE, 0x0F8, values(12))
    script.write(TARGET_REPLICA, 0x0400, values(3))
    script.write(TARGET_CHAN_STATE, 0xFF00, values(1))

    script.comment("packet errors, each between two good packets")
    errors = [
        ("opcode 0", [header(0, 1, 0, 0x10)] + values(1)),
        ("opcode 3", [header(3, 1, 0, 0x10)] + values(1)),
        ("opcode 15", [header(15, 2, 1, 0x10)] + values(2)),
        ("write of count 0", [header(OPCODE_WRITE, 0, 0, 0x10)]),
        ("read of count 0", [header(OPCODE_READ, 0, 0, 0x10)]),
        ("read of the replica", [header(OPCODE_READ, 2, TARGET_REPLICA, 0)]),
        ("read of the pilot map", [header(OPCODE_READ, 2, TARGET_PILOT_MAP, 0)]),
        ("read of the channel state", [header(OPCODE_READ, 2, TARGET_CHAN_STATE, 0)]),
        ("write with last on the header", [header(OPCODE_WRITE, 3, 0, 0x10)]),
        ("write with last early", [header(OPCODE_WRITE, 5, 0, 0x10)] + values(3)),
        ("write with last late", [header(OPCODE_WRITE, 3, 1, 0x10)] + values(6)),
        ("read with words after it", [header(OPCODE_READ, 2, 0, 0x10)] + values(2)),
        ("write of count 14 with 15 data words", [header(OPCODE_WRITE, 14, 1, 0)] + values(15)),
        ("write longer than 16 words", [header(OPCODE_WRITE, 15, 1, 0)] + values(19)),
        ("write of count 15 with 16 data words", [header(OPCODE_WRITE, 15, 2, 0)] + values(16)),
    ]
    for name, words in errors:
        script.comment(name)
        if corrupt and name == "write with last early":
            # a wrong expectation, which the testbench must report
            script.packet(MARK_GOOD, words)
        else:
            script.error(words)
        script.write(TARGET_REGISTERS, 0x11, values(1))

    script.comment("the largest packet")
    script.write(TARGET_PILOT_MAP, 0x000, values(15))
    script.read(0x10, 4)
    return script.text()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="mark one error packet as good, to see the testbench fail")
    parser.add_argument("--output", type=Path,
                        default=Path(__file__).resolve().parents[2] / "cases" / "port" / "directed.hex")
    arguments = parser.parse_args()
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(build(arguments.seed, arguments.corrupt))


if __name__ == "__main__":
    main()
