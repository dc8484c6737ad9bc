# ----------------------------------------------------------------------
# expander_model.py: bit-exact reference model of the expander
# ----------------------------------------------------------------------
"""Stream-level model: input beats in, output words and counters out.

A beat or a word is a tuple (tdata, tuser, tlast) with tdata a 128-bit
int. Expander.run() consumes beats and returns the output words; the
counters are attributes. Each processed record is kept in
Expander.records with its intermediate values for debugging.
"""

import sys

from b32 import (
    QNAN, POS_ZERO, ONE, TWO, SIGN,
    b32_add, b32_mul, b32_div, b32_from_int, b32_rsqrt, b32_to_grid,
    b32_le, b32_gt, b32_ge, b32_lt, is_finite, is_inf, is_nan, is_zero, neg, s32, u32,
    decode, value, NORMAL, ZERO, to_float,
)
from cordic import cordic

# ----------------------------------------------------------------------
# Field codes and constants
# ----------------------------------------------------------------------

TYPE_PATH = 0xC501
TYPE_ARC = 0xC502
OUT_PATH = 0xD501
OUT_ARC = 0xD502

MAX_VERTICES = 256
REVERSAL_SHIFT = 20                 # a reversal has |cross| <= 2^-20 |dot|
MAX_CHORDS = 65535
SWEEP_TURN = 1 << 24

ARC_RAD_PER_UNIT = 0x34C912FF       # 2 pi 2^-24 (1 + 2^-14), rounded up
ARC_MARGIN_PER_UNIT = 0x29ECE28D    # 3 (2 pi)^2 2^-50 (1 + 2^-14), rounded up
ARC_QUOTIENT_LIMIT = 0x55000000     # 2^43
ARC_SCALE = 0x33800000              # 2^-24
COUNT_FRACTION_BITS = 16

MASK32 = 0xFFFFFFFF
MASK128 = (1 << 128) - 1

COUNTER_NAMES = (
    "RECORDS_IN", "RECORDS_OUT", "RECORDS_DROPPED", "RECORDS_REJECTED",
    "POINTS_CLAMPED", "PATH_VERTICES", "ARC_POINTS",
)


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# ----------------------------------------------------------------------
# Beat builders (used by the case generator and the tests)
# ----------------------------------------------------------------------

def path_h0(n, mode, hw, limit, reserved=0):
    return (TYPE_PATH | (n & 0x1FF) << 16 | (mode & 1) << 25
            | u32(hw) << 32 | u32(limit) << 64 | reserved)


def path_h1(es, ee, reserved=0):
    return u32(es) | u32(ee) << 32 | reserved


def point_beat(p0, p1=(0, 0)):
    return (u32(p0[0]) | u32(p0[1]) << 32 | u32(p1[0]) << 64 | u32(p1[1]) << 96)


def arc_a0(cx, cy, r, reserved=0):
    return TYPE_ARC | u32(cx) << 32 | u32(cy) << 64 | u32(r) << 96 | reserved


def arc_a1(a0, sweep, e, reserved=0):
    return u32(a0) | u32(sweep) << 32 | u32(e) << 64 | reserved


def path_beats(points, hw, limit, es, ee, mode=0):
    """Well-framed beats of one path record (points as (x, y) pairs)."""
    n = len(points)
    beats = [(path_h0(n, mode, hw, limit), 1, 0), (path_h1(es, ee), 0, 0)]
    for k in range(0, n, 2):
        upper = points[k + 1] if k + 1 < n else (0, 0)
        beats.append((point_beat(points[k], upper), 0, 0))
    beats[-1] = (beats[-1][0], 0, 1)
    return beats


def arc_beats(cx, cy, r, a0, sweep, e):
    return [(arc_a0(cx, cy, r), 1, 0), (arc_a1(a0, sweep, e), 0, 1)]


# ----------------------------------------------------------------------
# Path geometry
# ----------------------------------------------------------------------

def segment(a, b, hw, ext):
    """Segment values from A to B for half width hw and extension ext."""
    dx = b32_from_int(b[0] - a[0])
    dy = b32_from_int(b[1] - a[1])
    sq = b32_add(b32_mul(dx, dx), b32_mul(dy, dy))
    r = b32_rsqrt(sq)
    tx = b32_mul(b32_mul(hw, dx), r)
    ty = b32_mul(b32_mul(hw, dy), r)
    vx = b32_mul(b32_mul(ext, dx), r)
    vy = b32_mul(b32_mul(ext, dy), r)
    return {
        "dx": dx, "dy": dy, "sq": sq, "r": r, "ext": ext,
        "tx": tx, "ty": ty, "nx": neg(ty), "ny": tx, "vx": vx, "vy": vy,
    }


def _flip(x, negate):
    return x ^ SIGN if negate else x


def _magnitude(x):
    return x & ~SIGN & 0xFFFFFFFF


def reversal(dot, cross):
    """dot < 0 and 2^20 |cross| <= |dot|, the product taken exactly."""
    if not b32_lt(dot, POS_ZERO) or is_nan(cross):
        return False
    if is_inf(dot):
        return True
    if is_inf(cross):
        return False
    return abs(value(cross)) * (1 << REVERSAL_SHIFT) <= abs(value(dot))


class PathResult:
    def __init__(self):
        self.left = []
        self.right = []
        self.clamped = 0
        self.vertices = []


def _grid(p, ox, oy, result, trace):
    x, cx = b32_to_grid(p[0], ox)
    y, cy = b32_to_grid(p[1], oy)
    result.clamped += int(cx) + int(cy)
    trace.setdefault("points", []).append((ox, oy, x, y, cx, cy))
    return (x, y)


def path_outline(kept, hw, limit, es, ee, mode):
    """Offset outline of kept points P_0..P_{N'-1} (N' >= 2)."""
    count = len(kept)
    hw2 = b32_mul(hw, hw)
    l2 = b32_mul(limit, limit)
    hw2x2 = b32_mul(hw2, TWO)
    result = PathResult()
    previous = None

    for k in range(count):
        # Slot operands
        if k < count - 1:
            a, b = kept[k], kept[k + 1]
            p = a
        else:
            a, b = kept[count - 2], kept[count - 1]
            p = b
        if k == 0:
            kind, ext = "start", neg(es)
        elif k == count - 1:
            kind, ext = "end", ee
        else:
            kind, ext = "interior", POS_ZERO
        seg = segment(a, b, hw, ext)
        trace = {"slot": k, "kind": kind, "p": p, "a": a, "b": b, "seg": seg}

        if kind != "interior":
            # Start and end vertices
            left = _grid(p, b32_add(seg["nx"], seg["vx"]),
                         b32_add(seg["ny"], seg["vy"]), result, trace)
            right = _grid(p, b32_add(neg(seg["nx"]), seg["vx"]),
                          b32_add(neg(seg["ny"]), seg["vy"]), result, trace)
            if kind == "start":
                result.left.append(left)
                result.right.append(right)
            else:
                result.left.extend([left, right])
        else:
            _join(p, previous, seg, hw2, l2, hw2x2, mode, result, trace)

        result.vertices.append(trace)
        previous = seg
    return result


def _join(p, s1, s2, hw2, l2, hw2x2, mode, result, trace):
    """Interior vertex between previous segment s1 and current segment s2."""
    dot = b32_add(b32_mul(s1["tx"], s2["tx"]), b32_mul(s1["ty"], s2["ty"]))
    cross = b32_add(b32_mul(s1["tx"], s2["ty"]), neg(b32_mul(s1["ty"], s2["tx"])))
    sharp = b32_lt(dot, POS_ZERO)
    shorter = s2["sq"] if b32_gt(s1["sq"], s2["sq"]) else s1["sq"]

    # Miter. Near a reversal hw2 + dot and n1 + n2 cancel down to little
    # more than the tangent length error, so a sharp join (dot < 0) works
    # from hw2 - dot, cross and t2 - t1 instead.
    if sharp:
        den = b32_add(hw2, neg(dot))
        q = b32_div(hw2, cross)
        mx = b32_mul(b32_add(s2["tx"], neg(s1["tx"])), q)
        my = b32_mul(b32_add(s2["ty"], neg(s1["ty"])), q)
        factor = b32_mul(hw2x2, den)
        lim = b32_mul(l2, b32_mul(cross, cross))
        inner_len = b32_mul(factor, _magnitude(q))
        inner_bound = b32_mul(shorter, _magnitude(cross))
    else:
        den = b32_add(hw2, dot)
        q = b32_div(hw2, den)
        mx = b32_mul(b32_add(s1["nx"], s2["nx"]), q)
        my = b32_mul(b32_add(s1["ny"], s2["ny"]), q)
        factor = hw2x2
        lim = b32_mul(l2, den)
        inner_len = b32_mul(hw2x2, q)
        inner_bound = shorter

    # Limit and inner-side tests
    no_miter = b32_le(den, POS_ZERO) or reversal(dot, cross)
    squared = mode == 1 or no_miter or b32_gt(factor, lim)
    inner_long = no_miter or b32_gt(inner_len, inner_bound)
    outer_left = b32_lt(cross, POS_ZERO)
    bevel = b32_gt(dot, POS_ZERO)
    flip = not outer_left

    trace.update({
        "dot": dot, "cross": cross, "sharp": sharp, "den": den, "q": q, "mx": mx, "my": my,
        "factor": factor, "lim": lim, "inner_len": inner_len, "inner_bound": inner_bound,
        "no_miter": no_miter, "squared": squared,
        "inner_long": inner_long, "outer": "left" if outer_left else "right",
        "bevel": bevel,
    })

    # Outer side
    if squared and bevel:
        outer = [
            _grid(p, _flip(s1["nx"], flip), _flip(s1["ny"], flip), result, trace),
            _grid(p, _flip(s2["nx"], flip), _flip(s2["ny"], flip), result, trace),
        ]
    elif squared:
        outer = [
            _grid(p, b32_add(_flip(s1["nx"], flip), s1["tx"]),
                  b32_add(_flip(s1["ny"], flip), s1["ty"]), result, trace),
            _grid(p, b32_add(_flip(s2["nx"], flip), neg(s2["tx"])),
                  b32_add(_flip(s2["ny"], flip), neg(s2["ty"])), result, trace),
        ]
    else:
        outer = [_grid(p, _flip(mx, flip), _flip(my, flip), result, trace)]

    # Inner side
    if inner_long:
        inner = [
            _grid(p, _flip(s1["nx"], not flip), _flip(s1["ny"], not flip), result, trace),
            _grid(p, _flip(s2["nx"], not flip), _flip(s2["ny"], not flip), result, trace),
        ]
    else:
        inner = [_grid(p, _flip(mx, not flip), _flip(my, not flip), result, trace)]

    if outer_left:
        result.left.extend(outer)
        result.right.extend(inner)
    else:
        result.left.extend(inner)
        result.right.extend(outer)


# ----------------------------------------------------------------------
# Arc geometry
# ----------------------------------------------------------------------

def arc_setup(r, sweep, e):
    """(n, step, rs, trace); n is None when the record is rejected."""
    trace = {}
    if is_zero(r) or sweep == 0:
        n = 1
    else:
        e8 = b32_mul(e, 0x41000000)
        q = b32_div(r, e8)
        w = b32_mul(q, b32_rsqrt(q))
        s = b32_from_int(abs(sweep))
        sr = b32_mul(s, ARC_RAD_PER_UNIT)
        m = b32_mul(sr, w)
        p = b32_mul(b32_mul(q, ARC_MARGIN_PER_UNIT), s)
        trace.update({"e8": e8, "q": q, "w": w, "sr": sr, "m": m, "p": p})

        # Every quotient that is not positive and normal, or at 2^43 and
        # above, is rejected ahead of the count
        cls, sign, _, _ = decode(q)
        if cls != NORMAL or sign or not b32_lt(q, ARC_QUOTIENT_LIMIT):
            return None, 0, 0, trace
        fixed_m, fixed_p = _fixed(m), _fixed(p)
        if fixed_m is None or fixed_p is None:
            return None, 0, 0, trace
        total = fixed_m + fixed_p
        trace["total"] = total
        if total >= MAX_CHORDS << COUNT_FRACTION_BITS:
            return None, 0, 0, trace
        n = (total >> COUNT_FRACTION_BITS) + 1

    rs = b32_mul(r, ARC_SCALE)
    magnitude = (abs(sweep) << 18) // n
    step = -magnitude if sweep < 0 else magnitude
    trace.update({"n": n, "step": step, "rs": rs})
    return n, step, rs, trace


def _fixed(x):
    """|x| truncated to 16 fraction bits, None from 2^16 up or not finite."""
    cls, sign, mant, exp = decode(x)
    if cls == ZERO:
        return 0
    if cls != NORMAL:
        return None
    shift = exp + COUNT_FRACTION_BITS
    fixed = mant << shift if shift >= 0 else mant >> -shift
    return fixed if fixed < 1 << (16 + COUNT_FRACTION_BITS) else None


def arc_angle(a0, sweep, n, step, k):
    """26-bit angle of point k."""
    if k < n:
        angle42 = (a0 << 18) + k * step
    else:
        angle42 = (a0 + sweep) << 18
    angle42 %= 1 << 42
    return ((angle42 + (1 << 15)) >> 16) % (1 << 26)


def arc_point(cx, cy, rs, theta, trace=None):
    """(point, clamped coordinates) of one arc point."""
    big_x, big_y = cordic(theta)
    ox = b32_mul(b32_from_int(big_x), rs)
    oy = b32_mul(b32_from_int(big_y), rs)
    x, clamp_x = b32_to_grid(cx, ox)
    y, clamp_y = b32_to_grid(cy, oy)
    if trace is not None:
        trace.append({"theta": theta, "X": big_x, "Y": big_y, "ox": ox, "oy": oy,
                      "x": x, "y": y})
    return (x, y), int(clamp_x) + int(clamp_y)


# ----------------------------------------------------------------------
# Stream model
# ----------------------------------------------------------------------

class Expander:
    def __init__(self, keep_trace=True):
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.short_path_vertices = 0
        self.sequence = 0
        self.keep_trace = keep_trace
        self.records = []
        self.output = []

        # Reader state: header, discard or body
        self.state = "header"
        self.body = []
        self.body_length = 0

    # Output packing
    def _emit(self, kind, points):
        header = kind | len(points) << 32 | (self.sequence & MASK32) << 64
        words = [(header, 1, 0)]
        for k in range(0, len(points), 2):
            x0, y0 = points[k]
            word = u32(x0) | u32(y0) << 32
            if k + 1 < len(points):
                x1, y1 = points[k + 1]
                word |= u32(x1) << 64 | u32(y1) << 96
            words.append((word, 0, 0))
        words[-1] = (words[-1][0], words[-1][1], 1)
        self.output.extend(words)
        self.sequence = (self.sequence + 1) & MASK32
        self.counters["RECORDS_OUT"] += 1
        return words

    # Framing
    def run(self, beats):
        for data, user, last in beats:
            self.beat(data & MASK128, int(user), int(last))
        return self.output

    def beat(self, data, user, last):
        if self.state == "body" and user:
            self.counters["RECORDS_DROPPED"] += 1
            self.state = "header"
        if self.state == "discard":
            if not user:
                return
            self.state = "header"
        if self.state == "header":
            self._header(data, user, last)
            return

        # Body beat
        self.body.append(data)
        is_final = len(self.body) == self.body_length
        if is_final and last:
            self.state = "header"
            self._record(self.body)
        elif is_final or last:
            self.counters["RECORDS_DROPPED"] += 1
            self.state = "discard"

    def _header(self, data, user, last):
        if not user:
            self.counters["RECORDS_DROPPED"] += 1
            self.state = "discard"
            return
        kind = field(data, 0, 16)
        if kind == TYPE_PATH:
            n = field(data, 16, 9)
            bad = field(data, 26, 6) or field(data, 96, 32) or not 2 <= n <= MAX_VERTICES
            length = 2 + (n + 1) // 2
        elif kind == TYPE_ARC:
            bad = field(data, 16, 16)
            length = 2
        else:
            bad, length = True, 0
        if bad or last:
            # Framing error, or tlast on a first beat (never a record's last)
            self.counters["RECORDS_DROPPED"] += 1
            self.state = "discard"
            return
        self.body = [data]
        self.body_length = length
        self.state = "body"

    # Whole records
    def _record(self, beats):
        self.counters["RECORDS_IN"] += 1
        if field(beats[0], 0, 16) == TYPE_PATH:
            self._path(beats)
        else:
            self._arc(beats)

    def _reject(self, entry, reason):
        self.counters["RECORDS_REJECTED"] += 1
        entry["rejected"] = reason

    def _path(self, beats):
        h0, h1 = beats[0], beats[1]
        n = field(h0, 16, 9)
        mode = field(h0, 25, 1)
        hw, limit = field(h0, 32, 32), field(h0, 64, 32)
        es, ee = field(h1, 0, 32), field(h1, 32, 32)
        points = []
        for data in beats[2:]:
            points.append((s32(field(data, 0, 32)), s32(field(data, 32, 32))))
            points.append((s32(field(data, 64, 32)), s32(field(data, 96, 32))))
        points = points[:n]
        entry = {"kind": "path", "n": n, "mode": mode, "hw": hw, "limit": limit,
                 "es": es, "ee": ee, "points": points}
        self._keep(entry)

        # Parameter checks
        ok = (is_finite(hw) and b32_ge(hw, POS_ZERO) and is_finite(limit)
              and b32_ge(limit, ONE) and is_finite(es) and is_finite(ee))
        if not ok:
            self._reject(entry, "parameters")
            return

        # Duplicate removal
        kept = []
        for point in points:
            if not kept or point != kept[-1]:
                kept.append(point)
        entry["kept"] = kept
        if len(kept) < 2:
            self._reject(entry, "one distinct point")
            return

        result = path_outline(kept, hw, limit, es, ee, mode)
        self.counters["PATH_VERTICES"] += len(kept)
        if len(kept) <= 3:
            self.short_path_vertices += len(kept)
        self.counters["POINTS_CLAMPED"] += result.clamped
        outline = result.left + result.right[::-1]
        entry.update({"left": result.left, "right": result.right,
                      "outline": outline})
        if self.keep_trace:
            entry["vertices"] = result.vertices
        entry["sequence"] = self.sequence
        self._emit(OUT_PATH, outline)

    def _arc(self, beats):
        a0w, a1w = beats[0], beats[1]
        cx, cy, r = s32(field(a0w, 32, 32)), s32(field(a0w, 64, 32)), field(a0w, 96, 32)
        a0, sweep, e = s32(field(a1w, 0, 32)), s32(field(a1w, 32, 32)), field(a1w, 64, 32)
        entry = {"kind": "arc", "cx": cx, "cy": cy, "r": r, "a0": a0,
                 "sweep": sweep, "e": e}
        self._keep(entry)

        # Parameter checks
        ok = (is_finite(r) and b32_ge(r, POS_ZERO) and is_finite(e)
              and b32_gt(e, POS_ZERO) and abs(sweep) <= SWEEP_TURN
              and field(a1w, 96, 32) == 0)
        if not ok:
            self._reject(entry, "parameters")
            return

        n, step, rs, setup = arc_setup(r, sweep, e)
        entry["setup"] = setup
        if n is None:
            self._reject(entry, "chord count")
            return

        points = []
        clamped = 0
        trace = [] if self.keep_trace else None
        for k in range(n + 1):
            theta = arc_angle(a0, sweep, n, step, k)
            point, c = arc_point(cx, cy, rs, theta, trace)
            points.append(point)
            clamped += c
        self.counters["ARC_POINTS"] += n + 1
        self.counters["POINTS_CLAMPED"] += clamped
        entry.update({"n": n, "points": points})
        if trace is not None:
            entry["point_trace"] = trace
        entry["sequence"] = self.sequence
        self._emit(OUT_ARC, points)

    def _keep(self, entry):
        self.records.append(entry)

    def counter_values(self):
        return [self.counters[name] & MASK32 for name in COUNTER_NAMES]


# ----------------------------------------------------------------------
# Debug dump
# ----------------------------------------------------------------------

def _hex(value):
    return "%08x (%.9g)" % (value, to_float(value))


def dump_vertex(vertex, out=sys.stdout):
    """Print every intermediate value of one path vertex."""
    out.write("slot %d %s P=%s A=%s B=%s\n" % (
        vertex["slot"], vertex["kind"], vertex["p"], vertex["a"], vertex["b"]))
    for key in ("dx", "dy", "sq", "r", "ext", "tx", "ty", "nx", "ny", "vx", "vy"):
        out.write("  seg.%-9s %s\n" % (key, _hex(vertex["seg"][key])))
    for key in ("dot", "cross", "den", "q", "mx", "my", "factor", "lim", "inner_len",
                "inner_bound"):
        if key in vertex:
            out.write("  %-13s %s\n" % (key, _hex(vertex[key])))
    for key in ("sharp", "no_miter", "squared", "inner_long", "outer", "bevel"):
        if key in vertex:
            out.write("  %-13s %s\n" % (key, vertex[key]))
    for ox, oy, x, y, cx, cy in vertex.get("points", []):
        out.write("  point off=(%s, %s) -> (%d, %d)%s\n" % (
            _hex(ox), _hex(oy), x, y, " clamped" if cx or cy else ""))


def read_hex(path):
    """Beats or words of a vector file: (tdata, tuser, tlast) per line."""
    items = []
    with open(path) as handle:
        for text in handle:
            text = text.strip()
            if text:
                value = int(text, 16)
                items.append((value & MASK128, (value >> 129) & 1, (value >> 128) & 1))
    return items


def dump_arc_point(entry, k, out=sys.stdout):
    setup = entry["setup"]
    out.write("arc n=%d step=%d rs=%s\n" % (setup["n"], setup["step"], _hex(setup["rs"])))
    for key in ("e8", "q", "w", "sr", "m", "p"):
        if key in setup:
            out.write("  %-4s %s\n" % (key, _hex(setup[key])))
    point = entry["point_trace"][k]
    out.write("point %d theta=%d X=%d Y=%d ox=%s oy=%s -> (%d, %d)\n" % (
        k, point["theta"], point["X"], point["Y"], _hex(point["ox"]), _hex(point["oy"]),
        point["x"], point["y"]))


def main():
    import argparse
    parser = argparse.ArgumentParser(description="Dump intermediate values of one record.")
    parser.add_argument("vectors", help="NAME.in.hex input vector file")
    parser.add_argument("--record", type=int, default=0,
                        help="index among whole records (accepted or rejected)")
    parser.add_argument("--item", type=int, default=None,
                        help="vertex slot of a path or point index of an arc")
    args = parser.parse_args()

    model = Expander()
    model.run(read_hex(args.vectors))
    entry = model.records[args.record]
    summary = {key: entry[key] for key in entry
               if key not in ("vertices", "point_trace", "points", "kept", "left", "right",
                              "outline", "setup")}
    print("record %d: %s" % (args.record, summary))
    if "rejected" in entry:
        return
    if entry["kind"] == "path":
        slots = range(len(entry["kept"])) if args.item is None else [args.item]
        for slot in slots:
            dump_vertex(entry["vertices"][slot])
    else:
        items = range(entry["n"] + 1) if args.item is None else [args.item]
        for k in items:
            dump_arc_point(entry, k)


if __name__ == "__main__":
    main()
