#!/usr/bin/env python3
"""Split the sign-off power check's per-instance table into parts.

Usage: python3 scripts/power_split.py INSTANCES.tsv [...]
       [--macro-mw fakeram7_128x64=2.0 --macro-mw fakeram_256x128=4.0]

INSTANCES.tsv is power/instances.tsv of a sign-off run's folder (the
power check, or make power-corners' runs). The parts are: memories (the
fakeram instances, plus the assumed power a memory that the locked
limits add, power.macro_mw, repeated here by --macro-mw), flops (DFF and
SDF cells), clock tree (clock gates and the tree's buffers, whose names
start with clkbuf or clkload) and combinational logic (every other cell;
taps and fillers draw nothing). Figures are in mW. A line that cannot be
read stops the script with an error.
"""

import argparse
import csv
import re
import sys


def part(instance, cell):
    if cell.startswith("fakeram"):
        return "memories"
    if re.match(r"(DFF|SDF)", cell):
        return "flops"
    if cell.startswith("ICG") or re.match(r"(clkbuf|clkload)", instance):
        return "clock tree"
    return "combinational"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--macro-mw", action="append", default=[],
                        help="CELL=MW, the assumed power of one memory")
    args = parser.parse_args()
    assumed = {"fakeram7_128x64": 2.0, "fakeram_256x128": 4.0}
    for item in args.macro_mw:
        cell, value = item.split("=")
        assumed[cell] = float(value)
    order = ["memories", "flops", "combinational", "clock tree"]
    for path in args.tables:
        sums = {name: [0.0, 0] for name in order}
        leakage = 0.0
        with open(path, newline="") as table:
            rows = csv.DictReader(table, delimiter="\t")
            for line, row in enumerate(rows, start=2):
                try:
                    total = float(row["total_w"])
                    leak = float(row["leakage_w"])
                    name = part(row["instance"], row["cell"])
                except (KeyError, TypeError, ValueError):
                    sys.exit(f"{path}:{line}: unreadable row {row}")
                if name == "memories":
                    if row["cell"] not in assumed:
                        sys.exit(f"{path}:{line}: no assumed power for {row['cell']}")
                    total += assumed[row["cell"]] * 1e-3
                sums[name][0] += total * 1e3
                sums[name][1] += 1
                leakage += leak * 1e3
        if sums["memories"][1] == 0:
            sys.exit(f"{path}: no memory instance found")
        print(path)
        for name in order:
            print(f"  {name:14s} {sums[name][0]:8.2f} mW  {sums[name][1]:7d} instances")
        total = sum(value[0] for value in sums.values())
        print(f"  {'total':14s} {total:8.2f} mW")
        print(f"  {'leakage':14s} {leakage:8.2f} mW")


if __name__ == "__main__":
    main()
