#!/usr/bin/env python3
"""Write a copy of a final netlist in which some flops lose their synchronous reset."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_break import set_pin  # noqa: E402
from scan_chains import Netlist  # noqa: E402

SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL|ICG|fakeram)")


def reset_tree(netlist, source):
    """Nets reached from the synchronizer's flop through buffers and inverters, true where low in reset."""
    cell = netlist.cells[source]
    pin = "QN" if "QN" in netlist.pins[source] else "Q"
    tree = {}
    pending = [(netlist.pins[source][pin], pin == "Q")]
    while pending:
        net, active_low = pending.pop()
        if net in tree:
            continue
        tree[net] = active_low
        for name, _pin in netlist.loads.get(net, []):
            kind = netlist.kind(name)
            if kind in ("buffer", "inverter") and netlist.output_net(name):
                pending.append((netlist.output_net(name), active_low ^ (kind == "inverter")))
    if len(tree) < 2:
        raise SystemExit(f"reset break: the output of {source} ({cell}) drives no reset tree")
    return tree


def nearest_reset_pin(netlist, flop, tree):
    """Pins on the reset tree closest to the flop's data input, counted in cells."""
    level = [netlist.pins[flop]["D"]]
    seen = set(level)
    while level:
        found = []
        following = []
        for net in level:
            if net not in netlist.driver:
                continue
            name, _pin = netlist.driver[net]
            if SEQUENTIAL.match(netlist.cells[name]):
                continue
            for pin, input_net in netlist.pins[name].items():
                if pin in netlist.outputs.get(netlist.cells[name], ()):
                    continue
                if input_net in tree and netlist.kind(name) not in ("buffer", "inverter"):
                    found.append((name, pin, input_net))
                elif input_net not in seen:
                    seen.add(input_net)
                    following.append(input_net)
        if found:
            return found
        level = following
    return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--flops", required=True, help="instance pattern, such as 'u_score_buffer.out_count[*'")
    parser.add_argument("--reset", default="u_core_reset.rst_sync_n*",
                        help="instance pattern of the reset synchronizer's last flop")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.models)
    sources = [name for name in netlist.cells if fnmatch.fnmatchcase(name, args.reset)]
    if len(sources) != 1:
        raise SystemExit(f"reset break: {len(sources)} instances match {args.reset}, not 1")
    tree = reset_tree(netlist, sources[0])

    flops = sorted(name for name in netlist.cells
                   if fnmatch.fnmatchcase(name, args.flops) and "D" in netlist.pins[name])
    if not flops:
        raise SystemExit(f"reset break: no flop matches {args.flops}")
    edits = {}
    for flop in flops:
        pins = nearest_reset_pin(netlist, flop, tree)
        if len(pins) != 1:
            raise SystemExit(f"reset break: {len(pins)} reset pins are nearest to {flop}, not 1")
        edits[pins[0][:2]] = (pins[0][2], flop)

    with open(args.netlist) as handle:
        text = handle.read()
    for (name, pin), (net, flop) in sorted(edits.items()):
        constant = "1'b1" if tree[net] else "1'b0"
        text = set_pin(text, name, pin, constant)
        print(f"{flop}: reset taken off at {name}.{pin} ({net}, tied to {constant})")
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
