#!/usr/bin/env python3
"""The clock nets that an ECO gave new sinks, with the worst clock-pin slew at their sinks before and after."""

import argparse
import os
import sys

from check_feco import read_def


def pin_slews(run, mode, corner):
    """Clock-pin slew in ps of every register, from a sign-off run's timing table."""
    path = os.path.join(run, "timing", mode, corner, "sta.tsv")
    if not os.path.exists(path):
        raise SystemExit(f"{path} is missing")
    slews = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "register":
                if len(fields) < 8:
                    raise SystemExit(f"{path}: register line not understood: {line.strip()}")
                slews[fields[1]] = float(fields[6]) * 1000.0
    if not slews:
        raise SystemExit(f"{path}: no register line")
    return slews


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="the start level's sign-off folder")
    parser.add_argument("final", help="the ECO level's sign-off folder")
    parser.add_argument("--def", dest="layout", required=True, help="the ECO's final DEF")
    parser.add_argument("--added", required=True, help="the ECO's added cells, one name a line")
    parser.add_argument("--corner", default="TT")
    arguments = parser.parse_args()

    with open(arguments.added) as handle:
        added = {line.strip() for line in handle if line.strip()}
    _components, nets = read_def(arguments.layout)
    before = pin_slews(arguments.start, "func", arguments.corner)
    after = pin_slews(arguments.final, "func", arguments.corner)

    print(f"{'clock net':28} {'sinks':>5} {'new':>4} {'slew before':>12} {'slew after':>11}  ({arguments.corner}, ps)")
    found = 0
    for name, net in sorted(nets.items()):
        if not net["clock"]:
            continue
        sinks = [(inst.replace("\\", ""), pin) for inst, pin in net["pins"] if pin == "CLK"]
        new = [inst for inst, pin in net["pins"] if pin == "CLK" and inst in added]
        if not new:
            continue
        found += 1
        old = [before[f"{inst}/CLK"] for inst, _pin in sinks if f"{inst}/CLK" in before]
        now = [after[f"{inst}/CLK"] for inst, _pin in sinks if f"{inst}/CLK" in after]
        if len(now) != len(sinks) or not old:
            raise SystemExit(f"{name}: {len(sinks)} sinks, {len(now)} timed in the final run, {len(old)} before")
        print(f"{name:28} {len(sinks):5d} {len(new):4d} {max(old):12.1f} {max(now):11.1f}")
    if not found:
        raise SystemExit("no clock net has a new sink")
    return 0


if __name__ == "__main__":
    sys.exit(main())
