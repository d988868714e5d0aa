# Shared test support

import sys
from collections import deque
from pathlib import Path

MODEL = Path(__file__).resolve().parents[1]
if str(MODEL) not in sys.path:
    sys.path.insert(0, str(MODEL))

from block import MacModel  # noqa: E402
from edb_model import Cell, Config, Core, FRACTION_BITS, pattern_data  # noqa: E402


def lane_map(width, base):
    return 1 | (width.bit_length() - 1) << 1 | base << 3


def make_config(ports, calendar=0xFF, rates=None, burst=16, inject=0):
    """Build an active configuration. `ports` maps a port to (width, base)."""
    config = Config()
    config.calendar = list(calendar) if isinstance(calendar, (list, tuple)) else [calendar] * 64
    rates = rates or {}
    for port, (width, base) in ports.items():
        rate = rates.get(port, width << FRACTION_BITS)
        config.pace[port] = rate | burst << 16
        config.lane_map[port] = lane_map(width, base)
    config.inject = inject
    return config


class Harness:
    """Core with a MAC model and a cell source that holds each cell until it is taken."""

    def __init__(self, ports, stage_depth=None, mac_delay=3, **options):
        self.core = Core(stage_depth)
        self.core.load(make_config(ports, **options))
        self.mac = MacModel(mac_delay)
        self.cells = deque()
        self.accepted = []
        self.reads = []
        self.outputs = []
        self.cycle = 0

    def offer(self, *cells):
        self.cells.extend(cells)

    def step(self):
        cell = self.cells[0] if self.cells else None
        output = self.core.step(cell, self.mac.pulses(self.cycle))
        self.mac.observe(output.words, self.cycle)
        if output.accepted:
            self.accepted.append((self.cycle, self.cells.popleft()))
        for port, lanes, words in output.reads:
            self.reads.append((self.cycle, port, words))
        self.outputs.append(output)
        self.cycle += 1
        return output

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def drain(self, limit=100000, settle=20):
        start = self.cycle
        while self.cells or not self.core.idle():
            if self.cycle - start > limit:
                raise AssertionError(f"no drain after {limit} cycles, credits {self.core.credits}")
            self.step()
        self.run(settle)


def full_cell(port, seed=0, start=1, end=1, count=128):
    return Cell(port, start, end, count, pattern_data(seed))
