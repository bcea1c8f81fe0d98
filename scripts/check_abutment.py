#!/usr/bin/env python3
"""Check setup at the slow corner and hold at the fast one on every pass-through path of two abutted blocks."""

import argparse
import csv
import sys


def read_slacks(path, column):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"error: {path}: {error.strerror}")
    slacks = {}
    for number, row in enumerate(rows, 2):
        try:
            slacks[row["pin"]] = float(row[column])
        except (KeyError, TypeError, ValueError):
            sys.exit(f"error: {path}:{number}: no {column} slack")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="slacks at the slow corner")
    parser.add_argument("--hold", required=True, help="slacks at the fast corner")
    parser.add_argument("--paths", type=int, required=True, help="pass-through bits, valid included")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    setup = read_slacks(args.setup, "setup")
    hold = read_slacks(args.hold, "hold")
    faults = []
    if set(setup) != set(hold):
        faults.append(f"the two corners time different pins: {sorted(set(setup) ^ set(hold))[:5]}")
    for name, slacks in (("setup", setup), ("hold", hold)):
        if len(slacks) != args.paths:
            faults.append(f"{name}: {len(slacks)} paths, {args.paths} expected")
        failing = sorted((slack, pin) for pin, slack in slacks.items() if slack < 0)
        for slack, pin in failing[:10]:
            faults.append(f"{name} {pin}: {slack:.2f} ps")
        if slacks:
            slack, pin = min((slack, pin) for pin, slack in slacks.items())
            print(f"{args.label}: {name} on {len(slacks)} paths, worst {slack:.2f} ps at {pin}, "
                  f"{len(failing)} negative")
    for fault in faults:
        print(f"{args.label}: {fault}")
    if faults:
        print(f"ABUTMENT FAIL {args.label}")
        sys.exit(1)
    print(f"ABUTMENT PASS {args.label}")


if __name__ == "__main__":
    main()
