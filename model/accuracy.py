"""Accuracy of exp2 and recip"""

import math
import random
import sys

from fp32 import EXP2_TABLE, exp2, from_float, recip, to_float


def exp2_bound():
    """Largest relative error over every fraction step f of T

    The result depends on t only through T = floor(t * 65536), and a power of
    two scales result and 2^t alike, so 65536 fractions cover the range. Each
    step is checked at both ends of its interval of t.
    """
    worst = 0.0
    table = EXP2_TABLE
    for part in range(65536):
        k, j = part >> 10, part & 1023
        significand = table[k] + (((table[k + 1] - table[k]) * j) >> 10)
        result = significand / 2 ** 23
        for end in (part, part + 1):
            exact = 2.0 ** (end / 65536)
            worst = max(worst, abs(result - exact) / exact)
    return worst


def exp2_sweep(points, seed=1):
    """Largest relative error of exp2 over a sweep of t in [-126, 0]"""
    generator = random.Random(seed)
    worst, where = 0.0, 0.0
    for index in range(points):
        # alternate an even grid with values near zero
        if index % 2:
            t = -126.0 * index / points
        else:
            t = -(2.0 ** generator.uniform(-24, 7))
        word = from_float(max(t, -126.0))
        t = to_float(word)
        exact = 2.0 ** t
        error = abs(to_float(exp2(word)) - exact) / exact
        if error > worst:
            worst, where = error, t
    return worst, where


def recip_sweep(stride=1):
    """Largest relative error of recip over the significands, every stride-th"""
    worst, where = 0.0, 0
    for fraction in range(0, 1 << 23, stride):
        word = 0x3F800000 | fraction
        value = to_float(word)
        error = abs(to_float(recip(word)) * value - 1.0)
        if error > worst:
            worst, where = error, word
    return worst, where


def main():
    points = int(sys.argv[1]) if len(sys.argv) > 1 else 4_000_000

    # exp2, exhaustive bound and sweep
    print("exp2 bound over all steps: %.4g" % exp2_bound(), flush=True)
    worst, where = exp2_sweep(points)
    print("exp2 sweep of %d points: %.4g at t = %r" % (points, worst, where), flush=True)

    # recip over every significand
    worst, where = recip_sweep()
    print("recip over 2^23 significands: %.4g at 0x%08X" % (worst, where))
    print("  (%.2f bits)" % -math.log2(worst))


if __name__ == "__main__":
    main()
