#!/usr/bin/env python3
"""Worst setup and hold slack by capturing clock, from the path tables of a sign-off run."""

import argparse
import collections
import sys
from pathlib import Path


def read_table(path):
    sinks = {}
    slacks = []
    outputs = {}  # ports by the clock of their delay
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sink":
            sinks[fields[2].rsplit("/", 1)[0]] = fields[1]
        elif fields[0] == "slack":
            slacks.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6] if len(fields) > 6 else ""))
        elif fields[0] == "sdc" and fields[1] in ("set_output_delay", "set_input_delay"):
            clock = next((field.split(":", 1)[1] for field in fields if field.startswith("clocks:")), None)
            port = next((field.split(":", 1)[1] for field in fields if field.startswith("ports:")), None)
            if clock and port:
                outputs[port] = clock
    return sinks, slacks, outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the sign-off run's folder")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    arguments = parser.parse_args()

    rows = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = Path(arguments.run) / "timing" / mode / corner / "sta.tsv"
            if not path.is_file():
                sys.exit(f"error: {path} is missing")
            sinks, slacks, outputs = read_table(path)
            if not slacks:
                sys.exit(f"error: no slack lines in {path}")
            worst = collections.defaultdict(lambda: (float("inf"), ""))
            for side, kind, slack, end, start in slacks:
                if kind not in ("setup", "hold"):
                    continue
                clock = sinks.get(end.rsplit("/", 1)[0]) or outputs.get(end)
                # clock-gate enables and SRAM inputs are checked against the clock that launches into them
                if clock is None:
                    clock = sinks.get(start.rsplit("/", 1)[0]) or outputs.get(start)
                if clock is None:
                    sys.exit(f"error: no clock found for the end {end} in {path}")
                if slack < worst[(kind, clock)][0]:
                    worst[(kind, clock)] = (slack, f"{start} to {end}")
            for (kind, clock), (slack, path_name) in sorted(worst.items()):
                rows.append(f"{mode}\t{corner}\t{kind}\t{clock}\t{1000 * slack:+.1f} ps\t{path_name}")
    print("\n".join(rows))


if __name__ == "__main__":
    main()
