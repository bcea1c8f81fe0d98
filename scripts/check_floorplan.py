#!/usr/bin/env python3
"""Hold the placed layout and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys

from flow_settings import read_settings

SETTINGS = [
    "utilization", "aspect_ratio", "core_margin", "macro_halo", "strip_height",
    "frame_channel", "bank_units", "score_pattern", "passthrough_pattern",
    "sync_first_pattern", "spare_pattern", "scan_chains", "scan_balance", "signal_layers", "clock_layers",
    "floorplan_plan", "bank_count",
]
WIDE_SETTINGS = ["band_height", "wide_arrangement", "pin_layer_vertical"]
COMPACT_SETTINGS = ["compact_arrangement", "loader_strip_height", "density_budget", "place_density",
                    "pin_layer_vertical"]
REGIONS = ["bank_row", "loader_region", "strip", "upper_west", "upper_east"]

PIN_SIDES = [
    ("north", ["frm_*", "req_*", "scr_*", "scan_*", "core_clk", "core_rst_n"]),
    ("south", ["prm_*", "fab_clk", "fab_rst_n"]),
    ("west", ["pt_in_*"]),
    ("east", ["pt_out_*"]),
]

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]


def plain(name):
    return name.replace("\\", "")


def read_lefs(paths):
    masters = {}
    current = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = {"size": None, "class": None, "pins": {}}
                    masters[words[1]] = current
                elif current is None:
                    continue
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and current["class"] is None:
                    current["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    current["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    current["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    current["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def sections(text):
    found = {}
    pattern = r"^(COMPONENTS|PINS|NETS|SPECIALNETS|REGIONS|GROUPS) [^\n]*;[ \t]*\n(.*?)^END \1\b"
    for match in re.finditer(pattern, text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def read_def(path, required):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise SystemExit(f"FAIL def: no UNITS or DIEAREA in {path}")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]
    parts = sections(text)
    for needed in required:
        if needed not in parts:
            raise SystemExit(f"FAIL def: no {needed} section in {path}")

    components = {}
    for statement in parts["COMPONENTS"].split(";"):
        words = statement.split()
        if not words:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in parts["PINS"].split(";"):
        words = statement.split()
        if not words:
            continue
        net = re.search(r"\+ NET (\S+)", statement)
        layer = re.search(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        way = re.search(r"\+ DIRECTION (\w+)", statement)
        pins[words[1]] = {
            "direction": way.group(1) if way else None,
            "net": net.group(1) if net else None,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(re.findall(r"\+ LAYER (\w+)", statement)),
        }
    design["pins"] = pins

    nets = {}
    routed_layers = {}
    for statement in parts["NETS"].split(";"):
        words = statement.split()
        if not words:
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        nets[words[1]] = connections
        routed_layers[words[1]] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
    design["nets"] = nets
    design["routed_layers"] = routed_layers
    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", parts.get("SPECIALNETS", "")))

    regions = {}
    for statement in parts.get("REGIONS", "").split(";"):
        words = statement.split()
        if not words:
            continue
        boxes = [[int(value) / scale for value in box]
                 for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
        kind = re.search(r"\+ TYPE (\w+)", statement)
        regions[words[1]] = {"boxes": boxes, "type": kind.group(1) if kind else None}
    design["regions"] = regions

    groups = {}
    for statement in parts.get("GROUPS", "").split(";"):
        words = statement.split()
        if not words:
            continue
        region = re.search(r"\+ REGION (\S+)", statement)
        members = [word for word in statement.split("+")[0].split()[2:]]
        groups[words[1]] = {"members": members, "region": region.group(1) if region else None}
    design["groups"] = groups

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [[int(value) / scale for value in row] for row in rows]
    return design


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def cell_area(design, masters, keep):
    total = 0.0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if keep(name, master):
            width, height = master["size"]
            total += width * height
    return total


def is_standard(master):
    return master["class"] == "CORE"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed layout (DEF)")
    parser.add_argument("--floorplan", required=True, help="floorplan after the scan swap (DEF)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    args = parser.parse_args()

    for path in [args.placed, args.floorplan, args.settings] + args.lef:
        if not os.path.isfile(path):
            raise SystemExit(f"FAIL input: {path} does not exist")

    settings = read_settings(args.settings, SETTINGS)
    wide = settings["floorplan_plan"][0] == "wide"
    if wide:
        settings.update(read_settings(args.settings, WIDE_SETTINGS))
    compact = settings["floorplan_plan"][0] == "compact"
    if compact:
        settings.update(read_settings(args.settings, COMPACT_SETTINGS))
    number = lambda name: float(settings[name][0])
    masters = read_lefs(args.lef)
    placed = read_def(args.placed, ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"))
    floorplan = read_def(args.floorplan, ("COMPONENTS",))
    for design in (placed, floorplan):
        unknown = {c["master"] for c in design["components"].values()} - set(masters)
        if unknown:
            raise SystemExit(f"FAIL lef: no LEF for {', '.join(sorted(unknown))}")
    result = Checker()

    # outline
    die = placed["die"]
    margin = number("core_margin")
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    rows_box = [min(r[0] for r in placed["rows"]), min(r[1] for r in placed["rows"]),
                max(r[0] + r[2] * r[4] for r in placed["rows"]), max(r[1] for r in placed["rows"])]
    result.check("outline.rows", core[0] <= rows_box[0] + 1e-6 and rows_box[2] <= core[2] + 1e-6
                 and core[1] <= rows_box[1] + 1e-6 and rows_box[3] < core[3],
                 "rows lie in the core, ({:.2f}, {:.2f}) to ({:.2f}, {:.2f}) um".format(*core))
    aspect = core_width / core_height
    result.check("outline.aspect", abs(aspect - 2.0) < 0.02 and number("aspect_ratio") == 2.0,
                 f"core {core_width:.2f} x {core_height:.2f} um, width over height {aspect:.3f} (2:1, long side east-west)")

    # utilization
    core_area = core_width * core_height
    floor_cells = cell_area(floorplan, masters, lambda n, m: is_standard(m))
    macro_area = cell_area(floorplan, masters, lambda n, m: m["class"] == "BLOCK")
    start = (floor_cells + macro_area) / core_area
    target = 0.65 if compact else 0.52
    result.check("utilization.floorplan", abs(start - target) <= 0.01 and number("utilization") == target,
                 f"scan cells {floor_cells:.0f} um2 and macros {macro_area:.0f} um2 fill {100 * start:.1f}% of the core "
                 f"({100 * target:.0f}%)")
    placed_cells = cell_area(placed, masters, lambda n, m: is_standard(m))
    print(f"INFO utilization.placed: {100 * (placed_cells + macro_area) / core_area:.1f}% "
          f"({placed_cells:.0f} um2 of cells after placement)")

    # macros
    macros = {name: c for name, c in placed["components"].items() if masters[c["master"]]["class"] == "BLOCK"}
    boxes = {name: box_of(c, masters) for name, c in macros.items()}
    bank_count = int(number("bank_count"))
    bad_orient = [plain(n) for n, c in macros.items() if c["orient"] not in ("N", "FN")]
    result.check("macros.orientation", not bad_orient and len(macros) == bank_count + 3,
                 f"{len(macros)} macros, all R0 or MY" if not bad_orient else f"rotated: {', '.join(bad_orient)}")
    outside = [plain(n) for n, b in boxes.items()
               if b[0] < core[0] - 1e-6 or b[1] < core[1] - 1e-6 or b[2] > core[2] + 1e-6 or b[3] > core[3] + 1e-6]
    result.check("macros.inside", not outside, "every macro lies in the core" if not outside
                 else f"outside the core: {', '.join(outside)}")

    # roles: the banks are the macros standing on the core's south edge, whatever their master, and a
    # score macro may stand there too in the derivative
    scores = [n for n in macros if fnmatch.fnmatchcase(plain(n), settings["score_pattern"][0])]
    banks = sorted((n for n, c in macros.items() if c["y"] - core[1] < 1.0 and n not in scores),
                   key=lambda n: macros[n]["x"])
    frames = [n for n, c in macros.items() if c["master"] == "fakeram7_64x256"]
    result.check("macros.roles", len(banks) == bank_count and len(scores) == 2 and len(frames) == 1,
                 f"{len(banks)} banks on the south edge, {len(scores)} score macros, {len(frames)} frame macro")
    units = settings["bank_units"]
    halo = number("macro_halo")
    if len(banks) == bank_count == 2 * len(units):
        bank_top = max(boxes[n][3] for n in banks)
        faults = []
        for index, pattern in enumerate(units):
            west, east = banks[2 * index], banks[2 * index + 1]
            if macros[west]["orient"] != "FN" or macros[east]["orient"] != "N":
                faults.append(f"unit {index} does not face its channel")
            if not (fnmatch.fnmatchcase(plain(west), pattern) and fnmatch.fnmatchcase(plain(east), pattern)):
                faults.append(f"unit {index} holds {plain(west)} and {plain(east)}, not {pattern}")
            if boxes[east][0] - boxes[west][2] < 2 * halo:
                faults.append(f"unit {index} has no channel")
        centre = core[0] + core_width / 2
        inner = len(units) // 2
        if not (boxes[banks[2 * inner - 1]][2] <= centre <= boxes[banks[2 * inner]][0]):
            faults.append("the centre gap does not hold the core's centre line")
        if not wide:
            passed = ("four bank-pair units along the south edge, pins facing a shared channel, "
                      "pair 0 west and pair 1 east")
        elif settings["wide_arrangement"][0] == "ends":
            # free row between each unit and its side of the core, less any score macro there with its halos
            low = [boxes[n] for n in scores if macros[n]["y"] - core[1] < 1.0]
            first, last = boxes[banks[0]], boxes[banks[-1]]
            west = first[0] - core[0] - sum(b[2] - b[0] + 2 * halo for b in low if b[2] <= first[0])
            east = core[2] - last[2] - sum(b[2] - b[0] + 2 * halo for b in low if b[0] >= last[2])
            if west > 1.0 or east > 1.0:
                faults.append(f"the units leave {west:.2f} and {east:.2f} um of free row "
                              "to the core's west and east sides")
            passed = ("two bank units along the south edge, pins facing a shared channel, "
                      "pair 0 at the core's west end and pair 1 at its east end")
        else:
            passed = ("two bank units along the south edge, pins facing a shared channel, "
                      "pair 0 west and pair 1 east of the core's centre line")
        result.check("macros.bank_row", not faults, passed if not faults else "; ".join(faults))
    else:
        bank_top = core[1]
        if len(banks) == bank_count:
            result.check("macros.bank_row", False, f"{len(units)} bank units set for {bank_count} banks")
    if len(frames) == 1:
        frame = boxes[frames[0]]
        centre_offset = (frame[0] + frame[2]) / 2 - (core[0] + core_width / 2)
        channel = min([frame[0] - core[0]] + [frame[0] - b[2] for n, b in boxes.items()
                                              if n != frames[0] and b[2] <= frame[0] and b[1] < frame[3] and frame[1] < b[3]])
        placed_well = (abs(centre_offset) <= 0.02 * core_width and channel >= number("frame_channel")
                       and macros[frames[0]]["orient"] == "N")
        detail = f"frame macro {centre_offset:+.2f} um from the centre, {channel:.1f} um free on its pin side (west)"
        if wide:
            # with no strip to stand on, the frame macro is held two halos clear of every other macro
            spacing = min(max(b[0] - frame[2], frame[0] - b[2], b[1] - frame[3], frame[1] - b[3])
                          for n, b in boxes.items() if n != frames[0])
            placed_well = placed_well and spacing >= 2 * halo
            detail += f", {spacing:.1f} um from the nearest macro"
        else:
            placed_well = placed_well and frame[1] >= bank_top + number("strip_height")
        result.check("macros.frame", placed_well, detail)
    if len(scores) == 2:
        north = all(core[3] - boxes[n][3] < 1.0 for n in scores)
        if not wide:
            east_enough = all(boxes[n][0] >= core[0] + 0.6 * core_width for n in scores)
            result.check("macros.score", east_enough and north, "score macros at the north-east corner")
        elif len(frames) == 1 and settings["wide_arrangement"][0] == "ends":
            # the ends arrangement stacks the score macros at the east side, where the released macros
            # stood, to keep release 1.0's supply pins
            east_enough = all(boxes[n][0] >= boxes[frames[0]][2] and core[2] - boxes[n][2] < 1.0 for n in scores)
            north = any(core[3] - boxes[n][3] < 1.0 for n in scores)
            result.check("macros.score", east_enough and north, "score macros against the core's east side, "
                         "east of the frame macro, one of them at the north edge")
        elif len(frames) == 1:
            east_enough = all(boxes[n][0] >= boxes[frames[0]][2] for n in scores)
            result.check("macros.score", east_enough and north, "score macros at the north, east of the frame macro")
        else:
            result.check("macros.score", False, "no frame macro to place the score macros against")
    if wide or compact:
        snap = track_pitch(args.lef, settings["pin_layer_vertical"][0]) / 2
        check_loader_gap(placed, boxes, banks, core, halo, snap,
                         settings["wide_arrangement"][0] if wide else "", result)
    if compact and len(banks) == bank_count and len(frames) == 1:
        check_regions(placed, masters, boxes, banks, frame, core, halo, settings, result)

    # keep-outs
    crowded = []
    for name, component in placed["components"].items():
        master = masters[component["master"]]
        if not is_standard(master) or component["x"] is None:
            continue
        cell = box_of(component, masters)
        for macro, box in boxes.items():
            if overlaps(cell, (box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)):
                crowded.append(plain(name))
                break
    result.check("keepout.halo", not crowded, f"no cell within {halo} um of a macro" if not crowded
                 else f"{len(crowded)} cells in a macro halo, such as {crowded[0]}")
    if wide:
        print("INFO keepout.strip: not applicable, the derivative's floorplan has no bank data strip")
    elif compact:
        print("INFO keepout.strip: the strip beside the loader's region is held by its line of the density budget")
    else:
        check_strip(placed, masters, core, bank_top + halo, number("strip_height"),
                    placed_cells / (core_area - macro_area), result)

    # pass-through fences, in the band of the pt_* pins: the bank row, or the derivative's own band
    band_top = core[1] + number("band_height") if wide else bank_top
    band_name = "pass-through band" if wide else "bank row"
    pattern = settings["passthrough_pattern"][0]
    members = {}
    for group, entry in placed["groups"].items():
        for member in entry["members"]:
            members[member] = entry["region"]
    fence_faults = []
    regions = placed["regions"].items()
    if wide:
        # the derivative's units also hold their channel registers in regions of their own
        held = {entry["region"] for entry in placed["groups"].values()
                if any(fnmatch.fnmatchcase(plain(member), pattern) for member in entry["members"])}
        regions = [(region, entry) for region, entry in regions if region in held]
    fences = sorted(regions, key=lambda item: item[1]["boxes"][0][0])
    if len(fences) != 2:
        fence_faults.append(f"{len(fences)} regions, not two")
    for index, (region, entry) in enumerate(fences[:2]):
        box = entry["boxes"][0]
        if entry["type"] != "FENCE":
            fence_faults.append(f"{region} is not a fence")
        quarter = core[0] + core_width * (0.25 if index == 0 else 0.75)
        if abs((box[0] + box[2]) / 2 - quarter) > 0.1 * core_width:
            fence_faults.append(f"{region} is {(box[0] + box[2]) / 2 - quarter:+.1f} um from its quarter of the width")
        if box[3] > band_top + 1e-6:
            fence_faults.append(f"{region} reaches above the {band_name}")
        for name, component in placed["components"].items():
            if component["x"] is None or not is_standard(masters[component["master"]]):
                continue
            cell = box_of(component, masters)
            inside = box[0] <= cell[0] and cell[2] <= box[2] and box[1] <= cell[1] and cell[3] <= box[3]
            if members.get(name) == region and not inside:
                fence_faults.append(f"{plain(name)} lies outside {region}")
            elif members.get(name) != region and overlaps(cell, box):
                fence_faults.append(f"{plain(name)} intrudes into {region}")
    loose = [n for n, c in placed["components"].items() if fnmatch.fnmatchcase(plain(n), pattern)
             and "SDFH" in c["master"] and n not in members]
    if loose:
        fence_faults.append(f"{len(loose)} pass-through flops in no fence, such as {plain(loose[0])}")
    result.check("keepout.fences", not fence_faults, "two pass-through fences, a quarter of the width from "
                 f"each edge, within the {band_name}, holding their stage alone" if not fence_faults
                 else "; ".join(fence_faults[:4]))

    # pins
    pin_faults = []
    for port, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if not pin["layers"] or not pin["layers"] <= set(SUPPLY_LAYERS):
                pin_faults.append(f"supply pin {port} on {sorted(pin['layers'])}")
            continue
        side = [s for s, patterns in PIN_SIDES if any(fnmatch.fnmatchcase(port, p) for p in patterns)]
        if not side or pin["x"] is None:
            pin_faults.append(f"{port} has no side or no place")
            continue
        distance = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                    "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        if min(distance, key=distance.get) != side[0] or distance[side[0]] > 0.5:
            pin_faults.append(f"{port} is not on the {side[0]} edge")
        if pin["layer"] not in SIGNAL_LAYERS:
            pin_faults.append(f"{port} is on {pin['layer']}")
        if side[0] in ("west", "east") and (pin["layer"] != "M6" or not core[1] <= pin["y"] <= band_top):
            pin_faults.append(f"{port} is not on M6 within the {band_name}")
    result.check("pins.sides", not pin_faults, f"{len(placed['pins'])} pins on their edges and layers"
                 if not pin_faults else "; ".join(pin_faults[:4]) + f" ({len(pin_faults)} in all)")

    # routing layers
    layer_faults = []
    for name in ("signal_layers", "clock_layers"):
        top = settings[name][0].split("-")[-1]
        if top not in SIGNAL_LAYERS:
            layer_faults.append(f"{name} reach {top}")
    high = [plain(n) for n, layers in placed["routed_layers"].items() if layers - set(SIGNAL_LAYERS)]
    if high:
        layer_faults.append(f"{len(high)} signal nets routed above M7, such as {high[0]}")
    if not set(SUPPLY_LAYERS) <= placed["supply_layers"]:
        layer_faults.append("no supply mesh on M8 and M9")
    result.check("layers", not layer_faults, "signals on M1 to M7, M8 and M9 carry the supply mesh"
                 if not layer_faults else "; ".join(layer_faults))

    check_chains(placed, masters, settings, result)

    print(f"{'FAIL' if result.failures else 'PASS'} check_floorplan: {result.failures} failures")
    return 1 if result.failures else 0


def check_strip(design, masters, core, bottom, height, overall, result):
    strip = (core[0], bottom, core[2], bottom + height)
    strip_cells = 0.0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if is_standard(master) and component["x"] is not None:
            cell = box_of(component, masters)
            if strip[1] <= (cell[1] + cell[3]) / 2 < strip[3]:
                strip_cells += (cell[2] - cell[0]) * (cell[3] - cell[1])
    strip_free = (strip[2] - strip[0]) * (strip[3] - strip[1])
    strip_density = strip_cells / strip_free
    result.check("keepout.strip", strip_density <= overall,
                 f"bank data strip at {100 * strip_density:.1f}% density, the core's free area at {100 * overall:.1f}%")


def region_areas(design, masters, boxes, banks, frame, core, halo, settings):
    """Free area and placed cell area of each region of the compact floorplan, with the loader gap and the
    loader region's top, or a message when the gap is not found."""
    found = loader_gap(design, boxes, banks)
    if found is None or found[0] is None or found[1] is None:
        return "no loader gap between the inner units"
    gap_west, gap_east = found[0], found[1]
    row_top = max(boxes[n][3] for n in banks) + halo
    loader_top = row_top + float(settings["loader_strip_height"][0])
    strip_top = row_top + float(settings["strip_height"][0])
    frame_centre = (frame[0] + frame[2]) / 2

    def region(x, y):
        if gap_west <= x < gap_east and y < loader_top:
            return "loader_region"
        if y < row_top:
            return "bank_row"
        if y < strip_top:
            return "strip"
        return "upper_west" if x < frame_centre else "upper_east"

    # free rows on a grid of half a micron, less the macros and their halos
    step = 0.5
    free = dict.fromkeys(REGIONS, 0.0)
    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    columns = int((core[2] - core[0]) / step)
    rows = int((core[3] - core[1]) / step)
    for column in range(columns):
        x = core[0] + (column + 0.5) * step
        blocked = [k for k in keepouts if k[0] <= x < k[2]]
        for row in range(rows):
            y = core[1] + (row + 0.5) * step
            if not any(k[1] <= y < k[3] for k in blocked):
                free[region(x, y)] += step * step
    cells = dict.fromkeys(REGIONS, 0.0)
    for component in design["components"].values():
        master = masters[component["master"]]
        if is_standard(master) and component["x"] is not None:
            cell = box_of(component, masters)
            cells[region((cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2)] += (cell[2] - cell[0]) * (cell[3] - cell[1])
    return free, cells, gap_west, gap_east, loader_top


def check_regions(design, masters, boxes, banks, frame, core, halo, settings, result):
    """Placed density of each region of the compact floorplan against its budget, and the loader's region."""
    budget = dict(zip(settings["density_budget"][0::2], map(float, settings["density_budget"][1::2])))
    if sorted(budget) != sorted(REGIONS):
        result.check("density.regions", False, f"the budget names {', '.join(sorted(budget))}, not "
                     f"{', '.join(REGIONS)}")
        return
    areas = region_areas(design, masters, boxes, banks, frame, core, halo, settings)
    if isinstance(areas, str):
        result.check("density.regions", False, areas)
        return
    free, cells, gap_west, gap_east, loader_top = areas
    lines = []
    over = []
    for name in REGIONS:
        density = cells[name] / free[name] if free[name] else float("inf")
        lines.append(f"{name} {cells[name]:.0f} of {free[name]:.0f} um2, {100 * density:.1f}% "
                     f"(at most {100 * budget[name]:.0f}%)")
        if density > budget[name]:
            over.append(name)
    for line in lines:
        print(f"INFO density.{line}")
    target = float(settings["place_density"][0])
    if target < max(budget[name] for name in REGIONS if name != "strip") - 0.05:
        over.append(f"placer target {target:.2f}")
    result.check("density.regions", not over, "every region within its budget, placer target "
                 f"{target:.2f}" if not over else f"over budget: {', '.join(over)}")
    loader = cells["loader_region"] / free["loader_region"] if free["loader_region"] else float("inf")
    result.check("macros.loader_region", gap_east - gap_west >= 0 and loader <= budget["loader_region"],
                 f"loader region {gap_west:.2f} to {gap_east:.2f} um and up to {loader_top:.2f} um, "
                 f"{100 * loader:.1f}% placed")


def loader_gap(design, boxes, banks):
    """The free span of the south edge around the south pin row, and the row's own span."""
    row = [pin["x"] for port, pin in design["pins"].items()
           if pin["x"] is not None and any(fnmatch.fnmatchcase(port, p) for p in dict(PIN_SIDES)["south"])]
    if not row or not banks:
        return None
    middle = (min(row) + max(row)) / 2
    west = max([boxes[n][2] for n in banks if boxes[n][2] <= middle], default=None)
    east = min([boxes[n][0] for n in banks if boxes[n][0] >= middle], default=None)
    return west, east, min(row), max(row)


def track_pitch(paths, layer):
    for path in paths:
        with open(path) as lef:
            current = None
            for line in lef:
                words = line.split()
                if words[:1] == ["LAYER"] and len(words) > 1:
                    current = words[1]
                elif current == layer and words[:1] == ["PITCH"]:
                    return float(words[1])
    raise SystemExit(f"FAIL lef: no pitch for {layer}")


def check_loader_gap(design, boxes, banks, core, halo, snap, arrangement, result):
    """The loader gap must hold the south pin row with a halo on each side, so that no stream pin ends under a macro."""
    found = loader_gap(design, boxes, banks)
    if found is None:
        result.check("macros.loader_gap", False, "no south pins or no banks to bound the gap")
        return
    west, east, row_west, row_east = found
    west = core[0] if west is None else west
    east = core[2] if east is None else east
    needed = row_east - row_west + 2 * halo
    # The width is held to half a database unit. The pins snap to their layer's tracks after the floorplan
    # has centred the row in the gap, so each side may lose up to the snap.
    passed = (east - west >= needed - 5e-4 and row_west - west >= halo - snap - 5e-4
              and east - row_east >= halo - snap - 5e-4)
    detail = (f"gap {west:.3f} to {east:.3f} um ({east - west:.3f} um) over the south pin row "
              f"{row_west:.3f} to {row_east:.3f} um, which needs {needed:.3f} um with its halos "
              f"({row_west - west:.3f} and {east - row_east:.3f} um free)")
    if arrangement == "ends":
        detail += (f"; with the units at the ends the loader's region is the pin row with its halos, "
                   f"{row_west - halo:.3f} to {row_east + halo:.3f} um")
    result.check("macros.loader_gap", passed, detail)


def check_chains(design, masters, settings, result):
    components = design["components"]
    pins_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins_of[(instance, pin)] = net

    def direction(instance, pin):
        if instance == "PIN":
            return "OUTPUT" if design["pins"].get(pin, {}).get("direction") == "INPUT" else "INPUT"
        return masters[components[instance]["master"]]["pins"].get(pin, {}).get("direction")

    def signal_inputs(instance):
        master = masters[components[instance]["master"]]
        return [p for p, d in master["pins"].items() if d["direction"] == "INPUT" and d["use"] not in ("POWER", "GROUND")]

    def driver(net):
        for instance, pin in design["nets"].get(net, []):
            if direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def clock_root(net):
        for _ in range(40):
            source = driver(net)
            if source is None:
                return None
            instance, pin = source
            if instance == "PIN":
                return pin
            inputs = ["CLK"] if "CLK" in signal_inputs(instance) else signal_inputs(instance)
            if len(inputs) != 1:
                return None
            net = pins_of.get((instance, inputs[0]))
        return None

    def follow(net, seen):
        """Scan inputs and scan outputs reached from a net through buffers, inverters and lockup latches."""
        found = []
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin, False))
                continue
            master = components[instance]["master"]
            if pin == "SI":
                found.append((instance, pin, False))
            elif master.startswith("DLL") and pin == "D":
                found.extend((i, p, True) for i, p, _ in follow(pins_of.get((instance, "Q")), seen))
            elif re.match(r"(BUF|INV|HB)", master) and pin == "A" and instance not in seen:
                seen.add(instance)
                found.extend(follow(pins_of.get((instance, "Y")), seen))
        return found

    # spare flops are tied off and belong to no chain
    spare = settings["spare_pattern"][0]
    scan_flops = {n for n, c in components.items()
                  if "SI" in masters[c["master"]]["pins"] and not fnmatch.fnmatchcase(plain(n), spare)}
    first_pattern = settings["sync_first_pattern"][0]
    chains = []
    faults = []
    visited = set()
    count = int(float(settings["scan_chains"][0]))
    for index in range(count):
        port = f"scan_in[{index}]"
        net = design["pins"].get(port, {}).get("net")
        chain = []
        latches = []
        ended = False
        while net is not None and len(chain) <= len(scan_flops):
            targets = follow(net, set())
            if len(targets) != 1:
                faults.append(f"chain {index} forks or stops after {len(chain)} flops ({len(targets)} scan inputs)")
                break
            instance, pin, through_latch = targets[0]
            if instance == "PIN":
                ended = pin == f"scan_out[{index}]"
                if not ended:
                    faults.append(f"chain {index} ends on {pin}")
                break
            if instance in visited:
                faults.append(f"{plain(instance)} sits in two chains")
                break
            visited.add(instance)
            if through_latch:
                latches.append(len(chain))
            chain.append(instance)
            net = pins_of.get((instance, "QN"))
        if not ended and not faults:
            faults.append(f"chain {index} does not reach scan_out[{index}]")
        chains.append((chain, latches))

    lengths = [len(chain) for chain, _ in chains]
    missing = scan_flops - visited
    if missing:
        faults.append(f"{len(missing)} scan flops in no chain, such as {plain(sorted(missing)[0])}")
    result.check("scan.chains", not faults and len(chains) == 8 and count == 8,
                 f"{len(chains)} chains hold all {len(scan_flops)} scan flops" if not faults else "; ".join(faults[:4]))

    balance = float(settings["scan_balance"][0])
    spread = (max(lengths) - min(lengths)) / max(1, min(lengths)) if lengths else 1.0
    result.check("scan.balance", spread <= balance <= 0.10,
                 f"lengths {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0}, "
                 f"{100 * spread:.1f}% apart (10%)")

    domain_faults = []
    summary = []
    for index, (chain, latches) in enumerate(chains):
        domains = [clock_root(pins_of.get((flop, "CLK"))) for flop in chain]
        if None in domains:
            domain_faults.append(f"chain {index} has a flop with no clock port")
            continue
        for position in range(1, len(chain)):
            if domains[position] != domains[position - 1] and position not in latches:
                domain_faults.append(f"chain {index} changes from {domains[position - 1]} to "
                                     f"{domains[position]} at {plain(chain[position])} without a lockup latch")
                break
        summary.append(f"{index}: {'/'.join(sorted(set(domains)))}")
    result.check("scan.domains", not domain_faults, ", ".join(summary) if not domain_faults
                 else "; ".join(domain_faults[:4]))

    sync_faults = []
    for index, (chain, _) in enumerate(chains):
        if chain and fnmatch.fnmatchcase(plain(chain[-1]), first_pattern):
            sync_faults.append(f"chain {index} ends on {plain(chain[-1])}")
        for position, flop in enumerate(chain[:-1]):
            if fnmatch.fnmatchcase(plain(flop), first_pattern):
                source = driver(pins_of.get((chain[position + 1], "D")))
                hops = 0
                while source and source[0] not in ("PIN", flop) and hops < 4 and len(signal_inputs(source[0])) == 1:
                    source = driver(pins_of.get((source[0], signal_inputs(source[0])[0])))
                    hops += 1
                if not source or source[0] != flop:
                    sync_faults.append(f"{plain(flop)} is followed by {plain(chain[position + 1])}, not its second stage")
    firsts = sum(1 for n in scan_flops if fnmatch.fnmatchcase(plain(n), first_pattern))
    result.check("scan.synchronizers", not sync_faults,
                 f"{firsts} synchronizer first stages, each followed by its own second stage"
                 if not sync_faults else "; ".join(sync_faults[:4]))


if __name__ == "__main__":
    sys.exit(main())
