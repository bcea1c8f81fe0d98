#!/usr/bin/env python3
"""Write a one-instance wrapper of a block's timing model, and its SDC from the block's hand-off SDC."""

import argparse
import csv
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)\s*;")
CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
BIT = re.compile(r"^(\w+)\[(\d+)\]$")

PORT_DELAY = re.compile(
    r"^(set_input_delay|set_output_delay) -clock (\S+) -reference_pin \[get_pins \{[^}]+\}\]"
    r"(?: (-max|-min))? (-?[\d.]+) (\[get_ports .+\])\s*$")


def read_pins(path):
    """Cell name and {pin: direction} of the model's single cell."""
    cell = None
    pins = {}
    pending = None
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"error: {path}: {error.strerror}")
    with handle:
        for line in handle:
            match = CELL.match(line)
            if match:
                if cell is not None:
                    sys.exit(f"error: {path} holds more than one cell")
                cell = match.group(1)
                continue
            match = PIN.match(line)
            if match and cell is not None:
                pending = match.group(1)
                continue
            match = DIRECTION.match(line)
            if match and pending is not None:
                pins[pending] = match.group(1)
                pending = None
    if cell is None or not pins:
        sys.exit(f"error: {path} has no cell with pins")
    return cell, pins


def write_wrapper(cell, pins, path):
    """Buses keep their names and ranges, so the hand-off SDC's port names hold in the wrapper."""
    ports = {}
    for pin, direction in pins.items():
        bit = BIT.match(pin)
        name, index = (bit.group(1), int(bit.group(2))) if bit else (pin, None)
        entry = ports.setdefault(name, {"direction": direction, "bits": []})
        if entry["direction"] != direction:
            sys.exit(f"error: bus {name} mixes directions")
        if index is not None:
            entry["bits"].append(index)
    names = sorted(ports)
    lines = [f"module {cell}_wrapper ({', '.join(names)});"]
    for name in names:
        entry = ports[name]
        width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
        lines.append(f"  {entry['direction']} {width}{name};")
    lines.append("")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  {cell} u_block (\n    {connections}\n  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_references(path):
    """{clock: (late, early)} clock arrival at each reference register in the flat design, in ps."""
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"error: {path}: {error.strerror}")
    references = {}
    for row in rows:
        try:
            references[row["clock"]] = (float(row["late"]), float(row["early"]))
        except (KeyError, TypeError, ValueError):
            sys.exit(f"error: {path}: unreadable row {row}")
    if not references:
        sys.exit(f"error: {path} names no clock")
    return references


def convert_sdc(sdc_path, references):
    """The hand-off SDC with port delays counted from the clock edge at the block's clock pin.

    The flat design's port delays start at a reference register's clock pin, which the wrapper does not
    have, so each takes that register's clock arrival: late for a maximum delay and early for a minimum
    one at an input, and subtracted the other way round at an output. The derates stay, because the
    model's clock-to-output arcs are written without them, as any cell's arcs are.
    """
    lines = []
    with open(sdc_path) as handle:
        text = handle.read().replace("\\\n", " ")
    for number, line in enumerate(text.split("\n"), 1):
        stripped = line.strip()
        where = f"{sdc_path}:{number}"
        if "-reference_pin" not in stripped:
            if "get_pins" in stripped or "get_cells" in stripped:
                sys.exit(f"error: {where}: the wrapper has no internal pins or cells")
            lines.append(line)
            continue
        match = PORT_DELAY.match(stripped)
        if not match:
            sys.exit(f"error: {where}: unread port delay")
        command, clock, bound, value, ports = match.groups()
        if clock not in references:
            sys.exit(f"error: {where}: no reference arrival for {clock}")
        late, early = references[clock]
        for kind in ([bound] if bound else ["-max", "-min"]):
            if command == "set_input_delay":
                shift = late if kind == "-max" else early
            else:
                shift = -early if kind == "-max" else -late
            lines.append(f"{command} -clock {clock} {kind} {float(value) + shift:.2f} {ports}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", help="the block's timing model")
    parser.add_argument("--verilog", help="write the wrapper netlist here")
    parser.add_argument("--sdc", help="the block's hand-off SDC")
    parser.add_argument("--references", help="clock arrival at the reference registers, from the flat timing")
    parser.add_argument("--out-sdc", help="write the wrapper's SDC here")
    args = parser.parse_args()

    cell, pins = read_pins(args.liberty)
    if args.verilog:
        write_wrapper(cell, pins, args.verilog)
    if args.out_sdc:
        if not (args.sdc and args.references):
            sys.exit("error: --out-sdc needs --sdc and --references")
        lines = convert_sdc(args.sdc, read_references(args.references))
        header = (f"# generated by scripts/model_wrapper.py from {args.sdc}, "
                  f"with the reference arrivals of {args.references}")
        with open(args.out_sdc, "w") as handle:
            handle.write("\n".join([header] + lines).rstrip("\n") + "\n")


if __name__ == "__main__":
    main()
