# ----------------------------------------------------------------------
# test_model.py: self-tests of the reference model
# ----------------------------------------------------------------------

import itertools
import math
import os
import random
import subprocess
import sys

import mpmath
import numpy as np
import pytest

from b32 import (
    QNAN, POS_INF, NEG_INF, POS_ZERO, NEG_ZERO, HALF, ONE, ONE_HALF, TWO,
    INT32_MIN, INT32_MAX, RSQRT_SEEDS,
    b32_add, b32_mul, b32_div, b32_from_int, b32_rsqrt, b32_to_grid,
    b32_lt, b32_le, b32_gt, from_float, to_float, neg, rsqrt_seed, value,
)
from cordic import X0, ATAN, cordic
from expander_model import (
    Expander, path_beats, arc_beats, arc_setup, arc_angle, arc_point,
    ARC_RAD_PER_UNIT, ARC_MARGIN_PER_UNIT, ARC_QUOTIENT_LIMIT, ARC_SCALE, field,
)
import gen_cases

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
    print("\nMEASURED rsqrt relative error: 2^%.2f" % math.log2(worst))
    assert worst < 2.0 ** -16, worst


def test_rsqrt_low_error_every_significand():
    # numpy binary32 products are exact before one rounding, so they match
    # b32 away from flush and overflow; the spot checks confirm it
    seeds = np.array(RSQRT_SEEDS, dtype=np.float64)
    worst = 0.0
    for parity in (0, 1):
        for start in range(0, 1 << 23, 1 << 21):
            fraction = np.arange(start, start + (1 << 21), dtype=np.int64)
            x = ((1 << 23) + fraction).astype(np.float64) * 2.0 ** (parity - 23)
            seed = seeds[parity * 128 + (fraction >> 16)]
            y0 = seed * 2.0 ** -12
            y0s = seed * seed * 2.0 ** -24
            h = x.astype(np.float32) * np.float32(0.5)
            t = (h.astype(np.float64) * y0s).astype(np.float32)
            b = (1.5 - t.astype(np.float64)).astype(np.float32)
            y1 = (y0 * b.astype(np.float64)).astype(np.float32)
            worst = max(worst, float(-(y1.astype(np.float64) * np.sqrt(x) - 1).min()))
            for index in (0, 12345, (1 << 21) - 1):
                pattern = ((127 + parity) << 23) | int(fraction[index])
                assert b32_rsqrt(pattern) == _bits(y1[index])
    print("\nMEASURED rsqrt error low: 2^%.2f" % math.log2(worst))
    assert worst < 2.0 ** -17


# ----------------------------------------------------------------------
# Constants of the arc unit
# ----------------------------------------------------------------------

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
TURN24 = 1 << 24


def test_arc_constants():
    mpmath.mp.prec = 200
    raised = 1 + mpmath.mpf(2) ** -14
    for pattern, exact in ((ARC_RAD_PER_UNIT, 2 * mpmath.pi / 2 ** 24 * raised),
                           (ARC_MARGIN_PER_UNIT, 3 * (2 * mpmath.pi) ** 2 / mpmath.mpf(2) ** 50 * raised)):
        below = value(pattern - 1)
        above = value(pattern)
        assert mpmath.mpf(below.numerator) / below.denominator < exact
        assert mpmath.mpf(above.numerator) / above.denominator >= exact
    assert value(ARC_QUOTIENT_LIMIT) == 2 ** 43
    assert value(ARC_SCALE) == 2 ** -24


def test_cordic_constants():
    mpmath.mp.prec = 200
    gain = mpmath.mpf(1)
    for i in range(24):
        gain *= mpmath.sqrt(1 + mpmath.mpf(2) ** (-2 * i))
    assert X0 == int(mpmath.nint(2 ** 24 / gain)) == 10188014
    for i in range(24):
        assert ATAN[i] == int(mpmath.nint(mpmath.atan(mpmath.mpf(2) ** -i)
                                          / (2 * mpmath.pi) * 2 ** 26))
    assert ATAN[0] == 1 << 23


# ----------------------------------------------------------------------
# Stream behaviour
# ----------------------------------------------------------------------

HW = from_float(100.0)
LIMIT = from_float(4.0)


def _run(beats):
    model = Expander()
    words = model.run(beats)
    return model, words


def _points(words):
    """Output records as (type, sequence, points)."""
    records = []
    for data, user, last in words:
        if user:
            records.append([field(data, 0, 16), field(data, 64, 32), field(data, 32, 32), []])
            continue
        points = records[-1][3]
        for half in range(2):
            if len(points) < records[-1][2]:
                x = field(data, 64 * half, 32)
                y = field(data, 64 * half + 32, 32)
                points.append((x - (1 << 32) * (x >> 31), y - (1 << 32) * (y >> 31)))
            else:
                assert field(data, 64 * half, 64) == 0
    return records


def test_two_vertex_path():
    model, words = _run(path_beats([(0, 0), (1000, 0)], HW, LIMIT, from_float(10.0),
                                   from_float(20.0)))
    kind, sequence, count, points = _points(words)[0]
    assert (kind, sequence, count) == (0xD501, 0, 4)
    assert points == [(-10, 100), (1020, 100), (1020, -100), (-10, -100)]
    assert [w[1:] for w in words] == [(1, 0), (0, 0), (0, 1)]


@pytest.mark.parametrize("points,mode,parity", [
    ([(0, 0), (1000, 0), (1000, 1000)], 0, (4, 2)),
    ([(0, 0), (1000, 0), (1000, 1000), (2000, 1000)], 0, (5, 3)),
    ([(0, 0), (1000, 0), (1000, 1000)], 1, (4, 3)),
    ([(0, 0), (1000, 0), (1000, -1000)], 1, (5, 2)),
])
def test_realignment_counts(points, mode, parity):
    model, words = _run(path_beats(points, HW, LIMIT, 0, 0, mode))
    record = model.records[0]
    assert (len(record["left"]), len(record["right"])) == parity
    kind, sequence, count, out = _points(words)[0]
    assert out == record["left"] + record["right"][::-1]
    assert len(words) == 1 + (count + 1) // 2


def test_duplicates_and_one_point():
    model, words = _run(path_beats([(7, 7)] * 5, HW, LIMIT, 0, 0)
                        + path_beats([(0, 0), (0, 0), (9, 0), (9, 0)], HW, LIMIT, 0, 0))
    assert model.counters["RECORDS_REJECTED"] == 1
    assert model.records[1]["kept"] == [(0, 0), (9, 0)]
    assert _points(words)[0][1] == 0


def test_framing_counts():
    model, words = _run(gen_cases.case_framing())
    c = model.counters
    assert (c["RECORDS_IN"], c["RECORDS_OUT"], c["RECORDS_DROPPED"],
            c["RECORDS_REJECTED"]) == (27, 16, 18, 11)
    sequences = [record[1] for record in _points(words)]
    assert sequences == list(range(16))


def test_chord_count_limit():
    e_bits = from_float(1.0)
    accepted, rejected = gen_cases.chord_limit_radius(e_bits, TURN24)
    assert rejected == accepted + 1
    assert arc_setup(accepted, TURN24, e_bits)[0] == 65535
    assert arc_setup(rejected, TURN24, e_bits)[0] is None
    assert arc_setup(from_float(1e6), 1 << 22, from_float(3.0))[0] == 321


def test_arc_degenerate():
    model, words = _run(arc_beats(5, 6, from_float(1000.0), 777, 0, from_float(1.0))
                        + arc_beats(5, 6, 0, 777, TURN24, from_float(1.0)))
    records = _points(words)
    assert records[0][2] == 2 and records[0][3][0] == records[0][3][1]
    assert records[1][3] == [(5, 6), (5, 6)]


def test_vectors_current():
    result = subprocess.run([sys.executable, os.path.join(MODEL_DIR, "gen_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


# ----------------------------------------------------------------------
# Geometric checks against exact geometry
# ----------------------------------------------------------------------

# Error bounds as stated for the arc unit
GRID_ERROR = 0.71
CORDIC_ERROR_SCALE = 2.0 ** -24
ENDPOINT_ERROR_SCALE = 2.0 ** -22


def _orient(a, b, c):
    return (b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])


def _on_segment(a, b, c):
    return min(a[0], b[0]) <= c[0] <= max(a[0], b[0]) and min(a[1], b[1]) <= c[1] <= max(a[1], b[1])


def _segments_touch(a, b, c, d):
    o1, o2, o3, o4 = _orient(a, b, c), _orient(a, b, d), _orient(c, d, a), _orient(c, d, b)
    if ((o1 > 0) != (o2 > 0)) and ((o3 > 0) != (o4 > 0)) and o1 and o2 and o3 and o4:
        return True
    return ((o1 == 0 and _on_segment(a, b, c)) or (o2 == 0 and _on_segment(a, b, d))
            or (o3 == 0 and _on_segment(c, d, a)) or (o4 == 0 and _on_segment(c, d, b)))


def polygon_faults(points):
    """Pairs of edges of a closed polygon that cross, touch or fold back."""
    count = len(points)
    edges = [(points[i], points[(i + 1) % count]) for i in range(count)]
    faults = []
    for i in range(count):
        a, b = edges[i]
        if a == b:
            faults.append((i, i))
            continue
        for j in range(i + 1, count):
            c, d = edges[j]
            if j == i + 1 or (i == 0 and j == count - 1):
                # Adjacent edges share one point only
                shared, p, q = (b, a, d) if j == i + 1 else (a, b, c)
                if _orient(shared, p, q) == 0 and (
                        (p[0] - shared[0]) * (q[0] - shared[0]) + (p[1] - shared[1]) * (q[1] - shared[1])) > 0:
                    faults.append((i, j))
                continue
            if _segments_touch(a, b, c, d):
                faults.append((i, j))
    return faults


def _gentle_path(rng, count, hw):
    """Path whose headings stay within 40 degrees of +x, so each turn is below 80 degrees."""
    x, y = 0.0, 0.0
    points = [(0, 0)]
    while len(points) < count:
        heading = math.radians(rng.uniform(-40, 40))
        length = rng.uniform(4 * hw, 30 * hw)
        x += length * math.cos(heading)
        y += length * math.sin(heading)
        points.append((int(round(x)), int(round(y))))
    return points


def test_gentle_outline_simple():
    rng = random.Random(11)
    checked = 0
    for _ in range(60):
        hw = rng.uniform(10, 500)
        points = _gentle_path(rng, rng.randint(2, 24), hw)
        beats = path_beats(points, from_float(hw), from_float(rng.uniform(1.0, 1.4)),
                           from_float(rng.uniform(0, hw)), from_float(rng.uniform(0, hw)),
                           rng.randint(0, 1))
        model, words = _run(beats)
        outline = model.records[0]["outline"]
        assert polygon_faults(outline) == [], (points, outline)
        checked += 1
    assert checked == 60


def _exact_join(p_prev, p, p_next, hw):
    """Exact unit tangents, normals and miter offset at p."""
    d1 = (p[0] - p_prev[0], p[1] - p_prev[1])
    d2 = (p_next[0] - p[0], p_next[1] - p[1])
    l1, l2 = math.hypot(*d1), math.hypot(*d2)
    t1 = (hw * d1[0] / l1, hw * d1[1] / l1)
    t2 = (hw * d2[0] / l2, hw * d2[1] / l2)
    n1, n2 = (-t1[1], t1[0]), (-t2[1], t2[0])
    den = hw * hw + n1[0] * n2[0] + n1[1] * n2[1]
    m = ((n1[0] + n2[0]) * hw * hw / den, (n1[1] + n2[1]) * hw * hw / den)
    return t1, t2, m


def _join_sides(record):
    """Outer and inner points of the single interior vertex of a 3-point path."""
    vertex = record["vertices"][1]
    between_left = record["left"][1:-2]
    between_right = record["right"][1:]
    if vertex["outer"] == "left":
        return vertex, between_left, between_right
    return vertex, between_right, between_left


def test_outer_points_within_miter():
    rng = random.Random(12)
    squared_count = 0
    worst = -1e9
    for n in range(400):
        hw = rng.uniform(5, 2000)
        turn = rng.uniform(1, 89.9) if n < 300 else rng.uniform(90, 175)
        turn = turn if n % 2 else -turn
        limit = rng.uniform(1.0, 1.4)
        mode = rng.randint(0, 1)
        points = gen_cases.turn_path(turn, length=int(hw * rng.uniform(20, 200)),
                                     heading_degrees=rng.uniform(0, 360))
        model, words = _run(path_beats(points, from_float(hw), from_float(limit), 0, 0, mode))
        vertex, outer, inner = _join_sides(model.records[0])
        t1, t2, m = _exact_join(points[0], points[1], points[2], hw)
        miter = math.hypot(*m)
        sigma = 1 if vertex["outer"] == "left" else -1
        outward = (sigma * m[0] / miter, sigma * m[1] / miter)
        assert len(outer) == (2 if vertex["squared"] else 1)
        for x, y in outer:
            dx, dy = x - points[1][0], y - points[1][1]
            reach = dx * outward[0] + dy * outward[1]
            worst = max(worst, reach - miter)
            assert reach <= miter + 1.0, (turn, hw, limit, mode, reach, miter)
            if not vertex["squared"]:
                assert math.hypot(dx, dy) <= limit * hw + 1.0
        squared_count += vertex["squared"]
    assert squared_count > 100
    print("\nMEASURED outer reach past the miter point: %.3f grid units" % worst)


@pytest.mark.parametrize("turn", [179, -179, 179.99, -179.99, 180])
def test_inner_point_sharp_turn(turn):
    hw = 100.0
    if turn == 180:
        points = [(0, 0), (1000, 0), (0, 0)]
    else:
        points = gen_cases.turn_path(turn, length=1000)
    model, words = _run(path_beats(points, from_float(hw), from_float(4.0), 0, 0, 0))
    vertex, outer, inner = _join_sides(model.records[0])
    for x, y in inner:
        assert math.hypot(x - points[1][0], y - points[1][1]) <= hw * math.sqrt(2) + 1


# Reversals
REVERSAL_DIRECTIONS = ((1, 0), (0, 1), (-1, 0), (0, -1), (7, 3), (-3, 7), (5, -12), (-8, -15),
                       (1, 1), (2, -1), (-9, 4), (255, -256))
REVERSAL_LENGTHS = ((1000, 1000), (4000, 3020), (300, 2100), (3, 5))
REVERSAL_WIDTHS = (0.3, 3.5, 10.0, 250.0, 4096.5, 1e6, 3e7)
REVERSAL_LIMITS = (2.0, 1000.0, 1e6, 3e38)


def _reversal_paths():
    """Paths whose every interior vertex is a 180-degree reversal."""
    paths = [[(0, 0), (1000, 0), (0, 0)],
             [(-50, 20), (-50, 4020), (-50, 1000)],
             [(0, 0), (700, 300), (0, 0)],
             [(0, 0), (700, 300), (-1400, -600)]]
    for u, v in REVERSAL_DIRECTIONS:
        for first, second in REVERSAL_LENGTHS:
            start = (-37 * u + 11, 29 * v - 5)
            turn = (start[0] + first * u, start[1] + first * v)
            paths.append([start, turn, (turn[0] - second * u, turn[1] - second * v)])

    # Zigzags along one line
    for u, v in ((1, 0), (0, -1), (7, 3), (-5, 12)):
        stops = [0, 900, 100, 1700, -400, 300]
        paths.append([(20 + s * u, -30 + s * v) for s in stops])
    return paths


def _reversal_faults(points, hw, limit, mode):
    """Reversal vertices whose two sides differ from the square end and the normal offsets."""
    beats = path_beats(points, from_float(hw), from_float(limit), 0, 0, mode)
    model, words = _run(beats)
    record = model.records[0]
    left, right = record["left"], record["right"]
    assert _points(words)[0][3] == left + right[::-1]
    interior = len(points) - 2
    if len(left) != 2 * interior + 3 or len(right) != 2 * interior + 1:
        return ["%d left and %d right points, expected %d and %d: left %s, right %s"
                % (len(left), len(right), 2 * interior + 3, 2 * interior + 1, left, right)]

    # Rounding onto the grid, and the reciprocal square root on both offset terms
    tolerance = GRID_ERROR + hw * 2.0 ** -15

    def near(got, want):
        return all(math.hypot(g[0] - w[0], g[1] - w[1]) <= tolerance for g, w in zip(got, want))

    faults = []
    for k in range(1, len(points) - 1):
        p = points[k]
        d = (p[0] - points[k - 1][0], p[1] - points[k - 1][1])
        length = math.hypot(*d)
        t = (hw * d[0] / length, hw * d[1] / length)
        n = (-t[1], t[0])
        plus = (p[0] + n[0], p[1] + n[1])
        minus = (p[0] - n[0], p[1] - n[1])
        inner_left, inner_right = [plus, minus], [minus, plus]
        outer_left = [(x + t[0], y + t[1]) for x, y in inner_left]
        outer_right = [(x + t[0], y + t[1]) for x, y in inner_right]
        got_left, got_right = left[2 * k - 1:2 * k + 1], right[2 * k - 1:2 * k + 1]
        if not ((near(got_left, outer_left) and near(got_right, inner_right))
                or (near(got_left, inner_left) and near(got_right, outer_right))):
            faults.append("vertex %s: left %s, right %s; square end %s or %s, normal offsets %s"
                          % (p, got_left, got_right,
                             [(round(x, 1), round(y, 1)) for x, y in outer_left],
                             [(round(x, 1), round(y, 1)) for x, y in outer_right],
                             [(round(x, 1), round(y, 1)) for x, y in inner_left]))
    return faults


@pytest.mark.parametrize("mode", [0, 1], ids=["miter", "square"])
def test_reversal_square_end(mode):
    paths = _reversal_paths()
    failed = []
    checked = 0
    for index, points in enumerate(paths):
        if index < 4:
            settings = [(hw, limit) for hw in REVERSAL_WIDTHS for limit in REVERSAL_LIMITS]
        else:
            settings = [(REVERSAL_WIDTHS[(index + j) % len(REVERSAL_WIDTHS)], limit)
                        for j, limit in enumerate(REVERSAL_LIMITS)]
        for hw, limit in settings:
            faults = _reversal_faults(points, hw, limit, mode)
            checked += 1
            if faults:
                failed.append("%s hw %g L %g: %s" % (points, hw, limit, faults[0]))
    print("\nMEASURED %d of %d reversal paths off the square end" % (len(failed), checked))
    assert not failed, "%d of %d paths:\n%s" % (len(failed), checked, "\n".join(failed[:8]))


# Joins against the exact offsets
JOIN_WIDTH_ERROR = 2.0 ** -15           # both tangent lengths, as in _reversal_faults
JOIN_DIRECTION_ERROR = 2.0 ** -21       # both tangent directions
REVERSAL_TOLERANCE = mpmath.mpf(2) ** -20
CROSS_ERROR = 8 * mpmath.mpf(2) ** -24  # above the 7 x 2^-24 |dot| bound on |cross|


def _exact_value(bits):
    fraction = value(bits)
    return mpmath.mpf(fraction.numerator) / fraction.denominator


def _either(quantity, threshold, spread):
    if quantity > threshold + spread:
        return (True,)
    if quantity < threshold - spread:
        return (False,)
    return (True, False)


def _exact_join_sides(points, hw_bits, limit_bits, mode):
    """Accepted (left, right) join points of a 3-point path, each (x, y, tolerance).

    The points follow the Expander Specification, sections 6.4 and 6.5, in
    exact arithmetic on the exact unit tangents.
    """
    hw, limit = _exact_value(hw_bits), _exact_value(limit_bits)
    before, p, after = points
    d1 = (mpmath.mpf(p[0] - before[0]), mpmath.mpf(p[1] - before[1]))
    d2 = (mpmath.mpf(after[0] - p[0]), mpmath.mpf(after[1] - p[1]))
    length1, length2 = mpmath.hypot(*d1), mpmath.hypot(*d2)
    t1 = (hw * d1[0] / length1, hw * d1[1] / length1)
    t2 = (hw * d2[0] / length2, hw * d2[1] / length2)
    n1, n2 = (-t1[1], t1[0]), (-t2[1], t2[0])
    hw2 = hw * hw
    dot = t1[0] * t2[0] + t1[1] * t2[1]
    cross = t1[0] * t2[1] - t1[1] * t2[0]
    den = hw2 + dot
    plain_tolerance = GRID_ERROR + hw * JOIN_WIDTH_ERROR

    # The miter point is where the two offset edges meet, so the tangents'
    # length and direction errors move it by their sum over the smallest
    # singular value of the two normals, sqrt(1 - |cos|).
    m = miter = spread = None
    if den > 0:
        q = hw2 / den
        m = ((n1[0] + n2[0]) * q, (n1[1] + n2[1]) * q)
        miter = mpmath.hypot(*m)
        spread = ((hw * JOIN_WIDTH_ERROR + miter * JOIN_DIRECTION_ERROR)
                  / mpmath.sqrt(1 - abs(dot) / hw2))
    miter_tolerance = GRID_ERROR + spread if spread is not None else None

    # Binary32 can take either branch of a test whose exact operands lie
    # within these errors of each other, so both outcomes are accepted there
    ratio = abs(cross) / abs(dot) if dot else mpmath.inf
    reversals = (dot < 0 and ratio <= REVERSAL_TOLERANCE,)
    if dot < 0 and abs(ratio - REVERSAL_TOLERANCE) <= CROSS_ERROR:
        reversals = (True, False)
    outer_sides = (cross < 0,) if abs(cross) > CROSS_ERROR * hw2 else (True, False)
    bevels = (dot > 0,) if abs(dot) > hw2 * 2 ** -20 else (True, False)

    accepted = []
    for reversal in reversals:
        if den <= 0 or reversal:
            squares, inner_longs = (True,), (True,)
        else:
            band = spread + miter * 2 ** -20
            squares = (True,) if mode == 1 else _either(miter, limit * hw, band)
            inner_longs = _either(miter, min(length1, length2), band)
        for outer_left, squared, inner_long, bevel in itertools.product(
                outer_sides, squares, inner_longs, bevels):
            s = 1 if outer_left else -1
            if squared and bevel:
                outer = [(s * n1[0], s * n1[1], plain_tolerance),
                         (s * n2[0], s * n2[1], plain_tolerance)]
            elif squared:
                outer = [(s * n1[0] + t1[0], s * n1[1] + t1[1], plain_tolerance),
                         (s * n2[0] - t2[0], s * n2[1] - t2[1], plain_tolerance)]
            else:
                outer = [(s * m[0], s * m[1], miter_tolerance)]
            if inner_long:
                inner = [(-s * n1[0], -s * n1[1], plain_tolerance),
                         (-s * n2[0], -s * n2[1], plain_tolerance)]
            else:
                inner = [(-s * m[0], -s * m[1], miter_tolerance)]
            outer = [(p[0] + x, p[1] + y, tolerance) for x, y, tolerance in outer]
            inner = [(p[0] + x, p[1] + y, tolerance) for x, y, tolerance in inner]
            accepted.append((outer, inner) if outer_left else (inner, outer))
    reversal_gap = mpmath.atan2(abs(cross), -dot)
    return accepted, reversal_gap, miter


def _side_distance(got, want):
    """Largest distance between two point lists, matched in order or to the nearest."""
    def distance(g, w):
        return float(mpmath.hypot(g[0] - w[0], g[1] - w[1]))
    if len(got) == len(want):
        return max(distance(g, w) for g, w in zip(got, want))
    return max(max(min(distance(g, w) for g in got) for w in want),
               max(min(distance(g, w) for w in want) for g in got))


def _join_miss(points, hw, limit, mode):
    """(error, angle from a reversal, record); error is None when the join is within tolerance."""
    hw_bits, limit_bits = from_float(hw), from_float(limit)
    model, _ = _run(path_beats(points, hw_bits, limit_bits, 0, 0, mode))
    record = model.records[0]
    left, right = record["left"][1:-2], record["right"][1:]
    accepted, reversal_gap, _ = _exact_join_sides(points, hw_bits, limit_bits, mode)
    errors = []
    for want_left, want_right in accepted:
        if all(len(got) == len(want) and all(
                mpmath.hypot(g[0] - w[0], g[1] - w[1]) <= w[2] for g, w in zip(got, want))
               for got, want in ((left, want_left), (right, want_right))):
            return None, reversal_gap, record
        errors.append(max(_side_distance(left, want_left), _side_distance(right, want_right)))
    return min(errors), reversal_gap, record


def test_ordinary_join_points():
    mpmath.mp.prec = 200
    rng = random.Random(16)
    failed = []
    checked = 0
    for turn in (15, 30, 45, 60, 75, 89, 100, 120):
        for sign in (1, -1):
            for _ in range(20):
                hw = math.exp(rng.uniform(0, math.log(1e6)))
                limit = rng.choice((1.0, 1.1, 1.5, 2.0, 10.0, 1e6))
                mode = rng.randint(0, 1)
                length = min(int(hw * rng.uniform(1, 100)) + 3, 10 ** 8)
                points = gen_cases.turn_path(sign * turn, length=length,
                                             heading_degrees=rng.uniform(0, 360))
                error, _, record = _join_miss(points, hw, limit, mode)
                checked += 1
                if error is not None:
                    failed.append("%s hw %g L %g mode %d: %.3g units off, left %s, right %s"
                                  % (points, hw, limit, mode, error, record["left"], record["right"]))
    print("\nMEASURED %d of %d joins at turns of 15 to 120 degrees off the exact points"
          % (len(failed), checked))
    assert not failed, "%d of %d joins:\n%s" % (len(failed), checked, "\n".join(failed[:8]))


NEAR_REVERSAL_DIRECTIONS = ((1, 0), (0, 1), (-1, 0), (7, 3), (-5, 12), (255, -256), (0, -1),
                            (-9, -4))
NEAR_REVERSAL_SETTINGS = ((1.0, 4.0), (1.0, 3e38), (10.5, 1e7), (100.0, 1e7), (100.0, 3e38),
                          (100.0, 2.0), (3000.0, 1e5), (2.5e5, 1000.0))
NEAR_REVERSAL_EXAMPLE = [(0, 0), (1000000, 0), (0, 2)]


def _near_reversal_paths():
    """Turns from 2^-21 to 2^-4 radian short of a reversal, with equal and unequal segments."""
    paths = [NEAR_REVERSAL_EXAMPLE]
    steps = 35
    for index in range(steps):
        angle = 2.0 ** (-21 + 16.9 * index / (steps - 1))
        u = NEAR_REVERSAL_DIRECTIONS[index % len(NEAR_REVERSAL_DIRECTIONS)]
        w = (-u[1], u[0])
        p = (13 * (index % 5) - 20, 17 - 9 * (index % 4))
        for variant, lateral in enumerate((1, 7)):
            back = int(lateral / math.tan(angle))
            if back * math.hypot(*u) > 8e8:
                continue
            forward = back if variant == 0 else back // 13 + 1
            side = lateral if (index + variant) % 2 else -lateral
            paths.append([(p[0] - forward * u[0], p[1] - forward * u[1]), p,
                          (p[0] - back * u[0] + side * w[0], p[1] - back * u[1] + side * w[1])])
    return paths


# Joins near a reversal against the exact geometry, both sides
NEAR_REVERSAL_SWEEP_DIRECTIONS = ((1, 0), (0, -1), (7, 3), (-5, 12), (255, -256), (-9, -4))
NEAR_REVERSAL_SWEEP_LIMITS = (2.0, 12.0, 150.0, 2000.0, 3e4, 5e5, 1e7)
NEAR_REVERSAL_GRID_ERROR = 1.5
NEAR_REVERSAL_MITER_ERROR = mpmath.mpf(2) ** -12
NEAR_REVERSAL_TURN_ERROR = 8 * mpmath.mpf(2) ** -24

# Three-point records in miter mode: points, hw, L, side, exact points of that side
NEAR_REVERSAL_RECORDS = (
    ([(0, 0), (20011, 0), (0, 10)], 100.0, 1000.0, "right", [(20111, -100), (20111, 100)]),
    ([(0, 0), (1000, 0), (0, 2)], 100.0, 1e5, "right", [(101000, -100)]),
    ([(0, 0), (1000000, 0), (0, 100)], 10.0, 2.0, "left", [(800000, 10)]),
    ([(0, 0), (20011, 0), (0, 40)], 10.0, 2.0, "left", [(mpmath.mpf(20011) / 2, 10)]),
)


def _near_reversal_sweep():
    """Turns from 2^-19 to 2^-4 radian short of a reversal, first segments 1,000 to 1.7e7."""
    paths = []
    steps = 31
    for index in range(steps):
        angle = 2.0 ** (-19 + 15.0 * index / (steps - 1))
        for variant, lateral in enumerate((1, 5)):
            u = NEAR_REVERSAL_SWEEP_DIRECTIONS[(index + 3 * variant) % 6]
            w = (-u[1], u[0])
            size = math.hypot(*u)
            p = (11 * (index % 7) - 30, 23 - 13 * (index % 3))
            back = int(lateral / math.tan(angle))
            if back * size > 8e8:
                continue
            side = lateral if (index + variant) % 2 else -lateral
            after = (p[0] - back * u[0] + side * w[0], p[1] - back * u[1] + side * w[1])
            for first in (1000.0, back * size, 1.7e7):
                forward = max(1, int(first / size))
                paths.append([(p[0] - forward * u[0], p[1] - forward * u[1]), p, after])
    return paths


def _near_reversal_expected(points, hw, limit, mode, margin=2):
    """(left, right, gap) of the join points by exact geometry, each point (x, y,
    tolerance), or None within a factor of margin of the limit or inner-length decision."""
    before, p, after = points
    d1 = (mpmath.mpf(p[0] - before[0]), mpmath.mpf(p[1] - before[1]))
    d2 = (mpmath.mpf(after[0] - p[0]), mpmath.mpf(after[1] - p[1]))
    length1, length2 = mpmath.hypot(*d1), mpmath.hypot(*d2)
    t1 = (hw * d1[0] / length1, hw * d1[1] / length1)
    t2 = (hw * d2[0] / length2, hw * d2[1] / length2)
    n1, n2 = (-t1[1], t1[0]), (-t2[1], t2[0])
    cross = t1[0] * t2[1] - t1[1] * t2[0]
    dot = t1[0] * t2[0] + t1[1] * t2[1]
    gap = mpmath.atan2(abs(cross), -dot)
    m = (hw * hw * (t2[0] - t1[0]) / cross, hw * hw * (t2[1] - t1[1]) / cross)
    miter = mpmath.hypot(*m)

    limit_ratio = miter / (limit * hw)
    inner_ratio = miter / min(length1, length2)
    if (mode == 0 and 1 / margin <= limit_ratio <= margin) or 1 / margin <= inner_ratio <= margin:
        return None
    plain = NEAR_REVERSAL_GRID_ERROR + hw * JOIN_WIDTH_ERROR
    tolerance = NEAR_REVERSAL_GRID_ERROR + miter * (
        NEAR_REVERSAL_MITER_ERROR + NEAR_REVERSAL_TURN_ERROR / gap)
    s = 1 if cross < 0 else -1
    if mode == 1 or limit_ratio > 1:
        outer = [(s * n1[0] + t1[0], s * n1[1] + t1[1], plain),
                 (s * n2[0] - t2[0], s * n2[1] - t2[1], plain)]
    else:
        outer = [(s * m[0], s * m[1], tolerance)]
    if inner_ratio > 1:
        inner = [(-s * n1[0], -s * n1[1], plain), (-s * n2[0], -s * n2[1], plain)]
    else:
        inner = [(-s * m[0], -s * m[1], tolerance)]
    outer = [(p[0] + x, p[1] + y, e) for x, y, e in outer]
    inner = [(p[0] + x, p[1] + y, e) for x, y, e in inner]
    left, right = (outer, inner) if s > 0 else (inner, outer)
    return left, right, gap


def _near_reversal_miss(points, hw, limit, mode, margin=2):
    """(outer and inner sides off the exact points, fault text), or None within a
    factor of margin of a decision."""
    expected = _near_reversal_expected(points, mpmath.mpf(hw), mpmath.mpf(limit), mode, margin)
    if expected is None:
        return None
    want_left, want_right, gap = expected
    model, _ = _run(path_beats(points, from_float(hw), from_float(limit), 0, 0, mode))
    record = model.records[0]
    outer_left = record["vertices"][1]["outer"] == "left"
    sides = []
    texts = []
    for name, got, want in (("left", record["left"][1:-2], want_left),
                            ("right", record["right"][1:], want_right)):
        if len(got) != len(want) or any(
                mpmath.hypot(g[0] - w[0], g[1] - w[1]) > w[2] for g, w in zip(got, want)):
            sides.append("outer" if (name == "left") == outer_left else "inner")
            texts.append("%s %s, exact %s" % (name, got, [(round(float(x), 2), round(float(y), 2))
                                                          for x, y, _ in want]))
    text = "%s hw %g L %g mode %d, 2^%.2f radian from a reversal: %s" % (
        points, hw, limit, mode, math.log2(gap), "; ".join(texts))
    return sides, text


def test_near_reversal_join_points():
    mpmath.mp.prec = 200
    failed = []
    checked = 0
    worst_units = worst_widths = 0.0
    gaps = []
    for points in _near_reversal_paths():
        for hw, limit in NEAR_REVERSAL_SETTINGS:
            for mode in (0, 1):
                error, reversal_gap, record = _join_miss(points, hw, limit, mode)
                checked += 1
                if error is not None:
                    failed.append("%s hw %g L %g mode %d: %.4g units off, left %s, right %s"
                                  % (points, hw, limit, mode, error, record["left"],
                                     record["right"]))
                    worst_units = max(worst_units, error)
                    worst_widths = max(worst_widths, error / hw)
                    gaps.append(float(reversal_gap))

    # Example of hw 100 and limit 1e7 in miter mode, whose outer side is the right one
    error, _, record = _join_miss(NEAR_REVERSAL_EXAMPLE, 100.0, 1e7, 0)
    _, _, miter = _exact_join_sides(NEAR_REVERSAL_EXAMPLE, from_float(100.0), from_float(1e7), 0)
    vertex = NEAR_REVERSAL_EXAMPLE[1]
    reach = max(math.hypot(x - vertex[0], y - vertex[1]) for x, y in record["right"][1:])
    span = ("from 2^%.1f to 2^%.1f radian short of a reversal"
            % (math.log2(min(gaps)), math.log2(max(gaps)))) if gaps else "none"
    print("\nMEASURED %d of %d near-reversal joins off the exact points (%s), worst %.4g units "
          "and %.4g hw; hw 100 example: outer point %.0f units from the vertex, exact miter %.4e"
          % (len(failed), checked, span, worst_units, worst_widths, reach, float(miter)))

    # Sweep against the exact geometry on both sides
    swept = swept_misses = 0
    side_misses = {"outer": 0, "inner": 0}
    for points in _near_reversal_sweep():
        for hw in (10.0, 100.0):
            for limit in NEAR_REVERSAL_SWEEP_LIMITS:
                for mode in (0, 1):
                    miss = _near_reversal_miss(points, hw, limit, mode)
                    if miss is None:
                        continue
                    swept += 1
                    sides, text = miss
                    for side in sides:
                        side_misses[side] += 1
                    if sides:
                        swept_misses += 1
                        failed.append(text)
    print("MEASURED %d of %d swept joins from 2^-19 to 2^-4 radian off the exact points, "
          "%d on the outer side and %d on the inner side"
          % (swept_misses, swept, side_misses["outer"], side_misses["inner"]))

    # Records with their exact points
    for points, hw, limit, side, want in NEAR_REVERSAL_RECORDS:
        miss = _near_reversal_miss(points, hw, limit, 0, margin=1)
        if miss[0]:
            failed.append(miss[1])
        model, _ = _run(path_beats(points, from_float(hw), from_float(limit), 0, 0, 0))
        record = model.records[0]
        got = record["left"][1:-2] if side == "left" else record["right"][1:]
        left, right, _ = _near_reversal_expected(points, mpmath.mpf(hw), mpmath.mpf(limit), 0, 1)
        tolerances = [e for _, _, e in (left if side == "left" else right)]
        if len(got) != len(want) or any(mpmath.hypot(g[0] - w[0], g[1] - w[1]) > e
                                        for g, w, e in zip(got, want, tolerances)):
            failed.append("%s hw %g L %g: %s side %s, exact %s" % (points, hw, limit, side, got, want))
    assert not failed, "%d joins:\n%s" % (len(failed), "\n".join(failed[:8]))


def _exact_point(cx, cy, r, theta26):
    angle = 2 * mpmath.pi * theta26 / 2 ** 26
    return (cx + r * mpmath.cos(angle), cy + r * mpmath.sin(angle))


def _random_arc(rng):
    """(cx, cy, r_bits, a0, sweep, e_bits, n) with r up to 1e6 and n up to 65,535."""
    while True:
        r = math.exp(rng.uniform(0, math.log(1e6)))
        sweep = rng.choice([TURN24, -TURN24, rng.randint(1, TURN24), -rng.randint(1, TURN24)])
        target = math.exp(rng.uniform(0, math.log(65535)))
        angle = 2 * math.pi * abs(sweep) / TURN24
        e = r * (angle / target) ** 2 / 8
        r_bits, e_bits = from_float(r), from_float(e)
        if not 0 < value(e_bits):
            continue
        n = arc_setup(r_bits, sweep, e_bits)[0]
        if n is not None:
            cx, cy = rng.randint(-10 ** 8, 10 ** 8), rng.randint(-10 ** 8, 10 ** 8)
            return cx, cy, r_bits, rng.randint(-(1 << 31), (1 << 31) - 1), sweep, e_bits, n


def _arc_cases(rng, count):
    cases = [(0, 0, from_float(1e6), 0, 1 << 22, from_float(3.0), 321)]
    return cases + [_random_arc(rng) for _ in range(count)]


def test_arc_end_points():
    mpmath.mp.prec = 80
    rng = random.Random(13)
    worst_excess = -1e9
    for cx, cy, r_bits, a0, sweep, e_bits, n in _arc_cases(rng, 400):
        n2, step, rs, _ = arc_setup(r_bits, sweep, e_bits)
        r = float(value(r_bits))
        for k, turns in ((0, a0), (n, a0 + sweep)):
            point, _ = arc_point(cx, cy, rs, arc_angle(a0, sweep, n, step, k))
            exact = _exact_point(cx, cy, r, (turns % TURN24) * 4)
            error = float(mpmath.hypot(point[0] - exact[0], point[1] - exact[1]))
            bound = 1 + r * ENDPOINT_ERROR_SCALE
            worst_excess = max(worst_excess, error - bound)
    print("\nMEASURED end point error minus (1 + r 2^-22): %.4f" % worst_excess)
    assert worst_excess <= 0


def _largest_step(a0, sweep, n, step):
    """Largest difference of consecutive unwrapped 26-bit point angles."""
    k = np.arange(n + 1, dtype=np.int64)
    angle42 = (a0 << 18) + k * step
    angle42[n] = (a0 + sweep) << 18
    thetas = (angle42 + (1 << 15)) >> 16
    return int(np.abs(np.diff(thetas)).max())


def _chord_ratio(r_bits, sweep, e_bits, a0):
    """Largest sagitta of the exact arc between computed angles, over e."""
    n, step, rs, _ = arc_setup(r_bits, sweep, e_bits)
    r, e = float(value(r_bits)), float(value(e_bits))
    largest = _largest_step(a0, sweep, n, step)
    sagitta = 2 * r * math.sin(math.pi * largest / 2 ** 26 / 2) ** 2
    return sagitta / e


def _smallest_error(r_bits, sweep, most):
    """Smallest e pattern with at most `most` chords and not rejected."""
    def fits(e_bits):
        n = arc_setup(r_bits, sweep, e_bits)[0]
        return n is not None and n <= most

    low, high = 0x00800000, 0x7B000000
    if not fits(high):
        return None
    while high - low > 1:
        middle = (low + high) // 2
        if fits(middle):
            high = middle
        else:
            low = middle
    return high


EXTREME_SWEEPS = (1, 2, 3, 5, 17, 100, 1000, 4095, 65537, 1 << 20, TURN24 // 2 + 1, TURN24 - 1,
                  TURN24, -1, -3, -1000, -TURN24)
EXTREME_RADII = (1.0, 1e3, 1e6, 2.1e9)
EXTREME_COUNTS = (1, 2, 3, 4, 7, 50, 1000, 32768, 32769, 65534, 65535)


def test_arc_chord_error():
    rng = random.Random(14)
    worst_all = max(_chord_ratio(r_bits, sweep, e_bits, a0)
                    for cx, cy, r_bits, a0, sweep, e_bits, n in _arc_cases(rng, 300))

    # Typical bounds: r from 10 to 1e6, e from 0.05 to 10
    worst_typical = 0.0
    count = 0
    while count < 2000:
        r_bits = from_float(math.exp(rng.uniform(math.log(10), math.log(1e6))))
        e_bits = from_float(math.exp(rng.uniform(math.log(0.05), math.log(10))))
        sweep = rng.choice([TURN24, -TURN24, rng.randint(1, TURN24)])
        if arc_setup(r_bits, sweep, e_bits)[0] is None:
            continue
        worst_typical = max(worst_typical, _chord_ratio(r_bits, sweep, e_bits, rng.randrange(TURN24)))
        count += 1

    # Extremes: the smallest e for each count, down to the rejected range,
    # and a few patterns above it
    worst_extreme = 0.0
    cases = 0
    for sweep in EXTREME_SWEEPS:
        for r in EXTREME_RADII:
            r_bits = from_float(r)
            for most in EXTREME_COUNTS:
                e_bits = _smallest_error(r_bits, sweep, most)
                if e_bits is None:
                    continue
                for e_near in range(e_bits, e_bits + 4):
                    if arc_setup(r_bits, sweep, e_near)[0] is None:
                        continue
                    ratio = _chord_ratio(r_bits, sweep, e_near, rng.randrange(-(1 << 31), 1 << 31))
                    worst_extreme = max(worst_extreme, ratio)
                    cases += 1
    print("\nMEASURED chord error / e: %.6f (all), %.6f (typical), %.6f (%d extreme records)"
          % (worst_all, worst_typical, worst_extreme, cases))
    assert cases > 1000
    assert worst_all <= 1.0 and worst_typical <= 1.0 and worst_extreme <= 1.0


def test_chord_angle_limit():
    # r / (8 e) = 2^43 is rejected, the next e below accepted
    r_bits, e_bits = from_float(2.0 ** 30), from_float(2.0 ** -16)
    assert arc_setup(r_bits, 300, e_bits)[0] is None
    n = arc_setup(r_bits, 300, e_bits + 1)[0]
    assert n is not None and _chord_ratio(r_bits, 300, e_bits + 1, 0) <= 1.0


# Listed miss: the 26-bit CORDIC truncates its shifts and rounds its angle table
@pytest.mark.xfail(strict=True, reason="listed miss: CORDIC error is about r 2^-20, not r 2^-24")
def test_arc_grid_and_cordic_error():
    mpmath.mp.prec = 80
    rng = random.Random(15)
    worst_units = worst_cordic = 0.0
    for cx, cy, r_bits, a0, sweep, e_bits, n in _arc_cases(rng, 200):
        n2, step, rs, _ = arc_setup(r_bits, sweep, e_bits)
        r = float(value(r_bits))
        for k in sorted(set([0, n] + [rng.randint(0, n) for _ in range(40)])):
            theta = arc_angle(a0, sweep, n, step, k)
            point, _ = arc_point(cx, cy, rs, theta)
            exact = _exact_point(cx, cy, r, theta)
            error = float(mpmath.hypot(point[0] - exact[0], point[1] - exact[1]))
            worst_units = max(worst_units, (error - GRID_ERROR) / (r * CORDIC_ERROR_SCALE))
    for theta in [rng.randrange(1 << 26) for _ in range(20000)]:
        big_x, big_y = cordic(theta)
        angle = 2 * math.pi * theta / 2 ** 26
        worst_cordic = max(worst_cordic, math.hypot(big_x - 2 ** 24 * math.cos(angle),
                                                    big_y - 2 ** 24 * math.sin(angle)))
    print("\nMEASURED point error: 0.71 + %.2f r 2^-24; CORDIC alone: %.2f r 2^-24"
          % (worst_units, worst_cordic))
    assert worst_units <= 1.0
