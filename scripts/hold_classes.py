#!/usr/bin/env python3
"""Count the hold buffers and clock-tree cells of a routed netlist by the class of path they serve."""

import argparse
import collections
import re
import sys
from pathlib import Path

CELL_PORTS = re.compile(r"^\s*(input|output)\s+([^;]+);")
MODULE = re.compile(r"^\s*module\s+(\w+)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
FLAVOURS = ["L", "R", "SL"]

CLASSES = [
    "shift link within one gate group",
    "shift link across gate groups",
    "shift link across clocks",
    "port path",
    "SRAM input",
    "functional path",
]


def read_directions(models):
    """Output pins of every cell, from the kit's Verilog models."""
    outputs = {}
    for path in models:
        module = None
        for line in Path(path).read_text(errors="replace").splitlines():
            match = MODULE.match(line)
            if match:
                module = re.sub(r"_ASAP7_75t_\w+$", "", match.group(1))
                outputs.setdefault(module, set())
                continue
            match = CELL_PORTS.match(line)
            if match and module and match.group(1) == "output":
                for name in match.group(2).replace("reg", "").split(","):
                    outputs[module].add(name.strip().split()[-1])
    return outputs


def read_netlist(path, unread=None):
    """Instances with their cell and pin connections, and the top's ports by direction."""
    text = Path(path).read_text()
    instances = {}
    ports = {"input": set(), "output": set()}
    body = text.split(";")
    for statement in body:
        statement = " ".join(statement.split())
        if unread is not None and not readable(statement):
            unread.append(statement)
        head = re.match(r"(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)$", statement)
        if head:
            name = head.group(3)
            if head.group(2):
                high, low = map(int, re.findall(r"\d+", head.group(2)))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[head.group(1)].add(f"{name}[{bit}]")
            else:
                ports[head.group(1)].add(name)
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "wire", "input", "output", "assign"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(statement):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = net
        instances[match.group(2).lstrip("\\").strip()] = (match.group(1), pins)
    return instances, ports


def readable(statement):
    words = statement.split()
    if not words or words[0] in ("module", "endmodule", "wire", "input", "output"):
        return True
    match = INSTANCE.match(statement)
    return bool(match) and match.group(1) != "assign" and statement.endswith(")") \
        and statement.count("(") == statement.count(")")


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


class Netlist:
    """A routed netlist with the driver and the loads of every net."""

    def __init__(self, path, models, strict=False):
        outputs = read_directions(models)
        unread = [] if strict else None
        self.instances, self.ports = read_netlist(path, unread)
        if unread:
            sys.exit(f"error: {path}: unreadable statement ({len(unread)} in all): {unread[0][:120]}")
        if not self.instances:
            sys.exit(f"error: no instances read from {path}")

        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            base = base_cell(cell)
            if base not in outputs and not cell.startswith("fakeram"):
                sys.exit(f"error: no model gives the pins of {cell}")
            for pin, net in pins.items():
                if not net:
                    continue
                is_output = pin.startswith("rd_out") if cell.startswith("fakeram") else pin in outputs[base]
                if is_output:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.ports["input"]:
            self.drivers[port] = ("PORT", port)

    def is_buffer(self, name):
        return name != "PORT" and base_cell(self.instances[name][0]).startswith(("BUF", "HB"))

    def is_hold(self, name):
        return name.startswith("hold") and self.is_buffer(name)

    @staticmethod
    def is_tree(name):
        return name.startswith(("clkbuf", "clkload", "sram_clock"))

    # the end pins that a buffer's output reaches through further buffers
    def end_pins(self, name):
        found = []
        stack = [self.instances[name][1]["Y"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                if self.is_buffer(load):
                    stack.append(self.instances[load][1]["Y"])
                else:
                    found.append((load, pin))
            if net in self.ports["output"]:
                found.append(("PORT", net))
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", help="write the table here as well")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.models)
    instances, ports = netlist.instances, netlist.ports
    drivers, loads = netlist.drivers, netlist.loads
    is_buffer, is_hold, is_tree = netlist.is_buffer, netlist.is_hold, netlist.is_tree

    # the clock root of a register: the clock port or the clock gate behind the tree's buffers
    def clock_root(name):
        net = instances[name][1].get("CLK")
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PORT":
                return source + ":" + pin
            if is_buffer(source) or base_cell(instances[source][0]).startswith(("INV",)):
                net = instances[source][1].get("A")
                continue
            return source
        return None

    def domain(root):
        net = None
        name = root
        for _ in range(64):
            if name is None:
                return None
            if name.startswith("PORT:"):
                return name[5:]
            net = instances[name][1].get("CLK") or instances[name][1].get("A")
            if net not in drivers:
                return None
            source, pin = drivers[net]
            name = "PORT:" + pin if source == "PORT" else source
        return None

    end_pins = netlist.end_pins

    def source_of(name):
        net = instances[name][1]["A"]
        for _ in range(256):
            source, pin = drivers.get(net, (None, None))
            if source is None or source == "PORT" or not is_buffer(source):
                return source, pin
            net = instances[source][1]["A"]
        return None, None

    counts = collections.Counter()
    ends = collections.defaultdict(set)
    for name in instances:
        if not is_hold(name):
            continue
        source, source_pin = source_of(name)
        targets = end_pins(name)
        kinds = set()
        for load, pin in targets:
            if load == "PORT":
                kinds.add("port path")
            elif instances[load][0].startswith("fakeram"):
                kinds.add("SRAM input")
            elif source == "PORT":
                kinds.add("port path")
            elif pin == "SI":
                if source is None or "CLK" not in instances[source][1]:
                    kinds.add("functional path")
                    continue
                launch, capture = clock_root(source), clock_root(load)
                if domain(launch) != domain(capture):
                    kinds.add("shift link across clocks")
                elif launch == capture:
                    kinds.add("shift link within one gate group")
                else:
                    kinds.add("shift link across gate groups")
            else:
                kinds.add("functional path")
        kind = min(kinds, key=CLASSES.index) if kinds else "functional path"
        counts[kind] += 1
        for target in targets:
            ends[kind].add(target)

    tree = sum(1 for name in instances if is_tree(name))
    total = sum(1 for name, (cell, _) in instances.items()
                if not cell.startswith(("fakeram", "TAPCELL", "FILLER", "DECAP")))
    lines = [f"{'class':36s} {'hold buffers':>12s} {'end pins':>9s}"]
    for kind in CLASSES:
        lines.append(f"{kind:36s} {counts[kind]:12d} {len(ends[kind]):9d}")
    lines.append(f"{'all hold buffers':36s} {sum(counts.values()):12d}")
    lines.append(f"{'clock-tree cells':36s} {tree:12d}")
    lines.append(f"{'clock-tree and hold cells':36s} {tree + sum(counts.values()):12d}")
    lines.append(f"{'cells':36s} {total:12d}")
    print("\n".join(lines))
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
