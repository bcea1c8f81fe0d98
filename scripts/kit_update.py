#!/usr/bin/env python3
"""Derive the updated kit from the installed ASAP7 platform, or find its withdrawn cells in a netlist."""

import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path

FLAVOURS = ["L", "R", "SL"]
LIBERTY_FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIBERTY_GROUPS = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]

XOR_FUNCTIONS = ["XOR2", "XNOR2"]
XOR_MIN_DRIVE = 2.0

# AND-OR-invert and OR-AND-invert cells are withdrawn by their input groups
THREE_GROUPS = [
    (2, 1, 1), (2, 2, 1), (2, 2, 2),
    (3, 1, 1), (3, 2, 1), (3, 2, 2),
    (3, 3, 1), (3, 3, 2), (3, 3, 3),
]
INVERTING = {"AOI": "AO", "OAI": "OA"}
# two single inputs have a gate of their own in place of a two-group cell
SINGLE_PAIR = {"AO": "OR2", "OA": "AND2", "AOI": "NOR2", "OAI": "NAND2"}

CAPACITANCE_SCALE = 1.1
RAISED_METALS = range(1, 8)

NAME = re.compile(r"^([A-Z][A-Za-z0-9]*?)x(p\d+|\d+(?:p\d+)?)([a-z]*)_ASAP7_75t_(L|R|SL|SRAM)$")
NOTE = "written by scripts/kit_update.py from {}"


def split_name(name):
    """Function, drive and flavour of a cell name, or None for cells without a drive."""
    match = NAME.match(name)
    if not match:
        return None
    function, drive, variant, flavour = match.groups()
    value = float(("0" + drive if drive.startswith("p") else drive).replace("p", "."))
    return function + ("" if not variant else "/" + variant), value, flavour


def groups_name(groups):
    return "".join(str(size) for size in groups)


WITHDRAWN_FUNCTIONS = {prefix + groups_name(groups) for prefix in INVERTING for groups in THREE_GROUPS}


def withdrawn(name):
    parts = split_name(name)
    if parts is None or parts[2] not in FLAVOURS:
        return False
    function, drive, _ = parts
    if function in XOR_FUNCTIONS:
        return drive < XOR_MIN_DRIVE
    return function in WITHDRAWN_FUNCTIONS


# boolean functions of Liberty
class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"unparsed function: {text}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while self.peek() in ("*", "&"):
            self.take()
            node = ("and", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_not()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced function")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(f"unexpected {token!r} in function")
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def value(self, inputs, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return inputs[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - self.value(inputs, node[1])
        left = self.value(inputs, node[1])
        right = self.value(inputs, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path):
    """Cells of a Liberty file, each with its input pins and its output pins' functions."""
    text = open_text(path).read()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?([^)\"\s]+)\"?\s*\)", text, re.M)]
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        pins = list(re.finditer(r"(?<![A-Za-z_])pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
        inputs, outputs = [], {}
        for pin_index, pin in enumerate(pins):
            pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
            pin_body = body[pin.start():pin_end]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
            if direction and direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif direction and direction.group(1) == "output" and function:
                outputs[pin.group(1)] = Expression(function.group(1))
        cells[name] = {"inputs": inputs, "outputs": outputs}
    return cells


def read_lef_macros(path):
    return re.findall(r"^MACRO\s+(\S+)", path.read_text(), re.M)


def input_groups(pins):
    """Input pins grouped by their letter (A1 A2 B -> [[A1 A2] [B]]), in the order of the letters."""
    groups = {}
    for pin in sorted(pins):
        letter = re.match(r"[A-Z]+", pin).group(0)
        groups.setdefault(letter, []).append(pin)
    return [groups[letter] for letter in sorted(groups)]


def masters_of(function, flavour, cells, min_drive=0.0):
    """Cells of one function and flavour in order of drive, from min_drive up."""
    found = []
    for name in cells:
        parts = split_name(name)
        if parts and parts[0] == function and parts[2] == flavour and parts[1] >= min_drive and not withdrawn(name):
            found.append((parts[1], name))
    return [name for _, name in sorted(found)]


def map_groups(signal_groups, cell_name, cells):
    """Connect signal groups to a cell's input groups of the same sizes, in order, or None."""
    cell_groups = input_groups(cells[cell_name]["inputs"])
    if [len(group) for group in cell_groups] != [len(group) for group in signal_groups]:
        return None
    pins = {}
    for cell_group, signal_group in zip(cell_groups, signal_groups):
        pins.update(zip(cell_group, signal_group))
    return pins


def output_pin(cell_name, cells):
    outputs = cells[cell_name]["outputs"]
    if len(outputs) != 1:
        raise ValueError(f"{cell_name}: expected one output")
    return next(iter(outputs))


def build_cell(function, flavour, signal_groups, output, cells, min_drive=0.0):
    masters = masters_of(function, flavour, cells, min_drive)
    if not masters:
        return None
    pins = map_groups(signal_groups, masters[0], cells)
    if pins is None:
        return None
    pins[output_pin(masters[0], cells)] = output
    return {"masters": masters, "pins": pins}


def candidates(name, cells):
    """Replacement networks of a withdrawn cell. An internal net is called 'inner'."""
    function, _, flavour = split_name(name)
    inputs = cells[name]["inputs"]
    output = output_pin(name, cells)
    if function in XOR_FUNCTIONS:
        cell = build_cell(function, flavour, [[pin] for pin in sorted(inputs)], output, cells, XOR_MIN_DRIVE)
        return [{"direct": sorted(inputs), "cells": [cell]}] if cell else []

    prefix = function[:3]
    plain = INVERTING[prefix]
    groups = input_groups(inputs)
    found = []

    # the same groups without inversion, then an inverter
    gate = build_cell(plain + groups_name(len(group) for group in groups), flavour, groups, "inner", cells)
    inverter = build_cell("INV", flavour, [["inner"]], output, cells)
    if gate and inverter:
        found.append({"direct": [], "cells": [gate, inverter]})

    # one group kept on a two-group inverting cell, the other two merged ahead of it
    for kept in groups:
        merged = sorted((group for group in groups if group is not kept), key=len, reverse=True)
        sizes = [len(group) for group in merged]
        merge_function = SINGLE_PAIR[plain] if sizes == [1, 1] else plain + groups_name(sizes)
        final_function = SINGLE_PAIR[prefix] if len(kept) == 1 else prefix + groups_name([len(kept), 1])
        merge = build_cell(merge_function, flavour, merged, "inner", cells)
        final = build_cell(final_function, flavour, [kept, ["inner"]], output, cells)
        if merge and final:
            found.append({"direct": list(kept), "cells": [merge, final]})
    return found


def truth_table(evaluate, pins):
    return [evaluate(dict(zip(pins, bits))) for bits in itertools.product((0, 1), repeat=len(pins))]


def network_value(candidate, inputs, cells):
    nets = dict(inputs)
    for cell in candidate["cells"]:
        master = cells[cell["masters"][0]]
        cell_inputs = {pin: nets[cell["pins"][pin]] for pin in master["inputs"]}
        for pin, expression in master["outputs"].items():
            nets[cell["pins"][pin]] = expression.value(cell_inputs)
    return nets


def check_candidate(name, candidate, cells):
    """Exhaustive comparison of a replacement with the withdrawn cell's function; the reason of a mismatch."""
    inputs = sorted(cells[name]["inputs"])
    output = output_pin(name, cells)
    for cell in candidate["cells"]:
        reference = cells[cell["masters"][0]]
        for master in cell["masters"][1:]:
            other = cells[master]
            if sorted(other["inputs"]) != sorted(reference["inputs"]) or other["outputs"].keys() != reference["outputs"].keys():
                return f"{master} has other pins than {cell['masters'][0]}"
            pins = sorted(reference["inputs"])
            for pin, expression in reference["outputs"].items():
                if truth_table(expression.value, pins) != truth_table(other["outputs"][pin].value, pins):
                    return f"{master} differs from {cell['masters'][0]}"
    expected = truth_table(cells[name]["outputs"][output].value, inputs)
    got = truth_table(lambda values: network_value(candidate, values, cells)[output], inputs)
    if got != expected:
        return "function differs"
    return None


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def write_replacements(path, table, platform):
    with open(path, "w") as out:
        out.write(f"# {NOTE.format(platform)}\n")
        for name in sorted(table):
            out.write(f"dict set replacements {name} {{\n")
            for candidate in table[name]:
                cells = []
                for cell in candidate["cells"]:
                    pins = " ".join(f"{pin} {net}" for pin, net in sorted(cell["pins"].items()))
                    cells.append(f"{{masters {tcl_list(cell['masters'])} pins {{{pins}}}}}")
                out.write(f"  {{direct {tcl_list(candidate['direct'])} cells {{{' '.join(cells)}}}}}\n")
            out.write("}\n")


def scale_number(text):
    return f"{float(text) * CAPACITANCE_SCALE:.6g}"


def raise_layer_rc(source, target, platform):
    layers = set()
    lines = [f"# {NOTE.format(platform)}, M1 to M7 capacitance times {CAPACITANCE_SCALE}"]
    for line in source.read_text().splitlines():
        layer = re.search(r"-layer\s+M(\d+)\b", line)
        wire = re.match(r"\s*set_wire_rc\s+-(signal|clock)\b", line)
        if (layer and int(layer.group(1)) in RAISED_METALS) or wire:
            line, count = re.subn(r"(-capacitance\s+)(\S+)", lambda m: m.group(1) + scale_number(m.group(2)), line)
            if count != 1:
                raise SystemExit(f"{source}: no capacitance in '{line}'")
            if layer:
                layers.add(int(layer.group(1)))
        lines.append(line)
    if layers != set(RAISED_METALS):
        raise SystemExit(f"{source}: layer RC found for M{sorted(layers)} only")
    target.write_text("\n".join(lines) + "\n")


def raise_extraction_rules(source, target):
    """Coupling and fringe columns of every capacitance table of M1 to M7; the RESOVER tables hold resistance."""
    metal = None
    resistance_only = False
    scaled = {}
    out = []
    for line in source.read_text().splitlines():
        words = line.split()
        if words[:1] == ["Metal"]:
            metal = int(words[1])
            resistance_only = "RESOVER" in words
        elif words[:1] == ["END"]:
            pass
        elif (len(words) == 4 and metal in RAISED_METALS and not resistance_only
              and all(re.match(r"^-?[0-9.]+(e[-+]?\d+)?$", word) for word in words)):
            words[1] = scale_number(words[1])
            words[2] = scale_number(words[2])
            line = " ".join(words)
            scaled[metal] = scaled.get(metal, 0) + 1
        out.append(line)
    if set(scaled) != set(RAISED_METALS):
        raise SystemExit(f"{source}: capacitance tables found for M{sorted(scaled)} only")
    target.write_text("\n".join(out) + "\n")
    return scaled


def check_netlist(path):
    """Instances of withdrawn cells in a gate-level netlist, by master."""
    found = {}
    instance = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    instances = 0
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if not match or split_name(match.group(1)) is None:
                continue
            instances += 1
            if withdrawn(match.group(1)):
                found.setdefault(match.group(1), []).append(match.group(2))
    if instances == 0:
        print(f"error: {path} has no instance of a kit cell")
        print("WITHDRAWN FAIL")
        return 1
    print(f"{path}: {instances} kit cells, {sum(len(names) for names in found.values())} withdrawn")
    for master, names in sorted(found.items()):
        print(f"  {master}: {len(names)} ({', '.join(names[:5])}{', ...' if len(names) > 5 else ''})")
    print("WITHDRAWN FAIL" if found else "WITHDRAWN PASS")
    return 1 if found else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", type=Path)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--check", type=Path, metavar="NETLIST",
                        help="fail if the netlist holds a withdrawn cell, in place of deriving the kit")
    args = parser.parse_args()
    if args.check:
        return check_netlist(args.check)
    if not args.platform or not args.out:
        parser.error("--platform and --out are needed to derive the kit")
    platform = args.platform
    args.out.mkdir(parents=True, exist_ok=True)

    lefs = sorted(path for flavour in FLAVOURS for path in (platform / "lef").glob(f"asap7sc7p5t_28_{flavour}_1x_*.lef"))
    liberties = sorted(path for flavour in FLAVOURS for group in LIBERTY_GROUPS
                       for path in (platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{LIBERTY_FLAVOURS[flavour]}_*_nldm_*.lib*"))
    if len(lefs) != len(FLAVOURS) or not liberties:
        raise SystemExit(f"{platform}: cell views not found")

    report = []
    names = set()
    for path in lefs:
        macros = read_lef_macros(path)
        found = sorted(name for name in macros if withdrawn(name))
        names.update(found)
        report.append((path.name, len(found), len(macros)))

    # functions from the slow corner, whose files hold every cell of a flavour
    cells = {}
    for path in liberties:
        library = read_liberty(path)
        found = [name for name in library if withdrawn(name)]
        names.update(found)
        report.append((path.name, len(found), len(library)))
        if "_SS_" in path.name:
            cells.update(library)

    missing = sorted(name for name in names if name not in cells)
    if missing:
        raise SystemExit(f"no slow-corner Liberty for {' '.join(missing)}")

    table = {}
    failures = []
    for name in sorted(names):
        options = candidates(name, cells)
        if not options:
            failures.append(f"{name}: no replacement in the kit")
        for option in options:
            reason = check_candidate(name, option, cells)
            if reason:
                failures.append(f"{name} by {' + '.join(cell['masters'][0] for cell in option['cells'])}: {reason}")
        table[name] = options
    if failures:
        raise SystemExit("replacements fail their check:\n  " + "\n  ".join(failures))

    (args.out / "withdrawn.txt").write_text("\n".join(sorted(names)) + "\n")
    write_replacements(args.out / "replacements.tcl", table, platform)
    raise_layer_rc(platform / "setRC.tcl", args.out / "setRC.tcl", platform)
    scaled = raise_extraction_rules(platform / "rcx_patterns.rules", args.out / "rcx_patterns.rules")

    by_function = {}
    for name in names:
        function = split_name(name)[0]
        by_function[function] = by_function.get(function, 0) + 1
    lines = [f"withdrawn cells in each kit file of the {', '.join(FLAVOURS)} flavours"]
    lines += [f"  {file}: {count} of {total}" for file, count, total in report]
    lines.append(f"withdrawn cell names: {len(names)}")
    lines += [f"  {function}: {count}" for function, count in sorted(by_function.items())]
    lines.append(f"replacements checked exhaustively: {sum(len(options) for options in table.values())}")
    lines.append(f"extraction rules: {sum(scaled.values())} capacitance rows of M1 to M7 times {CAPACITANCE_SCALE}")
    (args.out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
