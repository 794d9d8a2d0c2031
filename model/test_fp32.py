"""FP32 arithmetic, exp2 and recip"""

import math
import os
import random
import struct
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from accuracy import exp2_bound, exp2_sweep, recip_sweep
from fp32 import (NAN, NEG_INF, ONE, POS_INF, add, exp2, from_float, greater,
                  mul, recip, sub, to_float)

try:
    import numpy
except ImportError:
    numpy = None

# measured figures quoted in the arithmetic document
EXP2_ERROR = "1.471e-05"
RECIP_ERROR = "6.014e-05"


def ieee_single(value):
    """Round a double to FP32 the IEEE way; None on overflow"""
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return None


def normal(word):
    exponent = (word >> 23) & 0xFF
    return 0 < exponent < 255


def random_normal(generator, low=1, high=254):
    return (generator.getrandbits(1) << 31 | generator.randint(low, high) << 23
            | generator.getrandbits(23))


def operand_pairs(generator, count):
    """Random normal pairs, many with nearby exponents so sums cancel"""
    for index in range(count):
        a = random_normal(generator)
        if index % 3 == 0:
            b = random_normal(generator)
        else:
            exponent = max(1, min(254, ((a >> 23) & 0xFF) + generator.randint(-30, 30)))
            b = generator.getrandbits(1) << 31 | exponent << 23 | generator.getrandbits(23)
        yield a, b


class CrossCheck(unittest.TestCase):
    """add, sub and mul against IEEE single precision where no subnormal occurs"""

    def check_operation(self, operation, exact, count=40000):
        generator = random.Random(7)
        compared = 0
        for a, b in operand_pairs(generator, count):
            expected = ieee_single(exact(to_float(a), to_float(b)))
            if expected is None or not normal(expected):
                continue
            got = operation(a, b)
            self.assertEqual(got, expected, "0x%08X 0x%08X" % (a, b))
            compared += 1
        print("  %s: %d pairs agree with IEEE" % (operation.__name__, compared), flush=True)
        self.assertGreater(compared, count // 2)

    def test_add(self):
        # a double sum of two singles rounds once to the correct single
        self.check_operation(add, lambda x, y: x + y)

    def test_sub(self):
        self.check_operation(sub, lambda x, y: x - y)

    def test_mul(self):
        self.check_operation(mul, lambda x, y: x * y)

    @unittest.skipIf(numpy is None, "numpy not installed")
    def test_numpy(self):
        generator = random.Random(11)
        pairs = list(operand_pairs(generator, 20000))
        left = numpy.array([a for a, _ in pairs], dtype=numpy.uint32).view(numpy.float32)
        right = numpy.array([b for _, b in pairs], dtype=numpy.uint32).view(numpy.float32)
        with numpy.errstate(all="ignore"):
            sums = (left + right).view(numpy.uint32)
            products = (left * right).view(numpy.uint32)
        compared = 0
        for (a, b), total, product in zip(pairs, sums, products):
            if normal(int(total)) or (int(total) & 0x7FFFFFFF) == POS_INF:
                self.assertEqual(add(a, b), int(total))
                compared += 1
            if normal(int(product)) or (int(product) & 0x7FFFFFFF) == POS_INF:
                self.assertEqual(mul(a, b), int(product))
                compared += 1
        print("  numpy: %d results agree" % compared, flush=True)


class Corners(unittest.TestCase):

    def test_rounding(self):
        one = ONE
        self.assertEqual(add(one, 0x33800000), one)
        self.assertEqual(add(one, 0x34400000), 0x3F800002)
        self.assertEqual(add(0x3F800001, 0x33800000), 0x3F800002)
        self.assertEqual(add(one, 0x33800001), 0x3F800001)
        self.assertEqual(mul(0x3F800001, 0x3F800001), 0x3F800002)
        self.assertEqual(mul(0x3FC00000, 0x3F800003), 0x3FC00004)
        self.assertEqual(mul(0x3FC00000, 0x3F800001), 0x3FC00002)
        self.assertEqual(sub(one, 0x33800000), 0x3F7FFFFF)

    def test_signed_zero(self):
        self.assertEqual(add(0x80000000, 0x80000000), 0x80000000)
        self.assertEqual(add(0x80000000, 0x00000000), 0x00000000)
        self.assertEqual(add(0x00000000, 0x80000000), 0x00000000)
        self.assertEqual(add(from_float(2.5), from_float(-2.5)), 0)
        self.assertEqual(add(from_float(-2.5), from_float(2.5)), 0)
        self.assertEqual(sub(0x80000000, 0x00000000), 0x80000000)
        self.assertEqual(mul(0x80000000, from_float(3.0)), 0x80000000)
        self.assertEqual(mul(0x80000000, 0x80000000), 0)
        self.assertEqual(add(0x80000000, from_float(-4.0)), from_float(-4.0))

    def test_subnormal_inputs(self):
        self.assertEqual(add(0x00000001, 0x00000001), 0)
        self.assertEqual(add(0x80000001, 0x80000001), 0x80000000)
        self.assertEqual(add(0x807FFFFF, 0x80000000), 0x80000000)
        self.assertEqual(add(0x00400000, from_float(1.0)), from_float(1.0))
        self.assertEqual(mul(0x00400000, from_float(1e30)), 0)
        self.assertEqual(mul(0x80400000, from_float(4.0)), 0x80000000)
        self.assertEqual(mul(0x00000001, POS_INF), NAN)

    def test_flush_after_rounding(self):
        # exact results below 2^-126 flush with their sign
        self.assertEqual(mul(0x00800000, 0x3F000000), 0)
        self.assertEqual(mul(0x80800000, 0x3F7FFFFF), 0x80000000)
        self.assertEqual(sub(0x00800001, 0x00800000), 0)
        self.assertEqual(sub(0x80800000, 0x80800001), 0)
        self.assertEqual(sub(0x80800001, 0x80800000), 0x80000000)

        # a product just below 2^-126 that rounds up to it is kept
        found = None
        for x in range((1 << 23) + 1, (1 << 23) + 4000):
            y = -(-((1 << 47) - (1 << 22)) // x)
            if x * y < (1 << 47) and y < (1 << 24):
                found = x, y
                break
        self.assertIsNotNone(found)
        x, y = found
        a = 126 << 23 | (x - (1 << 23))
        b = 1 << 23 | (y - (1 << 23))
        self.assertEqual(mul(a, b), 0x00800000)
        self.assertEqual(mul(a | 1 << 31, b), 0x80800000)

    def test_overflow(self):
        largest = 0x7F7FFFFF
        self.assertEqual(mul(largest, 0x40000000), POS_INF)
        self.assertEqual(mul(largest, 0xC0000000), NEG_INF)
        self.assertEqual(add(largest, 0x73800000), POS_INF)
        self.assertEqual(add(largest, 0x73000000), POS_INF)
        self.assertEqual(add(largest, 0x72FFFFFF), largest)
        self.assertEqual(add(largest | 1 << 31, 0xF3800000), NEG_INF)

    def test_infinity_and_nan(self):
        self.assertEqual(add(POS_INF, NEG_INF), NAN)
        self.assertEqual(sub(POS_INF, POS_INF), NAN)
        self.assertEqual(add(POS_INF, POS_INF), POS_INF)
        self.assertEqual(add(NEG_INF, from_float(1e38)), NEG_INF)
        self.assertEqual(mul(POS_INF, 0x80000000), NAN)
        self.assertEqual(mul(NEG_INF, from_float(-2.0)), POS_INF)
        self.assertEqual(add(0xFFC00001, ONE), NAN)
        self.assertEqual(mul(0x7F800001, 0), NAN)
        self.assertEqual(add(NAN, POS_INF), NAN)

    def test_compare(self):
        self.assertFalse(greater(0, 0x80000000))
        self.assertFalse(greater(0x80000000, 0))
        self.assertFalse(greater(0x00000001, 0))
        self.assertFalse(greater(0x00000001, 0x80000005))
        self.assertTrue(greater(0x00800000, 0x007FFFFF))
        self.assertTrue(greater(from_float(-1.0), from_float(-2.0)))
        self.assertFalse(greater(from_float(-2.0), from_float(-1.0)))
        self.assertTrue(greater(POS_INF, 0x7F7FFFFF))
        self.assertTrue(greater(from_float(-1e38), NEG_INF))
        self.assertFalse(greater(NAN, NEG_INF))
        self.assertFalse(greater(POS_INF, NAN))
        self.assertFalse(greater(ONE, ONE))


class Exp2(unittest.TestCase):

    def test_ranges(self):
        for word in (NAN, 0x7F800001, 0xFFFFFFFF):
            self.assertEqual(exp2(word), NAN)
        for word in (0, 0x80000000, 0x80000001, 0x807FFFFF, 0x00000001, ONE, POS_INF):
            self.assertEqual(exp2(word), ONE)
        for word in (0xC2FC0001, 0xC3000000, NEG_INF, 0xFF7FFFFF):
            self.assertEqual(exp2(word), 0)
        self.assertEqual(exp2(0xC2FC0000), 0x00800000)

    def test_powers_and_table(self):
        for whole in range(1, 127):
            self.assertEqual(exp2(from_float(-float(whole))), (127 - whole) << 23)
        self.assertEqual(exp2(from_float(-0.5)), 0x3F3504F3)
        self.assertEqual(exp2(0x80800000), 0x3F7FFF4F)

    def test_scaled_input(self):
        # T = floor(t * 65536) against exact fractions
        generator = random.Random(3)
        for _ in range(3000):
            word = 0x80000000 | generator.randint(90, 133) << 23 | generator.getrandbits(23)
            value = Fraction(to_float(word))
            if value < -126:
                continue
            scaled = math.floor(value * 65536)
            whole, part = scaled >> 16, scaled & 0xFFFF
            result = exp2(word)
            self.assertEqual(result >> 23, whole + 127)
            lower = Fraction(2) ** Fraction(part, 65536) if part else 1
            significand = Fraction((result & 0x7FFFFF) | 1 << 23, 1 << 23)
            self.assertLess(abs(float(significand) / float(lower) - 1), 1.5e-5)

    def test_error(self):
        bound = exp2_bound()
        worst, where = exp2_sweep(100000)
        print("  exp2: bound %.4g, sweep %.4g at t = %r" % (bound, worst, where), flush=True)
        self.assertEqual("%.3e" % bound, EXP2_ERROR)
        self.assertLessEqual(worst, bound)
        self.assertGreater(worst, 0.99 * bound)


class Recip(unittest.TestCase):

    def test_specials(self):
        self.assertEqual(recip(NAN), NAN)
        self.assertEqual(recip(0xFF800001), NAN)
        self.assertEqual(recip(0), POS_INF)
        self.assertEqual(recip(0x80000000), POS_INF)
        self.assertEqual(recip(0x807FFFFF), POS_INF)
        self.assertEqual(recip(POS_INF), 0)
        self.assertEqual(recip(NEG_INF), 0x80000000)

    def test_exponents(self):
        self.assertEqual(recip(ONE), 0x3F7FFC0F)
        self.assertEqual(recip(0x40000000), 0x3EFFFC0F)
        self.assertEqual(recip(0xC0000000), 0xBEFFFC0F)
        self.assertEqual(recip(0x00800000), 0x7E7FFC0F)
        self.assertEqual(recip(0x7E000000), 0x007FFC0F | 1 << 23)
        self.assertEqual(recip(0x7E800000), 0)
        self.assertEqual(recip(0xFF7FFFFF), 0x80000000)
        self.assertEqual(recip(0x3FFFFFFF), 0x3EFFFEFE)
        self.assertEqual(recip(0x7DFFFFFF), 0x007FFEFE | 1 << 23)

    def test_never_above(self):
        generator = random.Random(5)
        for _ in range(20000):
            word = generator.randint(1, 252) << 23 | generator.getrandbits(23)
            result = recip(word)
            self.assertLessEqual(Fraction(to_float(result)) * Fraction(to_float(word)), 1)

    def test_error(self):
        worst, where = recip_sweep(61)
        print("  recip: sampled %.4g at 0x%08X" % (worst, where), flush=True)
        self.assertEqual("%.3e" % worst, RECIP_ERROR)


if __name__ == "__main__":
    unittest.main()
