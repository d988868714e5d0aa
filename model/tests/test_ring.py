# Register ring node

import unittest

import support  # noqa: F401
import ring
from ring import RingNode, pack, unpack


def send(node, frame, **inputs):
    """Return the frame that leaves one ring cycle after `frame` arrives."""
    now = node.step(frame, **inputs)
    return now, node.step(None, **inputs)


class RingTest(unittest.TestCase):
    def test_hop_zero_write_becomes_response(self):
        node = RingNode()
        same_cycle, leaving = send(node, pack(0, ring.WRITE, 0x05, 0x1_3C))
        self.assertIsNone(same_cycle)
        self.assertEqual(unpack(leaving), (0, ring.WRITE_RESPONSE, 0x05, 0x1_3C))
        self.assertEqual(node.shadow.calendar[5], 0x3C)

        _, leaving = send(node, pack(0, ring.READ, 0x05, 0xFFFF))
        self.assertEqual(unpack(leaving), (0, ring.READ_RESPONSE, 0x05, 0x3C))

    def test_hop_one_passes_with_hop_zero(self):
        node = RingNode()
        _, leaving = send(node, pack(1, ring.WRITE, 0x48, 0x3F))
        self.assertEqual(unpack(leaving), (0, ring.WRITE, 0x48, 0x3F))
        self.assertEqual(node.shadow.lane_map[0], 0)

    def test_request_for_a_later_group(self):
        node = RingNode()
        _, leaving = send(node, pack(37, ring.READ, 0x61, 0))
        self.assertEqual(unpack(leaving), (36, ring.READ, 0x61, 0))

    def test_responses_pass_unchanged(self):
        node = RingNode()
        for frame in (pack(0, ring.READ_RESPONSE, 0x10, 0xDEAD), pack(1, ring.WRITE_RESPONSE, 0x99, 7),
                      pack(12, ring.READ_RESPONSE, 0x00, 1)):
            _, leaving = send(node, frame)
            self.assertEqual(leaving, frame)
        self.assertEqual(node.shadow.calendar[0x10], 0)

    def test_one_frame_each_cycle(self):
        node = RingNode()
        frames = [pack(hop, ring.READ, 0x40, 0) for hop in (3, 2, 1)]
        leaving = [node.step(frame) for frame in frames] + [node.step(None)]
        self.assertEqual(leaving[0], None)
        self.assertEqual([unpack(frame)[0] for frame in leaving[1:]], [2, 1, 0])

    def test_register_map(self):
        node = RingNode()
        writes = {0x3F: (0xFFF, 0xFF), 0x47: (0xFFFF_FFFF, 0xFFF_FFFF), 0x4F: (0xFF, 0x3F),
                  0x50: (0xFFFF_FFFF, 0xFF_FFFF)}
        for address, (data, kept) in writes.items():
            _, leaving = send(node, pack(0, ring.WRITE, address, data))
            self.assertEqual(unpack(leaving), (0, ring.WRITE_RESPONSE, address, data))
            _, leaving = send(node, pack(0, ring.READ, address, 0))
            self.assertEqual(unpack(leaving)[3], kept, hex(address))

        ecc = [lane | (lane + 100) << 16 for lane in range(8)]
        _, leaving = send(node, pack(0, ring.READ, 0x73, 0), ecc=ecc, empty=0xA5)
        self.assertEqual(unpack(leaving)[3], 3 | 103 << 16)
        _, leaving = send(node, pack(0, ring.READ, 0x61, 0), empty=0xA5)
        self.assertEqual(unpack(leaving)[3], 0xA5)

    def test_errors(self):
        node = RingNode()
        for op, address in ((ring.READ, 0x51), (ring.READ, 0x62), (ring.READ, 0x78), (ring.READ, 0xFF),
                            (ring.WRITE, 0x61), (ring.WRITE, 0x70), (ring.WRITE, 0x5F)):
            _, leaving = send(node, pack(0, op, address, 0x55))
            hop, response, returned, data = unpack(leaving)
            self.assertEqual((hop, response, returned), (1, op + 2, address))
            self.assertEqual(data, 0 if op == ring.READ else 0x55)

    def test_refusal_while_swap_pending(self):
        node = RingNode()
        send(node, pack(0, ring.WRITE, 0x48, 0x01))
        _, leaving = send(node, pack(0, ring.WRITE, 0x60, 1))
        self.assertEqual(unpack(leaving)[0], 0)
        self.assertTrue(node.request)

        # shadow writes and a second request are refused, a write of 0 is not
        for address, data in ((0x48, 0x07), (0x00, 0xFF), (0x50, 1), (0x60, 1)):
            _, leaving = send(node, pack(0, ring.WRITE, address, data))
            self.assertEqual(unpack(leaving)[0], 1, hex(address))
        _, leaving = send(node, pack(0, ring.WRITE, 0x60, 0))
        self.assertEqual(unpack(leaving)[0], 0)
        self.assertEqual(node.shadow.lane_map[0], 0x01)
        self.assertEqual(node.shadow.calendar[0], 0)

        # refused while the acknowledge is high, accepted once both are low
        _, leaving = send(node, pack(0, ring.WRITE, 0x48, 0x07), acknowledge=True)
        self.assertFalse(node.request)
        self.assertEqual(unpack(leaving)[0], 1)
        _, leaving = send(node, pack(0, ring.READ, 0x60, 0), acknowledge=True)
        self.assertEqual(unpack(leaving)[3], 2)
        _, leaving = send(node, pack(0, ring.WRITE, 0x48, 0x07))
        self.assertEqual(unpack(leaving)[0], 0)
        self.assertEqual(node.shadow.lane_map[0], 0x07)

    def test_reset_drops_frames(self):
        node = RingNode()
        node.step(pack(0, ring.WRITE, 0x60, 1))
        self.assertIsNone(node.step(None, reset=True))
        self.assertFalse(node.request)
        self.assertIsNone(node.step(None))


if __name__ == "__main__":
    unittest.main()
