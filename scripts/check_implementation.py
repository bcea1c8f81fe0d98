#!/usr/bin/env python3
"""Hold the routed netlist and the flow's clock report to the targets that sign-off does not measure."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import Netlist  # noqa: E402
from check_floorplan import PIN_SIDES, read_def, read_lefs  # noqa: E402
from check_spares import spare_faults, spare_settings  # noqa: E402
from flow_settings import read_settings  # noqa: E402

SLVT_LIMIT_PCT = 25.0
PORT_SPREAD_LIMIT_PS = 30.0
# the floorplan sizes the loader gap for this density
LOADER_DENSITY_LIMIT = 0.65
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|fakeram)")
CLOCK_LINE = re.compile(
    r"^(\S+) (\S+): (\d+) registers, mean ([\d.]+) ps, ([\d.]+) to ([\d.]+) ps, skew ([\d.]+) ps; "
    r"(\d+) port registers, farthest ([\d.]+) ps from the mean")
SRAM_LINE = re.compile(r"^(\S+) (\S+): (\d+) SRAM clock pins lead the registers' mean by (-?[\d.]+) to (-?[\d.]+) ps$")

failures = []


def report(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    if not passed:
        failures.append(name)


def check_slvt(netlist):
    logic = [cell for cell in netlist.cells.values() if not NOT_LOGIC.match(cell)]
    slvt = [cell for cell in logic if cell.endswith("_SL")]
    if not logic:
        report("slvt", False, "no standard cell found")
        return
    share = 100.0 * len(slvt) / len(logic)
    report("slvt", share <= SLVT_LIMIT_PCT,
           f"{len(slvt)} of {len(logic)} cells are SLVT, {share:.2f}% (at most {SLVT_LIMIT_PCT:.0f}%)")


def follow(netlist, net, inverted):
    """Flop data pins and nets reached from a net through buffers and inverters."""
    flops = []
    nets = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        nets.append((net, inverted))
        for name, pin in netlist.loads.get(net, []):
            kind = netlist.kind(name)
            if kind == "scan flop" and pin == "D":
                flops.append((name, inverted))
            elif kind in ("buffer", "inverter") and netlist.output_net(name):
                pending.append((netlist.output_net(name), inverted ^ (kind == "inverter")))
    return flops, nets


def report_gating(netlist, spare):
    """Share of the scan flops, spares left out, whose clock passes a clock gate."""
    flops = [name for name in netlist.cells if netlist.kind(name) == "scan flop" and not fnmatch.fnmatchcase(name, spare)]
    gated = 0
    for name in flops:
        net = netlist.pins[name].get("CLK")
        for _ in range(64):
            if net not in netlist.driver:
                break
            driver, _pin = netlist.driver[net]
            if netlist.cells[driver].startswith("ICG"):
                gated += 1
                break
            if netlist.kind(driver) not in ("buffer", "inverter"):
                break
            net = netlist.pins[driver].get("A")
    gates = sum(1 for cell in netlist.cells.values() if cell.startswith("ICG"))
    print(f"INFO gating: {gated} of {len(flops)} scan flops ({100.0 * gated / max(len(flops), 1):.1f}%) "
          f"are clocked through one of {gates} clock gates")


def check_passthrough(netlist):
    bits = [f"data[{bit}]" for bit in range(256)] + ["valid"]
    problems = []
    for bit in bits:
        source = netlist.find(f"pt_in_{bit}")
        target = netlist.find(f"pt_out_{bit}")
        flops, _nets = follow(netlist, source, False)
        stages = []
        reached = []
        while len(flops) == 1 and len(stages) < 3:
            name, inverted = flops[0]
            stages.append(name)
            if netlist.clock_root(netlist.pins[name].get("CLK")) != "fab_clk":
                problems.append(f"{bit}: {name} is not clocked by fab_clk")
            # the scan flops drive QN, so each stage inverts
            flops, nets = follow(netlist, netlist.output_net(name), not inverted)
            reached = [inverted_out for net, inverted_out in nets if net == target]
        if len(stages) != 2 or flops or not reached:
            problems.append(f"{bit}: {len(stages)} stages from pt_in to pt_out ({', '.join(stages) or 'none'})")
        elif reached[0]:
            problems.append(f"{bit}: pt_out is inverted")
        elif not (stages[0].startswith("u_passthrough.") and stages[1].startswith("u_passthrough.")):
            problems.append(f"{bit}: stages outside the pass-through: {', '.join(stages)}")
    report("passthrough", not problems,
           f"{len(bits)} bits, {len(problems)} with other than two fab_clk stages"
           + "".join(f"\n    {problem}" for problem in problems[:10]))


def check_clocks(path):
    found = 0
    with open(path) as handle:
        for line in handle:
            sram = SRAM_LINE.match(line.strip())
            if sram:
                print(f"INFO sram_clocks.{sram.group(1)}.{sram.group(2)}: {sram.group(3)} SRAM clock pins lead "
                      f"by {sram.group(4)} to {sram.group(5)} ps")
                continue
            match = CLOCK_LINE.match(line.strip())
            if not match:
                report("clocks.report", False, f"line not understood: {line.strip()}")
                continue
            found += 1
            clock, corner = match.group(1), match.group(2)
            mean, skew, ports, spread = (float(match.group(i)) for i in (4, 7, 8, 9))
            report(f"clocks.{clock}.{corner}", spread <= PORT_SPREAD_LIMIT_PS,
                   f"insertion {mean:.1f} ps, skew {skew:.1f} ps, {ports:.0f} port registers within "
                   f"{spread:.1f} ps of the mean (at most {PORT_SPREAD_LIMIT_PS:.0f})")
    report("clocks.count", found == 4, f"{found} clock and corner lines (4 expected)")


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def layout_plan(path):
    """The floorplan settings that place the bank row and the loader gap."""
    names = ["floorplan_plan", "bank_count", "core_margin", "macro_halo", "strip_height", "score_pattern"]
    plan = read_settings(path, names)
    if plan["floorplan_plan"][0] == "wide":
        plan.update(read_settings(path, ["wide_arrangement"]))
    if plan["floorplan_plan"][0] == "compact":
        plan.update(read_settings(path, ["loader_strip_height"]))
    return plan


def bank_row(design, masters, plan):
    """The macros on the core's south edge other than score macros, west to east."""
    south = design["die"][1] + float(plan["core_margin"][0])
    return sorted(box(component, masters) for name, component in design["components"].items()
                  if masters[component["master"]]["class"] == "BLOCK" and component["y"] is not None
                  and component["y"] - south < 1.0
                  and not fnmatch.fnmatchcase(name.replace("\\", ""), plan["score_pattern"][0]))


def gap_region(design, banks, plan):
    """The loader's region: between the inner units, or under the south pins when the units stand at the ends."""
    inner = len(banks) // 2
    bottom, top = min(bank[1] for bank in banks), max(bank[3] for bank in banks)
    # the compact's loader region takes the rows above the gap as well
    if plan["floorplan_plan"][0] == "compact":
        top += float(plan["macro_halo"][0]) + float(plan["loader_strip_height"][0])
        return (banks[inner - 1][2], bottom, banks[inner][0], top), " and the rows above it"
    if plan.get("wide_arrangement", [""])[0] != "ends":
        return (banks[inner - 1][2], bottom, banks[inner][0], top), ""
    south = dict(PIN_SIDES)["south"]
    row = [pin["x"] for port, pin in design["pins"].items()
           if pin["x"] is not None and any(fnmatch.fnmatchcase(port, pattern) for pattern in south)]
    if not row:
        return None, "no south pins"
    halo = float(plan["macro_halo"][0])
    return (min(row) - halo, bottom, max(row) + halo, top), " under the south pins"


def check_loader_gap(design, masters, plan):
    """Cell density in the loader gap, where the loader sits."""
    banks = bank_row(design, masters, plan)
    bank_count = int(plan["bank_count"][0])
    if len(banks) != bank_count:
        report("loader_gap", False, f"{len(banks)} banks found, {bank_count} expected")
        return
    gap, where = gap_region(design, banks, plan)
    if gap is None:
        report("loader_gap", False, where)
        return
    gap_area = (gap[2] - gap[0]) * (gap[3] - gap[1])
    # the compact's region is judged on its free rows, without the macros' halos
    if plan["floorplan_plan"][0] == "compact":
        halo = float(plan["macro_halo"][0])
        for component in design["components"].values():
            if masters[component["master"]]["class"] == "BLOCK" and component["x"] is not None:
                x0, y0, x1, y1 = box(component, masters)
                gap_area -= (max(0.0, min(x1 + halo, gap[2]) - max(x0 - halo, gap[0]))
                             * max(0.0, min(y1 + halo, gap[3]) - max(y0 - halo, gap[1])))
    loader = 0.0
    cells = 0.0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] != "CORE" or component["x"] is None or component["master"].startswith("FILLER"):
            continue
        x0, y0, x1, y1 = box(component, masters)
        overlap = max(0.0, min(x1, gap[2]) - max(x0, gap[0])) * max(0.0, min(y1, gap[3]) - max(y0, gap[1]))
        cells += overlap
        if name.replace("\\", "").startswith("u_loader."):
            loader += overlap
    density = cells / gap_area
    report("loader_gap", density <= LOADER_DENSITY_LIMIT,
           f"gap{where} {gap[2] - gap[0]:.1f} x {gap[3] - gap[1]:.1f} um, cells fill {100 * density:.1f}% "
           f"(at most {100 * LOADER_DENSITY_LIMIT:.0f}%), the loader's own {100 * loader / gap_area:.1f}%")


def check_spares(netlist, design, masters, settings_path, plan, in_use=()):
    """Spares by kind and by region of the floorplan, and none of them in use but those an earlier ECO took."""
    pattern, ties = spare_settings(settings_path)
    spares, faults = spare_faults(netlist, pattern, ties)
    faults = [fault for fault in faults if fault.split()[0] not in in_use]
    if not spares:
        report("spares", False, f"no cell matches {pattern}")
        return
    banks = bank_row(design, masters, plan)
    bank_count = int(plan["bank_count"][0])
    if len(banks) != bank_count:
        report("spares", False, f"{len(banks)} banks found, {bank_count} expected")
        return
    inner = len(banks) // 2
    bank_top = max(bank[3] for bank in banks)
    columns = ("west", "centre", "east")
    # the derivative's units stand where the strip would be, so it has no strip row
    if plan["floorplan_plan"][0] == "wide":
        strip_top = bank_top
        rows = ("bank units", "upper")
        units = "bank units"
    else:
        strip_top = bank_top + float(plan["macro_halo"][0]) + float(plan["strip_height"][0])
        rows = ("bank row", "strip", "upper")
        units = "bank-pair units"
    kinds = {}
    regions = {}
    area = 0.0
    for name in spares:
        component = design["components"].get(name)
        if component is None or component["x"] is None:
            report("spares", False, f"{name} is not placed in the layout")
            return
        x0, y0, x1, y1 = box(component, masters)
        size = (x1 - x0) * (y1 - y0)
        area += size
        count, kind_area = kinds.get(component["master"], (0, 0.0))
        kinds[component["master"]] = (count + 1, kind_area + size)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        column = columns[0] if x < banks[inner - 1][2] else columns[2] if x >= banks[inner][0] else columns[1]
        row = rows[0] if y < bank_top else rows[1] if y < strip_top else rows[-1]
        cells, islands = regions.get((row, column), (0, 0))
        regions[(row, column)] = (cells + 1, islands + component["master"].startswith(ties[0]))
    logic = sum(masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1]
                for component in design["components"].values()
                if masters[component["master"]]["class"].startswith("CORE") and not NOT_LOGIC.match(component["master"]))
    print("INFO spares.kinds: kind, cells, um2")
    for master, (count, kind_area) in sorted(kinds.items()):
        print(f"    {master:24s} {count:5d} {kind_area:8.1f}")
    print(f"INFO spares.regions: islands and cells, west to east (split at the inner {units}' edges)")
    print(f"    {'':10s}" + "".join(f"{column:>16s}" for column in columns))
    for row in reversed(rows):
        print(f"    {row:10s}" + "".join(f"{'%d / %d' % tuple(reversed(regions.get((row, column), (0, 0)))):>16s}"
                                         for column in columns))
    islands = sum(entry[1] for entry in regions.values())
    report("spares", not faults,
           f"{len(spares)} spares in {islands} islands, {area:.1f} um2, {100 * area / logic:.2f}% of the cell area; "
           + (f"{len(faults)} outputs in use" + "".join(f"\n    {fault}" for fault in faults[:10]) if faults
              else "none in use" + (f" but the {len(in_use)} that an earlier ECO took" if in_use else "")))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--clocks", required=True, help="the flow's clock report")
    parser.add_argument("--models", nargs="+", required=True, help="cell models, for pin directions")
    parser.add_argument("--def", dest="layout", required=True, help="the routed layout, for the loader gap")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--settings", default="flow/settings.tcl", help="the flow's settings, for the spares")
    parser.add_argument("--spare-in-use", action="append", default=[], metavar="NAME",
                        help="a spare that an earlier ECO took into use (check_spares.py holds it in use)")
    arguments = parser.parse_args()
    netlist = Netlist(arguments.netlist, arguments.models)
    check_slvt(netlist)
    report_gating(netlist, spare_settings(arguments.settings)[0])
    check_passthrough(netlist)
    check_clocks(arguments.clocks)
    masters = read_lefs(arguments.lef)
    design = read_def(arguments.layout, ("COMPONENTS",))
    unknown = {component["master"] for component in design["components"].values()} - set(masters)
    if unknown:
        report("layout", False, f"no LEF for {', '.join(sorted(unknown))}")
    else:
        plan = layout_plan(arguments.settings)
        check_loader_gap(design, masters, plan)
        check_spares(netlist, design, masters, arguments.settings, plan, set(arguments.spare_in_use))
    if failures:
        print(f"check_implementation: {len(failures)} failures")
        sys.exit(1)
    print("check_implementation: 0 failures")


if __name__ == "__main__":
    main()
