#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_operator_tests.py: binary32 operators against the Python model
# ----------------------------------------------------------------------
"""Drive the six binary32 operators with corner and random operands and
compare every result bit for bit with model/b32.py."""

import argparse
import pathlib
import random
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import b32  # noqa: E402

BUILD = ROOT / "build" / "operators"
SOURCES = [
    "rtl/expander_pkg.sv",
    "rtl/fp_rsqrt_seed.sv",
    "rtl/fp_add.sv",
    "rtl/fp_mul.sv",
    "rtl/fp_div.sv",
    "rtl/fp_from_int.sv",
    "rtl/fp_rsqrt.sv",
    "rtl/fp_to_grid.sv",
    "tests/operators/operator_harness.sv",
]
OPERATORS = ("add", "mul", "div", "from_int", "rsqrt", "to_grid")
MODULES = ("fp_add", "fp_mul", "fp_div", "fp_from_int", "fp_rsqrt", "fp_to_grid")

INT33_MIN = -(1 << 32)
INT33_MAX = (1 << 32) - 1


# ======================================================================
# Operand patterns
# ======================================================================

def pattern(sign, biased, fraction):
    return (sign << 31) | (biased << 23) | fraction


def from_value(value):
    """Nearest binary32 pattern of a float (host rounding, no flush)."""
    try:
        return b32.from_float(value)
    except OverflowError:
        return 0xFF800000 if value < 0 else 0x7F800000


SPECIALS = [
    0x00000000, 0x80000000,                          # zeros
    0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF,  # subnormals
    0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF,  # near the minimum normal
    0x01000000, 0x81000001,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F7FFFFE, 0x7F000000,  # near the maximum
    0x7F800000, 0xFF800000,                          # infinities
    0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF,  # NaNs
    0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF,  # near one
    0x3FC00000, 0x40000000, 0x3F000000, 0xC0400000,
    0x33800000, 0x33000000, 0xB3800000, 0x34000000,  # an ulp of one and below
    0x4B800000, 0x4B7FFFFF, 0x1F800000, 0x5F800000,
]


def random_normal(rng, low=1, high=254, sign=None):
    if sign is None:
        sign = rng.getrandbits(1)
    return pattern(sign, rng.randint(low, high), rng.getrandbits(23))


def random_any(rng):
    """Random pattern, biased towards normal numbers."""
    choice = rng.random()
    if choice < 0.15:
        return rng.getrandbits(32)
    if choice < 0.20:
        return rng.choice(SPECIALS)
    return random_normal(rng)


def neighbours(x, span):
    """Patterns within span units in the last place of x, same sign."""
    out = []
    for step in range(-span, span + 1):
        value = x + step
        if 0 <= value & 0x7FFFFFFF <= 0x7F7FFFFF and (value ^ x) >> 31 == 0:
            out.append(value)
    return out


# ======================================================================
# Corner cases
# ======================================================================

def add_corners(rng):
    cases = [(x, y) for x in SPECIALS for y in SPECIALS]

    # Ties and rounding at one
    one = 0x3F800000
    for low in (0x33800000, 0x33000000, 0x33400000, 0x33C00000, 0x32800000):
        for x in (one, one + 1, one + 2, 0x3FFFFFFF, 0x3F7FFFFF):
            cases += [(x, low), (x, low | 0x80000000), (low, x)]

    # Cancellation and large exponent gaps
    for _ in range(400):
        x = random_normal(rng, 2, 253)
        cases.append((x, (x ^ 0x80000000) + rng.randint(-3, 3)))
        gap = rng.randint(0, 40)
        y = random_normal(rng, max(1, ((x >> 23) & 0xFF) - gap), max(1, ((x >> 23) & 0xFF) - gap))
        cases.append((x, y))
        cases.append((x, y ^ 0x80000000))

    # Near the minimum normal, including results that flush with either sign
    for _ in range(200):
        x = pattern(rng.getrandbits(1), rng.randint(1, 3), rng.getrandbits(23))
        y = pattern(rng.getrandbits(1), rng.randint(1, 3), rng.getrandbits(23))
        cases.append((x, y))
    cases += [(0x00800000, 0x80800001), (0x80800000, 0x00800001), (0x01000000, 0x80800001),
              (0x00C00000, 0x80800000), (0x00800001, 0x80800000)]

    # Overflow to infinity
    for x in (0x7F7FFFFF, 0x7F7FFFFE, 0x7F000000, 0xFF7FFFFF):
        for y in (0x7F7FFFFF, 0x73000000, 0x73800000, 0x72FFFFFF, 0xF3000000, 0x7F000000):
            cases += [(x, y), (y, x)]
    return cases


def product_near(rng, target_biased, span):
    """Pairs whose product lies near 2^(target_biased - 127)."""
    cases = []
    x = random_normal(rng, 64, 190, 0)
    exact = 2.0 ** (target_biased - 127) / b32.to_float(x)
    y = from_value(exact)
    if is_normal(y):
        for z in neighbours(y, span):
            sign = rng.getrandbits(1) << 31
            cases.append((x ^ sign, z))
    return cases


def quotient_near(rng, target_biased, span):
    """Pairs whose quotient lies near 2^(target_biased - 127)."""
    cases = []
    y = random_normal(rng, 64, 190, 0)
    exact = b32.to_float(y) * 2.0 ** (target_biased - 127)
    x = from_value(exact)
    if is_normal(x):
        for z in neighbours(x, span):
            sign = rng.getrandbits(1) << 31
            cases.append((z ^ sign, y))
    return cases


def quotient_close(rng, quotient, span):
    """Pairs whose quotient lies near a given value, with neighbours of the dividend."""
    cases = []
    y = random_normal(rng, 64, 190, 0)
    x = from_value(b32.to_float(y) * quotient)
    if is_normal(x):
        for z in neighbours(x, span):
            sign = rng.getrandbits(1) << 31
            cases.append((z ^ sign, y ^ (rng.getrandbits(1) << 31)))
    return cases


def is_normal(x):
    return 1 <= (x >> 23) & 0xFF <= 254


def mul_corners(rng):
    cases = [(x, y) for x in SPECIALS for y in SPECIALS]

    # Ties: (1 + 2^-i)(1 + 2^-j) with i + j = 24, and neighbours
    for i in range(1, 24):
        j = 24 - i
        x = 0x3F800000 | (1 << (23 - i))
        y = 0x3F800000 | (1 << (23 - j)) if j <= 23 else 0x3F800000
        for dx in (0, 1, 2):
            cases.append((x + dx, y))
            cases.append((x + dx, y | (1 << 22)))

    # Underflow and overflow boundaries, with rounding up to 2^-126
    for _ in range(150):
        cases += product_near(rng, 1, 2)
        cases += product_near(rng, 0, 2)
        cases += product_near(rng, 255, 2)
    cases += [(0x3F7FFFFF, 0x00800001), (0x3F7FFFFF, 0x00800000), (0x3FFFFFFF, 0x00400000 | 0x00800000),
              (0x3F000000, 0x01000000), (0x3F000001, 0x00FFFFFF), (0x3F7FFFFF, 0x00FFFFFF)]
    return cases


def div_corners(rng):
    cases = [(x, y) for x in SPECIALS for y in SPECIALS]

    # Exact quotients and neighbours
    for _ in range(300):
        y = random_normal(rng, 100, 150)
        k = rng.randint(1, 1 << rng.randint(1, 12))
        x = from_value(b32.to_float(y) * k)
        if is_normal(x):
            cases += [(x, y), (x + 1, y), (x - 1, y), (y, y), (y, y + 1), (y + 1, y)]

    # Significand order: dividend fraction just below and above the divisor
    for _ in range(200):
        y = random_normal(rng, 100, 150)
        x = (y & 0x807FFFFF) | (rng.randint(100, 150) << 23)
        cases += [(x, y), (x + 1, y), (x - 1, y)]
    for fraction in (0, 1, 0x7FFFFF, 0x400000, 0x3FFFFF):
        for other in (0, 1, 0x7FFFFF, 0x400000, 0x3FFFFF):
            cases.append((0x3F800000 | fraction, 0x3F800000 | other))

    # Quotients just below two, and near the midpoint of two 24-bit quotients
    for _ in range(150):
        cases += quotient_close(rng, 2.0 - 2.0 ** -24, 2)
        cases += quotient_close(rng, ((1 << 24) | rng.getrandbits(24) | 1) * 2.0 ** -24, 1)

    # Rounding carries into the smallest normal and into the overflow
    for _ in range(150):
        cases += quotient_close(rng, (2.0 - 2.0 ** -25) * 2.0 ** -127, 2)
        cases += quotient_close(rng, (2.0 - 2.0 ** -25) * 2.0 ** 127, 2)

    # Underflow and overflow boundaries
    for _ in range(150):
        cases += quotient_near(rng, 1, 2)
        cases += quotient_near(rng, 0, 2)
        cases += quotient_near(rng, 255, 2)
    cases += [(0x00800000, 0x3F800001), (0x00800000, 0x3F7FFFFF), (0x00FFFFFF, 0x40000000),
              (0x7F7FFFFF, 0x3F7FFFFF), (0x7F7FFFFF, 0x3F000000), (0x00800000, 0x7F7FFFFF)]
    return cases


def from_int_corners(rng):
    values = [0, 1, -1, 2, -2, 3, INT33_MIN, INT33_MAX, INT33_MIN + 1, INT33_MAX - 1,
              (1 << 31) - 1, -(1 << 31), 1 << 31]
    for k in range(0, 33):
        for j in (-3, -2, -1, 0, 1, 2, 3):
            v = (1 << k) + j
            values += [v, -v]

    # Ties and their neighbours above 24 bits
    for k in range(24, 33):
        for _ in range(8):
            top = rng.getrandbits(24) | (1 << 23)
            shift = k - 23
            base = top << shift
            half = 1 << (shift - 1)
            values += [base + half, base + half - 1, base + half + 1, -(base + half)]
    return [v for v in values if INT33_MIN <= v <= INT33_MAX]


def rsqrt_corners(rng):
    values = list(SPECIALS)
    values += [pattern(0, e, 0) for e in range(1, 255)]

    # Every seed index, with an exponent of the right parity
    for odd in (0, 1):
        for j in range(128):
            biased = rng.randrange(2 - odd, 254, 2)
            values.append(pattern(0, biased, (j << 16) | rng.getrandbits(16)))
            values.append(pattern(0, biased, j << 16))
            values.append(pattern(0, biased, (j << 16) | 0xFFFF))

    # Ends of the exponent range, where h and y0s flush
    for biased in (1, 2, 3, 252, 253, 254):
        for _ in range(20):
            values.append(pattern(0, biased, rng.getrandbits(23)))
    values += [pattern(1, rng.randint(1, 254), rng.getrandbits(23)) for _ in range(20)]
    return values


def to_grid_corners(rng):
    points = [0, 1, 2, 3, -1, -2, -3, 4, 5, b32.INT32_MAX, b32.INT32_MIN, b32.INT32_MAX - 1,
              b32.INT32_MIN + 1, b32.INT32_MAX - 2, b32.INT32_MIN + 2, 1 << 30, -(1 << 30)]
    offsets = [0x00000000, 0x80000000, 0x00000001, 0x80400000,  # zeros and subnormals
               0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001, 0x7F800001]
    for value in (0.5, 1.5, 2.5, 3.5, 0.25, 0.75, 1.0, 1.25, 0.5000001, 0.4999999,
                  2.0 ** 22 + 0.5, 2.0 ** 23, 2.0 ** 23 + 1, 2.0 ** 24,
                  2.0 ** 30, 2.0 ** 31, 2.0 ** 31 + 256, 2.0 ** 32, 2.0 ** 32 - 256,
                  2.0 ** 33, 2.0 ** 40, 2.0 ** 127, 2.0 ** -20):
        offsets += [from_value(value), from_value(-value)]
    offsets += [0x3EFFFFFF, 0xBEFFFFFF, 0x3F000001, 0xBF000001, 0x7F7FFFFF, 0xFF7FFFFF]
    return [(p & 0xFFFFFFFF, off) for p in points for off in offsets]


# ======================================================================
# Random operands
# ======================================================================

def random_add(rng):
    x = random_any(rng)
    choice = rng.random()
    if choice < 0.4:
        return x, random_any(rng)
    # Close exponents, either sign
    e = (x >> 23) & 0xFF
    e = min(max(e, 1), 254)
    low = max(1, e - 30)
    high = min(254, e + 30)
    return x, random_normal(rng, low, high)


def random_mul(rng):
    if rng.random() < 0.5:
        return random_any(rng), random_any(rng)
    return random_normal(rng, 64, 190), random_normal(rng, 64, 190)


def random_div(rng):
    if rng.random() < 0.5:
        return random_any(rng), random_any(rng)
    return random_normal(rng, 64, 190), random_normal(rng, 64, 190)


def random_int(rng):
    bits = rng.randint(1, 33)
    return rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1) if bits < 33 else rng.randint(INT33_MIN, INT33_MAX)


def random_rsqrt(rng):
    if rng.random() < 0.1:
        return random_any(rng)
    return random_normal(rng, 1, 254, 0)


def random_to_grid(rng):
    choice = rng.random()
    if choice < 0.1:
        p = rng.getrandbits(32)
        return p, random_any(rng)
    p = rng.randint(-(1 << rng.randint(0, 31)), (1 << rng.randint(0, 31)) - 1)
    # Offsets from 2^-3 to 2^34, with half-integers often
    biased = rng.randint(124, 161)
    off = pattern(rng.getrandbits(1), biased, rng.getrandbits(23))
    if rng.random() < 0.3:
        # Clear the places below the half place
        exponent = biased - 127
        keep = exponent + 1
        if 0 <= keep < 23:
            off &= ~((1 << (23 - keep)) - 1)
    return p & 0xFFFFFFFF, off


# ======================================================================
# Reference
# ======================================================================

def expected(operator, operands):
    if operator == "add":
        return "%08x" % b32.b32_add(*operands)
    if operator == "mul":
        return "%08x" % b32.b32_mul(*operands)
    if operator == "div":
        return "%08x" % b32.b32_div(*operands)
    if operator == "from_int":
        return "%08x" % b32.b32_from_int(operands)
    if operator == "rsqrt":
        return "%08x" % b32.b32_rsqrt(operands)
    value, clamped = b32.b32_to_grid(*operands)
    return "%08x %d" % (value & 0xFFFFFFFF, int(clamped))


def describe(operator, operands):
    if operator == "from_int":
        return "%d" % operands
    if operator == "rsqrt":
        return "%08x" % operands
    if operator == "to_grid":
        return "point %d offset %08x" % (b32.s32(operands[0]), operands[1])
    return "%08x %08x" % operands


# ======================================================================
# Simulation
# ======================================================================

def lint(module):
    """Verilator -Wall on one operator; returns the warnings, empty when clean."""
    command = ["verilator", "--lint-only", "-Wall", str(ROOT / "tests/operators/lint.vlt"),
               "--top-module", module]
    command += [str(ROOT / source) for source in SOURCES if source.startswith("rtl/")]
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return "" if run.returncode == 0 else run.stdout


def build(jobs):
    binary = BUILD / "obj_dir" / "Voperator_harness"
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--build-jobs", str(jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "operator_harness",
               "--Mdir", str(BUILD / "obj_dir"), "-o", "Voperator_harness"]
    command += [str(ROOT / source) for source in SOURCES]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return binary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=20000, help="random vectors per operator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--show", type=int, default=5, help="mismatches printed per operator")
    args = parser.parse_args()

    started = time.time()
    rng = random.Random(args.seed)
    BUILD.mkdir(parents=True, exist_ok=True)

    # Corner cases first, then random operands up to a common length
    corners = {
        "add": add_corners(rng),
        "mul": mul_corners(rng),
        "div": div_corners(rng),
        "from_int": from_int_corners(rng),
        "rsqrt": rsqrt_corners(rng),
        "to_grid": to_grid_corners(rng),
    }
    makers = {
        "add": random_add,
        "mul": random_mul,
        "div": random_div,
        "from_int": random_int,
        "rsqrt": random_rsqrt,
        "to_grid": random_to_grid,
    }
    length = max(len(cases) for cases in corners.values()) + args.count
    vectors = {}
    for operator in OPERATORS:
        cases = list(corners[operator])
        while len(cases) < length:
            cases.append(makers[operator](rng))
        vectors[operator] = cases

    vector_path = BUILD / "vectors.hex"
    result_path = BUILD / "results.txt"
    with open(vector_path, "w") as out:
        for i in range(length):
            fields = [*vectors["add"][i], *vectors["mul"][i], *vectors["div"][i],
                      vectors["from_int"][i] & ((1 << 33) - 1), vectors["rsqrt"][i], *vectors["to_grid"][i]]
            out.write(" ".join("%x" % field for field in fields) + "\n")

    binary = build(args.jobs)
    subprocess.run([str(binary), "+vectors=%s" % vector_path, "+results=%s" % result_path],
                   check=True, stdout=subprocess.DEVNULL)

    observed = {operator: {} for operator in OPERATORS}
    with open(result_path) as results:
        for line in results:
            operator, index, value = line.split(" ", 2)
            observed[operator][int(index)] = value.strip()

    passed = 0
    failed = 0
    for module in MODULES:
        warnings = lint(module)
        if warnings:
            failed += 1
            print("LINT %s\n%s" % (module, warnings))
        else:
            passed += 1
    print("lint     %d operators, %d with warnings" % (len(MODULES), failed))

    for operator in OPERATORS:
        shown = 0
        bad = 0
        for i, operands in enumerate(vectors[operator]):
            want = expected(operator, operands)
            got = observed[operator].get(i)
            if got == want:
                passed += 1
                continue
            failed += 1
            bad += 1
            if shown < args.show:
                print("MISMATCH %-8s %-36s rtl %-12s model %s" % (operator, describe(operator, operands), got, want))
                shown += 1
        print("%-8s %6d vectors, %d mismatches" % (operator, len(vectors[operator]), bad))

    print("run time %.1f s" % (time.time() - started))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
