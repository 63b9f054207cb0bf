#!/usr/bin/env python3
import argparse
import random
import sys

CORE_PS = 888
LCLK_PS = {64: 1176, 32: 2352}

REGION_WORDS = 256
ROOM_WORDS = 134                 # a full-size frame in 128-bit words
DESCRIPTORS = 8                  # frames a region can list
WRITE_BUFFER_DEPTH = 4           # host beats waiting for their bank pair
CDC_DEPTH = 8                    # port transmit FIFO, in 64-bit beats
FRAME_GAP = 2                    # lclk cycles the framer spends between frames (CRC, EOF, fill, SOF)
HOST_GAP = 3                     # host waits this many cycles after tlast for the same port
SYNC_LCLK = 2                    # lclk edges before a core write is visible to the framer
SYNC_CORE = 3                    # core cycles before a framer read is visible to the core side
READ_LATENCY = 4                 # grant to slot: input register, SRAM, output register, slot
READ_AHEAD = 4                   # words that land before a frame's first word moves on
LATENCY = 16                     # core cycles from a complete frame to its first beat at the framer


def region_words(frame_words):
    return 2 * ((frame_words + 7) // 8)


def used_words(frame_words):
    return (frame_words + 3) // 4


def beats_of(frame_words):
    return (frame_words + 1) // 2


class Port:
    def __init__(self, index, speed, credit):
        self.index = index
        self.period = LCLK_PS[speed]
        self.credit = credit

        # host side
        self.last_tlast = -100
        self.booked = 0
        self.booked_frames = 0
        self.frame_words = {}

        # writer side
        self.alloc = 0
        self.complete = 0
        self.complete_cycle = []

        # request side
        self.req_frame = 0
        self.req_word = 0
        self.req_left = 0
        self.req_pad = 0
        self.req_running = False
        self.slot_busy = [False] * 4
        self.slot_full = [False] * 4

        # output side: slots to a queue of two words, queue to output register
        self.move_frame = 0
        self.move_running = False
        self.move_slot = 0
        self.move_left = 0
        self.move_pad = 0
        self.move_beats = 0
        self.move_first = False
        self.move_need = []            # slots of the read-ahead
        self.word_queue = []
        self.out_reg = None            # (sof, eof, words freed when taken)

        # take side
        self.free = 0
        self.taken_frames = 0

        # port transmit FIFO and framer
        self.fifo = []                 # (core cycle written, sof, eof)
        self.reads = []                # ps of framer reads not yet seen by the core side
        self.reads_seen = 0
        self.written = 0
        self.framer = "idle"
        self.framer_gap = 0
        self.framer_frames = 0
        self.next_edge = 0

        # figures
        self.underruns = 0
        self.waits = 0
        self.beats_sent = 0
        self.frames_sent = 0
        self.lclk_cycles = 0

    def in_hand(self):
        return 2 * sum(self.slot_busy) + sum(w["beats"] - w["beat"] for w in self.word_queue)

    def ahead_landed(self):
        return all(self.slot_full[slot] for slot in self.move_need)

    def feeding(self):
        released = self.move_running and (not self.move_first or self.ahead_landed())
        return released or bool(self.word_queue) or self.out_reg is not None

    def idle(self):
        return (self.taken_frames == self.booked_frames and not self.fifo
                and self.framer == "idle")


def run(speeds, credit, sizes, cycles, seed, cdc_depth, bursts=False):
    rng = random.Random(seed)

    def frame_words():
        if sizes == "random":
            return rng.randint(6, 534)
        if sizes == "short":
            return rng.randint(6, 64)
        if sizes == "min":
            return 6
        if sizes == "max":
            return 534
        if sizes == "beat":
            return 8
        return rng.choice([6, 8, 14, 16, 22, 24, 533, 534])

    ports = [Port(p, speeds[p], credit[p]) for p in range(4)]
    write_queue = [[], []]
    completion = []
    completed = [[], []]
    seq_next = 0
    pins = []
    read_pipe = [[None] * 4 for _ in range(READ_LATENCY)]
    room_pipe = [[False] * 4 for _ in range(3)]
    host_port = None
    host_beats = 0
    host_rr = 0
    burst = []
    burst_start = None
    accepted = 0
    max_queue = 0
    max_completion = 0
    max_frames = 0
    overflows = 0
    stalls = 0
    warmup = cycles // 10
    # The arbiter's order is registered from the readers' state at the start of the cycle before.
    rank_pipe = [[(0, 0)] * 4, [(0, 0)] * 4]

    for cycle in range(cycles):
        now = cycle * CORE_PS
        phase = cycle & 1

        # FRAMERS, on each lclk edge inside this core cycle
        for port in ports:
            while port.next_edge < now + CORE_PS:
                edge = port.next_edge
                port.next_edge += port.period
                if cycle >= warmup:
                    port.lclk_cycles += 1
                visible = [entry for entry in port.fifo[:1]
                           if (entry[0] + 1) * CORE_PS + SYNC_LCLK * port.period <= edge]
                if port.framer == "gap":
                    port.framer_gap -= 1
                    if port.framer_gap == 0:
                        port.framer = "idle"
                    continue
                if port.framer == "idle":
                    if not port.credit:
                        continue
                    if visible and visible[0][1]:
                        port.framer = "frame"
                        port.framer_frames += 1
                    else:
                        late = (port.framer_frames < port.complete and
                                port.complete_cycle[port.framer_frames] + LATENCY <= cycle)
                        if cycle >= warmup and late:
                            port.waits += 1
                        continue
                if not visible:
                    port.underruns += 1
                    continue
                entry = port.fifo.pop(0)
                port.reads.append(edge)
                if cycle >= warmup:
                    port.beats_sent += 1
                if entry[2]:
                    port.framer = "gap"
                    port.framer_gap = FRAME_GAP
                    if cycle >= warmup:
                        port.frames_sent += 1

        # PORT READY, registered on the port side
        ready = []
        for port in ports:
            while port.reads and port.reads[0] <= now - SYNC_CORE * CORE_PS:
                port.reads.pop(0)
                port.reads_seen += 1
            ready.append(port.written - port.reads_seen < cdc_depth)

        # HOST, one beat a cycle while a region shows room
        room = room_pipe[0]
        beat = None
        first = False
        order = [(host_rr + offset) % 4 for offset in range(4)]
        if bursts:
            # one frame for each port in a random order once every port is idle
            order = burst[:1]
            if not burst and all(port.idle() for port in ports):
                if burst_start is None:
                    burst_start = cycle + rng.randint(0, 7)
                elif cycle >= burst_start:
                    burst = rng.sample(range(4), 4)
                    burst_start = None
        if host_port is None:
            for p in order:
                port = ports[p]
                if room[p] and cycle >= port.last_tlast + HOST_GAP + 1:
                    host_port = p
                    host_rr = (p + 1) % 4
                    if bursts:
                        burst.pop(0)
                    words = frame_words()
                    port.frame_words[port.booked_frames] = words
                    port.booked_frames += 1
                    host_beats = (words + 7) // 8
                    first = True
                    break
        if host_port is not None:
            port = ports[host_port]
            host_beats -= 1
            last = host_beats == 0
            beat = (host_port, first, last, port.frame_words[port.booked_frames - 1])
            port.booked += 2
            if cycle >= warmup:
                accepted += 1
            if last:
                port.last_tlast = cycle
                host_port = None
        pins.append(beat)

        # WRITER: pop for the access of the next cycle, then take last cycle's beat
        writer_queue = write_queue[(cycle + 1) & 1]
        if writer_queue:
            writer_queue.pop(0)
        beat = pins.pop(0) if len(pins) > 1 else None
        if beat is not None:
            p, first, last, words = beat
            port = ports[p]
            pair = (port.alloc >> 1) & 1
            if port.alloc + 2 - port.free > REGION_WORDS:
                overflows += 1
            if len(write_queue[0]) + len(write_queue[1]) >= WRITE_BUFFER_DEPTH:
                stalls += 1
            write_queue[pair].append((p, seq_next))
            port.alloc += 2
            if last:
                completion.append((p, seq_next))
            seq_next += 1
        max_queue = max(max_queue, len(write_queue[0]) + len(write_queue[1]))
        max_completion = max(max_completion, len(completion))

        # COMPLETION against the oldest beat not yet written, seen two cycles later
        for p in completed.pop(0):
            ports[p].complete += 1
            ports[p].complete_cycle.append(cycle)
        heads = [queue[0][1] for queue in write_queue if queue]
        frontier = min(heads) if heads else seq_next
        done = []
        if completion and completion[0][1] < frontier:
            done.append(completion.pop(0)[0])
        completed.append(done)

        # READ DATA reaches the slots
        for bank in range(4):
            if read_pipe[0][bank] is not None:
                p = read_pipe[0][bank]
                ports[p].slot_full[bank] = True
        read_pipe.pop(0)
        grants = [None] * 4
        read_pipe.append(grants)

        # READERS share the pair that the writer does not own next cycle
        low, high = 2 * phase, 2 * phase + 1

        def eligible(port, bank):
            return (port.req_running and port.req_left > 0
                    and (port.req_word & 3) == bank and not port.slot_busy[bank])

        rank = rank_pipe.pop(0)

        def pick(candidates):
            # feeding readers first, then fewest beats in hand, then a rotating order
            return min(candidates, key=lambda p: (rank[p], (p - cycle) % 4))

        direct_low = [port.index for port in ports if eligible(port, low)]
        direct_high = [port.index for port in ports if eligible(port, high)]
        win_low = pick(direct_low) if direct_low else None
        win_high = pick(direct_high) if direct_high else None
        if win_high is None and win_low is not None:
            port = ports[win_low]
            if port.req_left >= 2 and not port.slot_busy[high]:
                win_high = win_low
        for bank, winner in ((low, win_low), (high, win_high)):
            if winner is None:
                continue
            port = ports[winner]
            port.slot_busy[bank] = True
            grants[bank] = winner
            port.req_word += 1
            port.req_left -= 1
            if port.req_left == 0:
                port.req_word += port.req_pad
                port.req_frame += 1
                port.req_running = False

        # REQUEST SIDE starts the next complete frame
        for port in ports:
            if not port.req_running and port.req_frame < port.complete:
                words = port.frame_words[port.req_frame]
                port.req_left = used_words(words)
                port.req_pad = region_words(words) - used_words(words)
                port.req_running = True

        # TAKE, LOAD THE OUTPUT REGISTER, MOVE A WORD OUT OF ITS SLOT
        for port in ports:
            if port.out_reg is not None and ready[port.index]:
                sof, eof, freed = port.out_reg
                port.fifo.append((cycle, sof, eof))
                port.written += 1
                port.free += freed
                if eof:
                    port.taken_frames += 1
                port.out_reg = None
            if port.out_reg is None and port.word_queue:
                word = port.word_queue[0]
                sof = word["first"] and word["beat"] == 0
                eof = word["last"] and word["beat"] == word["beats"] - 1
                freed = 0
                word["beat"] += 1
                if word["beat"] == word["beats"]:
                    port.word_queue.pop(0)
                    freed = 1 + (word["pad"] if word["last"] else 0)
                port.out_reg = (sof, eof, freed)
            if not port.move_running and port.move_frame < port.complete:
                words = port.frame_words[port.move_frame]
                port.move_left = used_words(words)
                port.move_pad = region_words(words) - used_words(words)
                port.move_beats = beats_of(words)
                port.move_first = True
                port.move_need = [(port.move_slot + k) & 3
                                  for k in range(min(port.move_left, READ_AHEAD))]
                port.move_running = True
            elif (port.move_running and len(port.word_queue) < 2
                    and port.slot_full[port.move_slot]
                    and (not port.move_first or port.ahead_landed())):
                slot = port.move_slot
                port.slot_full[slot] = False
                port.slot_busy[slot] = False
                last = port.move_left == 1
                beats = 2 if not last or port.move_beats % 2 == 0 else 1
                port.word_queue.append({"first": port.move_first, "last": last, "beats": beats,
                                        "beat": 0, "pad": port.move_pad})
                port.move_first = False
                port.move_left -= 1
                port.move_slot = (slot + 1) & 3
                if last:
                    port.move_slot = (port.move_slot + port.move_pad) & 3
                    port.move_frame += 1
                    port.move_running = False

        rank_pipe.append([(0 if port.feeding() else 1, port.in_hand()) for port in ports])

        # ROOM, three cycles after the beats it counts
        room_now = []
        for port in ports:
            frames = port.booked_frames - port.taken_frames
            max_frames = max(max_frames, frames)
            room_now.append(REGION_WORDS - (port.booked - port.free) >= ROOM_WORDS
                            and frames < DESCRIPTORS)
        room_pipe.pop(0)
        room_pipe.append(room_now)

    window = cycles - warmup
    return {
        "host_load_pct": 100.0 * accepted / window,
        "max_queue": max_queue,
        "max_completion": max_completion,
        "max_frames": max_frames,
        "stalls": stalls,
        "overflows": overflows,
        "underruns": sum(port.underruns for port in ports),
        "waits": sum(port.waits for port in ports),
        "line_pct": [100.0 * port.beats_sent / max(port.lclk_cycles, 1) for port in ports],
        "framing_pct": [100.0 * port.beats_sent / max(port.beats_sent + FRAME_GAP * port.frames_sent, 1)
                        for port in ports],
    }


CASES = [
    ("random sizes, 4 x 64GFC", [64] * 4, [True] * 4, "random", False),
    ("full-size frames, 4 x 64GFC", [64] * 4, [True] * 4, "max", False),
    ("6-word frames, 4 x 64GFC", [64] * 4, [True] * 4, "min", False),
    ("8-word frames, 4 x 64GFC", [64] * 4, [True] * 4, "beat", False),
    ("short and full-size mix, 4 x 64GFC", [64] * 4, [True] * 4, "mixed", False),
    ("random sizes, ports 0 and 2 at 32GFC", [32, 64, 32, 64], [True] * 4, "random", False),
    ("random sizes, port 2 without credit", [64] * 4, [True, True, False, True], "random", False),
    ("bursts of 6 to 64 words, 4 x 64GFC", [64] * 4, [True] * 4, "short", True),
    ("bursts of random sizes, 4 x 64GFC", [64] * 4, [True] * 4, "random", True),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--seeds", type=int, default=1)
    parser.add_argument("--cdc-depth", type=int, default=CDC_DEPTH)
    args = parser.parse_args()

    print(f"core cycles {args.cycles} per run, seeds {args.seeds}, port FIFO depth {args.cdc_depth}")
    print(f"{'case':38s} {'host%':>6s} {'wbuf':>5s} {'compl':>5s} {'frames':>6s} {'stall':>5s} "
          f"{'under':>5s} {'late':>5s} {'line % (ideal framing %)':>26s}")
    failed = False
    for name, speeds, credit, sizes, bursts in CASES:
        for seed in range(1, args.seeds + 1):
            result = run(speeds, credit, sizes, args.cycles, seed, args.cdc_depth, bursts)
            line = min(result["line_pct"][p] for p in range(4) if credit[p])
            framing = min(result["framing_pct"][p] for p in range(4) if credit[p])
            print(f"{name:38s} {result['host_load_pct']:6.1f} {result['max_queue']:5d} "
                  f"{result['max_completion']:5d} {result['max_frames']:6d} {result['stalls']:5d} "
                  f"{result['underruns']:5d} {result['waits']:5d} {line:17.1f} ({framing:5.1f})")
            # Late lclk cycles are counted but not failed. A reader that feeds nothing waits for its
            # read-ahead behind the readers that do, and the line figures show what that costs.
            bad = result["underruns"] + result["stalls"] + result["overflows"]
            failed = failed or bad > 0
    print("MODEL FAIL" if failed else "MODEL PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
