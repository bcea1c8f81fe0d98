#!/usr/bin/env python3
"""Compare the clock arrivals of two or three layouts by unit and pipeline stage, and at the hold-buffered ends."""

import argparse
import collections
import csv
import re
import statistics
import sys
from pathlib import Path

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+", metavar="LABEL=PREFIX",
                        help="a label and the path of a dump without .arrivals.tsv, such as r10=build/layout/7_final")
    parser.add_argument("--corner", choices=["slow", "fast"], default="slow")
    parser.add_argument("--pairs", type=int, default=25, help="launch and capture groups listed")
    parser.add_argument("--gates", type=int, default=15, help="capture clock gates listed")
    parser.add_argument("--merge-columns", action="store_true", help="take lane columns and mergers together")
    args = parser.parse_args()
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


if __name__ == "__main__":
    main()
