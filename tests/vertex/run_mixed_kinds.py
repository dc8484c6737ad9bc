#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_mixed_kinds.py: vertex issue span of paths and arcs in turns
# ----------------------------------------------------------------------
"""Build the whole expander with Verilator for one and two arc lanes, send
path and arc records in turns at one beat a cycle with the output always
ready, and check every output word against the model and PATH_ISSUE_SPAN
against two cycles a vertex plus one a lane group of arc points."""

import argparse
import json
import os
import random
import subprocess
import sys

sys.dont_write_bytecode = True
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from b32 import from_float                                      # noqa: E402
import expander_model                                           # noqa: E402
from gen_cases import arc_for_chords, single_point_joins        # noqa: E402

BUILD = os.path.join(ROOT, "build", "vertex", "mixed_kinds")
THREADS = 4
LANES = (1, 2)
OUT_ARC = 0xD502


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
    return result


def arc_groups(words, lanes):
    """Lane groups of the arcs between the first and the last path record."""
    kinds = []
    for data, user, _ in words:
        if user:
            points = data >> 32 & 0xFFFFFFFF
            kinds.append((data & 0xFFFF == OUT_ARC, points))
    paths = [i for i, (arc, _) in enumerate(kinds) if not arc]
    if not paths:
        return 0, 0
    inner = [points for arc, points in kinds[paths[0]:paths[-1]] if arc]
    return len(inner), sum((points + lanes - 1) // lanes for points in inner)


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
    args = parser.parse_args()

    passed, failed = 0, 0

    def check(ok, text):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
            print("FAIL", text)
        return ok

    cases = streams(args.seed)
    for lanes in args.lanes:
        if not check(build(lanes), "testbench build with %d arc lanes" % lanes):
            continue
        for name, beats, stated, control in cases:
            label = "%s, %d lane%s" % (name, lanes, "" if lanes == 1 else "s")
            model = expander_model.Expander(keep_trace=False)
            expected = model.run(beats)
            vertices = model.counters["PATH_VERTICES"]
            arcs, groups = arc_groups(expected, lanes)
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
            print("%-22s %5d vertices  %3d arcs  %4d groups  span %6d  bound %6d  figure %5d"
                  % (label, vertices, arcs, groups, span, bound, figure))
            check(0 <= span <= bound, "%s: PATH_ISSUE_SPAN %d over the bound of %d (%d cycles per 1,000 of work)"
                  % (label, span, bound, figure))
            if control is not None:
                check(span == control, "%s: PATH_ISSUE_SPAN %d, control reads %d" % (label, span, control))

    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
