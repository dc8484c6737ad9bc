#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_design.py: design description of a patched copy
# ----------------------------------------------------------------------
"""Writes the patched copy's design.json with its RTL and bench paths
counted from the project's root, for the ECO's sign-off configuration."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(os.path.join(arguments.copy, "design.json")) as source:
        design = json.load(source)

    def moved(path):
        copied = os.path.join(arguments.copy, path)
        if not os.path.exists(copied):
            raise SystemExit(f"eco_design: {copied} is missing from the patched copy")
        return copied

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    with open(arguments.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
