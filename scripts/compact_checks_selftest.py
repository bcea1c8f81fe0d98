#!/usr/bin/env python3
"""Write broken copies of the compact's placed layout, which the floorplan check must each fail by its own rule."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from check_floorplan import PIN_SIDES, box_of, is_standard, plain, read_def, read_lefs, region_areas  # noqa: E402
from flow_settings import read_settings  # noqa: E402
from wide_checks_selftest import move_component, move_pin, verdict  # noqa: E402

PLACED = re.compile(r"^(\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ PLACED \( )(-?\d+) (-?\d+)( \) \w+)", re.M)


def move_cells(text, names, dx, dy):
    """Shift placed standard cells by whole database units."""
    return move_cells_by(text, {name: (dx, dy) for name in names})


def move_cells_by(text, shifts):
    """Shift each named placed standard cell by its own offset in whole database units."""

    def shift(match):
        if match.group(2) not in shifts:
            return match.group(0)
        dx, dy = shifts[match.group(2)]
        return f"{match.group(1)}{int(match.group(4)) + dx} {int(match.group(5)) + dy}{match.group(6)}"

    return PLACED.sub(shift, text)


def resize_die(text, factor):
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        raise SystemExit("selftest: no die area")
    x0, y0, x1, y1 = (int(value) for value in match.groups())
    return text[:match.start()] + (f"DIEAREA ( {x0} {y0} ) ( {round(x0 + (x1 - x0) * factor)} "
                                   f"{round(y0 + (y1 - y0) * factor)} ) ;") + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder for the broken copies and the check's output on each")
    parser.add_argument("--def", dest="layout", required=True, help="the placed layout (DEF)")
    parser.add_argument("--floorplan", required=True, help="the floorplan after the scan swap (DEF)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    args = parser.parse_args()

    os.environ["FLOW_FLOORPLAN"] = "compact"
    settings = read_settings(args.settings, ["core_margin", "macro_halo", "score_pattern", "strip_height",
                                             "loader_strip_height", "density_budget"])
    masters = read_lefs(args.lef)
    design = read_def(args.layout, ("COMPONENTS", "PINS"))
    with open(args.layout) as handle:
        text = handle.read()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    dbu = lambda microns: int(round(microns * scale))
    die = design["die"]
    margin = float(settings["core_margin"][0])
    halo = float(settings["macro_halo"][0])
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    boxes = {name: box_of(c, masters) for name, c in design["components"].items()
             if masters[c["master"]]["class"] == "BLOCK"}
    scores = [n for n in boxes if fnmatch.fnmatchcase(plain(n), settings["score_pattern"][0])]
    banks = sorted((n for n, b in boxes.items() if b[1] - core[1] < 1.0 and n not in scores), key=lambda n: boxes[n][0])
    frames = [n for n, c in design["components"].items() if c["master"] == "fakeram7_64x256"]
    if len(banks) != 8 or len(frames) != 1 or len(scores) != 2:
        raise SystemExit(f"selftest: {len(banks)} banks, {len(frames)} frame and {len(scores)} score macros in "
                         f"{args.layout}, not the compact's 8, 1 and 2")
    frame = boxes[frames[0]]
    row_top = max(boxes[n][3] for n in banks) + halo
    strip_top = row_top + float(settings["strip_height"][0])
    gap = (boxes[banks[3]][2], boxes[banks[4]][0])
    south = dict(PIN_SIDES)["south"]
    row = [pin["x"] for port, pin in design["pins"].items()
           if pin["x"] is not None and any(fnmatch.fnmatchcase(port, pattern) for pattern in south)]
    centre = (frame[0] + frame[2]) / 2

    # standard cells of the upper region, west and east of the frame macro's centre line
    upper = {"west": [], "east": []}
    for name, component in design["components"].items():
        if not is_standard(masters[component["master"]]) or component["x"] is None:
            continue
        cell = box_of(component, masters)
        if cell[1] >= strip_top + 2.0 and cell[3] <= core[3] - 2.0:
            upper["west" if cell[2] < centre else "east"].append((name, (cell[2] - cell[0]) * (cell[3] - cell[1]), cell))
    cases = []

    # cells of the upper region nearest the loader gap moved into it until the loader region holds a tenth more
    # than its budget, counted as the check counts it
    budget = dict(zip(settings["density_budget"][0::2], map(float, settings["density_budget"][1::2])))
    areas = region_areas(design, masters, boxes, banks, frame, core, halo, settings)
    if isinstance(areas, str):
        raise SystemExit(f"selftest: {areas}")
    free, cells, loader_top = areas[0], areas[1], areas[4]
    wanted = 1.1 * budget["loader_region"] * free["loader_region"] - cells["loader_region"]
    middle = (gap[0] + gap[1]) / 2
    above = sorted((item for item in upper["west"] + upper["east"] if (item[2][1] + item[2][3]) / 2 >= loader_top
                    and design["components"][item[0]]["status"] == "PLACED"),
                   key=lambda item: abs((item[2][0] + item[2][2]) / 2 - middle) + item[2][1])
    moved, area = [], 0.0
    for name, cell_area, cell in above:
        if area > wanted:
            break
        moved.append(name)
        area += cell_area

    # each cell goes to the middle of the gap, down by whole rows to the region's lowest rows
    chosen = set(moved)
    drops = {name: (dbu(round((middle - (cell[0] + cell[2]) / 2) / 0.054) * 0.054),
                    -dbu(round((cell[1] - (core[1] + 1.0)) / 0.27) * 0.27))
             for name, _, cell in above if name in chosen}
    cases.append(("loader_crowded", move_cells_by(text, drops), "macros.loader_region", "placed"))

    # cells of the upper east region moved west until the west side holds a tenth more than its budget
    width = centre - core[0] + 0.0
    moved, area = [], 0.0
    for name, cell_area, cell in sorted(upper["east"], key=lambda item: item[2][0]):
        if area > 0.12 * budget["upper_west"] * width * (core[3] - strip_top):
            break
        moved.append(name)
        area += cell_area
    shift = -dbu(round((centre - core[0]) / 2 / 0.054) * 0.054)
    cases.append(("west_crowded", move_cells(text, moved, shift, 0), "density.regions", "upper_west"))

    # the east inner unit moved west until its inner edge stands a micron inside the south pin row's halo
    shift = max(row) + halo - 1.0 - boxes[banks[4]][0]
    text_narrow = text
    for name in banks[4:6]:
        text_narrow = move_component(text_narrow, name, dbu(shift), 0)
    cases.append(("gap_narrowed", text_narrow, "macros.loader_gap", "gap"))

    cases.append(("frame_west", move_component(text, frames[0], -dbu(20.0), 0), "macros.frame", "from the centre"))

    cases.append(("die_grown", resize_die(text, 1.06), "utilization.floorplan", "of the core (65%)"))

    port = sorted(port for port in design["pins"] if port.startswith("pt_in_"))[0]
    cases.append(("pin_high", move_pin(text, port, dbu(row_top + 1.0)), "pins.sides",
                  f"{port} is not on M6 within the bank row"))

    command = lambda path: [sys.executable, os.path.join(HERE, "check_floorplan.py"), "--def", path, "--floorplan",
                            args.floorplan, "--settings", args.settings, "--lef"] + args.lef
    os.makedirs(args.out, exist_ok=True)
    original = subprocess.run(command(args.layout), capture_output=True, text=True).stdout
    with open(os.path.join(args.out, "original.txt"), "w") as handle:
        handle.write(original)
    faults = []
    if not re.search(r"^(PASS |FAIL )?check_floorplan: \d+ failures$", original, re.M):
        faults.append("original: check_floorplan did not finish")
    for name, broken, line, words in cases:
        path = os.path.join(args.out, f"{name}.def")
        with open(path, "w") as handle:
            handle.write(broken)
        result = subprocess.run(command(path), capture_output=True, text=True)
        with open(os.path.join(args.out, f"{name}.txt"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        found = verdict(result.stdout, line)
        before = verdict(original, line)
        print(f"{name}: {found or f'no {line} line'}")
        if result.returncode == 0:
            faults.append(f"{name}: check_floorplan passed")
        elif not found or not found.startswith("FAIL") or words not in found:
            faults.append(f"{name}: no FAIL {line} line naming '{words}'")
        elif found == before:
            faults.append(f"{name}: {line} fails as on the original, so the break was not seen")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"compact floorplan selftest: {len(faults)} faults")
        return 1
    print(f"compact floorplan selftest: all {len(cases)} broken copies failed their rule")
    return 0


if __name__ == "__main__":
    sys.exit(main())
