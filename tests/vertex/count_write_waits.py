#!/usr/bin/env python3
# ----------------------------------------------------------------------
# count_write_waits.py: record queue depth from the point-ring write waits
# ----------------------------------------------------------------------
"""Count, cycle by cycle, the write waits of a 256-point path received
behind a full record queue in which an arc follows every two-point path,
for every start position of the queued paths, and check that QUEUE_DEPTH
and ARC_QUEUE_DEPTH are the least depths at which the path is accepted in
time (Expander Specification, section 4.2). An arc holds a place in both
queues but no issue cycle and no ring position."""

import argparse
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
RING = 512
POINT_BEATS = 128


def macros(position):
    """Macros of a point pair: macro {j[8], j[0]} holds position j."""
    pair = (position % RING, (position + 1) % RING)
    return {((j >> 8) & 1) * 2 + (j & 1) for j in pair}


def acceptance(depth, start, first_beat):
    """Cycle of the last point beat, counted from the first read of the
    head record, with the queued paths from ring position start on."""
    reads = {}
    for index in range(depth):
        pair = macros(start + 2 * index)
        reads[4 * index] = pair
        reads[4 * index + 2] = pair
    write = start + 2 * depth
    cycle = first_beat
    for beat in range(POINT_BEATS - 1):
        fire = cycle + 1
        while reads.get(fire, set()) & macros(write + 2 * beat):
            fire += 1
        cycle = fire
    return cycle


def worst_waits(depth, first_beat):
    waits = [(acceptance(depth, start, first_beat) - first_beat - (POINT_BEATS - 1), start)
             for start in range(RING)]
    return max(waits)


def queued(depth, arcs):
    """Paths ahead of the long path and the cycle of its header, for a
    queue of depth places and arc entries, an arc after every path.

    The head path's first read (cycle 0) frees a place, so a header that
    waits for one is taken in cycle 1. The arc behind the head path is
    handed off in cycle 1, so an arc header that waits for an arc entry is
    taken in cycle 2. An arc takes two cycles before the next header."""
    paths, queued_arcs = (depth + 1) // 2, depth // 2
    if arcs < queued_arcs:
        # The arc queue stops the reader at the arc after path arcs + 1
        return arcs + 1, 4
    if depth % 2 == 0:
        return paths, 1
    # The queue ends with a path, and the arc after it comes first
    return paths, 3 if arcs > queued_arcs else 4


def package_value(name):
    with open(os.path.join(ROOT, "rtl", "expander_pkg.sv")) as handle:
        found = re.search(r"localparam int %s\s*=\s*(\d+);" % name, handle.read())
    if not found:
        raise SystemExit("expander_pkg.sv: no value for %s" % name)
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depth", type=int, help="depth to check instead of the package's QUEUE_DEPTH")
    parser.add_argument("--arcs", type=int, help="arc entries to check instead of the package's ARC_QUEUE_DEPTH")
    args = parser.parse_args()
    depth = args.depth if args.depth is not None else package_value("QUEUE_DEPTH")
    arcs = args.arcs if args.arcs is not None else package_value("ARC_QUEUE_DEPTH")

    # The paths ahead, the started one among them, must hold the issue
    # until the long path can start: acceptance by cycle 4 paths - 2
    failed = 0
    cases = ((depth - 1, arcs, False, "QUEUE_DEPTH"), (depth, arcs, True, "QUEUE_DEPTH"),
             (depth, arcs - 1, False, "ARC_QUEUE_DEPTH"))
    for places, entries, wanted, name in cases:
        paths, header = queued(places, entries)
        waits, start = worst_waits(paths, header + 2)
        allowed = 4 * paths - 2 - (header + 2 + POINT_BEATS - 1)
        met = waits <= allowed
        print("depth %d, %d arc entries  %d paths, header in cycle %d  waits allowed %d  worst %d "
              "(first queued path at %d)  %s"
              % (places, entries, paths, header, allowed, waits, start, "no gap" if met else "gap"))
        if met != wanted:
            failed += 1
            print("FAIL %s: depth %d with %d arc entries %s" % (
                name, places, entries, "leaves a gap" if wanted else "is enough, so the package value is not the least"))
    print("%d passed, %d failed" % (len(cases) - failed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
