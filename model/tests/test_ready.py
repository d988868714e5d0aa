# cell_ready and occupancy

import unittest

from support import Harness, full_cell
from edb_model import Core, read_stage_depth


def acceptance_cycles(harness):
    return [cycle for cycle, _ in harness.accepted]


class ReadyTest(unittest.TestCase):
    def test_package_depth(self):
        depth = read_stage_depth()
        print(f"STAGE_DEPTH {depth}")
        self.assertTrue(8 <= depth <= 16)

    def test_single_lane_spacing(self):
        depth = read_stage_depth()
        for stage_depth in sorted({depth, 8, 10, 12, 15}):
            with self.subTest(stage_depth=stage_depth):
                harness = Harness({0: (1, 0)}, stage_depth=stage_depth, calendar=0)
                harness.offer(*[full_cell(0, seed) for seed in range(4)])
                harness.run(40)
                cycles = acceptance_cycles(harness)
                gaps = [later - earlier for earlier, later in zip(cycles, cycles[1:])]
                print(f"depth {stage_depth}: accepted in cycles {cycles}")
                self.assertEqual(gaps[0], 16 - stage_depth)
                self.assertEqual(gaps[1:], [8, 8])

    def test_fifo_limit(self):
        for width, cells in ((1, 16), (2, 32), (8, 128)):
            with self.subTest(width=width):
                harness = Harness({0: (width, 0)}, calendar=0)
                harness.offer(*[full_cell(0, seed % 256) for seed in range(cells + 5)])
                harness.run(400)
                self.assertEqual(len(harness.accepted), cells)
                self.assertEqual(harness.core.total(0), 128)
                self.assertFalse(harness.outputs[-1].ready & 1)

    def test_every_cycle_offer_never_overflows(self):
        depth = read_stage_depth()
        for width in (1, 2, 4, 8):
            with self.subTest(width=width):
                harness = Harness({0: (width, 0)})
                harness.offer(*[full_cell(0, seed % 256, count=128 - seed % 3 * 40) for seed in range(300)])
                highest = 0
                while harness.cells or not harness.core.idle():
                    harness.step()
                    highest = max(highest, max(harness.core.staging))
                    self.assertLessEqual(max(harness.core.total(lane) for lane in range(8)), 128)
                rows = sum(len(words) > 0 for _, _, words in harness.reads)
                print(f"width {width}: staging at most {highest}, {rows} rows")
                self.assertLessEqual(highest, depth)
                self.assertEqual(len(harness.accepted), 300)

    def test_first_read_two_cycles_after_acceptance(self):
        harness = Harness({0: (2, 2)})
        harness.offer(full_cell(0, 0))
        harness.run(12)
        accepted = acceptance_cycles(harness)[0]
        first = [cycle for cycle, output in enumerate(harness.outputs) if output.decided][0]
        self.assertEqual(first - accepted, 2)
        self.assertEqual(harness.reads[0][0] - first, 6)

    def test_port_without_lanes_is_not_ready(self):
        harness = Harness({0: (4, 0), 1: (2, 2), 2: (1, 4)})
        output = harness.step()
        self.assertEqual(output.ready, 0b101)
        self.assertEqual(Core().step(None).ready, 0)

    def test_not_ready_during_reset(self):
        harness = Harness({0: (8, 0)})
        self.assertEqual(harness.step().ready, 1)
        self.assertEqual(harness.core.step(full_cell(0), reset=True).ready, 0)
        self.assertEqual(harness.core.step(None).ready, 0)


if __name__ == "__main__":
    unittest.main()


class LoadBubbleTest(unittest.TestCase):
    def test_ready_low_after_load(self):
        core = Core()
        shadow = Core().config.copy()
        shadow.lane_map[0] = 1 | 3 << 1
        readies = []
        for _ in range(70):
            request = core.slot == 63 and not core.acknowledge
            readies.append((core.slot, core.step(request=request, shadow=shadow).ready))
        print(f"cell_ready around the load: {readies[62:67]}")
        self.assertEqual(readies[63], (63, 0))
        self.assertEqual(readies[64], (0, 0))
        self.assertEqual(readies[65], (1, 1))
