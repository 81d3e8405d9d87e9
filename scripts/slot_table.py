#!/usr/bin/env python3
"""Slot-table generator and checker for the anoa_svc row schedule.

Places every SRAM access of every job of a stripe, tick by tick, with the same
fixed-priority port arbitration that the line buffers implement, and fails when
a read arrives late, a FIFO overflows, an SRAM holds more than 256 words, a
period asks more than 128 accesses of one SRAM, an engine gets two jobs in one
period, or a job reads a row that is not yet written or already overwritten.
With --emit it writes the schedule package for the RTL and the slot-table
record for the documentation.
"""

import argparse
import collections
import sys

PERIOD = 128
WORDS = 256
PREFETCH = 16
SHARED_PREFETCH = 16

# lane latencies in ticks, as built in the RTL
REDUCE_LATENCY = 7
EXPAND_LATENCY = 8
BLEND_LATENCY = 3
FIFO_DEPTH = 3
# ports with the deeper FIFO: the full-rate level-0 taps; every other read port holds two words
DEEP_PORTS = {("a", "g0_tap0"), ("a", "g0_tap1"), ("a", "g0_tap2"), ("a", "g0_tap3"),
              ("b", "g0_tap0"), ("b", "g0_tap1"), ("b", "g0_tap2"), ("b", "g0_tap3")}


def boosted(group, port):
    return (group, port) in DEEP_PORTS or (group in ("a", "b") and port.startswith("g1_tap"))


def depth(group, port):
    if boosted(group, port) or port.startswith(("red_tap", "w0_tap", "g1_tap", "r1_tap", "band_fine")) or port in ("b0_out", "coll_band"):
        return FIFO_DEPTH
    return 2
READ_LATENCY = 4
STEP = 2
START = {"reduce1": 16, "reduce2": 48, "top3": 48, "fuse2": 16, "band1": 16, "collapse1": 16,
         "top2": 48, "fuse1": 16}


def reflect(n, size):
    if n < 0:
        return -n
    if n >= size:
        return 2 * (size - 1) - n
    return n


def distinct(rows):
    """Rows in the order the taps first name them, as the tap map assigns ports."""
    seen = []
    for row in rows:
        if row not in seen:
            seen.append(row)
    return seen


def ceil_div(a, b):
    return -(-a // b)


# schedules: period of each job as a function of its row, per band count
SCHEDULES = {
    4: {
        "reduce0": lambda j: 2 * j + 2,
        "band0": lambda r: r + 4,
        "reduce1": lambda i: 4 * i + 7,
        "reduce2": lambda h: 8 * h + 16,
        "top3": lambda h: 8 * h + 17,
        "fuse2": lambda i: 4 * i + 27,
        "band1": lambda m: 2 * m + 16,
        "collapse1": lambda m: 2 * m + 32,
        "output": lambda r: r + 35,
    },
    3: {
        "reduce0": lambda j: 2 * j + 2,
        "band0": lambda r: r + 4,
        "reduce1": lambda i: 4 * i + 7,
        "top2": lambda i: 4 * i + 8,
        "fuse1": lambda m: 2 * m + 13,
        "output": lambda r: r + 16,
    },
}

# the schedule that the design review rejected: every level formed in the
# period that produces its last input, odd level-0 rows a period early, and
# each B0 row kept whole in one SRAM at five samples a word
REJECTED = {
    "reduce0": lambda j: 2 * j + 2,
    "band0": lambda r: r + 4 if r % 2 == 0 else r + 3,
    "reduce1": lambda i: 4 * i + 6,
    "reduce2": lambda h: 8 * h + 14,
    "top3": lambda h: 8 * h + 14,
    "fuse2": lambda i: 4 * i + 22,
    "band1": lambda m: 2 * m + 10,
    "collapse1": lambda m: 2 * m + 26,
    "output": lambda r: r + 29,
}

ENGINES = {
    "reduce0": ["level0_reduce"], "band0": ["level0_band"], "output": ["output"],
    "reduce1": ["reduce"], "reduce2": ["reduce"],
    "band1": ["band"], "top3": ["band", "collapse"], "fuse2": ["band", "collapse"],
    "collapse1": ["collapse"], "top2": ["band", "collapse"], "fuse1": ["band", "collapse"],
}


SOURCE_WORDS = {0: 43, 1: 22, 2: 11, 3: 6}
SOURCE_SLOTS = {4: {0: 4, 1: 8, 2: 8, 3: 4}, 3: {0: 4, 1: 8, 2: 4}}
WEIGHT_WORDS = {0: 16, 1: 8, 2: 4, 3: 2}
WEIGHT_SLOTS = {4: {0: 4, 1: 8, 2: 8, 3: 2}, 3: {0: 4, 1: 8, 2: 4}}
R_WORDS = {1: 32, 2: 16, 3: 8}
B0_WORDS = 17
B1_WORDS = 22


class MemoryMap:
    """Regions of every SRAM group; addresses per row and word.

    Word w of source row r lies in SRAM (w + r) mod 4, so the four taps of a
    filter meet four different SRAMs at every word, and each SRAM carries a
    quarter of every row.
    """

    def __init__(self, bands, rejected=False):
        self.bands = bands
        self.rejected = rejected
        self.b0_ring = 528 if bands == 4 else 272
        self.b1_ring = 9 * B1_WORDS if bands == 4 else 0
        self.source = {}
        base = 0
        for level, slots in SOURCE_SLOTS[bands].items():
            self.source["g%d" % level] = base
            base += slots * ceil_div(SOURCE_WORDS[level], 4)
        self.source["b0"] = base
        base += self.b0_ring // 4
        if rejected:
            base = sum(SOURCE_WORDS[level] * (2 if level in (1, 2) else 1) for level in range(bands)) + 8 * 20
        self.source_words = base
        self.weight = {}
        base = 0
        for level, slots in WEIGHT_SLOTS[bands].items():
            self.weight["w%d" % level] = base
            base += slots * WEIGHT_WORDS[level]
        self.weight_words = base
        self.band = {}
        base = 0
        if bands == 4:
            self.band["b1"] = base
            base += self.b1_ring // 2
        for level in range(1, bands):
            self.band["r%d" % level] = base
            base += 4 * R_WORDS[level] // 2
        self.band_words = base

    def source_row(self, level, row, word):
        if self.rejected:
            size = SOURCE_WORDS[level]
            return row % 4, self.source["g%d" % level] + ((row >> 2) % 2) * size + word
        slots = SOURCE_SLOTS[self.bands][level]
        size = ceil_div(SOURCE_WORDS[level], 4)
        return (word + row) % 4, self.source["g%d" % level] + (row % slots) * size + word // 4

    def b0(self, row, word):
        if self.rejected:
            return row % 4, self.source["b0"] + ((row >> 2) % 8) * 20 + word
        index = (row * B0_WORDS + word) % self.b0_ring
        return index % 4, self.source["b0"] + index // 4

    def weight_row(self, level, row, word):
        slots = WEIGHT_SLOTS[self.bands][level]
        return 0, self.weight["w%d" % level] + (row % slots) * WEIGHT_WORDS[level] + word

    def b1(self, row, word):
        index = (row * B1_WORDS + word) % self.b1_ring
        return index % 2, self.band["b1"] + index // 2

    def r_row(self, level, row, word):
        index = (row % 4) * R_WORDS[level] + word
        return index % 2, self.band["r%d" % level] + index // 2


def pack(ticks, packing):
    """Per-word (first, last) tick of the samples that touch each word."""
    groups = collections.OrderedDict()
    for sample, tick in enumerate(ticks):
        if packing[0] == "p":
            per_word = int(packing[1:])
            touched = [sample // per_word]
        else:
            bits = int(packing[1:])
            touched = sorted({(sample * bits) // 64, (sample * bits + bits - 1) // 64})
        for word in touched:
            first, last = groups.get(word, (tick, tick))
            groups[word] = (min(first, tick), max(last, tick))
    return [groups[w] for w in sorted(groups)]


class Stream:
    def __init__(self, group, port, kind, job, period):
        self.group = group
        self.port = port
        self.kind = kind
        self.job = job
        self.period = period
        self.gate = PERIOD * period + START.get(job, 0) - (SHARED_PREFETCH if job in START else PREFETCH)
        self.words = []

    def add(self, target, key, first, last):
        self.words.append((target, key, first, last))


class Stripe:
    """All jobs of one stripe of height rows, as word streams per port."""

    def __init__(self, bands, rows, schedule, memory):
        self.bands = bands
        self.rows = rows
        self.schedule = schedule
        self.memory = memory
        self.heights = [ceil_div(rows, 1 << k) for k in range(bands)]
        self.widths = [128 >> k for k in range(bands)]
        self.streams = []
        self.jobs = []
        self.writes = {}
        self.reads = []
        self.build()

    def period_of(self, name, row):
        return self.schedule[name](row)

    def stream(self, group, port, kind, job, period):
        stream = Stream(group, port, kind, job, period)
        self.streams.append(stream)
        return stream

    def read_row(self, job, period, group, port, key, ticks, packing):
        stream = self.stream(group, port, "r", job, period)
        self.reads.append((job, period, key))
        for word, (first, last) in enumerate(pack(ticks, packing)):
            stream.add(self.target(key, word), key + (word,), first, last)
        return stream

    def write_row(self, job, period, group, port, key, ticks, packing):
        stream = self.stream(group, port, "w", job, period)
        self.writes[key] = period
        for word, (first, last) in enumerate(pack(ticks, packing)):
            stream.add(self.target(key, word), key + (word,), last, last)
        return stream

    def target(self, key, word):
        kind = key[0]
        memory = self.memory
        if kind in ("ga", "gb"):
            return memory.source_row(key[1], key[2], word)
        if kind in ("b0a", "b0b"):
            return memory.b0(key[2], word)
        if kind == "w":
            return memory.weight_row(key[1], key[2], word)
        if kind == "b1":
            return memory.b1(key[2], word)
        if kind == "r":
            return memory.r_row(key[1], key[2], word)
        raise KeyError(kind)

    def job(self, name, row, level):
        period = self.period_of(name, row)
        self.jobs.append((name, row, level, period))
        return period, PERIOD * period

    def build(self):
        bands = self.bands
        heights = self.heights
        widths = self.widths
        top = bands - 1

        # level-0 lane: live rows, reduce to level 1, level-0 band
        for p in range(heights[0]):
            base = PERIOD * p
            live = [base + c + 1 for c in range(128)]
            for source in ("a", "b"):
                self.write_row("live", p, source, "g0_live", ("g" + source, 0, p), live, "p3")
            self.write_row("live", p, "w", "w0_live", ("w", 0, p), live, "p8")

        level0_reads = set()
        for j in range(heights[1]):
            period, base = self.job("reduce0", j, 0)
            taps = [reflect(2 * j - 2 + q, heights[0]) for q in range(5)]
            ticks = [base + c + 1 for c in range(128)]
            for row in sorted(set(taps)):
                if row == period:
                    continue
                level0_reads.add((period, row))
                port = "g0_tap%d" % (row - (period - 4))
                for source in ("a", "b"):
                    self.read_row("reduce0", period, source, port, ("g" + source, 0, row), ticks, "p3")
                self.read_row("reduce0", period, "w", port.replace("g0", "w0"), ("w", 0, row), ticks, "p8")
            out = [base + 1 + 2 * i + REDUCE_LATENCY for i in range(64)]
            for source in ("a", "b"):
                self.write_row("reduce0", period, source, "g1_out", ("g" + source, 1, j), out, "p3")
            self.write_row("reduce0", period, "w", "w1_out", ("w", 1, j), out, "p8")

        for r in range(heights[0]):
            period, base = self.job("band0", r, 0)
            start = base + 1 + REDUCE_LATENCY
            live_row = period // 2 - 1 if period % 2 == 0 else None
            rows = self.coarse_taps(r, heights[1])
            ticks = [start + 2 * i for i in range(64)]
            port = 0
            for row in distinct(rows):
                if row == live_row:
                    continue
                for source in ("a", "b"):
                    self.read_row("band0", period, source, "g1_tap%d" % port, ("g" + source, 1, row), ticks, "p3")
                port += 1
            if r % 2 == 0 and live_row is None:
                raise AssertionError("even level-0 row without the live level-1 row")
            if period - 4 != r:
                taps = [reflect(period - 4 + q, heights[0]) for q in range(4)]
                if r not in taps:
                    # the rejected schedule forms odd rows a period early: read again
                    for source in ("a", "b"):
                        self.read_row("band0", period, source, "g0_extra", ("g" + source, 0, r),
                                      [base + c + 1 for c in range(128)], "p3")
                    self.read_row("band0", period, "w", "w0_extra", ("w", 0, r),
                                  [base + c + 1 for c in range(128)], "p8")
            elif (period, r) not in level0_reads:
                for source in ("a", "b"):
                    self.read_row("band0", period, source, "g0_tap0", ("g" + source, 0, r),
                                  [base + c + 1 for c in range(128)], "p3")
                self.read_row("band0", period, "w", "w0_tap0", ("w", 0, r),
                              [base + c + 1 for c in range(128)], "p8")
            blended = [start + EXPAND_LATENCY + 1 + BLEND_LATENCY + c for c in range(16, 112)]
            packing = "p5" if self.memory.rejected else "d11"
            for source in ("a", "b"):
                self.write_row("band0", period, source, "b0_in", ("b0" + source, 0, r), blended, packing)

        # output lane
        for r in range(heights[0]):
            period, base = self.job("output", r, 0)
            start = base + 8
            rows = self.coarse_taps(r, heights[1])
            ticks = [start + 2 * i for i in range(64)]
            for port, row in enumerate(distinct(rows)):
                self.read_row("output", period, "c", "r1_tap%d" % port, ("r", 1, row), ticks, "p2")
            samples = [start + EXPAND_LATENCY + c for c in range(16, 112)]
            packing = "p5" if self.memory.rejected else "d11"
            for source in ("a", "b"):
                self.read_row("output", period, source, "b0_out", ("b0" + source, 0, r), samples, packing)

        # shared reduce engine
        for level in range(1, top):
            name = "reduce%d" % level
            for i in range(heights[level + 1]):
                period, base = self.job(name, i, level)
                base += START[name]
                width = widths[level]
                ticks = [base + STEP * c for c in range(width)]
                rows = distinct([reflect(2 * i - 2 + q, heights[level]) for q in range(5)])
                for q, row in enumerate(rows):
                    for source in ("a", "b"):
                        self.read_row(name, period, source, "red_tap%d" % q, ("g" + source, level, row), ticks, "p3")
                    self.read_row(name, period, "w", "red_tap%d" % q, ("w", level, row), ticks, "p8")
                out = [base + STEP * (2 * i2 + REDUCE_LATENCY) for i2 in range(width // 2)]
                for source in ("a", "b"):
                    self.write_row(name, period, source, "red_out", ("g" + source, level + 1, i), out, "p3")
                self.write_row(name, period, "w", "red_out", ("w", level + 1, i), out, "p8")

        # shared band and collapse engines
        for level in range(1, bands):
            width = widths[level]
            if level == top:
                kinds = ["top%d" % level]
            elif level == top - 1:
                kinds = ["fuse%d" % level]
            else:
                kinds = ["band%d" % level, "collapse%d" % level]
            for name in kinds:
                for m in range(heights[level]):
                    self.band_job(name, level, m, width)

    def coarse_taps(self, row, coarse_height):
        if row % 2 == 0:
            return [reflect(row // 2 + d, coarse_height) for d in (-1, 0, 1)]
        return [reflect((row - 1) // 2 + d, coarse_height) for d in (0, 1)]

    def band_job(self, name, level, m, width):
        period, base = self.job(name, m, level)
        heights = self.heights
        kind = name.rstrip("0123456789")
        start = base + START[name]
        coarse = [start + STEP * 2 * i for i in range(width // 2)]
        fine = [start + STEP * (EXPAND_LATENCY + c) for c in range(width)]
        blend_in = [start + STEP * (EXPAND_LATENCY + 1 + c) for c in range(width)]
        blended = [start + STEP * (EXPAND_LATENCY + 1 + BLEND_LATENCY + c) for c in range(width)]
        if kind in ("band", "fuse", "top"):
            if kind != "top":
                for port, row in enumerate(distinct(self.coarse_taps(m, heights[level + 1]))):
                    for source in ("a", "b"):
                        self.read_row(name, period, source, "band_coarse%d" % port,
                                      ("g" + source, level + 1, row), coarse, "p3")
            for source in ("a", "b"):
                self.read_row(name, period, source, "band_fine", ("g" + source, level, m), fine, "p3")
            self.read_row(name, period, "w", "band_weight", ("w", level, m), blend_in, "p8")
        if kind == "band":
            self.write_row(name, period, "c", "b1_in", ("b1", level, m), blended, "d22")
            return
        if kind == "collapse":
            collapse_start = start + STEP * EXPAND_LATENCY
            self.read_row(name, period, "c", "coll_band", ("b1", level, m),
                          [collapse_start + STEP * c for c in range(width)], "d22")
        else:
            collapse_start = start + STEP * (EXPAND_LATENCY + 1 + BLEND_LATENCY)
        if kind != "top":
            ticks = [collapse_start + STEP * (2 * i - EXPAND_LATENCY) for i in range(width // 2)]
            for port, row in enumerate(distinct(self.coarse_taps(m, heights[level + 1]))):
                self.read_row(name, period, "c", "coll_coarse%d" % port, ("r", level + 1, row), ticks, "p2")
        out = [collapse_start + STEP * (c + 1) for c in range(width)]
        self.write_row(name, period, "c", "r_out", ("r", level, m), out, "p2")


# arbitration order: the port index in the line buffers, reads first
PRIORITY = {
    "a": ["g0_tap0", "g0_tap1", "g0_tap2", "g0_tap3", "g1_tap0", "g1_tap1", "b0_out", "band_fine",
          "band_coarse0", "band_coarse1", "band_coarse2", "red_tap0", "red_tap1", "red_tap2", "red_tap3",
          "red_tap4", "g0_live", "g1_out", "b0_in", "red_out", "g0_extra", "g1_tap2"],
    "w": ["w0_tap0", "w0_tap1", "w0_tap2", "w0_tap3", "band_weight", "red_tap0", "red_tap1", "red_tap2",
          "red_tap3", "red_tap4", "w0_live", "w1_out", "red_out", "w0_extra"],
    "c": ["r1_tap0", "r1_tap1", "r1_tap2", "coll_coarse0", "coll_coarse1", "coll_coarse2", "coll_band",
          "b1_in", "r_out"],
}
PRIORITY["b"] = PRIORITY["a"]
SRAMS = {"a": 4, "b": 4, "w": 1, "c": 2}


class Port:
    def __init__(self, group, name, kind):
        self.group = group
        self.name = name
        self.kind = kind
        self.queue = collections.deque()
        self.requested = 0
        self.released = []
        self.pending = []


def simulate(stripe, errors, record):
    ports = {}
    for stream in sorted(stripe.streams, key=lambda s: (s.period, s.job)):
        key = (stream.group, stream.port)
        if key not in ports:
            ports[key] = Port(stream.group, stream.port, stream.kind)
        ports[key].queue.append(stream)
    memory = {}
    last_tick = max(w[3] for s in stripe.streams for w in s.words) + 16
    per_period = collections.Counter()
    demand = collections.Counter()
    for stream in stripe.streams:
        for target, key, first, last in stream.words:
            demand[(stream.group, target[0], stream.period)] += 1

    # flatten each port's words in order
    flat = {}
    for key, port in ports.items():
        words = []
        for stream in port.queue:
            for word in stream.words:
                words.append((stream, word))
        flat[key] = words
    position = {key: 0 for key in ports}
    arrivals = {key: [] for key in ports}
    released = {key: 0 for key in ports}
    pushed = {key: 0 for key in ports}

    for tick in range(0, last_tick):
        for key, port in ports.items():
            if port.kind != "w":
                continue
            while pushed[key] < len(flat[key]) and flat[key][pushed[key]][1][2] < tick:
                pushed[key] += 1
            if pushed[key] - position[key] > FIFO_DEPTH:
                errors.append("%s %s write FIFO holds %d words at tick %d"
                              % (key[0], key[1], pushed[key] - position[key], tick))
        for group, count in SRAMS.items():
            requests = {}
            urgency = {}
            for name in PRIORITY[group]:
                key = (group, name)
                if key not in ports:
                    continue
                index = position[key]
                if index >= len(flat[key]):
                    continue
                stream, (target, word_key, first, last) = flat[key][index]
                port = ports[key]
                if port.kind == "r":
                    if tick < stream.gate:
                        continue
                    while released[key] < index and flat[key][released[key]][1][3] < tick:
                        released[key] += 1
                    if index - released[key] >= depth(*key):
                        continue
                    level = FIFO_DEPTH - (index - released[key]) + (4 if boosted(*key) else 0)
                else:
                    if tick <= first:
                        continue
                    level = pushed[key] - position[key]
                sram = target[0]
                if sram not in requests or level > urgency[sram]:
                    requests[sram] = key
                    urgency[sram] = level
            for sram, key in requests.items():
                index = position[key]
                stream, (target, word_key, first, last) = flat[key][index]
                position[key] += 1
                per_period[(group, sram, tick // PERIOD)] += 1
                cell = (group, sram, target[1])
                if record is not None:
                    record.append((tick, group, sram, key[1], word_key))
                if ports[key].kind == "w":
                    memory[cell] = (word_key, tick)
                else:
                    held = memory.get(cell)
                    if held is None or held[0] != word_key:
                        errors.append("%s %s tick %d reads %s but SRAM %d word %d holds %s"
                                      % (group, key[1], tick, word_key, sram, target[1],
                                         held[0] if held else None))
                    if tick + READ_LATENCY > first:
                        errors.append("%s %s word %s arrives at %d, needed at %d"
                                      % (group, key[1], word_key, tick + READ_LATENCY, first))
                    if tick > PERIOD * stream.period + 2 * PERIOD - PREFETCH:
                        errors.append("%s %s word %s requested a period late" % (group, key[1], word_key))
        if len(errors) > 20:
            break
    for key in ports:
        if position[key] != len(flat[key]):
            stream, word = flat[key][position[key]]
            errors.append("%s %s never served word %s" % (key[0], key[1], word[1]))
    return per_period, demand


def check_dependencies(stripe, errors):
    for job, period, key in stripe.reads:
        written = stripe.writes.get(key)
        if written is None:
            errors.append("%s in period %d reads %s, which no job writes" % (job, period, key))
        elif written >= period:
            errors.append("%s in period %d reads %s, written in period %d" % (job, period, key, written))


def check_engines(stripe, errors):
    busy = collections.Counter()
    for name, row, level, period in stripe.jobs:
        for engine in ENGINES[name]:
            busy[(engine, period)] += 1
    for (engine, period), count in sorted(busy.items()):
        if count > 1:
            errors.append("engine %s has %d jobs in period %d" % (engine, count, period))
            break


def check_capacity(memory, errors):
    for name, words in (("source", memory.source_words), ("weight", memory.weight_words),
                        ("band", memory.band_words)):
        if words > WORDS:
            errors.append("%s SRAM needs %d words of %d" % (name, words, WORDS))


def run(bands, rows, rejected=False, record=None, quiet=False):
    schedule = REJECTED if rejected else SCHEDULES[bands]
    memory = MemoryMap(bands, rejected)
    stripe = Stripe(bands, rows, schedule, memory)
    errors = []
    check_capacity(memory, errors)
    check_engines(stripe, errors)
    check_dependencies(stripe, errors)
    per_period, demand = simulate(stripe, errors, record)
    peak = max(demand.values())
    for (group, sram, period), count in sorted(demand.items()):
        if count > PERIOD:
            errors.insert(0, "SRAM %s%d needs %d accesses in period %d" % (group, sram, count, period))
            break
    if not quiet:
        print("bands %d rows %d: periods %d, peak demand %d of %d, words source %d weight %d band %d, %s"
              % (bands, rows, stripe.period_of("output", rows - 1) + 1, peak, PERIOD, memory.source_words,
                 memory.weight_words, memory.band_words, "ok" if not errors else "%d errors" % len(errors)))
        for error in errors[:12]:
            print("  " + error)
    return errors, stripe, memory


def emit_package(path):
    lines = ["// generated by scripts/slot_table.py: do not edit",
             "package anoa_schedule_pkg;", ""]
    for bands in (3, 4):
        memory = MemoryMap(bands)
        sched = SCHEDULES[bands]
        lines.append("  // %d bands" % bands)
        lines.append("  localparam int OUTPUT_LATENCY_%d = %d;" % (bands, sched["output"](0)))
        for name, value in sorted(memory.source.items()):
            lines.append("  localparam int SOURCE_%s_BASE_%d = %d;" % (name.upper(), bands, value))
        for name, value in sorted(memory.weight.items()):
            lines.append("  localparam int WEIGHT_%s_BASE_%d = %d;" % (name.upper(), bands, value))
        for name, value in sorted(memory.band.items()):
            lines.append("  localparam int BAND_%s_BASE_%d = %d;" % (name.upper(), bands, value))
        lines.append("  localparam int B0_RING_%d = %d;" % (bands, memory.b0_ring))
        lines.append("  localparam int B1_RING_%d = %d;" % (bands, memory.b1_ring))
        lines.append("")
    for name, value in sorted(START.items()):
        lines.append("  localparam int START_%s = %d;" % (name.upper(), value))
    lines.append("  localparam int PREFETCH = %d;" % PREFETCH)
    lines.append("  localparam int SHARED_PREFETCH = %d;" % SHARED_PREFETCH)
    lines.append("  localparam int FIFO_DEPTH = %d;" % FIFO_DEPTH)
    lines.append("  localparam int REDUCE_LATENCY = %d;" % REDUCE_LATENCY)
    lines.append("  localparam int EXPAND_LATENCY = %d;" % EXPAND_LATENCY)
    lines.append("  localparam int BLEND_LATENCY = %d;" % BLEND_LATENCY)
    lines.append("")
    lines.append("endpackage")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def emit_table(path, bands, rows):
    record = []
    errors, stripe, memory = run(bands, rows, record=record, quiet=True)
    if errors:
        raise SystemExit("cannot emit a table from a failing schedule")
    first = 64
    classes = 32 if bands == 4 else 16
    cells = collections.defaultdict(str)
    for tick, group, sram, port, key in record:
        period = tick // PERIOD
        if first <= period < first + classes:
            cells[(period - first, tick % PERIOD, "%s%d" % (group, sram))] = port
    columns = ["a0", "a1", "a2", "a3", "w0", "c0", "c1"]
    with open(path, "w") as handle:
        handle.write("# generated by scripts/slot_table.py: steady-state accesses, %d bands, "
                     "period class = period mod %d; group b repeats group a\n" % (bands, classes))
        handle.write("class,tick," + ",".join(columns) + "\n")
        for period in range(classes):
            for tick in range(PERIOD):
                row = [cells.get((period, tick, column), "") for column in columns]
                handle.write("%d,%d,%s\n" % ((first + period) % classes, tick, ",".join(row)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rejected", action="store_true", help="check the schedule that the review rejected")
    parser.add_argument("--emit", action="store_true", help="write the package and the slot tables")
    parser.add_argument("--rows", type=int, nargs="*", default=[16, 17, 18, 21, 33, 64, 131])
    args = parser.parse_args()
    failed = False
    if args.rejected:
        for rows in args.rows[-1:]:
            errors, stripe, memory = run(4, rows, rejected=True)
            failed |= bool(errors)
        return 1 if failed else 0
    for bands in (3, 4):
        for rows in args.rows:
            errors, stripe, memory = run(bands, rows)
            failed |= bool(errors)
    if failed:
        return 1
    if args.emit:
        emit_package("rtl/anoa_schedule_pkg.sv")
        for bands in (3, 4):
            emit_table("doc/generated/slot_table_%d.csv" % bands, bands, 160)
    return 0


if __name__ == "__main__":
    sys.exit(main())
