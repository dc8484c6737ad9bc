#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_input_side.py: input side stimulus, expected slots and checks
# ----------------------------------------------------------------------
"""Builds the input side testbench with Verilator, drives it with a beat
stream and checks the logged slot stream, parameter writes, arc hand-offs,
record order and event counts against the functional contract."""

import argparse
import bisect
import os
import pathlib
import random
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / "model"))

import b32  # noqa: E402

MASK32 = 0xFFFFFFFF
TYPE_PATH = 0xC501
TYPE_ARC = 0xC502
KIND_START, KIND_INTERIOR, KIND_END = 0, 1, 2
WORKLOAD_LENGTHS = [256, 48, 256, 48, 256, 48, 48, 256] + [2] * 20
JOIN_WRITE_DELAY = 9


def package_constants():
    text = (ROOT / "rtl" / "expander_pkg.sv").read_text()
    values = {}
    for name in ("QUEUE_DEPTH", "ORDER_PATHS", "ORDER_ARCS"):
        found = re.search(r"localparam int %s\s*=\s*(\d+);" % name, text)
        if not found:
            raise SystemExit("expander_pkg.sv: no value for %s" % name)
        values[name] = int(found.group(1))
    if not re.search(r"localparam int ORDER_DEPTH\s*=\s*ORDER_PATHS\s*\+\s*ORDER_ARCS;", text):
        raise SystemExit("expander_pkg.sv: ORDER_DEPTH is not ORDER_PATHS + ORDER_ARCS")
    values["ORDER_DEPTH"] = values["ORDER_PATHS"] + values["ORDER_ARCS"]
    return values


SIZES = package_constants()

# Order filling runs: two-point paths past the path places and the queue,
# paths then arcs past the whole order, and arcs past the arc places
FILL_PATHS = SIZES["ORDER_PATHS"] + SIZES["QUEUE_DEPTH"] + 8
MIXED_PATHS = SIZES["ORDER_PATHS"]
MIXED_ARCS = SIZES["ORDER_DEPTH"] - SIZES["ORDER_PATHS"] + 6
FILL_ARCS = SIZES["ORDER_ARCS"] + 8


# ----------------------------------------------------------------------
# Beat builders
# ----------------------------------------------------------------------

class Beat:
    def __init__(self, data, user=0, last=0, gap=0):
        self.data = data
        self.user = user
        self.last = last
        self.gap = gap
        self.drain = 0
        self.reset = 0
        self.short = 0

    def line(self):
        word = self.data & ((1 << 128) - 1)
        word |= self.last << 128
        word |= self.user << 129
        word |= self.drain << 130
        word |= self.reset << 131
        word |= self.short << 132
        word |= (self.gap & 0xFF) << 136
        return "%040x" % word


def f32(value):
    return b32.from_float(value)


def pack(*words):
    data = 0
    for i, w in enumerate(words):
        data |= (w & MASK32) << (32 * i)
    return data


def path_beats(points, hw=f32(4.0), limit=f32(2.0), es=0, ee=0, mode=0,
               count=None, type_code=TYPE_PATH, h0_spare=0, h0_top=0,
               upper=None, last_at=None, drop_last=False):
    """Beats of a path record; the keyword arguments build malformed ones."""
    n = len(points) if count is None else count
    h0 = pack(type_code | ((n & 0x1FF) << 16) | (mode << 25) | (h0_spare << 26), hw, limit, h0_top)
    beats = [Beat(h0, user=1), Beat(pack(es, ee, 0, 0))]
    for k in range(0, len(points), 2):
        p0 = points[k]
        p1 = points[k + 1] if k + 1 < len(points) else (upper or (0x5A5A5A5A, 0x0BADF00D))
        beats.append(Beat(pack(p0[0], p0[1], p1[0], p1[1])))
    if last_at is not None:
        beats[last_at].last = 1
    elif not drop_last:
        beats[-1].last = 1
    return beats


def arc_beats(cx, cy, r, a0, s, e, spare=0, top=0, last_on_first=False, last_on_second=True):
    first = Beat(pack(TYPE_ARC | (spare << 16), cx, cy, r), user=1, last=int(last_on_first))
    second = Beat(pack(a0, s, e, top), last=int(last_on_second))
    return [first, second]


def junk(count, rng):
    return [Beat(rng.getrandbits(128)) for _ in range(count)]


def walk(rng, n, dup_rate=0.0, step=4000, big=False):
    x = rng.randrange(-2**31, 2**31) if big else rng.randrange(-10**6, 10**6)
    y = rng.randrange(-2**31, 2**31) if big else rng.randrange(-10**6, 10**6)
    points = []
    while len(points) < n:
        if points and rng.random() < dup_rate:
            points.append(points[-1])
            continue
        x = max(-2**31, min(2**31 - 1, x + rng.randrange(-step, step + 1)))
        y = max(-2**31, min(2**31 - 1, y + rng.randrange(-step, step + 1)))
        points.append((x, y))
    return points


# ----------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------

def build_stream(rng):
    beats = []
    workload_slots = 0

    # Throughput workload: back-to-back paths of mixed length
    for n in WORKLOAD_LENGTHS:
        beats += path_beats(walk(rng, n), hw=f32(rng.uniform(1, 100)), limit=f32(rng.uniform(1, 8)),
                            es=f32(rng.uniform(0, 10)), ee=f32(rng.uniform(0, 10)), mode=rng.getrandbits(1))
        workload_slots += n
    mixed_start = len(beats)

    # Order filling: the bench holds the order at one record of each run,
    # so the first run fills the path places and the record queue, the
    # second, paths then arcs, the whole order, and the third the arc
    # places. The whole order is full only with both kinds at their
    # limits, so the second run starts on an empty order and is held from
    # its first record.
    for _ in range(FILL_PATHS):
        beats += path_beats(walk(rng, 2))
    mixed_first = len(beats)
    for _ in range(MIXED_PATHS):
        beats += path_beats(walk(rng, 2))
    beats[mixed_first].drain = 1
    for _ in range(MIXED_ARCS + FILL_ARCS):
        beats += arc_beats(rng.getrandbits(32), rng.getrandbits(32), f32(rng.uniform(1, 1e4)),
                           rng.getrandbits(32), rng.randrange(-2**24, 2**24 + 1), f32(rng.uniform(0.01, 4)))

    # Framing
    beats += junk(3, rng)
    beats += path_beats(walk(rng, 2))
    beats += path_beats(walk(rng, 4), type_code=0xC503) + junk(2, rng)
    beats += path_beats(walk(rng, 4), h0_spare=0x20)
    beats += path_beats(walk(rng, 4), h0_top=1)
    beats += path_beats(walk(rng, 4), count=1)
    beats += path_beats(walk(rng, 4), count=0)
    beats += path_beats(walk(rng, 256), count=257)
    beats += arc_beats(10, 20, f32(100.0), 0, 1000, f32(0.5), spare=1)
    beats += path_beats(walk(rng, 9), last_at=3)
    beats += path_beats(walk(rng, 9), drop_last=True) + junk(2, rng)
    beats += path_beats(walk(rng, 5), last_at=0)
    beats += path_beats(walk(rng, 5), last_at=1)
    beats += arc_beats(1, 2, f32(50.0), 3, 4, f32(1.0), last_on_first=True)
    beats += arc_beats(1, 2, f32(50.0), 3, 4, f32(1.0), last_on_second=False) + junk(1, rng)
    beats += path_beats(walk(rng, 12))[:4]
    beats += path_beats(walk(rng, 6))
    beats += path_beats(walk(rng, 6))[:4]
    beats += path_beats(walk(rng, 4), type_code=0x1234)
    beats += path_beats(walk(rng, 4))
    truncated = path_beats(walk(rng, 6))
    beats += truncated[:-1]
    beats += path_beats(walk(rng, 3))

    # Parameter checks
    beats += path_beats(walk(rng, 3), hw=f32(-1.0))
    beats += path_beats(walk(rng, 3), hw=0x80000000)
    beats += path_beats(walk(rng, 3), hw=0x80000001)
    beats += path_beats(walk(rng, 3), hw=0x7F800000)
    beats += path_beats(walk(rng, 3), hw=0x7FC00000)
    beats += path_beats(walk(rng, 3), limit=f32(1.0), mode=1)
    beats += path_beats(walk(rng, 3), limit=0x3F7FFFFF)
    beats += path_beats(walk(rng, 3), limit=0x7F800000)
    beats += path_beats(walk(rng, 3), limit=0xFFC00000)
    beats += path_beats(walk(rng, 3), es=0xFF800000)
    beats += path_beats(walk(rng, 3), ee=0x7FC00001)
    beats += path_beats(walk(rng, 3), hw=0x7F7FFFFF, limit=0x7F7FFFFF)
    beats += arc_beats(5, 6, f32(300.0), 7, 1 << 24, f32(0.25))
    beats += arc_beats(5, 6, f32(300.0), 7, -(1 << 24), f32(0.25))
    beats += arc_beats(5, 6, f32(300.0), 7, (1 << 24) + 1, f32(0.25))
    beats += arc_beats(5, 6, f32(300.0), 7, -(1 << 24) - 1, f32(0.25))
    beats += arc_beats(5, 6, f32(300.0), 7, 100, 0)
    beats += arc_beats(5, 6, f32(300.0), 7, 100, 0x00000001)
    beats += arc_beats(5, 6, f32(300.0), 7, 100, f32(-0.5))
    beats += arc_beats(5, 6, f32(300.0), 7, 100, 0x7F800000)
    beats += arc_beats(5, 6, f32(-1.0), 7, 100, f32(0.5))
    beats += arc_beats(5, 6, 0x80000000, 7, 100, f32(0.5))
    beats += arc_beats(5, 6, 0x7FC00000, 7, 100, f32(0.5))
    beats += arc_beats(5, 6, f32(300.0), 7, 100, f32(0.5), top=0x100)

    # Duplicate removal
    a, b, c, d = (1, 1), (1, 2), (-7, 2), (2**31 - 1, -2**31)
    beats += path_beats([a, a, b])
    beats += path_beats([a, a, a, a, a])
    beats += path_beats([a, b, b, c, c, c, d])
    beats += path_beats([a, b, c], upper=c)
    beats += path_beats([a, a], hw=f32(1.0))
    beats += path_beats([d, d, d, a, a, a, a, a, b])
    beats += path_beats(walk(rng, 256, dup_rate=0.3))
    beats += path_beats(walk(rng, 255, dup_rate=0.1, big=True))

    # Paths and arcs interleaved, short paths back to back
    for _ in range(6):
        beats += path_beats(walk(rng, 2), hw=f32(rng.uniform(1, 100)), mode=rng.getrandbits(1))
    beats += arc_beats(100, 200, f32(1000.0), 0, 1 << 22, f32(0.5))
    beats += path_beats(walk(rng, 5))
    beats += arc_beats(-100, -200, f32(10.0), 5, -300, f32(0.1))
    beats += arc_beats(0, 0, f32(20.0), 6, 1 << 24, f32(0.1))
    beats += path_beats(walk(rng, 7))
    for _ in range(30):
        choice = rng.random()
        if choice < 0.25:
            beats += arc_beats(rng.getrandbits(32), rng.getrandbits(32), f32(rng.uniform(0, 1e4)),
                               rng.getrandbits(32), rng.randrange(-2**24, 2**24 + 1), f32(rng.uniform(0.01, 4)))
        else:
            beats += path_beats(walk(rng, rng.randrange(2, 60), dup_rate=0.2), hw=f32(rng.uniform(0, 50)),
                                limit=f32(rng.uniform(1, 4)), mode=rng.getrandbits(1))
    for beat in beats[mixed_start:]:
        if rng.random() < 0.3:
            beat.gap = rng.randrange(0, 4)

    # Core reset in the middle of a record, the sender carrying on
    partial = path_beats(walk(rng, 40))
    partial[0].drain = 1
    partial[5].reset = 1
    beats += partial
    beats += arc_beats(1, 2, f32(64.0), 0, 1 << 20, f32(0.5))
    beats += path_beats(walk(rng, 20))
    beats += path_beats(walk(rng, 3, dup_rate=0.5))
    beats += path_beats(walk(rng, 31))

    # One-cycle core reset from idle, a header offered in that cycle
    after = path_beats(walk(rng, 10))
    after[0].drain = 1
    after[0].reset = 1
    after[0].short = 1
    beats += after
    beats += path_beats(walk(rng, 4))
    return beats, workload_slots


# ----------------------------------------------------------------------
# Expected behaviour
# ----------------------------------------------------------------------

def new_epoch():
    return {"records": [], "record_in": 0, "dropped": 0, "rejected": 0}


def u(v):
    return v & MASK32


def field(data, index):
    return (data >> (32 * index)) & MASK32


def path_ok(rec):
    hw, limit, es, ee = rec["hw"], rec["limit"], rec["es"], rec["ee"]
    return (b32.is_finite(hw) and b32.b32_ge(hw, b32.POS_ZERO)
            and b32.is_finite(limit) and b32.b32_ge(limit, b32.ONE)
            and b32.is_finite(es) and b32.is_finite(ee))


def arc_ok(rec):
    s = b32.s32(rec["s"])
    return (b32.is_finite(rec["r"]) and b32.b32_ge(rec["r"], b32.POS_ZERO)
            and b32.is_finite(rec["e"]) and b32.b32_gt(rec["e"], b32.POS_ZERO)
            and -(1 << 24) <= s <= (1 << 24) and rec["spare"] == 0)


def frame(beats):
    """Framing, checks and duplicate removal of the contract, per reset epoch."""
    epochs = [new_epoch()]
    state = "header"
    record = None
    i = 0
    reset_done = set()
    while i < len(beats):
        beat = beats[i]
        if beat.reset and i not in reset_done:
            reset_done.add(i)
            epochs.append(new_epoch())
            state = "header"
        epoch = epochs[-1]
        d = beat.data
        if state in ("header", "discard"):
            if not beat.user:
                if state == "header":
                    epoch["dropped"] += 1
                    state = "discard"
                i += 1
                continue
            type_code = d & 0xFFFF
            count = (d >> 16) & 0x1FF
            if (type_code == TYPE_PATH and (d >> 26) & 0x3F == 0 and field(d, 3) == 0
                    and 2 <= count <= 256 and not beat.last):
                record = {"kind": 0, "count": count, "mode": (d >> 25) & 1,
                          "hw": field(d, 1), "limit": field(d, 2), "points": []}
                state = "h1"
            elif type_code == TYPE_ARC and (d >> 16) & 0xFFFF == 0 and not beat.last:
                record = {"kind": 1, "cx": field(d, 1), "cy": field(d, 2), "r": field(d, 3)}
                state = "a1"
            else:
                epoch["dropped"] += 1
                state = "discard"
            i += 1
            continue
        if beat.user:
            epoch["dropped"] += 1
            state = "header"
            continue
        if state == "h1":
            if beat.last:
                epoch["dropped"] += 1
                state = "discard"
            else:
                record["es"], record["ee"] = field(d, 0), field(d, 1)
                record["left"] = record["count"]
                state = "points"
        elif state == "a1":
            if not beat.last:
                epoch["dropped"] += 1
                state = "discard"
            else:
                record.update(a0=field(d, 0), s=field(d, 1), e=field(d, 2), spare=field(d, 3))
                epoch["record_in"] += 1
                if arc_ok(record):
                    epoch["records"].append(record)
                else:
                    epoch["rejected"] += 1
                state = "header"
        elif state == "points":
            final = record["left"] <= 2
            if bool(beat.last) != final:
                epoch["dropped"] += 1
                state = "discard"
            else:
                record["points"].append((field(d, 0), field(d, 1)))
                if record["left"] >= 2:
                    record["points"].append((field(d, 2), field(d, 3)))
                record["left"] -= 2
                if final:
                    epoch["record_in"] += 1
                    kept = [record["points"][0]]
                    for p in record["points"][1:]:
                        if p != kept[-1]:
                            kept.append(p)
                    record["kept"] = kept
                    if path_ok(record) and len(kept) >= 2:
                        epoch["records"].append(record)
                    else:
                        epoch["rejected"] += 1
                    state = "header"
        i += 1
    return epochs


def slots_of(record):
    kept = record["kept"]
    n = len(kept)
    out = []
    for k in range(n):
        a, b = (kept[k], kept[k + 1]) if k < n - 1 else (kept[n - 2], kept[n - 1])
        kind = KIND_START if k == 0 else (KIND_END if k == n - 1 else KIND_INTERIOR)
        out.append((u(a[0]), u(a[1]), u(b[0]), u(b[1]), kind))
    return out


def parameters_of(record):
    return (record["hw"], record["es"], record["ee"])


def join_parameters_of(record):
    return (b32.b32_mul(record["hw"], record["hw"]), b32.b32_mul(record["limit"], record["limit"]),
            record["mode"])


def model_agreement(checker, beats, epochs):
    """Framing, checks and kept points against the reference model."""
    try:
        import expander_model
    except ImportError as error:
        checker.check("model_agreement", False, str(error))
        return
    cuts = [0] + [i for i, b in enumerate(beats) if b.reset] + [len(beats)]
    for index, epoch in enumerate(epochs):
        part = beats[cuts[index]:cuts[index + 1]]
        model = expander_model.Expander(keep_trace=False)
        model.run([(b.data, b.user, b.last) for b in part])
        chord = [r for r in model.records if r.get("rejected") == "chord count"]
        handed = [r for r in model.records if r.get("rejected") in (None, "chord count")]
        counts = (model.counters["RECORDS_IN"], model.counters["RECORDS_DROPPED"],
                  model.counters["RECORDS_REJECTED"] - len(chord))
        mine = (epoch["record_in"], epoch["dropped"], epoch["rejected"])
        checker.check("epoch%d.model_counts" % index, counts == mine, "model %s, expected %s" % (counts, mine))
        model_view = [[(u(x), u(y)) for x, y in r["kept"]] if r["kind"] == "path"
                      else (u(r["cx"]), u(r["cy"]), r["r"], u(r["a0"]), u(r["sweep"]), r["e"]) for r in handed]
        my_view = [[(u(x), u(y)) for x, y in r["kept"]] if r["kind"] == 0
                   else (r["cx"], r["cy"], r["r"], r["a0"], r["s"], r["e"]) for r in epoch["records"]]
        checker.check("epoch%d.model_records" % index, model_view == my_view,
                      first_mismatch(model_view, my_view))


# ----------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------

def new_log_epoch():
    return {"B": [], "V": [], "P": [], "J": [], "A": [], "H": [], "D": [], "I": [], "O": [], "E": {}, "X": []}


def read_log(path):
    epochs = [new_log_epoch()]
    end = None
    cover = {}
    for line in open(path):
        parts = line.split()
        if not parts:
            continue
        tag = parts[0]
        if tag == "R":
            epochs.append(new_log_epoch())
            continue
        epoch = epochs[-1]
        if tag == "END":
            end = int(parts[1])
        elif tag == "C":
            cover[parts[1]] = int(parts[2])
        elif tag == "X":
            epoch["X"].append(line.strip())
        elif tag == "E":
            epoch["E"][parts[2]] = epoch["E"].get(parts[2], 0) + 1
        elif tag == "V":
            cycle = int(parts[1])
            values = tuple(int(v, 16) for v in parts[2:6])
            epoch["V"].append((cycle, values + (int(parts[6]),), int(parts[7]), int(parts[8])))
        elif tag == "P":
            cycle, tag_value = int(parts[1]), int(parts[2])
            epoch["P"].append((cycle, tag_value, tuple(int(v, 16) for v in parts[3:6])))
        elif tag == "J":
            cycle, tag_value = int(parts[1]), int(parts[2])
            values = tuple(int(v, 16) for v in parts[3:5]) + (int(parts[5]),)
            epoch["J"].append((cycle, tag_value, values))
        elif tag == "A":
            epoch["A"].append((int(parts[1]), tuple(int(v, 16) for v in parts[2:8])))
        elif tag in ("B", "D", "H", "I"):
            epoch[tag].append(int(parts[1]))
        elif tag == "O":
            epoch["O"].append((int(parts[1]), int(parts[2])))
    return epochs, end, cover


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            print("PASS %s" % name)
        else:
            self.failed += 1
            print("FAIL %s %s" % (name, detail))


def first_mismatch(got, want):
    for i, (g, w) in enumerate(zip(got, want)):
        if g != w:
            return "item %d: got %s, expected %s" % (i, g, w)
    if len(got) != len(want):
        return "got %d items, expected %d" % (len(got), len(want))
    return ""


def check_epoch(checker, index, want, got, workload_slots):
    name = "epoch%d" % index
    paths = [r for r in want["records"] if r["kind"] == 0]
    arcs = [r for r in want["records"] if r["kind"] == 1]

    # Slot stream with tags
    expected = []
    starts = []
    for number, record in enumerate(paths):
        starts.append(len(expected))
        expected += [(s, number % 8) for s in slots_of(record)]
    observed = [(v[1], v[2]) for v in got["V"]]
    checker.check(name + ".slots", observed == expected, first_mismatch(observed, expected))

    # Stamp at the ring read cycle
    bad = [v for v in got["V"] if v[3] != (v[0] - 2) & 0xFF]
    checker.check(name + ".stamp", not bad, str(bad[:1]))

    # Slot spacing
    cycles = [v[0] for v in got["V"]]
    gaps = [b - a for a, b in zip(cycles, cycles[1:])]
    checker.check(name + ".spacing", all(g >= 2 for g in gaps), str([g for g in gaps if g < 2][:4]))
    if workload_slots:
        span = gaps[:workload_slots - 1]
        bubbles = [(i, g) for i, g in enumerate(span) if g != 2]
        checker.check(name + ".workload_rate", len(span) == workload_slots - 1 and not bubbles,
                      "bubbles at %s" % bubbles[:6])
        if len(span) == workload_slots - 1:
            elapsed = cycles[workload_slots - 1] - cycles[0]
            print("FIGURE path_cycles_per_kvertex %.1f" % (1000.0 * elapsed / workload_slots))

        # Input rate of the second long path, received while the first one
        # issues: at most two cycles a beat
        first = sum(2 + (n + 1) // 2 for n in WORKLOAD_LENGTHS[:2])
        count = 2 + (WORKLOAD_LENGTHS[2] + 1) // 2
        accepted = got["B"][first:first + count]
        rate = (accepted[-1] - accepted[0]) / (count - 1) if len(accepted) == count else 99.0
        print("FIGURE input_cycles_per_beat %.2f" % rate)
        checker.check(name + ".input_rate", rate <= 2.0, "%.2f cycles a beat" % rate)

    # Parameter writes: values, tag, ahead of the first vertex, and the
    # join unit's write a fixed time after the segment unit's
    expected_p = [(number % 4, parameters_of(r)) for number, r in enumerate(paths)]
    observed_p = [(p[1], p[2]) for p in got["P"]]
    checker.check(name + ".parameters", observed_p == expected_p, first_mismatch(observed_p, expected_p))
    expected_j = [(number % 8, join_parameters_of(r)) for number, r in enumerate(paths)]
    observed_j = [(j[1], j[2]) for j in got["J"]]
    checker.check(name + ".join_parameters", observed_j == expected_j, first_mismatch(observed_j, expected_j))
    late = []
    for number, p in enumerate(got["P"]):
        if number < len(starts) and starts[number] < len(cycles) and p[0] >= cycles[starts[number]]:
            late.append(number)
    checker.check(name + ".parameter_timing", not late, "records %s" % late[:4])
    delays = sorted(set(j[0] - p[0] for p, j in zip(got["P"], got["J"])))
    checker.check(name + ".join_parameter_timing", delays in ([], [JOIN_WRITE_DELAY]), "delays %s" % delays)

    # Arc hand-off: fields in order
    expected_a = [(r["cx"], r["cy"], r["r"], r["a0"], r["s"], r["e"]) for r in arcs]
    observed_a = [a[1] for a in got["A"]]
    checker.check(name + ".arcs", observed_a == expected_a, first_mismatch(observed_a, expected_a))

    # Record order model: a path enters at its first slot, the cycle
    # before its parameter write, an arc at its hand-off
    order = [r["kind"] for r in want["records"]]
    room, overflow = order_model(got)
    checker.check(name + ".order_limits", not overflow, "first at %s" % overflow[:1])

    # An arc takes its place only where the order has room, and an arc at
    # the head waits for nothing else: not for vertices in flight
    crowded = [cycle for cycle, _ in got["A"] if not room(cycle)]
    checker.check(name + ".arc_hand_off_room", not crowded, "arcs at %s" % crowded[:4])
    held = [cycle for cycle in got["H"] if room(cycle)]
    checker.check(name + ".arc_waits_only_for_room", not held, "arcs held at %s" % held[:4])

    # Overlap of the two kinds, which the old turn-taking forbade
    beside = {"arc_beside_path": 0, "path_beside_arc": 0}
    for cycle, _ in got["A"]:
        started = sum(1 for p in got["P"] if p[0] < cycle)
        retired = sum(1 for c in got["I"] if c < cycle)
        beside["arc_beside_path"] += started != retired
    arcs_before = 0
    path_number = 0
    for kind in order:
        if kind == 1:
            arcs_before += 1
            continue
        if arcs_before and path_number < len(starts) and starts[path_number] < len(cycles):
            if arcs_before > len(got["D"]) or cycles[starts[path_number]] - 2 <= got["D"][arcs_before - 1]:
                beside["path_beside_arc"] += 1
        path_number += 1

    # Record order and events
    observed_o = [o[1] for o in got["O"]]
    checker.check(name + ".record_order", observed_o == order, first_mismatch(observed_o, order))
    events = got["E"]
    counts = {
        "record_in": want["record_in"],
        "dropped": want["dropped"],
        "rejected": want["rejected"],
        "vertex_issue": len(expected),
    }
    for key, value in counts.items():
        checker.check("%s.count_%s" % (name, key), events.get(key, 0) == value,
                      "got %d, expected %d" % (events.get(key, 0), value))
    checker.check(name + ".no_errors", not got["X"], str(got["X"][:3]))
    return beside


def order_model(got):
    """Room for an arc in each cycle, from the order's pushes and pops and
    the arcs handed off and not done, and the cycles past a limit."""
    events = {}

    def add(cycle, key):
        events.setdefault(cycle, []).append(key)

    for p in got["P"]:
        add(p[0] - 1, "path")
    for cycle, _ in got["A"]:
        add(cycle, "arc")
    for cycle, kind in got["O"]:
        add(cycle, "pop_arc" if kind else "pop_path")
    for cycle in got["D"]:
        add(cycle, "done")

    # Counts after the edge that ends each event cycle
    paths = arcs = open_arcs = 0
    after = []
    overflow = []
    for cycle in sorted(events):
        for key in events[cycle]:
            paths += (key == "path") - (key == "pop_path")
            arcs += (key == "arc") - (key == "pop_arc")
            open_arcs += (key == "arc") - (key == "done")
        if paths > SIZES["ORDER_PATHS"] or arcs > SIZES["ORDER_ARCS"] or paths + arcs > SIZES["ORDER_DEPTH"]:
            overflow.append((cycle, paths, arcs))
        after.append((cycle, paths, arcs, open_arcs))
    keys = [entry[0] for entry in after]

    def room(cycle):
        index = bisect.bisect_left(keys, cycle) - 1
        _, paths, arcs, open_arcs = after[index] if index >= 0 else (0, 0, 0, 0)
        return paths + arcs < SIZES["ORDER_DEPTH"] and arcs < SIZES["ORDER_ARCS"] and open_arcs < 63

    return room, overflow


# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------

def holds():
    """Record numbers at which the bench holds the order: the fourth
    record of the first and third order filling runs, the first of the
    second."""
    first = len(WORKLOAD_LENGTHS) + 4
    second = len(WORKLOAD_LENGTHS) + FILL_PATHS
    third = len(WORKLOAD_LENGTHS) + FILL_PATHS + MIXED_PATHS + MIXED_ARCS + 4
    return first, second, third


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "input_side"))
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    beats, workload_slots = build_stream(rng)
    beat_file = build / "beats.hex"
    beat_file.write_text("".join(b.line() + "\n" for b in beats))
    log_file = build / "slots.log"

    sources = [ROOT / "rtl" / name for name in
               ("expander_pkg.sv", "fp_mul.sv", "control_delay.sv", "delay_line.sv", "record_reader.sv",
                "vertex_issue.sv", "point_buffer.sv")]
    sources += [ROOT / "sim" / "fakeram7_128x64.sv", HERE / "input_side_tb.sv"]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "input_side_tb", "--Mdir", str(build / "obj"), "-o", "input_side_tb"]
    command += [str(s) for s in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        print(result.stderr[-3000:])
        print("0 passed, 1 failed")
        return 1
    run = [str(build / "obj" / "input_side_tb"), "+beats=%s" % beat_file, "+log=%s" % log_file,
           "+count=%d" % len(beats), "+workload=%d" % workload_slots, "+hold_paths=%d" % holds()[0],
           "+hold_order=%d" % holds()[1], "+hold_arcs=%d" % holds()[2]]
    result = subprocess.run(run, capture_output=True, text=True, timeout=300)

    checker = Checker()
    checker.check("simulation", result.returncode == 0, result.stderr[-500:])
    want = frame(beats)
    got, end, cover = read_log(log_file)
    checker.check("finished", end is not None and not any("timeout" in x for e in got for x in e["X"]))
    checker.check("epochs", len(got) == len(want), "got %d, expected %d" % (len(got), len(want)))
    model_agreement(checker, beats, want)
    for index, (w, g) in enumerate(zip(want, got)):
        beside = check_epoch(checker, index, w, g, workload_slots if index == 0 else 0)
        for key, value in beside.items():
            cover[key] = cover.get(key, 0) + value
    for key in ("ring_full", "queue_full", "arc_queue_full", "deep_flight", "order_full", "path_order_full", "arc_order_full",
                "room_stall", "two_arcs", "reset_take", "arc_beside_path", "path_beside_arc"):
        checker.check("cover." + key, cover.get(key, 0) > 0, "never reached")
    print("%d passed, %d failed" % (checker.passed, checker.failed))
    return 0 if checker.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
