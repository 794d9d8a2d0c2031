Merge arithmetic
================

The tile combines the partial results of one attention row by log-sum-exp and
normalizes the final row. Every operation below is defined to the bit, so the
reference model, the testbench and the RTL can compare every result exactly.

Number format
-------------

All values are IEEE 754 binary32 (FP32), with these rules:

* A subnormal input is read as a zero of the same sign.
* A result is rounded to nearest, ties to even, as if the exponent range were
  unbounded. If the rounded magnitude is below 2^-126 the result is a zero with
  the sign of the exact result. If it is above the largest finite value the
  result is an infinity.
* An exact zero sum is +0, unless both addends are -0. A product's sign is the
  exclusive OR of the operands' signs.
* Any NaN result is the quiet NaN 0x7FC00000. Infinity minus infinity and zero
  times infinity give it.
* ``a > b`` is the IEEE comparison after the subnormal rule, false when either
  is a NaN, and -0 equals +0.

``add``, ``mul`` and ``sub(a, b) = add(a, -b)`` below follow these rules.

Merge of two partials
---------------------

A partial is a row of 128 elements ``O``, a maximum ``m`` and a sum ``l``. A
partial whose ``m`` is minus infinity (0xFF800000) is empty. For the stored
partial ``a`` and the arriving partial ``b``:

#. If ``b`` is empty, the result is ``a``, unchanged.
#. Else if ``a`` is empty, the result is ``b``, unchanged.
#. Else let ``hi`` be ``b`` if ``m_b > m_a``, and ``a`` otherwise, and ``lo`` the
   other one. Then

   * ``g = exp2(mul(sub(m_lo, m_hi), LOG2E))`` with ``LOG2E`` = 0x3FB8AA3B,
   * ``m = m_hi``,
   * ``l = add(l_hi, mul(g, l_lo))``,
   * ``O[i] = add(O_hi[i], mul(g, O_lo[i]))`` for every element i.

The first part of a split row to arrive is stored unchanged.

Normalization
-------------

A row leaves as ``mul(O[i], r)`` with ``r = recip(l)``, for every element i.
An unsplit row uses its own ``O`` and ``l``; a split row uses the result of its
last merge. If ``l`` is a zero after the subnormal rule, or the row is empty, every
element leaves as +0 (0x00000000).

Exponent
--------

``exp2(t)`` approximates 2^t for t at most 0:

#. A NaN gives 0x7FC00000. Any ``t`` of 0 or more, -0 included, gives 1.0
   (0x3F800000). Any ``t`` below -126.0, minus infinity included, gives +0.
#. Otherwise form the integer ``T = floor(t * 65536)`` exactly from the FP32
   value. With ``t = -(M * 2^(E-150))``, where ``M`` is the 24-bit significand
   with its leading one and ``E`` the biased exponent, this is
   ``T = -(M << (E-134))`` for ``E`` of 134 or more, and
   ``T = -ceil(M / 2^(134-E))`` below that, which is -1 once ``134-E`` exceeds 24.
#. Split ``T = 65536 * n + f`` with ``0 <= f < 65536``, so ``n`` lies in -126 to
   -1. Let ``k = f >> 10`` and ``j = f & 1023``.
#. The table ``X[k] = floor(2^23 * 2^(k/64) + 0.5)`` for k from 0 to 64 gives
   ``X[0] = 2^23`` and ``X[64] = 2^24``. The significand is
   ``S = X[k] + floor((X[k+1] - X[k]) * j / 1024)``.
#. The result has sign 0, biased exponent ``n + 127`` and fraction
   ``S - 2^23``.

The largest relative error against 2^t is 1.471e-5 (about 2^-16). The error
depends on ``t`` only through ``f`` and the place of ``t`` within its step of
2^-16, so the model takes it over all 65,536 values of ``f``. A sweep of four
million values of ``t`` from -126 to 0 gives the same figure.

Reciprocal
----------

``recip(l)``:

#. A NaN gives 0x7FC00000, a zero gives +infinity (unused, see
   `Normalization`_), and an infinity gives a zero of its sign.
#. Otherwise let ``M`` be the 24-bit significand with its leading one, ``E`` the
   biased exponent and ``s`` the sign, and ``k = (M >> 17) & 63``.
#. ``R = floor(2^31 / (2k + 129))``, ``P = M * R``, ``D = 2^48 - P`` and
   ``Y = (R * D) >> 47``, all on unsigned integers.
#. If ``Y`` is at least 2^23, the biased exponent is ``253 - E`` and the
   fraction ``Y - 2^23``. Otherwise the biased exponent is ``252 - E`` and the
   fraction ``2Y - 2^23``.
#. A biased exponent of 0 or less gives a zero of sign ``s``; else the result has
   sign ``s``.

This is one Newton step from a 64-entry table, and it never rounds up. The
largest relative error against 1/l is 6.014e-5 (about 2^-14), measured by the
model over all 2^23 significands.
