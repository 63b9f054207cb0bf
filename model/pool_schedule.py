#!/usr/bin/env python3

import argparse
import random
import sys
from collections import deque

CORE_PS = 888
LCLK_PS = 1176

STAGING_ENTRIES = 3              # 256-bit entries in each writer, the one being filled included
QUEUE_DEPTH = 3                  # beats between the pair output registers and the pins
SYNC_CORE = 3                    # core cycles before a port's FIFO write shows on rxq
LAND_LATENCY = 2                 # issue to read data in the pair's output register
SELECT_LATENCY = 2               # queue pop to the frame's details at the reader


def reader_pair(cycle):
    return cycle & 3


def writer_pair(cycle, writer):
    # Three writers take the three pairs that the reader does not hold, each
    # stepping one pair a cycle like the reader. The writer left out changes
    # every four cycles, so each writer sees every pair within six cycles.
    block = (cycle >> 2) & 3
    if writer == block:
        return None
    return (cycle + writer - block) & 3


def check_schedule():
    for cycle in range(16):
        owners = {reader_pair(cycle)}
        for writer in range(4):
            pair = writer_pair(cycle, writer)
            if pair is not None:
                assert pair not in owners
                owners.add(pair)
        assert len(owners) == 4


class Line:
    """Receive side of one port at line rate: SOF, data, CRC, EOF and fill words."""

    def __init__(self, rng, sizes):
        self.rng = rng
        self.sizes = sizes
        self.next_edge = rng.randrange(LCLK_PS)
        self.words = deque()
        self.data_left = 0
        self.beat_words = 0
        self.beat_index = 0
        self.frame_words = 0

    def frame_length(self):
        if self.sizes == "random":
            return self.rng.randint(6, 534)
        if self.sizes == "max":
            return 534
        if self.sizes == "small":
            return self.rng.randint(6, 40)
        if self.sizes == "min":
            return 6
        return self.rng.choice([6, 7, 8, 9, 16, 17, 533, 534])

    def edge(self):
        """Two words an lclk cycle. Returns the beats (sof, eof, length) done at this edge."""
        beats = []
        for _ in range(2):
            if not self.words:
                length = self.frame_length()
                fill = 2 + self.rng.randrange(2)
                self.words += [("sof", length)] + [("data", length)] * length
                self.words += [("crc", 0), ("eof", 0)] + [("fill", 0)] * fill
            kind, length = self.words.popleft()
            if kind == "sof":
                self.frame_words = length
                self.data_left = length
                self.beat_index = 0
                self.beat_words = 0
            elif kind == "data":
                self.beat_words += 1
                self.data_left -= 1
                if self.beat_words == 2 or self.data_left == 0:
                    beats.append((self.beat_index == 0, self.data_left == 0, self.frame_words))
                    self.beat_index += 1
                    self.beat_words = 0
        return beats


class Writer:
    def __init__(self, index):
        self.index = index
        self.closed = deque()        # entries waiting for their pair: [pair, last, beats of frame]
        self.tail_beats = 0
        self.tail_entry = 0
        self.close_wait = False
        self.close_last = False
        self.frame_beats = 0
        self.state = "idle"          # idle, wait (slot asked), write
        self.ready = True
        self.slot_cycle = 0          # first cycle the slot can be used
        self.done = deque()          # completions: [frame beats, cycle taken in the turn]
        self.peak = 0
        self.stalls = 0

    def close(self, last):
        self.closed.append([self.tail_entry & 3, last, self.frame_beats])
        self.tail_entry += 1
        self.tail_beats = 0
        if last:
            self.state = "idle"


def run(sizes, tready_pct, cycles, seed):
    rng = random.Random(seed)
    lines = [Line(rng, sizes) for _ in range(4)]
    writers = [Writer(p) for p in range(4)]
    port_fifo = [deque() for _ in range(4)]
    queues = [deque() for _ in range(4)]
    completing = []
    warmup = cycles // 10
    beats_offered = 0
    beats_out = 0
    frames_in = 0
    frames_out = 0
    max_queue = 0

    round_robin = 0
    selected = deque([None] * SELECT_LATENCY)
    next_frame = None
    current = None                   # [beats, next beat]
    landing = deque([None] * LAND_LATENCY)
    pair_busy = [False] * 4          # read issued, beat not yet moved to the queue
    pair_landed = [None] * 4         # last-beat flag of the beat held in the pair
    data_pair = 0
    out_queue = deque()
    pin = None

    for cycle in range(cycles):
        now = cycle * CORE_PS
        measuring = cycle >= warmup

        # PORT LINES
        for p, line in enumerate(lines):
            while line.next_edge < now:
                for beat in line.edge():
                    port_fifo[p].append((line.next_edge, beat))
                line.next_edge += LCLK_PS

        # COMPLETIONS, taken in the port's turn and queued for the reader next
        # cycle. The writer holds two and frees one the cycle after the answer.
        turn = cycle & 3
        for frame in completing:
            queues[frame[0]].append(frame[1])
        completing = []
        for w in writers:
            if w.done and w.done[0][1] is not None and cycle >= w.done[0][1] + 2:
                w.done.popleft()
        served = writers[turn]
        if served.done and served.done[0][1] is None:
            served.done[0][1] = cycle
            completing.append((turn, served.done[0][0]))

        # WRITERS
        for w in writers:
            pair = writer_pair(cycle, w.index)

            # An own slot is asked for the cycle after SOF and granted in the
            # next, and the answer is usable in the cycle it arrives. The host
            # keeps up, so one is free.
            if w.state == "wait" and cycle >= w.slot_cycle:
                w.state = "write"
                if w.close_wait:
                    w.close_wait = False
                    w.close(w.close_last)

            if w.closed and pair == w.closed[0][0]:
                head = w.closed[0]
                if not (head[1] and len(w.done) == 2):
                    w.closed.popleft()
                    if head[1]:
                        w.done.append([head[2], None])

            fifo = port_fifo[w.index]
            valid = bool(fifo) and fifo[0][0] + SYNC_CORE * CORE_PS <= now
            if valid and not w.ready and measuring:
                w.stalls += 1
            if valid and w.ready:
                _, (sof, last, length) = fifo.popleft()
                if measuring and sof:
                    frames_in += 1
                    beats_offered += (length + 7) // 8
                if sof:
                    w.frame_beats = (length + 7) // 8
                    w.tail_entry = 0
                    w.state = "wait"
                    w.slot_cycle = cycle + 2
                w.tail_beats += 1
                if w.tail_beats == 4 or last:
                    if w.state == "write":
                        w.close(last)
                    else:
                        w.close_wait = True
                        w.close_last = last

            occupied = len(w.closed) + (1 if w.tail_beats else 0)
            w.peak = max(w.peak, occupied)
            assert occupied <= STAGING_ENTRIES

            # The entry written next cycle can take a beat at the same edge.
            leaves = bool(w.closed) and writer_pair(cycle + 1, w.index) == w.closed[0][0]
            leaves = leaves and not (w.closed[0][1] and len(w.done) == 2)
            w.ready = (len(w.closed) < STAGING_ENTRIES or leaves) and not w.close_wait

        # READER: pins, output queue, pair output registers, issue, selection.
        # A beat moves to the queue when the queue had room at the start of
        # the cycle, and its pair is read again only after that.
        queue_room = len(out_queue) < QUEUE_DEPTH
        if pin is not None and rng.randrange(100) < tready_pct:
            if measuring:
                beats_out += 1
                frames_out += 1 if pin else 0
            pin = None
        if pin is None and out_queue:
            pin = out_queue.popleft()
        moved = None
        if pair_landed[data_pair] is not None and queue_room:
            moved = data_pair
            out_queue.append(pair_landed[data_pair])
            data_pair = 0 if pair_landed[data_pair] else (data_pair + 1) & 3
        issued = None
        pair = reader_pair(cycle)
        if current is not None and pair == (current[1] & 3) and not pair_busy[pair]:
            pair_busy[pair] = True
            issued = (pair, current[1] == current[0] - 1)
            current[1] += 1
            if issued[1]:
                current = None
        if moved is not None:
            pair_busy[moved] = False
            pair_landed[moved] = None
        arrived = landing.popleft()
        if arrived is not None:
            pair_landed[arrived[0]] = arrived[1]
        landing.append(issued)
        if current is None and next_frame is not None:
            current = [next_frame, 0]
            next_frame = None
        arriving = selected.popleft()
        if arriving is not None:
            next_frame = arriving
        pick = None
        if next_frame is None and all(s is None for s in selected) and arriving is None:
            for offset in range(1, 5):
                p = (round_robin + offset) & 3
                if queues[p]:
                    pick = queues[p].popleft()
                    round_robin = p
                    break
        selected.append(pick)
        max_queue = max(max_queue, max(len(q) for q in queues))

    window = cycles - warmup
    return {
        "staging": max(w.peak for w in writers),
        "stalls": sum(w.stalls for w in writers),
        "beats_in": beats_offered / window,
        "beats_out": beats_out / window,
        "frames_in": frames_in / window,
        "frames_out": frames_out / window,
        "queue": max_queue,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    check_schedule()

    cases = [
        ("random sizes", "random", 100),
        ("random sizes, tready 90%", "random", 90),
        ("random sizes, tready 80%", "random", 80),
        ("full-size frames", "max", 100),
        ("1-beat and full-size frames", "mixed", 100),
        ("6 to 40 words", "small", 100),
        ("6 words", "min", 100),
    ]
    failed = False
    print(f"four ports at 64GFC, {args.cycles} core cycles, {STAGING_ENTRIES} staging entries, "
          f"{QUEUE_DEPTH} beats in the output queue")
    print(f"{'case':30s} {'staging':>7s} {'stalls':>6s} {'beats in':>8s} {'out':>6s} "
          f"{'frames in':>9s} {'out':>7s} {'queue':>5s}  result")
    for name, sizes, tready in cases:
        result = run(sizes, tready, args.cycles, args.seed)
        verdict = "ok"
        if result["stalls"] or result["staging"] > STAGING_ENTRIES:
            verdict = "WRITER MISS"
        elif result["frames_out"] < 0.99 * result["frames_in"]:
            verdict = "READER MISS"
        failed = failed or verdict != "ok"
        print(f"{name:30s} {result['staging']:7d} {result['stalls']:6d} {result['beats_in']:8.3f} "
              f"{result['beats_out']:6.3f} {result['frames_in']:9.4f} {result['frames_out']:7.4f} "
              f"{result['queue']:5d}  {verdict}")
    print("beats of 256 bits and frames a core cycle, all ports together; queue in frames")
    print("MODEL FAIL" if failed else "MODEL PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
