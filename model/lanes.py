# ============================================================================
# lanes.py -- lane deframers, elastic buffers and deskew
# ============================================================================

from collections import deque
from dataclasses import dataclass, field

from .constants import (ERR_LOCK_LOST, ERR_SKEW, EB_DEPTH, IDLE_FLAG,
                        IDLE_WORD, LANES, MARKER_FLAG, MARKER_WORD, MAX_SKEW,
                        METAFRAME)
from .packets import PacketDecoder

# ----------------------------------------------------------------------------
# Time base of the front end
# ----------------------------------------------------------------------------

# Time is counted in units of 1/36.875 GHz, so both clock periods are whole
# numbers (1.6 ns and 677.97 ps). Arrival cycles taken from this model are
# nominal because the lane clocks are asynchronous to the core.
LANE_PERIOD = 59
CORE_PERIOD = 25

# A written entry is seen by the core two core edges later (Gray pointer sync).
SYNC_DELAY = 2 * CORE_PERIOD

# A pop is seen by the writer after the pop register, the read pointer
# register and two lane edges (Gray pointer sync back into lane_clk).
RETURN_DELAY = 2 * CORE_PERIOD + 2 * LANE_PERIOD

# ----------------------------------------------------------------------------
# Deframer
# ----------------------------------------------------------------------------

class Deframer:

    def __init__(self):
        self.reset()

    def reset(self):
        self.locked = False
        self.distance = None
        self.position = 0

    def push(self, word):
        """Return the 34-bit entry to write, or None."""
        if self.locked:
            self.position = (self.position + 1) % METAFRAME
            if self.position == 0:
                if word != MARKER_WORD:
                    self.reset()
                    return None
                return word | MARKER_FLAG
            return word | (IDLE_FLAG if word == IDLE_WORD else 0)

        # search, one candidate at a time
        if self.distance is None:
            if word == MARKER_WORD:
                self.distance = 0
            return None
        self.distance += 1
        if self.distance < METAFRAME:
            return None
        self.distance = None
        if word != MARKER_WORD:
            return None
        self.locked = True
        self.position = 0
        return word | MARKER_FLAG

# ----------------------------------------------------------------------------
# Elastic buffer
# ----------------------------------------------------------------------------

class ElasticBuffer:

    def __init__(self):
        self.entries = deque()
        self.pops = deque()
        self.overflow = False

    # The writer counts an entry until its pop has come back to it, so the
    # buffer looks fuller than it is. A word that finds EB_DEPTH counted is
    # refused, and the flag stays set until a reset clears the buffer.
    def write(self, time, entry):
        """Store an entry; return False when the buffer refused it."""
        while self.pops and self.pops[0] + RETURN_DELAY <= time:
            self.pops.popleft()
        if len(self.entries) + len(self.pops) >= EB_DEPTH:
            self.overflow = True
            return False
        self.entries.append((time, entry))
        return True

    def count(self, now):
        seen = 0
        for written, _ in self.entries:
            if written + SYNC_DELAY > now:
                break
            seen += 1
        return seen

    def head(self):
        return self.entries[0][1]

    def pop(self, now):
        self.pops.append(now)
        return self.entries.popleft()[1]

    def clear(self):
        self.entries.clear()
        self.pops.clear()
        self.overflow = False

# ----------------------------------------------------------------------------
# Deskew
# ----------------------------------------------------------------------------

class Deskew:

    def __init__(self):
        self.unlock()

    def unlock(self):
        self.locked = False
        self.holding = [False] * LANES
        self.seen = [False] * LANES
        self.position = 0

    def step(self, buffers, now, lanes_locked=True):
        """One core cycle. Returns (beat entries or None, error bits)."""
        errors = []
        if self.locked:
            return self._locked_step(buffers, now, errors), errors

        for lane, buffer in enumerate(buffers):
            count = buffer.count(now)
            if self.holding[lane]:
                if count - 1 > MAX_SKEW:
                    buffer.pop(now)
                    self.holding[lane] = False
                    # A lane that is still relocking, or whose buffer started
                    # after the marker the others hold, would flag every other
                    # lane's marker. SKEW counts only with all lanes locked and
                    # a marker held on every lane in this search.
                    if lanes_locked and all(self.seen):
                        errors.append(ERR_SKEW)
            elif count:
                if buffer.head() & MARKER_FLAG:
                    self.holding[lane] = True
                    self.seen[lane] = True
                else:
                    buffer.pop(now)

        if all(self.holding):
            for buffer in buffers:
                buffer.pop(now)
            self.locked = True
            self.holding = [False] * LANES
            self.seen = [False] * LANES
            self.position = 0
        return None, errors

    # Beats are counted from the lock markers, so every 64th beat must be four
    # markers and no other beat may hold one.
    def _locked_step(self, buffers, now, errors):
        if not all(buffer.count(now) for buffer in buffers):
            return None
        beat = [buffer.pop(now) for buffer in buffers]
        markers = [bool(entry & MARKER_FLAG) for entry in beat]
        self.position = (self.position + 1) % METAFRAME
        if self.position == 0:
            if not all(markers):
                errors.append(ERR_LOCK_LOST)
                self.unlock()
            return None
        if any(markers):
            errors.append(ERR_LOCK_LOST)
            self.unlock()
            return None
        return beat

# ----------------------------------------------------------------------------
# Front end
# ----------------------------------------------------------------------------

@dataclass
class FrontEnd:
    packets: list = field(default_factory=list)
    beats: list = field(default_factory=list)
    events: list = field(default_factory=list)
    cycles: int = 0


def front_end(lanes, skew=(0, 0, 0, 0), phase=(0, 0, 0, 0), resets=(), cycles=None,
              stalls=()):
    """Run four lane word streams into packets with nominal core arrival cycles.

    skew delays each lane by whole words, phase offsets its clock in time
    units, and resets holds (lane, first lane cycle, lane cycles) windows.
    stalls holds (lane, first word, lane cycles) windows in which the lane
    clock stops, after which the lane goes on with the same word.
    """
    # lane word events in time order
    writes = []
    for lane, words in enumerate(lanes):
        stream = [IDLE_WORD] * skew[lane] + list(words)
        windows = [(first, first + length) for (which, first, length) in resets if which == lane]
        for k, word in enumerate(stream):
            held = any(first <= k < last for first, last in windows)
            starts = any(first == k for first, _ in windows)
            stopped = sum(length for (which, first, length) in stalls if which == lane and k >= first)
            time = (k + stopped) * LANE_PERIOD + phase[lane]
            writes.append((time, lane, word, held, starts))
    writes.sort(key=lambda item: (item[0], item[1]))
    if cycles is None:
        cycles = (writes[-1][0] + SYNC_DELAY) // CORE_PERIOD + 8 if writes else 0

    deframers = [Deframer() for _ in range(LANES)]
    buffers = [ElasticBuffer() for _ in range(LANES)]
    deskew = Deskew()
    decoder = PacketDecoder()
    result = FrontEnd(cycles=cycles)
    status = None
    overflow = False
    cursor = 0

    for cycle in range(cycles):
        now = cycle * CORE_PERIOD

        # lane side up to this core edge
        lane_dropped = False
        lane_slipped = False
        while cursor < len(writes) and writes[cursor][0] <= now:
            time, lane, word, held, starts = writes[cursor]
            cursor += 1
            if starts:
                deframers[lane].reset()
                buffers[lane].clear()
                lane_dropped = True
            if held:
                continue
            was_locked = deframers[lane].locked
            entry = deframers[lane].push(word)
            if was_locked and not deframers[lane].locked:
                lane_dropped = True
                lane_slipped = True
            if entry is not None:
                buffers[lane].write(time, entry)

        # OVERFLOW follows the buffers' sticky flags as a level
        flagged = any(buffer.overflow for buffer in buffers)
        if flagged != overflow:
            result.events.append((cycle, "overflow", flagged))
            overflow = flagged

        # Any loss of deskew lock abandons the packet being decoded. A lane
        # reset drops the lock quietly, a deframer that unlocks on its own
        # sets LOCK_LOST.
        if lane_dropped:
            if deskew.locked:
                decoder.reset()
                if lane_slipped:
                    result.events.append((cycle, "error", ERR_LOCK_LOST))
            deskew.unlock()
        was_locked = deskew.locked
        lanes_locked = all(deframer.locked for deframer in deframers)
        beat, errors = deskew.step(buffers, now, lanes_locked)
        for bit in errors:
            result.events.append((cycle, "error", bit))
        if was_locked and not deskew.locked:
            decoder.reset()
        if beat is not None:
            result.beats.append((cycle, beat))
            packet = decoder.push(cycle, beat)
            if packet is not None:
                result.packets.append(packet)

        # lock status for STATUS[4:0]
        bits = sum(int(d.locked) << lane for lane, d in enumerate(deframers))
        bits |= int(deskew.locked) << 4
        if bits != status:
            result.events.append((cycle, "lock", bits))
            status = bits

    return result

# ----------------------------------------------------------------------------
# Host side framing
# ----------------------------------------------------------------------------

def frame_lanes(beats, lead=2, tail=1):
    """Place beats in the payload positions of four lanes, idle elsewhere."""
    payload = METAFRAME - 1
    metaframes = lead + -(-len(beats) // payload) + tail
    queue = list(beats)
    lanes = [[] for _ in range(LANES)]
    for index in range(metaframes):
        for lane in lanes:
            lane.append(MARKER_WORD)
        for _ in range(payload):
            beat = queue.pop(0) if index >= lead and queue else (IDLE_WORD,) * LANES
            for lane, word in zip(lanes, beat):
                lane.append(word)
    return lanes
