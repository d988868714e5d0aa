# Striping and filler words

import unittest

from support import Harness, full_cell
from edb_model import (Cell, cell_rows, data_words, pattern_data, stripe, word_count, word_end,
                       word_error, word_start)

WIDTHS = (1, 2, 4, 8)


def cell_bytes_of(data, count):
    return bytes((data >> (8 * index)) & 0xFF for index in range(count))


def reassemble(lanes, width):
    """Put lane words back in word position order."""
    rows = len(lanes[0])
    return [lanes[position % width][position // width] for position in range(rows * width)]


class StripingTest(unittest.TestCase):
    def test_every_size_on_every_width(self):
        for width in WIDTHS:
            for count in range(1, 129):
                with self.subTest(width=width, count=count):
                    data = pattern_data(count)
                    lanes = stripe(Cell(0, 1, 1, count, data), width)
                    words_needed = -(-count // 16)
                    rows = -(-words_needed // width)
                    self.assertEqual(len(lanes), width)
                    self.assertTrue(all(len(words) == rows for words in lanes))

                    # check fields by word position
                    payload = b""
                    for position, word in enumerate(reassemble(lanes, width)):
                        valid = word_count(word)
                        self.assertEqual(valid, min(16, max(0, count - 16 * position)))
                        self.assertEqual(word_start(word), int(position == 0))
                        self.assertEqual(word_end(word), int(position == words_needed - 1))
                        self.assertEqual(word_error(word), 0)
                        self.assertEqual(word & ((1 << 128) - 1), (data >> (128 * position)) & ((1 << 128) - 1))
                        payload += (word & ((1 << 128) - 1)).to_bytes(16, "little")[:valid]
                    self.assertEqual(payload, cell_bytes_of(data, count))

    def test_filler_counts(self):
        cases = {(64, 8): 4, (40, 4): 1, (16, 2): 1, (100, 2): 1, (1, 8): 7, (17, 8): 6,
                 (33, 4): 1, (128, 8): 0, (128, 1): 0, (15, 1): 0, (96, 4): 2}
        for (count, width), fillers in cases.items():
            with self.subTest(count=count, width=width):
                lanes = stripe(Cell(0, 0, 0, count, 0), width)
                found = sum(1 for words in lanes for word in words if word_count(word) == 0)
                self.assertEqual(found, fillers)
                self.assertEqual(cell_rows(count, width) * width - data_words(count), fillers)

    def test_marks_follow_cell_flags(self):
        for start, end in ((0, 0), (0, 1), (1, 0)):
            words = reassemble(stripe(Cell(0, start, end, 40, 0), 4), 4)
            self.assertEqual([word_start(word) for word in words], [start, 0, 0, 0])
            self.assertEqual([word_end(word) for word in words], [0, 0, end, 0])

    def test_out_of_range_count_is_full(self):
        for count in (0, 129, 255):
            lanes = stripe(Cell(0, 1, 1, count, 0), 2)
            self.assertEqual([word_count(word) for word in lanes[0] + lanes[1]], [16] * 8)

    def test_core_output_rebuilds_cells(self):
        for width in WIDTHS:
            base = 8 - width
            harness = Harness({3: (width, base)})
            sent = []
            for count in range(1, 129):
                cell = full_cell(3, seed=count % 256, count=count)
                harness.offer(cell)
                sent.append(cell)
            harness.drain()
            print(f"width {width}: {len(sent)} cells, {len(harness.reads)} reads")

            # rebuild each cell from its rows in order
            rows = [words for _, port, words in harness.reads]
            for cell in sent:
                count = cell.count
                payload = b""
                for _ in range(cell_rows(count, width)):
                    for word in rows.pop(0):
                        payload += (word & ((1 << 128) - 1)).to_bytes(16, "little")[:word_count(word)]
                self.assertEqual(payload, cell_bytes_of(cell.data, count), f"width {width}, {count} bytes")
            self.assertEqual(rows, [])


if __name__ == "__main__":
    unittest.main()
