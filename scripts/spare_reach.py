#!/usr/bin/env python3
"""Count a routed layout's free spare cells by kind, over the die and within reach of the merged scores'
stage and of the parser's configuration copies, against what the score offset needs."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import read_settings  # noqa: E402

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# registers that the new logic and flops will sit beside, by name in the layout
SCORE_DATA = r"u_score_buffer\.score_data\[\d+\]"
RUNNING = r"g_merger\[{f}\]\.u_logadd\.running\[\d+\]"
COPIES = r"u_loader\.u_parser\.g_copy\[\d\]\.copy_(index_shift|distance_shift|margin|mixtures|number|slots)\["
STREAM = r"u_loader\.u_parser\.stream_"


def word_bits(f):
    return r"u_score_buffer\.score_data\[(" + "|".join(str(16 * f + bit) for bit in range(16)) + r")\]"


GROUPS = [("score_data", SCORE_DATA)]
GROUPS += [(f"running {f}", RUNNING.format(f=f)) for f in range(4)]
GROUPS += [(f"stage {f}", f"{RUNNING.format(f=f)}|{word_bits(f)}") for f in range(4)]
ANY_RUNNING = RUNNING.format(f=r"\d")
GROUPS += [("stage, all mergers", f"{ANY_RUNNING}|{SCORE_DATA}"),
           ("parser copies", COPIES),
           ("stream configuration", STREAM),
           ("whole change", f"{ANY_RUNNING}|{SCORE_DATA}|{COPIES}|{STREAM}")]

# the score offset, as planned: flops by where they go, and the adders' cells
NEEDS = [
    ("flops beside the parser copies (stream offset and two copies)", "parser copies", "flop", 48),
    ("flops beside each merger (two set stages, set and scored flags)", "stage {f}", "flop", 4),
    ("XOR2/XNOR2 per merger (two per sum bit, 16 bits)", "stage {f}", "xor", 32),
    ("logic cells per merger (offset select, add and saturation)", "stage {f}", "logic", 138),
    ("flops beside the four mergers", "stage, all mergers", "flop", 16),
    ("XOR2/XNOR2 of the four mergers", "stage, all mergers", "xor", 128),
    ("logic cells of the four mergers", "stage, all mergers", "logic", 552),
    ("flops of the whole change", "whole change", "flop", 64),
    ("XOR2/XNOR2 of the whole change", "whole change", "xor", 128),
    ("logic cells of the whole change", "whole change", "logic", 552),
]


def read_lef(paths):
    """master -> (width, height, output pins), in microns"""
    masters = {}
    for path in paths:
        with open(path) as handle:
            name = pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, pin = words[1], None
                    masters[name] = [0.0, 0.0, set()]
                elif name and words[0] == "SIZE":
                    masters[name][0], masters[name][1] = float(words[1]), float(words[3])
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    masters[name][2].add(pin)
                elif name and words == ["END", name]:
                    name = pin = None
    return masters


def statements(handle, first):
    """Statements of a DEF section, from '- name' to ';', until END; the section's first line is given."""
    words = []
    for line in handle:
        stripped = line.strip()
        if not words and stripped.startswith("END " + first):
            return
        words.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(words)
            words = []
    raise SystemExit(f"FAIL spare_reach: the DEF ends inside {first}")


def read_def(path, pattern, wanted):
    """Components (name -> master, x, y, orientation) and the connections of the nets that touch spares."""
    units = None
    components = {}
    nets = {}
    sections = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = float(words[3])
            elif words[:1] == ["COMPONENTS"]:
                sections.add("COMPONENTS")
                for statement in statements(handle, "COMPONENTS"):
                    fields = statement.split()
                    if fields[0] != "-":
                        raise SystemExit(f"FAIL spare_reach: unparsed component: {statement[:80]}")
                    name = fields[1].replace("\\", "")
                    if not (fnmatch.fnmatchcase(name, pattern) or wanted.match(name)):
                        continue
                    place = next((index for index, word in enumerate(fields) if word in ("PLACED", "FIXED")), None)
                    if place is None:
                        raise SystemExit(f"FAIL spare_reach: {name} is not placed")
                    components[name] = (fields[2], int(fields[place + 2]), int(fields[place + 3]), fields[place + 5])
            elif words[:1] == ["NETS"]:
                sections.add("NETS")
                for statement in statements(handle, "NETS"):
                    fields = statement.split(None, 2)
                    if len(fields) < 3 or fields[0] != "-":
                        raise SystemExit(f"FAIL spare_reach: unparsed net: {statement[:80]}")
                    connections = [(instance.replace("\\", ""), pin) for instance, pin in
                                   CONNECTION.findall(fields[2].split(" + ")[0])]
                    name = fields[1].replace("\\", "")
                    if fnmatch.fnmatchcase(name, pattern) or any(fnmatch.fnmatchcase(instance, pattern)
                                                                 for instance, _pin in connections):
                        nets[name] = connections
    if units is None or sections != {"COMPONENTS", "NETS"}:
        raise SystemExit(f"FAIL spare_reach: {path} has no UNITS DISTANCE, COMPONENTS or NETS")
    return units, components, nets


def centre(component, masters, units):
    master, x, y, orientation = component
    if master not in masters:
        raise SystemExit(f"FAIL spare_reach: no LEF view of {master}")
    width, height, _outputs = masters[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def kind_of(master, suffix):
    return master[:-len(suffix)] if master.endswith(suffix) else master


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--lef", nargs="+", help="cell LEFs, for sizes and output pins")
    parser.add_argument("--settings", default="flow/settings.tcl", help="the flow's settings, for the spare cells")
    parser.add_argument("--least-used", type=int, default=4, help="spares that the metal-only ECO has in use")
    parser.add_argument("--radius", type=float, nargs="+", default=[30.0, 60.0], help="reach, um, Manhattan")
    parser.add_argument("--output", help="also write the tables here")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings, ["spare_pattern", "spare_suffix", "spare_gates", "spare_flop",
                                                  "spare_tie_high", "spare_tie_low"])
    pattern = settings["spare_pattern"][0]
    suffix = settings["spare_suffix"][0]
    flop = settings["spare_flop"][0]
    ties = {settings["spare_tie_high"][0], settings["spare_tie_low"][0]}
    kinds = [flop] + settings["spare_gates"]
    lefs = arguments.lef or [os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef",
                                          f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    masters = read_lef(lefs)
    groups = [(name, re.compile(f"^(?:{expression})")) for name, expression in GROUPS]
    wanted = re.compile("|".join(f"^(?:{expression})" for _name, expression in GROUPS))
    units, components, nets = read_def(arguments.def_file, pattern, wanted)

    # spares, and the nets on their pins
    spares = {name: component for name, component in components.items() if fnmatch.fnmatchcase(name, pattern)}
    on_pin = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in spares:
                on_pin[(instance, pin)] = net

    # A gate or flop is in use when one of its outputs drives a net, a tie cell when its net reaches a cell
    # that is not a spare.
    used = {}
    for name, (master, _x, _y, _orientation) in spares.items():
        if master not in masters:
            raise SystemExit(f"FAIL spare_reach: no LEF view of {master}")
        kind = kind_of(master, suffix)
        outputs = masters[master][2]
        for pin in sorted(outputs):
            net = on_pin.get((name, pin))
            if net is None:
                continue
            others = [f"{instance}/{load}" for instance, load in nets[net] if not fnmatch.fnmatchcase(instance, pattern)]
            if kind not in ties or others:
                used[name] = f"{pin} drives {net} ({', '.join(others[:3])}{', ...' if len(others) > 3 else ''})"
    free = {name: component for name, component in spares.items()
            if name not in used and kind_of(component[0], suffix) not in ties}

    # distance from each free spare to the nearest register of each group
    places = {name: centre(component, masters, units) for name, component in components.items()}
    members = {group: [name for name in components if expression.match(name)] for group, expression in groups}
    empty = [group for group, names in members.items() if not names]
    if empty:
        raise SystemExit(f"FAIL spare_reach: no register of {', '.join(empty)} in {arguments.def_file}")
    reach = {}
    for group, names in members.items():
        for spare in free:
            sx, sy = places[spare]
            reach[(group, spare)] = min(abs(sx - places[name][0]) + abs(sy - places[name][1]) for name in names)

    lines = []
    lines.append(f"spare cells of {arguments.def_file}, pattern {pattern}")
    lines.append("")
    lines.append("register groups, outline of their cell centres in um")
    for group, names in members.items():
        xs = [places[name][0] for name in names]
        ys = [places[name][1] for name in names]
        lines.append(f"  {group:<21} {len(names):>4} registers, x {min(xs):6.1f} to {max(xs):6.1f}, "
                     f"y {min(ys):6.1f} to {max(ys):6.1f}")
    lines.append("")
    lines.append("by kind over the die")
    lines.append(f"  {'kind':<10} {'placed':>7} {'in use':>7} {'free':>7}")
    all_kinds = kinds + sorted(ties)
    for kind in all_kinds:
        placed = [name for name, component in spares.items() if kind_of(component[0], suffix) == kind]
        in_use = [name for name in placed if name in used]
        lines.append(f"  {kind:<10} {len(placed):>7} {len(in_use):>7} {len(placed) - len(in_use):>7}")
    lines.append(f"  {'all':<10} {len(spares):>7} {len(used):>7} {len(spares) - len(used):>7}")
    lines.append("")
    lines.append("in use")
    for name in sorted(used):
        lines.append(f"  {name}: {used[name]}")

    lines.append("")
    lines.append("free spares within reach (Manhattan, cell centre to the nearest register of the group)")
    lines.append(f"  {'group':<21} {'regs':>4} {'um':>4} " + " ".join(f"{kind:>8}" for kind in kinds)
                 + f" {'logic':>6}")
    for group, names in members.items():
        for radius in arguments.radius:
            near = [spare for spare in free if reach[(group, spare)] <= radius]
            counts = [sum(1 for spare in near if kind_of(spares[spare][0], suffix) == kind) for kind in kinds]
            lines.append(f"  {group:<21} {len(names):>4} {radius:>4.0f} " + " ".join(f"{count:>8}" for count in counts)
                         + f" {sum(counts[1:]):>6}")
    die = [sum(1 for spare in free if kind_of(spares[spare][0], suffix) == kind) for kind in kinds]
    lines.append(f"  {'die':<21} {'':>4} {'':>4} " + " ".join(f"{count:>8}" for count in die) + f" {sum(die[1:]):>6}")

    # what the change needs against what lies within the widest reach, and over the die
    widest = max(arguments.radius)

    def have(group, what, spares_in):
        kinds_wanted = {"flop": {flop}, "xor": {"XOR2x2", "XNOR2x2"}, "logic": set(kinds) - {flop}}[what]
        return sum(1 for spare in spares_in
                   if kind_of(spares[spare][0], suffix) in kinds_wanted and (group is None or reach[(group, spare)] <= widest))

    lines.append("")
    lines.append(f"needs of the score offset against free spares within {widest:.0f} um, and over the die")
    lines.append(f"  {'need':<64} {'group':<20} {'needed':>6} {'reach':>6} {'die':>6}")
    short_of = []
    for label, group, what, count in NEEDS:
        for f in (range(4) if "{f}" in group else [None]):
            name = group.format(f=f) if f is not None else group
            near = have(name, what, free)
            total = have(None, what, free)
            lines.append(f"  {label:<64} {name:<20} {count:>6} {near:>6} {total:>6}")
            if near < count:
                short_of.append(f"{name} {what}")
    lines.append("")
    lines.append(f"short within {widest:.0f} um: {len(short_of)} of the needs above ({'; '.join(short_of) or 'none'})")

    over_die = [f"{what} {have(None, what, free)} of {count}" for _label, group, what, count in NEEDS
                if group == "whole change" and have(None, what, free) < count]
    lines.append(f"short over the whole die: {'; '.join(over_die) or 'none'}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)

    if len(used) < arguments.least_used:
        print(f"SPARE REACH FAIL: {len(used)} spares in use, the metal-only ECO has {arguments.least_used}")
        return 1
    print(f"SPARE REACH DONE: {len(spares)} spares, {len(used)} in use, {len(free)} free gates and flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
