#!/usr/bin/env python3
"""Run the clock census of clock_compare.py on a routed netlist and on broken copies of it, which it must refuse."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def census(out, name, netlists, models):
    command = [sys.executable, str(HERE / "clock_compare.py"), "--models", *models, "--netlists"]
    command += [f"{label}={path}" for label, path in netlists]
    result = subprocess.run(command, capture_output=True, text=True)
    (out / f"{name}.log").write_text(result.stdout + result.stderr)
    return result.returncode, result.stderr.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder for the broken copies and the census output on each")
    parser.add_argument("--netlist", required=True, help="a routed netlist")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's Verilog models")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = Path(args.netlist).read_text()

    # the intact netlist against itself
    code, message = census(out, "intact", [("first", args.netlist), ("second", args.netlist)], args.models)
    if code != 0:
        sys.exit(f"selftest: the census failed on the intact netlist: {message}")

    # a leaf buffer whose output goes to a net of its own, and a tree buffer with its closing parenthesis lost
    leaf = re.search(r"^(\s*BUF\w+ \\?(clkbuf_leaf\S*) \(\.A\([^()]*\),\s*\.Y\()([^()]*)(\)\);)", text, re.M)
    if not leaf:
        sys.exit("selftest: no leaf buffer of the clock tree found")
    cases = {
        "dangling": (text[:leaf.start()] + leaf.group(1) + leaf.group(3) + "_dangling" + leaf.group(4)
                     + text[leaf.end():], "reaches no clock pin"),
        "unread": (text[:leaf.start()] + leaf.group(1) + leaf.group(3) + ");" + text[leaf.end():], "unreadable statement"),
    }

    failed = False
    for name, (broken, expected) in cases.items():
        copy = out / f"{name}.v"
        copy.write_text(broken)
        code, message = census(out, name, [("intact", args.netlist), (name, copy)], args.models)
        if code == 0 or expected not in message:
            print(f"selftest: {name}: the census gave exit {code} and '{message}', expected a failure with '{expected}'")
            failed = True
        else:
            print(f"selftest: {name} ({leaf.group(2)}): {message}")
    if failed:
        sys.exit(1)
    print("clock census selftest: the intact netlist passed and both broken copies failed")


if __name__ == "__main__":
    main()
