#!/usr/bin/env python3
"""Copy a timing model with the arcs of one pin and one timing type moved by a number of ps."""

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True, help="for example setup_rising or rising_edge")
    parser.add_argument("--shift", type=float, required=True, help="ps added to every delay or constraint")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.liberty) as handle:
        lines = handle.readlines()
    pin = None
    group = []
    moved = 0
    in_values = False
    output = []
    for line in lines:
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        if line.strip().startswith("timing()"):
            group = []
        match = TIMING_TYPE.match(line)
        if match:
            group.append(match.group(1))
        if pin == args.pin and args.timing_type in group and TABLE.match(line):
            in_values = True
        if in_values and "values" in line or in_values and line.lstrip().startswith('"'):
            head, _, tail = line.partition("(") if "values" in line else ("", "", line)
            tail = NUMBER.sub(lambda number: f"{float(number.group(0)) + args.shift:.2f}", tail)
            line = f"{head}({tail}" if head else tail
            moved += 1
        if in_values and line.rstrip().endswith("}"):
            in_values = False
        output.append(line)
    if moved == 0:
        sys.exit(f"error: {args.liberty} has no {args.timing_type} table on {args.pin}")
    with open(args.out, "w") as handle:
        handle.writelines(output)
    print(f"{args.out}: {args.timing_type} of {args.pin} moved by {args.shift:+g} ps ({moved} table rows)")


if __name__ == "__main__":
    main()
