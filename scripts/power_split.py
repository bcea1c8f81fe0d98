#!/usr/bin/env python3
"""Split the standard-cell power of sign-off runs by class, unit and threshold-voltage flavour."""

import argparse
import collections
import glob
import json
import math
import os
import re
import sys
import tomllib
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "macro_power_mw", "leakage_power_mw", "clock_slew_ps", "setup_slack_ns",
           "hold_slack_ns", "placed_cells", "internal_power_mw", "switching_power_mw")
TOLERANCE = 0.005

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)|EDGE")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLAVOUR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
TREE_NAMES = ("clkbuf_", "sram_clock")
REPAIR_NAMES = [
    ("rebuffer", re.compile(r"^rebuffer")),
    ("split", re.compile(r"^split")),
    ("wire", re.compile(r"^wire")),
    ("load_slew", re.compile(r"^load_slew")),
    ("input", re.compile(r"^input")),
    ("output", re.compile(r"^output")),
    ("port buffers", re.compile(r"_port\d*$")),
    ("scan_en_buffer", re.compile(r"^scan_en_buffer")),
]

CLASSES = ("macros", "flops", "gates", "tree", "hold", "repair", "spares", "logic")

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<word>[A-Za-z_][\w$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<range>\[\s*-?\d+\s*:\s*-?\d+\s*\])
  | (?P<bit>\[\s*\d+\s*\])
  | (?P<symbol>[.(){},=])
  | (?P<other>\S)
""", re.X)


class Failure(Exception):
    pass


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def read_models(paths):
    """Pin directions of every cell, from Verilog models (ANSI or not)."""
    directions = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = directions.setdefault(base_cell(module.group(1)), {})
            for statement in module.group(2).split(";"):
                direction = None
                for item in re.split(r"[,()]", statement):
                    words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", item))
                    if words and words[0] in ("input", "output", "inout"):
                        direction = words[0]
                    if direction and words and words[-1] not in ("input", "output", "inout", "wire",
                                                                  "logic", "reg", "signed"):
                        pins[words[-1]] = direction
    return directions


def tokens_of(statement, where):
    result = []
    for match in TOKEN.finditer(statement):
        kind = match.lastgroup
        if kind == "other":
            raise Failure(f"{where}: unparsed netlist statement: {statement.strip()[:120]}")
        value = match.group("escaped") if kind == "escaped" else match.group(kind)
        result.append(("word" if kind == "escaped" else kind, value))
    return result


def read_netlist(path):
    """Cells with their pin connections, and the top's ports, of a flat Verilog netlist."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    cells = {}
    ports = {"input": set(), "output": set(), "inout": set()}
    aliases = []
    modules = 0
    statements = text.split(";")
    for number, statement in enumerate(statements):
        where = f"{path}, statement {number + 1}"
        words = tokens_of(statement, where)
        if words and words[-1] == ("word", "endmodule"):
            words = words[:-1]
        if not words:
            continue
        head = words[0][1]
        if head == "module":
            modules += 1
            continue
        if head in ("input", "output", "inout", "wire"):
            width = None
            names = []
            for kind, value in words[1:]:
                if kind == "range":
                    high, low = map(int, re.findall(r"-?\d+", value))
                    width = range(min(high, low), max(high, low) + 1)
                elif kind == "word":
                    names.append(value)
                elif value != ",":
                    raise Failure(f"{where}: unparsed netlist statement: {statement.strip()[:120]}")
            if head != "wire":
                for name in names:
                    ports[head].update([f"{name}[{bit}]" for bit in width] if width else [name])
            continue
        if head == "assign":
            nets = [net for net in parse_expression(words[1:], where, statement) if net]
            if len(nets) != 2:
                raise Failure(f"{where}: unparsed netlist statement: {statement.strip()[:120]}")
            aliases.append(tuple(nets))
            continue
        if len(words) < 4 or words[1][0] != "word" or words[2] != ("symbol", "(") or words[-1] != ("symbol", ")"):
            raise Failure(f"{where}: unparsed netlist statement: {statement.strip()[:120]}")
        connections = []
        body = words[3:-1]
        position = 0
        while position < len(body):
            if body[position] == ("symbol", ","):
                position += 1
                continue
            if body[position] != ("symbol", ".") or position + 2 >= len(body) or body[position + 2] != ("symbol", "("):
                raise Failure(f"{where}: unparsed netlist statement: {statement.strip()[:120]}")
            pin = body[position + 1][1]
            depth = 0
            end = position + 2
            while True:
                if body[end] == ("symbol", "("):
                    depth += 1
                elif body[end] == ("symbol", ")"):
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
                if end >= len(body):
                    raise Failure(f"{where}: unparsed netlist statement: {statement.strip()[:120]}")
            for net in parse_expression(body[position + 3:end], where, statement):
                connections.append((pin, net))
            position = end + 1
        name = words[1][1]
        if name in cells:
            raise Failure(f"{where}: cell {name} is declared twice")
        cells[name] = (words[0][1], connections)
    if modules != 1:
        raise Failure(f"{path}: {modules} modules, a flat netlist has exactly one")
    if not cells:
        raise Failure(f"{path}: no cells")
    return cells, ports, aliases


def parse_expression(words, where, statement):
    """Nets of a connection or assignment, bits in order, None for a constant."""
    nets = []
    index = 0
    while index < len(words):
        kind, value = words[index]
        if kind == "word":
            if index + 1 < len(words) and words[index + 1][0] == "bit":
                value += "[" + words[index + 1][1].strip("[] ") + "]"
                index += 1
            nets.append(value)
        elif kind == "constant":
            nets.append(None)
        elif not (kind == "symbol" and value in "{},="):
            raise Failure(f"{where}: unparsed netlist statement: {statement.strip()[:120]}")
        index += 1
    return nets


def read_power(path):
    """Rows of the power table, physical cells apart."""
    rows = {}
    physical = 0
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", *COLUMNS]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}, line {number}: {len(fields)} columns, not 6")
            name, cell = fields[0], fields[1]
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}, line {number}: a value is not a number") from None
            if any(math.isnan(value) or value < 0 for value in values):
                raise Failure(f"{path}, line {number}: {name} has a negative or undefined power")
            if PHYSICAL.search(cell):
                if any(values):
                    raise Failure(f"{path}, line {number}: physical cell {name} ({cell}) draws power")
                physical += 1
                continue
            if name in rows:
                raise Failure(f"{path}, line {number}: {name} is listed twice")
            rows[name] = (cell, values)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows, physical


def stated_macro_power(name):
    """Per-instance macro power (mW) that the level's sign-off configuration adds to Liberty's."""
    path = REPOSITORY / "signoff" / f"{name}.toml"
    if not path.is_file():
        raise Failure(f"{path}: missing, it states the macros' power for {name}")
    stated = {}

    def merge(path, seen):
        if path in seen:
            return
        seen.add(path)
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
        for include in data.get("include", []):
            included = REPOSITORY / include
            if not included.is_file():
                raise Failure(f"{path}: included file {include} is missing")
            merge(included, seen)
        stated.update(data.get("power", {}).get("macro_mw", {}))

    merge(path, set())
    return stated


class Split:
    """One run, classified."""

    def __init__(self, folder, models):
        self.folder = folder
        for required in ("report.json", "power/instances.tsv", "layout/final.v"):
            if not (folder / required).is_file():
                raise Failure(f"{folder / required}: missing")
        report = json.loads((folder / "report.json").read_text())
        missing = [figure for figure in FIGURES if not isinstance(report.get("figures", {}).get(figure), (int, float))]
        if missing:
            raise Failure(f"{folder / 'report.json'}: no figure {', '.join(missing)}")
        self.figures = report["figures"]
        self.name = report.get("name") or folder.name
        self.rows, self.physical = read_power(folder / "power" / "instances.tsv")
        self.cells, self.ports, aliases = read_netlist(folder / "layout" / "final.v")
        self.stated = stated_macro_power(self.name)
        self.connect(models, aliases)
        self.classify()
        self.attribute()

    def connect(self, models, aliases):
        missing = [name for name in self.rows if name not in self.cells]
        if missing:
            raise Failure(f"{self.folder}: {len(missing)} instances of the power table are not in the netlist, "
                          f"for example {missing[0]}")
        unlisted = [name for name, (cell, _) in self.cells.items()
                    if name not in self.rows and not PHYSICAL.search(cell)]
        if unlisted:
            raise Failure(f"{self.folder}: {len(unlisted)} netlist cells are not in the power table, "
                          f"for example {unlisted[0]}")
        for name, (cell, _) in self.rows.items():
            if self.cells[name][0] != cell:
                raise Failure(f"{self.folder}: {name} is {cell} in the power table and "
                              f"{self.cells[name][0]} in the netlist")

        # an assigned net stands for its source
        canonical = {}
        for left, right in aliases:
            canonical[left] = canonical.get(right, right)

        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for name in self.rows:
            cell, connections = self.cells[name]
            pins = models.get(base_cell(cell))
            if pins is None:
                raise Failure(f"no model gives the pins of {cell} ({name})")
            for pin, net in connections:
                if pin not in pins:
                    raise Failure(f"{name}: pin {pin} is not in the model of {cell}")
                if net is None:
                    continue
                net = canonical.get(net, net)
                if pins[pin] == "output":
                    if net in self.drivers:
                        raise Failure(f"{self.folder}: net {net} has two drivers, "
                                      f"{self.drivers[net]} and {name}")
                    self.drivers[net] = name
                    self.outputs[name].append(net)
                else:
                    self.loads[net].append((name, pin))
                    self.inputs[name].append((pin, net))
        for port in self.ports["input"]:
            self.drivers.setdefault(port, None)

    def classify(self):
        cells = self.rows
        kind = {}
        for name, (cell, _) in cells.items():
            base = base_cell(cell)
            if cell.startswith("fakeram"):
                kind[name] = "macros"
            elif name.startswith("spare_"):
                kind[name] = "spares"
            elif base.startswith(("DFF", "SDF")):
                kind[name] = "flops"
            elif base.startswith(("ICG", "DLL", "DHL")):
                kind[name] = "gates"

        # clock tree: buffers and inverters whose loads are clock pins or further tree cells
        candidates = {name for name, (cell, _) in cells.items()
                      if name not in kind and base_cell(cell).startswith(("BUF", "INV"))}
        tree = {name for name in candidates
                if self.outputs[name] and all(net not in self.ports["output"] and self.loads.get(net)
                                              for net in self.outputs[name])}
        changed = True
        while changed:
            changed = False
            for name in list(tree):
                for net in self.outputs[name]:
                    if any(pin not in ("CLK", "clk") and load not in tree for load, pin in self.loads[net]):
                        tree.discard(name)
                        changed = True
                        break
        for name in tree:
            kind[name] = "tree"

        for name, (cell, _) in cells.items():
            if name in kind:
                continue
            base = base_cell(cell)
            if name.startswith("hold") or (re.match(r"HB\d+xp67", base) and not name.startswith(TREE_NAMES)):
                kind[name] = "hold"
            elif any(pattern.search(name) for _, pattern in REPAIR_NAMES) or base.startswith(("BUF", "INV")):
                kind[name] = "repair"
            else:
                kind[name] = "logic"
        self.kind = kind

        # input-port hold cells: fed by a port, a buffer on a port, or such a hold cell
        def source(name):
            nets = [net for _, net in self.inputs[name]]
            return self.drivers.get(nets[0], "") if len(nets) == 1 else ""

        port_buffers = {name for name, (cell, _) in cells.items()
                        if base_cell(cell).startswith(("BUF", "HB")) and source(name) is None}
        self.port_hold = set()
        changed = True
        while changed:
            changed = False
            for name, group in kind.items():
                if group == "hold" and name not in self.port_hold:
                    driver = source(name)
                    if driver is None or driver in port_buffers or driver in self.port_hold:
                        self.port_hold.add(name)
                        changed = True

    def attribute(self):
        """Unit of every cell: its own hierarchy, else the nearest named cell forward, else backward."""
        unit = {}
        for name in self.rows:
            if "." in name:
                unit[name] = (name.split(".", 1)[0], "named")
        anchors = list(unit)

        # forward: walk back from each named cell through unnamed drivers
        forward = {}
        frontier = [(name, unit[name][0]) for name in anchors]
        while frontier:
            following = []
            for name, owner in frontier:
                for _, net in self.inputs[name]:
                    driver = self.drivers.get(net)
                    if driver and driver not in unit and driver not in forward:
                        forward[driver] = owner
                        following.append((driver, owner))
            frontier = following

        # backward: walk on from each named cell through unnamed loads
        backward = {}
        frontier = [(name, unit[name][0]) for name in anchors]
        while frontier:
            following = []
            for name, owner in frontier:
                for net in self.outputs[name]:
                    for load, _ in self.loads[net]:
                        if load not in unit and load not in backward:
                            backward[load] = owner
                            following.append((load, owner))
            frontier = following

        for name in self.rows:
            if name in unit:
                continue
            if name in forward:
                unit[name] = (forward[name], "forward")
            elif name in backward:
                unit[name] = (backward[name], "backward")
            else:
                unit[name] = ("unattributed", "unattributed")
        self.unit = unit

    def tables(self):
        """Sums (count, internal, switching, leakage, total in W) per table and row."""
        tables = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0]))

        def add(table, row, values, count=1):
            sums = tables[table][row]
            sums[0] += count
            for index, value in enumerate(values):
                sums[index + 1] += value

        for name, (cell, values) in self.rows.items():
            group = self.kind[name]
            if group == "macros":
                stated = self.stated.get(cell, 0.0) * 1e-3
                add("classes", "macros", values[:3] + [values[3] + stated])
                if cell in self.stated:
                    add("classes", "macros stated", [0.0, 0.0, 0.0, stated])
                add("classes", "all", values[:3] + [values[3] + stated])
                add("flavours", "macros", values[:3] + [values[3] + stated])
                add("macros", cell, values[:3] + [values[3] + stated])
                add("macros", "all", values[:3] + [values[3] + stated])
                continue
            add("classes", group, values)
            add("classes", "cells", values)
            add("classes", "all", values)
            if group == "hold" and name in self.port_hold:
                add("classes", "hold port", values)
            if group == "repair":
                label = next((label for label, pattern in REPAIR_NAMES if pattern.search(name)),
                             "other buffers and inverters" if base_cell(cell).startswith(("BUF", "INV"))
                             else "other")
                add("classes", "repair " + label, values)

            named = name.startswith(TREE_NAMES)
            if group == "tree":
                add("tree", "named and connected" if named else "connected only", values)
                prefix = re.match(r"clkbuf_(leaf|skew|0)_|clkbuf_|sram_clock", name)
                add("tree", "names " + (prefix.group(0) if prefix else "other"), values)
            elif named:
                add("tree", "named only", values)

            owner, how = self.unit[name]
            add("units", owner, values)
            add("attribution", how, values)

            match = FLAVOUR.search(cell)
            flavour = FLAVOUR_NAMES[match.group(1)] if match else "other"
            add("flavours", flavour, values)
            add("flavours", "cells", values)
            if group == "flops":
                add("flavours", "flops " + flavour, values)
                add("flavours", "flops", values)
        tables["classes"]["physical"] = [self.physical, 0.0, 0.0, 0.0, 0.0]
        return tables

    def check(self):
        """Reasons why the split disagrees with the run's report."""
        sums = self.tables()["classes"]
        figures = self.figures
        reasons = []
        total = sum(sums[key][4] for key in CLASSES) * 1e3
        cells = sum(sums[key][4] for key in CLASSES if key != "macros") * 1e3
        checks = [
            ("classes' total", total, figures["power_mw"], "power_mw"),
            ("cell classes' total", cells, figures["power_mw"] - figures["macro_power_mw"],
             "power_mw - macro_power_mw"),
            ("internal power", sums["all"][1] * 1e3, figures["internal_power_mw"], "internal_power_mw"),
            ("switching power", sums["all"][2] * 1e3, figures["switching_power_mw"], "switching_power_mw"),
            ("leakage power", sums["all"][3] * 1e3, figures["leakage_power_mw"], "leakage_power_mw"),
        ]
        lines = []
        for label, value, reference, source in checks:
            error = abs(value - reference) / reference if reference else math.inf
            lines.append(f"{self.folder}: {label} {value:.3f} mW, {source} {reference:.3f} mW "
                         f"({100 * error:.2f}%)")
            if error > TOLERANCE:
                reasons.append(f"{self.folder}: the {label} is {value:.3f} mW, but report.json's {source} is "
                               f"{reference:.3f} mW ({100 * error:.2f}%, at most {100 * TOLERANCE:g}%)")
        components = sum(sums["all"][1:4])
        if abs(components - sums["all"][4] + sums["macros stated"][4]) > TOLERANCE * sums["all"][4]:
            reasons.append(f"{self.folder}: internal, switching and leakage power add up to {components * 1e3:.3f} mW, "
                           f"but the table's totals to {(sums['all'][4] - sums['macros stated'][4]) * 1e3:.3f} mW")
        if sums["cells"][0] != figures["placed_cells"]:
            reasons.append(f"{self.folder}: {sums['cells'][0]} standard cells, but report.json's placed_cells is "
                           f"{figures['placed_cells']}")
        return lines, reasons


def labels_for(folders):
    """Short, distinct names of the run folders."""
    for depth in range(1, 8):
        labels = ["/".join(folder.resolve().parts[-depth:]) for folder in folders]
        if len(set(labels)) == len(labels):
            return labels
    return [str(folder) for folder in folders]


def simple_table(groups, header, rows):
    """A reStructuredText simple table, with an optional header row of column groups."""
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    spans = []
    column = 1
    for label, size in groups or []:
        span = sum(widths[column:column + size]) + 2 * (size - 1)
        if len(label) > span:
            widths[column + size - 1] += len(label) - span
            span = len(label)
        spans.append((label, span))
        column += size

    numeric = [index > 0 and any(re.fullmatch(r"[+-]?\d[\d.]*", str(row[index])) for row in rows)
               for index in range(len(header))]

    def line(cells):
        parts = [str(cell).rjust(width) if right else str(cell).ljust(width)
                 for cell, width, right in zip(cells, widths, numeric)]
        return "  ".join(parts).rstrip()

    border = "  ".join("=" * width for width in widths)
    output = [border]
    if groups:
        output.append("  ".join(["level".ljust(widths[0])] + [label.center(span) for label, span in spans]).rstrip())
        output.append("  ".join(["-" * widths[0]] + ["-" * span for _, span in spans]))
    output += [line(header), border] + [line(row) for row in rows] + [border]
    return "\n".join(output)


def render(splits, labels, before, before_label):
    """The report: a runs table above each split table."""
    tables = [split.tables() for split in splits]
    before_tables = before.tables() if before else None

    def runs_table():
        rows = []
        for split, label in ([(before, before_label)] if before else []) + list(zip(splits, labels)):
            figures = split.figures
            rows.append([label, str(split.folder), f"{figures['power_mw']:.3f}", f"{figures['macro_power_mw']:.3f}",
                         f"{figures['power_mw'] - figures['macro_power_mw']:.3f}",
                         f"{figures['leakage_power_mw']:.3f}", f"{figures['clock_slew_ps']:.2f}",
                         f"{figures['setup_slack_ns']:.3f}", f"{figures['hold_slack_ns']:.3f}",
                         str(figures["placed_cells"])])
        header = ["level", "run folder", "power_mw", "macro_power_mw", "cell power mW", "leakage_power_mw",
                  "clock_slew_ps", "setup_slack_ns", "hold_slack_ns", "placed_cells"]
        return simple_table(None, header, rows)

    def numbers(sums, only_total=False):
        count = str(sums[0])
        if only_total:
            return [count, "", "", "", f"{sums[4] * 1e3:.3f}"]
        return [count] + [f"{value * 1e3:.3f}" for value in sums[1:]]

    def difference(now, then):
        return [f"{now[0] - then[0]:+d}", signed((now[3] - then[3]) * 1e3), signed((now[4] - then[4]) * 1e3)]

    always = {"named and connected", "connected only", "named only", "unattributed", "hold port"}

    def table(name, rows, first, extra=()):
        groups = []
        header = [first]
        quantities = ["count", "internal mW", "switching mW", "leakage mW", "total mW"]
        if before:
            groups.append((f"before: {before_label}", 5))
            header += quantities
        for label in labels:
            groups.append((label, 8 if before else 5))
            header += quantities + (["Δ count", "Δ leakage", "Δ total"] if before else [])
        body = []
        for label, key, only_total in rows:
            line = [label]
            present = [table_set[name].get(key) for table_set in tables]
            then = before_tables[name].get(key) if before else None
            if not any(present) and not then and key not in always:
                continue
            present = [sums or [0, 0.0, 0.0, 0.0, 0.0] for sums in present]
            then = then or ([0, 0.0, 0.0, 0.0, 0.0] if before else None)
            if before:
                line += numbers(then, only_total)
            for sums in present:
                line += numbers(sums, only_total)
                if before:
                    line += difference(sums, then)
            body.append(line)
        return simple_table(groups, header, body + list(extra))

    def report_rows(figure_rows):
        rows = []
        for label, function in figure_rows:
            line = [label]
            values = ([before] if before else []) + list(splits)
            for index, split in enumerate(values):
                line += ["", "", "", "", f"{function(split.figures):.3f}"]
                if before and index > 0:
                    line += ["", "", signed(function(split.figures) - function(before.figures))]
            rows.append(line)
        return rows

    class_rows = [
        ("macros", "macros", False),
        ("(stated in the sign-off configuration)", "macros stated", True),
        ("flops", "flops", False),
        ("clock gates and lockup latches", "gates", False),
        ("clock tree", "tree", False),
        ("hold cells", "hold", False),
        ("(input-port hold cells)", "hold port", False),
        ("repair and input buffers", "repair", False),
    ]
    class_rows += [(f"({label})", "repair " + label, False)
                   for label in [label for label, _ in REPAIR_NAMES] + ["other buffers and inverters", "other"]]
    class_rows += [
        ("spares", "spares", False),
        ("logic", "logic", False),
        ("standard cells", "cells", False),
        ("all classes", "all", False),
        ("physical (filler, tap)", "physical", True),
    ]
    checks = report_rows([("report.json power_mw", lambda figures: figures["power_mw"]),
                          ("report.json cell power", lambda figures: figures["power_mw"] - figures["macro_power_mw"])])
    classes = table("classes", class_rows, "class", checks)

    tree_rows = [("by name and by connectivity", "named and connected", False),
                 ("by connectivity only", "connected only", False),
                 ("by name only, not in the tree", "named only", False)]
    tree_rows += [(f"tree cells named {prefix}*", "names " + prefix, False)
                  for prefix in ("clkbuf_leaf_", "clkbuf_skew_", "clkbuf_0_", "sram_clock")]
    tree_rows.insert(6, ("tree cells named clkbuf_* otherwise", "names clkbuf_", False))
    tree_rows.append(("tree cells with other names", "names other", False))

    keys = set()
    for table_set in tables + ([before_tables] if before else []):
        keys.update(table_set["units"])
    reference = tables[0]["units"]
    units = sorted((key for key in keys if key != "unattributed"),
                   key=lambda key: (-(reference.get(key) or [0, 0, 0, 0, 0])[4], key))
    unit_rows = [(key, key, False) for key in units] + [("unattributed", "unattributed", False)]
    attribution_rows = [("own hierarchical name", "named", False),
                        ("forward to a named cell", "forward", False),
                        ("backward to a named driver", "backward", False),
                        ("unattributed", "unattributed", False)]
    flavour_rows = [(flavour, flavour, False) for flavour in ("LVT", "RVT", "SLVT", "other")]
    flavour_rows += [("standard cells", "cells", False)]
    flavour_rows += [(f"flops, {flavour}", "flops " + flavour, False) for flavour in ("LVT", "RVT", "SLVT", "other")]
    flavour_rows += [("flops", "flops", False), ("macros", "macros", False)]

    masters = set()
    for table_set in tables + ([before_tables] if before else []):
        masters.update(key for key in table_set["macros"] if key != "all")
    macro_rows = [(master, master, False) for master in sorted(masters)] + [("macros", "all", False)]

    sections = [
        ("Classes", classes),
        ("Macros by type, with the power stated in the sign-off configuration", table("macros", macro_rows, "macro")),
        ("Clock tree, by name and by connectivity", table("tree", tree_rows, "clock-tree cells")),
        ("Standard cells by unit", table("units", unit_rows, "unit")),
        ("Attribution of cells without a hierarchical name", table("attribution", attribution_rows, "unit from")),
        ("Threshold-voltage flavours", table("flavours", flavour_rows, "flavour")),
    ]
    folders = ([str(before.folder)] if before else []) + [str(split.folder) for split in splits]
    text = [f".. generated by scripts/power_split.py from {', '.join(folders)}", ""]
    title = "Standard-cell power split"
    text += [title, "=" * len(title), ""]
    for heading, body in sections:
        text += [heading, "-" * len(heading), "", runs_table(), "", body, ""]
    return "\n".join(text)


def signed(value):
    text = f"{value:+.3f}"
    return "+0.000" if text == "-0.000" else text


def default_models():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform and os.environ.get("FLOW_HOME"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    if not platform:
        return []
    return sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*.v"))) + \
        sorted(str(path) for path in (REPOSITORY / "sim").glob("fakeram*.sv"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off output folders, one column group each")
    parser.add_argument("--compare", type=Path, help="a run to show beside each, with the differences")
    parser.add_argument("--out", type=Path, required=True, help="reStructuredText file to write")
    parser.add_argument("--models", nargs="+", help="Verilog models of the cells and macros")
    args = parser.parse_args()

    models_paths = args.models or default_models()
    missing = [path for path in models_paths if not os.path.isfile(path)]
    if not models_paths or missing:
        print(f"error: cell models missing: {missing or 'none found (give --models, or set PLATFORM_DIR)'}",
              file=sys.stderr)
        print("POWER SPLIT FAIL", file=sys.stderr)
        return 1
    models = read_models(models_paths)

    splits = []
    reasons = []
    for folder in ([args.compare] if args.compare else []) + args.runs:
        try:
            split = Split(folder, models)
        except (Failure, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
            reasons.append(str(error) if str(folder) in str(error) else f"{folder}: {error}")
            continue
        lines, failures = split.check()
        print("\n".join(lines))
        reasons += failures
        splits.append(split)
    if reasons:
        for reason in reasons:
            print(f"error: {reason}", file=sys.stderr)
        print("POWER SPLIT FAIL", file=sys.stderr)
        return 1

    before = splits.pop(0) if args.compare else None
    labels = labels_for(args.runs)
    before_label = labels_for([args.compare] + args.runs)[0] if before else None
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(render(splits, labels, before, before_label))
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
