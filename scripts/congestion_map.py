#!/usr/bin/env python3
"""Draw the global router's over-capacity gcells over the macros and fences of a placed layout."""

import argparse
import os
import re
import subprocess
import sys

from check_floorplan import box_of, read_def, read_lefs

SCALE = 4.0


def read_report(path):
    """Over-capacity gcells as (box, excess tracks) from a congestion report."""
    cells = []
    excess = None
    with open(path) as report:
        for line in report:
            found = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
            if found:
                excess = int(found.group(3))
                continue
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found:
                if excess is None:
                    raise SystemExit(f"FAIL congestion map: a gcell without its figures in {path}")
                cells.append((tuple(float(v) for v in found.groups()), excess))
                excess = None
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed layout (DEF)")
    parser.add_argument("--report", required=True, help="the global router's congestion report")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="picture (PNG)")
    args = parser.parse_args()

    for path in [args.layout, args.report] + args.lef:
        if not os.path.isfile(path):
            raise SystemExit(f"FAIL congestion map: {path} does not exist")
    masters = read_lefs(args.lef)
    design = read_def(args.layout, ("COMPONENTS",))
    cells = read_report(args.report)
    die = design["die"]
    height = die[3] - die[1]

    def point(x, y):
        return f"{(x - die[0]) * SCALE:.1f},{(height - (y - die[1])) * SCALE:.1f}"

    draw = ["fill white stroke black stroke-width 1",
            f"rectangle {point(die[0], die[3])} {point(die[2], die[1])}",
            "fill '#b0b0b0' stroke '#606060'"]
    for component in design["components"].values():
        if masters[component["master"]]["class"] == "BLOCK" and component["x"] is not None:
            box = box_of(component, masters)
            draw.append(f"rectangle {point(box[0], box[3])} {point(box[2], box[1])}")
    draw.append("fill none stroke '#2060c0' stroke-width 2")
    for region in design["regions"].values():
        for box in region["boxes"]:
            draw.append(f"rectangle {point(box[0], box[3])} {point(box[2], box[1])}")
    draw.append("stroke none")
    # one track over is orange, three or more red
    for box, excess in cells:
        colour = "'#ff9900'" if excess < 3 else "'#e00000'"
        draw.append(f"fill {colour} rectangle {point(box[0], box[3])} {point(box[2], box[1])}")
    size = f"{int((die[2] - die[0]) * SCALE) + 1}x{int(height * SCALE) + 1}"
    result = subprocess.run(["convert", "-size", size, "xc:white", "-draw", " ".join(draw), args.out],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(args.out):
        raise SystemExit(f"FAIL congestion map: convert: {result.stderr.strip()}")
    print(f"congestion map: {len(cells)} gcells over capacity by {sum(e for _, e in cells)} tracks, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
