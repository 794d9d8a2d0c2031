"""Partial merge and row normalization"""

from dataclasses import dataclass, field

from fp32 import LOG2E, NEG_INF, add, exp2, greater, is_zero, mul, recip, sub

ROW_ELEMENTS = 128
PARTIAL_SLOTS = 64


@dataclass
class Partial:
    maximum: int
    total: int
    elements: list

    def empty(self):
        return self.maximum == NEG_INF


def merge(stored, arriving):
    """Merge the arriving partial into the stored one"""
    if arriving.empty():
        return stored
    if stored.empty():
        return arriving

    # order by maximum, stored wins a tie
    if greater(arriving.maximum, stored.maximum):
        high, low = arriving, stored
    else:
        high, low = stored, arriving

    # scale the lower partial by g
    scale = exp2(mul(sub(low.maximum, high.maximum), LOG2E))
    total = add(high.total, mul(scale, low.total))
    elements = [add(h, mul(scale, o)) for h, o in zip(high.elements, low.elements)]
    return Partial(high.maximum, total, elements)


def normalize(partial):
    """Elements of a final row as they leave"""
    # zero sum or empty row leaves as +0; a subnormal sum reads as zero
    if partial.empty() or is_zero(partial.total):
        return [0] * len(partial.elements)
    scale = recip(partial.total)
    return [mul(element, scale) for element in partial.elements]


def merge_parts(parts):
    """Output row of a sequence whose parts arrive in the order given"""
    result = parts[0]
    for part in parts[1:]:
        result = merge(result, part)
    return normalize(result)


@dataclass
class RowHeader:
    maximum: int
    total: int
    sequence: int
    position: int
    slot: int = 0
    split: bool = False
    parts: int = 0


@dataclass
class SlotEntry:
    sequence: int
    position: int
    parts: int
    arrivals: int
    partial: Partial


@dataclass
class PartialStore:
    """Slot table of split rows; outputs are (sequence, position, elements)"""
    slots: list = field(default_factory=lambda: [None] * PARTIAL_SLOTS)
    row_error: bool = False
    outputs: list = field(default_factory=list)

    def arrive(self, header, elements):
        partial = Partial(header.maximum, header.total, list(elements))

        # unsplit row leaves at once
        if not header.split:
            self.outputs.append((header.sequence, header.position, normalize(partial)))
            return "unsplit"

        # first part is stored unchanged
        entry = self.slots[header.slot]
        if entry is None:
            self.slots[header.slot] = SlotEntry(header.sequence, header.position,
                                                header.parts, 1, partial)
            return "stored"

        # part of another row is dropped
        if (entry.sequence, entry.position) != (header.sequence, header.position):
            self.row_error = True
            return "dropped"

        # merge, and leave when every part is in
        entry.partial = merge(entry.partial, partial)
        entry.arrivals += 1
        if entry.arrivals == entry.parts:
            self.outputs.append((entry.sequence, entry.position, normalize(entry.partial)))
            self.slots[header.slot] = None
            return "final"
        return "merged"
