"""FP32 arithmetic of the merge datapath"""

NAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
ONE = 0x3F800000
LOG2E = 0x3FB8AA3B
SIGN = 0x80000000


def sign_of(word):
    return word >> 31


def exponent_of(word):
    return (word >> 23) & 0xFF


def fraction_of(word):
    return word & 0x7FFFFF


def is_nan(word):
    return exponent_of(word) == 0xFF and fraction_of(word) != 0


def is_inf(word):
    return exponent_of(word) == 0xFF and fraction_of(word) == 0


def is_zero(word):
    """True for a zero or a subnormal, which reads as zero"""
    return exponent_of(word) == 0


def flush(word):
    """Read a subnormal as a zero of the same sign"""
    if exponent_of(word) == 0:
        return word & SIGN
    return word


def negate(word):
    return word ^ SIGN


def unpack(word):
    """Split a normal word into (sign, 24-bit significand, power of two)"""
    return sign_of(word), fraction_of(word) | 0x800000, exponent_of(word) - 150


def round_pack(sign, magnitude, power):
    """Round sign * magnitude * 2^power to FP32, unbounded exponent, then range rules"""
    if magnitude == 0:
        return sign << 31

    # round to 24 bits, nearest even
    shift = magnitude.bit_length() - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << -shift
    biased = power + shift + 150

    # flush and overflow after rounding
    if biased <= 0:
        return sign << 31
    if biased >= 255:
        return (sign << 31) | POS_INF
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def add(a, b):
    a = flush(a)
    b = flush(b)

    # specials
    if is_nan(a) or is_nan(b):
        return NAN
    if is_inf(a) and is_inf(b):
        return a if a == b else NAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b
    if is_zero(a) and is_zero(b):
        return SIGN if a == SIGN and b == SIGN else 0
    if is_zero(a):
        return b
    if is_zero(b):
        return a

    # exact sum on integers
    sign_a, mant_a, pow_a = unpack(a)
    sign_b, mant_b, pow_b = unpack(b)
    low = min(pow_a, pow_b)
    value_a = (mant_a << (pow_a - low)) * (-1 if sign_a else 1)
    value_b = (mant_b << (pow_b - low)) * (-1 if sign_b else 1)
    total = value_a + value_b
    if total == 0:
        return 0
    return round_pack(1 if total < 0 else 0, abs(total), low)


def sub(a, b):
    return add(a, negate(b))


def mul(a, b):
    a = flush(a)
    b = flush(b)
    sign = sign_of(a) ^ sign_of(b)

    # specials
    if is_nan(a) or is_nan(b):
        return NAN
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return NAN
        return (sign << 31) | POS_INF
    if is_zero(a) or is_zero(b):
        return sign << 31

    _, mant_a, pow_a = unpack(a)
    _, mant_b, pow_b = unpack(b)
    return round_pack(sign, mant_a * mant_b, pow_a + pow_b)


def order_key(word):
    """Integer that orders non-NaN words as their values, both zeros equal"""
    word = flush(word)
    if is_zero(word):
        return 0
    magnitude = word & 0x7FFFFFFF
    return -magnitude if sign_of(word) else magnitude


def greater(a, b):
    """IEEE a > b after the subnormal rule"""
    a = flush(a)
    b = flush(b)
    if is_nan(a) or is_nan(b):
        return False
    return order_key(a) > order_key(b)


def exp2_table():
    """X[k] = floor(2^23 * 2^(k/64) + 0.5), k = 0 to 64, exact on integers"""
    table = []
    for k in range(65):
        # floor(2^(24 + k/64)) by integer 64th root, then halve with rounding
        target = 1 << (24 * 64 + k)
        low, high = 1 << 24, 1 << 25
        while high - low > 1:
            middle = (low + high) // 2
            if middle ** 64 <= target:
                low = middle
            else:
                high = middle
        table.append((low + 1) // 2)
    return table


EXP2_TABLE = exp2_table()


def exp2(t):
    t = flush(t)

    # range rules
    if is_nan(t):
        return NAN
    if sign_of(t) == 0 or is_zero(t):
        return ONE
    if greater(0xC2FC0000, t):
        return 0

    # T = floor(t * 65536)
    _, significand, _ = unpack(t)
    biased = exponent_of(t)
    if biased >= 134:
        scaled = -(significand << (biased - 134))
    else:
        divisor = 1 << (134 - biased)
        scaled = -((significand + divisor - 1) // divisor)

    # split and interpolate
    whole, part = scaled >> 16, scaled & 0xFFFF
    k, j = part >> 10, part & 1023
    table = EXP2_TABLE
    significand = table[k] + (((table[k + 1] - table[k]) * j) >> 10)
    return ((whole + 127) << 23) | (significand - (1 << 23))


def recip(l):
    l = flush(l)

    # specials
    if is_nan(l):
        return NAN
    if is_zero(l):
        return POS_INF
    if is_inf(l):
        return l & SIGN

    # table seed and one Newton step
    sign = sign_of(l)
    significand = fraction_of(l) | 0x800000
    biased = exponent_of(l)
    k = (significand >> 17) & 63
    seed = (1 << 31) // (2 * k + 129)
    product = significand * seed
    difference = (1 << 48) - product
    estimate = (seed * difference) >> 47

    # normalize
    if estimate >= 1 << 23:
        result_exponent = 253 - biased
        fraction = estimate - (1 << 23)
    else:
        result_exponent = 252 - biased
        fraction = 2 * estimate - (1 << 23)
    if result_exponent <= 0:
        return sign << 31
    return (sign << 31) | (result_exponent << 23) | fraction


def to_float(word):
    import struct
    return struct.unpack("<f", struct.pack("<I", word))[0]


def from_float(value):
    import struct
    return struct.unpack("<I", struct.pack("<f", value))[0]
