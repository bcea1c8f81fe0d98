#!/usr/bin/env python3
"""Compare the worst slack of an ECO's sign-off with its start's, for the changed stage, the new flops and the rest."""

import argparse
import fnmatch
import os
import sys

CHECKS = [("func", "SS", "max", "setup"), ("shift", "SS", "max", "setup"),
          ("func", "FF", "min", "hold"), ("shift", "FF", "min", "hold")]


def read_slacks(run, mode, corner, side):
    """Each endpoint's worst slack in ps, with its startpoint, from a sign-off run's timing table."""
    path = os.path.join(run, "timing", mode, corner, "sta.tsv")
    if not os.path.exists(path):
        raise SystemExit(f"{path} is missing")
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) < 7:
                raise SystemExit(f"{path}: slack line not understood: {line.strip()}")
            slack = float(fields[4]) * 1000.0
            end, start = fields[5], fields[6]
            if end not in slacks or slack < slacks[end][0]:
                slacks[end] = (slack, start)
    if not slacks:
        raise SystemExit(f"{path}: no {side} slack")
    return slacks


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="the start level's sign-off folder")
    parser.add_argument("final", help="the ECO level's sign-off folder")
    parser.add_argument("--stage", default="u_score_buffer.score_data*/D", help="endpoints of the changed stage")
    parser.add_argument("--added", required=True, help="the ECO's added cells, one name a line")
    arguments = parser.parse_args()

    with open(arguments.added) as handle:
        added = {line.strip().replace("\\", "") for line in handle if line.strip()}
    if not added:
        raise SystemExit(f"{arguments.added}: no cell")

    def group(end, start):
        if fnmatch.fnmatchcase(end, arguments.stage):
            return "changed stage"
        if instance(end) in added or instance(start) in added:
            return "new flops"
        return "rest"

    print(f"{'mode':6} {'corner':6} {'check':6} {'group':14} {'start':>9} {'final':>9} {'change':>8}  final endpoint")
    for mode, corner, side, check in CHECKS:
        before = read_slacks(arguments.start, mode, corner, side)
        after = read_slacks(arguments.final, mode, corner, side)
        for name in ("changed stage", "new flops", "rest"):
            old = [slack for end, (slack, start) in before.items() if group(end, start) == name]
            new = [(slack, end) for end, (slack, start) in after.items() if group(end, start) == name]
            if not new:
                raise SystemExit(f"{mode} {corner}: no {name} endpoint in the final run")
            worst, end = min(new)
            first = f"{min(old):9.1f}" if old else f"{'-':>9}"
            change = f"{worst - min(old):8.1f}" if old else f"{'-':>8}"
            print(f"{mode:6} {corner:6} {check:6} {name:14} {first} {worst:9.1f} {change}  {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
