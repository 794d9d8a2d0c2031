"""Work items, tiles and dispatch"""

from dataclasses import dataclass, field

TILE_ROWS = 16
ARRAY_SLOTS = 8
KV_BLOCK = 64


@dataclass
class WorkItem:
    sequence: int
    query_start: int
    chunk_length: int
    kv_start: int
    kv_length: int
    slot: int = 0
    split: bool = False
    parts: int = 0
    reserved: int = 0

    def pack(self):
        return (self.sequence
                | self.query_start << 16
                | self.chunk_length << 32
                | self.kv_start << 48
                | self.kv_length << 64
                | self.slot << 80
                | int(self.split) << 86
                | self.parts << 87
                | self.reserved << 90)

    @classmethod
    def unpack(cls, word):
        return cls(sequence=word & 0xFFFF,
                   query_start=(word >> 16) & 0xFFFF,
                   chunk_length=(word >> 32) & 0xFFFF,
                   kv_start=(word >> 48) & 0xFFFF,
                   kv_length=(word >> 64) & 0xFFFF,
                   slot=(word >> 80) & 0x3F,
                   split=bool((word >> 86) & 1),
                   parts=(word >> 87) & 7,
                   reserved=word >> 90)

    def bad(self):
        if self.chunk_length == 0 or self.kv_length == 0:
            return True
        if self.split and (self.chunk_length != 1 or not 2 <= self.parts <= 4):
            return True
        return False

    def long(self):
        return self.chunk_length > TILE_ROWS

    def tile_count(self):
        return 0 if self.bad() else -(-self.chunk_length // TILE_ROWS)


@dataclass
class Tile:
    sequence: int
    position: int
    kv_start: int
    kv_length: int
    limit_base: int
    rows: int
    slot: int
    split: bool
    parts: int
    long: bool
    offsets: list
    index: int
    last: bool

    def load(self):
        return self.rows * -(-self.kv_length // KV_BLOCK)

    def pack(self):
        word = (self.sequence
                | self.position << 16
                | self.kv_start << 32
                | self.kv_length << 48
                | self.limit_base << 64
                | self.rows << 80
                | self.slot << 85
                | int(self.split) << 91
                | self.parts << 92
                | int(self.long) << 95
                | self.index << 160
                | int(self.last) << 176)
        for row, offset in enumerate(self.offsets):
            word |= offset << (96 + 4 * row)
        return word


def cut_tile(item, index):
    """Tile number index of a good item"""
    count = item.tile_count()
    position = item.query_start + TILE_ROWS * index
    rows = min(TILE_ROWS, item.chunk_length - TILE_ROWS * index)
    last_key = item.kv_start + item.kv_length - 1

    # causal limits as base and offsets
    limits = [min(position + row, last_key) for row in range(rows)]
    offsets = [limit - limits[0] for limit in limits] + [0] * (TILE_ROWS - rows)
    return Tile(sequence=item.sequence, position=position & 0xFFFF,
                kv_start=item.kv_start, kv_length=item.kv_length,
                limit_base=limits[0] & 0xFFFF, rows=rows, slot=item.slot,
                split=item.split, parts=item.parts, long=item.long(),
                offsets=offsets, index=index, last=index == count - 1)


def cut_tiles(item):
    return [cut_tile(item, index) for index in range(item.tile_count())]


def limit_of(tile, row):
    """Causal limit of a row, as the array reads it from the descriptor"""
    return tile.limit_base + tile.offsets[row]


@dataclass
class Settings:
    reserved_slots: int = 1
    long_share: int = 4
    slot_credits: int = 2

    def share(self):
        return max(1, self.long_share & 0xF)

    def credits(self):
        value = self.slot_credits & 7
        return min(4, max(1, value))


@dataclass
class ArraySlot:
    outstanding: list = field(default_factory=list)

    def load(self):
        return sum(tile.load() for tile in self.outstanding)

    def has_long(self):
        return any(tile.long for tile in self.outstanding)


@dataclass
class Dispatcher:
    """Choice of tile and slot, one choice per call, no credit returning"""
    settings: Settings = field(default_factory=Settings)
    slots: list = field(default_factory=lambda: [ArraySlot() for _ in range(ARRAY_SLOTS)])
    short_queue: list = field(default_factory=list)
    long_queue: list = field(default_factory=list)
    passed: int = 0
    item_error: bool = False
    credit_error: bool = False

    def accept(self, item):
        if item.bad():
            self.item_error = True
            return
        queue = self.long_queue if item.long() else self.short_queue
        queue.extend(cut_tiles(item))

    def open_slots(self, long):
        credits = self.settings.credits()
        chosen = []
        for index, slot in enumerate(self.slots):
            if len(slot.outstanding) >= credits:
                continue
            if long and index < self.settings.reserved_slots:
                continue
            if not long and slot.has_long():
                continue
            chosen.append(index)
        return chosen

    def credit(self, index):
        """End the oldest outstanding tile of a slot"""
        if self.slots[index].outstanding:
            self.slots[index].outstanding.pop(0)
        else:
            self.credit_error = True

    def choose(self):
        """Dispatch one tile; gives (tile, slot) or None when nothing can go"""
        short_open = self.open_slots(False) if self.short_queue else []
        long_open = self.open_slots(True) if self.long_queue else []

        # class of the tile that goes
        if long_open and (not short_open or self.passed >= self.settings.share()):
            queue, candidates = self.long_queue, long_open
            self.passed = 0
        elif short_open:
            queue, candidates = self.short_queue, short_open
            if long_open:
                self.passed += 1
        else:
            return None

        # least-loaded open slot, lowest index on a tie
        index = min(candidates, key=lambda slot: (self.slots[slot].load(), slot))
        tile = queue.pop(0)
        self.slots[index].outstanding.append(tile)
        return tile, index

    def run(self):
        choices = []
        while True:
            choice = self.choose()
            if choice is None:
                return choices
            choices.append(choice)
