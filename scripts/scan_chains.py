#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist from each scan_in port to its scan_out port."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import spare_pattern  # noqa: E402

TOP = "gmm_slice"
CHAINS = 8

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def read_directions(model_files):
    """Output pins of every cell, from the cell models."""
    outputs = {}
    for path in model_files:
        module = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(",", " ").replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "module":
                    module = words[1].split("(")[0]
                    outputs[module] = set()
                elif words[0] == "endmodule":
                    module = None
                elif words[0] == "output" and module is not None:
                    outputs[module].update(word for word in words[1:] if not word.startswith("["))
    return outputs


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def net_name(parts):
    """A single net from its tokens, or None for constants, concatenations and open pins."""
    if not parts or parts[0] == "{" or re.match(r"\d|'", parts[0]):
        return None
    name = parts[0].rstrip()
    if name.startswith("\\"):
        name = name[1:]
    if len(parts) == 4 and parts[1] == "[" and parts[3] == "]":
        name += f"[{parts[2]}]"
    elif len(parts) != 1:
        return None
    return name


def read_netlist(path, top):
    """Instances as (cell, name, {pin: net}), and the aliases that assign statements make."""
    with open(path) as handle:
        words = tokens(handle.read())
    position = 0
    while position < len(words) and not (words[position] == "module" and words[position + 1] == top):
        position += 1
    if position == len(words):
        raise SystemExit(f"{path}: no module {top}")
    end = words.index("endmodule", position)
    instances = []
    aliases = []
    statement = []
    for word in words[position:end]:
        statement.append(word)
        if word != ";":
            continue
        head = statement[0]
        if head == "assign":
            equals = statement.index("=")
            aliases.append((net_name(statement[1:equals]), net_name(statement[equals + 1:-1])))
        elif head not in ("module", "input", "output", "inout", "wire") and len(statement) > 3 \
                and statement[2] == "(":
            pins = {}
            index = 3
            while index < len(statement) and statement[index] == ".":
                pin = statement[index + 1]
                depth = 0
                start = index + 3
                index = start
                while depth > 0 or statement[index] != ")":
                    depth += {"(": 1, ")": -1}.get(statement[index], 0)
                    index += 1
                pins[pin] = net_name(statement[start:index])
                index += 1
                if statement[index] == ",":
                    index += 1
            instances.append((head, statement[1].lstrip("\\"), pins))
        statement = []
    return instances, aliases


class Netlist:
    def __init__(self, path, model_files, top=TOP):
        self.outputs = read_directions(model_files)
        instances, aliases = read_netlist(path, top)
        self.parent = {}
        for left, right in aliases:
            if left and right and self.find(left) != self.find(right):
                self.parent[self.find(left)] = self.find(right)
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.driver = {}
        for cell, name, pins in instances:
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.find(net)
                self.pins[name][pin] = net
                if pin in self.outputs.get(cell, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def kind(self, name):
        cell = self.cells[name]
        if cell.startswith("SDFH"):
            return "scan flop"
        if cell.startswith("DLL") or cell.startswith("DHL"):
            return "latch"
        if re.match(r"(BUF|HB\d)", cell):
            return "buffer"
        # repair may also take a clock inverter (CKINVDC) as a strong data inverter
        if cell.startswith("INV") or cell.startswith("CKINV"):
            return "inverter"
        return "other"

    def output_net(self, name):
        pins = [pin for pin in self.pins[name] if pin in self.outputs.get(self.cells[name], ())]
        return self.pins[name][pins[0]] if len(pins) == 1 else None

    def scan_loads(self, net, inverted, ports):
        """Scan inputs, latch inputs and ports reached from a net through buffers and inverters."""
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port, port_net in ports.items():
                if port_net == net:
                    found.append(("port", port, inverted))
            for name, pin in self.loads.get(net, []):
                kind = self.kind(name)
                if kind == "scan flop" and pin == "SI":
                    found.append(("flop", name, inverted))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", name, inverted))
                elif kind in ("buffer", "inverter") and self.output_net(name):
                    pending.append((self.output_net(name), inverted ^ (kind == "inverter")))
        return found

    def clock_root(self, net):
        """The clock port behind clock gates, buffers and inverters."""
        for _ in range(64):
            if net not in self.driver:
                return net
            name, _pin = self.driver[net]
            if self.cells[name].startswith("ICG"):
                net = self.pins[name].get("CLK")
            elif self.kind(name) in ("buffer", "inverter"):
                net = self.pins[name].get("A")
            else:
                return None
        return None


def trace(netlist, spare, chains=CHAINS):
    """Each chain's flops, lockup latches and inversion parity; problems as a list of messages.

    Flops named by the spare pattern are tied off and may be on no chain."""
    outputs = {f"scan_out[{index}]": netlist.find(f"scan_out[{index}]") for index in range(chains)}
    results = []
    problems = []
    visited = {}
    for index in range(chains):
        net = netlist.find(f"scan_in[{index}]")
        inverted = False
        flops = []
        latches = []
        domains = []
        lockup = None
        end = None
        while end is None:
            found = netlist.scan_loads(net, inverted, outputs)
            if len(found) != 1:
                where = f"after {flops[-1]}" if flops else "at its scan input"
                what = ", ".join(name for _kind, name, _inv in found) or "nothing"
                problems.append(f"chain {index}: {where} the scan path reaches {what}")
                break
            kind, name, inverted = found[0]
            if kind == "port":
                end = name
                break
            if name in visited:
                problems.append(f"chain {index}: {name} is reached again (first by chain {visited[name]})")
                break
            visited[name] = index
            root = netlist.clock_root(netlist.pins[name].get("CLK"))
            if root is None:
                problems.append(f"chain {index}: no clock port found for {name}")
            if kind == "flop":
                # a change of domain needs a lockup latch on the launching flop's clock
                if domains and root != domains[-1] and lockup != domains[-1]:
                    problems.append(f"chain {index}: {name} on {root} follows a {domains[-1]} flop "
                                    f"without a lockup latch on {domains[-1]}")
                if not domains or root != domains[-1]:
                    domains.append(root)
                lockup = None
                flops.append(name)
                inverted = not inverted
                net = netlist.pins[name].get("QN")
            else:
                lockup = root
                latches.append(name)
                net = netlist.pins[name].get("Q")
            if net is None:
                problems.append(f"chain {index}: {name} has an open output")
                break
        if end is not None and end != f"scan_out[{index}]":
            problems.append(f"chain {index}: ends at {end}")
        results.append({"index": index, "flops": flops, "latches": latches, "parity": int(inverted),
                        "domains": domains})
    orphans = [name for name in netlist.cells if netlist.kind(name) == "scan flop" and name not in visited
               and not fnmatch.fnmatchcase(name, spare)]
    if orphans:
        problems.append(f"{len(orphans)} scan flops are on no chain, such as {orphans[0]}")
    return results, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell models, for pin directions")
    parser.add_argument("--plusargs", help="write the expected length and parity of each chain here")
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--settings", default="flow/settings.tcl", help="the flow's settings, for the spare pattern")
    args = parser.parse_args()

    spare = spare_pattern(args.settings)
    netlist = Netlist(args.netlist, args.models, args.top)
    results, problems = trace(netlist, spare)
    print(f"{'chain':>5} {'length':>6} {'parity':>6} {'latches':>7}  domains")
    for chain in results:
        print(f"{chain['index']:>5} {len(chain['flops']):>6} {chain['parity']:>6} {len(chain['latches']):>7}  "
              f"{' then '.join(map(str, chain['domains']))}")
    spares = sum(1 for name in netlist.cells if netlist.kind(name) == "scan flop" and fnmatch.fnmatchcase(name, spare))
    scan_flops = sum(1 for name in netlist.cells if netlist.kind(name) == "scan flop") - spares
    print(f"{scan_flops} scan flops, {sum(len(chain['flops']) for chain in results)} on chains; {spares} spare flops")

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write(f"# written by scripts/scan_chains.py from {args.netlist}\n")
            for chain in results:
                index = chain["index"]
                handle.write(f"+length_{index}={len(chain['flops'])} +parity_{index}={chain['parity']}\n")

    for problem in problems:
        print(f"error: {problem}")
    if problems or not results:
        print("SCAN TRACE FAIL")
        return 1
    print("SCAN TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
