# ============================================================================
# host_queue_reach.py -- every host stream through the host queue model
# ============================================================================
"""Breadth-first reachability of the host queue model over all host streams.

A state is the queue at a free lane beat, where the host may start a packet,
with its words relabelled by first appearance and its request numbers by
rank. The search runs from the empty queue in every slot and beat phase
until no new state appears, and stops at the first lost write.

The reads and writes of the queue never depend on the replies, whose room
only decides whether the host may send a readback. With --prompt-replies
the host receives a reply whole when the RAM reads it, or when the queue
empties if it is held, so without the reply delay, the release delay and
the port's order it gets every reply of the same arrivals no later than the
model at any host delay. The streams of the model are then among those
searched, and a pass under this reduction, as under --room-at-arrival and
--early-replies, is a pass of the model.
"""

import argparse
import dataclasses
import multiprocessing
import sys
import time
from pathlib import Path

from model import host_queue as hq

HOST_DELAY = 8
PAUSE_DELAY = 3
PERIOD = 4 * hq.BEAT_CYCLES[0]      # slot and beat pattern repeat together

RULE_SETS = {
    "present":       hq.Rules(),
    "release_1_5":   hq.RELEASE_1_5,
    "release_1_4":   hq.RELEASE_1_4,
    "without_hold":  dataclasses.replace(hq.Rules(), hold=False),
    "without_spare": dataclasses.replace(hq.Rules(), spare=False),
    "one_place":     dataclasses.replace(hq.Rules(), entries=1, head_register=False, spare=False),
}


# ==========================================================================
# Frame
# ==========================================================================

# Positions count core cycles in one frame whose host cycles fall on
# multiples of 4 and whose beats are those of beat phase 0. Every slot and
# beat phase is this frame entered at another position, so states of
# different phases merge.
BEAT = tuple(hq.is_beat(position, 0) for position in range(PERIOD))
HOST_CYCLE = tuple(position % 4 == 0 for position in range(PERIOD))


def start_position(slot_phase, beat_phase):
    for position in range(PERIOD):
        if all(hq.is_beat(cycle, beat_phase) == BEAT[(position + cycle) % PERIOD]
               and (cycle % 4 == slot_phase) == HOST_CYCLE[(position + cycle) % PERIOD]
               for cycle in range(PERIOD)):
            return position
    raise ValueError(f"no frame position for slot phase {slot_phase}, beat phase {beat_phase}")


# ==========================================================================
# Canonical form
# ==========================================================================

def encode(rules, state, position, early=False):
    """Key of a state and the map from its words to their labels."""
    words = {}

    def label(word):
        if word not in words:
            words[word] = len(words)
        return words[word]

    arrivals = []
    for ahead in sorted(state.arrivals):
        for op in state.arrivals[ahead]:
            arrivals.append((ahead, op[0], label(op[1]) if op[0] != "X" else None))
    header = None
    if state.header is not None:
        header = ("X",) if state.header[0] == "X" else ("W", label(state.header[1]))
    read_words = [label(read.word) for read in state.reads]
    write_words = [label(write.word) for write in state.writes]

    numbers = {read.number for read in state.reads}
    numbers.update(write.number for write in state.writes)
    numbers.update(write.until for write in state.writes if write.until)
    rank = {number: index for index, number in enumerate(sorted(numbers), 1)}
    rank[0] = 0

    # A reply's number is only looked up while its readback waits.
    reads = tuple((rank[read.number], word, read.entry, read.met_waiting)
                  for read, word in zip(state.reads, read_words))
    writes = tuple((rank[write.number], word, rank[write.until], write.read_after, write.place)
                   for write, word in zip(state.writes, write_words))
    replies = [(rank[reply.number] if reply.ready is None else 0, reply.ready, reply.words,
                reply.held, reply.released) for reply in state.replies]
    if early:
        replies = sorted(reply for reply in replies if reply[1] is not None)
    history = tuple(state.pending_history[:PAUSE_DELAY]) if rules.pause else ()
    key = (position, tuple(arrivals), header, reads, writes, tuple(replies), state.outstanding,
           state.read_entry, history)
    return key, words


def decode(key, early=False):
    position, arrivals, header, reads, writes, replies, outstanding, read_entry, history = key
    state = hq.QueueState()
    for ahead, kind, word in arrivals:
        op = ("X",) if kind == "X" else ("W", word) if kind == "W" else ("R", word, 0)
        state.arrivals.setdefault(ahead, []).append(op)
    state.header = header
    state.reads = [hq._Read(number, word, entry, met_waiting, 0)
                   for number, word, entry, met_waiting in reads]
    state.writes = [hq._Write(number, word, until, read_after, place)
                    for number, word, until, read_after, place in writes]
    state.replies = [hq._Reply(number, 0, ready, words, held, False, released)
                     for number, ready, words, held, released in replies]
    if early:
        state.replies += [hq._Reply(read.number, 0) for read in state.reads]
    state.outstanding = outstanding
    state.read_entry = read_entry
    state.number = max([0] + [read[0] for read in reads] + [write[0] for write in writes]
                       + [write[2] for write in writes])
    state.pending_history = list(history) + [False] * (8 - len(history))
    return state, position


def label_count(key):
    _, arrivals, header, reads, writes, _, _, _, _ = key
    labels = [word for _, kind, word in arrivals if kind != "X"]
    if header is not None and header[0] == "W":
        labels.append(header[1])
    labels += [read[1] for read in reads] + [write[1] for write in writes]
    return max(labels) + 1 if labels else 0


# ==========================================================================
# Transitions
# ==========================================================================

@dataclasses.dataclass(frozen=True)
class Model:
    rules: hq.Rules
    host_delay: int = HOST_DELAY
    early_replies: bool = False
    words: int = None           # fewer words than a state can hold is no proof
    prompt_replies: bool = False    # needs early_replies, whose state form it keeps


def choices(model, key):
    """Host packets at a free beat: idle, another packet's data beat, and a
    write or readback of every word in the state or of one fresh word."""
    ops = [None, ("X",)]
    room = key[6] + hq.REPLY_WORDS <= hq.REPLY_LIMIT
    labels = label_count(key) + 1
    if model.words is not None:
        labels = min(labels, model.words)
    for word in range(labels):
        ops.append(("W", word))
        if room:
            ops.append(("R", word))
    return ops


def advance(model, state, position, op):
    """Runs from a free beat with the host's op to the next free beat."""
    result = hq.Result()
    if op is not None and op[0] == "R":
        op = op + (0,)
    cycles = 0
    while True:
        hq.step(model.rules, state, BEAT[position], HOST_CYCLE[position], op, result, 0,
                model.host_delay, PAUSE_DELAY)
        if model.prompt_replies:
            receive_prompt(state)
        elif model.early_replies:
            receive_early(state)
        op = None
        cycles += 1
        position = (position + 1) % PERIOD
        if BEAT[position] and state.header is None:
            return position, result, cycles


def receive_early(state):
    """Takes every reply the port could send as received whole."""
    for reply in list(state.replies):
        if reply.ready == 0 and not reply.held and reply.released == 0:
            state.outstanding -= reply.words
            state.replies.remove(reply)


def receive_prompt(state):
    """Takes every reply read from the RAM and not held as received whole.

    A held reply keeps no reply timer, so held replies differ only in number."""
    for reply in list(state.replies):
        if reply.ready is None:
            continue
        if reply.held:
            reply.ready = 0
            reply.released = 0
        else:
            state.outstanding -= reply.words
            state.replies.remove(reply)


def successors(model, key):
    for op in choices(model, key):
        state, position = decode(key, model.early_replies)
        position, result, _ = advance(model, state, position, op)
        yield op, encode(model.rules, state, position, model.early_replies)[0], result


def start_keys(model):
    """Free-beat states of the empty queue, with one slot and beat phase each."""
    starts = {}
    for slot_phase in range(4):
        for beat_phase in range(hq.BEAT_CYCLES[1]):
            state = hq.QueueState()
            position = start_position(slot_phase, beat_phase)
            result = hq.Result()
            while not BEAT[position]:
                hq.step(model.rules, state, False, HOST_CYCLE[position], None, result, 0,
                        model.host_delay, PAUSE_DELAY)
                position = (position + 1) % PERIOD
            key = encode(model.rules, state, position)[0]
            starts.setdefault(key, (slot_phase, beat_phase))
    return starts


# ==========================================================================
# Search
# ==========================================================================

_worker_model = None


def _start_worker(model):
    global _worker_model
    _worker_model = model


def _expand(keys):
    """Children of a batch of states, with the first loss and the most waiting."""
    children = []
    loss = None
    most = 0
    transitions = 0
    for key in keys:
        for op, child, result in successors(_worker_model, key):
            transitions += 1
            most = max(most, result.most_waiting)
            if result.lost and loss is None:
                loss = (key, op)
            children.append(child)
    return children, loss, most, transitions


@dataclasses.dataclass
class Search:
    states: int = 0
    transitions: int = 0
    most_waiting: int = 0
    depth: int = 0
    finished: bool = False
    loss: tuple = None          # (state, op) of the first loss found
    layers: list = None


def search(model, max_states=None, jobs=1, batch=2000, log=None, max_seconds=None):
    began = time.time()
    starts = start_keys(model)
    visited = set(starts)
    layers = [list(starts)]
    found = Search(states=len(visited), layers=layers)
    pool = None

    # The main process merges the children that the other jobs expand.
    if jobs > 1:
        pool = multiprocessing.Pool(jobs - 1, initializer=_start_worker, initargs=(model,))
    else:
        _start_worker(model)
    try:
        while layers[-1]:
            frontier = layers[-1]
            batches = [frontier[i:i + batch] for i in range(0, len(frontier), batch)]
            outcomes = pool.imap(_expand, batches) if pool else map(_expand, batches)
            layer = []
            for children, loss, most, transitions in outcomes:
                found.transitions += transitions
                found.most_waiting = max(found.most_waiting, most)
                if loss is not None and found.loss is None:
                    found.loss = loss
                for child in children:
                    if child not in visited:
                        visited.add(child)
                        layer.append(child)
            found.depth = len(layers)
            found.states = len(visited)
            if log:
                log(found, len(layer))
            if found.loss is not None:
                return found
            if max_states is not None and found.states > max_states:
                return found
            if max_seconds is not None and time.time() - began > max_seconds:
                return found
            layers.append(layer)
        found.finished = True
        return found
    finally:
        if pool:
            pool.terminate()


def shortest_stream(model, found, starts):
    """States and labelled ops from an empty queue to the first loss."""
    target, last = found.loss
    keys = [target]
    path = [last]
    for layer in reversed(found.layers[:-1]):
        if target in starts:
            break
        target, op = next((key, op) for key in layer
                          for op, child, _ in successors(model, key) if child == target)
        keys.append(target)
        path.append(op)
    if target not in starts:
        raise RuntimeError("no path from an empty queue to the loss")
    return keys[::-1], path[::-1]


def concrete_ops(model, keys, path):
    """Replays labelled ops with real words, checking every state on the way."""
    state, position = decode(keys[0], model.early_replies)
    ops = []
    fresh = 0
    lost = 0
    for key, op in zip(keys, path):
        found, labels = encode(model.rules, state, position, model.early_replies)
        if found != key:
            raise RuntimeError("replay left the path of the search")
        words = {label: word for word, label in labels.items()}
        if op is None:
            ops.append(("idle",))
        elif op[0] == "X":
            ops.append(("X",))
        else:
            if op[1] not in words:
                while fresh in labels:
                    fresh += 1
                words[op[1]] = fresh
                fresh += 1
            ops.append((op[0], words[op[1]]))
        position, result, _ = advance(model, state, position, None if op is None else ops[-1])
        lost += result.lost
    return ops, lost


# ==========================================================================
# Command line
# ==========================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="reachability of the host queue model")
    parser.add_argument("--rules", choices=list(RULE_SETS), default="present")
    parser.add_argument("--max-states", type=int)
    parser.add_argument("--expect-loss", action="store_true",
                        help="pass only when the search finds a lost write")
    parser.add_argument("--room-at-arrival", action="store_true",
                        help="packets arrive at once and a readback tests the reply room there")
    parser.add_argument("--early-replies", action="store_true",
                        help="the host receives a reply whole once the port may send it")
    parser.add_argument("--prompt-replies", action="store_true",
                        help="the host receives a reply whole once it is read and not held")
    parser.add_argument("--words", type=int,
                        help="at most this many words in a state; a pass needs every word")
    parser.add_argument("--max-seconds", type=float)
    parser.add_argument("--jobs", type=int, default=1, help="processes, the main one included")
    parser.add_argument("--out", default="build/host_queue_reach")
    parser.add_argument("--progress", action="store_true")
    args = parser.parse_args(argv)
    model = Model(RULE_SETS[args.rules], 0 if args.room_at_arrival else HOST_DELAY,
                  args.early_replies or args.prompt_replies, args.words, args.prompt_replies)
    options = "".join(f" --{name.replace('_', '-')}" for name in
                      ("room_at_arrival", "early_replies", "prompt_replies") if getattr(args, name))
    if args.words:
        options += f" --words {args.words}"
    name = args.rules + options
    began = time.time()

    def progress(found, new):
        print(f"host_queue_reach: depth {found.depth}, {found.states} states, {new} new, "
              f"{found.transitions} transitions, {time.time() - began:.0f} s", flush=True)

    found = search(model, args.max_states, args.jobs, log=progress if args.progress else None,
                   max_seconds=args.max_seconds)
    line = (f"host_queue_reach: {name}: {found.states} states, {found.transitions} "
            f"transitions, most waiting writes {found.most_waiting}, ")
    seconds = f" ({time.time() - began:.0f} s)"

    # Lost write
    if found.loss is not None:
        starts = start_keys(model)
        keys, path = shortest_stream(model, found, starts)
        slot_phase, beat_phase = starts[keys[0]]
        ops, lost = concrete_ops(model, keys, path)
        # A loss under the reductions may need reply room that run() refuses,
        # so run() must lose it at the search's own host delay or at 8.
        delays = sorted({model.host_delay, HOST_DELAY})
        replayed = {delay: hq.run(model.rules, hq.sequence_host(ops), slot_phase, beat_phase,
                                  delay, PAUSE_DELAY, cycles=200 + 8 * len(ops)).lost
                    for delay in delays}
        replay = ", ".join(f"{replayed[delay]} at host delay {delay}" for delay in delays)
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        case = out / f"{args.rules}_lost.txt"
        hq.write_case(case, ops, [
            "Host stream of one partition for the host queue model, one operation a line",
            "(R word, W word, X other packet, idle). Written by model/host_queue_reach.py:",
            f"python3 -m model.host_queue_reach --rules {args.rules}{options}",
            f"shortest stream to a lost write, slot phase {slot_phase}, beat phase {beat_phase}",
            f"run() loses {replay}",
        ])
        print(line + f"write lost after {len(ops)} host packets at slot phase {slot_phase}, "
              f"beat phase {beat_phase}, run() loses {replay}, {case}" + seconds)
        if not lost or not any(replayed.values()):
            print(f"host_queue_reach: FAIL, run() loses no write on {case}")
            return 1
        return 0 if args.expect_loss else 1

    # No loss
    if not found.finished:
        print(line + f"UNFINISHED at depth {found.depth}, the search reached its limit of "
              f"states or time" + seconds)
        return 1
    if args.words:
        print(line + f"no write lost, fixed point at depth {found.depth}, NOT A PASS in "
              f"{args.words} words" + seconds)
        return 1
    print(line + f"no write lost, fixed point at depth {found.depth}" + seconds)
    return 1 if args.expect_loss else 0


if __name__ == "__main__":
    sys.exit(main())
