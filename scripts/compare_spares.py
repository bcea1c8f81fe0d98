#!/usr/bin/env python3
"""Compare the spare cells of a placed DEF with those of a reference DEF, island by island."""

import argparse
import fnmatch
import re
import sys

# cells of one island share the name's grid square, as in spare_x03_y01_nand2x1
ISLAND = re.compile(r"^(spare_x\d+_y\d+)_")


def spares(path, pattern):
    """Spare cells of a DEF: name -> (master, x, y) in microns."""
    cells = {}
    units = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = float(words[3])
            if words[:1] != ["COMPONENTS"]:
                continue
            for line in lines:
                words = line.split()
                if words[:1] == ["END"]:
                    break
                if words[:1] != ["-"] or not fnmatch.fnmatchcase(words[1].replace("\\", ""), pattern):
                    continue
                place = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
                if place is None:
                    cells[words[1]] = (words[2], None, None)
                else:
                    cells[words[1]] = (words[2], int(words[place + 2]) / units, int(words[place + 3]) / units)
    if units is None:
        sys.exit(f"{path}: no UNITS DISTANCE")
    return cells


def islands(cells):
    groups = {}
    for name, (master, x, y) in cells.items():
        match = ISLAND.match(name)
        if not match:
            sys.exit(f"spare cell {name} names no island")
        groups.setdefault(match.group(1), []).append((x, y))
    return {island: (sum(x for x, y in places) / len(places), sum(y for x, y in places) / len(places))
            for island, places in groups.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the DEF whose spares stand where they must")
    parser.add_argument("placed", help="the DEF to check")
    parser.add_argument("--pattern", default="spare_*")
    parser.add_argument("--island-limit", type=float, default=2.0,
                        help="largest move of an island's centre, um")
    parser.add_argument("--cell-limit", type=float, default=5.0, help="largest move of one cell, um")
    args = parser.parse_args()

    reference = spares(args.reference, args.pattern)
    placed = spares(args.placed, args.pattern)
    errors = []
    if not reference:
        errors.append(f"{args.reference} holds no spare cells")
    for name in sorted(set(reference) - set(placed)):
        errors.append(f"missing {name}")
    for name in sorted(set(placed) - set(reference)):
        errors.append(f"added {name}")

    moves = []
    for name in sorted(set(reference) & set(placed)):
        before, after = reference[name], placed[name]
        if before[0] != after[0]:
            errors.append(f"changed {name}: {before[0]} -> {after[0]}")
        elif after[1] is None:
            errors.append(f"unplaced {name}")
        else:
            move = abs(after[1] - before[1]) + abs(after[2] - before[2])
            moves.append(move)
            if move > args.cell_limit:
                errors.append(f"moved {name} by {move:.2f} um")

    island_moves = []
    common = [name for name in reference if name in placed and placed[name][1] is not None]
    if common:
        before = islands({name: reference[name] for name in common})
        after = islands({name: placed[name] for name in common})
        for island in sorted(before):
            move = abs(after[island][0] - before[island][0]) + abs(after[island][1] - before[island][1])
            island_moves.append(move)
            if move > args.island_limit:
                errors.append(f"moved island {island} by {move:.2f} um")

    print(f"{args.placed} against {args.reference}: {len(reference)} spare cells")
    if moves:
        moved = sum(1 for move in moves if move > 0)
        print(f"{moved} cells moved, by {max(moves):.2f} um at most and {sum(moves) / len(moves):.2f} um on average")
    if island_moves:
        print(f"{len(island_moves)} islands, centres moved by {max(island_moves):.2f} um at most")
    for line in errors:
        print(line)
    print("SPARE PLACEMENT FAIL" if errors else "SPARE PLACEMENT PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
