#!/usr/bin/env python3
"""Write broken copies of the routed netlist and clock report, which check_implementation.py must fail."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import read_settings  # noqa: E402


def swap_data_pins(text, first, second):
    """Swap the D nets of two flops, so that two pass-through bits cross."""
    pattern = r"(\\{name}\$_DFF_P_\s*\(.*?\.D\()([^)]*)(\))"
    first_match = re.search(pattern.format(name=re.escape(first)), text, re.S)
    second_match = re.search(pattern.format(name=re.escape(second)), text, re.S)
    if not first_match or not second_match:
        raise SystemExit(f"flops {first} and {second} not found")
    spans = sorted([(first_match.span(2), second_match.group(2)), (second_match.span(2), first_match.group(2))],
                   reverse=True)
    for (start, end), net in spans:
        text = text[:start] + net + text[end:]
    return text


def crowd_loader_gap(layout, score_pattern):
    """Move the lane array's first 4,000 cells onto the loader gap, between the inner banks on the south edge."""
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", layout, re.M).group(1))
    macros = [(int(x), int(y)) for name, x, y in re.findall(
        r"- (\S+) fakeram\w* \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \)", layout)
        if not fnmatch.fnmatchcase(name.replace("\\", ""), score_pattern)]
    if not macros:
        raise SystemExit("no bank macro found in the layout")
    south = min(y for _x, y in macros)
    banks = sorted(macro for macro in macros if macro[1] - south < scale)
    inner = len(banks) // 2
    x = (banks[inner - 1][0] + banks[inner][0]) // 2
    y = banks[0][1] + 10 * scale
    moved = 0

    def move(match):
        nonlocal moved
        if moved >= 4000:
            return match.group(0)
        moved += 1
        return f"{match.group(1)}( {x} {y} )"

    return re.sub(r"(- \\?u_lane_array\S* \S+ \+ PLACED )\( \d+ \d+ \)", move, layout)


def spare_statements(text, pattern):
    """Start of each spare instance's statement, with its cell and name."""
    for match in re.finditer(r"(?m)^\s*(\w+)\s+([\w$]+)\s*\(", text):
        if fnmatch.fnmatchcase(match.group(2), pattern):
            yield match


def use_spare(text, pattern, tie_cells):
    """Connect the output of the first spare gate to a net, as an ECO would."""
    for match in spare_statements(text, pattern):
        if not match.group(1).startswith(tie_cells):
            return text[:match.end()] + ".Y(eco_spare_net),\n    " + text[match.end():]
    raise SystemExit("no spare gate found")


def rename_spares(text, pattern):
    """Every spare renamed out of the pattern."""
    names = {match.group(2) for match in spare_statements(text, pattern)}
    if not names:
        raise SystemExit("no spare found")
    return re.sub(r"(?<![\w$])([\w$]+)(?![\w$])",
                  lambda match: "island" + match.group(1) if match.group(1) in names else match.group(1), text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("clocks")
    parser.add_argument("out")
    parser.add_argument("--layout", help="the routed layout (DEF), for a crowded loader gap")
    parser.add_argument("--settings", default="flow/settings.tcl", help="the flow's settings, for the spares")
    arguments = parser.parse_args()
    settings = read_settings(arguments.settings, ["spare_pattern", "spare_tie_high", "spare_tie_low", "score_pattern"])
    pattern = settings["spare_pattern"][0]
    tie_cells = (settings["spare_tie_high"][0], settings["spare_tie_low"][0])
    os.makedirs(arguments.out, exist_ok=True)
    with open(arguments.netlist) as handle:
        netlist = handle.read()
    with open(arguments.clocks) as handle:
        clocks = handle.read()

    with open(os.path.join(arguments.out, "slvt.v"), "w") as handle:
        handle.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", netlist))
    # a spare gate's output in use, and a netlist with no cell named as a spare
    with open(os.path.join(arguments.out, "spare_used.v"), "w") as handle:
        handle.write(use_spare(netlist, pattern, tie_cells))
    with open(os.path.join(arguments.out, "no_spares.v"), "w") as handle:
        handle.write(rename_spares(netlist, pattern))
    with open(os.path.join(arguments.out, "crossed.v"), "w") as handle:
        handle.write(swap_data_pins(netlist, "u_passthrough.out_data[5]", "u_passthrough.out_data[6]"))
    # cells moved into the loader gap, between the two inner bank-pair units
    if arguments.layout:
        with open(arguments.layout) as handle:
            layout = handle.read()
        with open(os.path.join(arguments.out, "crowded.def"), "w") as handle:
            handle.write(crowd_loader_gap(layout, settings["score_pattern"][0]))
    with open(os.path.join(arguments.out, "spread.rpt"), "w") as handle:
        handle.write(re.sub(r"farthest [\d.]+ ps", "farthest 41.0 ps", clocks, count=1))


if __name__ == "__main__":
    main()
