#!/usr/bin/env python3
"""Write broken copies of the derivative's layout, which the floorplan and implementation checks must each fail."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from break_implementation import crowd_loader_gap  # noqa: E402
from check_floorplan import PIN_SIDES, box_of, plain, read_def, read_lefs  # noqa: E402
from flow_settings import read_settings  # noqa: E402


def move_component(text, name, dx=0, dy=0, orient=None):
    pattern = re.compile(r"^(\s*- " + re.escape(name) + r" \S+ \+ (?:FIXED|FIRM|PLACED) \( )(-?\d+) (-?\d+)( \) )(\w+)",
                         re.M)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"selftest: {plain(name)} is not placed in the layout")
    x, y = int(match.group(2)) + dx, int(match.group(3)) + dy
    return (text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(4)}{orient or match.group(5)}"
            + text[match.end():])


def move_pin(text, port, y):
    pattern = re.compile(r"^(\s*- " + re.escape(port) + r" \+ NET [^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)", re.M)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"selftest: pin {port} is not placed in the layout")
    return text[:match.start()] + f"{match.group(1)}{match.group(2)} {y}" + text[match.end():]


def raise_region(text, region, top):
    pattern = re.compile(r"^(\s*- " + re.escape(region) + r" \( -?\d+ -?\d+ \) \( -?\d+ )(-?\d+)", re.M)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"selftest: region {region} not found")
    return text[:match.start()] + f"{match.group(1)}{top}" + text[match.end():]


class Layout:
    """Macro places of one layout, in microns, and its text for the broken copies."""

    def __init__(self, path, masters, settings):
        self.design = read_def(path, ("COMPONENTS", "PINS"))
        with open(path) as handle:
            self.text = handle.read()
        self.scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", self.text, re.M).group(1))
        die = self.design["die"]
        margin = float(settings["core_margin"][0])
        self.core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
        self.boxes = {name: box_of(component, masters) for name, component in self.design["components"].items()
                      if masters[component["master"]]["class"] == "BLOCK"}
        score = settings["score_pattern"][0]
        self.scores = [name for name in self.boxes if fnmatch.fnmatchcase(plain(name), score)]
        self.banks = sorted((name for name, box in self.boxes.items()
                             if box[1] - self.core[1] < 1.0 and name not in self.scores),
                            key=lambda name: self.boxes[name][0])
        if len(self.banks) != 4:
            raise SystemExit(f"selftest: {len(self.banks)} macros on the south edge of {path}, not the derivative's 4")
        frames = [name for name, component in self.design["components"].items()
                  if component["master"] == "fakeram7_64x256"]
        if len(frames) != 1:
            raise SystemExit(f"selftest: {len(frames)} frame macros in {path}")
        self.frame = frames[0]
        south = dict(PIN_SIDES)["south"]
        row = [pin["x"] for port, pin in self.design["pins"].items()
               if pin["x"] is not None and any(fnmatch.fnmatchcase(port, pattern) for pattern in south)]
        if not row:
            raise SystemExit(f"selftest: no south pins in {path}")
        self.row = (min(row), max(row))

    def dbu(self, microns):
        return int(round(microns * self.scale))

    def moved(self, names, dx=0.0, dy=0.0):
        text = self.text
        for name in names:
            text = move_component(text, name, self.dbu(dx), self.dbu(dy))
        return text


def floorplan_cases(layout, settings):
    """Broken copies of the placed layout: name, text, arrangement, expected verdict line and words in it."""
    halo = float(settings["macro_halo"][0])
    band = float(settings["band_height"][0])
    arrangement = settings["wide_arrangement"][0]
    banks = layout.banks
    boxes = layout.boxes
    centre = layout.core[0] + (layout.core[2] - layout.core[0]) / 2
    cases = []

    cases.append(("unit_lifted", layout.moved(banks[:1], dy=2.0), arrangement,
                  "macros.roles", "3 banks on the south edge"))

    orient = layout.design["components"][banks[0]]["orient"]
    cases.append(("unit_turned", move_component(layout.text, banks[0], orient="N" if orient == "FN" else "FN"),
                  arrangement, "macros.bank_row", "unit 0 does not face its channel"))

    # the east unit moved west until its inner edge stands a micron inside the south pin row's halo
    shift = layout.row[1] + halo - 1.0 - boxes[banks[2]][0]
    cases.append(("gap_narrowed", layout.moved(banks[2:], dx=shift), arrangement, "macros.loader_gap", "gap"))

    if arrangement == "ends":
        cases.append(("unit_inward", layout.moved(banks[:2], dx=2.0), arrangement,
                      "macros.bank_row", "of free row to the core's west and east sides"))
    else:
        shift = centre - 2.0 - boxes[banks[2]][0]
        cases.append(("units_west", layout.moved(banks, dx=shift), arrangement,
                      "macros.bank_row", "the centre gap does not hold the core's centre line"))

    # the frame macro moved west until at most half the channel it needs is left on its pin side
    frame = boxes[layout.frame]
    west = max([layout.core[0]] + [box[2] for name, box in boxes.items() if name != layout.frame
                                   and box[2] <= frame[0] and box[1] < frame[3] and frame[1] < box[3]])
    shift = -(frame[0] - west - min(frame[0] - west, float(settings["frame_channel"][0])) / 2)
    cases.append(("frame_channel", layout.moved([layout.frame], dx=shift), arrangement, "macros.frame", "free"))

    shift = frame[2] - 1.0 - min(boxes[name][0] for name in layout.scores)
    cases.append(("score_west", layout.moved(layout.scores, dx=shift), arrangement, "macros.score", "score"))

    port = sorted(port for port in layout.design["pins"] if port.startswith("pt_in_"))[0]
    text = move_pin(layout.text, port, layout.dbu(layout.core[1] + band + 1.0))
    cases.append(("pin_high", text, arrangement, "pins.sides", f"{port} is not on M6 within the pass-through band"))

    pattern = settings["passthrough_pattern"][0]
    region = sorted(entry["region"] for entry in layout.design["groups"].values()
                    if any(fnmatch.fnmatchcase(plain(member), pattern) for member in entry["members"]))[0]
    text = raise_region(layout.text, region, layout.dbu(layout.core[1] + band + 2.0))
    cases.append(("fence_high", text, arrangement, "keepout.fences",
                  f"{region} reaches above the pass-through band"))
    return cases


def implementation_cases(layout, settings):
    arrangement = settings["wide_arrangement"][0]
    crowded = crowd_loader_gap(layout.text, settings["score_pattern"][0])
    cases = [("crowded", crowded, arrangement, "loader_gap", "cells fill")]
    # the same copy judged by the ends arrangement's region under the south pins
    if arrangement != "ends":
        cases.append(("crowded_ends", None, "ends", "loader_gap", "gap under the south pins"))
    cases.append(("unit_lifted", layout.moved(layout.banks[:1], dy=2.0), arrangement,
                  "loader_gap", "3 banks found, 4 expected"))
    return cases


def verdict(output, name):
    for line in output.splitlines():
        if line.startswith((f"PASS {name}:", f"FAIL {name}:")):
            return line
    return None


def run(command, arrangement, path):
    env = dict(os.environ, FLOW_FLOORPLAN="wide", FLOW_WIDE_ARRANGEMENT=arrangement)
    result = subprocess.run(command, capture_output=True, text=True, env=env)
    with open(path, "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["floorplan", "implementation"])
    parser.add_argument("out", help="folder for the broken copies and the check's output on each")
    parser.add_argument("--def", dest="layout", required=True, help="the placed (floorplan) or routed layout (DEF)")
    parser.add_argument("--floorplan", help="the floorplan after the scan swap (DEF), for the floorplan check")
    parser.add_argument("--netlist", help="the routed netlist, for the implementation check")
    parser.add_argument("--clocks", help="the flow's clock report, for the implementation check")
    parser.add_argument("--models", nargs="+", help="cell models, for the implementation check")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    args = parser.parse_args()
    needed = {"floorplan": ["floorplan"], "implementation": ["netlist", "clocks", "models"]}[args.check]
    missing = [name for name in needed if not getattr(args, name)]
    if missing:
        parser.error(f"the {args.check} check needs --{' --'.join(missing)}")

    os.environ["FLOW_FLOORPLAN"] = "wide"
    settings = read_settings(args.settings, ["core_margin", "macro_halo", "band_height", "frame_channel",
                                             "wide_arrangement", "passthrough_pattern", "score_pattern"])
    os.makedirs(args.out, exist_ok=True)
    layout = Layout(args.layout, read_lefs(args.lef), settings)

    if args.check == "floorplan":
        script = [sys.executable, os.path.join(HERE, "check_floorplan.py")]
        command = lambda path: script + ["--def", path, "--floorplan", args.floorplan, "--settings", args.settings,
                                         "--lef"] + args.lef
        cases = floorplan_cases(layout, settings)
        total = "check_floorplan"
    else:
        script = [sys.executable, os.path.join(HERE, "check_implementation.py"), args.netlist]
        command = lambda path: script + ["--clocks", args.clocks, "--def", path, "--settings", args.settings,
                                         "--models"] + args.models + ["--lef"] + args.lef
        cases = implementation_cases(layout, settings)
        total = "check_implementation"

    # the original, whose verdicts the broken copies are held against
    arrangement = settings["wide_arrangement"][0]
    _code, original = run(command(args.layout), arrangement, os.path.join(args.out, "original.txt"))
    faults = []
    if not re.search(rf"^(PASS |FAIL )?{total}: \d+ failures$", original, re.M):
        faults.append(f"original: {total} did not finish (see {args.out}/original.txt)")
    if args.check == "floorplan":
        strip = [line for line in original.splitlines() if "keepout.strip" in line]
        print(f"original: {strip[0] if strip else 'no keepout.strip line'}")
        if strip != ["INFO keepout.strip: not applicable, the derivative's floorplan has no bank data strip"]:
            faults.append("original: the bank data strip is not reported as not applicable")

    # a case without text of its own is run on the copy before it
    path = None
    for name, text, case_arrangement, line, words in cases:
        if text is not None:
            path = os.path.join(args.out, f"{name}.def")
            with open(path, "w") as handle:
                handle.write(text)
        code, output = run(command(path), case_arrangement, os.path.join(args.out, f"{name}.txt"))
        found = verdict(output, line)
        before = verdict(original, line) if case_arrangement == arrangement else None
        print(f"{name}: {found or f'no {line} line'}")
        if code == 0:
            faults.append(f"{name}: {total} passed")
        elif not found or not found.startswith("FAIL") or words not in found:
            faults.append(f"{name}: no FAIL {line} line naming '{words}'")
        elif found == before:
            faults.append(f"{name}: {line} fails as on the original, so the break was not seen")
        elif before and before.startswith("FAIL"):
            print(f"    the original fails {line} as well: {before}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"wide {args.check} selftest: {len(faults)} faults")
        return 1
    print(f"wide {args.check} selftest: all {len(cases)} broken copies failed their check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
