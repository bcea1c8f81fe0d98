#!/usr/bin/env python3
"""Copy a layout (DEF) or netlist with one spare flop renamed out of the spare pattern, for the self-tests."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import read_settings  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()
    settings = read_settings(arguments.settings, ["spare_pattern", "spare_flop"])
    pattern = settings["spare_pattern"][0]
    suffix = "_" + settings["spare_flop"][0].lower()
    with open(arguments.source) as handle:
        text = handle.read()

    # the flow names each spare by its island and its kind
    flops = sorted({name for name in re.findall(r"[\w$]+", text)
                    if name.endswith(suffix) and fnmatch.fnmatchcase(name, pattern)})
    if not flops:
        raise SystemExit(f"unspare: no spare flop in {arguments.source}")
    flop = flops[0]
    renamed = "unchained" + flop[flop.index("_"):]
    if fnmatch.fnmatchcase(renamed, pattern):
        raise SystemExit(f"unspare: {renamed} still matches {pattern}")
    text, count = re.subn(r"(?<![\w$])" + re.escape(flop) + r"(?![\w$])", renamed, text)
    with open(arguments.copy, "w") as handle:
        handle.write(text)
    print(f"{arguments.copy}: spare flop {flop} renamed {renamed} ({count} places)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
