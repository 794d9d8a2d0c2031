"""Merge, normalization and partial slots"""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fp32 import NAN, NEG_INF, POS_INF, add, from_float, mul, recip, to_float
from merge import Partial, PartialStore, RowHeader, merge, merge_parts, normalize


def row(values):
    return [from_float(value) for value in values] + [0] * (128 - len(values))


def partial(maximum, total, values):
    return Partial(from_float(maximum) if isinstance(maximum, float) else maximum,
                   from_float(total) if isinstance(total, float) else total, row(values))


class Merge(unittest.TestCase):

    def test_empty_rules(self):
        stored = partial(2.0, 3.0, [1.0, 2.0])
        empty = partial(NEG_INF, 5.0, [9.0, 9.0])
        self.assertIs(merge(stored, empty), stored)
        self.assertIs(merge(empty, stored), stored)
        self.assertIs(merge(empty, partial(NEG_INF, 1.0, [])), empty)
        self.assertEqual(normalize(empty), [0] * 128)

    def test_equal_maxima_add(self):
        stored = partial(1.5, 2.0, [1.0, -3.0, 0.25])
        arriving = partial(1.5, 6.0, [3.0, 1.0, 0.5])
        merged = merge(stored, arriving)
        self.assertEqual(merged.total, from_float(8.0))
        self.assertEqual(merged.elements[:3], row([4.0, -2.0, 0.75])[:3])
        self.assertEqual(normalize(merged)[0], mul(from_float(4.0), recip(from_float(8.0))))

    def test_scale_of_lower(self):
        # maxima 1/LOG2E apart scale the lower partial by about 1/2
        stored = partial(0.0, 1.0, [1.0])
        arriving = partial(to_float(from_float(0.6931472)), 1.0, [1.0])
        merged = merge(stored, arriving)
        self.assertEqual(merged.maximum, arriving.maximum)
        self.assertAlmostEqual(to_float(merged.total), 1.5, places=4)

    def test_tie_keeps_stored(self):
        stored = partial(0x80000000, 1.0, [1.0])
        arriving = partial(0x00000000, 1.0, [1.0])
        self.assertEqual(merge(stored, arriving).maximum, 0x80000000)
        self.assertEqual(merge(arriving, stored).maximum, 0x00000000)

    def test_zero_sum(self):
        for total in (0x00000000, 0x80000000, 0x00000001, 0x807FFFFF):
            self.assertEqual(normalize(partial(1.0, total, [1.0, 2.0])), [0] * 128)
        cancelled = merge(partial(3.0, 2.0, [1.0]), partial(3.0, -2.0, [1.0]))
        self.assertEqual(cancelled.total, 0)
        self.assertEqual(normalize(cancelled), [0] * 128)

    def test_far_maxima(self):
        stored = partial(100.0, 2.0, [1.0])
        arriving = partial(-100.0, 7.0, [5.0])
        self.assertEqual(merge(stored, arriving).total, from_float(2.0))
        lower = partial(-100.0, 7.0, [5.0])
        lower.elements[1] = POS_INF
        merged = merge(stored, lower)
        self.assertEqual(merged.elements[1], NAN)

    def test_nan_maximum(self):
        merged = merge(partial(NAN, 1.0, [1.0]), partial(1.0, 1.0, [1.0]))
        self.assertEqual(merged.total, NAN)
        self.assertEqual(normalize(merged), [NAN] * 128)

    def test_order_through_rounding_only(self):
        generator = random.Random(9)
        for _ in range(50):
            parts = [partial(generator.uniform(0, 40), generator.uniform(1, 4096),
                             [generator.uniform(-10, 10) for _ in range(128)])
                     for _ in range(3)]
            forward = merge_parts(parts)
            backward = merge_parts(parts[::-1])
            scale = max(abs(to_float(word)) for word in forward)
            for a, b in zip(forward, backward):
                self.assertAlmostEqual(to_float(a), to_float(b), delta=1e-4 * scale)


class Slots(unittest.TestCase):

    def header(self, sequence=5, position=7, slot=3, parts=2, maximum=1.0, total=2.0):
        return RowHeader(from_float(maximum), from_float(total), sequence, position,
                         slot, True, parts)

    def test_store_merge_final(self):
        store = PartialStore()
        self.assertEqual(store.arrive(self.header(parts=3), row([1.0])), "stored")
        self.assertEqual(store.slots[3].arrivals, 1)
        self.assertEqual(store.arrive(self.header(parts=3), row([1.0])), "merged")
        self.assertEqual(store.outputs, [])
        self.assertEqual(store.arrive(self.header(parts=3), row([1.0])), "final")
        self.assertIsNone(store.slots[3])
        sequence, position, elements = store.outputs[0]
        self.assertEqual((sequence, position), (5, 7))
        self.assertEqual(elements[0], mul(from_float(3.0), recip(from_float(6.0))))

    def test_mismatch_dropped(self):
        store = PartialStore()
        store.arrive(self.header(), row([1.0]))
        self.assertEqual(store.arrive(self.header(sequence=6), row([1.0])), "dropped")
        self.assertEqual(store.arrive(self.header(position=8), row([1.0])), "dropped")
        self.assertTrue(store.row_error)
        self.assertEqual(store.slots[3].arrivals, 1)
        self.assertEqual(store.arrive(self.header(), row([1.0])), "final")

    def test_slot_reused_after_final(self):
        store = PartialStore()
        store.arrive(self.header(), row([1.0]))
        store.arrive(self.header(), row([1.0]))
        self.assertEqual(store.arrive(self.header(sequence=9), row([1.0])), "stored")
        self.assertFalse(store.row_error)

    def test_stored_parts_count(self):
        store = PartialStore()
        store.arrive(self.header(parts=2), row([1.0]))
        self.assertEqual(store.arrive(self.header(parts=4), row([1.0])), "final")

    def test_unsplit(self):
        store = PartialStore()
        header = RowHeader(from_float(0.0), from_float(4.0), 1, 2)
        self.assertEqual(store.arrive(header, row([2.0])), "unsplit")
        self.assertEqual(store.outputs[0][2][0], mul(from_float(2.0), recip(from_float(4.0))))
        self.assertTrue(all(entry is None for entry in store.slots))


if __name__ == "__main__":
    unittest.main()
