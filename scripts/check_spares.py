#!/usr/bin/env python3
"""Hold a netlist's spare cells unused: no spare output drives a net, and the spare tie nets reach spares only."""

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import read_settings  # noqa: E402
from scan_chains import Netlist  # noqa: E402


def spare_settings(path):
    values = read_settings(path, ["spare_pattern", "spare_tie_high", "spare_tie_low"])
    return values["spare_pattern"][0], (values["spare_tie_high"][0], values["spare_tie_low"][0])


def spare_faults(netlist, pattern, ties):
    """The spare instances, and a message for every spare output that is in use."""
    spares = sorted(name for name in netlist.cells if fnmatch.fnmatchcase(name, pattern))
    faults = []
    for name in spares:
        cell = netlist.cells[name]
        outputs = [pin for pin in netlist.pins[name] if pin in netlist.outputs.get(cell, ())]
        if not cell.startswith(ties):
            faults.extend(f"{name} drives {netlist.pins[name][pin]} from {pin}" for pin in outputs)
            continue
        for pin in outputs:
            net = netlist.pins[name][pin]
            users = [load for load, _pin in netlist.loads.get(net, []) if not fnmatch.fnmatchcase(load, pattern)]
            if users:
                faults.append(f"{name} ties {net}, which reaches {', '.join(users[:3])}")
    return spares, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell models, for pin directions")
    parser.add_argument("--settings", default="flow/settings.tcl", help="the flow's settings, for the spare pattern")
    parser.add_argument("--in-use", action="append", default=[], metavar="NAME",
                        help="a spare that an earlier ECO took into use, and that must be in use")
    arguments = parser.parse_args()
    pattern, ties = spare_settings(arguments.settings)
    netlist = Netlist(arguments.netlist, arguments.models)
    spares, faults = spare_faults(netlist, pattern, ties)
    taken = set(arguments.in_use)
    faults = [fault for fault in faults if fault.split()[0] not in taken]
    idle = sorted(name for name in taken if not any(
        pin in netlist.outputs.get(netlist.cells.get(name, ""), ()) for pin in netlist.pins.get(name, {})))
    faults.extend(f"{name} is not in use" for name in idle)
    for fault in faults[:20]:
        print(f"error: {fault}")
    if not spares or faults:
        print(f"SPARES FAIL: {len(spares)} spares, {len(faults)} outputs in use or named spares idle")
        return 1
    if taken:
        print(f"SPARES PASS: {len(spares)} spares, none in use but the {len(taken)} named")
    else:
        print(f"SPARES PASS: {len(spares)} spares, none in use")
    return 0


if __name__ == "__main__":
    sys.exit(main())
