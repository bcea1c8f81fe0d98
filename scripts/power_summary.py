#!/usr/bin/env python3
"""Sum the per-instance power of sign-off runs into standard cells and macros, in mW."""

import argparse
import csv
import sys
from pathlib import Path

COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")


def summary(path):
    sums = {"cells": dict.fromkeys(COLUMNS, 0.0), "macros": dict.fromkeys(COLUMNS, 0.0)}
    count = 0
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            group = "macros" if row["cell"].startswith("fakeram") else "cells"
            for column in COLUMNS:
                sums[group][column] += float(row[column])
            count += 1
    if count == 0:
        sys.exit(f"{path}: no instances")
    return sums


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off output folders")
    args = parser.parse_args()

    print("run                              group    internal  switching  leakage    total")
    for run in args.runs:
        sums = summary(run / "power" / "instances.tsv")
        for group in ("cells", "macros"):
            values = [1e3 * sums[group][column] for column in COLUMNS]
            print(f"{run.name:32} {group:7} " + " ".join(f"{value:9.3f}" for value in values))


if __name__ == "__main__":
    main()
