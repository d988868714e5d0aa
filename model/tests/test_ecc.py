# SEC-DED and error injection

import random
import unittest

from support import Harness, full_cell
import secded
from edb_model import CREDITS, make_word, word_count, word_error


def injection(lanes, position_a, position_b):
    return lanes | position_a << 8 | position_b << 16


class CodeTest(unittest.TestCase):
    def test_single_flips_corrected(self):
        generator = random.Random(5)
        payloads = [0, secded.PAYLOAD_MASK] + [generator.getrandbits(135) for _ in range(6)]
        for payload in payloads:
            entry = secded.encode(payload)
            self.assertEqual(secded.decode(entry), (payload, False, False))
            for position in range(secded.ENTRY_BITS):
                self.assertEqual(secded.decode(entry ^ 1 << position), (payload, True, False), position)

    def test_double_flips_flagged_as_stored(self):
        payload = random.Random(9).getrandbits(135)
        entry = secded.encode(payload)
        pairs = 0
        for first in range(secded.ENTRY_BITS):
            for second in range(first + 1, secded.ENTRY_BITS):
                stored = entry ^ 1 << first ^ 1 << second
                self.assertEqual(secded.decode(stored), (stored & secded.PAYLOAD_MASK, False, True))
                pairs += 1
        print(f"{pairs} double flips flagged")

    def test_hsiao_columns(self):
        columns = secded.COLUMNS
        self.assertEqual(len(set(columns)), secded.ENTRY_BITS)
        self.assertTrue(all(bin(column).count("1") % 2 == 1 for column in columns))

    def test_flip_positions(self):
        self.assertEqual(secded.flip_mask(3, 3), 0)
        self.assertEqual(secded.flip_mask(3, 144), 1 << 3)
        self.assertEqual(secded.flip_mask(255, 200), 0)
        self.assertEqual(secded.flip_mask(143, 0), 1 << 143 | 1)


class InjectionTest(unittest.TestCase):
    def test_double_error_in_filler_counts_as_data(self):
        # bytes[4] of a filler word and one data bit, on lane 1 of a 2-lane port
        harness = Harness({0: (2, 0)}, inject=injection(0b10, 132, 3))
        harness.mac.stopped[1] = True
        harness.offer(full_cell(0, 1, count=16), full_cell(0, 2, count=16))
        harness.drain()
        first, second = [words for _, _, words in harness.reads]
        clean = full_cell(0, 1, count=16)
        self.assertEqual(first[1], make_word(clean.data >> 128 ^ 1 << 3, 16, 0, 0, 1))
        self.assertEqual((word_error(second[1]), word_count(second[1])), (0, 0))
        self.assertEqual(harness.core.uncorrectable_count[1], 1)

        # the error word waits for a MAC credit, the clean filler was refunded
        self.assertEqual(harness.core.credits[1], CREDITS - 1)
        harness.mac.stopped[1] = False
        harness.run(10)
        self.assertEqual(harness.core.credits[1], CREDITS)

    def test_double_error_that_clears_byte_count(self):
        harness = Harness({0: (2, 0)}, inject=injection(0b01, 132, 0))
        harness.mac.stopped[0] = True
        harness.offer(full_cell(0, 6, count=16))
        harness.drain()
        word = harness.reads[0][2][0]
        self.assertEqual((word_error(word), word_count(word)), (1, 0))
        self.assertFalse(any(output.filler[0] for output in harness.outputs))
        self.assertEqual(harness.core.credits[0], CREDITS - 1)

    def test_single_flip_corrected_and_counted(self):
        for position in (0, 127, 130, 133, 134, 135, 143):
            harness = Harness({0: (1, 5)}, inject=injection(0b10_0000, position, 144))
            cell = full_cell(0, 4)
            harness.offer(cell, full_cell(0, 5))
            harness.drain()
            self.assertEqual(harness.reads[0][2][0] & ((1 << 128) - 1), cell.data & ((1 << 128) - 1))
            self.assertEqual(word_error(harness.reads[0][2][0]), 0)
            self.assertEqual(harness.core.corrected_count[5], 1, position)
            self.assertEqual(harness.core.uncorrectable_count[5], 0)
            self.assertEqual(harness.core.config.inject & 0xFF, 0)

    def test_same_positions_inject_nothing(self):
        harness = Harness({0: (1, 0)}, inject=injection(0b1, 40, 40))
        harness.offer(full_cell(0, 4))
        harness.drain()
        self.assertEqual((harness.core.corrected_count[0], harness.core.uncorrectable_count[0]), (0, 0))
        self.assertEqual(harness.core.config.inject & 0xFF, 0)

    def test_only_row_zero_of_next_cell(self):
        harness = Harness({0: (1, 0)}, inject=injection(0b1, 5, 6))
        harness.offer(full_cell(0, 4), full_cell(0, 5))
        harness.drain()
        errors = [word_error(words[0]) for _, _, words in harness.reads]
        self.assertEqual(errors, [1] + [0] * 15)


if __name__ == "__main__":
    unittest.main()
