"""Writes the design description of release 1.2's patched copy.

Generated file: design.json of the patched copy (build/rev1, or the speed
grade's own copy), from design.json. Every source, bench file, case folder and
the model are taken from the copy (paths from the project's root, as sign-off
reads them); the specification and the flow settings stay the project's.
--period PORT=NS gives a clock another period, which the bench then runs at.
"""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("out")
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS")
    args = parser.parse_args()
    source, copy, out = args.source, args.copy, args.out
    with open(source) as file:
        design = json.load(file)

    for given in args.period:
        port, _, period = given.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not period:
            sys.exit(f"rev1_design.py: --period {given} names no clock of {source}")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)

    def moved(path):
        moved_path = os.path.join(copy, path)
        if not os.path.exists(moved_path):
            sys.exit(f"rev1_design.py: {moved_path} is missing from the patched copy")
        return moved_path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
    design["model"] = moved(design["model"])
    with open(out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
