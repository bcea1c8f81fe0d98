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
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                        help="a clock's period in the copy, given again for each clock")
    parser.add_argument("--plusarg", action="append", default=[], help="added to every run of the bench")
    parser.add_argument("--sdc", help="the copy's functional constraints")
    parser.add_argument("--add-file", action="append", default=[], metavar="PATH",
                        help="a source file of the copy's own, in the copy's folder, added in name order")
    parser.add_argument("--macro", action="append", default=[], help="a macro of the copy's own")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    copy = os.path.normpath(args.copy)

    def moved(path):
        target = os.path.join(copy, path)
        if not os.path.exists(target):
            sys.exit(f"{target} is missing from the copy")
        return target

    files = [moved(path) for path in design["files"]]
    for path in args.add_file:
        added = moved(path)
        if added in files:
            sys.exit(f"{added} is already a source")
        files.append(added)
    # the package first, the rest in name order, as the base lists them
    design["files"] = files[:1] + sorted(files[1:]) if args.add_file else files
    for macro in args.macro:
        if macro in design["macros"]:
            sys.exit(f"{macro} is already a macro")
        design["macros"].append(macro)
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
    extra = "".join(f" {plusarg}" for plusarg in args.plusarg)
    bench["plusargs"] = [f"{run} +cases={os.path.join(copy, 'tests', 'cases')}{extra}" for run in runs]

    periods = {}
    for setting in args.period:
        port, _, value = setting.partition("=")
        periods[port] = float(value)
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = clock["target_ns"] = periods.pop(clock["port"])
    if periods:
        sys.exit(f"no such clock: {', '.join(periods)}")
    if args.sdc:
        if not os.path.exists(args.sdc):
            sys.exit(f"{args.sdc} is missing")
        design["flow"]["sdc"] = [args.sdc]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
