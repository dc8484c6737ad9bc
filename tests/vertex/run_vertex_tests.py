#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_vertex_tests.py: vertex datapath unit test against the model
# ----------------------------------------------------------------------
"""Build the vertex datapath testbench with Verilator, drive it with
random and corner-case path records, and compare every vertex output
bit for bit with the reference model."""

import argparse
import glob
import math
import os
import random
import subprocess
import sys
import time

sys.dont_write_bytecode = True
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from b32 import (POS_ZERO, NEG_ZERO, TWO, b32_add, b32_mul, b32_div,    # noqa: E402
                 b32_from_int, b32_rsqrt, b32_to_grid, b32_gt, b32_le, b32_lt,
                 from_float, is_inf, is_nan, neg, u32, value)
import expander_model                                                         # noqa: E402

BUILD = os.path.join(ROOT, "build", "vertex", "unit")
THREADS = 4
KIND_CODE = {"start": 0, "interior": 1, "end": 2}
INT32_MAX = (1 << 31) - 1
INT32_MIN = -(1 << 31)


# ----------------------------------------------------------------------
# Record generation
# ----------------------------------------------------------------------

def pick_half_width(rng):
    choice = rng.random()
    if choice < 0.05:
        return POS_ZERO
    if choice < 0.10:
        return from_float(rng.uniform(1e5, 1e9))
    if choice < 0.13:
        return from_float(rng.uniform(1e19, 1e21))
    if choice < 0.30:
        return from_float(rng.uniform(0.25, 16.0))
    return from_float(rng.uniform(16.0, 5000.0))


def pick_limit(rng):
    choice = rng.random()
    if choice < 0.15:
        return from_float(1.0)
    if choice < 0.20:
        return from_float(1e30)
    return from_float(rng.uniform(1.0, 12.0))


def pick_extension(rng):
    choice = rng.random()
    if choice < 0.20:
        return POS_ZERO
    if choice < 0.25:
        return NEG_ZERO
    if choice < 0.30:
        return from_float(rng.choice([-1.0, 1.0]) * rng.uniform(1e8, 1e10))
    return from_float(rng.uniform(-3000.0, 3000.0))


def abs_b32(x):
    return x & 0x7FFFFFFF


def clamp_int32(value):
    return max(INT32_MIN, min(INT32_MAX, value))


def polyline(rng, count, start, step, turn):
    """Points with a random heading change of at most `turn` radians."""
    points = [start]
    heading = rng.uniform(0.0, 2.0 * math.pi)
    while len(points) < count:
        heading += rng.uniform(-turn, turn)
        length = rng.uniform(1.0, step)
        x = clamp_int32(points[-1][0] + int(round(length * math.cos(heading))))
        y = clamp_int32(points[-1][1] + int(round(length * math.sin(heading))))
        if (x, y) != points[-1]:
            points.append((x, y))
    return points


def make_points(rng):
    """(shape name, kept points) with no two consecutive points equal."""
    shape = rng.choice(["walk", "walk", "walk", "smooth", "reverse", "straight",
                        "tiny", "edge", "pair", "axis"])
    base = (rng.randint(-10**6, 10**6), rng.randint(-10**6, 10**6))
    count = rng.choice([2, 3, 3, 4, 5, 6, 8, 12, 20, 33])

    if shape == "walk":
        return shape, polyline(rng, count, base, 4000.0, 3.14159)
    if shape == "smooth":
        return shape, polyline(rng, count, base, 20000.0, 0.3)
    if shape == "reverse":
        # Exact and near reversals give den <= 0 and den near zero
        a = base
        b = (a[0] + rng.randint(-5000, 5000), a[1] + rng.randint(-5000, 5000))
        if a == b:
            b = (a[0] + 1, a[1])
        c = (a[0] + rng.randint(-2, 2), a[1] + rng.randint(-2, 2))
        if c == b:
            c = a
        points = [a, b, c]
        if rng.random() < 0.5:
            points.append(b)
        return shape, points
    if shape == "straight":
        dx, dy = rng.randint(-3000, 3000), rng.randint(-3000, 3000)
        if (dx, dy) == (0, 0):
            dx = 7
        return shape, [(base[0] + k * dx, base[1] + k * dy) for k in range(count)]
    if shape == "tiny":
        points = [base]
        while len(points) < count:
            x = points[-1][0] + rng.randint(-2, 2)
            y = points[-1][1] + rng.randint(-2, 2)
            if (x, y) != points[-1]:
                points.append((x, y))
        return shape, points
    if shape == "edge":
        # Next to the int32 bounds, so that offsets saturate
        corner = (rng.choice([INT32_MIN + 50, INT32_MAX - 50]),
                  rng.choice([INT32_MIN + 50, INT32_MAX - 50]))
        return shape, polyline(rng, count, corner, 100.0, 3.14159)
    if shape == "pair":
        a = (rng.randint(INT32_MIN, INT32_MAX), rng.randint(INT32_MIN, INT32_MAX))
        b = (rng.randint(INT32_MIN, INT32_MAX), rng.randint(INT32_MIN, INT32_MAX))
        if a == b:
            b = (a[0] ^ 1, a[1])
        return shape, [a, b]
    # Axis-parallel zigzag, right angles both ways
    points = [base]
    while len(points) < count:
        length = rng.randint(1, 3000) * rng.choice([-1, 1])
        last = points[-1]
        if len(points) % 2:
            points.append((last[0] + length, last[1]))
        else:
            points.append((last[0], last[1] + length))
    return shape, points


def exact_reversals(rng, count):
    """Three-point paths whose second segment runs straight back along the
    first, with the examples of the reversal rule first."""
    records = []
    examples = [[(0, 0), (1000, 0), (0, 0)], [(-50, 20), (-50, 4020), (-50, 1000)],
                [(0, 0), (700, 300), (0, 0)], [(0, 0), (700, 300), (-1400, -600)]]
    for points in examples:
        for hw in (10.0, 250.0):
            for limit in (2.0, 1000.0, 1e6, 3e38):
                records.append((points, hw, limit))
    while len(records) < len(examples) * 8 + count:
        span = rng.choice([10, 1000, 10 ** 5, 10 ** 7, 1 << 24, 1 << 29])
        ux, uy = rng.randint(-span, span), rng.randint(-span, span)
        if (ux, uy) == (0, 0):
            continue
        a = (rng.randint(-10 ** 6, 10 ** 6), rng.randint(-10 ** 6, 10 ** 6))
        b = (a[0] + ux, a[1] + uy)
        back = rng.choice([1, 2, 3]) / rng.choice([1, 2, 3])
        c = (b[0] - int(ux * back), b[1] - int(uy * back))
        if c == b or (c[0] - b[0]) * uy != (c[1] - b[1]) * ux:
            continue
        hw = rng.choice([1.0, 10.0, 250.0, rng.uniform(0.5, 1e6)])
        records.append(([a, b, c], hw, rng.choice([1000.0, 1e6, 1e30, 3e38])))
    return [{"shape": "exact_reverse", "points": points, "hw": from_float(hw), "limit": from_float(limit),
             "es": POS_ZERO, "ee": POS_ZERO, "mode": 0, "flush": False}
            for points, hw, limit in records]


# Three-point records near a reversal, miter mode, with the exact points of one side
NEAR_REVERSAL_RECORDS = (
    ([(0, 0), (20011, 0), (0, 10)], 100.0, 1000.0, "right", [(20111, -100), (20111, 100)]),
    ([(0, 0), (1000, 0), (0, 2)], 100.0, 1e5, "right", [(101000, -100)]),
    ([(0, 0), (1000000, 0), (0, 100)], 10.0, 2.0, "left", [(800000, 10)]),
    ([(0, 0), (20011, 0), (0, 40)], 10.0, 2.0, "left", [(10005.5, 10)]),
)


def near_reversals(rng, count):
    """Three-point paths that turn back 2^-19 to 2^-4 radian short of a
    reversal, after the records with their exact points."""
    records = [(points, hw, limit, 0) for points, hw, limit, _, _ in NEAR_REVERSAL_RECORDS]
    directions = [(1, 0), (0, -1), (7, 3), (-5, 12), (255, -256), (-9, -4), (-1, 0), (3, -4)]
    while len(records) < len(NEAR_REVERSAL_RECORDS) + count:
        angle = 2.0 ** rng.uniform(-19, -4)
        u = rng.choice(directions)
        w = (-u[1], u[0])
        lateral = rng.choice([1, 1, 3, 7]) * rng.choice([-1, 1])
        back = int(abs(lateral) / math.tan(angle))
        if back * math.hypot(*u) > 8e8:
            continue
        first = math.exp(rng.uniform(math.log(1000), math.log(1.7e7)))
        forward = max(1, int(first / math.hypot(*u)))
        p = (rng.randint(-10 ** 6, 10 ** 6), rng.randint(-10 ** 6, 10 ** 6))
        points = [(p[0] - forward * u[0], p[1] - forward * u[1]), p,
                  (p[0] - back * u[0] + lateral * w[0], p[1] - back * u[1] + lateral * w[1])]
        hw = rng.choice([10.0, 100.0, rng.uniform(0.5, 5000.0)])
        limit = math.exp(rng.uniform(math.log(2.0), math.log(1e7)))
        records.append((points, hw, limit, 1 if rng.random() < 0.25 else 0))
    return [{"shape": "near_reverse", "points": points, "hw": from_float(hw),
             "limit": from_float(limit), "es": POS_ZERO, "ee": POS_ZERO, "mode": mode,
             "flush": False}
            for points, hw, limit, mode in records]


def make_record(rng):
    shape, points = make_points(rng)
    hw = pick_half_width(rng)
    if shape == "edge" and rng.random() < 0.5:
        hw = from_float(rng.uniform(50.0, 500.0))
    return {
        "shape": shape, "points": points, "hw": hw, "limit": pick_limit(rng),
        "es": pick_extension(rng), "ee": pick_extension(rng),
        "mode": 1 if rng.random() < 0.25 else 0, "flush": False,
    }


# ----------------------------------------------------------------------
# Expected vertices
# ----------------------------------------------------------------------

def model_vertices(record):
    """Per-vertex (kind, left points, right points, clamped) from the model."""
    result = expander_model.path_outline(record["points"], record["hw"], record["limit"],
                                         record["es"], record["ee"], record["mode"])
    vertices = []
    for trace in result.vertices:
        points = [(u32(x), u32(y), int(cx) + int(cy)) for _, _, x, y, cx, cy in trace["points"]]
        kind = trace["kind"]
        if kind == "start":
            left, right = points[:1], points[1:]
        elif kind == "end":
            left, right = points, []
        else:
            outer_count = 2 if trace["squared"] else 1
            outer, inner = points[:outer_count], points[outer_count:]
            left, right = (outer, inner) if trace["outer"] == "left" else (inner, outer)
        vertices.append((kind, left, right))
    return vertices


def contract_vertices(record):
    """The same vertices, written here from the path geometry rules."""
    kept = record["points"]
    hw, es, ee, mode = record["hw"], record["es"], record["ee"], record["mode"]
    hw2 = b32_mul(hw, hw)
    l2 = b32_mul(record["limit"], record["limit"])
    hw2x2 = b32_mul(hw2, TWO)
    count = len(kept)

    def grid(p, ox, oy):
        x, cx = b32_to_grid(p[0], ox)
        y, cy = b32_to_grid(p[1], oy)
        return (u32(x), u32(y), int(cx) + int(cy))

    def sigma(x, s):
        return x if s > 0 else neg(x)

    vertices = []
    previous = None
    for k in range(count):
        if k < count - 1:
            a, b, p = kept[k], kept[k + 1], kept[k]
        else:
            a, b, p = kept[count - 2], kept[count - 1], kept[count - 1]
        kind = "start" if k == 0 else "end" if k == count - 1 else "interior"
        ext = neg(es) if kind == "start" else ee if kind == "end" else POS_ZERO

        dx = b32_from_int(b[0] - a[0])
        dy = b32_from_int(b[1] - a[1])
        sq = b32_add(b32_mul(dx, dx), b32_mul(dy, dy))
        r = b32_rsqrt(sq)
        t = (b32_mul(b32_mul(hw, dx), r), b32_mul(b32_mul(hw, dy), r))
        n = (neg(t[1]), t[0])
        v = (b32_mul(b32_mul(ext, dx), r), b32_mul(b32_mul(ext, dy), r))
        current = (t, n, sq)

        if kind != "interior":
            left = grid(p, b32_add(n[0], v[0]), b32_add(n[1], v[1]))
            right = grid(p, b32_add(neg(n[0]), v[0]), b32_add(neg(n[1]), v[1]))
            vertices.append((kind, [left], [right]) if kind == "start"
                            else (kind, [left, right], []))
        else:
            t1, n1, sq1 = previous
            t2, n2, sq2 = t, n, sq
            dot = b32_add(b32_mul(t1[0], t2[0]), b32_mul(t1[1], t2[1]))
            cross = b32_add(b32_mul(t1[0], t2[1]), neg(b32_mul(t1[1], t2[0])))
            reverse = b32_lt(dot, POS_ZERO) and not is_nan(cross) and (
                is_inf(dot) or (not is_inf(cross) and abs(value(cross)) * 2 ** 20 <= abs(value(dot))))
            if b32_lt(dot, POS_ZERO):
                # Sharp join: hw2 - dot, k = hw2 / cross, m = (t2 - t1) k
                den = b32_add(hw2, neg(dot))
                k = b32_div(hw2, cross)
                m = (b32_mul(b32_add(t2[0], neg(t1[0])), k), b32_mul(b32_add(t2[1], neg(t1[1])), k))
                factor = b32_mul(hw2x2, den)
                over_limit = b32_gt(factor, b32_mul(l2, b32_mul(cross, cross)))
                inner_len = b32_mul(factor, abs_b32(k))
                over_inner = (b32_gt(inner_len, b32_mul(sq1, abs_b32(cross)))
                              or b32_gt(inner_len, b32_mul(sq2, abs_b32(cross))))
            else:
                den = b32_add(hw2, dot)
                q = b32_div(hw2, den)
                m = (b32_mul(b32_add(n1[0], n2[0]), q), b32_mul(b32_add(n1[1], n2[1]), q))
                over_limit = b32_gt(hw2x2, b32_mul(l2, den))
                inner_len = b32_mul(hw2x2, q)
                over_inner = b32_gt(inner_len, sq1) or b32_gt(inner_len, sq2)
            no_miter = b32_le(den, POS_ZERO) or reverse
            squared = mode == 1 or no_miter or over_limit
            inner_long = no_miter or over_inner
            s = 1 if b32_lt(cross, POS_ZERO) else -1
            bevel = b32_gt(dot, POS_ZERO)

            if squared and bevel:
                outer = [grid(p, sigma(n1[0], s), sigma(n1[1], s)),
                         grid(p, sigma(n2[0], s), sigma(n2[1], s))]
            elif squared:
                outer = [grid(p, b32_add(sigma(n1[0], s), t1[0]), b32_add(sigma(n1[1], s), t1[1])),
                         grid(p, b32_add(sigma(n2[0], s), neg(t2[0])),
                              b32_add(sigma(n2[1], s), neg(t2[1])))]
            else:
                outer = [grid(p, sigma(m[0], s), sigma(m[1], s))]
            if inner_long:
                inner = [grid(p, sigma(n1[0], -s), sigma(n1[1], -s)),
                         grid(p, sigma(n2[0], -s), sigma(n2[1], -s))]
            else:
                inner = [grid(p, sigma(m[0], -s), sigma(m[1], -s))]
            vertices.append((kind, outer, inner) if s > 0 else (kind, inner, outer))
        previous = current
    return vertices


# ----------------------------------------------------------------------
# Slot file
# ----------------------------------------------------------------------

def slot_lines(records, rng):
    lines = []
    for index, record in enumerate(records):
        kept = record["points"]
        count = len(kept)
        hw2 = b32_mul(record["hw"], record["hw"])
        params = [record["hw"], hw2, b32_mul(record["limit"], record["limit"]),
                  record["es"], record["ee"], record["mode"]]
        for k in range(count):
            a, b = (kept[k], kept[k + 1]) if k < count - 1 else (kept[-2], kept[-1])
            kind = "start" if k == 0 else "end" if k == count - 1 else "interior"
            gap = rng.choice([0, 0, 0, 0, 1, 2, 5])
            lead = rng.choice([1, 1, 1, 2, 3])
            flush = 0
            if record["flush"]:
                gap = 90 if k == 0 else 0
                lead = 1
                flush = 6 if k == count - 1 else 0
            elif index > 0 and records[index - 1]["flush"] and k == 0:
                gap = 10
            control = (1 if k == 0 else 0) | (KIND_CODE[kind] << 2) | (gap << 8) \
                | (lead << 16) | (flush << 24)
            words = [control, u32(a[0]), u32(a[1]), u32(b[0]), u32(b[1])] + params
            lines.append("".join("%08x" % w for w in words))
    return lines


# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------

def rtl_sources():
    rtl = os.path.join(ROOT, "rtl")
    sources = [os.path.join(rtl, "expander_pkg.sv")]
    sources += sorted(glob.glob(os.path.join(rtl, "fp_*.sv")))
    sources += [os.path.join(rtl, name) for name in
                ("delay_line.sv", "control_delay.sv", "segment_unit.sv", "join_unit.sv")]
    sources.append(os.path.join(ROOT, "tests", "vertex", "vertex_tb.sv"))
    return sources


def build():
    os.makedirs(BUILD, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(THREADS),
               "--build-jobs", str(THREADS), "--Mdir", BUILD, "--top-module", "vertex_tb",
               "-Wno-fatal", "-CFLAGS", "-O1"] + rtl_sources()
    done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if done.returncode != 0:
        sys.stdout.write(done.stdout[-6000:])
        return False
    return True


def parse_log(path):
    latencies, vertices, end_seen = None, [], False
    with open(path) as log:
        for line in log:
            fields = line.split()
            if fields[0] == "L":
                latencies = tuple(int(f) for f in fields[1:5])
            elif fields[0] == "V":
                kind, latency, left_count, right_count = (int(f) for f in fields[2:6])
                coords = [int(f, 16) for f in fields[6:14]]
                vertices.append({
                    "cycle": int(fields[1]), "kind": kind, "latency": latency,
                    "left": [tuple(coords[0:2]), tuple(coords[2:4])][:left_count],
                    "right": [tuple(coords[4:6]), tuple(coords[6:8])][:right_count],
                    "clamped": int(fields[14]),
                })
            elif fields[0] == "E":
                end_seen = True
    return latencies, vertices, end_seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--records", type=int, default=500)
    args = parser.parse_args()
    start_time = time.time()
    rng = random.Random(args.seed)

    # Records, with two reset flushes among them, then exact reversals
    records = [make_record(rng) for _ in range(args.records)]
    for index in (args.records // 3, 2 * args.records // 3):
        records[index]["flush"] = True
        records[index]["points"] = records[index]["points"][:4]
    records += exact_reversals(rng, 200)
    records += near_reversals(rng, 400)

    passed, failed = 0, 0

    def check(ok, text):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
            if failed <= 20:
                print("FAIL", text)

    # Reference vertices, and agreement of the model with the rules
    expected = []
    agree = True
    for index, record in enumerate(records):
        vertices = model_vertices(record)
        if vertices != contract_vertices(record):
            agree = False
            print("model and rules differ on record %d (%s)" % (index, record["shape"]))
        if not record["flush"]:
            expected += [(index, k, v) for k, v in enumerate(vertices)]
    check(agree, "model path_outline against the path geometry rules")

    lines = slot_lines(records, rng)
    os.makedirs(BUILD, exist_ok=True)
    slot_path = os.path.join(BUILD, "slots.hex")
    log_path = os.path.join(BUILD, "vertex.log")
    with open(slot_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    if os.path.exists(log_path):
        os.remove(log_path)

    if not build():
        check(False, "testbench build")
        print("%d passed, %d failed" % (passed, failed))
        return 1
    run = subprocess.run([os.path.join(BUILD, "Vvertex_tb"), "+slots=" + slot_path,
                          "+log=" + log_path, "+count=%d" % len(lines)],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    check(run.returncode == 0, "simulation exit status %d: %s" % (run.returncode, run.stdout[-2000:]))

    latencies, observed, end_seen = parse_log(log_path)
    check(end_seen, "simulation ran to the end of the slot file")
    total, segment, join, package = latencies if latencies else (None, None, None, None)
    check(latencies is not None and total == segment + join,
          "VERTEX_DATAPATH_LATENCY %s = SEGMENT_LATENCY %s + JOIN_LATENCY %s" % (total, segment, join))
    check(latencies is not None and total == package,
          "VERTEX_DATAPATH_LATENCY %s against VERTEX_LATENCY - 2 - PACKER_WRITE_LATENCY = %s"
          % (total, package))
    check(len(observed) == len(expected),
          "vertex count %d, expected %d" % (len(observed), len(expected)))

    # Vertex by vertex
    for (index, slot, (kind, left, right)), got in zip(expected, observed):
        want_clamped = sum(c for _, _, c in left + right)
        problems = []
        if got["kind"] != KIND_CODE[kind]:
            problems.append("kind %d" % got["kind"])
        if got["latency"] != total:
            problems.append("latency %d" % got["latency"])
        if got["left"] != [(x, y) for x, y, _ in left]:
            problems.append("left %s want %s" % (got["left"], [(x, y) for x, y, _ in left]))
        if got["right"] != [(x, y) for x, y, _ in right]:
            problems.append("right %s want %s" % (got["right"], [(x, y) for x, y, _ in right]))
        if got["clamped"] != want_clamped:
            problems.append("clamped %d want %d" % (got["clamped"], want_clamped))
        check(not problems, "record %d (%s) slot %d %s: %s" % (
            index, records[index]["shape"], slot, kind, "; ".join(problems)))

        # A reversal has the square end on its outer side and the normal
        # offsets on its inner side, whatever the miter limit
        if records[index]["shape"] == "exact_reverse" and slot == 1:
            record = records[index]
            check(len(got["left"]) == 2 and len(got["right"]) == 2,
                  "record %d, reversal %s, hw %08x, L %08x: %d left and %d right points" % (
                      index, record["points"], record["hw"], record["limit"],
                      len(got["left"]), len(got["right"])))
            if (record["points"] == [(0, 0), (1000, 0), (0, 0)] and record["hw"] == from_float(10.0)
                    and record["limit"] == from_float(1e6)):
                square = sorted([(1010, 10), (1010, u32(-10))])
                check(sorted(got["left"]) == square or sorted(got["right"]) == square,
                      "reversal at (1000, 0), hw 10, L 10^6: %s and %s" % (got["left"], got["right"]))

        # Joins near a reversal: the exact points of the listed records
        for points, hw, limit, side, want in NEAR_REVERSAL_RECORDS:
            record = records[index]
            if (record["shape"] == "near_reverse" and slot == 1 and record["points"] == points
                    and record["hw"] == from_float(hw) and record["limit"] == from_float(limit)):
                got_points = [tuple(c - (1 << 32) if c >> 31 else c for c in point)
                              for point in got[side]]
                check(len(got_points) == len(want) and all(
                    math.hypot(g[0] - w[0], g[1] - w[1]) <= 1.5 for g, w in zip(got_points, want)),
                      "near reversal %s, hw %g, L %g: %s side %s, exact %s" % (
                          points, hw, limit, side, got_points, want))

    print("latency %s cycles, %d records, %d vertices, %.1f s" % (
        total, len(records), len(expected), time.time() - start_time))
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
