#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_issue_rate.py: vertex issue rate of back-to-back path records
# ----------------------------------------------------------------------
"""Build the whole expander with Verilator, send streams of path records
back to back at one beat a cycle with the output always ready, and check
every output word against the model, the vertex issue rate over the span
and that no issue gap follows the first vertex."""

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

from b32 import from_float                   # noqa: E402
import expander_model                        # noqa: E402

BUILD = os.path.join(ROOT, "build", "vertex", "issue_rate")
THREADS = 4
RECORDS = 200
CYCLES_PER_KVERTEX = 2000

# Record queue depth of the Expander Specification, section 4.2, on which
# the worst-case streams are built
QUEUE_DEPTH = 105


# ----------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------

def smooth_path(rng, count):
    """Points with gentle turns and long segments, so that every vertex
    of a miter join puts one point on each side."""
    x, y = rng.randint(-10 ** 7, 10 ** 7), rng.randint(-10 ** 7, 10 ** 7)
    heading = rng.uniform(0.0, 2.0 * math.pi)
    points = [(x, y)]
    while len(points) < count:
        heading += rng.uniform(-0.5, 0.5)
        length = rng.uniform(2000.0, 6000.0)
        x += int(round(length * math.cos(heading)))
        y += int(round(length * math.sin(heading)))
        points.append((x, y))
    return points


def record(rng, count):
    return expander_model.path_beats(smooth_path(rng, count), from_float(rng.uniform(5.0, 50.0)),
                                     from_float(4.0), from_float(rng.uniform(0.0, 20.0)),
                                     from_float(rng.uniform(0.0, 20.0)))


def streams(seed):
    rng = random.Random(seed)
    result = []

    # Records of one length
    for count in range(2, 9):
        beats = []
        for _ in range(RECORDS):
            beats += record(rng, count)
        result.append(("n%d" % count, beats))

    # Two and three vertices mixed, then two to 40. Issue starts as soon
    # as the first record is in, so each stream opens with its longest
    # record, which lets the reader get ahead of the issue.
    beats = record(rng, 3)
    for _ in range(RECORDS):
        beats += record(rng, rng.randint(2, 3))
    result.append(("mixed_2_3", beats))
    beats = record(rng, 40)
    for _ in range(RECORDS):
        beats += record(rng, rng.randint(2, 40))
    result.append(("mixed_2_40", beats))

    # Runs of 12 to 40 vertices between long records, and runs of the
    # shortest of them between the longest
    beats = []
    for _ in range(6):
        beats += record(rng, rng.randint(150, 256))
        for _ in range(rng.randint(3, 8)):
            beats += record(rng, rng.randint(12, 40))
    beats += record(rng, 256)
    result.append(("runs_12_40", beats))
    beats = []
    for _ in range(5):
        beats += record(rng, 256)
        for _ in range(12):
            beats += record(rng, 12)
    beats += record(rng, 256)
    result.append(("runs_12_256", beats))

    # Runs of 2 to 8 vertices between records of 256
    beats = record(rng, 256) + record(rng, 256)
    for _ in range(6):
        for _ in range(12):
            beats += record(rng, rng.randint(2, 8))
        beats += record(rng, 256)
    result.append(("runs_2_8_256", beats))

    # A record of 256 received while the queue is full of two-vertex
    # records, the first of them at ring position 253 or 0. The reader
    # fills the queue while the opening record issues, and the record of
    # 256 enters the queue when the first two-vertex record starts.
    for name, opening in (("full_queue_253", 253), ("full_queue_0", 256)):
        beats = record(rng, opening)
        for _ in range(QUEUE_DEPTH):
            beats += record(rng, 2)
        beats += record(rng, 256)
        result.append((name, beats))

    # Long runs of two vertices after a record of 256, which also fill
    # the record order while that record is emitted. The record of 256
    # after the second run enters the queue with the first of the last
    # QUEUE_DEPTH records at ring position 253.
    run = QUEUE_DEPTH + 255
    beats = record(rng, 255)
    for _ in range(2):
        for _ in range(run):
            beats += record(rng, 2)
        beats += record(rng, 256)
    result.append(("long_runs_2_256", beats))

    # Runs of three vertices
    beats = record(rng, 256)
    for _ in range(3):
        for _ in range(QUEUE_DEPTH + 20):
            beats += record(rng, 3)
        beats += record(rng, 256)
    result.append(("runs_3_256", beats))
    return result


# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------

def build():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    sources = [os.path.join(ROOT, name) for name in design["files"]]
    sources += [os.path.join(ROOT, "sim", "fakeram7_128x64.sv"),
                os.path.join(ROOT, "sim", "fakeram_256x128.sv"),
                os.path.join(ROOT, "tb", "cells.sv"),
                os.path.join(ROOT, "tests", "vertex", "issue_rate_tb.sv")]
    os.makedirs(BUILD, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(THREADS),
               "--build-jobs", str(THREADS), "--Mdir", BUILD, "--top-module", "issue_rate_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-CFLAGS", "-O1"] + sources
    done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if done.returncode != 0:
        sys.stdout.write(done.stdout[-6000:])
    return done.returncode == 0


def run(name, beats):
    beat_path = os.path.join(BUILD, name + ".in.hex")
    log_path = os.path.join(BUILD, name + ".log")
    with open(beat_path, "w") as handle:
        for data, user, last in beats:
            handle.write("%033x\n" % ((user << 129) | (last << 128) | data))
    if os.path.exists(log_path):
        os.remove(log_path)
    done = subprocess.run([os.path.join(BUILD, "Vissue_rate_tb"), "+beats=" + beat_path,
                           "+log=" + log_path, "+count=%d" % len(beats)],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    issues, words, ended, timeout = [], [], False, False
    if os.path.exists(log_path):
        with open(log_path) as handle:
            for line in handle:
                fields = line.split()
                if fields[0] == "V":
                    issues.append(int(fields[1]))
                elif fields[0] == "W":
                    words.append((int(fields[3], 16), int(fields[1]), int(fields[2])))
                elif fields[0] == "E":
                    ended = True
                elif fields[0] == "X":
                    timeout = True
    return done, issues, words, ended and not timeout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    passed, failed = 0, 0

    def check(ok, text):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
            print("FAIL", text)

    if not build():
        check(False, "testbench build")
        print("%d passed, %d failed" % (passed, failed))
        return 1

    for name, beats in streams(args.seed):
        model = expander_model.Expander(keep_trace=False)
        expected = model.run(beats)
        vertices = model.counters["PATH_VERTICES"]
        points = sum(len(entry["outline"]) for entry in model.records)
        check(points == 2 * vertices, "%s: %d outline points for %d vertices, expected one a side"
              % (name, points, vertices))

        done, issues, words, ended = run(name, beats)
        check(done.returncode == 0 and ended, "%s: simulation ended with status %d%s: %s"
              % (name, done.returncode, "" if ended else ", no end mark", done.stdout[-1000:]))
        check(words == expected, "%s: %d output words, %d expected, first difference at %s" % (
            name, len(words), len(expected),
            next((i for i, (a, b) in enumerate(zip(words, expected)) if a != b),
                 min(len(words), len(expected)))))
        check(len(issues) == vertices, "%s: %d vertex issues, expected %d" % (name, len(issues), vertices))

        span = issues[-1] - issues[0] if issues else 0
        rate = 1000.0 * span / vertices
        gaps = [b - a for a, b in zip(issues, issues[1:])]
        stalls = sum(g - 2 for g in gaps if g > 2)
        print("%-18s %6d vertices  span %7d  %7.1f cycles per 1,000 vertices  %5d stall cycles"
              % (name, vertices, span, rate, stalls))
        check(rate <= CYCLES_PER_KVERTEX, "%s: %.1f cycles per 1,000 vertices, limit %d"
              % (name, rate, CYCLES_PER_KVERTEX))
        late = [(i, g) for i, g in enumerate(gaps) if g != 2]
        check(issues and not late, "%s: issue gaps after the first vertex (index, cycles) %s"
              % (name, late[:6]))

    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
