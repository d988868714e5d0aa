# Swap handshake and resets across both clocks

import unittest

from support import full_cell, lane_map, make_config
import ring
from block import Block
from edb_model import SLOTS, stripe


def configure(block, ports, calendar=0xFF):
    config = make_config(ports, calendar=calendar)
    for slot, mask in enumerate(config.calendar):
        block.write(slot, mask)
    for port in range(8):
        block.write(0x40 + port, config.pace[port])
        block.write(0x48 + port, config.lane_map[port])
    block.write(0x50, config.inject)


def started():
    block = Block()
    block.power_up()
    return block


def request_near_slot(block, slot):
    """Write SWAP[0] so that the request rises a few cycles after the core passes `slot`."""
    block.run_until(lambda: block.core.slot == slot, what=f"slot {slot}")
    hop, _, _, _ = block.write(ring.SWAP, 1)
    return hop


class SwapTest(unittest.TestCase):
    def test_load_at_end_of_slot_63(self):
        block = started()
        configure(block, {0: (4, 0), 1: (4, 4)})
        self.assertEqual(block.core.ports[0], ())
        block.write(ring.SWAP, 1)
        while block.core.ports[0] == ():
            slot = block.core.slot
            block.edge()
        self.assertEqual((slot, block.core.slot), (SLOTS - 1, 0))
        self.assertEqual(block.core.ports[:2], [(0, 1, 2, 3), (4, 5, 6, 7)])

        # both bits return to 0 and a second swap is accepted
        block.run_until(lambda: block.read(ring.SWAP)[3] == 0, what="handshake idle")
        self.assertEqual(block.write(0x48, 0)[0], 0)
        block.swap()
        self.assertEqual(block.core.ports[0], ())

    def test_refused_while_pending(self):
        block = started()
        block.write(0x48, lane_map(8, 0))
        block.write(ring.SWAP, 1)
        hop, op, address, data = block.write(0x00, 0xFF)
        self.assertEqual((hop, op, address, data), (1, ring.WRITE_RESPONSE, 0x00, 0xFF))
        self.assertEqual(block.write(ring.SWAP, 1)[0], 1)
        self.assertEqual(block.write(ring.SWAP, 0)[0], 0)
        self.assertEqual(block.read(0x00)[3], 0)

    def test_ring_reset_cancels_pending_swap(self):
        block = started()
        configure(block, {0: (8, 0)})
        self.assertEqual(request_near_slot(block, 2), 0)
        self.assertTrue(block.node.request)
        block.reset_ring()
        block.run_until(lambda: not block.request_sync[1], what="request fall in the core")
        print(f"synchronized request low at core slot {block.core.slot}")
        self.assertLess(block.core.slot, SLOTS - 1)
        block.run_core(3 * SLOTS)
        self.assertEqual(block.core.ports[0], ())
        self.assertFalse(block.core.acknowledge)
        self.assertEqual(block.read(ring.SWAP)[3], 0)
        self.assertEqual(block.read(0x48)[3], lane_map(8, 0))

        # the shadow survived, so a new request loads it
        block.swap()
        self.assertEqual(block.core.ports[0], tuple(range(8)))

    def test_ring_reset_after_load(self):
        block = started()
        configure(block, {0: (8, 0)})
        block.write(ring.SWAP, 1)
        block.run_until(lambda: block.core.acknowledge, what="acknowledge")
        block.reset_ring()
        block.run_until(lambda: block.read(ring.SWAP)[3] == 0, what="handshake idle")
        self.assertEqual(block.core.ports[0], tuple(range(8)))
        block.write(0x48, lane_map(4, 4))
        block.swap()
        self.assertEqual(block.core.ports[0], (4, 5, 6, 7))

    def test_core_reset_clears_active_map(self):
        block = started()
        configure(block, {0: (2, 0), 1: (2, 2)})
        block.swap()
        block.offer(full_cell(1, 9))
        block.reset_core()
        block.run_core(5)
        self.assertEqual(block.core.ports, [()] * 8)
        self.assertEqual(block.core.ready_mask(), 0)
        self.assertEqual(block.core.empty_mask(), 0xFF)
        self.assertEqual(block.read(0x48)[3], lane_map(2, 0))
        block.swap()
        self.assertEqual(block.core.ready_mask(), 0b11)

    def test_swap_keeps_queued_words(self):
        block = started()
        configure(block, {0: (4, 0), 1: (2, 4)})
        block.swap()
        for lane in range(4):
            block.mac.stopped[lane] = True
        cells = [full_cell(0, seed, count=128 if seed % 3 else 72) for seed in range(12)]
        for cell in cells:
            block.offer(cell)
        block.run_core(100)
        queued = [block.core.total(lane) for lane in range(4)]
        levels = list(block.core.levels)

        # keep port 0, move lanes 4 to 7 to ports 2 and 3
        configure(block, {0: (4, 0), 2: (1, 4), 3: (1, 5)}, calendar=0x0D)
        block.swap()
        print(f"queued at the swap {queued}, after {[block.core.total(lane) for lane in range(4)]}")
        self.assertTrue(all(count >= 8 for count in queued))
        self.assertEqual([block.core.total(lane) for lane in range(4)], queued)
        self.assertEqual(block.core.levels[0], levels[0])
        self.assertEqual(block.core.ready_mask(), 0b1101)

        block.mac.stopped = [False] * 8
        block.drain()
        rows = [words for _, port, words in block.leaving if port == 0]
        expected = []
        for cell in cells:
            lanes = stripe(cell, 4)
            expected += [[lanes[lane][row] for lane in range(4)] for row in range(len(lanes[0]))]
        self.assertEqual(rows, expected)

    def test_empty_status(self):
        block = started()
        configure(block, {0: (1, 3)})
        block.swap()
        block.mac.stopped[3] = True
        for seed in range(3):
            block.offer(full_cell(0, seed))
        block.run_core(100)
        self.assertEqual(block.read(ring.EMPTY)[3], 0xF7)
        block.mac.stopped[3] = False
        block.drain()
        block.run_ring(3)
        self.assertEqual(block.read(ring.EMPTY)[3], 0xFF)


if __name__ == "__main__":
    unittest.main()
