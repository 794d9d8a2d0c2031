"""Work items, tiles, descriptors and dispatch"""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dispatch import Dispatcher, Settings, WorkItem, cut_tile, cut_tiles, limit_of


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


class Items(unittest.TestCase):

    def test_pack_round_trip(self):
        item = WorkItem(0x1234, 0x5678, 40, 0x9ABC, 0x0DEF, 0x2A, True, 5, 0x123456789)
        word = item.pack()
        self.assertEqual(field(word, 15, 0), 0x1234)
        self.assertEqual(field(word, 31, 16), 0x5678)
        self.assertEqual(field(word, 47, 32), 40)
        self.assertEqual(field(word, 63, 48), 0x9ABC)
        self.assertEqual(field(word, 79, 64), 0x0DEF)
        self.assertEqual(field(word, 85, 80), 0x2A)
        self.assertEqual(field(word, 86, 86), 1)
        self.assertEqual(field(word, 89, 87), 5)
        self.assertEqual(WorkItem.unpack(word), item)

    def test_bad(self):
        self.assertTrue(WorkItem(1, 0, 0, 0, 5).bad())
        self.assertTrue(WorkItem(1, 0, 5, 0, 0).bad())
        self.assertTrue(WorkItem(1, 0, 2, 0, 5, 0, True, 2).bad())
        for parts in (0, 1, 5, 6, 7):
            self.assertTrue(WorkItem(1, 0, 1, 0, 5, 0, True, parts).bad())
        for parts in (2, 3, 4):
            self.assertFalse(WorkItem(1, 0, 1, 0, 5, 0, True, parts).bad())
        self.assertFalse(WorkItem(1, 0, 300, 0, 5, 0, False, 0).bad())
        self.assertEqual(WorkItem(1, 0, 0, 0, 5).tile_count(), 0)

    def test_classes(self):
        self.assertFalse(WorkItem(1, 0, 16, 0, 5).long())
        self.assertTrue(WorkItem(1, 0, 17, 0, 5).long())
        self.assertEqual(WorkItem(1, 0, 17, 0, 5).tile_count(), 2)
        self.assertEqual(WorkItem(1, 0, 65535, 0, 5).tile_count(), 4096)


class Tiles(unittest.TestCase):

    def test_cutting(self):
        item = WorkItem(3, 100, 40, 0, 140)
        tiles = cut_tiles(item)
        self.assertEqual([tile.rows for tile in tiles], [16, 16, 8])
        self.assertEqual([tile.position for tile in tiles], [100, 116, 132])
        self.assertEqual([tile.last for tile in tiles], [False, False, True])
        self.assertEqual([tile.index for tile in tiles], [0, 1, 2])
        self.assertTrue(all(tile.long for tile in tiles))

    def test_limits(self):
        # keys end inside the tile
        tile = cut_tile(WorkItem(1, 100, 16, 90, 15), 0)
        self.assertEqual(tile.limit_base, 100)
        self.assertEqual(tile.offsets, [0, 1, 2, 3, 4] + [4] * 11)

        # rows before KV start keep limits below it
        tile = cut_tile(WorkItem(1, 50, 8, 60, 10), 0)
        self.assertEqual(tile.limit_base, 50)
        self.assertEqual(tile.offsets, list(range(8)) + [0] * 8)
        self.assertTrue(all(limit_of(tile, row) < 60 for row in range(8)))

        # whole tile past the keys
        tile = cut_tile(WorkItem(1, 500, 3, 10, 20), 0)
        self.assertEqual(tile.limit_base, 29)
        self.assertEqual(tile.offsets, [0] * 16)

    def test_descriptor_bits(self):
        item = WorkItem(0xBEEF, 200, 20, 190, 25, 0x15, False, 6, 0x3FF)
        tile = cut_tile(item, 1)
        word = tile.pack()
        self.assertEqual(field(word, 15, 0), 0xBEEF)
        self.assertEqual(field(word, 31, 16), 216)
        self.assertEqual(field(word, 47, 32), 190)
        self.assertEqual(field(word, 63, 48), 25)
        self.assertEqual(field(word, 79, 64), 214)
        self.assertEqual(field(word, 84, 80), 4)
        self.assertEqual(field(word, 90, 85), 0x15)
        self.assertEqual(field(word, 91, 91), 0)
        self.assertEqual(field(word, 94, 92), 6)
        self.assertEqual(field(word, 95, 95), 1)
        self.assertEqual(field(word, 159, 96), 0)
        self.assertEqual(field(word, 175, 160), 1)
        self.assertEqual(field(word, 176, 176), 1)
        self.assertEqual(field(word, 191, 177), 0)
        self.assertLess(word, 1 << 192)


def short_item(sequence, kv_length=64):
    return WorkItem(sequence, 1000, 1, 0, kv_length)


def long_item(sequence, chunk=32):
    return WorkItem(sequence, 0, chunk, 0, 64)


def trace(dispatcher):
    return [("L" if tile.long else "S") + str(slot) for tile, slot in dispatcher.run()]


class Dispatch(unittest.TestCase):

    def test_share_and_least_load(self):
        dispatcher = Dispatcher()
        for number in range(3):
            dispatcher.accept(long_item(number))
        for number in range(10):
            dispatcher.accept(short_item(100 + number))
        choices = trace(dispatcher)
        self.assertEqual(choices[:10], ["S0", "S1", "S2", "S3", "L4", "S5", "S6", "S7", "S0", "L1"])
        self.assertEqual(len(choices), 16)

    def test_short_only(self):
        dispatcher = Dispatcher()
        for number in range(20):
            dispatcher.accept(short_item(number))
        self.assertEqual(trace(dispatcher), ["S%d" % (index % 8) for index in range(16)])

    def test_long_only(self):
        dispatcher = Dispatcher()
        for number in range(10):
            dispatcher.accept(long_item(number))
        choices = trace(dispatcher)
        self.assertEqual(choices, ["L%d" % slot for slot in list(range(1, 8)) * 2])

    def test_no_short_behind_long(self):
        dispatcher = Dispatcher(Settings(reserved_slots=0, long_share=0, slot_credits=4))
        dispatcher.accept(long_item(1, chunk=17))
        for number in range(4):
            dispatcher.accept(short_item(10 + number))
        choices = trace(dispatcher)
        self.assertEqual(choices[:5], ["S0", "L1", "S2", "L3", "S4"])
        long_slots = {choice[1:] for choice in choices if choice[0] == "L"}
        for number, choice in enumerate(choices):
            if choice[0] == "S":
                earlier = {c[1:] for c in choices[:number] if c[0] == "L"}
                self.assertNotIn(choice[1:], earlier)
        self.assertTrue(long_slots)

    def test_settings_limits(self):
        self.assertEqual(Settings(slot_credits=0).credits(), 1)
        self.assertEqual(Settings(slot_credits=7).credits(), 4)
        self.assertEqual(Settings(long_share=0).share(), 1)
        dispatcher = Dispatcher(Settings(slot_credits=0))
        for number in range(12):
            dispatcher.accept(short_item(number))
        self.assertEqual(len(dispatcher.run()), 8)

    def test_load_by_blocks(self):
        dispatcher = Dispatcher()
        dispatcher.accept(short_item(1, kv_length=640))
        dispatcher.accept(short_item(2, kv_length=65))
        dispatcher.accept(short_item(3, kv_length=64))
        dispatcher.accept(short_item(4, kv_length=1))
        for _ in range(8):
            dispatcher.accept(short_item(5, kv_length=1))
        choices = trace(dispatcher)
        loads = [slot.load() for slot in dispatcher.slots]
        self.assertEqual(choices[:8], ["S%d" % index for index in range(8)])
        self.assertEqual(choices[8:12], ["S2", "S3", "S4", "S5"])
        self.assertEqual(loads[0], 10)
        self.assertEqual(loads[1], 2)

    def test_long_without_open_slot(self):
        dispatcher = Dispatcher(Settings(reserved_slots=7, slot_credits=1))
        dispatcher.accept(long_item(1, chunk=64))
        for number in range(9):
            dispatcher.accept(short_item(10 + number))
        choices = trace(dispatcher)
        self.assertEqual(choices[:5], ["S0", "S1", "S2", "S3", "L7"])
        self.assertEqual(len(choices), 8)
        self.assertEqual(dispatcher.passed, 0)

    def test_credit_return(self):
        dispatcher = Dispatcher(Settings(slot_credits=1))
        for number in range(10):
            dispatcher.accept(short_item(number))
        self.assertEqual(len(dispatcher.run()), 8)
        dispatcher.credit(5)
        self.assertFalse(dispatcher.credit_error)
        dispatcher.credit(5)
        self.assertTrue(dispatcher.credit_error)
        tile, slot = dispatcher.choose()
        self.assertEqual(slot, 5)
        self.assertEqual(tile.sequence, 8)
        self.assertIsNone(dispatcher.choose())

    def test_bad_item_dropped(self):
        dispatcher = Dispatcher()
        dispatcher.accept(WorkItem(1, 0, 0, 0, 1))
        self.assertTrue(dispatcher.item_error)
        self.assertEqual(dispatcher.run(), [])


if __name__ == "__main__":
    unittest.main()
