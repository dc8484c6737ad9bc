# ----------------------------------------------------------------------
# spef_subset.py: copy of a SPEF without the listed nets
# ----------------------------------------------------------------------
"""Writes a copy of a SPEF file that leaves out the nets named in a list,
one name to a line. Names are compared without their escape characters,
and the name map is kept whole."""

import argparse
import re
import sys

MAP_ENTRY = re.compile(r"^\*(\d+)\s+(\S+)")


def plain(name):
    return name.replace("\\", "")


def subset(spef_path, drop_path, out_path):
    with open(drop_path) as drop_file:
        drop = {plain(line.strip()) for line in drop_file if line.strip()}
    names = {}
    in_map = False
    skipping = False
    kept = 0
    dropped = 0
    with open(spef_path) as source, open(out_path, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map:
                match = MAP_ENTRY.match(line)
                if match:
                    names["*" + match.group(1)] = match.group(2)
                elif line.startswith("*"):
                    in_map = False

            if line.startswith("*D_NET"):
                key = line.split()[1]
                skipping = plain(names.get(key, key)) in drop
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                target.write(line)
            elif line.startswith("*END"):
                skipping = False
    return kept, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--drop", required=True, help="file of net names, one to a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    kept, dropped = subset(args.spef, args.drop, args.out)
    print(f"SPEF SUBSET {kept} nets kept, {dropped} left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
