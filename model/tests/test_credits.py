# MAC credits and filler refunds

import unittest

from support import Harness, full_cell
from edb_model import CREDITS, carries_data, word_count


class CreditTest(unittest.TestCase):
    def check_conservation(self, ports, cells):
        harness = Harness(ports)
        harness.offer(*cells)
        fillers = [0] * 8
        lowest = [CREDITS] * 8
        while harness.cells or not harness.core.idle():
            output = harness.step()
            for lane in range(8):
                fillers[lane] += output.filler[lane]
                lowest[lane] = min(lowest[lane], harness.core.credits[lane])
                self.assertGreaterEqual(harness.core.credits[lane], 0)
            self.assertLess(harness.cycle, 50000, "port stalled")
        harness.run(20)
        print(f"{ports}: fillers per lane {fillers}, lowest credits {lowest}")
        self.assertEqual(harness.core.credits, [CREDITS] * 8)
        self.assertEqual(sum(len(pending) for pending in harness.mac.pending), 0)
        return harness, fillers

    def test_eight_lanes_short_packets(self):
        cells = [full_cell(0, seed, count=64) for seed in range(100)]
        harness, fillers = self.check_conservation({0: (8, 0)}, cells)
        self.assertEqual(fillers, [0, 0, 0, 0, 100, 100, 100, 100])
        self.assertEqual(len(harness.reads), 100)

    def test_four_and_two_lane_short_last_cells(self):
        cells = []
        for seed in range(60):
            cells.append(full_cell(1, seed, start=1, end=0))
            cells.append(full_cell(1, seed + 1, start=0, end=1, count=40))
            cells.append(full_cell(2, seed + 2, count=16))
        harness, fillers = self.check_conservation({1: (4, 0), 2: (2, 4)}, cells)
        self.assertEqual(fillers, [0, 0, 0, 60, 0, 60, 0, 0])

    def test_mac_pulse_usable_two_cycles_later(self):
        harness = Harness({0: (1, 0)})
        harness.mac.stopped[0] = True
        for seed in range(3):
            harness.offer(full_cell(0, seed))
        harness.run(60)
        self.assertEqual(harness.core.credits[0], 0)
        self.assertEqual(sum(len(output.decided) for output in harness.outputs), 16)

        # one pulse in cycle x allows one read decided in cycle x + 2
        decided = [len(harness.core.step(None, credit_pulses=1).decided)]
        for _ in range(4):
            decided.append(len(harness.core.step(None).decided))
        self.assertEqual(decided, [0, 0, 1, 0, 0])
        self.assertEqual(harness.core.credits[0], 0)

    def test_filler_refund_timing(self):
        harness = Harness({0: (2, 0)})
        harness.mac.stopped = [True] * 8
        harness.offer(full_cell(0, 0, count=16))
        credits = []
        leaving = None
        for cycle in range(20):
            output = harness.step()
            credits.append(harness.core.credits[1])
            if output.filler[1]:
                leaving = cycle
        read = [cycle for cycle, output in enumerate(harness.outputs) if output.decided][0]

        # a filler leaving in cycle t + 6 returns a credit usable in t + 8
        self.assertEqual(leaving, read + 6)
        self.assertEqual(credits[read + 6], CREDITS - 1)
        self.assertEqual(credits[read + 7], CREDITS)
        self.assertEqual(harness.core.credits[0], CREDITS - 1)

    def test_returns_above_limit_are_lost(self):
        harness = Harness({0: (1, 0)})
        for _ in range(5):
            harness.core.step(None, credit_pulses=0xFF)
        self.assertEqual(harness.core.credits, [CREDITS] * 8)

    def test_error_word_counts_as_data(self):
        self.assertTrue(carries_data(1 << 135))
        self.assertFalse(carries_data(0x1234))
        self.assertEqual(word_count(16 << 128), 16)


if __name__ == "__main__":
    unittest.main()
