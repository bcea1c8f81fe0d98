#!/usr/bin/env python3
"""Break copies of a functional ECO's final DEF, one fault each, and require check_feco.py to fail on each."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def write_case(lines, folder, name, change):
    """Apply one change to the first line that it fits, and write the copy."""
    for index, line in enumerate(lines):
        new = change(line)
        if new is not None and new != line:
            copy = lines[:index] + [new] + lines[index + 1:]
            path = os.path.join(folder, f"{name}.def")
            with open(path, "w") as handle:
                handle.writelines(copy)
            return path
    raise SystemExit(f"{name}: no line to change")


def shifted(line, pattern):
    if not re.match(pattern, line):
        return None
    return re.sub(r"\( (-?\d+) (-?\d+) \)", lambda m: f"( {int(m.group(1)) + 54} {m.group(2)} )", line, count=1)


def resized(line, pattern, old, new):
    return line.replace(old, new, 1) if re.match(pattern, line) and old in line else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("folder")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    with open(arguments.final) as handle:
        lines = handle.readlines()

    cases = {
        "moved": (write_case(lines, arguments.folder, "moved",
                             lambda line: shifted(line, r"^\s*- _\d+_ (AND|OR|NAND|NOR|INV)")), [],
                  "start cells moved"),
        "tree_resized": (write_case(lines, arguments.folder, "tree_resized",
                                    lambda line: resized(line, r"^\s*- clkbuf_", "BUFx12f_", "BUFx16f_")), [],
                         "tree cells resized or moved"),
        "removed": (write_case(lines, arguments.folder, "removed",
                               lambda line: "" if re.match(r"^\s*- _\d+_ (AND|OR|NAND|NOR)\S+ ", line) else None), [],
                    "start cells removed"),
        "tree_added": (write_case(lines, arguments.folder, "tree_added",
                                  lambda line: re.sub(r"^(    - clknet\S+ )", r"\1( feco_tree_probe Y ) ", line)
                                  if line.startswith("    - clknet") else None), [],
                       "cells drive clock nets"),
        "too_many": (arguments.final, ["--max-added", "100"], "cells added, over 100"),
        "rerouted": (arguments.final, ["--max-rerouted", "10"], "nets rerouted, over 10"),
    }
    failures = 0
    for name, (path, options, message) in cases.items():
        result = subprocess.run([sys.executable, os.path.join(HERE, "check_feco.py"), arguments.start, path, *options],
                                capture_output=True, text=True)
        caught = result.returncode == 1 and "FECO LIMITS FAIL" in result.stdout and message in result.stdout
        print(f"{name}: {'failed as it must' if caught else 'NOT CAUGHT'}")
        for line in result.stdout.splitlines():
            if line.startswith("error:"):
                print(f"  {line}")
        failures += not caught
    if failures:
        print(f"feco checks selftest: {failures} broken copies passed")
        return 1
    print("feco checks selftest: every broken copy failed by its own fault")
    return 0


if __name__ == "__main__":
    sys.exit(main())
