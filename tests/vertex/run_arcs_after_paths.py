#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_arcs_after_paths.py: issue span of arcs after short paths
# ----------------------------------------------------------------------
"""Build the whole expander with Verilator for one and two arc lanes, send
two long paths, then 60 two-point paths with a two-point arc after every
path or every second path, then a third long path, at one beat a cycle with
the output always ready. Every output word is checked against the model and
PATH_ISSUE_SPAN against two cycles a vertex plus one a lane group of the
points of each arc between the first and the last path record."""

import argparse
import os
import sys

sys.dont_write_bytecode = True
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from b32 import from_float                   # noqa: E402
import expander_model                        # noqa: E402
import run_mixed_kinds as mixed              # noqa: E402

# The mixed-kind bench is built and run as run_mixed_kinds.py does it,
# in a folder of its own and with two compile jobs
mixed.BUILD = os.path.join(ROOT, "build", "vertex", "arcs_after_paths")
mixed.THREADS = 2

LANES = (1, 2)
SHORT_PATHS = 60
LONG_VERTICES = 256


# ----------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------

def path(points):
    return expander_model.path_beats(points, from_float(10.0), from_float(10.0), 0, 0, 0)


def long_path():
    return path([(1000 * i, 100 * (i % 2)) for i in range(LONG_VERTICES)])


def short_path():
    return path([(0, 0), (1000, 100)])


def two_point_arc():
    return expander_model.arc_beats(0, 0, from_float(1000.0), 0, 1 << 16, from_float(1000.0))


def streams():
    result = []
    for every, name in ((1, "arc_after_every_path"), (2, "arc_after_every_second_path")):
        beats = long_path() + long_path()
        for index in range(1, SHORT_PATHS + 1):
            beats += short_path()
            if index % every == 0:
                beats += two_point_arc()
        result.append((name, beats + long_path()))
    return result


# ----------------------------------------------------------------------
# Run and check
# ----------------------------------------------------------------------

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
    for lanes in args.lanes if cases else []:
        if not check(mixed.build(lanes), "testbench build with %d arc lanes" % lanes):
            continue
        for name, beats in cases:
            label = "%s, %d lane%s" % (name, lanes, "" if lanes == 1 else "s")
            model = expander_model.Expander(keep_trace=False)
            expected = model.run(beats)
            vertices = model.counters["PATH_VERTICES"]
            arcs, groups, ahead = mixed.arc_groups(expected, lanes)
            bound = 2 * vertices + groups
            check(vertices == 3 * LONG_VERTICES + 2 * SHORT_PATHS and ahead == 0,
                  "%s: model gives %d vertices and %d lane groups ahead of the first path"
                  % (label, vertices, ahead))

            # Run and its end
            status, output, issues, words, registers, ended, faults = mixed.run(lanes, name, beats)
            check(status == 0 and ended, "%s: simulation ended with status %d%s: %s"
                  % (label, status, "" if ended else ", no end mark " + str(faults), output[-1000:]))

            # Output words and counters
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

            # Issue span against the work of both kinds
            span = registers.get("PATH_ISSUE_SPAN")
            logged = issues[-1] - issues[0] if issues else None
            check(span is not None and span == logged, "%s: PATH_ISSUE_SPAN %s against %s cycles between logged issues"
                  % (label, span, logged))
            span = -1 if span is None else span
            figure = (1000 * span + bound // 2) // bound
            gap = max((b - a for a, b in zip(issues, issues[1:])), default=0)
            within = 0 <= span <= bound
            print("%-36s %4d vertices  %2d arcs  %3d groups  span %5d  bound %5d  figure %5d  gap %4d  %s"
                  % (label, vertices, arcs, groups, span, bound, figure, gap,
                     "within" if within else "over"))
            check(within, "%s: span over the bound, %d cycles against %d (%d cycles per 1,000 of work)"
                  % (label, span, bound, figure))

    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
