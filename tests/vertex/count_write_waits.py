#!/usr/bin/env python3
# ----------------------------------------------------------------------
# count_write_waits.py: record queue depth from the point-ring write waits
# ----------------------------------------------------------------------
"""Count, cycle by cycle, the write waits of a 256-point path received
behind a full record queue of two-point paths with ARC_QUEUE_DEPTH arcs
among them, for every start position of the queued paths, and check that
QUEUE_DEPTH is the least depth at which the path is accepted in time
(Expander Specification, section 4.2). An arc holds a place in the queue
but no issue cycle."""

import argparse
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
RING = 512
POINT_BEATS = 128
FIRST_POINT_BEAT = 3


def macros(position):
    """Macros of a point pair: macro {j[8], j[0]} holds position j."""
    pair = (position % RING, (position + 1) % RING)
    return {((j >> 8) & 1) * 2 + (j & 1) for j in pair}


def acceptance(depth, start):
    """Cycle of the last point beat, counted from the first read of the
    head record, with the queued paths from ring position start on."""
    reads = {}
    for index in range(depth):
        pair = macros(start + 2 * index)
        reads[4 * index] = pair
        reads[4 * index + 2] = pair
    write = start + 2 * depth
    cycle = FIRST_POINT_BEAT
    for beat in range(POINT_BEATS - 1):
        fire = cycle + 1
        while reads.get(fire, set()) & macros(write + 2 * beat):
            fire += 1
        cycle = fire
    return cycle


def worst_waits(depth):
    waits = [(acceptance(depth, start) - FIRST_POINT_BEAT - (POINT_BEATS - 1), start) for start in range(RING)]
    return max(waits)


def package_value(name):
    with open(os.path.join(ROOT, "rtl", "expander_pkg.sv")) as handle:
        found = re.search(r"localparam int %s\s*=\s*(\d+);" % name, handle.read())
    if not found:
        raise SystemExit("expander_pkg.sv: no value for %s" % name)
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depth", type=int, help="depth to check instead of the package's QUEUE_DEPTH")
    parser.add_argument("--arcs", type=int, help="arcs in the queue instead of the package's ARC_QUEUE_DEPTH")
    args = parser.parse_args()
    depth = args.depth if args.depth is not None else package_value("QUEUE_DEPTH")
    arcs = args.arcs if args.arcs is not None else package_value("ARC_QUEUE_DEPTH")

    # The paths ahead, the started one among them, must hold the issue
    # until the long path can start: acceptance by cycle 4 paths - 2
    failed = 0
    for candidate, wanted in ((depth - 1, False), (depth, True)):
        paths = candidate - arcs
        waits, start = worst_waits(paths)
        allowed = 4 * paths - 132
        met = waits <= allowed
        print("depth %d (%d arcs)  waits allowed %d  worst %d (first queued path at %d)  %s"
              % (candidate, arcs, allowed, waits, start, "no gap" if met else "gap"))
        if met != wanted:
            failed += 1
            print("FAIL depth %d %s" % (candidate, "leaves a gap" if wanted else "is enough, so %d is not the least"
                                        % depth))
    print("%d passed, %d failed" % (2 - failed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
