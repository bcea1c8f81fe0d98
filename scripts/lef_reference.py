#!/usr/bin/env python3
"""Write a block LEF's outline and pins as plain text, or compare them with a reference text."""

import argparse
import difflib
import sys

MACRO_WORDS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"}
PIN_WORDS = {"DIRECTION", "USE", "SHAPE"}


class LefError(Exception):
    pass


def statements(path):
    """(line number, words) of each statement; a statement ends at ';' or is a bare keyword line."""
    try:
        with open(path) as handle:
            text = handle.readlines()
    except OSError as error:
        raise LefError(f"{path}: {error.strerror}")
    for number, line in enumerate(text, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        for part in line.split(";"):
            words = part.split()
            if words:
                yield number, words


def read_lef(path):
    """Outline lines and pins, each pin a list of lines, in the order of the file."""
    macro = None
    outline = []
    pins = []
    pin = None
    in_port = False
    layer = None
    in_obstruction = False
    for number, words in statements(path):
        where = f"{path}:{number}"
        keyword = words[0]
        if in_obstruction:
            if words == ["END"]:
                in_obstruction = False
            continue
        if macro is None:
            if keyword == "MACRO":
                if len(words) != 2:
                    raise LefError(f"{where}: MACRO without one name")
                macro = words[1]
                outline.append(f"macro {macro}")
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                if keyword == "DATABASE":
                    outline.append("units " + " ".join(words[1:]))
            else:
                raise LefError(f"{where}: '{keyword}' before the macro")
            continue
        if pin is None:
            if keyword in MACRO_WORDS:
                outline.append(" ".join([keyword.lower()] + words[1:]))
            elif keyword == "PIN":
                if len(words) != 2:
                    raise LefError(f"{where}: PIN without one name")
                pin = {"name": words[1], "lines": []}
            elif keyword == "OBS":
                in_obstruction = True
            elif words == ["END", macro]:
                return outline, pins
            else:
                raise LefError(f"{where}: '{' '.join(words)}' is not read in a macro")
            continue
        if in_port:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None or len(words) != 5:
                    raise LefError(f"{where}: rectangle without a layer or four coordinates")
                pin["lines"].append(f"  rect {layer} " + " ".join(f"{float(value):.3f}" for value in words[1:]))
            elif words == ["END"]:
                in_port = False
            else:
                raise LefError(f"{where}: '{keyword}' is not read in a port")
            continue
        if keyword in PIN_WORDS:
            pin["lines"].append(f"  {keyword.lower()} {' '.join(words[1:])}")
        elif keyword == "PORT":
            in_port = True
            layer = None
            pin["lines"].append("  port")
        elif words == ["END", pin["name"]]:
            pins.append(pin)
            pin = None
        else:
            raise LefError(f"{where}: '{' '.join(words)}' is not read in pin {pin['name']}")
    raise LefError(f"{path}: the file ends inside {'pin ' + pin['name'] if pin else 'the macro' if macro else 'no macro'}")


def reference_text(path):
    outline, pins = read_lef(path)
    if not pins:
        raise LefError(f"{path}: the macro has no pins")
    lines = list(outline)
    for order, pin in enumerate(pins, 1):
        lines.append(f"pin {order} {pin['name']}")
        lines.extend(pin["lines"])
    return lines


def owner(lines, index):
    """The pin line at or above a line, or the outline."""
    for line in reversed(lines[:index + 1]):
        if line.startswith("pin "):
            return line
    return "outline"


def changed_parts(reference, lines):
    names = []
    matcher = difflib.SequenceMatcher(None, reference, lines, autojunk=False)
    for tag, first, last, new_first, new_last in matcher.get_opcodes():
        if tag == "equal":
            continue
        for name in ([owner(reference, index) for index in range(first, last)]
                     + [owner(lines, index) for index in range(new_first, new_last)]):
            if name not in names:
                names.append(name)
    return names


def parse_text(lines):
    """Outline words and pins (name, property lines, rectangles) of a reference text."""
    outline = {}
    pins = []
    for line in lines:
        words = line.split()
        if line.startswith("pin "):
            pins.append({"name": words[2], "lines": [], "rects": []})
        elif not pins:
            outline[words[0]] = words[1:]
        elif words[0] == "rect":
            pins[-1]["rects"].append((words[1],) + tuple(float(value) for value in words[2:]))
        else:
            pins[-1]["lines"].append(line)
    return outline, pins


def edge_of(rect, width, height):
    distance = {"west": rect[1], "south": rect[2], "east": width - rect[3], "north": height - rect[4]}
    return min(distance, key=distance.get)


def compare_compact(reference, lines, die, tolerance):
    """Release 1.0's pins on a smaller outline: order, edges, layers, shapes and properties as the reference,
    west and east pins at its heights, the south row at its pitch centred on the edge, and the given die."""
    faults = []
    ref_outline, ref_pins = parse_text(reference)
    outline, pins = parse_text(lines)
    for word in ref_outline:
        if word != "size" and outline.get(word) != ref_outline[word]:
            faults.append(f"outline: {word} {' '.join(outline.get(word, ['missing']))}")
    try:
        width, height = float(outline["size"][0]), float(outline["size"][2])
        ref_width, ref_height = float(ref_outline["size"][0]), float(ref_outline["size"][2])
    except (KeyError, IndexError, ValueError):
        return ["outline: no size"]
    if abs(width - die[0]) > 1e-3 or abs(height - die[1]) > 1e-3:
        faults.append(f"outline: size {width} by {height}, the floorplan's die is {die[0]} by {die[1]}")
    if [pin["name"] for pin in pins] != [pin["name"] for pin in ref_pins]:
        return faults + ["pins: names or order differ from the reference"]
    south = []
    north = []
    for order, (ref, pin) in enumerate(zip(ref_pins, pins), 1):
        label = f"pin {order} {pin['name']}"
        if pin["lines"] != ref["lines"]:
            faults.append(f"{label}: properties differ")
        if len(pin["rects"]) == 0:
            faults.append(f"{label}: no shape")
            continue
        if any(line.split()[-1] in ("POWER", "GROUND") for line in ref["lines"] if line.split()[0] == "use"):
            layers = {rect[0] for rect in ref["rects"]}
            if {rect[0] for rect in pin["rects"]} != layers or any(
                    rect[1] < -1e-3 or rect[2] < -1e-3 or rect[3] > width + 1e-3 or rect[4] > height + 1e-3
                    for rect in pin["rects"]):
                faults.append(f"{label}: supply shapes off {sorted(layers)} or outside the die")
            continue
        if len(pin["rects"]) != 1 or len(ref["rects"]) != 1:
            faults.append(f"{label}: {len(pin['rects'])} shapes, the reference has {len(ref['rects'])}")
            continue
        rect, ref_rect = pin["rects"][0], ref["rects"][0]
        edge = edge_of(ref_rect, ref_width, ref_height)
        if rect[0] != ref_rect[0]:
            faults.append(f"{label}: on {rect[0]}, the reference on {ref_rect[0]}")
        if (abs((rect[3] - rect[1]) - (ref_rect[3] - ref_rect[1])) > 1e-3
                or abs((rect[4] - rect[2]) - (ref_rect[4] - ref_rect[2])) > 1e-3):
            faults.append(f"{label}: shape differs from the reference's")
        if edge_of(rect, width, height) != edge or min(rect[1], rect[2], width - rect[3], height - rect[4]) > 1e-3:
            faults.append(f"{label}: not on the {edge} edge")
        if edge in ("west", "east") and (abs(rect[2] - ref_rect[2]) > 1e-3 or abs(rect[4] - ref_rect[4]) > 1e-3):
            faults.append(f"{label}: at y {rect[2]:.3f}, the reference at {ref_rect[2]:.3f}")
        if edge == "south":
            south.append((ref_rect[1], rect[1], label))
        if edge == "north":
            north.append((ref_rect[1], rect[1], label))
    for name, row in (("south", south), ("north", north)):
        order = [label for _, _, label in sorted(row, key=lambda item: item[1])]
        if order != [label for _, _, label in sorted(row)]:
            faults.append(f"{name} pins out of the reference's order")
    if south:
        steps = [(b[0] - a[0], b[1] - a[1], b[2]) for a, b in zip(sorted(south), sorted(south)[1:])]
        for ref_step, step, label in steps:
            if abs(step - ref_step) > 1e-3:
                faults.append(f"south row: {label} {step:.3f} um from its neighbour, the reference {ref_step:.3f} um")
                break
        middle = (min(x for _, x, _ in south) + max(x for _, x, _ in south)) / 2
        if abs(middle - width / 2) > tolerance:
            faults.append(f"south row: centred at {middle:.3f} um, the die's centre is {width / 2:.3f} um")
    return faults


def def_die(path):
    """Die width and height of a DEF, in microns."""
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"] and units:
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                return (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
    raise LefError(f"{path}: no die area")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--source", help="what the header names as the LEF's origin (default: the path)")
    parser.add_argument("--out", help="write the reference text here")
    parser.add_argument("--compare", help="reference text that the LEF must equal, obstructions aside")
    parser.add_argument("--rules", choices=["same", "compact"], default="same",
                        help="compact: the reference's pins on the outline of --floorplan")
    parser.add_argument("--floorplan", help="DEF whose die the compact outline must have")
    parser.add_argument("--tolerance", type=float, default=0.05,
                        help="how far the south row's centre may stand from the die's, in microns")
    args = parser.parse_args()

    try:
        lines = reference_text(args.lef)
    except LefError as error:
        sys.exit(f"error: {error}")

    if args.out:
        header = f"# generated by scripts/lef_reference.py from {args.source or args.lef}"
        with open(args.out, "w") as handle:
            handle.write("\n".join([header] + lines) + "\n")

    if args.compare:
        try:
            with open(args.compare) as handle:
                reference = [line.rstrip("\n") for line in handle if not line.startswith("#")]
        except OSError as error:
            sys.exit(f"error: {args.compare}: {error.strerror}")
        if not any(line.startswith("pin ") for line in reference):
            sys.exit(f"error: {args.compare} lists no pins")
        pins = sum(line.startswith("pin ") for line in lines)
        if args.rules == "compact":
            if not args.floorplan:
                sys.exit("error: the compact rules need --floorplan")
            try:
                faults = compare_compact(reference, lines, def_die(args.floorplan), args.tolerance)
            except (LefError, OSError) as error:
                sys.exit(f"error: {error}")
            for fault in faults:
                print(f"differs: {fault}")
            if faults:
                print(f"LEF FAIL: {args.lef} breaks the compact rules against {args.compare}")
                sys.exit(1)
            print(f"LEF PASS: {args.lef} has the reference's {pins} pins on the compact outline of {args.floorplan}")
            return
        difference = list(difflib.unified_diff(reference, lines, args.compare, args.lef, n=1, lineterm=""))
        if difference:
            print("\n".join(difference))
            for name in changed_parts(reference, lines):
                print(f"differs: {name}")
            print(f"LEF FAIL: {args.lef} differs from {args.compare}")
            sys.exit(1)
        print(f"LEF PASS: {args.lef} has the reference outline and {pins} pins")


if __name__ == "__main__":
    main()
