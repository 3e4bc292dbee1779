#!/usr/bin/env python3
import argparse
import math
import random
import sys
from multiprocessing import Pool

LANES = 12
MAX_KEPT = 64
SLOTS = 16
CORE_MHZ = 140.0
WORD_CYCLES = 3.5             # one link word every other 80 MHz cycle
FETCH_LATENCY = 5             # fetch decision to staged word, in core cycles
HEAD_LATENCY = 2              # compactor pointers to read engine decision
COMMAND_LATENCY = 3           # command queue to offsets ready
ZERO_LATENCY = 1              # command queue to the start of an event with no used count
COMMAND_DEPTH = 2
OFFSET_CYCLES = 3             # offset sums of one command before the next starts
RETIRE_SPACING = 2            # a retire is followed by a cycle without one
WRITE_DELAY = 3.5 + 3         # SRAM write and written-pointer synchronizer
RETIRE_DELAY = 5.25 + 3 + 4   # push, queue synchronizer, transport, status, retire
SHARE_CYCLES = 1              # share register between staging and row write


# FRAME SCHEDULE

def frame_sizes(loaded, crossings, sizes, seed):
    generator = random.Random(seed)
    table = []
    for crossing in range(crossings):
        row = []
        for lane in range(LANES):
            if lane >= loaded:
                row.append(None)
            elif isinstance(sizes, int):
                row.append(sizes)
            else:
                row.append(generator.randint(sizes[0], sizes[1]))
        table.append(row)
    return table


def link_schedule(table, saturated):
    # word visibility per lane and header visibility per crossing
    visible = [[] for _ in range(LANES)]
    header = []
    slot = [0] * LANES
    for row in table:
        ready = 0
        for lane, count in enumerate(row):
            if count is None:
                continue
            start = slot[lane]
            for word in range((count + 1) // 2):
                last = min(2 * word + 1, count - 1)
                time = (start + 1 + last) * WORD_CYCLES + WRITE_DELAY
                visible[lane].append(0 if saturated else math.ceil(time))
            end = (start + count) * WORD_CYCLES + RETIRE_DELAY
            ready = max(ready, 0 if saturated else math.ceil(end))
            slot[lane] = start + count + 1
        header.append(ready)
    return visible, header


# CYCLE MODEL

class Model:
    def __init__(self, table, depth, work_ahead, saturated, stream):
        self.table = table
        self.depth = depth
        self.work_ahead = work_ahead
        self.stream = stream
        self.visible, self.header = link_schedule(table, saturated)
        self.written = [0] * LANES
        self.fetch = [0] * LANES
        self.prefer = [0] * (LANES // 2)
        self.base = [0] * LANES
        self.count = [0] * LANES
        self.consumed = [0] * LANES
        self.history = []
        self.flight = []
        self.commands = []
        self.active = None
        self.started = -OFFSET_CYCLES
        self.retired = 0
        self.last_retire = -RETIRE_SPACING
        self.outstanding = []
        self.busy = 0
        self.done = []
        self.stream_free = 0
        self.delivered = 0
        self.last_row = 0
        self.fetches = 0
        self.jumps = 0

    def read_engines(self, t):
        if len(self.history) < HEAD_LATENCY:
            return
        head = self.history[-HEAD_LATENCY]
        for lane in range(LANES):
            words = self.visible[lane]
            while self.written[lane] < len(words) and words[self.written[lane]] <= t:
                self.written[lane] += 1
        for ram in range(LANES // 2):
            eligible = []
            for lane in (2 * ram, 2 * ram + 1):
                if head[lane] > self.fetch[lane]:
                    self.fetch[lane] = min(head[lane], self.written[lane])
                    self.jumps += 1
                    continue
                used = max(0, self.fetch[lane] - head[lane])
                if self.fetch[lane] < self.written[lane] and used < self.depth:
                    eligible.append((used, lane))
            if not eligible:
                continue
            if len(eligible) == 2 and eligible[0][0] == eligible[1][0]:
                lane = 2 * ram + self.prefer[ram]
                self.prefer[ram] ^= 1
            else:
                lane = min(eligible)[1]
            self.flight.append((t + FETCH_LATENCY, lane, self.fetch[lane]))
            self.fetch[lane] += 1
            self.fetches += 1

    def arrivals(self, t):
        remaining = []
        for entry in self.flight:
            usable, lane, address = entry
            if usable > t:
                remaining.append(entry)
                continue
            if address == self.base[lane] + self.count[lane]:
                assert self.count[lane] < self.depth, "staging overrun"
                self.count[lane] += 1
            else:
                assert address < self.base[lane] + self.count[lane], "gap in staging"
        self.flight = remaining

    def move_base(self, lane, target):
        gone = min(self.count[lane], max(0, target - self.base[lane]))
        self.count[lane] -= gone
        self.base[lane] = max(self.base[lane], target)

    def activate(self, t):
        crossing, slot = self.commands.pop(0)[1:]
        row = self.table[crossing]
        counts = [0 if c is None else c for c in row]
        offset = 0
        lanes = []
        for lane in range(LANES):
            start = self.consumed[lane]
            words = (counts[lane] + 1) // 2
            kept = max(0, min(counts[lane], MAX_KEPT - offset))
            lanes.append({"offset": offset, "kept": kept, "start": start,
                          "end": start + words})
            offset += kept
            self.consumed[lane] = start + words
            self.move_base(lane, start if kept else start + words)
        total = offset
        owner = []
        for lane, info in enumerate(lanes):
            owner += [lane] * info["kept"]
        self.active = {"crossing": crossing, "slot": slot, "lanes": lanes, "total": total,
                       "owner": owner, "written": [False] * total, "row": 0, "start": t,
                       "shared": None}

    def position_ready(self, position):
        lane = self.active["owner"][position]
        info = self.active["lanes"][lane]
        address = info["start"] + (position - info["offset"]) // 2
        return address < self.base[lane] + self.count[lane]

    def write_row(self):
        event = self.active
        rows = (event["total"] + 3) // 4
        candidates = range(event["row"], rows) if self.work_ahead else [event["row"]]
        for row in candidates:
            positions = [p for p in range(4 * row, min(4 * row + 4, event["total"]))
                         if not event["written"][p] and self.position_ready(p)]
            if positions:
                break
        else:
            return
        for position in positions:
            event["written"][position] = True
            lane = event["owner"][position]
            info = event["lanes"][lane]
            index = position - info["offset"]
            if index % 2 == 1 or index == info["kept"] - 1:
                self.move_base(lane, self.base[lane] + 1)
                if index == info["kept"] - 1:
                    self.move_base(lane, info["end"])
        while event["row"] < rows and all(event["written"][4 * event["row"]:4 * event["row"] + 4]):
            event["row"] += 1

    def compactor(self, t):
        if self.active is not None:
            self.busy += 1
            # Shares are taken here and written from their registers after
            # SHARE_CYCLES, so the event ends that much after its last share.
            # A lane may hold one share of a later row in the design, which
            # this in-order model leaves out.
            if self.active["shared"] is None:
                self.write_row()
                if self.active["row"] * 4 >= self.active["total"]:
                    self.active["shared"] = t
            if self.active["shared"] is None or t < self.active["shared"] + SHARE_CYCLES:
                return
            self.finish(t)
            # The next event may start with the last row write, unless it
            # keeps no cluster.
            if not self.commands or self.next_total() == 0:
                return
        elif self.commands and self.commands[0][0] <= t:
            self.busy += 1
        if self.commands and self.commands[0][0] <= t:
            # The offsets of a command are summed while the one before it
            # is drained, so a command ready early still waits for them. A
            # command with no used count needs no sums.
            if t < self.started + (OFFSET_CYCLES if self.next_total() else 1):
                return
            self.started = t
            self.activate(t)
            if self.active["total"] == 0:
                self.finish(t)

    def next_total(self):
        counts = self.table[self.commands[0][1]]
        return min(MAX_KEPT, sum(0 if c is None else c for c in counts))

    def finish(self, t):
        self.done.append((self.active["crossing"], self.active["total"], t))
        self.active = None

    def pointers(self):
        self.history.append(list(self.base))
        if len(self.history) > 8:
            self.history.pop(0)

    def sequencer(self, t):
        if self.retired >= len(self.table):
            return
        if self.header[self.retired] > t or len(self.commands) >= COMMAND_DEPTH:
            return
        if len(self.outstanding) >= SLOTS or t < self.last_retire + RETIRE_SPACING:
            return
        zero = sum(0 if c is None else c for c in self.table[self.retired]) == 0
        latency = ZERO_LATENCY if zero else COMMAND_LATENCY
        self.commands.append((t + 1 + latency, self.retired, self.retired % SLOTS))
        self.outstanding.append({"crossing": self.retired, "retire": t, "header_sent": False})
        self.retired += 1
        self.last_retire = t

    def output(self, t):
        # one stream row a cycle, header row first, cluster rows once the slot is done
        if not self.stream:
            self.outstanding = [e for e in self.outstanding
                                if e["crossing"] not in {d[0] for d in self.done}]
            return
        if not self.outstanding:
            return
        event = self.outstanding[0]
        if not event["header_sent"]:
            if event["retire"] + 2 <= t:
                event["header_sent"] = True
                event["rows_left"] = None
                self.last_row = t
            return
        finished = {d[0]: d for d in self.done[-SLOTS:]}
        if event["crossing"] not in finished or finished[event["crossing"]][2] >= t:
            return
        if event["rows_left"] is None:
            event["rows_left"] = (finished[event["crossing"]][1] + 3) // 4
            self.delivered += finished[event["crossing"]][1]
        if event["rows_left"] > 0:
            event["rows_left"] -= 1
            self.last_row = t
        if event["rows_left"] == 0:
            self.outstanding.pop(0)

    def run(self, limit):
        t = 0
        while len(self.done) < len(self.table):
            self.read_engines(t)
            self.arrivals(t)
            self.compactor(t)
            self.pointers()
            self.output(t)
            self.sequencer(t)
            t += 1
            if t > limit:
                raise RuntimeError("no progress")
        while self.stream and self.outstanding:
            self.output(t)
            t += 1
        return t


# MEASUREMENTS

def per_event(args):
    size, loaded, depth, work_ahead = args
    crossings = 24
    table = frame_sizes(loaded, crossings, size, 1)
    realtime = Model(table, depth, work_ahead, saturated=False, stream=True)
    realtime.run(200000)
    finished = [d[2] for d in realtime.done]
    warm = crossings // 3
    spacing = (finished[-1] - finished[warm]) / (crossings - 1 - warm)
    backlog = Model(table, depth, work_ahead, saturated=True, stream=False)
    backlog.run(200000)
    capacity = backlog.busy / crossings
    budget = WORD_CYCLES * (size + 1)
    return size, loaded, capacity, spacing, budget


def drain_rate(depth, work_ahead, sizes, seed):
    table = frame_sizes(LANES, 160, sizes, seed)
    model = Model(table, depth, work_ahead, saturated=True, stream=True)
    end = model.run(400000)
    return model.delivered * CORE_MHZ / end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--depth", type=int, default=8)
    parser.add_argument("--work-ahead", action="store_true")
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()

    points = [(n, loaded, options.depth, options.work_ahead)
              for n in range(64) for loaded in range(1, LANES + 1)]
    with Pool(options.threads) as pool:
        results = pool.map(per_event, points)

    scheme = "work-ahead" if options.work_ahead else "in order"
    print(f"# generated by model/cycle_model.py (staging {options.depth} words, {scheme})")
    print("# capacity: compactor cycles per event with every frame already buffered")
    print("# spacing: cycles between finished events at full link rate; budget: 3.5*(n+1)")
    print()
    failures = 0
    header = "  n  budget " + " ".join(f"{loaded:5d}" for loaded in range(1, LANES + 1)) + "  spacing  result"
    print(header)
    by_point = {(r[0], r[1]): r for r in results}
    for size in range(64):
        budget = WORD_CYCLES * (size + 1)
        cells = []
        ok = True
        for loaded in range(1, LANES + 1):
            capacity = by_point[(size, loaded)][2]
            cells.append(f"{capacity:5.1f}")
            spacing = by_point[(size, loaded)][3]
            if capacity > budget or spacing > budget + 0.5:
                ok = False
        spacing = by_point[(size, LANES)][3]
        failures += 0 if ok else 1
        print(f"{size:3d} {budget:7.1f} " + " ".join(cells) + f"  {spacing:7.1f}  {'pass' if ok else 'FAIL'}")

    print()
    print("drain with twelve loaded lanes (M clusters/s, goal 480)")
    print("frames        rate  result")
    cases = [((4, 16), seed) for seed in (1, 2, 3)] + [(n, 1) for n in range(4, 17)]
    for sizes, seed in cases:
        rate = drain_rate(options.depth, options.work_ahead, sizes, seed)
        label = f"{sizes[0]}..{sizes[1]} s{seed}" if isinstance(sizes, tuple) else f"{sizes}"
        ok = rate >= 480
        failures += 0 if ok else 1
        print(f"{label:12s} {rate:5.1f}  {'pass' if ok else 'FAIL'}")

    print()
    print("choice of scheme, twelve loaded lanes")
    print("depth  scheme      least capacity margin  drain 4..16 s7")
    for depth in (4, 6, 8):
        for work_ahead in (False, True):
            points = [(n, LANES, depth, work_ahead) for n in range(64)]
            with Pool(options.threads) as pool:
                trial = pool.map(per_event, points)
            margin = min(r[4] - r[2] for r in trial)
            rate = drain_rate(depth, work_ahead, (4, 16), 7)
            name = "work-ahead" if work_ahead else "in order"
            print(f"{depth:5d}  {name:10s}  {margin:21.1f}  {rate:14.1f}")

    print()
    print(f"points missing their budget: {failures}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
