# ============================================================================
# host_queue.py -- cycle model of one envelope fetch's host queue
# ============================================================================
"""Cycle model of the host queue of one envelope fetch at the bandwidth rule.

The fetch leaves the host one RAM cycle in four. The host sends ENV_READ
(one beat) and ENV_WRITE (header and data beat) packets of one partition on
the lane beats, keeps at most 32 reply words outstanding, and counts a word
as received when it leaves the reply port. The model runs the host queue
rules of release 1.4, of release 1.5 or of the present RTL, with single
rules switched off, and counts the writes that are lost.
"""

import random
from dataclasses import dataclass, field

BEAT_CYCLES = (59, 25)      # 1.475 GHz core cycles per 625 MHz lane beat
REPLY_WORDS = 4             # reply words of one ENV_READ
REPLY_LIMIT = 32            # reply words the host may keep outstanding
REPLY_DELAY = 6             # RAM cycle of a readback to its first reply word
RELEASE_DELAY = 6           # empty queue to the first held reply word


@dataclass
class Rules:
    """Host queue rules; the defaults are those of the present RTL."""
    entries: int = 2            # write entries behind the head
    head_register: bool = True  # the RAM's write data register holds the head
    spare: bool = True          # the decoder's data register holds the newest write
    blockers_first: bool = True # readbacks of the head's word take the host cycle first
    merge: bool = True          # a rewrite replaces a waiting write of its word
    first_read: bool = True     # a readback that meets an empty queue goes ahead of writes
    hold: bool = True           # a readback that met a waiting request and leaves
                                # requests behind keeps its reply until the queue is empty
    pause: bool = False         # 1.5: reply words wait while any readback waits
    hold_all_before: bool = False   # 1.4: a held write waits for every earlier readback
    count_before_departure: bool = False  # 1.4: the accept test ignores a departure


RELEASE_1_4 = Rules(entries=2, head_register=False, spare=False, blockers_first=False,
                    merge=False, first_read=False, hold=False, pause=False,
                    hold_all_before=True, count_before_departure=True)

RELEASE_1_5 = Rules(first_read=False, hold=False, pause=True)


@dataclass
class Result:
    lost: int = 0
    most_waiting: int = 0
    writes_done: int = 0
    reads_done: int = 0
    longest_busy: int = 0   # cycles from a request at an empty queue to the queue empty
    first_word: list = field(default_factory=list)  # (arrival, first reply word) per readback


@dataclass
class _Write:
    number: int
    word: int
    until: int
    read_after: bool = False
    place: str = "entry"


@dataclass
class _Read:
    number: int
    word: int
    entry: int
    met_waiting: bool       # a request waited when it arrived
    arrival: int


@dataclass
class _Reply:
    number: int
    arrival: int
    ready: int = None       # cycles to the first reply word, once the RAM is read
    words: int = REPLY_WORDS
    held: bool = False
    check_hold: bool = False
    released: int = 0       # cycles until a released reply may leave


@dataclass
class QueueState:
    """Host queue between two core cycles; every time in it counts cycles ahead."""
    arrivals: dict = field(default_factory=dict)
    header: tuple = None
    reads: list = field(default_factory=list)       # _Read, in arrival order
    writes: list = field(default_factory=list)      # _Write, in arrival order
    replies: list = field(default_factory=list)     # _Reply, in request order
    outstanding: int = 0
    number: int = 0
    read_entry: int = 0
    pending_history: list = field(default_factory=lambda: [False] * 8)
    busy_cycles: int = 0    # cycles of the present stretch with a request waiting


def is_beat(cycle, beat_phase):
    """Lane beat in this core cycle, 25 beats every 59 cycles."""
    return (beat_phase - cycle * BEAT_CYCLES[1]) % BEAT_CYCLES[0] < BEAT_CYCLES[1]


def run(rules, host, slot_phase, beat_phase, host_delay=8, pause_delay=3, cycles=1200):
    """Runs one host stream; host(state) returns ('R', w), ('W', w), ('X',) or None.

    ('X',) is a data beat of another partition or of a table write, which
    turns the decoder's data register over without a write here."""
    beats = {(k * BEAT_CYCLES[0] + beat_phase) // BEAT_CYCLES[1] for k in range(cycles)}
    state = QueueState()
    result = Result()
    for cycle in range(cycles):
        op = None
        if cycle in beats and state.header is None:
            op = host({"outstanding": state.outstanding, "cycle": cycle,
                       "reads": [read.word for read in state.reads],
                       "writes": [w.word for w in state.writes]})
            if op and op[0] == "R":
                op = op + (cycle,)
        step(rules, state, cycle in beats, cycle % 4 == slot_phase, op, result, cycle,
             host_delay, pause_delay)
    return result


def step(rules, state, beat, host_cycle, op, result, cycle=0, host_delay=8, pause_delay=3):
    """Advances the queue by one core cycle; op is the host's packet at a free beat.

    A readback op carries its send cycle as a third field, which only the
    first-word figures of result read."""
    reads = state.reads
    writes = state.writes
    replies = state.replies
    arrivals = state.arrivals

    def count(place):
        return sum(1 for w in writes if w.place == place)

    # host
    if beat:
        if state.header is not None:
            arrivals.setdefault(host_delay, []).append(state.header)
            state.header = None
        elif op and op[0] == "R" and state.outstanding + REPLY_WORDS <= REPLY_LIMIT:
            state.outstanding += REPLY_WORDS
            arrivals.setdefault(host_delay, []).append(op)
        elif op and op[0] in ("W", "X"):
            state.header = op
    events = arrivals.pop(0, [])

    # data register turned over: the spare must have moved on
    if rules.spare and any(op[0] in ("W", "X") for op in events):
        spare = [w for w in writes if w.place == "spare"]
        if spare:
            op = next(op for op in events if op[0] in ("W", "X"))
            same = [w for w in writes if op[0] == "W" and w.word == op[1] and not w.read_after]
            if not (rules.merge and same and same[-1] is spare[0]):
                writes.remove(spare[0])
                result.lost += 1

    # host cycle
    departed = False
    moved_off = False
    if host_cycle:
        head = writes[0] if writes else None
        served = None
        first = [r for r in reads if r.met_waiting is False] if rules.first_read else []
        if first:
            served = first[0]
        elif head is None:
            served = lowest(reads) if reads else None
        else:
            if rules.hold_all_before:
                blocking = [r for r in reads if r.number < head.until] if head.until else []
            else:
                blocking = [r for r in reads if r.word == head.word and r.number < head.number]
            if blocking:
                served = lowest(blocking) if rules.blockers_first else reads[0]
            elif head.place in ("head", "entry"):
                writes.pop(0)
                departed = True
                result.writes_done += 1
                moved_off = head.place == "head"
        if served is not None:
            reads.remove(served)
            result.reads_done += 1
            for reply in replies:
                if reply.number == served.number:
                    reply.ready = REPLY_DELAY
                    reply.check_hold = rules.hold and served.met_waiting

    # Moves up the queue. The RAM takes a write from the head register a
    # cycle after its host cycle, so that register and the entry that
    # moves into it are free a cycle later.
    if not moved_off:
        if rules.head_register and writes and writes[0].place == "entry" and count("head") == 0:
            writes[0].place = "head"
        spare = [w for w in writes if w.place == "spare"]
        if spare and count("entry") < rules.entries:
            spare[0].place = "entry"

    # arrivals
    for op in events:
        if op[0] == "X":
            continue
        state.number += 1
        if op[0] == "R":
            for w in writes:
                if w.word == op[1]:
                    w.read_after = True
            reads.append(_Read(state.number, op[1], state.read_entry, bool(reads or writes), op[2]))
            state.read_entry = (state.read_entry + 1) % 8
            replies.append(_Reply(state.number, op[2]))
            continue
        same = [w for w in writes if w.word == op[1] and not w.read_after]
        if rules.merge and same and same[-1].place != "head":
            continue
        until = (reads[-1].number + 1 if reads else 0) if rules.hold_all_before else 0
        if rules.hold_all_before and not any(r.word == op[1] for r in reads):
            until = 0
        write = _Write(state.number, op[1], until)
        free = rules.entries - count("entry")
        if rules.count_before_departure and departed:
            free -= 1
        if free > 0:
            write.place = "entry"
        elif rules.spare and count("spare") == 0:
            write.place = "spare"
        else:
            result.lost += 1
            continue
        writes.append(write)
        result.most_waiting = max(result.most_waiting, len(writes))

    # busy stretch
    busy = bool(reads or writes)
    if busy:
        state.busy_cycles += 1
    else:
        result.longest_busy = max(result.longest_busy, state.busy_cycles)
        state.busy_cycles = 0

    # A readback that met a waiting request and leaves requests behind
    # keeps its reply until the queue is empty.
    for reply in replies:
        if reply.check_hold:
            reply.held = busy
            reply.check_hold = False
        elif reply.held and not busy:
            reply.held = False
            reply.released = RELEASE_DELAY

    # reply port
    state.pending_history = [bool(reads)] + state.pending_history[:-1]
    paused = rules.pause and state.pending_history[pause_delay]
    if replies and replies[0].ready is not None and replies[0].ready <= 0 \
            and not replies[0].held and replies[0].released <= 0 and not paused:
        if replies[0].words == REPLY_WORDS:
            result.first_word.append((replies[0].arrival, cycle))
        replies[0].words -= 1
        state.outstanding -= 1
        if replies[0].words == 0:
            replies.pop(0)

    # next cycle
    state.arrivals = {ahead - 1: ops for ahead, ops in arrivals.items()}
    for reply in replies:
        if reply.ready is not None and reply.ready > 0:
            reply.ready -= 1
        if reply.released > 0:
            reply.released -= 1


def lowest(reads):
    """Readback in the lowest-numbered entry, which the fetch serves first."""
    return min(reads, key=lambda read: read.entry)


def sequence_host(ops, limit=REPLY_LIMIT):
    """Host that sends ops in order and waits for reply room before a readback."""
    state = {"next": 0}

    def host(view):
        if state["next"] >= len(ops):
            return None
        op = ops[state["next"]]
        if op[0] == "R" and view["outstanding"] + REPLY_WORDS > limit:
            return None
        state["next"] += 1
        return None if op[0] == "idle" else op
    return host


def worst(rules, make_host, host_delays=(8, 20), beat_phases=range(25), cycles=1200):
    """Sum of lost writes and the most waiting writes over slot and lane phases."""
    lost = 0
    most = 0
    for slot_phase in range(4):
        for beat_phase in beat_phases:
            for delay in host_delays:
                result = run(rules, make_host(), slot_phase, beat_phase, delay, cycles=cycles)
                lost += result.lost
                most = max(most, result.most_waiting)
    return lost, most


# ==========================================================================
# Host streams
# ==========================================================================

def rewrite_stream(pairs=60, limit=28):
    """ENV_READ of a word, then ENV_WRITE of the same word, pair after pair."""
    ops = []
    for i in range(pairs):
        ops += [("R", 0x80 + i), ("W", 0x80 + i)]
    return lambda: sequence_host(ops, limit)


def room_stream(reads_per_word=2, words=64, room_needed=8):
    """Words from 8'h80 on: while the host has room_needed reply words of room,
    reads_per_word ENV_READs of the word, then its ENV_WRITE; else the ENV_WRITE alone."""
    def make():
        state = {"word": 0, "left": []}

        def host(view):
            if not state["left"]:
                if state["word"] >= words:
                    return None
                word = 0x80 + state["word"]
                state["word"] += 1
                if REPLY_LIMIT - view["outstanding"] >= room_needed:
                    state["left"] = [("R", word)] * reads_per_word + [("W", word)]
                else:
                    state["left"] = [("W", word)]
            op = state["left"][0]
            if op[0] == "R" and view["outstanding"] + REPLY_WORDS > REPLY_LIMIT:
                return None
            state["left"].pop(0)
            return op
        return host
    return make


def reads_then_rewrites():
    """Eight readbacks back to back, then sixteen writes, the first eight rewrites."""
    ops = [("R", 0x80 + i) for i in range(8)] + [("W", 0x80 + i) for i in range(16)]
    return lambda: sequence_host(ops)


def random_mix(seed, words, length=100):
    """Seeded mix of readbacks, writes and idle beats over a few words."""
    rng = random.Random(seed)
    ops = []
    for _ in range(length):
        pick = rng.random()
        if pick < 0.4:
            ops.append(("R", rng.randrange(words)))
        elif pick < 0.97:
            ops.append(("W", rng.randrange(words)))
        else:
            ops.append(("idle",))
    return ops


def search(rules, seed, words, steps, length=100):
    """Hill climb over host streams towards lost writes, then more waiting writes."""
    rng = random.Random(seed)
    best = random_mix(seed, words, length)

    def score(ops):
        return worst(rules, lambda: sequence_host(ops), host_delays=(8,),
                     beat_phases=(0, 6, 12, 18), cycles=800)

    best_score = score(best)
    for _ in range(steps):
        trial = list(best)
        for _ in range(rng.randint(1, 6)):
            pick = rng.random()
            word = rng.randrange(words)
            trial[rng.randrange(len(trial))] = (("R", word) if pick < 0.4 else
                                                ("W", word) if pick < 0.97 else ("idle",))
        trial_score = score(trial)
        if trial_score >= best_score:
            best, best_score = trial, trial_score
    return best_score, best


# ==========================================================================
# Case files
# ==========================================================================

def write_case(path, ops, header):
    with open(path, "w") as out:
        for line in header:
            out.write(f"# {line}\n")
        for op in ops:
            out.write(" ".join(str(x) for x in op) + "\n")


def read_case(path):
    ops = []
    with open(path) as case:
        for number, line in enumerate(case, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] in ("R", "W") and len(fields) == 2 and fields[1].isdigit():
                ops.append((fields[0], int(fields[1])))
            elif fields == ["idle"]:
                ops.append(("idle",))
            elif fields == ["X"]:
                ops.append(("X",))
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
    if not ops:
        raise ValueError(f"{path}: no operations")
    return ops


def main():
    import argparse
    import dataclasses
    parser = argparse.ArgumentParser(description="search host streams towards lost envelope writes")
    parser.add_argument("--without", choices=[f.name for f in dataclasses.fields(Rules) if f.type is bool],
                        help="rule of the present RTL to switch off")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--words", type=int, required=True)
    parser.add_argument("--steps", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rules = Rules()
    if args.without:
        rules = dataclasses.replace(rules, **{args.without: False})
    score, ops = search(rules, args.seed, args.words, args.steps)
    command = (f"python3 -m model.host_queue{' --without ' + args.without if args.without else ''} "
               f"--seed {args.seed} --words {args.words} --steps {args.steps} --out {args.out}")
    write_case(args.out, ops, [
        "Host stream of one partition for the host queue model, one operation a line",
        "(R word, W word, idle). Written by model/host_queue.py:",
        command,
        f"lost writes and most waiting writes over the search's phases: {score[0]}, {score[1]}",
    ])
    print(f"host_queue: {args.out}: {score[0]} lost, {score[1]} waiting at most")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
