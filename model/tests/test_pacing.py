# Token buckets and calendar

import unittest

from support import Harness, full_cell
from edb_model import FRACTION_BITS, next_level

LANE_RATE = 3015
WINDOW = 4096
WARMUP = 300


def measure(ports, port, window=WINDOW, **options):
    """Keep the port busy and count its reads over a window after warm-up."""
    harness = Harness(ports, **options)
    for seed in range(WARMUP + window):
        harness.offer(full_cell(port, seed % 256))
    harness.run(WARMUP)
    before = sum(1 for _, read_port, _ in harness.reads if read_port == port)
    harness.run(window)
    after = sum(1 for _, read_port, _ in harness.reads if read_port == port)
    return after - before


class BucketTest(unittest.TestCase):
    def test_level_rule(self):
        one = 1 << FRACTION_BITS
        self.assertEqual(next_level(0, 1, 1, LANE_RATE, 16), LANE_RATE - one)
        self.assertEqual(next_level(20 * one, 2, 0, one, 16), 16 * one)
        self.assertEqual(next_level(-one, 4, 1, 0, 16), -5 * one)

        # a burst below one row is raised to one row
        self.assertEqual(next_level(3 * one, 4, 0, 2 * one, 0), 4 * one)
        self.assertEqual(next_level(one, 1, 0, LANE_RATE, 0), one)

    def test_rate_over_window(self):
        for width, rate in ((1, LANE_RATE), (2, 2 * LANE_RATE), (4, 4 * LANE_RATE), (2, 4096), (8, 8 * LANE_RATE)):
            with self.subTest(width=width, rate=rate):
                reads = measure({0: (width, 0)}, 0, rates={0: rate}, burst=16)
                words = reads * width
                target = WINDOW * rate / (1 << FRACTION_BITS)
                print(f"width {width} rate {rate / 4096:.4f}: {words} words in {WINDOW} cycles, target {target:.1f}")
                self.assertLessEqual(abs(words - target), 16 + width)

    def test_burst_zero_keeps_rate(self):
        reads = measure({0: (1, 0)}, 0, rates={0: LANE_RATE}, burst=0)
        target = WINDOW * LANE_RATE / (1 << FRACTION_BITS)
        print(f"burst 0: {reads} words in {WINDOW} cycles, target {target:.1f}")
        self.assertLessEqual(abs(reads - target), 2)
        self.assertGreater(reads, 0.7 * WINDOW)

    def test_full_rate_never_throttles(self):
        reads = measure({0: (1, 0)}, 0, rates={0: 1 << FRACTION_BITS}, burst=1)
        self.assertEqual(reads, WINDOW)

    def test_calendar_mask(self):
        calendar = [0x01 if slot % 2 == 0 else 0x00 for slot in range(64)]
        reads = measure({0: (2, 0)}, 0, calendar=calendar, rates={0: 2 << FRACTION_BITS})
        self.assertEqual(reads, WINDOW // 2)

    def test_ports_share_a_cycle(self):
        harness = Harness({0: (4, 0), 1: (4, 4)})
        for seed in range(40):
            harness.offer(full_cell(seed % 2, seed))
        harness.drain()
        cycles = {}
        for cycle, port, _ in harness.reads:
            cycles.setdefault(cycle, set()).add(port)
        self.assertTrue(any(ports == {0, 1} for ports in cycles.values()))


if __name__ == "__main__":
    unittest.main()
