#!/usr/bin/env python3
"""Write copies of a DEF that each move one kept object, for the self-test of compare_placement.py."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

from compare_placement import PASSTHROUGH, block_masters, plain

# moves in database units, a few sites or tracks
STEP = 1080
PLACE = re.compile(r"(\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))")


def shift_place(line, dx, dy):
    match = PLACE.search(line)
    if not match:
        return None
    x, y = int(match.group(2)) + dx, int(match.group(3)) + dy
    return line[:match.start()] + f"{match.group(1)}{x} {y}{match.group(4)}" + line[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    macros = block_masters(args.lef)

    # the core is moved by its westmost row
    with open(args.def_file) as lines:
        rows = []
        for line in lines:
            if line.startswith("ROW "):
                rows.append(int(line.split()[3]))
            elif line.startswith("COMPONENTS"):
                break
    west = min(rows, default=None)

    cases = ["macro", "pin", "passthrough", "die", "core"]
    outputs = {case: open(args.out / f"{case}.def", "w") for case in cases}
    done = {}
    section = None
    signal_pin = False
    with open(args.def_file) as lines:
        for line in lines:
            words = line.split()
            changed = {}
            if words[:1] in (["COMPONENTS"], ["PINS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            elif words[:1] == ["DIEAREA"] and "die" not in done:
                points = re.findall(r"-?\d+", line)
                changed["die"] = line.replace(f"( {points[-2]} {points[-1]} )",
                                              f"( {int(points[-2]) + STEP} {points[-1]} )")
            elif words[:1] == ["ROW"] and "core" not in done and int(words[3]) == west:
                words[3] = str(west - 216)
                changed["core"] = " ".join(words) + "\n"
            elif section == "COMPONENTS" and words[:1] == ["-"]:
                name, master = plain(words[1]), words[2]
                if master in macros and "macro" not in done:
                    changed["macro"] = shift_place(line, STEP, 0)
                elif fnmatch.fnmatchcase(name, PASSTHROUGH) and "passthrough" not in done:
                    changed["passthrough"] = shift_place(line, 216, 0)
            elif section == "PINS" and words[:1] == ["-"]:
                signal_pin = "SIGNAL" in words
            if section == "PINS" and signal_pin and "pin" not in done and PLACE.search(line):
                changed["pin"] = shift_place(line, 144, 0)
            for case, output in outputs.items():
                if changed.get(case):
                    output.write(changed[case])
                    done[case] = line.strip()
                else:
                    output.write(line)
    for output in outputs.values():
        output.close()

    missing = [case for case in cases if case not in done]
    if missing:
        print(f"break_placement: nothing to move for {', '.join(missing)}")
        return 1
    for case in cases:
        print(f"{case}: moved {done[case][:100]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
