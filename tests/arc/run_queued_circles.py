#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_queued_circles.py: arc issue rate of full circles back to back
# ----------------------------------------------------------------------
"""Build the whole expander with Verilator for one and two arc lanes, send
streams of full circles of 302 points back to back at one beat a cycle with
the output always ready, and check every output word against the model and
ARC_ISSUE_SPAN against the arc rate of the lane count."""

import argparse
import json
import os
import subprocess
import sys

sys.dont_write_bytecode = True
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from b32 import from_float                   # noqa: E402
import expander_model                        # noqa: E402

BUILD = os.path.join(ROOT, "build", "arc", "queued_circles")
THREADS = 2
LANES = (1, 2)
RECORD_COUNTS = (30, 150)
TURN = 1 << 24

# Arc rate in tenths of a cycle x lanes per 1,000 points. Two lanes are
# allowed the rate listed for them, one lane the full rate.
RATE_TENTHS = {1: 10000, 2: 10010}

# Circle of r 100,000 with e = r (1 - cos(pi/300)), which gives 301 chords
RADIUS = from_float(100000.0)
ERROR_BOUND = 0x40AF7541
CHORDS = 301


# ----------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------

def circle():
    return expander_model.arc_beats(0, 0, RADIUS, 0, TURN, ERROR_BOUND)


def streams():
    return [("circles_%d" % count, circle() * count) for count in RECORD_COUNTS]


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
                os.path.join(ROOT, "tests", "arc", "queued_circles_tb.sv")]
    folder = build_folder(lanes)
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(THREADS),
               "--build-jobs", str(THREADS), "--Mdir", folder, "--top-module", "queued_circles_tb",
               "-GARC_LANES=%d" % lanes, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-CFLAGS", "-O1"] + sources
    try:
        done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        print("verilator: %s" % error)
        return False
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
        done = subprocess.run([os.path.join(folder, "Vqueued_circles_tb"), "+beats=" + beat_path,
                               "+log=" + log_path, "+count=%d" % len(beats)],
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
        status, output = done.returncode, done.stdout
    except subprocess.TimeoutExpired:
        status, output = -1, "no end after 600 s"

    log = {"beats": [], "issues": [], "words": [], "cycles": [], "registers": {},
           "ended": False, "faults": [], "unparsed": []}
    if os.path.exists(log_path):
        with open(log_path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "B":
                    log["beats"].append(int(fields[1]))
                elif fields[0] == "A":
                    log["issues"].append((int(fields[1]), int(fields[2])))
                elif fields[0] == "W":
                    log["cycles"].append(int(fields[1]))
                    log["words"].append((int(fields[4], 16), int(fields[2]), int(fields[3])))
                elif fields[0] == "R":
                    log["registers"][fields[1]] = int(fields[2])
                elif fields[0] == "E":
                    log["ended"] = True
                elif fields[0] == "X":
                    log["faults"].append(" ".join(fields[1:]))
                else:
                    log["unparsed"].append(line.strip())
    return status, output, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, nargs="*", default=list(LANES))
    parser.add_argument("--only", nargs="*", help="stream names to run")
    args = parser.parse_args()

    passed, failed = 0, 0

    # A failing line starts with FAILED and the stream label
    def check(ok, text):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
            print("FAILED", text)
        return ok

    cases = [case for case in streams() if not args.only or case[0] in args.only]
    check(bool(cases), "no stream named %s" % args.only)
    check(all(lanes in RATE_TENTHS for lanes in args.lanes), "no rate for lanes %s" % args.lanes)
    for lanes in args.lanes if cases else []:
        if lanes not in RATE_TENTHS:
            continue
        if not check(build(lanes), "testbench build with %d arc lanes" % lanes):
            continue
        for name, beats in cases:
            label = "%s, %d lane%s" % (name, lanes, "" if lanes == 1 else "s")
            model = expander_model.Expander(keep_trace=False)
            expected = model.run(beats)
            points = model.counters["ARC_POINTS"]
            records = len(beats) // 2
            check(points == records * (CHORDS + 1), "%s: model gives %d points, %d expected"
                  % (label, points, records * (CHORDS + 1)))

            # Run and its end
            status, output, log = run(lanes, name, beats)
            registers = log["registers"]
            check(status == 0 and log["ended"] and not log["faults"],
                  "%s: simulation ended with status %d%s %s: %s"
                  % (label, status, "" if log["ended"] else ", no end mark", log["faults"], output[-1000:]))
            check(not log["unparsed"], "%s: unparsed log lines %s" % (label, log["unparsed"][:3]))

            # Output words and counters
            words = log["words"]
            check(words == expected, "%s: %d output words, %d expected, first difference at %s" % (
                label, len(words), len(expected),
                next((i for i, (a, b) in enumerate(zip(words, expected)) if a != b),
                     min(len(words), len(expected)))))
            check(len(log["beats"]) == len(beats), "%s: %d input beats taken, %d sent"
                  % (label, len(log["beats"]), len(beats)))
            check(registers.get("ARC_LANES") == lanes, "%s: ARC_LANES reads %s"
                  % (label, registers.get("ARC_LANES")))
            check(registers.get("RECORDS_OUT") == records, "%s: RECORDS_OUT %s, expected %d"
                  % (label, registers.get("RECORDS_OUT"), records))
            check(registers.get("PATH_VERTICES") == 0, "%s: PATH_VERTICES %s, expected 0"
                  % (label, registers.get("PATH_VERTICES")))
            issued = sum(count for _, count in log["issues"])
            check(registers.get("ARC_POINTS") == points and issued == points,
                  "%s: ARC_POINTS %s, %d points issued, expected %d"
                  % (label, registers.get("ARC_POINTS"), issued, points))

            # Issue span against the rate
            span = registers.get("ARC_ISSUE_SPAN")
            logged = log["issues"][-1][0] - log["issues"][0][0] if log["issues"] else None
            check(span is not None and span == logged, "%s: ARC_ISSUE_SPAN %s against %s cycles between logged issues"
                  % (label, span, logged))
            span = -1 if span is None else span
            bound = RATE_TENTHS[lanes] * points // (10000 * lanes)
            figure = 1000.0 * span * lanes / points if points else 0.0
            last_word = log["cycles"][-1] - log["beats"][0] if log["cycles"] and log["beats"] else -1
            within = 0 <= span <= bound
            print("%-20s %6d points  span %6d  bound %6d  figure %7.1f  limit %7.1f  last word at %6d  %s"
                  % (label, points, span, bound, figure, RATE_TENTHS[lanes] / 10.0, last_word,
                     "within" if within else "over"))
            check(within, "%s: ARC_ISSUE_SPAN over the bound, %d cycles against %d (%.1f cycles x lanes "
                  "per 1,000 points, limit %.1f)" % (label, span, bound, figure, RATE_TENTHS[lanes] / 10.0))

    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
