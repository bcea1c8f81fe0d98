#!/usr/bin/env python3
"""Compare an ECO's DEF with the DEF it started from: macros, pins, pass-through stages, die and core."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

PASSTHROUGH = "u_passthrough.*"


def block_masters(lefs):
    """Masters of CLASS BLOCK in the LEF files."""
    masters = set()
    for path in lefs:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["CLASS"] and name and words[1] == "BLOCK":
                masters.add(name)
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                name = None
    return masters


def plain(name):
    return name.replace("\\", "")


def statements(lines):
    """Statements of a DEF section, each the words from its '-' up to its ';'."""
    words = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            return
        if stripped.startswith("- ") and words:
            raise ValueError(f"statement without ';' before: {stripped[:60]}")
        words.extend(stripped.split())
        if words and words[-1] == ";":
            yield words
            words = []


def placement(words):
    """Place and orientation of a component or pin, or None. A change of status alone is no move."""
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            return (int(words[index + 2]), int(words[index + 3]), words[index + 5])
    return None


def read_def(path, macros, pattern):
    design = {"die": None, "rows": [], "macros": {}, "passthrough": {}, "pins": {}}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                design["die"] = tuple(int(word) for word in words if re.fullmatch(r"-?\d+", word))
            elif words[0] == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x, step_y = int(words[11]), int(words[12])
                design["rows"].append((x, y, x + count_x * step_x, y + max(count_y - 1, 0) * step_y))
            elif words[0] == "COMPONENTS":
                for statement in statements(lines):
                    name, master = plain(statement[1]), statement[2]
                    if master in macros:
                        design["macros"][name] = (master, placement(statement))
                    elif fnmatch.fnmatchcase(name, pattern):
                        design["passthrough"][name] = (master, placement(statement))
            elif words[0] == "PINS":
                for statement in statements(lines):
                    start = next((index for index, word in enumerate(statement) if word in ("PORT", "LAYER")), len(statement))
                    design["pins"][plain(statement[1])] = " ".join(statement[start:-1])
    return design


def core_outline(rows):
    if not rows:
        return None
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))


def compare(kind, before, after, show):
    """Lines for every item of a kind that moved, vanished or appeared."""
    lines = []
    for name in sorted(before):
        if name not in after:
            lines.append(f"removed {kind} {name}")
        elif before[name] != after[name]:
            change = "resized" if kind != "pin" and before[name][1] == after[name][1] else "moved"
            lines.append(f"{change} {kind} {name}: {show(before[name])} -> {show(after[name])}")
    for name in sorted(set(after) - set(before)):
        if kind == "pin":
            lines.append(f"added {kind} {name}")
    return lines


def show_cell(cell):
    master, place = cell
    if place is None:
        return f"{master} unplaced"
    x, y, orient = place
    return f"{master} ({x} {y}) {orient}"


def show_pin(shapes):
    place = placement(shapes.split())
    count = shapes.split().count("LAYER") + shapes.split().count("POLYGON")
    if place is None:
        return f"unplaced, {count} shapes"
    x, y, orient = place
    return f"({x} {y}) {orient}, {count} shapes"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", type=Path)
    parser.add_argument("final", type=Path)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files; their CLASS BLOCK masters are the macros")
    parser.add_argument("--passthrough", default=PASSTHROUGH, help="instance names of the pass-through stages")
    args = parser.parse_args()

    macros = block_masters(args.lef)
    start = read_def(args.start, macros, args.passthrough)
    final = read_def(args.final, macros, args.passthrough)

    errors = []
    if not macros:
        errors.append("error: the LEF files hold no macro")
    for kind in ("macros", "passthrough", "pins", "rows"):
        if not start[kind]:
            errors.append(f"error: {args.start} has no {kind}")
    if start["die"] is None:
        errors.append(f"error: {args.start} has no DIEAREA")

    moved = []
    moved += compare("macro", start["macros"], final["macros"], show_cell)
    moved += compare("pass-through cell", start["passthrough"], final["passthrough"], show_cell)
    moved += compare("pin", start["pins"], final["pins"], show_pin)
    if start["die"] != final["die"]:
        moved.append(f"moved die: {start['die']} -> {final['die']}")
    if core_outline(start["rows"]) != core_outline(final["rows"]):
        moved.append(f"moved core: {core_outline(start['rows'])} -> {core_outline(final['rows'])}")

    print(f"{args.final} against {args.start}: {len(start['macros'])} macros, {len(start['passthrough'])} "
          f"pass-through cells, {len(start['pins'])} pins, die {start['die']}, core {core_outline(start['rows'])}")
    for line in errors + moved:
        print(line)
    verdict = "PLACEMENT FAIL" if errors or moved else "PLACEMENT PASS"
    print(verdict)
    return 1 if errors or moved else 0


if __name__ == "__main__":
    sys.exit(main())
