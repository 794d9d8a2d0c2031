"""Test vectors for the testbench and the RTL"""

import argparse
import os
import random

from dispatch import TILE_ROWS, WorkItem, cut_tile
from fp32 import (LOG2E, NAN, NEG_INF, POS_INF, exp2, exponent_of, fraction_of, from_float, mul, recip,
                  round_pack, sign_of, sub)
from merge import ROW_ELEMENTS, Partial, merge_parts

PART_SLOTS = 4
LANES = 4
MAX_LEADING = 24
MERGE_STRIDE = 1 + PART_SLOTS * (2 + ROW_ELEMENTS) + ROW_ELEMENTS
SEED = 20240613


def fp(value):
    return from_float(value)


def random_word(generator, low, high):
    """Random sign and mantissa with a biased exponent from low to high"""
    return (generator.getrandbits(1) << 31
            | generator.randint(low, high) << 23
            | generator.getrandbits(23))


def random_sum(generator):
    """Sum from 1 to 4096"""
    if generator.random() < 0.05:
        return fp(generator.choice([1.0, 4096.0]))
    return generator.randint(127, 138) << 23 | generator.getrandbits(23)


def random_elements(generator, low=117, high=139):
    return [random_word(generator, low, high) for _ in range(ROW_ELEMENTS)]


def realistic_parts(generator, count):
    """Maxima within 40 of each other, sums 1 to 4096, random elements"""
    base = generator.uniform(-60.0, 60.0)
    parts = []
    for _ in range(count):
        maximum = fp(base + generator.uniform(0.0, 40.0))
        parts.append(Partial(maximum, random_sum(generator), random_elements(generator)))
    return parts


# adder corners, element i going to merge lane i mod LANES

def lane_parts(generator, arriving_high):
    """Two realistic parts whose maxima tie, or whose arriving part is the higher"""
    parts = realistic_parts(generator, 2)
    parts[1].maximum = parts[0].maximum
    if arriving_high:
        parts[0].maximum = sub(parts[1].maximum, fp(generator.uniform(0.5, 4.0)))
    return parts


def lower_scale(parts):
    """Gain of the lower part, as the merge computes it"""
    return exp2(mul(sub(parts[0].maximum, parts[1].maximum), LOG2E))


def cancelling(generator, partner, leading):
    """Word of opposite sign whose sum with partner leaves leading zeros in the adder

    Both words share an exponent, so the significands differ by a value whose top bit lies
    leading places below the hidden bit.
    """
    fraction = fraction_of(partner)
    while True:
        difference = generator.randrange(1 << (23 - leading), 1 << (24 - leading))
        options = [value for value in (fraction + difference, fraction - difference)
                   if 0 <= value < 1 << 23]
        if options:
            break
    chosen = generator.choice(options)
    return (sign_of(partner) ^ 1) << 31 | exponent_of(partner) << 23 | chosen


def widest_cancellation(generator):
    """Power of two against the largest significand one binade down, leaving one unit"""
    biased = generator.randint(124, 140)
    sign = generator.getrandbits(1)
    power = sign << 31 | biased << 23
    below = (sign ^ 1) << 31 | (biased - 1) << 23 | 0x7FFFFF
    return (power, below) if generator.getrandbits(1) else (below, power)


def cancellation_case(generator, arriving_high):
    """Leading-zero counts 0 to 24 after cancellation, in every lane"""
    parts = lane_parts(generator, arriving_high)
    scale = lower_scale(parts)
    for index in range(ROW_ELEMENTS):
        leading = (index // LANES) % (MAX_LEADING + 1)
        stored = random_word(generator, 122, 140)
        partner = mul(scale, stored) if arriving_high else stored
        if leading == 0:
            arriving = random_word(generator, exponent_of(partner) - 20, exponent_of(partner) - 2)
            arriving = arriving & 0x7FFFFFFF | (sign_of(partner) ^ 1) << 31
        elif leading < MAX_LEADING:
            arriving = cancelling(generator, partner, leading)
        elif arriving_high:
            arriving = cancelling(generator, partner, MAX_LEADING - 1)
        else:
            stored, arriving = widest_cancellation(generator)
        parts[0].elements[index] = stored
        parts[1].elements[index] = arriving
    return parts


def carry_pair(generator, kind):
    """Two words whose rounded sum carries into the exponent"""
    biased = generator.randint(124, 140)
    sign = generator.getrandbits(1)
    if kind == 0:
        # a tie that rounds an odd significand of all ones up
        units = generator.randrange(1 << generator.randint(0, 22))
        first = round_pack(sign, (1 << 24) - 1 - units, biased - 150)
        second = round_pack(sign, 2 * units + 1, biased - 151)
    elif kind == 1:
        # just above the half unit
        units = generator.randrange(1 << generator.randint(0, 21))
        first = round_pack(sign, (1 << 24) - 1 - units, biased - 150)
        second = round_pack(sign, 4 * units + 3, biased - 152)
    else:
        # a power of two less a word below its half unit, which rounds back up
        first = sign << 31 | biased << 23
        drop = 25 + (0 if kind == 3 else generator.randint(0, 20))
        fraction = 0 if kind == 3 else generator.getrandbits(23)
        second = (sign ^ 1) << 31 | (biased - drop) << 23 | fraction
    return (first, second) if generator.getrandbits(1) else (second, first)


def carry_case(generator):
    """Rounding carries into the exponent, in every lane"""
    parts = lane_parts(generator, False)
    for index in range(ROW_ELEMENTS):
        parts[0].elements[index], parts[1].elements[index] = carry_pair(generator, (index // LANES) % 4)
    return parts


def infinity_case(generator, arriving_high):
    """Infinite elements on either side of the adder, in every lane"""
    parts = lane_parts(generator, arriving_high)
    high, low = (1, 0) if arriving_high else (0, 1)
    for index in range(ROW_ELEMENTS):
        pattern = (index // LANES) % 12
        sign = generator.getrandbits(1) << 31
        infinity = POS_INF | sign
        finite = random_word(generator, 100, 160)
        pairs = [
            (infinity, finite),
            (infinity, random_word(generator, 230, 254)),
            (infinity, infinity),
            (infinity, infinity ^ 0x80000000),
            (finite, infinity),
            (infinity, sign),
            (infinity, generator.getrandbits(23) | sign),
            (infinity, NAN),
            (NAN, infinity),
            (infinity, finite),
            (infinity, 0x7F7FFFFF | sign),
            (finite, finite),
        ]
        parts[high].elements[index], parts[low].elements[index] = pairs[pattern]
    return parts


# merge cases

def merge_cases(generator):
    cases = []

    def add(parts):
        cases.append(parts)

    def part(maximum, total, elements=None):
        if elements is None:
            elements = random_elements(generator)
        return Partial(maximum, total, elements)

    garbage = [random_word(generator, 0, 255) for _ in range(ROW_ELEMENTS)]

    # unsplit rows
    for _ in range(16):
        add(realistic_parts(generator, 1))
    add([part(NEG_INF, random_sum(generator), garbage)])
    add([part(NEG_INF, 0, [0] * ROW_ELEMENTS)])
    for total in (0x00000000, 0x80000000, 0x00000001, 0x807FFFFF):
        add([part(fp(3.0), total)])
    for total in (fp(-7.5), POS_INF, 0xFF800000, NAN, 0xFF812345, fp(1e-30), fp(3e38),
                  0x00800000, 0x7F7FFFFF):
        add([part(fp(1.5), total)])
    for maximum in (NAN, POS_INF, 0x00000001, 0x80000000, 0xFF800001):
        add([part(maximum, fp(2.0))])

    # element specials in an unsplit row
    specials = [POS_INF, 0xFF800000, NAN, 0x7F800001, 0xFFFFFFFF, 0x00000001,
                0x807FFFFF, 0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, 0,
                0x80000000, fp(1.0), fp(-1.0), 0x00FFFFFF]
    elements = (specials * 8)[:ROW_ELEMENTS]
    for total in (fp(1.0), fp(0.5), fp(3.0), fp(1e-30), fp(1e30), 0x00800000):
        add([part(fp(0.0), total, list(elements))])

    # realistic split rows
    for count in (2, 3, 4):
        for _ in range(30):
            add(realistic_parts(generator, count))

    # ties of maxima
    for count in (2, 3, 4):
        parts = realistic_parts(generator, count)
        for item in parts:
            item.maximum = parts[0].maximum
        add(parts)
    parts = realistic_parts(generator, 3)
    parts[2].maximum = parts[0].maximum
    add(parts)
    parts = realistic_parts(generator, 2)
    parts[0].maximum, parts[1].maximum = 0x00000000, 0x80000000
    add(parts)
    parts = realistic_parts(generator, 2)
    parts[0].maximum, parts[1].maximum = 0x80000000, 0x00000001
    add(parts)
    parts = realistic_parts(generator, 3)
    parts[0].maximum, parts[1].maximum, parts[2].maximum = 0x00000005, 0x80000000, fp(1e-30)
    add(parts)

    # empty parts
    for count in (2, 3, 4):
        for position in range(count):
            parts = realistic_parts(generator, count)
            parts[position] = part(NEG_INF, random_sum(generator), list(garbage))
            add(parts)
        add([part(NEG_INF, random_sum(generator), list(garbage)) for _ in range(count)])
        parts = [part(NEG_INF, 0, [0] * ROW_ELEMENTS) for _ in range(count)]
        parts[-1] = realistic_parts(generator, 1)[0]
        add(parts)

    # zero sums
    parts = realistic_parts(generator, 2)
    parts[1].maximum = parts[0].maximum
    parts[1].total = parts[0].total ^ 0x80000000
    add(parts)
    parts = realistic_parts(generator, 2)
    parts[0].total, parts[1].total = 0, 0x80000000
    add(parts)
    parts = realistic_parts(generator, 3)
    for item in parts:
        item.total = 0x80000000
    add(parts)
    parts = realistic_parts(generator, 2)
    parts[0].total, parts[1].total = 0x00000001, 0x80000003
    add(parts)

    # maxima far apart, g at its limits
    for difference in (87.0, 87.3, 87.33, 87.34, 88.0, 100.0, 1e6, 1e-6, 2.0 ** -30):
        parts = realistic_parts(generator, 2)
        parts[1].maximum = fp(10.0 - difference)
        parts[0].maximum = fp(10.0)
        add(parts)
        parts = realistic_parts(generator, 2)
        parts[0].maximum = fp(-5.0 - difference)
        parts[1].maximum = fp(-5.0)
        add(parts)

    # infinities
    parts = realistic_parts(generator, 2)
    parts[1].maximum = POS_INF
    add(parts)
    parts = realistic_parts(generator, 2)
    parts[0].maximum = parts[1].maximum = POS_INF
    add(parts)
    parts = realistic_parts(generator, 3)
    parts[0].maximum = fp(-1e30)
    parts[1].maximum = fp(1e30)
    add(parts)
    parts = realistic_parts(generator, 2)
    parts[0].total = POS_INF
    add(parts)
    parts = realistic_parts(generator, 2)
    parts[1].elements[5] = POS_INF
    parts[1].elements[6] = 0xFF800000
    parts[0].elements[6] = POS_INF
    add(parts)
    parts = realistic_parts(generator, 2)
    parts[0].maximum, parts[1].maximum = fp(200.0), fp(0.0)
    parts[1].elements[9] = POS_INF
    add(parts)
    parts = realistic_parts(generator, 2)
    for index in range(0, ROW_ELEMENTS, 2):
        parts[0].elements[index] = 0x7F7FFFFF
        parts[1].elements[index] = 0x7F7FFFFF
    parts[1].maximum = parts[0].maximum
    add(parts)

    # NaN
    parts = realistic_parts(generator, 2)
    parts[0].maximum = NAN
    add(parts)
    parts = realistic_parts(generator, 2)
    parts[1].maximum = 0xFFC00001
    add(parts)
    parts = realistic_parts(generator, 3)
    parts[1].total = 0x7F800001
    add(parts)
    parts = realistic_parts(generator, 2)
    parts[0].elements[0] = NAN
    parts[1].elements[127] = 0xFFFFFFFF
    add(parts)

    # subnormal inputs
    parts = realistic_parts(generator, 2)
    for item in parts:
        for index in range(0, ROW_ELEMENTS, 3):
            item.elements[index] = generator.getrandbits(1) << 31 | generator.getrandbits(23)
    add(parts)
    parts = realistic_parts(generator, 2)
    parts[1].total = 0x00400000
    add(parts)
    parts = realistic_parts(generator, 2)
    parts[0].maximum, parts[1].maximum = 0x00000001, fp(-3.0)
    add(parts)

    # results at the edges of the range
    parts = realistic_parts(generator, 2)
    parts[1].maximum = parts[0].maximum
    parts[0].total, parts[1].total = fp(4096.0), fp(4096.0)
    for item in parts:
        item.elements = [random_word(generator, 1, 4) for _ in range(ROW_ELEMENTS)]
    add(parts)
    parts = realistic_parts(generator, 2)
    parts[0].total = parts[1].total = fp(1e-20)
    for item in parts:
        item.elements = [random_word(generator, 250, 254) for _ in range(ROW_ELEMENTS)]
    add(parts)

    # adder corners in every lane
    for arriving_high in (False, True):
        add(infinity_case(generator, arriving_high))
    for arriving_high in (False, False, True):
        add(cancellation_case(generator, arriving_high))
    for _ in range(2):
        add(carry_case(generator))
    return cases


def merge_words(cases):
    words = []
    for parts in cases:
        words.append(len(parts))
        for index in range(PART_SLOTS):
            if index < len(parts):
                item = parts[index]
                words += [item.maximum, item.total] + list(item.elements)
            else:
                words += [0] * (2 + ROW_ELEMENTS)
        words += merge_parts(parts)
    return words


# exp2 and recip cases

def exp2_inputs(generator):
    words = [0x7FC00000, 0x7F800001, 0x7FFFFFFF, 0xFFFFFFFF, 0xFFC00000,
             0x00000000, 0x80000000, 0x00000001, 0x007FFFFF, 0x80000001, 0x807FFFFF,
             0x3F800000, 0x7F7FFFFF, 0x7F800000, 0xFF800000, 0xFF7FFFFF,
             0xC2FC0000, 0xC2FC0001, 0xC2FBFFFF, 0xC2FE0000, 0xC3000000, 0xC3000001,
             0xC2FA0000, 0x80800000, 0x80800001, 0xBF800000, 0xBF000000]

    # T near -1, where the ceiling matters
    for biased in range(100, 134):
        for fraction in (0, 1, 0x400000, 0x7FFFFE, 0x7FFFFF):
            words.append(0x80000000 | biased << 23 | fraction)

    # every integer, table points and their neighbours
    for whole in range(1, 127):
        words.append(fp(-float(whole)))
    for k in range(64):
        t = fp(-1.0 + k / 64.0)
        words += [t, t + 1, t - 1]
        t = fp(-100.0 + k / 64.0)
        words += [t, t + 1, t - 1]

    # even spread and random values
    for _ in range(1500):
        words.append(fp(-generator.uniform(0.0, 126.0)))
    for _ in range(800):
        words.append(fp(-(2.0 ** generator.uniform(-30.0, 6.977))))
    for _ in range(300):
        words.append(generator.getrandbits(32))
    return words


def recip_inputs(generator):
    words = [0x7FC00000, 0x7F800001, 0xFFFFFFFF, 0x00000000, 0x80000000,
             0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000, 0x3F800000, 0xBF800000,
             0x3FFFFFFF, 0x00800000, 0x80800000, 0x00FFFFFF, 0x7F7FFFFF, 0xFF7FFFFF]

    # exponents at the flush edge and every power of two
    for biased in range(1, 255):
        words.append(biased << 23)
    for biased in (1, 2, 126, 127, 128, 251, 252, 253, 254):
        for fraction in (0, 1, 0x400000, 0x7FFFFF):
            words += [biased << 23 | fraction, 0x80000000 | biased << 23 | fraction]

    # significands near 2, where the estimate falls below 2^23
    for fraction in (0x7FFF00, 0x7FFF01, 0x7FFF80, 0x7FFFC0, 0x7FFFFE):
        words += [127 << 23 | fraction, 251 << 23 | fraction, 252 << 23 | fraction,
                  0x80000000 | 1 << 23 | fraction]

    # table boundaries
    for k in range(64):
        words += [0x3F800000 | k << 17, 0x3F800000 | (k << 17) + 0x1FFFF,
                  0x45000000 | k << 17 | 0x10000]

    # realistic sums and random words
    for _ in range(1800):
        words.append(generator.randint(127, 139) << 23 | generator.getrandbits(23))
    for _ in range(600):
        words.append(generator.getrandbits(32))
    return words


# descriptor and item cases

def random_item(generator):
    kind = generator.randrange(6)
    reserved = generator.getrandbits(38) if generator.random() < 0.3 else 0
    slot = generator.getrandbits(6)
    sequence = generator.getrandbits(16)
    if kind == 0:
        # decode at the last key
        kv_length = generator.randint(1, 8192)
        kv_start = generator.randint(0, 65536 - kv_length)
        return WorkItem(sequence, kv_start + kv_length - 1, 1, kv_start, kv_length,
                        slot, False, generator.getrandbits(3), reserved)
    if kind == 1:
        # split decode, keys on either side of the query
        parts = generator.randint(2, 4)
        kv_length = generator.randint(1, 4096)
        kv_start = generator.randint(0, 65536 - kv_length)
        position = generator.randint(max(0, kv_start - 100), min(65535, kv_start + kv_length + 100))
        return WorkItem(sequence, position, 1, kv_start, kv_length, slot, True, parts, reserved)
    if kind == 2:
        # prefill chunk over its own keys
        chunk = generator.choice([generator.randint(1, 16), generator.randint(17, 100),
                                  generator.randint(100, 600)])
        query_start = generator.randint(0, 60000)
        kv_start = generator.randint(0, query_start)
        return WorkItem(sequence, query_start, chunk, kv_start,
                        query_start + chunk - kv_start, slot, False,
                        generator.getrandbits(3), reserved)
    if kind == 3:
        # keys start inside the chunk, early rows below KV start
        chunk = generator.randint(2, 80)
        query_start = generator.randint(0, 60000)
        kv_start = query_start + generator.randint(1, chunk + 20)
        kv_length = generator.randint(1, 300)
        return WorkItem(sequence, query_start, chunk, kv_start, kv_length, slot, False,
                        generator.getrandbits(3), reserved)
    if kind == 4:
        # keys end inside the chunk, late rows clamped
        chunk = generator.randint(2, 80)
        query_start = generator.randint(0, 60000)
        kv_end = query_start + generator.randint(0, chunk - 1)
        kv_start = generator.randint(0, kv_end)
        return WorkItem(sequence, query_start, chunk, kv_start, kv_end - kv_start + 1,
                        slot, False, generator.getrandbits(3), reserved)

    # anything within the contract
    chunk = generator.randint(1, 200)
    query_start = generator.randint(0, 65536 - chunk)
    kv_length = generator.randint(1, 65535)
    kv_start = generator.randint(0, 65536 - kv_length)
    return WorkItem(sequence, query_start, chunk, kv_start, kv_length, slot, False,
                    generator.getrandbits(3), reserved)


def edge_items():
    return [
        WorkItem(1, 0, 1, 0, 1),
        WorkItem(2, 0, 16, 0, 16),
        WorkItem(3, 0, 17, 0, 17),
        WorkItem(4, 100, 16, 0, 50),
        WorkItem(5, 65535, 1, 0, 65535, 63, True, 4),
        WorkItem(6, 65520, 16, 0xFFFF, 1),
        WorkItem(7, 65500, 36, 65000, 536, 0, False, 0, (1 << 38) - 1),
        WorkItem(8, 0, 65535, 0, 65535),
        WorkItem(9, 1000, 40, 2000, 10),
        WorkItem(10, 5000, 33, 1000, 3990),
        WorkItem(0xFFFF, 0xFFF0, 16, 0xFFF0, 16, 0x3F, False, 7),
        WorkItem(12, 300, 1, 301, 5, 17, True, 2),
        WorkItem(13, 300, 1, 200, 50, 18, True, 3),
    ]


def bad_items():
    return [
        WorkItem(20, 0, 0, 0, 1),
        WorkItem(21, 0, 1, 0, 0),
        WorkItem(22, 0, 0, 0, 0),
        WorkItem(23, 0, 2, 0, 10, 4, True, 2),
        WorkItem(24, 0, 17, 0, 10, 4, True, 3),
        WorkItem(25, 0, 0, 0, 10, 4, True, 2),
        WorkItem(26, 5, 1, 0, 10, 4, True, 0),
        WorkItem(27, 5, 1, 0, 10, 4, True, 1),
        WorkItem(28, 5, 1, 0, 10, 4, True, 5),
        WorkItem(29, 5, 1, 0, 10, 4, True, 6),
        WorkItem(30, 5, 1, 0, 10, 4, True, 7),
        WorkItem(31, 5, 20, 0, 0, 4, False, 7),
    ]


def chosen_tiles(item, generator):
    count = item.tile_count()
    if count <= 6:
        return range(count)
    picks = {0, 1, count - 2, count - 1}
    while len(picks) < 6:
        picks.add(generator.randrange(count))
    return sorted(picks)


def split_words(value, count):
    return [(value >> (32 * index)) & 0xFFFFFFFF for index in range(count)]


def descriptor_words(items, generator):
    words = []
    for item in items:
        for index in chosen_tiles(item, generator):
            words += split_words(item.pack(), 4)
            words.append(index)
            words += split_words(cut_tile(item, index).pack(), 6)
    return words


def item_words(items):
    words = []
    for item in items:
        words += split_words(item.pack(), 4)
        verdict = int(item.bad()) | int(item.long()) << 1 | item.tile_count() << 16
        words.append(verdict)
    return words


def write_hex(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%08x\n" % word)
    print("wrote %s, %d words" % (path, len(words)), flush=True)


def main():
    parser = argparse.ArgumentParser()
    here = os.path.dirname(os.path.abspath(__file__))
    parser.add_argument("--out", default=os.path.join(here, "..", "tests", "cases"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    def out(name):
        return os.path.join(arguments.out, name)

    # merge
    generator = random.Random(SEED)
    cases = merge_cases(generator)
    write_hex(out("merge_cases.hex"), merge_words(cases))
    print("  %d merge cases" % len(cases))

    # exp2 and recip
    generator = random.Random(SEED + 1)
    words = []
    for word in exp2_inputs(generator):
        words += [word, exp2(word)]
    write_hex(out("exp2_cases.hex"), words)
    generator = random.Random(SEED + 2)
    words = []
    for word in recip_inputs(generator):
        words += [word, recip(word)]
    write_hex(out("recip_cases.hex"), words)

    # descriptors and item verdicts
    generator = random.Random(SEED + 3)
    items = edge_items() + [random_item(generator) for _ in range(300)]
    assert not any(item.bad() for item in items)
    write_hex(out("descriptor_cases.hex"), descriptor_words(items, generator))
    write_hex(out("item_cases.hex"), item_words(items[:40] + bad_items()))


if __name__ == "__main__":
    main()
