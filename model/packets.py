# ============================================================================
# packets.py -- gate records, packet beats and packet decode
# ============================================================================

from dataclasses import dataclass, field

from .constants import (IDLE_FLAG, MASK24, MASK32, OP_ENV_READ, OP_ENV_WRITE,
                        OP_FRAME, OP_PRESET_READ, OP_PRESET_WRITE, OP_REG_READ,
                        OP_REG_WRITE, OP_TABLE_READ, OP_TABLE_WRITE)

# ----------------------------------------------------------------------------
# Gate record
# ----------------------------------------------------------------------------

@dataclass
class Record:
    start: int
    channel: int
    shape: int = 0
    length: int = 0
    step: int = 0
    phase_index: int = 0
    detune_index: int = 0
    phase_apply: bool = False
    detune_load: bool = False
    phase_reset: bool = False

    def pack(self):
        return ((self.start & MASK24) << 40
                | (self.channel & 0x1F) << 35
                | (self.shape & 0xFF) << 27
                | (self.length & 0x3F) << 21
                | (self.step & 0x7) << 18
                | (self.phase_index & 0x3F) << 12
                | (self.detune_index & 0x3F) << 6
                | int(self.phase_apply) << 5
                | int(self.detune_load) << 4
                | int(self.phase_reset) << 3)

    @classmethod
    def unpack(cls, value):
        return cls(start=(value >> 40) & MASK24,
                   channel=(value >> 35) & 0x1F,
                   shape=(value >> 27) & 0xFF,
                   length=(value >> 21) & 0x3F,
                   step=(value >> 18) & 0x7,
                   phase_index=(value >> 12) & 0x3F,
                   detune_index=(value >> 6) & 0x3F,
                   phase_apply=bool(value >> 5 & 1),
                   detune_load=bool(value >> 4 & 1),
                   phase_reset=bool(value >> 3 & 1))

# ----------------------------------------------------------------------------
# Packet beats
# ----------------------------------------------------------------------------

def _header(opcode, low=0, w1=0, w2=0, w3=0):
    return ((opcode << 28 | low) & MASK32, w1 & MASK32, w2 & MASK32, w3 & MASK32)


def reg_write(address, data):
    return [_header(OP_REG_WRITE, address & 0xFFFF, data)]


def reg_read(address, count=1):
    return [_header(OP_REG_READ, (count - 1) << 16 | address & 0xFFFF)]


def table_write(index, records):
    values = [r.pack() if isinstance(r, Record) else r for r in records]
    beats = [_header(OP_TABLE_WRITE, (len(values) - 1) << 16 | index & 0x7FF)]
    for i in range(0, len(values), 2):
        first = values[i]
        second = values[i + 1] if i + 1 < len(values) else 0
        beats.append((first & MASK32, first >> 32, second & MASK32, second >> 32))
    return beats


def env_write(address, mask, points):
    word = 0
    for j, point in enumerate(points):
        word |= (point & 0xFFFF) << (16 * j)
    data = tuple((word >> (32 * i)) & MASK32 for i in range(4))
    return [_header(OP_ENV_WRITE, (mask & 0xF) << 8 | address & 0xFF), data]


def preset_write(index, ram, value):
    return [_header(OP_PRESET_WRITE, (ram & 1) << 8 | index & 0x3F, value & 0xFFF_FFFF)]


def table_read(index):
    return [_header(OP_TABLE_READ, index & 0x7FF)]


def env_read(address, partition):
    return [_header(OP_ENV_READ, (partition & 3) << 8 | address & 0xFF)]


def preset_read(index, ram):
    return [_header(OP_PRESET_READ, (ram & 1) << 8 | index & 0x3F)]


def frame(start, mask, kind, value):
    return [_header(OP_FRAME, start & MASK24, (kind & 1) << 31 | mask & MASK24, value)]


@dataclass
class Packet:
    cycle: int
    beats: list = field(default_factory=list)

    @property
    def opcode(self):
        return self.beats[0][0] >> 28


def data_beats(header):
    opcode = header[0] >> 28
    if opcode == OP_TABLE_WRITE:
        count = ((header[0] >> 16) & 0x1FF) + 1
        return (count + 1) // 2
    if opcode == OP_ENV_WRITE:
        return 1
    return 0

# ----------------------------------------------------------------------------
# Decode
# ----------------------------------------------------------------------------

class PacketDecoder:

    def __init__(self):
        self.reset()

    def reset(self):
        self.beats = []
        self.remaining = 0

    def push(self, cycle, entries):
        """Take one beat of four lane entries; return a Packet when one completes."""
        beat = tuple(entry & MASK32 for entry in entries)
        if not self.beats:
            if entries[0] & IDLE_FLAG:
                return None
            self.beats = [beat]
            self.remaining = data_beats(beat)
        else:
            self.beats.append(beat)
            self.remaining -= 1
        if self.remaining:
            return None
        packet = Packet(cycle, self.beats)
        self.reset()
        return packet
