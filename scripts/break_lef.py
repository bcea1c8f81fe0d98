#!/usr/bin/env python3
"""Write broken copies of a block LEF, one rule of the compact outline broken in each, with the verdict line
that each copy must give."""

import argparse
import os
import re
import sys

SOUTH = re.compile(r"^(prm_.*|fab_clk|fab_rst_n)$")


def pins(lines):
    """Line ranges of each PIN block by name, in file order."""
    found = {}
    start = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            start, name = number, words[1]
        elif start is not None and words == ["END", name]:
            found[name] = (start, number + 1)
            start = None
    return found


def move(lines, span, dx=0.0, dy=0.0, layer=None):
    """Shift the rectangles of one pin, or put them on another layer."""
    out = list(lines)
    for number in range(*span):
        words = out[number].split()
        if words[:1] == ["RECT"]:
            values = [float(v) for v in words[1:5]]
            values = [values[0] + dx, values[1] + dy, values[2] + dx, values[3] + dy]
            indent = out[number][:len(out[number]) - len(out[number].lstrip())]
            out[number] = indent + "RECT  " + " ".join(f"{v:.3f}" for v in values) + " ;\n"
        elif layer and words[:1] == ["LAYER"]:
            out[number] = out[number].replace(words[1], layer)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("out")
    args = parser.parse_args()
    with open(args.lef) as handle:
        lines = handle.readlines()
    spans = pins(lines)
    for name in ("pt_in_data[7]", "frm_data[0]", "frm_data[1]", "prm_data[10]"):
        if name not in spans:
            sys.exit(f"error: {args.lef} has no pin {name}")
    cases = {}

    cases["pt_height"] = (move(lines, spans["pt_in_data[7]"], dy=0.576), r"pt_in_data\[7\]: at y")

    shifted = list(lines)
    for name, span in spans.items():
        if SOUTH.match(name):
            shifted = move(shifted, span, dx=0.960)
    cases["south_centre"] = (shifted, "south row: centred at")

    cases["south_pitch"] = (move(lines, spans["prm_data[10]"], dx=0.048), "um from its neighbour")

    first, second = spans["frm_data[0]"], spans["frm_data[1]"]
    swapped = lines[:first[0]] + lines[second[0]:second[1]] + lines[first[1]:second[0]] \
        + lines[first[0]:first[1]] + lines[second[1]:]
    cases["order"] = (swapped, "names or order differ")

    cases["edge"] = (move(lines, spans["frm_data[0]"], dy=-1.0), r"frm_data\[0\]: not on the north edge")

    cases["layer"] = (move(lines, spans["frm_data[1]"], layer="M7"), r"frm_data\[1\]: on M7")

    resized = [re.sub(r"^(\s*SIZE\s+)([\d.]+)", lambda m: m.group(1) + f"{float(m.group(2)) + 0.054:.3f}", line)
               for line in lines]
    cases["size"] = (resized, "outline: size")

    os.makedirs(args.out, exist_ok=True)
    for case, (text, expect) in cases.items():
        if sum(a != b for a, b in zip(text, lines)) == 0 and len(text) == len(lines) and text == lines:
            sys.exit(f"error: case {case} changed nothing")
        with open(os.path.join(args.out, f"{case}.lef"), "w") as handle:
            handle.writelines(text)
        with open(os.path.join(args.out, f"{case}.expect"), "w") as handle:
            handle.write(expect + "\n")
    with open(os.path.join(args.out, "cases.txt"), "w") as handle:
        handle.write("\n".join(cases) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
