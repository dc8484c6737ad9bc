#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_arc_cases.py: arc unit stimulus and expected points
# ----------------------------------------------------------------------
"""Writes the arc unit cases with the reference model's results.

Usage: gen_arc_cases.py OUTPUT

Each run is a list of arc records sent back to back. Lines:
  run NAME DRAIN MEASURE RESET PACE VERTEX
                             DRAIN is free, slow or random, RESET the
                             cycle of a reset in mid-traffic (0 for none),
                             PACE the fewest cycles from one record taken
                             to the next offered (0 for none), VERTEX the
                             vertex_read pattern: none, full (every second
                             cycle, a path issuing at full rate) or random.
                             MEASURE 1 holds the lanes to 1,000 cycles x
                             lanes per 1,000 points, MEASURE 2 to no idle
                             lane cycle beyond those that the pace forces,
                             MEASURE 3 to no idle lane cycle beyond those
                             that vertex reads shadow.
  rec CX CY R A0 S E         integers, R and E as binary32 patterns
  reject
  points COUNT               then COUNT lines "X Y CLAMPED"
  end
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from b32 import from_float, s32, u32  # noqa: E402
from expander_model import arc_angle, arc_point, arc_setup  # noqa: E402

TURN = 1 << 24
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1


# ----------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------

def expected(record):
    """None for a rejected record, else [(x, y, clamped), ...]."""
    cx, cy, r, a0, sweep, e = record
    n, step, rs, _ = arc_setup(r, sweep, e)
    if n is None:
        return None
    points = []
    for k in range(n + 1):
        theta = arc_angle(a0, sweep, n, step, k)
        (x, y), clamped = arc_point(cx, cy, rs, theta)
        points.append((x, y, clamped))
    return points


def chord_count(r, sweep, e):
    return arc_setup(r, sweep, e)[0]


def f32(value):
    return from_float(value)


# ----------------------------------------------------------------------
# Chord count limit
# ----------------------------------------------------------------------

def limit_radii():
    """Radii (patterns) of a full circle with e = 1 giving n = 65535 and a reject."""
    e = f32(1.0)
    low, high = f32(1.0e6), f32(1.0e12)
    while high - low > 1:
        middle = (low + high) // 2
        if chord_count(middle, TURN, e) is None:
            high = middle
        else:
            low = middle
    rejected = high
    accepted = low
    while chord_count(accepted, TURN, e) != 65535:
        accepted -= 1
    assert chord_count(rejected, TURN, e) is None
    return accepted, rejected


# ----------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------

def corner_records():
    accepted, rejected = limit_radii()
    records = [
        # Zero sweep, zero radius (+0, -0, subnormal)
        (1000, -2000, f32(500.0), 12345, 0, f32(0.5)),
        (-7, 9, 0x00000000, 7, TURN // 4, f32(1.0)),
        (5, 5, 0x80000000, -3, -TURN // 3, f32(2.0)),
        (0, 0, 0x00000123, 99, TURN, f32(1.0)),

        # Full circles of both signs
        (0, 0, f32(20000.0), 0, TURN, f32(0.25)),
        (123456, -654321, f32(20000.0), 3 << 22, -TURN, f32(0.25)),

        # More points than both side banks hold
        (-50000, 70000, f32(200000.0), 1 << 20, TURN, f32(0.5)),

        # r = 1e6, quarter turn, e = 3
        (0, 0, f32(1.0e6), 0, TURN // 4, f32(3.0)),

        # Chord count at and above the limit
        (10, 20, accepted, 0x12345678, TURN, f32(1.0)),
        (10, 20, rejected, 0x12345678, TURN, f32(1.0)),

        # Points beyond the signed 32-bit range
        (INT32_MAX - 100, INT32_MIN + 100, f32(1.0e4), 0, TURN, f32(1.0)),
        (0, 0, f32(3.0e9), 1 << 21, TURN // 2, f32(1.0e7)),

        # Overflowing and flushed quotients
        (0, 0, f32(1.0e30), 0, 100, f32(1.0e-30)),
        (0, 0, f32(1.0e-30), 0, 100, f32(1.0e30)),

        # r / (8 e) at 2^43, rejected, and just below
        (0, 0, f32(2.0 ** 30), 1 << 30, 300, f32(2.0 ** -16)),
        (0, 0, f32(2.0 ** 30), 1 << 30, 300, f32(2.0 ** -16) + 1),

        # m below one
        (3, 4, f32(1.0), -(1 << 31), 100, f32(100.0)),
    ]
    assert chord_count(f32(1.0e6), TURN // 4, f32(3.0)) == 321
    assert chord_count(accepted, TURN, f32(1.0)) == 65535
    return records


def random_record(rng, max_points):
    while True:
        if rng.random() < 0.2:
            cx = rng.choice([INT32_MIN, INT32_MAX]) - rng.randint(-5000, 5000)
            cx = max(INT32_MIN, min(INT32_MAX, cx))
        else:
            cx = rng.randint(INT32_MIN, INT32_MAX)
        cy = rng.randint(-(1 << 24), 1 << 24)
        r = f32(2.0 ** rng.uniform(-12, 32))
        e = f32(2.0 ** rng.uniform(-4, 8))
        a0 = s32(rng.getrandbits(32))
        sweep = rng.randint(-TURN, TURN)
        n = chord_count(r, sweep, e)
        if n is None or n + 1 <= max_points:
            return (cx, cy, r, a0, sweep, e)


def sized_record(rng, low, high):
    """A record with a point count in [low, high]."""
    while True:
        sweep = rng.choice([-1, 1]) * rng.randint(TURN // 8, TURN)
        e = f32(2.0 ** rng.uniform(-2, 4))
        target = rng.uniform(low, high)
        radians = abs(sweep) * 3.7450703e-07
        r = f32(8.0 * 2.0 ** ((e >> 23) - 127) * (1 + (e & 0x7FFFFF) / 2.0 ** 23)
                * (target / radians) ** 2)
        n = chord_count(r, sweep, e)
        if n is not None and low <= n + 1 <= high:
            return (rng.randint(-(1 << 28), 1 << 28), rng.randint(-(1 << 28), 1 << 28),
                    r, s32(rng.getrandbits(32)), sweep, e)


def error_bound_range(r, sweep, n):
    """Chord-error bound patterns from the smallest that gives n chords up to
    the smallest that gives fewer (None for n = 1)."""
    def smallest(chords):
        low, high = f32(1.0e-6), f32(1.0e30)
        while high - low > 1:
            middle = (low + high) // 2
            count = chord_count(r, sweep, middle)
            if count is None or count > chords:
                low = middle
            else:
                high = middle
        return high
    return smallest(n), (smallest(n - 1) if n > 1 else None)


def chord_record(rng, n, full_circle):
    """A record of exactly n chords, n + 1 points."""
    while True:
        r = f32(rng.uniform(100.0, 100000.0))
        sweep = TURN if full_circle else rng.choice([-1, 1]) * rng.randint(TURN // 8, TURN)
        low, high = error_bound_range(r, sweep, n)
        e = rng.randint(low, (high - 1) if high is not None else low + (1 << 23))
        if chord_count(r, sweep, e) == n:
            return (rng.randint(-(1 << 28), 1 << 28), rng.randint(-(1 << 28), 1 << 28),
                    r, s32(rng.getrandbits(32)), sweep, e)


def runs():
    rng = random.Random(20240517)
    result = [("corner", "free", 0, 0, 0, "none", corner_records())]
    result.append(("random", "free", 0, 0, 0, "none", [random_record(rng, 2000) for _ in range(40)]))
    result.append(("rate", "free", 1, 0, 0, "none", [sized_record(rng, 100, 700) for _ in range(24)]))
    result.append(("backpressure", "slow", 0, 0, 0, "none", [sized_record(rng, 200, 1500) for _ in range(4)]))
    result.append(("interrupted", "free", 0, 700, 0, "none", [sized_record(rng, 200, 800) for _ in range(5)]))

    # Short records and rejects mixed, random drain
    short = []
    for _ in range(30):
        if rng.random() < 0.2:
            short.append((0, 0, f32(1.0e30), 0, 100, f32(1.0e-30)))
        else:
            short.append(sized_record(rng, 2, 6))
    result.append(("short", "random", 0, 0, 0, "none", short))

    # Short arcs at the input's rate, one record every two beats, with the
    # output ready: the lanes must not idle between records
    for n in (1, 2, 3):
        result.append(("chords%d" % n, "free", 2, 0, 2, "none", [chord_record(rng, n, False) for _ in range(30)]))
    result.append(("chords8", "free", 2, 0, 2, "none", [chord_record(rng, 8, True) for _ in range(30)]))
    mix = [chord_record(rng, rng.randint(1, 8), rng.random() < 0.5) for _ in range(60)]
    result.append(("chordmix", "free", 2, 0, 2, "none", mix))

    # The same kinds of traffic beside a path's vertex reads, at full rate
    # and at random. The lanes take every cycle that no read shadows.
    result.append(("vx_rate", "free", 3, 0, 0, "full", [sized_record(rng, 100, 700) for _ in range(12)]))
    result.append(("vx_random", "free", 0, 0, 0, "random", [random_record(rng, 2000) for _ in range(40)]))
    result.append(("vx_slow", "slow", 0, 0, 0, "random", [sized_record(rng, 200, 1500) for _ in range(4)]))
    result.append(("vx_reset", "free", 0, 700, 0, "full", [sized_record(rng, 200, 800) for _ in range(5)]))
    short = []
    for _ in range(30):
        if rng.random() < 0.2:
            short.append((0, 0, f32(1.0e30), 0, 100, f32(1.0e-30)))
        else:
            short.append(sized_record(rng, 2, 6))
    result.append(("vx_short", "random", 0, 0, 0, "random", short))
    mix = [chord_record(rng, rng.randint(1, 8), rng.random() < 0.5) for _ in range(60)]
    result.append(("vx_chords", "free", 0, 0, 2, "full", mix))
    return result


# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

def main():
    lines = []
    for name, drain, measure, reset, pace, vertex, records in runs():
        lines.append("run %s %s %d %d %d %s" % (name, drain, measure, reset, pace, vertex))
        for record in records:
            cx, cy, r, a0, sweep, e = record
            lines.append("rec %d %d %d %d %d %d" % (cx, cy, u32(r), a0, sweep, u32(e)))
            points = expected(record)
            if points is None:
                lines.append("reject")
            else:
                lines.append("points %d" % len(points))
                lines.extend("%d %d %d" % p for p in points)
        lines.append("end")
    with open(sys.argv[1], "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
