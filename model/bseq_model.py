# ============================================================================
# bseq_model.py -- cycle-level reference model of the beam sequencer
# ============================================================================

import argparse
from collections import deque
from dataclasses import dataclass

import numpy as np

from . import packets as pk
from .channel import Channel, Command, word_points
from .constants import *  # noqa: F401,F403
from .lanes import front_end, frame_lanes


def signed24(value):
    value &= MASK24
    return value - (1 << 24) if value & (1 << 23) else value

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

@dataclass
class GateLog:
    channel: int
    record: int
    start: int
    dispatch: int
    late: bool
    samples: int
    cycle: int = None
    dropped: bool = False


@dataclass
class Frame:
    start: int
    mask: int
    kind: int
    value: int


@dataclass
class Result:
    samples: np.ndarray
    replies: list
    error: int
    gates: list
    error_log: list
    status: int

    def flagged(self, bit):
        return bool(self.error >> bit & 1)

# ----------------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------------

class Core:

    def __init__(self, ready=None):
        self.ready = ready

        # registers
        self.ctrl = 0
        self.armed = False
        self.error = 0
        self.page_len = [0, 0]
        self.scratch = 0
        self.sysref_ctrl = 1
        self.time_load = 0
        self.lock_bits = 0x1F

        # sequencer
        self.time = 0
        self.current = 0
        self.position = 0
        self.last_start = [None] * CHANNELS

        # storage
        self.table = [0] * RECORDS
        self.envelope = [[0] * ENV_WORDS for _ in range(PARTS)]
        self.env_queue = [deque() for _ in range(PARTS)]
        self.presets = [[0] * PRESETS, [0] * PRESETS]
        self.reply_fifo = deque()
        self.frames = []
        self.channels = [Channel() for _ in range(CHANNELS)]

        self.overflow = False
        self.realign_at = set()
        self.check_at = set()
        self.error_log = []
        self.gates = []

    @property
    def running(self):
        return bool(self.ctrl & 1)

    def flag(self, cycle, bit):
        self.error |= 1 << bit
        self.error_log.append((cycle, bit))

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------

    def page_length(self, page):
        # PAGE_LEN holds 11 bits, but a page never has more than 1024 records
        return min(self.page_len[page], PAGE_RECORDS)

    def waiting(self):
        return (self.running and not self.armed
                and self.position >= self.page_length(self.current))

    # ARM is one bit naming the page that is not current. The current page
    # keeps its value while stopped and is reloaded from CTRL[1] at a start.
    def protected(self, page):
        if self.armed and page == self.current ^ 1:
            return True
        return self.running and page == self.current

    def status(self):
        return (self.lock_bits & 0x1F
                | int(self.running) << 5
                | self.current << 6
                | int(self.armed) << 7
                | int(self.waiting()) << 8
                | len(self.reply_fifo) << 16)

    def read_register(self, address):
        values = {
            REG_ID:          ID_VALUE,
            REG_CTRL:        self.ctrl,
            REG_ARM:         int(self.armed),
            REG_STATUS:      self.status(),
            REG_ERROR:       self.error,
            REG_TIME:        self.time,
            REG_PAGE_LEN0:   self.page_len[0],
            REG_PAGE_LEN1:   self.page_len[1],
            REG_READ_INDEX:  (self.current * PAGE_RECORDS + self.position) & 0x7FF,
            REG_SCRATCH:     self.scratch,
            REG_SYSREF_CTRL: self.sysref_ctrl,
            REG_TIME_LOAD:   self.time_load,
        }
        return values.get(address, 0)

    def write_register(self, address, data):
        if address == REG_CTRL:
            if data & 1 and not self.running:
                self.current = data >> 1 & 1
                self.position = 0
            self.ctrl = data & 3
        elif address == REG_ARM:
            if data & 1:
                self.armed = True
        elif address == REG_ERROR:
            self.error &= ~data
        elif address == REG_PAGE_LEN0:
            self.page_len[0] = data & 0x7FF
        elif address == REG_PAGE_LEN1:
            self.page_len[1] = data & 0x7FF
        elif address == REG_SCRATCH:
            self.scratch = data
        elif address == REG_SYSREF_CTRL:
            self.sysref_ctrl = data & 1
        elif address == REG_TIME_LOAD:
            self.time_load = data

    # ------------------------------------------------------------------------
    # Packets
    # ------------------------------------------------------------------------

    # Reply words are stored at decode and can leave from the next cycle, so
    # reserved and stored space are one count here.
    def reply(self, cycle, words):
        if len(self.reply_fifo) + len(words) > REPLY_DEPTH:
            self.flag(cycle, ERR_REPLY_DROP)
            return
        for word in words:
            self.reply_fifo.append((cycle + 1, word & MASK32))

    def packet(self, cycle, packet):
        opcode = packet.opcode
        w0, w1, w2, _ = packet.beats[0]
        if len(packet.beats) != 1 + pk.data_beats(packet.beats[0]):
            raise ValueError(f"packet at cycle {packet.cycle} has {len(packet.beats)} beats")

        if opcode == OP_REG_WRITE:
            self.write_register(w0 & 0xFFFF, w1)

        elif opcode == OP_REG_READ:
            count = (w0 >> 16 & 7) + 1
            self.reply(cycle, [self.read_register((w0 + i) & 0xFFFF) for i in range(count)])

        elif opcode == OP_TABLE_WRITE:
            first = w0 & 0x7FF
            for i in range((w0 >> 16 & 0x1FF) + 1):
                beat = packet.beats[1 + i // 2]
                low, high = (beat[0], beat[1]) if i % 2 == 0 else (beat[2], beat[3])
                index = (first + i) % RECORDS
                if self.protected(index // PAGE_RECORDS):
                    self.flag(cycle, ERR_PAGE_WRITE)
                else:
                    self.table[index] = high << 32 | low

        elif opcode == OP_ENV_WRITE:
            data = packet.beats[1]
            word = sum(data[i] << (32 * i) for i in range(4))
            for part in range(PARTS):
                if w0 >> (8 + part) & 1:
                    if len(self.env_queue[part]) == ENV_QUEUE:
                        self.flag(cycle, ERR_ENV_QUEUE)
                    else:
                        self.env_queue[part].append((w0 & 0xFF, word))

        elif opcode == OP_PRESET_WRITE:
            if self.running:
                self.flag(cycle, ERR_PRESET_BUSY)
            else:
                self.presets[w0 >> 8 & 1][w0 & 0x3F] = w1 & 0xFFF_FFFF

        elif opcode == OP_TABLE_READ:
            index = w0 & 0x7FF
            if self.protected(index // PAGE_RECORDS):
                self.flag(cycle, ERR_TABLE_BUSY)
            else:
                value = self.table[index]
                self.reply(cycle, [value & MASK32, value >> 32])

        elif opcode == OP_ENV_READ:
            word = self.envelope[w0 >> 8 & 3][w0 & 0xFF]
            self.reply(cycle, [(word >> (32 * i)) & MASK32 for i in range(4)])

        elif opcode == OP_PRESET_READ:
            if self.running:
                self.flag(cycle, ERR_PRESET_BUSY)
            else:
                self.reply(cycle, [self.presets[w0 >> 8 & 1][w0 & 0x3F]])

        elif opcode == OP_FRAME:
            if len(self.frames) == FRAME_QUEUE:
                self.flag(cycle, ERR_FRAME_DROP)
            else:
                self.frames.append(Frame(w0 & MASK24, w1 & MASK24, w1 >> 31 & 1, w2))

        else:
            self.flag(cycle, ERR_OPCODE)

    # ------------------------------------------------------------------------
    # Sequencer and dispatch
    # ------------------------------------------------------------------------

    def sequence(self, cycle):
        """Dispatch at most one record; return (channel, command) or None."""
        if not self.running:
            return None
        if self.position >= self.page_length(self.current):
            if not self.armed:
                return None
            self.current ^= 1
            self.position = 0
            self.armed = False
            if not self.page_length(self.current):
                return None

        index = self.current * PAGE_RECORDS + self.position
        record = pk.Record.unpack(self.table[index])
        lead = signed24(record.start - self.time)
        if lead > LOOKAHEAD:
            return None
        self.position += 1

        channel = record.channel
        if channel >= CHANNELS:
            self.flag(cycle, ERR_CHANNEL)
            return None

        # The check takes the distance both ways so that a start left over from
        # an earlier run never trips it.
        previous = self.last_start[channel]
        if previous is not None and abs(signed24(record.start - previous)) < MIN_SPACING:
            self.flag(cycle, ERR_SPACING)
        self.last_start[channel] = record.start

        # A record needs its command and first envelope word at the channel
        # before its start, so one dispatched less than LATE_MARGIN cycles
        # ahead is late. A late one plays as if it started in its dispatch
        # cycle.
        late = lead < LATE_MARGIN
        if late:
            self.flag(cycle, ERR_LATE)

        ram = self.envelope[channel // CHANNELS_PER_PART]
        points = []
        for offset in range(record.length + 1):
            points += word_points(ram[(record.shape + offset) % ENV_WORDS])
        command = Command(start=record.start, now=late, points=points, step=record.step,
                          phase_reset=record.phase_reset, detune_load=record.detune_load,
                          phase_apply=record.phase_apply,
                          phase=self.presets[0][record.phase_index],
                          detune=self.presets[1][record.detune_index])
        command.log = GateLog(channel, index, record.start, cycle, late,
                              len(points) << record.step)
        self.gates.append(command.log)
        return channel, command

    # ------------------------------------------------------------------------
    # Cycle
    # ------------------------------------------------------------------------

    def cycle(self, cycle, arriving, events, samples):
        if cycle in self.realign_at:
            self.time = self.time_load
        if cycle in self.check_at and (self.time ^ self.time_load) & 0xFF:
            self.flag(cycle, ERR_SYSREF)

        for kind, value in events:
            if kind == "error":
                self.flag(cycle, value)
            elif kind == "overflow":
                self.overflow = value
                if value:
                    self.flag(cycle, ERR_OVERFLOW)
            elif kind == "lock":
                self.lock_bits = value
            # The playback check runs whatever SYSREF_CTRL[0] holds.
            elif kind == "sysref":
                if self.running:
                    self.check_at.add(cycle + 2)
                elif self.sysref_ctrl & 1:
                    self.realign_at.add(cycle + 2)

        # The sequencer runs ahead of this cycle's packets, so a register write
        # reaches it in the following cycle.
        dispatched = self.sequence(cycle)

        for packet in arriving:
            self.packet(cycle, packet)

        # A buffer's overflow flag sets OVERFLOW again in every cycle, so a
        # write of 1 clears it only once a reset has cleared the flag.
        if self.overflow:
            self.error |= 1 << ERR_OVERFLOW

        # Each RAM retires one queued host write per cycle. The model has no
        # fetch traffic, so a gate takes all its words at dispatch and never
        # underruns.
        for part, queue in enumerate(self.env_queue):
            if queue:
                address, word = queue.popleft()
                self.envelope[part][address] = word

        # Every queued broadcast compares on its own, and all that are due
        # apply together.
        phase_sum = [0] * CHANNELS
        detune_sum = [0] * CHANNELS
        waiting = []
        for entry in self.frames:
            if signed24(entry.start - self.time) > 0:
                waiting.append(entry)
                continue
            target = detune_sum if entry.kind else phase_sum
            for channel in range(CHANNELS):
                if entry.mask >> channel & 1:
                    target[channel] += entry.value
        self.frames = waiting

        # channels
        for number, channel in enumerate(self.channels):
            command = None
            if dispatched is not None and dispatched[0] == number:
                command = dispatched[1]
            value, dropped, started = channel.advance(cycle, self.time, command,
                                                      phase_sum[number], detune_sum[number])
            if dropped:
                self.flag(cycle, ERR_QUEUE_DROP)
                command.log.dropped = True
            if started is not None:
                started.log.cycle = cycle
            if value is not None and cycle + START_LATENCY < samples.shape[1]:
                samples[number, cycle + START_LATENCY] = value

        # reply port
        replies = []
        if self.reply_fifo and self.reply_fifo[0][0] <= cycle:
            if self.ready is None or self.ready(cycle):
                replies.append((cycle, self.reply_fifo.popleft()[1]))

        self.time = (self.time + 1) & MASK32
        return replies

    def run(self, packets, cycles, sysref=(), lane_events=()):
        arriving = {}
        for packet in packets:
            arriving.setdefault(packet.cycle, []).append(packet)
        events = {}
        for cycle, kind, value in lane_events:
            events.setdefault(cycle, []).append((kind, value))
        for cycle in sysref:
            events.setdefault(cycle, []).append(("sysref", None))

        samples = np.zeros((CHANNELS, cycles), dtype=np.int16)
        replies = []
        for cycle in range(cycles):
            replies += self.cycle(cycle, arriving.get(cycle, ()), events.get(cycle, ()), samples)
        return Result(samples, replies, self.error, self.gates, self.error_log, self.status())

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------

def run_core(packets, cycles, sysref=(), lane_events=(), ready=None):
    """Packets with arrival cycles in, samples, replies and ERROR out."""
    return Core(ready).run(packets, cycles, sysref, lane_events)


def run_lanes(lanes, cycles, skew=(0, 0, 0, 0), phase=(0, 0, 0, 0), resets=(),
              sysref=(), ready=None):
    """Four lane word streams in, through the front end and the core."""
    lane_side = front_end(lanes, skew, phase, resets)
    return run_core(lane_side.packets, cycles, sysref, lane_side.events, ready)


def schedule(beats, spacing=3, first=1):
    """Give packets arrival cycles at roughly the lane rate."""
    result = []
    cycle = first
    for packet_beats in beats:
        cycle += spacing * (len(packet_beats) - 1)
        result.append(pk.Packet(cycle, packet_beats))
        cycle += spacing
    return result

# ----------------------------------------------------------------------------
# Demo
# ----------------------------------------------------------------------------

def demo_packets(base):
    ramp = [0, 4096, 8192, 12288, 16384, 20480, 24576, 28672]
    flat = [32767] * 8
    records = [
        pk.Record(start=base,       channel=0,  shape=0, length=2, step=1, phase_reset=True,
                  detune_load=True, detune_index=1),
        pk.Record(start=base + 30,  channel=7,  shape=0, length=2, step=0, phase_reset=True,
                  detune_load=True, detune_index=1, phase_apply=True, phase_index=1),
        pk.Record(start=base + 60,  channel=13, shape=2, length=0, step=2, phase_reset=True,
                  detune_load=True, detune_index=2),
        pk.Record(start=base + 20,  channel=20, shape=1, length=0, step=0,
                  detune_load=True, detune_index=2),
        pk.Record(start=base + 120, channel=7,  shape=1, length=0, step=3, phase_reset=True),
    ]
    beats = [
        pk.env_write(0, 0xF, ramp),
        pk.env_write(1, 0xF, flat),
        pk.env_write(2, 0xF, ramp[::-1]),
        pk.preset_write(1, 0, 0x400_0000),
        pk.preset_write(1, 1, 0x080_0000),
        pk.preset_write(2, 1, 0x020_0000),
        pk.table_write(0, records),
        pk.reg_write(REG_PAGE_LEN0, len(records)),
        pk.frame(base + 40, 1 << 0 | 1 << 7, 0, 0x8000_0000),
        pk.reg_write(REG_CTRL, 1),
        pk.reg_read(REG_CTRL, 3),
    ]
    return beats


def demo(through_lanes):
    base = 600
    cycles = base + 400
    beats = demo_packets(base)
    if through_lanes:
        every = [beat for packet_beats in beats for beat in packet_beats]
        result = run_lanes(frame_lanes(every), cycles, skew=(0, 3, 5, 8))
    else:
        result = run_core(schedule(beats), cycles)

    print(f"{'record':>6} {'channel':>7} {'start':>6} {'dispatch':>8} {'gate':>6} "
          f"{'first':>6} {'late':>5}  samples")
    for gate in result.gates:
        first = None
        if gate.cycle is not None:
            window = result.samples[gate.channel, gate.cycle + START_LATENCY:
                                    gate.cycle + START_LATENCY + gate.samples]
            nonzero = np.flatnonzero(window)
            if nonzero.size:
                first = gate.cycle + START_LATENCY + int(nonzero[0])
        values = []
        if first is not None:
            values = result.samples[gate.channel, first:first + 6].tolist()
        print(f"{gate.record:>6} {gate.channel:>7} {gate.start:>6} {gate.dispatch:>8} "
              f"{str(gate.cycle):>6} {str(first):>6} {str(gate.late):>5}  {values}")
    print(f"ERROR  0x{result.error:04x}")
    print("replies", [f"0x{word:08x}" for _, word in result.replies])


def main():
    parser = argparse.ArgumentParser(description="Beam sequencer reference model")
    parser.add_argument("--demo", action="store_true", help="play a short schedule")
    parser.add_argument("--lanes", action="store_true", help="send the demo through the lanes")
    args = parser.parse_args()
    if args.demo:
        demo(args.lanes)
    else:
        parser.print_help()


if __name__ == "__main__":
    main()
