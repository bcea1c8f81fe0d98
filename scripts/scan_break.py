#!/usr/bin/env python3
"""Write broken copies of a stitched netlist, which the scan shift check must fail."""

import argparse
import os
import re
import sys

from flow_settings import spare_pattern
from scan_chains import Netlist, trace


def statement(text, name):
    """Start and end of an instance's statement."""
    escaped = re.escape("\\" + name + " ") if re.search(r"[^\w$]", name) else re.escape(name) + r"\b"
    match = re.search(r"(?m)^\s*\w+\s+" + escaped + r"\s*\(", text)
    if not match:
        raise SystemExit(f"scan break: instance {name} not found")
    return match.start(), text.index(";", match.end()) + 1


def pin_net(text, name, pin):
    start, end = statement(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        raise SystemExit(f"scan break: {name} has no pin {pin}")
    return match.group(1)


def set_pin(text, name, pin, net):
    start, end = statement(text, name)
    body = re.sub(r"\." + pin + r"\([^()]*\)", lambda _match: f".{pin}({net})", text[start:end], count=1)
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl", help="the flow's settings, for the spare pattern")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.models)
    chains, problems = trace(netlist, spare_pattern(args.settings))
    if problems:
        raise SystemExit("scan break: the netlist is broken already: " + problems[0])
    copies = {}
    with open(args.netlist) as handle:
        text = handle.read()
    os.makedirs(args.out_dir, exist_ok=True)

    order = [chain["flops"] for chain in chains]

    # two scan inputs swapped between the middles of chains 2 and 5
    first = order[2][len(order[2]) // 2]
    second = order[5][len(order[5]) // 2]
    first_net = pin_net(text, first, "SI")
    second_net = pin_net(text, second, "SI")
    swapped = set_pin(set_pin(text, first, "SI", second_net), second, "SI", first_net)
    copies["swapped"] = (swapped, f"SI of {first} and {second} swapped")

    # one scan input left open in chain 3
    victim = order[3][len(order[3]) // 3]
    copies["open"] = (set_pin(text, victim, "SI", ""), f"SI of {victim} left open")

    # the lockup latch where a chain changes domain replaced by a buffer
    # Latches between clock-gate groups of one domain are not judged by the trace, so the one taken out
    # must be followed by a flop of another clock.
    def crosses(latch):
        root = netlist.clock_root(netlist.pins[latch].get("CLK"))
        loads = netlist.scan_loads(netlist.pins[latch].get("Q"), False, {})
        return any(kind == "flop" and netlist.clock_root(netlist.pins[name].get("CLK")) != root
                   for kind, name, _inverted in loads)

    latches = [latch for chain in chains if len(chain["domains"]) > 1 for latch in chain["latches"] if crosses(latch)]
    if latches:
        latch = latches[0]
        start, end = statement(text, latch)
        cell = netlist.cells[latch]
        buffer = "BUFx2" + cell[cell.index("_ASAP7"):]
        body = (f" {buffer} \\{latch}  (.A({pin_net(text, latch, 'D')}),\n"
                f"    .Y({pin_net(text, latch, 'Q')}));")
        copies["no_lockup"] = (text[:start] + "\n" + body + text[end:], f"lockup latch {latch} made a buffer")
    else:
        print("no chain changes clock domain, so no lockup latch is taken out")

    for case, (content, what) in copies.items():
        with open(os.path.join(args.out_dir, f"{case}.v"), "w") as handle:
            handle.write(content)
        print(f"{case}.v: {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
