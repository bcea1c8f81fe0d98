#!/usr/bin/env python3
"""Write the design description of a patched copy of the sources, for its own sign-off."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the base design.json")
    parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    copy = os.path.normpath(args.copy)

    def moved(path):
        target = os.path.join(copy, path)
        if not os.path.exists(target):
            sys.exit(f"{target} is missing from the copy")
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    # The runs are the copy's list. Sign-off runs the bench from the project's root, so each run names
    # the copy's cases.
    with open(os.path.join(copy, "tb", "runs.txt")) as handle:
        runs = [line.strip() for line in handle if line.strip()]
    if not runs:
        sys.exit("the copy lists no runs")
    bench["plusargs"] = [f"{run} +cases={os.path.join(copy, 'tests', 'cases')}" for run in runs]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
