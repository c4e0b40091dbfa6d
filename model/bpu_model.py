#!/usr/bin/env python3
# Penafiel-BPU reference model

import argparse
import random
import re
import sys
from collections import deque
from pathlib import Path

TABLES = 16
ROWS = 256
SLOTS = 8
SNAPSHOT_SLOTS = 128
RETIRE_BUFFER_ENTRIES = 32
RETIRE_LANES = 4
WEIGHT_MAX = 127
WEIGHT_MIN = -128
THRESHOLD_RESET = 38
BLOCKED_LIMIT = 256
HALVES = 2 * TABLES
WORDS = ROWS // 2
REVISIONS = ("base", "merged")
RTL_DIR = Path(__file__).resolve().parent.parent / "rtl"


def package_queue_depth(rtl_dir=RTL_DIR):
    text = (Path(rtl_dir) / "bpu_pkg.sv").read_text()
    match = re.search(r"UPDATE_QUEUE_DEPTH\s*=\s*(\d+)", text)
    return int(match.group(1))


# Row hash

def rotate_left(value, amount):
    amount %= 8
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def fold_pc(pc):
    fold = 0
    for k in range(6):
        fold ^= (pc >> (8 * k)) & 0xFF
    return fold


def row_hash(pc, history):
    fold = fold_pc(pc)
    return [((history >> (8 * t)) & 0xFF) ^ rotate_left(fold, t % 8) for t in range(TABLES)]


def history_for_rows(rows, pc):
    fold = fold_pc(pc)
    history = 0
    for t, row in enumerate(rows):
        history |= (row ^ rotate_left(fold, t % 8)) << (8 * t)
    return history


def half_of(table, row):
    return 2 * table + (row & 1)


def saturate(weight):
    return max(WEIGHT_MIN, min(WEIGHT_MAX, weight))


class Branch:
    def __init__(self, tag, slot, taken, saved_sum):
        self.tag = tag
        self.slot = slot
        self.taken = taken
        self.saved_sum = saved_sum
        self.rows = None
        self.corrected = None

    def mispredicted(self):
        return (self.saved_sum >= 0) != bool(self.taken)


def correction(branch, earlier):
    total = 0
    for other in earlier:
        if other.slot != branch.slot:
            continue
        for t in range(TABLES):
            if other.rows[t] == branch.rows[t]:
                total += 1 if other.taken else -1
    return total


# Transaction-level predictor

class Predictor:
    """Weights, snapshot, retire buffer and the decision of each pair.

    Each call of offer or idle is one cycle, in which the buffer sends its
    two oldest branches on as a pair and then takes the cycle's lanes. A pair
    is decided and issued as it leaves the buffer, which keeps the order and
    the spacing of the decision stage as long as no pair waits for credits.
    Credits are not modelled, so a caller that stalls the design on credits
    stops calling for the cycles of the stall.
    """

    def __init__(self):
        self.threshold = THRESHOLD_RESET
        self.lookup_enable = True
        self.train_enable = True
        self.decisions = []
        self.core_reset()

    def core_reset(self):
        # Clear the core, whose configuration returns by the next transfer
        self.weights = [[[0] * SLOTS for _ in range(ROWS)] for _ in range(TABLES)]
        self.snapshot = [None] * SNAPSHOT_SLOTS
        self.trained = 0
        self.dropped = 0
        self.buffer = deque()
        self.previous = []

    def status_registers(self, core_ready):
        # Give STATUS, TRAINED and DROPPED as the fabric reads them once its copies have settled
        # The copies read 0 from a core reset until the core is ready again, so no count from before the reset shows.
        if not core_ready:
            return 0, 0, 0
        return 1, self.trained % 2**32, self.dropped % 2**32

    def lookup(self, tag, pc, history):
        if not self.lookup_enable:
            return None
        rows = row_hash(pc, history)
        self.snapshot[tag % SNAPSHOT_SLOTS] = (tag, rows)
        return rows, [list(self.weights[t][rows[t]]) for t in range(TABLES)]

    def offer(self, branches):
        # Count the free entries at the start of the cycle, send a pair on, then take lanes in order
        free = RETIRE_BUFFER_ENTRIES - len(self.buffer)
        self.step()
        if not self.train_enable:
            return
        for branch in branches:
            if free > 0:
                self.buffer.append(branch)
                free -= 1
            else:
                self.dropped += 1

    def idle(self, cycles=1):
        for _ in range(cycles):
            self.offer([])

    def step(self):
        # A cycle without a pair leaves the decision stage empty, which ends the previous pair's correction
        if not self.buffer:
            self.previous = []
            return
        pair = [self.buffer.popleft()]
        if self.buffer:
            pair.append(self.buffer.popleft())
        self.issue(pair)

    def drain(self):
        # Issue the buffered pairs back to back, then leave the decision stage empty for a cycle
        while self.buffer:
            self.step()
        self.step()

    def reread(self, branch):
        stored = self.snapshot[branch.tag % SNAPSHOT_SLOTS]
        if stored is None or stored[0] != branch.tag:
            self.dropped += 1
            return False
        branch.rows = list(stored[1])
        return True

    def decide(self, branch, earlier):
        branch.corrected = branch.saved_sum + correction(branch, earlier)
        return branch.mispredicted() or abs(branch.corrected) <= self.threshold

    def issue(self, pair):
        # A pair of stale branches still passes the decision stage, and the next pair has no previous one
        live = [branch for branch in pair if self.reread(branch)]
        if not live:
            self.previous = []
            return
        trained_now = []
        for branch in live:
            trains = self.decide(branch, self.previous + trained_now)
            self.decisions.append((branch, trains))
            if trains:
                trained_now.append(branch)
                self.apply(branch)
        self.previous = trained_now

    def apply(self, branch):
        step = 1 if branch.taken else -1
        for t in range(TABLES):
            row = self.weights[t][branch.rows[t]]
            row[branch.slot] = saturate(row[branch.slot] + step)
        self.trained += 1


# Update queue of one table half

class QueueEntry:
    def __init__(self, word, lane, taken):
        self.word = word
        self.requests = [(lane, taken)]

    def has_room(self, lane, taken):
        # Opposite requests to one lane never share an entry
        return len(self.requests) < 2 and all(other != lane or direction == taken
                                              for other, direction in self.requests)


class UpdateQueue:
    """Entries of one table half, oldest first, and its count of blocked cycles.

    A base entry holds one request. In the merged revision a request folds
    into the youngest entry of its word when that entry has room, and that
    entry may be the one leaving for the read-modify-write in the same cycle,
    unless it is a head whose blocked count had reached its limit at the start
    of the cycle. Call serve before the cycle's pushes, and push a pair's
    requests in branch order, so that branch 1 sees the entry that branch 0
    has just made.
    """

    def __init__(self, revision, blocked_limit=BLOCKED_LIMIT):
        self.merged = revision == "merged"
        self.blocked_limit = blocked_limit
        self.entries = []
        self.blocked = 0
        self.leaving = None
        self.closed = None

    def serve(self, lookup_word):
        # Return the entry that leaves this cycle and the head that is discarded, either of them None
        self.leaving = None
        entries = self.entries

        # Close a head whose count is at its limit (blocked_full) to folds, as it leaves in this cycle by a
        # discard, a lookup or a read
        blocked_full = self.blocked >= self.blocked_limit - 1
        self.closed = entries[0] if entries and blocked_full else None
        if not entries:
            self.blocked = 0
            return None, None
        if lookup_word is None:
            self.blocked = 0
            self.leaving = entries.pop(0)
            return self.leaving, None
        if entries[0].word == lookup_word:
            self.blocked = 0
        else:
            self.blocked = min(self.blocked + 1, self.blocked_limit)
            if self.blocked == self.blocked_limit:
                return None, entries.pop(0)
        for index, entry in enumerate(entries):
            if entry.word == lookup_word:
                self.leaving = entries.pop(index)
                return self.leaving, None
        return None, None

    def push(self, word, lane, taken):
        # Fold into the youngest entry of the word, else take a new entry at the tail
        if self.merged:
            youngest = next((entry for entry in reversed(self.entries) if entry.word == word), None)
            if youngest is None and self.leaving is not None and self.leaving.word == word:
                youngest = self.leaving
            if youngest is not None and youngest is not self.closed and youngest.has_room(lane, taken):
                youngest.requests.append((lane, taken))
                return
        self.entries.append(QueueEntry(word, lane, taken))


class TableHalf:
    """One table half as its bank's ports show it, a cycle a call.

    An entry that leaves in cycle R is written at the end of R + 1, one request
    at a time in arrival order, and returns its credits in R + 1. A head
    discarded in cycle D returns its credits in D + 1 and shows on
    stat_discarded in D + 2. A lookup returns the row before the write made at
    the end of its own cycle.
    """

    def __init__(self, revision, blocked_limit=BLOCKED_LIMIT):
        self.queue = UpdateQueue(revision, blocked_limit)
        self.words = [[0] * SLOTS for _ in range(WORDS)]
        self.operation = None
        self.credit_count = 0
        self.discard_counts = [0, 0]

    def cycle(self, pushes=(), lookup_word=None):
        credit_return = self.credit_count
        stat_discarded = self.discard_counts[0]
        row = None if lookup_word is None else list(self.words[lookup_word])

        # Write the operation read in the previous cycle
        if self.operation is not None:
            weights = self.words[self.operation.word]
            for lane, taken in self.operation.requests:
                weights[lane] = saturate(weights[lane] + (1 if taken else -1))

        # Choose the entry that leaves, then take the pushes
        leaving, discarded = self.queue.serve(lookup_word)
        for word, lane, taken in pushes:
            self.queue.push(word, lane, taken)
        self.operation = leaving
        self.credit_count = len((leaving or discarded).requests) if leaving or discarded else 0
        self.discard_counts = [self.discard_counts[1], len(discarded.requests) if discarded else 0]
        return credit_return, stat_discarded, row


# Cycle-level throughput model

def balanced_records(rng):
    # Give each half of every table exactly half of the records, so that no
    # half of a 128-record snapshot carries more than its share of the load
    records = [[0] * TABLES for _ in range(SNAPSHOT_SLOTS)]
    for t in range(TABLES):
        halves = [0, 1] * (SNAPSHOT_SLOTS // 2)
        rng.shuffle(halves)
        for index in range(SNAPSHOT_SLOTS):
            records[index][t] = (rng.randrange(ROWS // 2) << 1) | halves[index]
    return records


class ThroughputModel:
    """Retire buffer, pair pipeline, credits, queues and the lookup-shared read.

    Latencies are in cycles: retire pins to buffer, buffer to decision, issue to
    queue, and queue exit to usable credit. After a run, dropped holds what
    DROPPED would show: branches dropped at the buffer plus discarded updates.
    The queues follow the revision, so a merged entry frees all of its credits
    at once and a discarded one counts each of its requests.
    """

    def __init__(self, depth, seed=1, retire_latency=2, decide_latency=2,
                 update_latency=2, credit_latency=3, blocked_limit=BLOCKED_LIMIT, revision="base"):
        self.depth = depth
        self.revision = revision
        self.random = random.Random(seed)

        # Draw outcomes apart from the traffic, so that both revisions see the same rows and slots
        self.outcomes = random.Random(f"outcomes-{seed}")
        self.retire_latency = retire_latency
        self.decide_latency = decide_latency
        self.update_latency = update_latency
        self.credit_latency = credit_latency
        self.blocked_limit = blocked_limit
        self.dropped = 0
        self.discarded = 0

    def run(self, mode, cycles, warmup=500, blocks=1, settle=0):
        rng = self.random
        credits = [self.depth] * HALVES
        queues = [UpdateQueue(self.revision, self.blocked_limit) for _ in range(HALVES)]
        buffer = deque()
        retire_pipe = deque([[] for _ in range(self.retire_latency)])
        decide_pipe = deque([None] * self.decide_latency)
        update_pipe = deque([[] for _ in range(self.update_latency)])
        credit_pipe = deque([[0] * HALVES for _ in range(self.credit_latency)])
        stored = balanced_records(rng)
        loop_rows = [[rng.randrange(ROWS) for _ in range(TABLES)] for _ in range(blocks)]
        recent = deque(maxlen=32)
        trained = 0
        dropped = 0
        discarded = 0
        offered = 0
        measured = 0
        for cycle in range(warmup + cycles):

            # Draw this cycle's lookup
            # A mode "first+second" runs the first through the warm-up
            first, _, second = mode.partition("+")
            phase = second if second and cycle >= warmup else first
            if phase != first and cycle == warmup:
                recent.clear()
            lookup_rows = None
            if phase == "busy":
                lookup_rows = [rng.randrange(ROWS) for _ in range(TABLES)]
            elif phase == "loop":
                lookup_rows = loop_rows[cycle % blocks]
            if lookup_rows is not None:
                recent.append(lookup_rows)

            # Offer four branches at the pins
            lanes = []
            for _ in range(RETIRE_LANES):
                if phase == "idle":
                    rows = stored[rng.randrange(SNAPSHOT_SLOTS)]
                elif len(recent) > 8:
                    rows = recent[rng.randrange(len(recent) - 8)]
                else:
                    continue
                lanes.append((rows, rng.randrange(SLOTS), self.outcomes.getrandbits(1)))
            offered += len(lanes)
            retire_pipe.append(lanes)
            arriving = retire_pipe.popleft()

            # Return credits
            returned = credit_pipe.popleft()
            for h in range(HALVES):
                credits[h] += returned[h]

            # Serve one entry a half, or discard a head that a lookup of another row has kept from reading
            served = []
            for h in range(HALVES):
                table = h // 2
                looked = None
                if lookup_rows is not None and half_of(table, lookup_rows[table]) == h:
                    looked = lookup_rows[table]
                leaving, dropped_entry = queues[h].serve(looked)
                if dropped_entry is not None:
                    discarded += len(dropped_entry.requests)
                served.append(leaving or dropped_entry)

            # Enter issued updates into the queues, where a merged request can join an entry that leaves now
            for table, row, slot, taken in update_pipe.popleft():
                queues[half_of(table, row)].push(row, slot, taken)
            credit_pipe.append([len(entry.requests) if entry else 0 for entry in served])

            # Issue the pair at the decision stage when credits allow
            issued = []
            head = decide_pipe[-1]
            if head is not None:
                need = [0] * HALVES
                for rows, slot, taken in head:
                    for t in range(TABLES):
                        need[half_of(t, rows[t])] += 1
                if all(credits[h] >= need[h] for h in range(HALVES)):
                    for rows, slot, taken in head:
                        for t in range(TABLES):
                            credits[half_of(t, rows[t])] -= 1
                            issued.append((t, rows[t], slot, taken))
                    trained += len(head)
                    if cycle >= warmup + settle:
                        measured += len(head)
                    decide_pipe[-1] = None
            update_pipe.append(issued)

            # Advance the pair pipeline
            if decide_pipe[-1] is None:
                decide_pipe.pop()
                pair = None
                if buffer:
                    pair = [buffer.popleft()]
                    if buffer:
                        pair.append(buffer.popleft())
                decide_pipe.appendleft(pair)

            # Take arriving branches into the buffer
            free = RETIRE_BUFFER_ENTRIES - len(buffer)
            for branch in arriving:
                if free > 0:
                    buffer.append(branch)
                    free -= 1
                else:
                    dropped += 1
        self.discarded = discarded
        self.dropped = dropped + discarded
        return 1000.0 * measured / (cycles - settle)


def throughput_table(depths, cycles, seed, latencies, revision):
    goals = {"idle": 1700, "busy": 800, "loop": 900}
    print(f"{'depth':>5} {'idle':>8} {'busy':>8} {'loop':>8} {'loop2':>8} {'loop8':>8}")
    for depth in depths:
        figures = []
        for mode, blocks in (("idle", 1), ("busy", 1), ("loop", 1), ("loop", 2), ("loop", 8)):
            model = ThroughputModel(depth, seed=seed, revision=revision, **latencies)
            figures.append(model.run(mode, cycles, blocks=blocks))
        marks = ["" if figures[i] >= goal else "*" for i, goal in enumerate(goals.values())]
        cells = [f"{figures[i]:7.1f}{marks[i] if i < 3 else ' '}" for i in range(5)]
        print(f"{depth:>5} " + " ".join(cells), flush=True)
    print("goals: idle 1700, busy 800, loop 900 trained per 1,000 cycles; * marks a miss")


# Worked sequences of one table half
#
# Each sequence gives a half's pushes by cycle, a pair as two pushes in branch
# order, and the words that lookups read. The expected credits, discards,
# lookup rows and weights come from the specification's merged revision and,
# for the base, from one entry per request. Weights are (word, lane) keys.

def hold(first, last, word=0):
    return {cycle: word for cycle in range(first, last + 1)}


SEQUENCES = [
    {
        "title": "DR-21 at +126: X0 -1 and X1 +1 arrive as A (+1) leaves",
        "start": {(8, 5): 126},
        "pushes": {0: [(8, 5, 1)], 1: [(8, 5, 0), (8, 5, 1)]},
        "both": {"credits": {2: 1, 3: 1, 4: 1}, "trace": {(8, 5): {1: 126, 2: 127, 3: 126, 4: 127}}},
    },
    {
        "title": "DR-21 mirrored at -127: X0 +1 and X1 -1 arrive as A (-1) leaves",
        "start": {(8, 5): -127},
        "pushes": {0: [(8, 5, 0)], 1: [(8, 5, 1), (8, 5, 0)]},
        "both": {"credits": {2: 1, 3: 1, 4: 1}, "trace": {(8, 5): {2: -128, 3: -127, 4: -128}}},
    },
    {
        "title": "DR-21 at +126 with A still queued behind lookups of another word",
        "start": {(8, 5): 126},
        "pushes": {0: [(8, 5, 1)], 1: [(8, 5, 0), (8, 5, 1)]},
        "lookups": hold(0, 2),
        "both": {"credits": {4: 1, 5: 1, 6: 1}, "final": {(8, 5): 127}},
    },
    {
        "title": "DR-21 at +126 with the pair in A's write cycle",
        "start": {(8, 5): 126},
        "pushes": {0: [(8, 5, 1)], 2: [(8, 5, 0), (8, 5, 1)]},
        "both": {"credits": {2: 1, 4: 1, 5: 1}, "final": {(8, 5): 127}},
    },
    {
        "title": "DR-21 at +126 with A leaving on a lookup of its word as the pair arrives",
        "start": {(8, 5): 126},
        "pushes": {0: [(8, 5, 1)], 2: [(8, 5, 0), (8, 5, 1)]},
        "lookups": {0: 0, 1: 0, 2: 8},
        "both": {"credits": {3: 1, 4: 1, 5: 1}, "rows": {2: {5: 126}}, "final": {(8, 5): 127}},
    },
    {
        "title": "DR-20 at +127: U (-1) arrives while Q (+1) waits",
        "start": {(8, 5): 127},
        "pushes": {0: [(8, 5, 1)], 1: [(8, 5, 0)]},
        "lookups": hold(0, 1),
        "both": {"credits": {3: 1, 4: 1}, "trace": {(8, 5): {3: 127, 4: 126}}},
    },
    {
        "title": "DR-20 at -128: U (+1) arrives while Q (-1) waits",
        "start": {(8, 5): -128},
        "pushes": {0: [(8, 5, 0)], 1: [(8, 5, 1)]},
        "lookups": hold(0, 1),
        "both": {"credits": {3: 1, 4: 1}, "trace": {(8, 5): {3: -128, 4: -127}}},
    },
    {
        "title": "DR-20 at +127 with Q and U as one pair",
        "start": {(8, 5): 127},
        "pushes": {0: [(8, 5, 1), (8, 5, 0)]},
        "both": {"credits": {2: 1, 3: 1}, "final": {(8, 5): 126}},
    },
    {
        "title": "two taken requests on one lane of one pair at +126",
        "start": {(8, 5): 126},
        "pushes": {0: [(8, 5, 1), (8, 5, 1)]},
        "base": {"credits": {2: 1, 3: 1}, "final": {(8, 5): 127}},
        "merged": {"credits": {2: 2}, "final": {(8, 5): 127}},
    },
    {
        "title": "a request folds into the read-modify-write of its word",
        "pushes": {0: [(10, 3, 1)], 1: [(10, 4, 1)]},
        "base": {"credits": {2: 1, 3: 1}},
        "merged": {"credits": {2: 2}},
    },
    {
        "title": "a pair meets the read-modify-write: branch 0 joins it, branch 1 takes an entry",
        "pushes": {0: [(10, 3, 1)], 1: [(10, 4, 1), (10, 6, 0)]},
        "base": {"credits": {2: 1, 3: 1, 4: 1}},
        "merged": {"credits": {2: 2, 3: 1}},
    },
    {
        "title": "two lanes of one row fold into one queued entry",
        "pushes": {0: [(11, 0, 1)], 2: [(11, 7, 0)]},
        "lookups": hold(0, 2),
        "base": {"credits": {4: 1, 5: 1}},
        "merged": {"credits": {4: 2}},
    },
    {
        "title": "a request to a full entry at +127 takes an entry of its own",
        "start": {(8, 5): 127},
        "pushes": {0: [(8, 5, 1), (8, 5, 1)], 1: [(8, 5, 0)], 2: [(8, 3, 1)]},
        "lookups": hold(0, 3),
        "base": {"credits": {5: 1, 6: 1, 7: 1, 8: 1}, "final": {(8, 5): 126, (8, 3): 1}},
        "merged": {"credits": {5: 2, 6: 2}, "final": {(8, 5): 126, (8, 3): 1}},
    },
    {
        "title": "lookups of a merged entry's word see its requests together",
        "pushes": {0: [(12, 1, 1), (12, 6, 0)]},
        "lookups": {0: 0, 1: 0, 2: 12, 3: 12, 4: 12, 5: 12},
        "base": {"credits": {3: 1, 4: 1},
                 "rows": {2: {1: 0, 6: 0}, 3: {1: 0, 6: 0}, 4: {1: 1, 6: 0}, 5: {1: 1, 6: -1}}},
        "merged": {"credits": {3: 2},
                   "rows": {2: {1: 0, 6: 0}, 3: {1: 0, 6: 0}, 4: {1: 1, 6: -1}, 5: {1: 1, 6: -1}}},
    },
    {
        "title": "a request to the word of the head discarded in its cycle takes an entry of its own",
        "pushes": {0: [(13, 1, 1)], 256: [(13, 4, 1)]},
        "lookups": hold(0, 256),
        "both": {"credits": {257: 1, 258: 1}, "discarded": {258: 1}, "final": {(13, 1): 0, (13, 4): 1}},
    },
    {
        "title": "a request joins a head that leaves on a lookup of its word after 254 blocked cycles",
        "pushes": {0: [(13, 1, 1)], 255: [(13, 4, 1)]},
        "lookups": {**hold(0, 254), 255: 13},
        "base": {"credits": {256: 1, 257: 1}},
        "merged": {"credits": {256: 2}},
    },
    {
        "title": "a request to a head that leaves on a lookup of its word after 255 blocked cycles takes an entry",
        "pushes": {0: [(13, 1, 1)], 256: [(13, 4, 1)]},
        "lookups": {**hold(0, 255), 256: 13},
        "both": {"credits": {257: 1, 258: 1}},
    },
    {
        "title": "a request to a head that reads after 255 blocked cycles takes an entry",
        "pushes": {0: [(13, 1, 1)], 256: [(13, 4, 1)]},
        "lookups": hold(0, 255),
        "both": {"credits": {257: 1, 258: 1}},
    },
    {
        "title": "a folded entry at the head of a queue blocked for 256 cycles",
        "pushes": {0: [(13, 1, 1), (13, 4, 0)]},
        "lookups": hold(0, 256),
        "base": {"credits": {257: 1, 258: 1}, "discarded": {258: 1}, "final": {(13, 1): 0, (13, 4): -1}},
        "merged": {"credits": {257: 2}, "discarded": {258: 2}, "final": {(13, 1): 0, (13, 4): 0}},
    },
    {
        "title": "a folded entry at the head of a queue blocked for 257 cycles",
        "pushes": {0: [(13, 1, 1), (13, 4, 0)]},
        "lookups": hold(0, 257),
        "base": {"credits": {257: 1, 258: 1}, "discarded": {258: 1, 259: 1}, "final": {(13, 1): 0, (13, 4): 0}},
        "merged": {"credits": {257: 2}, "discarded": {258: 2}, "final": {(13, 1): 0, (13, 4): 0}},
    },
]


def one_at_a_time(sequence):
    # Apply every push in arrival order, saturating after each
    weights = dict(sequence.get("start", {}))
    for cycle in sorted(sequence["pushes"]):
        for word, lane, taken in sequence["pushes"][cycle]:
            key = (word, lane)
            weights[key] = saturate(weights.get(key, 0) + (1 if taken else -1))
    return weights


def run_sequence(sequence, revision):
    # Return a list of the ways in which the half differs from the sequence's expectations
    expected = sequence.get(revision, sequence.get("both"))
    half = TableHalf(revision)
    for (word, lane), value in sequence.get("start", {}).items():
        half.words[word][lane] = value
    pushes = sequence["pushes"]
    lookups = sequence.get("lookups", {})
    credits = {}
    discarded = {}
    rows = {}
    trace = {key: {} for key in expected.get("trace", {})}
    for cycle in range(max(list(pushes) + list(lookups)) + 8):
        credit_return, stat_discarded, row = half.cycle(pushes.get(cycle, ()), lookups.get(cycle))
        if credit_return:
            credits[cycle] = credit_return
        if stat_discarded:
            discarded[cycle] = stat_discarded
        if row is not None:
            rows[cycle] = row
        for (word, lane) in trace:
            trace[(word, lane)][cycle] = half.words[word][lane]

    faults = []
    requests = sum(len(group) for group in pushes.values())
    if credits != expected["credits"]:
        faults.append(f"credit_return {credits}, expected {expected['credits']}")
    if sum(credits.values()) != requests or max(credits.values()) > 2:
        faults.append(f"{sum(credits.values())} credits returned for {requests} requests, or over 2 in a cycle")
    if discarded != expected.get("discarded", {}):
        faults.append(f"stat_discarded {discarded}, expected {expected.get('discarded', {})}")
    for cycle, lanes in expected.get("rows", {}).items():
        seen = {lane: rows.get(cycle, [None] * SLOTS)[lane] for lane in lanes}
        if seen != lanes:
            faults.append(f"lookup in cycle {cycle} read {seen}, expected {lanes}")
    for key, values in expected.get("trace", {}).items():
        seen = {cycle: trace[key][cycle] for cycle in values}
        if seen != values:
            faults.append(f"word {key[0]} lane {key[1]} went {seen}, expected {values}")
    final = expected.get("final")
    if final is None and not discarded:
        final = one_at_a_time(sequence)
    for (word, lane), value in (final or {}).items():
        if half.words[word][lane] != value:
            faults.append(f"word {word} lane {lane} ends at {half.words[word][lane]}, expected {value}")
    if not discarded:
        for (word, lane), value in one_at_a_time(sequence).items():
            if half.words[word][lane] != value:
                faults.append(f"word {word} lane {lane} ends at {half.words[word][lane]}, one at a time {value}")
    return faults


def check_sequences(revision):
    failed = 0
    print(f"worked sequences of one table half, {revision} revision", flush=True)
    for sequence in SEQUENCES:
        faults = run_sequence(sequence, revision)
        print(f"  {'FAIL' if faults else 'pass'} {sequence['title']}")
        for fault in faults:
            print(f"       {fault}")
        failed += bool(faults)
    print(f"SEQUENCES {'FAIL' if failed else 'PASS'}: {len(SEQUENCES) - failed} of {len(SEQUENCES)} as specified")
    return 1 if failed else 0


# Command line

def main():
    parser = argparse.ArgumentParser(description="Penafiel-BPU reference model")
    parser.add_argument("--revision", choices=REVISIONS, default="base",
                        help="queue rule of the table halves (default base)")
    parser.add_argument("--rtl", type=Path, default=RTL_DIR, help="RTL copy whose package gives the queue depth")
    commands = parser.add_subparsers(dest="command", required=True)
    throughput = commands.add_parser("throughput", help="trained branches per 1,000 cycles against queue depth")
    throughput.add_argument("--depths", default="12-24")
    throughput.add_argument("--cycles", type=int, default=20000)
    throughput.add_argument("--seed", type=int, default=1)
    throughput.add_argument("--retire-latency", type=int, default=2)
    throughput.add_argument("--decide-latency", type=int, default=2)
    throughput.add_argument("--update-latency", type=int, default=2)
    throughput.add_argument("--credit-latency", type=int, default=3)
    entry = commands.add_parser("loop-entry", help="loop training when the loop starts behind other traffic")
    entry.add_argument("--cycles", type=int, default=4000)
    entry.add_argument("--seeds", type=int, default=6)
    entry.add_argument("--settle", type=int, default=500)
    hashing = commands.add_parser("hash", help="rows of a lookup record")
    hashing.add_argument("pc", type=lambda text: int(text, 0))
    hashing.add_argument("history", type=lambda text: int(text, 0))
    commands.add_parser("sequences", help="check the worked sequences of one table half")
    arguments = parser.parse_args()

    if arguments.command == "throughput":
        low, _, high = arguments.depths.partition("-")
        depths = range(int(low), int(high or low) + 1)
        latencies = {
            "retire_latency": arguments.retire_latency,
            "decide_latency": arguments.decide_latency,
            "update_latency": arguments.update_latency,
            "credit_latency": arguments.credit_latency,
        }
        print(f"cycle model, {arguments.revision} revision, {arguments.cycles} cycles a point, "
              f"latencies {latencies}", flush=True)
        throughput_table(depths, arguments.cycles, arguments.seed, latencies, arguments.revision)
    elif arguments.command == "loop-entry":
        depth = package_queue_depth(arguments.rtl)
        print(f"{arguments.revision} revision, queue depth {depth}, loop of one fetch block, trained per 1,000 "
              f"cycles, discarded updates in parentheses", flush=True)
        for before in ("idle", "busy"):
            for settle in (0, arguments.settle):
                cells = []
                for seed in range(1, arguments.seeds + 1):
                    model = ThroughputModel(depth, seed=seed, revision=arguments.revision)
                    rate = model.run(f"{before}+loop", arguments.cycles, warmup=2000, settle=settle)
                    cells.append(f"{rate:.0f} ({model.discarded})")
                print(f"after {before} traffic, no drain, measured from cycle {settle} of the loop: "
                      + " ".join(cells), flush=True)
        figures = [ThroughputModel(depth, seed=seed, revision=arguments.revision).run("loop", arguments.cycles)
                   for seed in range(1, arguments.seeds + 1)]
        print("from empty queues: " + " ".join(f"{x:.0f}" for x in figures))
    elif arguments.command == "hash":
        print(" ".join(f"{row:3d}" for row in row_hash(arguments.pc, arguments.history)))
    elif arguments.command == "sequences":
        return check_sequences(arguments.revision)
    return 0


if __name__ == "__main__":
    sys.exit(main())
