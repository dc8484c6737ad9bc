#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_slack_lists.py: slack differences between OpenSTA end reports
# ----------------------------------------------------------------------
"""Usage: python3 scripts/compare_slack_lists.py REFERENCE.txt OTHER.txt [...]

Reads OpenSTA end reports (report_checks -format end), as written by
scripts/probe_estimate_gap.tcl, and prints for each OTHER list the slack
minus the reference slack over the endpoints that fail in the reference:
count, mean, median, 10th and 90th percentile in ps. An endpoint that a
list lacks is counted and named, and a list with no parsed line fails."""

import statistics
import sys


def load(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) >= 5 and fields[-1] in ("(MET)", "(VIOLATED)"):
                slacks[fields[0]] = float(fields[-2])
    if not slacks:
        sys.exit(f"no endpoint line parsed in {path}")
    return slacks


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    reference = load(argv[1])
    failing = [name for name, slack in reference.items() if slack < 0]
    if not failing:
        sys.exit(f"no failing endpoint in {argv[1]}")
    for path in argv[2:]:
        other = load(path)
        missing = [name for name in failing if name not in other]
        diffs = sorted(other[name] - reference[name] for name in failing if name in other)
        print(f"{path}: {len(diffs)} of {len(failing)} failing endpoints, minus reference: "
              f"mean {statistics.mean(diffs):.1f}, median {statistics.median(diffs):.1f}, "
              f"10% {diffs[len(diffs) // 10]:.1f}, 90% {diffs[9 * len(diffs) // 10]:.1f} ps; "
              f"{len(missing)} missing{': ' + ' '.join(missing[:5]) if missing else ''}")


if __name__ == "__main__":
    main(sys.argv)
