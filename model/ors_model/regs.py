# ----------------------------------------------------------------------------
# regs.py
# Register map and register file model
# ----------------------------------------------------------------------------

import argparse
import random
from dataclasses import dataclass

RO = "RO"
RW = "RW"
WC = "WC"
ACCESS_CODE = {RO: 0, RW: 1, WC: 2}

RESP_OKAY = 0
RESP_SLVERR = 2


@dataclass(frozen=True)
class Field:
    name: str
    msb: int
    lsb: int


@dataclass(frozen=True)
class Register:
    address: int
    name: str
    access: str
    reset: int
    fields: tuple = ()

    @property
    def mask(self):
        if not self.fields:
            return 0xFFFFFFFF
        value = 0
        for field in self.fields:
            value |= ((1 << (field.msb - field.lsb + 1)) - 1) << field.lsb
        return value


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

COUNTER_NAMES = (
    "WINDOWS_OPENED",
    "OVERLAPS",
    "WINDOWS_DROPPED",
    "WINDOWS_ABORTED",
    "MESSAGES_OUT",
    "VOTE_RECOVERED",
    "DECODE_FAILED",
    "FIFO_OVERFLOWS",
    "FULL_SWEEP_WINDOWS",
)

COUNTER_BASE = 0x24
CYCLES_MAX_CLEAR_BIT = 9

REGISTERS = (
    Register(0x00, "ID",               RO,  0x4F525301),
    Register(0x04, "CONTROL",          RW,  0x00000001, (Field("ENABLE", 0, 0),)),
    Register(0x08, "DET_THRESHOLD",    RW,  0x00000200, (Field("THRESHOLD", 15, 0),)),
    Register(0x0C, "OVERLAP_FRACTION", RW,  0x00000080, (Field("FRACTION", 7, 0),)),
    Register(0x10, "SWEEP_STOP",       RW,  0x00000010, (Field("FRACTION", 15, 0),)),
    Register(0x14, "STREAM2_FRACTION", RW,  0x00000400, (Field("FRACTION", 15, 0),)),
    Register(0x18, "ENERGY_FLOOR",     RW,  0x00001000, (Field("FLOOR", 31, 0),)),
    Register(0x1C, "STATUS",           RO,  0x00000000, (Field("BANK_STATE", 3, 0),
                                                          Field("QUEUE_LEVEL", 5, 4),
                                                          Field("VOTE_WAITING", 6, 6))),
    Register(0x20, "COUNTER_CLEAR",    WC, 0x00000000, (Field("CLEAR", 9, 0),)),
) + tuple(
    Register(COUNTER_BASE + 4 * index, name, RO, 0x00000000)
    for index, name in enumerate(COUNTER_NAMES)
) + (
    Register(0x48, "WINDOW_CYCLES_LAST", RO, 0x00000000),
    Register(0x4C, "WINDOW_CYCLES_MAX",  RO, 0x00000000),
)

BY_ADDRESS = {register.address: register for register in REGISTERS}
BY_NAME = {register.name: register for register in REGISTERS}


def lookup(address):
    """Register at a byte address; the two low address bits are ignored."""
    return BY_ADDRESS.get(address & ~0x3)


def strobe_mask(strobe):
    mask = 0
    for lane in range(4):
        if (strobe >> lane) & 1:
            mask |= 0xFF << (8 * lane)
    return mask


# ----------------------------------------------------------------------------
# Register file model
# ----------------------------------------------------------------------------

class RegisterFile:
    def __init__(self):
        self.reset()

    def reset(self):
        self.values = {r.address: r.reset for r in REGISTERS if r.access == RW}
        self.counters = [0] * len(COUNTER_NAMES)
        self.status = 0
        self.cycles_last = 0
        self.cycles_max = 0

    def write(self, address, data, strobe):
        register = lookup(address)
        if register is None:
            return RESP_SLVERR
        lanes = strobe_mask(strobe)
        if register.access == RW:
            keep = self.values[register.address] & ~lanes
            self.values[register.address] = (keep | (data & lanes)) & register.mask
        elif register.access == WC:
            clear = data & lanes & register.mask
            for index in range(len(self.counters)):
                if (clear >> index) & 1:
                    self.counters[index] = 0
            if (clear >> CYCLES_MAX_CLEAR_BIT) & 1:
                self.cycles_max = 0
        return RESP_OKAY

    def read(self, address):
        register = lookup(address)
        if register is None:
            return RESP_SLVERR, 0
        if register.access == RW:
            return RESP_OKAY, self.values[register.address]
        if register.name == "ID":
            return RESP_OKAY, register.reset
        if register.name == "STATUS":
            return RESP_OKAY, self.status & register.mask
        if register.name == "WINDOW_CYCLES_LAST":
            return RESP_OKAY, self.cycles_last
        if register.name == "WINDOW_CYCLES_MAX":
            return RESP_OKAY, self.cycles_max
        if register.access == WC:
            return RESP_OKAY, 0
        return RESP_OKAY, self.counters[(register.address - COUNTER_BASE) // 4]

    def event(self, mask):
        for index in range(len(self.counters)):
            if (mask >> index) & 1:
                self.counters[index] = (self.counters[index] + 1) & 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Bench vectors
# ----------------------------------------------------------------------------

# Operation codes of the bench sequence
OP_WRITE = 0
OP_READ = 1
OP_EVENT = 2
OP_WRITE_READ = 3
OP_STATUS = 4


def write_map(path):
    with open(path, "w") as out:
        for r in REGISTERS:
            out.write(f"{r.address:02x} {ACCESS_CODE[r.access]:x} {r.reset:08x} {r.mask:08x}\n")


def write_sequence(path, count, seed):
    generator = random.Random(seed)
    model = RegisterFile()
    mapped = [r.address for r in REGISTERS]
    unmapped = [a for a in range(256) if lookup(a) is None]
    unaligned = [a for a in range(256) if lookup(a) is not None and a & 0x3]
    lines = []

    def pick_address():
        draw = generator.random()
        if draw < 0.15:
            return generator.choice(unmapped)
        if draw < 0.25:
            return generator.choice(unaligned)
        return generator.choice(mapped)

    for _ in range(count):
        kind = generator.choice((OP_WRITE, OP_WRITE, OP_READ, OP_READ, OP_EVENT, OP_WRITE_READ, OP_STATUS))
        address = pick_address()
        data = generator.getrandbits(32)
        strobe = generator.choice((0xF, 0xF, generator.getrandbits(4)))
        write_resp = read_resp = read_data = 0
        if kind == OP_WRITE:
            write_resp = model.write(address, data, strobe)
        elif kind == OP_READ:
            read_resp, read_data = model.read(address)
        elif kind == OP_EVENT:
            data = generator.getrandbits(len(COUNTER_NAMES))
            model.event(data)
        elif kind == OP_WRITE_READ:
            write_resp = model.write(address, data, strobe)
            read_resp, read_data = model.read(address)
        else:
            data = generator.getrandbits(7)
            model.status = data
        lines.append(f"{kind:x} {address:02x} {data:08x} {strobe:x} {write_resp:x} {read_resp:x} {read_data:08x}\n")

    with open(path, "w") as out:
        out.writelines(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    write_map(f"{arguments.directory}/regs_map.txt")
    write_sequence(f"{arguments.directory}/regs_sequence.txt", arguments.count, arguments.seed)


if __name__ == "__main__":
    main()
