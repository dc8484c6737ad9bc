#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_mixed_kinds.py: vertex issue span of paths and arcs in turns
# ----------------------------------------------------------------------
"""Build the whole expander with Verilator for one and two arc lanes, send
path and arc records in turns at one beat a cycle with the output always
ready, and check every output word against the model and PATH_ISSUE_SPAN
against two cycles a vertex plus one a lane group of the points of each arc
between the first and the last path record. The largest gap between vertex
issues is reported, and the runs with an arc after every k-th path are
summed up per k."""

import argparse
import json
import math
import os
import random
import subprocess
import sys

sys.dont_write_bytecode = True
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from b32 import from_float                                      # noqa: E402
import expander_model                                           # noqa: E402
from gen_cases import TURN, arc_for_chords, f32, single_point_joins  # noqa: E402

BUILD = os.path.join(ROOT, "build", "vertex", "mixed_kinds")
THREADS = 4
LANES = (1, 2)
OUT_ARC = 0xD502
CIRCLE_CHORDS = 65535
SWEEP_EVERY = (1, 2, 3, 4, 6)


# ----------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------

def example_path():
    points = [(0, 0), (1000, 100), (2000, 0), (3000, 100)]
    return expander_model.path_beats(points, from_float(10.0), from_float(10.0), 0, 0, 0)


def example_arc():
    return expander_model.arc_beats(0, 0, from_float(1000.0), 0, 1 << 20, from_float(1000.0))


def two_point_arc(rng):
    return arc_for_chords(rng, 1, full=False, r_lo=100.0, r_hi=1e7)


def circle(rng, chords):
    """Full circle of the given chord count, from the least error bound that gives it."""
    radius = f32(math.exp(rng.uniform(math.log(1e5), math.log(1e7))))
    low, high = f32(1e-30), radius
    while high - low > 1:
        middle = (low + high) // 2
        count = expander_model.arc_setup(radius, TURN, middle)[0]
        if count is None or count > chords:
            low = middle
        else:
            high = middle
    if expander_model.arc_setup(radius, TURN, high)[0] != chords:
        raise RuntimeError("no circle of %d chords" % chords)
    center = (rng.randint(-10 ** 8, 10 ** 8), rng.randint(-10 ** 8, 10 ** 8))
    start = rng.randint(-(1 << 31), (1 << 31) - 1)
    return expander_model.arc_beats(center[0], center[1], radius, start, TURN, high)


def long_path(rng):
    return single_point_joins(rng, 256)


def short_path(rng):
    return single_point_joins(rng, 2)


def dense_streams(seed):
    """Arcs among short paths, dense enough or long enough to hold up their issue."""
    result = []

    def generator(name):
        return random.Random("%d %s" % (seed, name))

    # Two paths and an arc in turns between long paths
    for groups in (17, 20, 25, 30, 33):
        name = "two_paths_arc_%d" % groups
        rng = generator(name)
        beats = long_path(rng)
        for _ in range(groups):
            beats += short_path(rng) + short_path(rng) + two_point_arc(rng)
        result.append((name, beats + long_path(rng), None, None))

    # Three paths and an arc in turns
    name = "three_paths_arc_17"
    rng = generator(name)
    beats = long_path(rng)
    for _ in range(17):
        beats += short_path(rng) + short_path(rng) + short_path(rng) + two_point_arc(rng)
    result.append((name, beats + long_path(rng), None, None))

    # One path and an arc in turns
    for pairs in (17, 40, 60):
        name = "path_arc_%d" % pairs
        rng = generator(name)
        beats = long_path(rng)
        for _ in range(pairs):
            beats += short_path(rng) + two_point_arc(rng)
        result.append((name, beats + long_path(rng), None, None))

    # Arcs back to back behind a full queue of paths
    name = "arcs_after_paths"
    rng = generator(name)
    beats = long_path(rng)
    for _ in range(53):
        beats += short_path(rng)
    for _ in range(16):
        beats += two_point_arc(rng)
    result.append((name, beats + long_path(rng), None, None))

    # Paths behind a long circle
    # The circle comes ahead of the first path, so its lane time falls in
    # the issue span but not in the bound.
    name = "circle_ahead"
    rng = generator(name)
    beats = circle(rng, CIRCLE_CHORDS) + two_point_arc(rng)
    for _ in range(40):
        beats += short_path(rng)
    beats += two_point_arc(rng) + two_point_arc(rng)
    result.append((name, beats + long_path(rng), None, None))
    return result


def sweep_streams(seed):
    """Three runs of 40 to 60 two-point paths between long paths, an arc after every k-th path."""
    result = []
    for every in SWEEP_EVERY:
        name = "arc_every_%d" % every
        rng = random.Random("%d %s" % (seed, name))
        beats = long_path(rng)
        for _ in range(3):
            for index in range(1, rng.randint(40, 60) + 1):
                beats += short_path(rng)
                if index % every == 0:
                    beats += two_point_arc(rng)
            beats += long_path(rng)
        result.append((name, beats, None, None))
    return result


# Streams are (name, beats, stated bound, control span). The worked
# example of the throughput rule states 17 cycles, one less than its two
# arc points give at one lane, so the smaller bound is checked.
def streams(seed):
    rng = random.Random(seed)
    result = []

    # Worked example, and its paths alone as a control
    result.append(("example", example_path() + example_arc() + example_path(), 17, None))

    # Arcs of 2 to 65 points between long paths
    beats = single_point_joins(rng, 256)
    for _ in range(12):
        beats += arc_for_chords(rng, rng.randint(1, 64), full=False)
        beats += single_point_joins(rng, rng.randint(2, 256))
    result.append(("arcs_2_65", beats, None, None))

    # Runs of two-point paths with two-point arcs among them, 45 arcs in all
    beats = single_point_joins(rng, rng.randint(200, 256))
    for _ in range(3):
        count = rng.randint(40, 60)
        arcs_after = set(rng.sample(range(1, count), 15))
        for k in range(1, count + 1):
            beats += single_point_joins(rng, 2)
            if k in arcs_after:
                beats += two_point_arc(rng)
        beats += single_point_joins(rng, rng.randint(200, 256))
    result.append(("runs_2_arcs", beats, None, None))

    result.append(("example_paths", example_path() + example_path(), None, 14))
    return result + dense_streams(seed) + sweep_streams(seed)


def arc_groups(words, lanes):
    """Count and lane groups of the arcs between the first and the last path
    record, and lane groups of the arcs ahead of the first path record."""
    kinds = []
    for data, user, _ in words:
        if user:
            points = data >> 32 & 0xFFFFFFFF
            kinds.append((data & 0xFFFF == OUT_ARC, points))
    paths = [i for i, (arc, _) in enumerate(kinds) if not arc]
    if not paths:
        return 0, 0, 0
    inner = [points for arc, points in kinds[paths[0]:paths[-1]] if arc]
    ahead = [points for arc, points in kinds[:paths[0]] if arc]
    return (len(inner), sum((points + lanes - 1) // lanes for points in inner),
            sum((points + lanes - 1) // lanes for points in ahead))


# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------

def build_folder(lanes):
    return os.path.join(BUILD, "lanes%d" % lanes)


def build(lanes):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    sources = [os.path.join(ROOT, name) for name in design["files"]]
    sources += [os.path.join(ROOT, "sim", "fakeram7_128x64.sv"),
                os.path.join(ROOT, "sim", "fakeram_256x128.sv"),
                os.path.join(ROOT, "tb", "cells.sv"),
                os.path.join(ROOT, "tests", "vertex", "mixed_kinds_tb.sv")]
    folder = build_folder(lanes)
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(THREADS),
               "--build-jobs", str(THREADS), "--Mdir", folder, "--top-module", "mixed_kinds_tb",
               "-GARC_LANES=%d" % lanes, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-CFLAGS", "-O1"] + sources
    done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if done.returncode != 0:
        sys.stdout.write(done.stdout[-6000:])
    return done.returncode == 0


def run(lanes, name, beats):
    folder = build_folder(lanes)
    beat_path = os.path.join(folder, name + ".in.hex")
    log_path = os.path.join(folder, name + ".log")
    with open(beat_path, "w") as handle:
        for data, user, last in beats:
            handle.write("%033x\n" % ((user << 129) | (last << 128) | data))
    if os.path.exists(log_path):
        os.remove(log_path)
    try:
        done = subprocess.run([os.path.join(folder, "Vmixed_kinds_tb"), "+beats=" + beat_path,
                               "+log=" + log_path, "+count=%d" % len(beats)],
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
        status, output = done.returncode, done.stdout
    except subprocess.TimeoutExpired:
        status, output = -1, "no end after 600 s"
    issues, words, registers, ended, faults = [], [], {}, False, []
    if os.path.exists(log_path):
        with open(log_path) as handle:
            for line in handle:
                fields = line.split()
                if fields[0] == "V":
                    issues.append(int(fields[1]))
                elif fields[0] == "W":
                    words.append((int(fields[3], 16), int(fields[1]), int(fields[2])))
                elif fields[0] == "R":
                    registers[fields[1]] = int(fields[2])
                elif fields[0] == "E":
                    ended = True
                elif fields[0] == "X":
                    faults.append(" ".join(fields[1:]))
    return status, output, issues, words, registers, ended and not faults, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, nargs="*", default=list(LANES))
    parser.add_argument("--only", nargs="*", help="stream names to run")
    args = parser.parse_args()

    passed, failed = 0, 0

    # A failing line starts with FAILED and the stream label, so that a
    # listed miss matches one failure.
    def check(ok, text):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
            print("FAILED", text)
        return ok

    cases = [case for case in streams(args.seed) if not args.only or case[0] in args.only]
    sweep = {}
    for lanes in args.lanes:
        if not check(build(lanes), "testbench build with %d arc lanes" % lanes):
            continue
        for name, beats, stated, control in cases:
            label = "%s, %d lane%s" % (name, lanes, "" if lanes == 1 else "s")
            model = expander_model.Expander(keep_trace=False)
            expected = model.run(beats)
            vertices = model.counters["PATH_VERTICES"]
            arcs, groups, ahead = arc_groups(expected, lanes)
            work = 2 * vertices + groups
            bound = work if stated is None else min(work, stated)

            status, output, issues, words, registers, ended, faults = run(lanes, name, beats)
            check(status == 0 and ended, "%s: simulation ended with status %d%s: %s"
                  % (label, status, "" if ended else ", no end mark " + str(faults), output[-1000:]))
            check(words == expected, "%s: %d output words, %d expected, first difference at %s" % (
                label, len(words), len(expected),
                next((i for i, (a, b) in enumerate(zip(words, expected)) if a != b),
                     min(len(words), len(expected)))))
            check(registers.get("ARC_LANES") == lanes, "%s: ARC_LANES reads %s"
                  % (label, registers.get("ARC_LANES")))
            check(len(issues) == vertices and registers.get("PATH_VERTICES") == vertices,
                  "%s: %d vertex issues, PATH_VERTICES %s, expected %d"
                  % (label, len(issues), registers.get("PATH_VERTICES"), vertices))
            check(registers.get("ARC_POINTS") == model.counters["ARC_POINTS"],
                  "%s: ARC_POINTS %s, expected %d"
                  % (label, registers.get("ARC_POINTS"), model.counters["ARC_POINTS"]))

            span = registers.get("PATH_ISSUE_SPAN")
            logged = issues[-1] - issues[0] if issues else None
            check(span is not None and span == logged, "%s: PATH_ISSUE_SPAN %s against %s cycles between logged issues"
                  % (label, span, logged))
            span = -1 if span is None else span
            figure = (1000 * span + work // 2) // work if work else 0
            gap = max((b - a for a, b in zip(issues, issues[1:])), default=0)
            within = 0 <= span <= bound
            print("%-28s %5d vertices  %3d arcs  %4d groups  span %6d  bound %6d  figure %5d  gap %5d  %s"
                  % (label, vertices, arcs, groups, span, bound, figure, gap,
                     "within" if within else "over"))
            if ahead:
                print("%-28s %d lane groups of arcs ahead of the first path, outside the bound"
                      % (label, ahead))
            check(within, "%s: span over the bound, %d cycles against %d (%d cycles per 1,000 of work)"
                  % (label, span, bound, figure))
            if control is not None:
                check(span == control, "%s: PATH_ISSUE_SPAN %d, control reads %d" % (label, span, control))
            if name.startswith("arc_every_"):
                sweep[lanes, int(name.rsplit("_", 1)[1])] = (span, bound, figure, gap)

    # Sweep of the arc share
    if sweep:
        print()
        print("lanes  arc after every  span  bound  figure  gap")
        for (lanes, every), (span, bound, figure, gap) in sorted(sweep.items()):
            print("%5d  %15d  %4d  %5d  %6d  %3d" % (lanes, every, span, bound, figure, gap))
        print()

    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
