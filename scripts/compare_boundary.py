#!/usr/bin/env python3
"""Compare the timing model's worst slack at every port with the flat netlist's, per check."""

import argparse
import csv
import sys

CHECKS = ("setup", "hold")


def read_table(path, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"error: {path}: {error.strerror}")
    if not rows or any(column not in rows[0] for column in columns):
        sys.exit(f"error: {path} has no rows with the columns {', '.join(columns)}")
    return rows


def read_slacks(path):
    """{port: (direction, clock, {check: slack in ps or None})}; a port without a path reads 'none'."""
    slacks = {}
    for number, row in enumerate(read_table(path, ("port", "direction", "clock") + CHECKS), 2):
        try:
            figures = {check: None if row[check] == "none" else float(row[check]) for check in CHECKS}
        except (TypeError, ValueError):
            sys.exit(f"error: {path}:{number}: unreadable row")
        slacks[row["port"]] = (row["direction"], row["clock"], figures)
    return slacks


def read_spreads(path):
    """{clock: late minus early clock arrival at its reference register, ps}."""
    spreads = {}
    for number, row in enumerate(read_table(path, ("clock", "late", "early")), 2):
        try:
            spreads[row["clock"]] = float(row["late"]) - float(row["early"])
        except (TypeError, ValueError):
            sys.exit(f"error: {path}:{number}: unreadable row")
    return spreads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flat", help="port slacks of the flat netlist with its parasitics")
    parser.add_argument("model", help="port slacks of the timing model in its wrapper")
    parser.add_argument("--references", required=True, help="clock arrival at the reference registers, flat")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, ps")
    parser.add_argument("--skip", default="", help="ports left out of the comparison, comma separated")
    parser.add_argument("--label", default="", help="level and corner, for the report")
    args = parser.parse_args()

    flat = read_slacks(args.flat)
    model = read_slacks(args.model)
    spreads = read_spreads(args.references)
    skipped = {port for port in args.skip.split(",") if port}
    faults = []
    for port in sorted(set(flat) - set(model)):
        faults.append(f"{port}: missing in the model")
    for port in sorted(set(model) - set(flat)):
        faults.append(f"{port}: missing in the flat netlist")
    for port in sorted(skipped - (set(flat) & set(model))):
        faults.append(f"{port}: skipped but not on both sides")

    differences = []
    for port in sorted((set(flat) & set(model)) - skipped):
        direction, clock, flat_slacks = flat[port]
        model_direction, model_clock, model_slacks = model[port]
        if (direction, clock) != (model_direction, model_clock):
            faults.append(f"{port}: {direction} on {clock} in the flat netlist, "
                          f"{model_direction} on {model_clock} in the model")
            continue
        # At an output the flat timing credits the clock path that the launching register shares with
        # the reference register, which the model cannot see. That credit is at most the reference's
        # late minus early arrival, so the model may be that much more pessimistic there.
        low = -args.tolerance
        if direction == "output" and clock != "none":
            if clock not in spreads:
                faults.append(f"{port}: no reference arrival for {clock}")
                continue
            low -= spreads[clock]
        for check in CHECKS:
            flat_slack, model_slack = flat_slacks[check], model_slacks[check]
            if flat_slack is None and model_slack is None:
                continue
            if flat_slack is None or model_slack is None:
                side = "model" if model_slack is None else "flat netlist"
                faults.append(f"{port} {check}: no path in the {side}")
                continue
            difference = model_slack - flat_slack
            differences.append((port, direction, check, flat_slack, model_slack, difference))
            if not low <= difference <= args.tolerance:
                faults.append(f"{port} {check}: flat {flat_slack:.2f}, model {model_slack:.2f} ps, "
                              f"{difference:+.2f} ps outside {low:+.2f} to {args.tolerance:+.2f}")

    label = f"{args.label}: " if args.label else ""
    for check in CHECKS:
        for direction in ("input", "output"):
            group = [entry for entry in differences if entry[1] == direction and entry[2] == check]
            if not group:
                continue
            print(f"{label}{direction} {check}: {len(group)} ports, model minus flat "
                  f"{min(entry[5] for entry in group):+.2f} to {max(entry[5] for entry in group):+.2f} ps, "
                  f"worst slack flat {min(entry[3] for entry in group):.2f}, "
                  f"model {min(entry[4] for entry in group):.2f} ps")
    for port in sorted(skipped & set(flat) & set(model)):
        print(f"{label}{port} not compared: setup flat {flat[port][2]['setup']}, model {model[port][2]['setup']} ps")
    for fault in faults[:30]:
        print(f"{label}{fault}")
    if len(faults) > 30:
        print(f"{label}... {len(faults) - 30} more")
    if faults or not differences:
        print(f"MODEL FAIL {args.label}: {len(faults)} faults in {len(differences)} compared slacks")
        sys.exit(1)
    print(f"MODEL PASS {args.label}: {len(differences)} slacks within tolerance")


if __name__ == "__main__":
    main()
