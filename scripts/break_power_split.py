#!/usr/bin/env python3
"""Write broken copies of a sign-off run folder, each of which power_split.py must fail."""

import argparse
import re
import shutil
import sys
from pathlib import Path

FILES = ("report.json", "power/instances.tsv", "layout/final.v")


def scale_rows(select, factor):
    def edit(line):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 6 and select(fields) and fields[0] != "instance":
            fields[2:] = [repr(float(value) * factor) for value in fields[2:]]
            return "\t".join(fields) + "\n"
        return line
    return edit


def first_only(change):
    """Apply a line edit to the first line it changes."""
    done = False

    def edit(line):
        nonlocal done
        if done:
            return line
        changed = change(line)
        done = changed != line
        return changed
    return edit


def negative_leakage(line):
    fields = line.rstrip("\n").split("\t")
    if len(fields) == 6 and fields[1].startswith("SDFH") and fields[0] != "instance":
        fields[4] = "-" + fields[4]
        return "\t".join(fields) + "\n"
    return line


def filler_leakage(line):
    fields = line.rstrip("\n").split("\t")
    if len(fields) == 6 and fields[1].startswith("FILLER"):
        fields[4] = fields[5] = "1e-9"
        return "\t".join(fields) + "\n"
    return line


def drop_row(line):
    fields = line.split("\t")
    return "" if len(fields) == 6 and fields[1].startswith("NAND2") else line


def drop_cell(text):
    """The first NAND2 cell's statement taken out of the netlist."""
    match = re.search(r"^ NAND2\w+ [^;]*;\n", text, re.M)
    if not match:
        sys.exit("no NAND2 cell in the netlist")
    return text[:match.start()] + text[match.end():]


def garble(text):
    index = text.index("\n endmodule") if "\n endmodule" in text else text.rindex("endmodule")
    return text[:index] + "\n always @(posedge core_clk) q <= d;\n" + text[index:]


def is_standard_cell(fields):
    return not fields[1].startswith(("fakeram", "FILLER", "TAPCELL"))


CASES = {
    "cells_scaled": ("power/instances.tsv", scale_rows(is_standard_cell, 1.05)),
    "macros_scaled": ("power/instances.tsv", scale_rows(lambda fields: fields[1].startswith("fakeram"), 1.05)),
    "negative": ("power/instances.tsv", first_only(negative_leakage)),
    "filler_power": ("power/instances.tsv", first_only(filler_leakage)),
    "unlisted": ("power/instances.tsv", first_only(drop_row)),
    "missing_instance": ("layout/final.v", drop_cell),
    "unparsed": ("layout/final.v", garble),
    "missing_file": ("layout/final.v", None),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="a sign-off output folder that power_split.py passes")
    parser.add_argument("out", type=Path, help="folder for the broken copies, one per case")
    args = parser.parse_args()
    for name in FILES:
        if not (args.run / name).is_file():
            sys.exit(f"{args.run / name}: missing")

    for case, (changed, edit) in CASES.items():
        folder = args.out / case
        if folder.exists():
            shutil.rmtree(folder)
        # unchanged files are links to the run; a changed file is always written fresh
        for name in FILES:
            target = folder / name
            target.parent.mkdir(parents=True, exist_ok=True)
            if name != changed:
                target.symlink_to((args.run / name).resolve())
            elif edit is None:
                continue
            elif name.endswith(".tsv"):
                with open(args.run / name) as source, open(target, "w") as copy:
                    for line in source:
                        copy.write(edit(line))
            else:
                text = (args.run / name).read_text()
                edited = edit(text)
                if edited == text:
                    sys.exit(f"{case}: the edit changed nothing")
                target.write_text(edited)
        print(f"{case}: {folder}")


if __name__ == "__main__":
    main()
