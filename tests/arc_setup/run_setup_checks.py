#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_setup_checks.py: divider and arc set-up against the model
# ----------------------------------------------------------------------
"""Lint the arc set-up and its parts, then compare them bit for bit with
model/b32.py and model/expander_model.py:

  divide  fp_div_folded against b32_div, corner and random operands taken
          back to back, each quotient read in the one cycle it is due
  factor  newton_factor against fp_add(1.5, -t) for every t it can see,
          after showing from the seed table that t is +0 or in [0.25, 1)
  setup   arc_setup against the model's set-up for corner and random
          records, and the set-up time of a record
  stream  arc_setup with records back to back: one taken every two cycles
          at a fixed latency while each result is taken at once, and the
          same results while results wait for random times
"""

import argparse
import os
import random
import subprocess
import sys
import time
from fractions import Fraction

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.dont_write_bytecode = True

import b32  # noqa: E402
from expander_model import arc_setup  # noqa: E402

BUILD = os.path.join(ROOT, "build", "arc_setup")
HERE = os.path.join(ROOT, "tests", "arc_setup")
SOURCES = ["rtl/expander_pkg.sv", "rtl/fp_add.sv", "rtl/fp_mul.sv", "rtl/fp_rsqrt_seed.sv",
           "rtl/fp_div_folded.sv", "rtl/newton_factor.sv", "rtl/delay_line.sv", "rtl/arc_setup.sv"]
LINTED = ("fp_div_folded", "newton_factor", "arc_setup")

# Longest accepted set-up of a record that takes the float chain
SETUP_CYCLE_LIMIT = 60

TURN = 1 << 24


# ======================================================================
# Operands
# ======================================================================

def pattern(sign, biased, fraction):
    return (sign << 31) | (biased << 23) | fraction


def f32(value):
    try:
        return b32.from_float(value)
    except OverflowError:
        return 0xFF800000 if value < 0 else 0x7F800000


def is_normal(x):
    return 1 <= (x >> 23) & 0xFF <= 254


def random_normal(rng, low=1, high=254, sign=None):
    if sign is None:
        sign = rng.getrandbits(1)
    return pattern(sign, rng.randint(low, high), rng.getrandbits(23))


SPECIALS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF, 0x01000000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F7FFFFE, 0x7F000000,
    0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF,
    0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF, 0x3FC00000, 0x40000000,
    0x3F000000, 0xC0400000, 0x33800000, 0x34000000, 0x4B800000, 0x4B7FFFFF,
    0x1F800000, 0x5F800000, 0x41000000, 0x3FFFFFFF, 0x3FAAAAAB, 0x3F555555,
]


def neighbours(x, span):
    """Patterns within span units in the last place of x, same sign."""
    out = []
    for step in range(-span, span + 1):
        value = x + step
        if 0 <= value & 0x7FFFFFFF <= 0x7F7FFFFF and (value ^ x) >> 31 == 0:
            out.append(value)
    return out


def quotient_near(rng, target_biased, span):
    """Pairs whose quotient lies near 2^(target_biased - 127)."""
    y = random_normal(rng, 64, 190, 0)
    exact = b32.to_float(y) * 2.0 ** (target_biased - 127)
    x = f32(exact)
    if not is_normal(x):
        return []
    return [(z ^ (rng.getrandbits(1) << 31), y) for z in neighbours(x, span)]


def divide_corners(rng):
    cases = [(x, y) for x in SPECIALS for y in SPECIALS]

    # Exact quotients and their neighbours
    for _ in range(300):
        y = random_normal(rng, 100, 150)
        x = f32(b32.to_float(y) * rng.randint(1, 1 << rng.randint(1, 12)))
        if is_normal(x):
            cases += [(x, y), (x + 1, y), (x - 1, y), (y, y), (y, y + 1), (y + 1, y)]

    # Dividend significand just below, at and above the divisor's
    for _ in range(300):
        y = random_normal(rng, 100, 150)
        x = (y & 0x807FFFFF) | (rng.randint(100, 150) << 23)
        cases += [(x, y), (x + 1, y), (x - 1, y)]
    edges = (0, 1, 2, 0x7FFFFF, 0x7FFFFE, 0x400000, 0x3FFFFF, 0x555555, 0x2AAAAA)
    cases += [(pattern(0, 127, f), pattern(0, 127, g)) for f in edges for g in edges]

    # Flush and overflow boundaries, with rounding up to 2^-126
    for _ in range(200):
        for target in (0, 1, 2, 254, 255):
            cases += quotient_near(rng, target, 2)
    cases += [(0x00800000, 0x3F800001), (0x00800000, 0x3F7FFFFF), (0x00FFFFFF, 0x40000000),
              (0x7F7FFFFF, 0x3F7FFFFF), (0x7F7FFFFF, 0x3F000000), (0x00800000, 0x7F7FFFFF),
              (0x00FFFFFF, 0x3F800001), (0x00800001, 0x3F800001)]
    return cases


def random_divide(rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.getrandbits(32), rng.getrandbits(32)
    if choice < 0.5:
        return random_normal(rng), random_normal(rng)
    if choice < 0.8:
        return random_normal(rng, 64, 190), random_normal(rng, 64, 190)
    # Radius over eight times the chord error, as the set-up sees them
    r = f32(2.0 ** rng.uniform(-12, 32))
    e = f32(8.0 * 2.0 ** rng.uniform(-4, 8))
    return r, e


# ======================================================================
# Set-up records
# ======================================================================

def chord_count(r, sweep, e):
    return arc_setup(r, sweep, e)[0]


def limit_radii():
    """Radii of a full circle with e = 1 at 65535 chords and just above."""
    e = f32(1.0)
    low, high = f32(1.0e6), f32(1.0e12)
    while high - low > 1:
        middle = (low + high) // 2
        if chord_count(middle, TURN, e) is None:
            high = middle
        else:
            low = middle
    return [low - 1, low, high, high + 1]


def setup_corners(rng):
    radii = [0x00000000, 0x80000000, 0x00000123, 0x80000123, 0x00800000, 0x00800001,
             f32(1.0), f32(1.0e6), f32(3.0e9), 0x7F7FFFFF, 0x7F800000, 0x7FC00000,
             0xBF800000, 0x0C000000]
    errors = [0x00800000, f32(1.0), f32(0.25), f32(1.0e-30), f32(1.0e30), 0x7E000000,
              0x7DFFFFFF, 0x7F7FFFFF, 0x00000000, 0xBF800000, 0x7F800000, 0x7FC00000,
              0x00000005, 0x7E400000, 0xFE7FFFFF]
    sweeps = [0, 1, -1, 2, TURN, -TURN, 12345, -(TURN // 2 + 1), TURN - 1, 3]
    records = [(r, s, e) for r in radii for e in errors for s in sweeps]
    records += [(r, TURN, f32(1.0)) for r in limit_radii()]
    records += [(r, -TURN, f32(1.0)) for r in limit_radii()]

    # r / (8 e) next to 2^43, where the chord angle is rejected
    for e in neighbours(f32(2.0 ** -16), 2):
        records += [(f32(2.0 ** 30), sweep, e) for sweep in (1, -300, 70000, TURN)]

    # Quotients at the ends of the exponent range, where h or y0s flush
    for biased in (1, 2, 3, 4, 126, 127, 128, 169, 170, 171, 251, 252, 253, 254):
        for _ in range(12):
            e = random_normal(rng, 20, 230, 0)
            q = pattern(0, biased, rng.getrandbits(23))
            r = b32.b32_mul(q, b32.b32_mul(e, b32.EIGHT))
            sweep = rng.choice([1, -1]) * rng.randint(1, TURN)
            records.append((r, sweep, e))

    # Every seed index
    for index in range(256):
        biased = 127 - (index >> 7)
        q = pattern(0, biased, ((index & 0x7F) << 16) | rng.getrandbits(16))
        e = f32(0.125)
        records.append((q, rng.randint(1, TURN), e))
    return records


def random_record(rng):
    sweep = rng.randint(-TURN, TURN)
    choice = rng.random()
    if choice < 0.7:
        r = f32(2.0 ** rng.uniform(-12, 32))
        e = f32(2.0 ** rng.uniform(-4, 8))
    elif choice < 0.9:
        r = random_normal(rng, 1, 254, 0)
        e = random_normal(rng, 1, 254, 0)
    else:
        r = rng.getrandbits(32)
        e = rng.getrandbits(32)
    return r, sweep, e


# ======================================================================
# Build and run
# ======================================================================

def run(command, **options):
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                          cwd=ROOT, **options)


def lint():
    problems = []
    for module in LINTED:
        done = run(["verilator", "--lint-only", "-Wall", os.path.join(HERE, "lint.vlt"),
                    "--top-module", module] + SOURCES)
        if done.returncode != 0:
            problems.append(done.stdout)
    return problems


def build(jobs):
    obj = os.path.join(BUILD, "obj_dir")
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--build-jobs", str(jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "setup_harness",
               "--Mdir", obj, "-o", "Vsetup_harness"] + SOURCES + [os.path.join(HERE, "setup_harness.sv")]
    done = run(command)
    if done.returncode != 0:
        sys.stdout.write(done.stdout[-4000:])
        sys.exit(2)
    return os.path.join(obj, "Vsetup_harness")


def simulate(binary, mode, lines=None):
    in_path = os.path.join(BUILD, mode + ".in")
    out_path = os.path.join(BUILD, mode + ".out")
    args = [binary, "+mode=" + mode, "+out=" + out_path]
    if lines is not None:
        with open(in_path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        args.append("+in=" + in_path)
    done = run(args)
    if done.returncode != 0:
        sys.stdout.write(done.stdout[-4000:])
        sys.exit(2)
    with open(out_path) as handle:
        return [line.split() for line in handle if line.strip()]


# ======================================================================
# Checks
# ======================================================================

class Tally:
    def __init__(self, show):
        self.show = show
        self.failed = {}

    def fail(self, check, text):
        count = self.failed.get(check, 0) + 1
        self.failed[check] = count
        if count <= self.show:
            print("  FAIL %s: %s" % (check, text))


def check_divide(binary, rng, count, tally):
    cases = divide_corners(rng)
    cases += [random_divide(rng) for _ in range(count)]
    rows = simulate(binary, "divide", ["%08x %08x" % case for case in cases])
    if len(rows) != len(cases):
        tally.fail("divide", "%d results for %d operand pairs" % (len(rows), len(cases)))
    for row in rows:
        index = int(row[0])
        result = int(row[1], 16)
        a, b = cases[index]
        want = b32.b32_div(a, b)
        if result != want:
            tally.fail("divide", "%08x / %08x gave %08x, expected %08x" % (a, b, result, want))
    print("divide   %6d operand pairs (%d corner)" % (len(rows), len(cases) - count))


def correction_range():
    """Smallest and largest t = h y0s over every seed bucket, unflushed.

    With h and y0s unflushed, t = round(1.m 2^a S^2 2^-25) whatever the
    exponent, and it grows with m inside a bucket of the seed table.
    """
    low, high = None, None
    for index in range(256):
        a, j = index >> 7, index & 0x7F
        seed = b32.RSQRT_SEEDS[index]
        for m in (j << 16, (j << 16) | 0xFFFF):
            exact = Fraction((1 << 23) | m, 1 << 23) * 2 ** a * seed * seed / Fraction(1 << 25)
            t = b32.from_fraction(exact)
            low = t if low is None else min(low, t)
            high = t if high is None else max(high, t)
    return low, high


def check_factor(binary, tally):
    low, high = correction_range()
    if not (0x3E800000 <= low and high < 0x3F800000):
        tally.fail("factor", "t reaches %08x to %08x, outside [0.25, 1)" % (low, high))
    rows = simulate(binary, "factor")
    summary = rows[-1]
    for row in rows[:-1]:
        tally.fail("factor", " ".join(row))
    checked, failures = int(summary[2]), int(summary[4])
    if checked != (1 << 24) + 1 or failures != 0:
        tally.fail("factor", "%d inputs checked, %d mismatches" % (checked, failures))
    print("factor   t from %08x to %08x, %d inputs against fp_add" % (low, high, checked))


def check_setup(binary, rng, count, tally):
    records = setup_corners(rng) + [random_record(rng) for _ in range(count)]
    lines, extra = [], []
    for r, sweep, e in records:
        a0 = rng.getrandbits(32)
        cx, cy = rng.getrandbits(32), rng.getrandbits(32)
        extra.append((a0, cx, cy))
        lines.append("%08x %08x %08x %08x %08x %08x" % (r, sweep & 0xFFFFFFFF, e, a0, cx, cy))
    rows = simulate(binary, "setup", lines)
    if len(rows) != len(records):
        tally.fail("setup", "%d set-ups for %d records" % (len(rows), len(records)))

    float_cycles, trivial_cycles, reject_cycles = [], [], []
    for row in rows:
        index, cycles, reject = int(row[0]), int(row[1]), int(row[2])
        count_n, points, step, backward = int(row[3]), int(row[4]), int(row[5], 16), int(row[6])
        start, end, rs = int(row[7], 16), int(row[8], 16), int(row[9], 16)
        cx, cy = int(row[10], 16), int(row[11], 16)
        r, sweep, e = records[index]
        a0, want_cx, want_cy = extra[index]
        n, want_step, want_rs, _ = arc_setup(r, sweep, e)
        name = "r %08x s %d e %08x" % (r, sweep, e)

        if n is None:
            reject_cycles.append(cycles)
            if not reject:
                tally.fail("setup", "%s: accepted, expected a reject" % name)
            continue
        trivial = b32.is_zero(r) or sweep == 0
        (trivial_cycles if trivial else float_cycles).append(cycles)
        # Angles are modulo 2^42, so a full turn in one step is 0
        got = (reject, count_n, points, step, backward, rs, start, end, cx, cy)
        want = (0, n, n + 1, abs(want_step) % (1 << 42), int(sweep < 0), want_rs,
                (a0 + (1 << 21)) % TURN, (a0 + sweep + (1 << 21)) % TURN, want_cx, want_cy)
        if got != want:
            tally.fail("setup", "%s: got %s, expected %s" % (name, got, want))
        if not trivial and cycles > SETUP_CYCLE_LIMIT:
            tally.fail("setup", "%s: set-up took %d cycles" % (name, cycles))

    print("setup    %6d records: %d float, %d trivial, %d rejected" %
          (len(rows), len(float_cycles), len(trivial_cycles), len(reject_cycles)))
    for label, cycles in (("float", float_cycles), ("trivial", trivial_cycles), ("rejected", reject_cycles)):
        if cycles:
            print("         %-8s set-up %d to %d cycles" % (label, min(cycles), max(cycles)))


def setup_fields(row):
    """(reject, n, points, step, backward, start, end, rs, cx, cy) of a result line."""
    return (int(row[2]), int(row[3]), int(row[4]), int(row[5], 16), int(row[6]), int(row[7], 16),
            int(row[8], 16), int(row[9], 16), int(row[10], 16), int(row[11], 16))


def expected_fields(record, extra):
    """The same fields from the model, None for a rejected record."""
    r, sweep, e = record
    a0, cx, cy = extra
    n, step, rs, _ = arc_setup(r, sweep, e)
    if n is None:
        return None
    return (0, n, n + 1, abs(step) % (1 << 42), int(sweep < 0), (a0 + (1 << 21)) % TURN,
            (a0 + sweep + (1 << 21)) % TURN, rs, cx, cy)


def check_stream(binary, rng, count, tally):
    records = [random_record(rng) for _ in range(count)]
    records += [(0, rng.randint(-TURN, TURN), f32(1.0)), (f32(1.0e5), 0, f32(1.0))] * 4
    extra = [(rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)) for _ in records]
    rng.shuffle(records)

    for label, waits in (("prompt", [0] * len(records)),
                         ("waiting", [rng.choice([0, 0, 1, 2, 3, 7, 30]) for _ in records])):
        lines = ["%08x %08x %08x %08x %08x %08x %d" % (r, sweep & 0xFFFFFFFF, e, a0, cx, cy, wait)
                 for (r, sweep, e), (a0, cx, cy), wait in zip(records, extra, waits)]
        rows = simulate(binary, "stream", lines)
        accepts = {int(row[1]): int(row[2]) for row in rows if row[0] == "accept"}
        results = [row for row in rows if row[0] not in ("accept", "end")]
        ends = [row for row in rows if row[0] == "end"]
        name = "stream %s" % label
        if len(results) != len(records) or len(accepts) != len(records) or len(ends) != 1:
            tally.fail(name, "%d results and %d accepts for %d records" % (len(results), len(accepts), len(records)))
            continue
        if ends[0][2] != "0":
            tally.fail(name, "set-up busy after its last result")
        latencies = set()
        for row in results:
            index = int(row[0])
            got = setup_fields(row)
            want = expected_fields(records[index], extra[index])
            if want is None:
                if got[0] != 1:
                    tally.fail(name, "record %d accepted, expected a reject" % index)
            elif got != want:
                tally.fail(name, "record %d: got %s, expected %s" % (index, got, want))
            latencies.add(int(row[1]) - accepts[index])

        # Taken at once, the records must enter every second cycle and
        # leave at one latency
        gaps = set(accepts[i + 1] - accepts[i] for i in range(len(records) - 1))
        if label == "prompt":
            if gaps != {2}:
                tally.fail(name, "records taken %s cycles apart, expected 2" % sorted(gaps))
            if len(latencies) != 1 or max(latencies) > SETUP_CYCLE_LIMIT:
                tally.fail(name, "set-up took %s cycles" % sorted(latencies))
        print("stream   %6d records, %s: taken %s cycles apart, results after %d to %d cycles" %
              (len(records), label, "/".join(str(g) for g in sorted(gaps)), min(latencies), max(latencies)))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--count", type=int, default=20000, help="random operand pairs and records")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--show", type=int, default=5, help="failures printed per check")
    args = parser.parse_args()

    started = time.time()
    os.makedirs(BUILD, exist_ok=True)
    tally = Tally(args.show)

    for problem in lint():
        tally.fail("lint", problem)
    binary = build(args.jobs)

    rng = random.Random(args.seed)
    check_divide(binary, rng, args.count, tally)
    check_factor(binary, tally)
    check_setup(binary, rng, args.count // 4, tally)
    check_stream(binary, rng, args.count // 10, tally)

    for check, count in sorted(tally.failed.items()):
        print("%s: %d failures" % (check, count))
    print("%s in %.0f s" % ("FAILED" if tally.failed else "passed", time.time() - started))
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
