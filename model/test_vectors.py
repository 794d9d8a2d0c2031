"""Vector files in tests/cases"""

import os
import shutil
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

from fp32 import (LOG2E, NEG_INF, add, exp2, exponent_of, greater, is_inf, is_nan, is_zero, mul, recip,
                  sub, unpack)
from gen_vectors import LANES, MAX_LEADING, MERGE_STRIDE, PART_SLOTS
from merge import ROW_ELEMENTS, Partial, merge, merge_parts

CASES = os.path.join(HERE, "..", "tests", "cases")
NAMES = ["merge_cases.hex", "exp2_cases.hex", "recip_cases.hex",
         "descriptor_cases.hex", "item_cases.hex"]


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def join_words(words):
    return sum(word << (32 * index) for index, word in enumerate(words))


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def merge_faults(words):
    faults = []
    if len(words) % MERGE_STRIDE:
        return ["length %d is not a multiple of %d" % (len(words), MERGE_STRIDE)]
    for case in range(len(words) // MERGE_STRIDE):
        record = words[case * MERGE_STRIDE:(case + 1) * MERGE_STRIDE]
        count = record[0]
        if not 1 <= count <= PART_SLOTS:
            faults.append("case %d: %d parts" % (case, count))
            continue
        parts = []
        for index in range(count):
            base = 1 + index * (2 + ROW_ELEMENTS)
            parts.append(Partial(record[base], record[base + 1],
                                 record[base + 2:base + 2 + ROW_ELEMENTS]))
        unused = record[1 + count * (2 + ROW_ELEMENTS):1 + PART_SLOTS * (2 + ROW_ELEMENTS)]
        if any(unused):
            faults.append("case %d: unused part not zero" % case)
        if merge_parts(parts) != record[-ROW_ELEMENTS:]:
            faults.append("case %d: output differs" % case)
    return faults


def pair_faults(words, function):
    return ["word %d" % index for index in range(0, len(words) - 1, 2)
            if function(words[index]) != words[index + 1]]


def descriptor_faults(words):
    """Check each record against the interface tables, not the model"""
    faults = []
    if len(words) % 11:
        return ["length %d is not a multiple of 11" % len(words)]
    for number in range(len(words) // 11):
        record = words[number * 11:(number + 1) * 11]
        item = join_words(record[0:4])
        index = record[4]
        descriptor = join_words(record[5:11])

        # item fields
        sequence = field(item, 15, 0)
        query_start = field(item, 31, 16)
        chunk = field(item, 47, 32)
        kv_start = field(item, 63, 48)
        kv_length = field(item, 79, 64)
        rows = min(16, chunk - 16 * index)
        position = query_start + 16 * index
        last_key = kv_start + kv_length - 1
        limits = [min(position + row, last_key) for row in range(rows)]
        offsets = 0
        for row in range(rows):
            offsets |= (limits[row] - limits[0]) << (4 * row)

        # expected descriptor fields
        expected = [
            (15, 0, sequence), (31, 16, position), (47, 32, kv_start),
            (63, 48, kv_length), (79, 64, limits[0]), (84, 80, rows),
            (90, 85, field(item, 85, 80)), (91, 91, field(item, 86, 86)),
            (94, 92, field(item, 89, 87)), (95, 95, int(chunk > 16)),
            (159, 96, offsets), (175, 160, index),
            (176, 176, int(16 * (index + 1) >= chunk)), (191, 177, 0),
        ]
        for high, low, value in expected:
            if field(descriptor, high, low) != value:
                faults.append("record %d: bits [%d:%d]" % (number, high, low))
    return faults


def merge_parts_of(words):
    """Parts of every merge case, as lists of partials"""
    cases = []
    for case in range(len(words) // MERGE_STRIDE):
        record = words[case * MERGE_STRIDE:(case + 1) * MERGE_STRIDE]
        parts = []
        for index in range(record[0]):
            base = 1 + index * (2 + ROW_ELEMENTS)
            parts.append(Partial(record[base], record[base + 1],
                                 list(record[base + 2:base + 2 + ROW_ELEMENTS])))
        cases.append(parts)
    return cases


def binade(magnitude, power):
    return magnitude.bit_length() - 1 + power


def adder_corners(high, low):
    """Corners that one element addition of a merge reaches, high being the higher part's word"""
    corners = set()
    if is_inf(high) and not (is_inf(low) or is_nan(low)):
        corners.add("infinite high")
    if is_zero(high) or is_zero(low) or exponent_of(high) == 0xFF or exponent_of(low) == 0xFF:
        return corners

    # exact sum against the larger operand and the rounded result
    sign_high, mant_high, pow_high = unpack(high)
    sign_low, mant_low, pow_low = unpack(low)
    bottom = min(pow_high, pow_low)
    total = ((-1) ** sign_high * (mant_high << (pow_high - bottom))
             + (-1) ** sign_low * (mant_low << (pow_low - bottom)))
    if total == 0:
        return corners
    exact = binade(abs(total), bottom)
    larger = max(binade(mant_high, pow_high), binade(mant_low, pow_low))
    if sign_high != sign_low and larger > exact:
        corners.add(("leading", larger - exact))
    result = add(high, low)
    if 0 < exponent_of(result) < 0xFF and exponent_of(result) - 127 > exact:
        corners.add("carry")
    return corners


def lane_corners(words):
    """Adder corners reached in each merge lane, element i going to lane i mod LANES"""
    lanes = [set() for _ in range(LANES)]
    for parts in merge_parts_of(words):
        stored = parts[0]
        for arriving in parts[1:]:
            if not (stored.empty() or arriving.empty()):
                if greater(arriving.maximum, stored.maximum):
                    high, low = arriving, stored
                else:
                    high, low = stored, arriving
                scale = exp2(mul(sub(low.maximum, high.maximum), LOG2E))
                for index in range(ROW_ELEMENTS):
                    lanes[index % LANES] |= adder_corners(high.elements[index],
                                                          mul(scale, low.elements[index]))
            stored = merge(stored, arriving)
    return lanes


def missing_corners(words):
    wanted = {"infinite high", "carry"} | {("leading", count) for count in range(1, MAX_LEADING + 1)}
    return ["lane %d: %s" % (lane, sorted(wanted - reached, key=str))
            for lane, reached in enumerate(lane_corners(words)) if wanted - reached]


class Files(unittest.TestCase):

    def test_files_present(self):
        for name in NAMES:
            self.assertTrue(os.path.isfile(os.path.join(CASES, name)), name)

    def test_merge(self):
        words = read_hex(os.path.join(CASES, "merge_cases.hex"))
        cases = len(words) // MERGE_STRIDE
        print("  merge_cases.hex: %d cases" % cases, flush=True)
        self.assertGreaterEqual(cases, 150)
        self.assertEqual(merge_faults(words), [])
        counts = {words[case * MERGE_STRIDE] for case in range(cases)}
        self.assertEqual(counts, {1, 2, 3, 4})
        empties = sum(words[case * MERGE_STRIDE + 1] == NEG_INF for case in range(cases))
        self.assertGreater(empties, 3)

    def test_merge_lane_corners(self):
        words = read_hex(os.path.join(CASES, "merge_cases.hex"))
        self.assertEqual(missing_corners(words), [])
        print("  every lane: infinite high operand, carry, leading zeros 1 to %d" % MAX_LEADING,
              flush=True)

    def test_exp2_recip(self):
        for name, function in (("exp2_cases.hex", exp2), ("recip_cases.hex", recip)):
            words = read_hex(os.path.join(CASES, name))
            print("  %s: %d pairs" % (name, len(words) // 2), flush=True)
            self.assertEqual(len(words) % 2, 0)
            self.assertGreater(len(words) // 2, 2000)
            self.assertEqual(pair_faults(words, function), [])

    def test_descriptors(self):
        words = read_hex(os.path.join(CASES, "descriptor_cases.hex"))
        print("  descriptor_cases.hex: %d records" % (len(words) // 11), flush=True)
        self.assertEqual(descriptor_faults(words), [])
        below = 0
        for number in range(len(words) // 11):
            descriptor = join_words(words[number * 11 + 5:number * 11 + 11])
            below += field(descriptor, 79, 64) < field(descriptor, 47, 32)
        self.assertGreater(below, 10)

    def test_items(self):
        words = read_hex(os.path.join(CASES, "item_cases.hex"))
        verdicts = [words[index + 4] for index in range(0, len(words), 5)]
        self.assertGreater(sum(verdict & 1 for verdict in verdicts), 8)
        self.assertTrue(all(verdict >> 16 == 0 for verdict in verdicts if verdict & 1))

    def test_checks_catch_faults(self):
        words = read_hex(os.path.join(CASES, "merge_cases.hex"))
        words[MERGE_STRIDE * 3 - 5] ^= 1
        self.assertEqual(len(merge_faults(words)), 1)
        words = read_hex(os.path.join(CASES, "exp2_cases.hex"))
        words[2001] ^= 1 << 10
        self.assertEqual(len(pair_faults(words, exp2)), 1)
        words = read_hex(os.path.join(CASES, "descriptor_cases.hex"))
        words[11 * 7 + 8] ^= 1 << 5
        self.assertEqual(len(descriptor_faults(words)), 1)

    def test_regenerated_match(self):
        folder = tempfile.mkdtemp()
        try:
            subprocess.run([sys.executable, os.path.join(HERE, "gen_vectors.py"),
                            "--out", folder], check=True, capture_output=True)
            for name in NAMES:
                with open(os.path.join(folder, name)) as fresh, \
                        open(os.path.join(CASES, name)) as kept:
                    self.assertEqual(fresh.read(), kept.read(), "%s is stale" % name)
        finally:
            shutil.rmtree(folder)


if __name__ == "__main__":
    unittest.main()
