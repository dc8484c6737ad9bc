# ----------------------------------------------------------------------
# b32.py: bit-exact binary32 operators with flush to zero
# ----------------------------------------------------------------------
"""Binary32 operators on 32-bit patterns held in Python ints.

Every operation forms the exact result with integers, rounds it to 24
significant bits (nearest, ties to even) as if the exponent range were
unbounded, and then flushes a magnitude below 2^-126 to a signed zero.
Subnormal inputs read as zero of their sign. Every NaN result is QNAN.
"""

from fractions import Fraction
import math
import struct

# ----------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------

QNAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
SIGN = 0x80000000

HALF = 0x3F000000
ONE = 0x3F800000
ONE_HALF = 0x3FC00000
TWO = 0x40000000
EIGHT = 0x41000000

INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1

# Operand classes
ZERO, NORMAL, INF, NAN = 0, 1, 2, 3


# ----------------------------------------------------------------------
# Pattern helpers
# ----------------------------------------------------------------------

def from_float(value):
    """Pattern of a Python float rounded to binary32 by the host (no flush)."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(x):
    """Python float of a pattern (subnormals kept, for printing only)."""
    return struct.unpack("<f", struct.pack("<I", x & 0xFFFFFFFF))[0]


def neg(x):
    """Sign-bit flip, as the datapath does it (no canonicalization)."""
    return x ^ SIGN


def u32(v):
    return v & 0xFFFFFFFF


def s32(v):
    v &= 0xFFFFFFFF
    return v - (1 << 32) if v & SIGN else v


def decode(x):
    """(class, sign, mantissa, exponent); a normal value is mantissa * 2^exponent."""
    sign = (x >> 31) & 1
    biased = (x >> 23) & 0xFF
    fraction = x & 0x7FFFFF
    if biased == 0:
        return ZERO, sign, 0, 0
    if biased == 0xFF:
        return (INF if fraction == 0 else NAN), sign, 0, 0
    return NORMAL, sign, fraction | 0x800000, biased - 150


def is_nan(x):
    return decode(x)[0] == NAN


def is_inf(x):
    return decode(x)[0] == INF


def is_finite(x):
    return decode(x)[0] in (ZERO, NORMAL)


def is_zero(x):
    return decode(x)[0] == ZERO


def value(x):
    """Exact value as a Fraction (finite inputs only; subnormals read as 0)."""
    cls, sign, mant, exp = decode(x)
    if cls == ZERO:
        return Fraction(0)
    if cls != NORMAL:
        raise ValueError("value() of a non-finite pattern %08x" % x)
    v = Fraction(mant) * (Fraction(2) ** exp)
    return -v if sign else v


# ----------------------------------------------------------------------
# Rounding
# ----------------------------------------------------------------------

def pack(sign, num, den=1, exp=0):
    """Round sign * num/den * 2^exp (num, den > 0) to binary32."""
    # Exponent of the leading bit
    e = num.bit_length() - den.bit_length()
    if (num << max(0, -e)) < (den << max(0, e)):
        e -= 1

    # Significand in [2^23, 2^24) plus remainder
    shift = 23 - e
    if shift >= 0:
        q, rem = divmod(num << shift, den)
        d2 = den
    else:
        d2 = den << -shift
        q, rem = divmod(num, d2)

    # Nearest, ties to even
    if 2 * rem > d2 or (2 * rem == d2 and (q & 1)):
        q += 1
    big_e = e + exp
    if q == 1 << 24:
        q >>= 1
        big_e += 1

    # Flush and overflow on the rounded value
    if big_e < -126:
        return sign << 31
    if big_e > 127:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | ((big_e + 127) << 23) | (q & 0x7FFFFF)


def from_fraction(v):
    """Round an exact rational to binary32 (0 gives +0)."""
    v = Fraction(v)
    if v == 0:
        return POS_ZERO
    sign = 1 if v < 0 else 0
    v = abs(v)
    return pack(sign, v.numerator, v.denominator)


# ----------------------------------------------------------------------
# Operators
# ----------------------------------------------------------------------

def b32_add(a, b):
    ca, sa, ma, ea = decode(a)
    cb, sb, mb, eb = decode(b)

    # Specials
    if ca == NAN or cb == NAN:
        return QNAN
    if ca == INF and cb == INF:
        return QNAN if sa != sb else a
    if ca == INF:
        return a
    if cb == INF:
        return b

    # Zeros
    if ca == ZERO and cb == ZERO:
        return NEG_ZERO if (sa and sb) else POS_ZERO
    if ca == ZERO:
        return b
    if cb == ZERO:
        return a

    # Exact sum at the smaller exponent
    base = min(ea, eb)
    va = (ma << (ea - base)) * (-1 if sa else 1)
    vb = (mb << (eb - base)) * (-1 if sb else 1)
    total = va + vb
    if total == 0:
        return POS_ZERO
    return pack(1 if total < 0 else 0, abs(total), 1, base)


def b32_sub(a, b):
    return b32_add(a, neg(b))


def b32_mul(a, b):
    ca, sa, ma, ea = decode(a)
    cb, sb, mb, eb = decode(b)
    sign = sa ^ sb

    if ca == NAN or cb == NAN:
        return QNAN
    if (ca == INF and cb == ZERO) or (ca == ZERO and cb == INF):
        return QNAN
    if ca == INF or cb == INF:
        return (sign << 31) | 0x7F800000
    if ca == ZERO or cb == ZERO:
        return sign << 31
    return pack(sign, ma * mb, 1, ea + eb)


def b32_div(a, b):
    ca, sa, ma, ea = decode(a)
    cb, sb, mb, eb = decode(b)
    sign = sa ^ sb

    if ca == NAN or cb == NAN:
        return QNAN
    if (ca == INF and cb == INF) or (ca == ZERO and cb == ZERO):
        return QNAN
    if ca == INF or cb == ZERO:
        return (sign << 31) | 0x7F800000
    if ca == ZERO or cb == INF:
        return sign << 31
    return pack(sign, ma, mb, ea - eb)


def b32_from_int(v):
    """33-bit signed integer to binary32; 0 gives +0."""
    if not -(1 << 32) <= v < (1 << 32):
        raise ValueError("fp_from_int operand outside 33 bits: %d" % v)
    if v == 0:
        return POS_ZERO
    return pack(1 if v < 0 else 0, abs(v))


def b32_to_grid(p, off):
    """(p + off rounded to an integer, ties to even on the exact sum; clamped)."""
    p = s32(p)
    cls, sign, mant, exp = decode(off)

    if cls == NAN:
        return p, True
    if cls == INF:
        return (INT32_MIN if sign else INT32_MAX), True
    if cls == ZERO:
        return p, False

    # Exact sum num / 2^frac_bits
    m = -mant if sign else mant
    if exp >= 0:
        result = p + (m << exp)
    else:
        den = 1 << -exp
        num = (p << -exp) + m
        result, rem = divmod(num, den)
        if 2 * rem > den or (2 * rem == den and (result & 1)):
            result += 1

    # Saturation
    if result > INT32_MAX:
        return INT32_MAX, True
    if result < INT32_MIN:
        return INT32_MIN, True
    return result, False


# ----------------------------------------------------------------------
# Reciprocal square root
# ----------------------------------------------------------------------

def rsqrt_seed(i):
    """S_i = floor(4096 / sqrt(v) + 0.5), v = (1 + (j + 0.5)/128) * 2^a, i = a*128 + j.

    With w = (257 + 2j) * 2^a, 4096 / sqrt(v) = 65536 / sqrt(w), and
    S - 1/2 <= 65536 / sqrt(w) is (2S - 1)^2 * w <= 2^34, solved exactly
    with an integer square root.
    """
    if not 0 <= i < 256:
        raise ValueError("seed index out of range: %d" % i)
    a, j = i >> 7, i & 0x7F
    w = (257 + 2 * j) << a
    k = math.isqrt((1 << 34) // w)
    return (k + 1) // 2


RSQRT_SEEDS = tuple(rsqrt_seed(i) for i in range(256))


def rsqrt_parts(x):
    """Seed fields of a positive normal x: (i, S_i, y0, y0s)."""
    cls, sign, mant, exp = decode(x)
    big_e = ((x >> 23) & 0xFF) - 127
    a = big_e % 2
    j = (mant >> 16) & 0x7F
    i = a * 128 + j
    seed = RSQRT_SEEDS[i]
    half_e = (big_e - a) // 2

    # y0 = S * 2^(-12 - half_e), y0s = S^2 * 2^(-24 - 2*half_e), both exact
    y0 = pack(0, seed, 1, -12 - half_e)
    y0s = pack(0, seed * seed, 1, -24 - 2 * half_e)
    return i, seed, y0, y0s


def b32_rsqrt(x):
    cls, sign, mant, exp = decode(x)
    if cls == NAN:
        return QNAN
    if cls == ZERO:
        return POS_INF
    if sign:
        return QNAN
    if cls == INF:
        return POS_ZERO

    # Seed, then one Newton step
    _, _, y0, y0s = rsqrt_parts(x)
    h = b32_mul(x, HALF)
    t = b32_mul(h, y0s)
    b = b32_add(ONE_HALF, neg(t))
    return b32_mul(y0, b)


# ----------------------------------------------------------------------
# Comparisons (NaN compares false, -0 equals +0)
# ----------------------------------------------------------------------

def _key(x):
    cls, sign, mant, exp = decode(x)
    if cls == ZERO:
        return Fraction(0)
    if cls == INF:
        return None, (-1 if sign else 1)
    return value(x)


def _compare(a, b):
    """-1, 0, 1, or None when either operand is NaN."""
    if is_nan(a) or is_nan(b):
        return None
    ka, kb = _key(a), _key(b)
    ra = ka[1] * 2 if isinstance(ka, tuple) else 0
    rb = kb[1] * 2 if isinstance(kb, tuple) else 0
    if ra or rb:
        return (ra > rb) - (ra < rb)
    return (ka > kb) - (ka < kb)


def b32_lt(a, b):
    c = _compare(a, b)
    return c is not None and c < 0


def b32_le(a, b):
    c = _compare(a, b)
    return c is not None and c <= 0


def b32_gt(a, b):
    c = _compare(a, b)
    return c is not None and c > 0


def b32_ge(a, b):
    c = _compare(a, b)
    return c is not None and c >= 0


def b32_eq(a, b):
    c = _compare(a, b)
    return c is not None and c == 0
