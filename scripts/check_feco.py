#!/usr/bin/env python3
"""Hold a functional ECO's layout to the project's own limits against its start layout."""

import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
TREE_OUTPUTS = {"Y", "GCLK"}


def read_def(path):
    """Components (master, place), and for each net its pins, whether it is a clock net, and a digest of its wiring."""
    components = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, _status, x, y, orient = match.groups()
                    components[name] = (master, (int(x), int(y), orient))
                elif line.strip().startswith("-"):
                    raise SystemExit(f"{path}: component not understood: {line.strip()[:80]}")
            elif section == "nets":
                if line.startswith("    - "):
                    name = line.split()[1]
                    net = {"pins": [], "clock": False, "wiring": hashlib.sha256()}
                    nets[name] = net
                if net is None:
                    continue
                head, _, wiring = line.partition("+ ROUTED")
                if "+ ROUTED" not in line and "NEW " in line:
                    head, wiring = "", line
                net["pins"].extend(CONNECTION.findall(head))
                if "+ USE CLOCK" in line:
                    net["clock"] = True
                net["wiring"].update(wiring.strip().encode())
                if line.rstrip().endswith(";"):
                    net = None
    if not components or not nets:
        raise SystemExit(f"{path}: no COMPONENTS or NETS section")
    return components, nets


def tree_cells(nets):
    """Cells that drive a clock net: the tree's buffers and inverters and the clock gates."""
    cells = set()
    for net in nets.values():
        if net["clock"]:
            cells.update(inst for inst, pin in net["pins"] if pin in TREE_OUTPUTS)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="the start layout's DEF")
    parser.add_argument("final", help="the ECO's final DEF")
    parser.add_argument("--fill", default="FILLER", help="start of the fill cells' master names")
    parser.add_argument("--max-added", type=int, default=1100)
    parser.add_argument("--max-resized", type=int, default=300)
    parser.add_argument("--max-rerouted", type=int, default=2500)
    arguments = parser.parse_args()

    start_cells, start_nets = read_def(arguments.start)
    final_cells, final_nets = read_def(arguments.final)
    start_tree = tree_cells(start_nets)
    final_tree = tree_cells(final_nets)

    def fill(master):
        return master.startswith(arguments.fill)

    faults = []
    added = [name for name, (master, _place) in final_cells.items() if name not in start_cells and not fill(master)]
    removed = [name for name, (master, _place) in start_cells.items() if name not in final_cells and not fill(master)]
    resized = [name for name, (master, _place) in start_cells.items()
               if name in final_cells and final_cells[name][0] != master]
    moved = [name for name, (_master, place) in start_cells.items()
             if name in final_cells and final_cells[name][1] != place]
    rerouted = [name for name, net in final_nets.items()
                if name not in start_nets or start_nets[name]["wiring"].digest() != net["wiring"].digest()]

    if len(added) > arguments.max_added:
        faults.append(f"{len(added)} cells added, over {arguments.max_added}")
    if removed:
        faults.append(f"{len(removed)} start cells removed, such as {removed[0]}")
    if moved:
        faults.append(f"{len(moved)} start cells moved, such as {moved[0]}")
    if len(resized) > arguments.max_resized:
        faults.append(f"{len(resized)} start cells resized, over {arguments.max_resized}")
    if len(rerouted) > arguments.max_rerouted:
        faults.append(f"{len(rerouted)} nets rerouted, over {arguments.max_rerouted}")
    new_tree = sorted(final_tree - start_tree)
    if new_tree:
        faults.append(f"{len(new_tree)} cells drive clock nets that the start's tree did not have, such as {new_tree[0]}")
    changed_tree = sorted(name for name in start_tree if name in final_cells and final_cells[name] != start_cells[name])
    if changed_tree:
        faults.append(f"{len(changed_tree)} tree cells resized or moved, such as {changed_tree[0]}")
    lost_tree = sorted(start_tree - final_tree)
    if lost_tree:
        faults.append(f"{len(lost_tree)} tree cells no longer drive a clock net, such as {lost_tree[0]}")

    for name, net in sorted(final_nets.items()):
        if not net["clock"] or name not in start_nets:
            continue
        new_sinks = [inst for inst, pin in net["pins"] if inst in added]
        if new_sinks:
            print(f"clock net {name}: {len(net['pins']) - 1} sinks, {len(new_sinks)} of them new")
    print(f"cells added {len(added)}, start cells removed {len(removed)}, resized {len(resized)}, moved {len(moved)}; "
          f"nets rerouted {len(rerouted)}; tree cells {len(start_tree)} in the start, {len(final_tree)} at the end")
    for fault in faults:
        print(f"error: {fault}")
    if faults:
        print("FECO LIMITS FAIL")
        return 1
    print("FECO LIMITS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
