#!/usr/bin/env python3
"""Compare the clock arrivals of two or three layouts by unit and pipeline stage, and at the hold-buffered ends."""

import argparse
import collections
import csv
import re
import statistics
import sys
from pathlib import Path

from hold_classes import Netlist, base_cell

UNITS = [
    ("column {}", r"^u_lane_array\.g_column\[(\d+)\]\."),
    ("lane array", r"^u_lane_array\."),
    ("merger {}", r"^g_merger\[(\d+)\]\."),
    ("operand select", r"^u_operand_select\."),
    ("bank pair", r"^g_set\["),
    ("frame buffer", r"^u_frame_buffer\."),
    ("sequencer", r"^u_sequencer\."),
    ("score buffer", r"^u_score_buffer\."),
    ("parser", r"^u_loader\.u_parser\."),
    ("fifo", r"^u_loader\.u_fifo\."),
    ("loader", r"^u_loader\."),
    ("pass-through", r"^u_passthrough\."),
    ("resets", r"^u_(core|fab)_reset"),
]

STAGES = [
    ("lane input", r"\.u_lane\.(feature_in|mean_in|precision_in)\["),
    ("absolute difference", r"\.u_lane\.(distance|distance_weight)\["),
    ("square rows", r"\.u_lane\.(square_sum|square_carry|square_odd|square_weight)"),
    ("square add", r"\.u_lane\.(square_upper|square_lowest|product_weight)"),
    ("products", r"\.u_lane\.product_(sum|carry)\["),
    ("column sum", r"\.u_column\.quad_(sum|carry)\["),
    ("accumulate", r"\.u_column\.accumulator_(sum|carry)\["),
    ("distance add", r"\.u_column\.distance\["),
    ("distance shift", r"\.u_column\.scaled_(distance|overflow)"),
    ("score", r"\.u_column\.score\["),
    ("difference", r"\.u_logadd\.(difference|maximum_1)"),
    ("magnitude", r"\.u_logadd\.(index|fraction_2|far|maximum_2)"),
    ("table read", r"\.u_logadd\.(table_low|table_high|fraction_3|maximum_3)"),
    ("interpolation", r"\.u_logadd\.(interpolation_sum|interpolation_carry|maximum_4)"),
    ("final add", r"\.u_logadd\.running"),
    ("stage gates", r"\.g_stage_gate\["),
    ("capture", r"\.(param|frame)_capture|_capture\["),
    ("copies", r"\.g_copy\[|copy_"),
    ("table", r"\.table_(low|high)\["),
    ("bank write", r"\.(write_|bank_)"),
    ("entries", r"\.g_entry\["),
    ("macro", r"\.u_macro/"),
]


def unit_of(name):
    for label, pattern in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups()) if "{}" in label else label
    return "other"


def stage_of(name):
    for label, pattern in STAGES:
        if re.search(pattern, name):
            return label
    return ""


def group_of(name, merge_columns=False):
    unit = unit_of(name)
    if merge_columns:
        unit = re.sub(r"^(column|merger) \d+$", r"\1s", unit)
    stage = stage_of(name)
    return f"{unit}: {stage}" if stage else unit


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


class Layout:
    def __init__(self, label, prefix):
        self.label = label
        self.registers = {}
        self.gates = {}
        self.srams = {}
        self.holds = {}
        self.setup = {}
        arrivals = Path(f"{prefix}.arrivals.tsv")
        paths = Path(f"{prefix}.paths.tsv")
        for path in (arrivals, paths):
            if not path.exists():
                sys.exit(f"error: {path} is missing")
        with arrivals.open() as file:
            for row in csv.DictReader(file, delimiter="\t"):
                row["slow"] = float(row["slow"])
                row["fast"] = float(row["fast"])
                table = {"register": self.registers, "gate": self.gates, "sram": self.srams}[row["kind"]]
                if row["clock"] == "core_clk" or row["kind"] != "register":
                    table[instance_of(row["pin"])] = row
                elif row["clock"] == "fab_clk":
                    self.registers[instance_of(row["pin"])] = row
        with paths.open() as file:
            for row in csv.DictReader(file, delimiter="\t"):
                row["slack"] = float(row["slack"])
                row["buffers"] = [] if row["hold_buffers"] == "-" else row["hold_buffers"].split(",")
                (self.holds if row["check"] == "min" else self.setup)[row["end"]] = row

    def clock_of(self, instance):
        for table in (self.registers, self.srams, self.gates):
            if instance in table:
                return table[instance]
        return None

    def core_mean(self, corner):
        values = [row[corner] for row in self.registers.values() if row["clock"] == "core_clk"]
        return statistics.fmean(values)

    def hold_ends(self):
        """End pins with hold buffers in front of them, with their launch and capture arrivals at FF."""
        found = {}
        for end, row in self.holds.items():
            if not row["buffers"]:
                continue
            capture = self.clock_of(instance_of(end))
            start = row["start"]
            launch = None if "/" not in start else self.clock_of(instance_of(start))
            found[end] = {
                "start": start,
                "buffers": row["buffers"],
                "slack": row["slack"],
                "launch": launch["fast"] if launch else None,
                "capture": capture["fast"] if capture else None,
                "launch_leaf": launch["leaf"] if launch else "port",
                "capture_leaf": capture["leaf"] if capture else "-",
                "launch_source": launch["source"] if launch else "port",
                "capture_source": capture["source"] if capture else "-",
            }
        return found


def spread(values):
    return max(values) - min(values) if values else 0.0


def table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
    print("  " + "  ".join(f"{cell:>{width}s}" if index else f"{cell:<{width}s}"
                           for index, (cell, width) in enumerate(zip(header, widths))))
    for row in rows:
        print("  " + "  ".join(f"{str(cell):>{width}s}" if index else f"{str(cell):<{width}s}"
                               for index, (cell, width) in enumerate(zip(row, widths))))


def census_of(netlist, merge_columns=False):
    """Tree cells, hold buffers and clock gates of a routed netlist by the unit that they serve."""
    instances, loads, drivers = netlist.instances, netlist.loads, netlist.drivers

    def unit(name):
        label = "output port" if name == "PORT" else unit_of(name)
        return re.sub(r"^(column|merger) \d+$", r"\1s", label) if merge_columns else label

    def is_gate(name):
        return base_cell(instances[name][0]).startswith("ICG")

    def output_of(name):
        net = instances[name][1].get("GCLK" if is_gate(name) else "Y")
        if not net:
            sys.exit(f"error: {name} has no clock output")
        return net

    # tree walked down from the clock ports
    # Each tree cell and clock gate gets its clock, its gate (or none) and its level below that gate or port.
    place = {}
    roots = sorted(driver[1] for driver in drivers.values() if driver[0] == "PORT"
                   and any(netlist.is_tree(load) or pin.upper() == "CLK" for load, pin in loads.get(driver[1], [])))
    stack = [(port, port, None, 0) for port in roots]
    while stack:
        net, clock, gate, level = stack.pop()
        for load, pin in loads.get(net, []):
            if load in place:
                sys.exit(f"error: {load} is reached twice from the clock ports")
            if netlist.is_tree(load):
                place[load] = (clock, gate, level + 1)
                stack.append((output_of(load), clock, gate, level + 1))
            elif is_gate(load) and pin == "CLK":
                place[load] = (clock, gate, level)
                stack.append((output_of(load), clock, load, 0))
    tree = [name for name in instances if netlist.is_tree(name)]
    for name in tree:
        if name not in place:
            sys.exit(f"error: tree cell {name} is not reached from a clock port")

    # clock pins in the cone of every tree cell and gate, through further tree cells and gates
    cone = {}

    def sinks_under(name):
        if name in cone:
            return cone[name]
        found = collections.Counter()
        for load, pin in loads.get(output_of(name), []):
            if netlist.is_tree(load) or (is_gate(load) and pin == "CLK"):
                found.update(sinks_under(load))
            else:
                found[unit(load)] += 1
        cone[name] = found
        return found

    def majority(found):
        if not found:
            return None
        label, count = found.most_common(1)[0]
        return label if 2 * count > sum(found.values()) else "shared"

    def is_leaf(name):
        return any(not netlist.is_tree(load) and not (is_gate(load) and pin == "CLK")
                   for load, pin in loads.get(output_of(name), []))

    counts = collections.defaultdict(collections.Counter)
    for name in tree:
        clock, gate, level = place[name]
        label = majority(sinks_under(name))
        if label is None:
            sys.exit(f"error: tree cell {name} reaches no clock pin")
        if label == "shared" and gate is None:
            label = f"trunk ({clock})"
        counts[label]["tree"] += 1
        counts[label]["under" if gate else "above"] += 1
        counts[label]["leaf"] += is_leaf(name)

    # clock pins by unit, and each gate's branch
    gates = {}
    for name in instances:
        if name in place and is_gate(name):
            gates[name] = {"unit": unit(name), "above": place[name][2], "sinks": 0, "tree": 0, "leaf": 0, "levels": []}
    for name, (cell, pins) in instances.items():
        if netlist.is_tree(name) or name in gates:
            continue
        for pin, net in pins.items():
            driver = drivers.get(net, (None, None))[0]
            if driver is None or driver == "PORT" or not (netlist.is_tree(driver) or driver in gates):
                continue
            counts[unit(name)]["sinks"] += 1
            gate, level = (driver, 0) if driver in gates else place[driver][1:]
            if gate:
                gates[gate]["sinks"] += 1
                gates[gate]["levels"].append(level)
    for name in tree:
        gate = place[name][1]
        if gate:
            gates[gate]["tree"] += 1
            gates[gate]["leaf"] += is_leaf(name)

    # hold buffers by the unit of the ends they serve
    for name in instances:
        if netlist.is_hold(name):
            label = majority(collections.Counter(unit(load) for load, _ in netlist.end_pins(name)))
            counts[label or "no end"]["hold"] += 1

    held = sum(1 for name in instances if netlist.is_hold(name))
    if sum(entry["tree"] for entry in counts.values()) != len(tree) or \
            sum(entry["hold"] for entry in counts.values()) != held:
        sys.exit("error: the census lost tree cells or hold buffers")
    return counts, gates


def read_netlists(items, models):
    netlists = []
    for item in items:
        label, _, path = item.partition("=")
        if not path or not Path(path).exists():
            sys.exit(f"error: no netlist at {path or item}")
        netlists.append((label, Netlist(path, models, strict=True)))
    return netlists


def print_census(items, merge_columns=False):
    labels = [label for label, _ in items]
    censuses = [census_of(netlist, merge_columns) for _, netlist in items]
    parts = ("sinks", "tree", "leaf", "above", "under", "hold")
    order = lambda name: (name.startswith(("trunk", "shared", "no end")), name)
    units = sorted({name for counts, _ in censuses for name in counts}, key=order)

    rows = []
    for name in units:
        rows.append([name] + [counts[name][part] for counts, _ in censuses for part in parts])
    rows.append(["all"] + [sum(entry[part] for entry in counts.values()) for counts, _ in censuses for part in parts])
    table("clock pins, tree cells (leaf, above and under clock gates) and hold buffers by unit",
          ["unit"] + [f"{label} {part}" for label in labels for part in parts], rows)

    first = censuses[0][0]
    for label, (counts, _) in zip(labels[1:], censuses[1:]):
        rows = []
        for name in units:
            change = [counts[name][part] - first[name][part] for part in ("tree", "leaf", "above", "under", "hold")]
            if any(change):
                rows.append([name] + [f"{value:+d}" for value in change])
        rows.sort(key=lambda row: -abs(int(row[1])))
        total = [sum(counts[name][part] - first[name][part] for name in units)
                 for part in ("tree", "leaf", "above", "under", "hold")]
        rows.append(["all"] + [f"{value:+d}" for value in total])
        table(f"tree cells and hold buffers, {label} less {labels[0]}, by unit",
              ["unit", "tree", "leaf", "above", "under", "hold"], rows)

    # gated branches by unit
    rows = []
    for name in sorted({entry["unit"] for _, gates in censuses for entry in gates.values()}, key=order):
        row = [name]
        for _, gates in censuses:
            members = [entry for entry in gates.values() if entry["unit"] == name]
            sinks = sum(entry["sinks"] for entry in members)
            leaves = sum(entry["leaf"] for entry in members)
            levels = [level for entry in members for level in entry["levels"]]
            row += [len(members), sinks, sum(entry["tree"] for entry in members), leaves,
                    f"{sinks / leaves:.1f}" if leaves else "-",
                    f"{statistics.fmean(levels):.2f}" if levels else "-", max(levels, default=0),
                    f"{statistics.fmean(entry['above'] for entry in members):.1f}"]
        rows.append(row)
    table("clock gates by unit: gates, clock pins and tree cells under them, leaf buffers, pins per leaf, "
          "levels under the gate (mean, most) and tree cells above it (mean)",
          ["unit"] + [f"{label} {part}" for label in labels
                      for part in ("gates", "sinks", "tree", "leaf", "per leaf", "levels", "most", "above")], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="*", metavar="LABEL=PREFIX",
                        help="a label and the path of a dump without .arrivals.tsv, such as r10=build/layout/7_final")
    parser.add_argument("--corner", choices=["slow", "fast"], default="slow")
    parser.add_argument("--pairs", type=int, default=25, help="launch and capture groups listed")
    parser.add_argument("--gates", type=int, default=15, help="capture clock gates listed")
    parser.add_argument("--merge-columns", action="store_true", help="take lane columns and mergers together")
    parser.add_argument("--netlists", nargs="+", metavar="LABEL=PATH",
                        help="routed netlists of the same layouts, for a census of tree cells and hold buffers by unit")
    parser.add_argument("--models", nargs="+", help="the kit's Verilog models, which give the cells' output pins")
    args = parser.parse_args()
    if args.netlists:
        if not args.models:
            sys.exit("error: --netlists needs --models")
        if not 2 <= len(args.netlists) <= 3:
            sys.exit("error: give two or three netlists")
        netlists = read_netlists(args.netlists, args.models)
        if not args.layouts:
            print_census(netlists, args.merge_columns)
            return
    if not 2 <= len(args.layouts) <= 3:
        sys.exit("error: give two or three layouts")

    layouts = []
    for item in args.layouts:
        label, _, prefix = item.partition("=")
        layouts.append(Layout(label, prefix))
    labels = [layout.label for layout in layouts]
    corner = args.corner
    group = lambda name: group_of(name, args.merge_columns)

    # core tree as a whole
    rows = []
    for layout in layouts:
        values = [row[corner] for row in layout.registers.values() if row["clock"] == "core_clk"]
        leads = [layout.core_mean(corner) - row[corner] for row in layout.srams.values()]
        hold_buffers = {name for end in layout.hold_ends().values() for name in end["buffers"]}
        rows.append([layout.label, len(values), f"{statistics.fmean(values):.1f}", f"{min(values):.1f}",
                     f"{max(values):.1f}", f"{spread(values):.1f}", f"{statistics.pstdev(values):.1f}",
                     f"{min(leads):.1f} to {max(leads):.1f}", len(layout.hold_ends()), len(hold_buffers)])
    table(f"core clock at {corner}, ps", ["layout", "registers", "mean", "earliest", "latest", "spread", "sigma",
                                          "SRAM lead", "held ends", "hold buffers"], rows)

    # each unit and stage: mean against the core mean, and spread within it
    groups = sorted({group(name) for layout in layouts for name, row in layout.registers.items()
                     if row["clock"] == "core_clk"})
    rows = []
    for name in groups:
        row = [name]
        for layout in layouts:
            values = [entry[corner] for register, entry in layout.registers.items()
                      if entry["clock"] == "core_clk" and group(register) == name]
            if values:
                row += [len(values), f"{statistics.fmean(values) - layout.core_mean(corner):+.1f}", f"{spread(values):.1f}"]
            else:
                row += ["-", "-", "-"]
        rows.append(row)
    header = ["group"] + [f"{label} {part}" for label in labels for part in ("regs", "mean-core", "spread")]
    table(f"core registers by unit and stage at {corner}: mean against the core mean, and spread, ps", header, rows)

    # SRAM clock pins
    rows = []
    for name in sorted({name for layout in layouts for name in layout.srams}):
        row = [name]
        for layout in layouts:
            entry = layout.srams.get(name)
            row += [f"{layout.core_mean(corner) - entry[corner]:.1f}" if entry else "-",
                    entry["leaf"] if entry else "-"]
        rows.append(row)
    table(f"SRAM clock pins: lead on the core mean at {corner}, ps, and the net's driver", ["macro"] +
          [f"{label} {part}" for label in labels for part in ("lead", "driver")], rows)

    # the same registers in two layouts
    first = layouts[0]
    for other in layouts[1:]:
        moved = collections.defaultdict(list)
        for name, entry in other.registers.items():
            if entry["clock"] == "core_clk" and name in first.registers:
                moved[group(name)].append((entry[corner] - other.core_mean(corner))
                                          - (first.registers[name][corner] - first.core_mean(corner)))
        rows = [[name, len(values), f"{statistics.fmean(values):+.1f}", f"{statistics.pstdev(values):.1f}",
                 f"{min(values):+.1f}", f"{max(values):+.1f}"] for name, values in sorted(moved.items())]
        table(f"arrival against the core mean, {other.label} less {first.label}, same registers, ps",
              ["group", "regs", "mean", "sigma", "least", "most"], rows)

    # hold-buffered ends: launch and capture at FF
    ends = [layout.hold_ends() for layout in layouts]
    pairs = collections.defaultdict(lambda: [[0, set(), []] for _ in layouts])
    for index, found in enumerate(ends):
        for end, entry in found.items():
            launch = "port" if "/" not in entry["start"] else group(instance_of(entry["start"]))
            key = (launch, group(instance_of(end)))
            pairs[key][index][0] += 1
            pairs[key][index][1].update(entry["buffers"])
            if entry["launch"] is not None and entry["capture"] is not None:
                pairs[key][index][2].append(entry["capture"] - entry["launch"])
    ranked = sorted(pairs.items(), key=lambda item: -max(len(part[1]) for part in item[1]))
    rows = []
    for (launch, capture), parts in ranked[:args.pairs]:
        row = [f"{launch} > {capture}"]
        for count, buffers, skews in parts:
            row += [count, len(buffers), f"{statistics.fmean(skews):+.1f}" if skews else "-"]
        rows.append(row)
    table("hold-buffered ends by launch and capture group: ends, hold buffers, capture less launch at FF (ps)",
          ["launch > capture"] + [f"{label} {part}" for label in labels for part in ("ends", "buffers", "skew")], rows)

    # capture clock gates of the hold-buffered ends
    for layout, found in zip(layouts, ends):
        gates = collections.defaultdict(lambda: [0, set(), []])
        for end, entry in found.items():
            key = (entry["launch_source"], entry["capture_source"])
            gates[key][0] += 1
            gates[key][1].update(entry["buffers"])
            if entry["launch"] is not None and entry["capture"] is not None:
                gates[key][2].append(entry["capture"] - entry["launch"])
        ranked = sorted(gates.items(), key=lambda item: -len(item[1][1]))
        rows = [[launch, capture, count, len(buffers), f"{statistics.fmean(skews):+.1f}" if skews else "-"]
                for (launch, capture), (count, buffers, skews) in ranked[:args.gates]]
        table(f"{layout.label}: hold-buffered ends by the clock gates (or port) behind launch and capture",
              ["launch source", "capture source", "ends", "buffers", "skew"], rows)

    # hold-buffered ends by capture less launch
    bins = [-100, -10, 0, 10, 20, 30, 40, 60, 1000]
    rows = []
    for low, high in zip(bins, bins[1:]):
        row = [f"{low} to {high}"]
        for found in ends:
            members = [entry for entry in found.values() if entry["launch"] is not None and entry["capture"] is not None
                       and low <= entry["capture"] - entry["launch"] < high]
            row += [len(members), len({name for entry in members for name in entry["buffers"]})]
        rows.append(row)
    table("hold-buffered register ends by capture less launch at FF, ps",
          ["skew"] + [f"{label} {part}" for label in labels for part in ("ends", "buffers")], rows)

    if args.netlists:
        print_census(netlists, args.merge_columns)


if __name__ == "__main__":
    main()
