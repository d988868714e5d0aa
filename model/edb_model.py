# Egress buffer core model

import re
from collections import deque
from pathlib import Path

import secded

LANES = 8
PORTS = 8
SLOTS = 64
CELL_WORDS = 8
WORD_BYTES = 16
CELL_BYTES = 128
FIFO_DEPTH = 128
CREDITS = 16
FRACTION_BITS = 12
READ_LATENCY = 6
COUNTER_LIMIT = 0xFFFF

DATA_MASK = (1 << 128) - 1
PACKAGE = Path(__file__).resolve().parents[1] / "rtl" / "edb_pkg.sv"


def read_stage_depth(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"\bSTAGE_DEPTH\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"STAGE_DEPTH not found in {path}")
    return int(match.group(1))


# MAC word fields

def make_word(data, count, start=0, end=0, error=0):
    return (data & DATA_MASK) | count << 128 | start << 133 | end << 134 | error << 135


def word_count(word):
    return word >> 128 & 0x1F


def word_error(word):
    return word >> 135 & 1


def word_start(word):
    return word >> 133 & 1


def word_end(word):
    return word >> 134 & 1


def carries_data(word):
    return word_count(word) > 0 or word_error(word) == 1


# Cells

class Cell:
    def __init__(self, port, start, end, count, data):
        self.port = port
        self.start = int(bool(start))
        self.end = int(bool(end))
        self.count = count
        self.data = data

    def __repr__(self):
        return f"Cell(port={self.port}, start={self.start}, end={self.end}, count={self.count})"


def pattern_data(seed):
    value = 0
    for index in range(CELL_BYTES):
        value |= ((seed + 37 * index) % 256) << (8 * index)
    return value


def cell_bytes(count):
    if count == 0 or count > CELL_BYTES:
        return CELL_BYTES
    return count


def data_words(count):
    return -(-cell_bytes(count) // WORD_BYTES)


def cell_rows(count, width):
    return -(-data_words(count) // width)


def stripe(cell, width):
    """Return the words of each lane of a port of `width` lanes, row by row."""
    count = cell_bytes(cell.count)
    last = data_words(count) - 1
    lanes = [[] for _ in range(width)]
    for position in range(cell_rows(count, width) * width):
        valid = min(WORD_BYTES, max(0, count - WORD_BYTES * position))
        start = cell.start if position == 0 else 0
        end = cell.end if position == last else 0
        data = cell.data >> (128 * position)
        lanes[position % width].append(make_word(data, valid, start, end))
    return lanes


# Configuration registers

class Config:
    def __init__(self):
        self.calendar = [0] * SLOTS
        self.pace = [0] * PORTS
        self.lane_map = [0] * PORTS
        self.inject = 0

    def copy(self):
        other = Config()
        other.calendar = list(self.calendar)
        other.pace = list(self.pace)
        other.lane_map = list(self.lane_map)
        other.inject = self.inject
        return other

    def rate(self, port):
        return self.pace[port] & 0xFFFF

    def burst(self, port):
        return self.pace[port] >> 16 & 0xFFF

    def ownership(self):
        owner = [None] * LANES
        ports = []
        for port in range(PORTS):
            value = self.lane_map[port]
            lanes = ()
            if value & 1:
                width = 1 << (value >> 1 & 3)
                base = (value >> 3 & 7) // width * width
                wanted = range(base, base + width)
                if all(owner[lane] is None for lane in wanted):
                    for lane in wanted:
                        owner[lane] = port
                    lanes = tuple(wanted)
            ports.append(lanes)
        return ports


def next_level(level, width, read, rate, burst):
    limit = max(burst, width) << FRACTION_BITS
    return min(level - (width << FRACTION_BITS) * read + rate, limit)


class CycleOutput:
    def __init__(self):
        self.ready = 0
        self.accepted = False
        self.words = [0] * LANES
        self.corrected = [False] * LANES
        self.uncorrectable = [False] * LANES
        self.filler = [False] * LANES
        self.reads = []
        self.decided = []


class Core:
    """Core clock domain of edb_top with its eight lanes, one step per cycle."""

    def __init__(self, stage_depth=None):
        self.stage_depth = read_stage_depth() if stage_depth is None else stage_depth
        self.cycle = 0
        self.clear()

    def clear(self):
        self.config = Config()
        self.ports = self.config.ownership()
        self.loaded = False
        self.staging = [0] * LANES
        self.readable = [0] * LANES
        self.entries = [deque() for _ in range(LANES)]
        self.credits = [CREDITS] * LANES
        self.returns = [0] * LANES
        self.levels = [0] * PORTS
        self.slot = 0
        self.acknowledge = False
        self.pipeline = deque([] for _ in range(READ_LATENCY))
        self.corrected_count = [0] * LANES
        self.uncorrectable_count = [0] * LANES

    def load(self, config):
        self.config = config.copy()
        self.ports = self.config.ownership()

    def total(self, lane):
        return self.staging[lane] + self.readable[lane]

    def empty_mask(self):
        return sum(1 << lane for lane in range(LANES) if self.total(lane) == 0)

    def idle(self):
        return self.empty_mask() == (1 << LANES) - 1 and not any(self.pipeline)

    def ready_mask(self):
        mask = 0
        for port, lanes in enumerate(self.ports):
            if not lanes:
                continue
            rows = CELL_WORDS // len(lanes)
            fits = all(
                self.staging[lane] - min(self.staging[lane], 1) + rows <= self.stage_depth
                and self.total(lane) + rows <= FIFO_DEPTH
                for lane in lanes
            )
            if fits:
                mask |= 1 << port
        return mask

    def readable_port(self, port):
        lanes = self.ports[port]
        if not lanes or not self.config.calendar[self.slot] >> port & 1:
            return False
        if self.levels[port] < 0:
            return False
        return all(self.readable[lane] > 0 and self.credits[lane] > 0 for lane in lanes)

    def step(self, cell=None, credit_pulses=0, request=False, reset=False, shadow=None):
        """Run one core cycle. `request` is the synchronized swap request in this cycle."""
        output = CycleOutput()
        self.cycle += 1
        if reset:
            self.clear()
            return output
        output.ready = 0 if self.loaded else self.ready_mask()
        self.loaded = False

        # decide reads
        read_lanes = [0] * LANES
        read_ports = [0] * PORTS
        decided = []
        for port, lanes in enumerate(self.ports):
            if not self.readable_port(port):
                continue
            read_ports[port] = 1
            entries = []
            for lane in lanes:
                read_lanes[lane] = 1
                entries.append(self.entries[lane].popleft())
            decided.append((port, lanes, entries))
        output.decided = [(port, lanes) for port, lanes, _ in decided]

        # accept and stripe the offered cell
        added = [0] * LANES
        injected = 0
        if cell is not None and output.ready >> cell.port & 1:
            output.accepted = True
            lanes = self.ports[cell.port]
            inject = self.config.inject
            flips = secded.flip_mask(inject >> 8 & 0xFF, inject >> 16 & 0xFF)
            for index, words in enumerate(stripe(cell, len(lanes))):
                lane = lanes[index]
                entries = [secded.encode(word) for word in words]
                if inject >> lane & 1:
                    entries[0] ^= flips
                    injected |= 1 << lane
                self.entries[lane].extend(entries)
                added[lane] = len(entries)

        # drive words read six cycles ago
        self.pipeline.append(decided)
        for port, lanes, entries in self.pipeline.popleft():
            words = []
            for lane, entry in zip(lanes, entries):
                payload, corrected, uncorrectable = secded.decode(entry)
                word = payload | int(uncorrectable) << 135
                output.words[lane] = word
                output.corrected[lane] = corrected
                output.uncorrectable[lane] = uncorrectable
                output.filler[lane] = not carries_data(word)
                words.append(word)
            output.reads.append((port, lanes, words))

        # update occupancy
        for lane in range(LANES):
            drain = 1 if self.staging[lane] > 0 else 0
            self.staging[lane] += added[lane] - drain
            self.readable[lane] += drain - read_lanes[lane]

        # charge, refill and limit buckets
        for port, lanes in enumerate(self.ports):
            self.levels[port] = next_level(
                self.levels[port], len(lanes), read_ports[port],
                self.config.rate(port), self.config.burst(port))

        # apply credit returns captured last cycle
        for lane in range(LANES):
            self.credits[lane] = min(CREDITS, self.credits[lane] - read_lanes[lane] + self.returns[lane])
            self.returns[lane] = (credit_pulses >> lane & 1) + int(output.filler[lane])

        # count ECC events
        for lane in range(LANES):
            if output.corrected[lane]:
                self.corrected_count[lane] = min(COUNTER_LIMIT, self.corrected_count[lane] + 1)
            if output.uncorrectable[lane]:
                self.uncorrectable_count[lane] = min(COUNTER_LIMIT, self.uncorrectable_count[lane] + 1)

        # clear used injection bits, then a swap load overrides them
        self.config.inject &= ~injected

        # run the swap handshake
        if self.slot == SLOTS - 1 and request and not self.acknowledge:
            if shadow is None:
                raise ValueError("swap load without a shadow configuration")
            self.load(shadow)
            self.loaded = True
            self.acknowledge = True
        elif self.acknowledge and not request:
            self.acknowledge = False

        self.slot = (self.slot + 1) % SLOTS
        return output

    def ecc_status(self):
        return [self.corrected_count[lane] | self.uncorrectable_count[lane] << 16 for lane in range(LANES)]
