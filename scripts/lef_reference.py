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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--source", help="what the header names as the LEF's origin (default: the path)")
    parser.add_argument("--out", help="write the reference text here")
    parser.add_argument("--compare", help="reference text that the LEF must equal, obstructions aside")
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
        difference = list(difflib.unified_diff(reference, lines, args.compare, args.lef, n=1, lineterm=""))
        pins = sum(line.startswith("pin ") for line in lines)
        if difference:
            print("\n".join(difference))
            for name in changed_parts(reference, lines):
                print(f"differs: {name}")
            print(f"LEF FAIL: {args.lef} differs from {args.compare}")
            sys.exit(1)
        print(f"LEF PASS: {args.lef} has the reference outline and {pins} pins")


if __name__ == "__main__":
    main()
