# ----------------------------------------------------------------------
# test_model.py: self-tests of the reference model
# ----------------------------------------------------------------------

import random

import mpmath
import numpy as np
import pytest

from b32 import (
    QNAN, POS_INF, NEG_INF, POS_ZERO, NEG_ZERO, HALF, ONE, ONE_HALF, TWO,
    INT32_MIN, INT32_MAX, RSQRT_SEEDS,
    b32_add, b32_mul, b32_div, b32_from_int, b32_rsqrt, b32_to_grid,
    b32_lt, b32_le, b32_gt, from_float, to_float, neg, rsqrt_seed,
)

# ----------------------------------------------------------------------
# Binary32 operators against numpy (normal range, no flush)
# ----------------------------------------------------------------------

F32_MIN_SAFE = 2.0 ** -125


def _random_normal(rng, exp_lo=-60, exp_hi=60):
    sign = rng.getrandbits(1)
    biased = rng.randint(exp_lo + 127, exp_hi + 127)
    return (sign << 31) | (biased << 23) | rng.getrandbits(23)


def _np(x):
    return np.array([x], dtype=np.uint32).view(np.float32)[0]


def _bits(f):
    return int(np.array([f], dtype=np.float32).view(np.uint32)[0])


def _comparable(f):
    """numpy result lies where the contract and IEEE 754 agree."""
    f = float(f)
    return np.isfinite(f) and (f == 0.0 or abs(f) >= F32_MIN_SAFE)


@pytest.mark.parametrize("op,npop", [
    (b32_add, np.add), (b32_mul, np.multiply), (b32_div, np.divide)])
def test_ops_match_ieee(op, npop):
    rng = random.Random(1)
    checked = 0
    with np.errstate(all="ignore"):
        for n in range(20000):
            if n % 4 == 0:
                # near-equal operands for cancellation
                a = _random_normal(rng)
                b = neg(a) ^ rng.getrandbits(3)
            elif n % 4 == 1:
                a = _random_normal(rng, -126, 127)
                b = _random_normal(rng, -126, 127)
            else:
                a = _random_normal(rng)
                b = _random_normal(rng)
            ref = npop(_np(a), _np(b))
            if not _comparable(ref):
                continue
            got = op(a, b)
            want = _bits(ref)
            if want == NEG_ZERO and op is b32_add:
                want = POS_ZERO
            assert got == want, "%s(%08x, %08x) = %08x, IEEE %08x" % (
                op.__name__, a, b, got, want)
            checked += 1
    assert checked > 10000


def test_from_int_matches_ieee():
    rng = random.Random(2)
    for _ in range(20000):
        v = rng.randint(-(1 << 32), (1 << 32) - 1) >> rng.randint(0, 32)
        want = from_float(float(v)) if v else POS_ZERO
        assert b32_from_int(v) == want


# ----------------------------------------------------------------------
# Flush, ties and specials (hand-made)
# ----------------------------------------------------------------------

def _make(mant, exp):
    """Pattern of mant * 2^(exp - 23) for a 24-bit mant."""
    assert (1 << 23) <= mant < (1 << 24)
    return ((exp + 127) << 23) | (mant - (1 << 23))


def test_flush_cases():
    # Exactly 2^-126 survives, 2^-127 flushes with the exact sign
    assert b32_mul(_make(1 << 23, -63), _make(1 << 23, -63)) == 0x00800000
    assert b32_mul(_make(1 << 23, -64), _make(1 << 23, -63)) == POS_ZERO
    assert b32_mul(_make(1 << 23, -64) | 0x80000000, _make(1 << 23, -63)) == NEG_ZERO

    # 2^-126 (1 - 2^-24) is exact at 24 bits, so it flushes (IEEE rounds up)
    a, b = _make(69615 << 7, -63), _make(241 << 16, -64)
    assert b32_mul(a, b) == POS_ZERO
    assert _bits(_np(a) * _np(b)) == 0x00800000

    # 2^-126 (1 - 2^-25) is a tie at 24 bits and rounds up to 2^-126
    a, b = _make(18631 << 9, -63), _make(1801 << 13, -64)
    assert b32_mul(a, b) == 0x00800000

    # Sums below 2^-126 flush with the sign of the exact sum
    assert b32_add(0x00C00000, 0x80800000) == POS_ZERO
    assert b32_add(0x00800000, 0x80C00000) == NEG_ZERO

    # Subnormal inputs read as signed zero
    assert b32_add(0x00000001, 0x80000000) == POS_ZERO
    assert b32_add(0x80000001, 0x80000000) == NEG_ZERO
    assert b32_mul(0x007FFFFF, 0x7F7FFFFF) == POS_ZERO
    assert b32_div(ONE, 0x00000005) == POS_INF
    assert b32_div(0x80000003, 0x00000005) == QNAN

    # Division result below the flush point
    assert b32_div(0x00800000, TWO) == POS_ZERO


def test_tie_cases():
    # from_int ties to even
    assert b32_from_int((1 << 24) + 1) == 0x4B800000
    assert b32_from_int((1 << 24) + 3) == 0x4B800002
    assert b32_from_int(-(1 << 32)) == 0xCF800000
    assert b32_from_int((1 << 32) - 1) == 0x4F800000
    assert b32_from_int(0) == POS_ZERO

    # add: 1 + 2^-24 is a tie down, (1 + 2^-23) + 2^-24 a tie up
    assert b32_add(ONE, 0x33800000) == ONE
    assert b32_add(0x3F800001, 0x33800000) == 0x3F800002

    # mul: 2 (1 - 2^-25) rounds to 2
    a, b = _make(18631 << 9, 0), _make(1801 << 13, 0)
    assert b32_mul(a, b) == TWO


def test_specials():
    assert b32_add(POS_INF, NEG_INF) == QNAN
    assert b32_add(POS_INF, POS_INF) == POS_INF
    assert b32_add(NEG_ZERO, NEG_ZERO) == NEG_ZERO
    assert b32_add(NEG_ZERO, POS_ZERO) == POS_ZERO
    assert b32_add(ONE, neg(ONE)) == POS_ZERO
    assert b32_add(0x7F800001, ONE) == QNAN
    assert b32_add(0xFFFFFFFF, ONE) == QNAN
    assert b32_mul(POS_ZERO, NEG_INF) == QNAN
    assert b32_mul(NEG_ZERO, ONE) == NEG_ZERO
    assert b32_mul(0x7F7FFFFF, TWO) == POS_INF
    assert b32_mul(0xFF7FFFFF, TWO) == NEG_INF
    assert b32_div(POS_ZERO, NEG_ZERO) == QNAN
    assert b32_div(POS_INF, NEG_INF) == QNAN
    assert b32_div(neg(ONE), POS_ZERO) == NEG_INF
    assert b32_div(ONE, NEG_INF) == NEG_ZERO
    assert b32_div(NEG_ZERO, ONE) == NEG_ZERO


def test_to_grid():
    half, one_half = HALF, ONE_HALF
    assert b32_to_grid(1, half) == (2, False)
    assert b32_to_grid(2, half) == (2, False)
    assert b32_to_grid(0, neg(half)) == (0, False)
    assert b32_to_grid(0, neg(one_half)) == (-2, False)
    assert b32_to_grid(-3, half) == (-2, False)
    assert b32_to_grid(5, NEG_ZERO) == (5, False)
    assert b32_to_grid(INT32_MAX, ONE) == (INT32_MAX, True)
    assert b32_to_grid(INT32_MIN, neg(ONE)) == (INT32_MIN, True)
    assert b32_to_grid(INT32_MAX, half) == (INT32_MAX, True)
    assert b32_to_grid(INT32_MAX, 0x3EFFFFFF) == (INT32_MAX, False)
    assert b32_to_grid(INT32_MIN, neg(half)) == (INT32_MIN, False)
    assert b32_to_grid(0, POS_INF) == (INT32_MAX, True)
    assert b32_to_grid(0, NEG_INF) == (INT32_MIN, True)
    assert b32_to_grid(77, QNAN) == (77, True)
    assert b32_to_grid(0, from_float(3e9)) == (INT32_MAX, True)

    # Ties on the exact sum with a fractional offset
    assert b32_to_grid(10, from_float(0.25)) == (10, False)
    assert b32_to_grid(10, from_float(2.5)) == (12, False)
    assert b32_to_grid(11, from_float(2.5)) == (14, False)


def test_compare():
    assert not b32_lt(QNAN, ONE) and not b32_le(QNAN, QNAN) and not b32_gt(ONE, QNAN)
    assert b32_le(NEG_ZERO, POS_ZERO) and b32_le(POS_ZERO, NEG_ZERO)
    assert not b32_lt(NEG_ZERO, POS_ZERO)
    assert b32_lt(NEG_INF, neg(ONE)) and b32_gt(POS_INF, 0x7F7FFFFF)
    assert b32_le(0x80000001, POS_ZERO) and b32_le(0x00000001, NEG_ZERO)
    assert b32_gt(ONE, neg(TWO)) and b32_lt(neg(TWO), neg(ONE))


# ----------------------------------------------------------------------
# Reciprocal square root
# ----------------------------------------------------------------------

def test_rsqrt_seeds():
    mpmath.mp.prec = 200
    for i in range(256):
        a, j = i >> 7, i & 0x7F
        v = (1 + (mpmath.mpf(j) + mpmath.mpf(0.5)) / 128) * 2 ** a
        exact = 4096 / mpmath.sqrt(v)
        frac = exact - mpmath.floor(exact)
        assert abs(frac - mpmath.mpf(0.5)) > mpmath.mpf(2) ** -30, "near tie at %d" % i
        assert rsqrt_seed(i) == int(mpmath.floor(exact + mpmath.mpf(0.5)))
        assert 2049 <= RSQRT_SEEDS[i] <= 4095


def test_rsqrt_specials():
    assert b32_rsqrt(POS_ZERO) == POS_INF
    assert b32_rsqrt(NEG_ZERO) == POS_INF
    assert b32_rsqrt(0x00000123) == POS_INF
    assert b32_rsqrt(0x80000123) == POS_INF
    assert b32_rsqrt(neg(ONE)) == QNAN
    assert b32_rsqrt(NEG_INF) == QNAN
    assert b32_rsqrt(POS_INF) == POS_ZERO
    assert b32_rsqrt(0x7FC00001) == QNAN


def test_rsqrt_accuracy():
    mpmath.mp.prec = 100
    rng = random.Random(3)
    worst = 0.0
    for n in range(20000):
        # exponents over the whole range where y0s is not flushed
        x = (rng.randint(2, 252) << 23) | rng.getrandbits(23)
        if n < 256:
            x = (127 + (n >> 7)) << 23 | ((n & 0x7F) << 16)
        y = b32_rsqrt(x)
        exact = 1 / mpmath.sqrt(mpmath.mpf(to_float(x)))
        err = abs(mpmath.mpf(to_float(y)) / exact - 1)
        worst = max(worst, float(err))
    assert worst < 2.0 ** -16, worst
