# Two-clock model of edb_top

from collections import deque

import ring
from edb_model import Core, LANES, carries_data

CORE_PERIOD = 889
RING_PERIOD = 4000
RING_PHASE = 1301
RESET_CYCLES = 4


class ModelError(Exception):
    pass


class MacModel:
    """MAC credit logic: one credit per word with data or error, `delay` cycles after it leaves."""

    def __init__(self, delay=3):
        self.delay = delay
        self.stopped = [False] * LANES
        self.clear()

    def clear(self):
        self.pending = [deque() for _ in range(LANES)]

    def pulses(self, cycle):
        mask = 0
        for lane in range(LANES):
            queue = self.pending[lane]
            if not self.stopped[lane] and queue and queue[0] <= cycle:
                queue.popleft()
                mask |= 1 << lane
        return mask

    def observe(self, words, cycle):
        for lane, word in enumerate(words):
            if carries_data(word):
                self.pending[lane].append(cycle + self.delay)


class Block:
    def __init__(self, stage_depth=None, credit_delay=3, ring_phase=RING_PHASE):
        self.core = Core(stage_depth)
        self.node = ring.RingNode()
        self.mac = MacModel(credit_delay)
        self.core_time = CORE_PERIOD
        self.ring_time = ring_phase
        self.core_cycle = 0
        self.ring_cycle = 0

        # pins and synchronizer flops, both domains in reset at power-up
        self.core_reset_pin = True
        self.ring_reset_pin = True
        self.core_reset_sync = [True, True]
        self.ring_reset_sync = [True, True]
        self.request_sync = [False, False]
        self.acknowledge_sync = [False, False]
        self.empty_sync = [0, 0]

        self.cell = None
        self.frames = deque()
        self.responses = deque()
        self.leaving = []
        self.accepted = []
        self.outputs = []
        self.keep_outputs = False

    # edges

    def edge(self):
        if self.core_time <= self.ring_time:
            self.core_edge()
            self.core_time += CORE_PERIOD
        else:
            self.ring_edge()
            self.ring_time += RING_PERIOD

    def core_edge(self):
        reset = self.core_reset_sync[1]
        pulses = 0 if reset else self.mac.pulses(self.core_cycle)
        output = self.core.step(self.cell, pulses, self.request_sync[1], reset, self.node.shadow)
        if reset:
            self.mac.clear()
        else:
            self.mac.observe(output.words, self.core_cycle)
        if output.accepted:
            self.accepted.append((self.core_cycle, self.cell))
            self.cell = None
        for port, lanes, words in output.reads:
            self.leaving.append((self.core_cycle, port, words))
        if self.keep_outputs:
            self.outputs.append(output)

        self.core_reset_sync = [self.core_reset_pin, self.core_reset_sync[0]]
        self.request_sync = [self.node.request, self.request_sync[0]]
        self.core_cycle += 1

    def ring_edge(self):
        reset = self.ring_reset_sync[1]
        frame = None
        if not reset and self.frames:
            frame = self.frames.popleft()
        leaving = self.node.step(frame, self.acknowledge_sync[1], self.empty_sync[1],
                                 self.core.ecc_status(), reset)
        if leaving is not None:
            self.responses.append(leaving)

        self.ring_reset_sync = [self.ring_reset_pin, self.ring_reset_sync[0]]
        self.acknowledge_sync = [self.core.acknowledge, self.acknowledge_sync[0]]
        self.empty_sync = [self.core.empty_mask(), self.empty_sync[0]]
        self.ring_cycle += 1

    # runs

    def run_core(self, cycles):
        target = self.core_cycle + cycles
        while self.core_cycle < target:
            self.edge()

    def run_ring(self, cycles):
        target = self.ring_cycle + cycles
        while self.ring_cycle < target:
            self.edge()

    def run_until(self, condition, limit=200000, what="condition"):
        start = self.core_cycle
        while not condition():
            if self.core_cycle - start > limit:
                raise ModelError(f"watchdog: {what} not reached in {limit} core cycles")
            self.edge()

    # resets

    def reset_core(self, cycles=RESET_CYCLES):
        self.core_reset_pin = True
        self.run_core(cycles)
        self.core_reset_pin = False
        self.run_until(lambda: not self.core_reset_sync[1], what="core reset release")

    def reset_ring(self, cycles=RESET_CYCLES):
        self.ring_reset_pin = True
        self.run_ring(cycles)
        self.ring_reset_pin = False
        self.run_until(lambda: not self.ring_reset_sync[1], what="ring reset release")

    def power_up(self):
        self.core_reset_pin = True
        self.ring_reset_pin = True
        self.run_ring(RESET_CYCLES)
        self.run_core(RESET_CYCLES)
        self.core_reset_pin = False
        self.ring_reset_pin = False
        self.run_until(lambda: not self.core_reset_sync[1] and not self.ring_reset_sync[1],
                       what="reset release")

    # ring transactions

    def transact(self, frame):
        self.frames.append(frame)
        self.run_until(lambda: self.responses, limit=1000, what="ring response")
        return self.responses.popleft()

    def write(self, address, data, hop=0):
        return ring.unpack(self.transact(ring.pack(hop, ring.WRITE, address, data)))

    def read(self, address, hop=0):
        return ring.unpack(self.transact(ring.pack(hop, ring.READ, address, 0)))

    def swap(self):
        hop, _, _, _ = self.write(ring.SWAP, 1)
        if hop & 1:
            raise ModelError("swap request refused")
        for _ in range(1000):
            hop, _, _, value = self.read(ring.SWAP)
            if value & 3 == 0:
                return
        raise ModelError("swap did not complete")

    # cells

    def offer(self, cell, limit=20000):
        self.cell = cell
        self.run_until(lambda: self.cell is None, limit=limit, what=f"acceptance of {cell}")
        return self.accepted[-1][0]

    def drain(self, limit=200000):
        self.run_until(self.core.idle, limit=limit, what="drain")
