#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py -- placed DEF against the floorplan rules
# ==========================================================================
"""Check a placed DEF of bseq_part or bseq_top against its flow settings."""

import argparse
import os
import re
import sys
from pathlib import Path

UTILIZATION_TOLERANCE = 0.03
SRAM_MASTERS = ("fakeram_256x64", "fakeram_256x128", "fakeram7_64x28")
SCAN_PREFIX = "SDFH"
RESET_SYNC_PREFIX = "DFFASRHQN"
PART_ORIENT = {"u_part0": "N", "u_part1": "N", "u_part2": "FS", "u_part3": "FS"}


class CheckError(Exception):
    pass


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def setting(settings, name):
    if name not in settings:
        raise CheckError(f"setting {name} missing from the setup file")
    return settings[name]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError("DEF lacks UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {
        "die": [int(value) / scale for value in die.groups()],
        "rows": [],
        "components": [],
        "pins": {},
        "special_layers": set(),
    }

    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError("DEF has no COMPONENTS section")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"name": words[1], "master": words[2], "status": None, "halo": None}
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if place:
            component["status"] = place.group(1)
            component["x"] = int(place.group(2)) / scale
            component["y"] = int(place.group(3)) / scale
            component["orient"] = place.group(4)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", entry)
        if halo:
            component["halo"] = [int(value) / scale for value in halo.groups()]
        design["components"].append(component)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise CheckError("DEF has no PINS section")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        design["pins"][words[1]] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        # Straps and rails only: a via is written with width 0 and one point,
        # and DRCFILL marks the patches of a via stack.
        wire = r"(?:\+ ROUTED|NEW) (M\d+) (\d+) \+ SHAPE (\S+) \( \S+ \S+ \) \( "
        for match in re.finditer(wire, section.group(1)):
            if int(match.group(2)) > 0 and match.group(3) != "DRCFILL":
                design["special_layers"].add(match.group(1))
    return design


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def footprint(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def standard_cell(master):
    return "ASAP7_75t" in master


def utilization_region(design, sizes, level):
    """Region of a level's utilization, its macro area and its name."""
    if not design["rows"]:
        raise CheckError("DEF has no rows")
    if level == "bseq_part":
        rows_y = [row[1] for row in design["rows"]]
        core = (min(row[0] for row in design["rows"]), min(rows_y),
                max(row[2] for row in design["rows"]), max(rows_y) + 0.27)
        return core, 0.0, "partition"
    parts = sorted((c for c in design["components"] if c["master"] == "bseq_part"),
                   key=lambda c: c["y"])
    if len(parts) != 4:
        raise CheckError(f"expected four partitions, found {len(parts)}")
    low = footprint(parts[1], sizes)
    high = footprint(parts[2], sizes)
    core_x0 = min(row[0] for row in design["rows"])
    core_x1 = max(row[2] for row in design["rows"])
    region = (core_x0, low[3], core_x1, high[1])
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
                     for c in design["components"] if c["master"] in SRAM_MASTERS)
    return region, macro_area, "band"


def cell_area(design, sizes, region):
    x0, y0, x1, y1 = region
    area = 0.0
    for component in design["components"]:
        if not standard_cell(component["master"]) or component["status"] is None:
            continue
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[component["master"]]
        center_x = component["x"] + width / 2
        center_y = component["y"] + height / 2
        if x0 <= center_x <= x1 and y0 <= center_y <= y1:
            area += width * height
    return area


def check_utilization(design, sizes, settings, level, failures, notes, added_area=0.0):
    target = float(setting(settings, "part_utilization" if level == "bseq_part" else "band_utilization")[0])
    region, macro_area, name = utilization_region(design, sizes, level)
    x0, y0, x1, y1 = region
    cells = cell_area(design, sizes, region) + added_area
    area = (x1 - x0) * (y1 - y0)
    utilization = (cells + macro_area) / area
    notes.append(f"{name} {x1 - x0:.2f} x {y1 - y0:.2f} um, cells {cells:.0f} um2, "
                 f"macros {macro_area:.0f} um2, utilization {100 * utilization:.1f}% "
                 f"(target {100 * target:.0f}%)")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        failures.append(f"{name} utilization {100 * utilization:.1f}% is outside "
                        f"{100 * target:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f} points")


def check_macros(design, sizes, settings, failures, notes):
    halo = float(setting(settings, "macro_halo")[0])
    channel = float(setting(settings, "sram_channel")[0])
    parts = {c["name"]: c for c in design["components"] if c["master"] == "bseq_part"}
    for name, orient in PART_ORIENT.items():
        matches = [c for key, c in parts.items() if key.endswith(name)]
        if len(matches) != 1:
            failures.append(f"partition {name} not found exactly once")
            continue
        part = matches[0]
        if part["orient"] != orient:
            failures.append(f"{part['name']} is {part['orient']}, planned {orient}")
        if part["status"] not in ("FIXED", "FIRM"):
            failures.append(f"{part['name']} is not fixed")
    srams = [c for c in design["components"] if c["master"] in SRAM_MASTERS]
    if len(srams) != 14:
        failures.append(f"expected 14 SRAMs, found {len(srams)}")
    for macro in srams + list(parts.values()):
        if macro["status"] is None:
            failures.append(f"{macro['name']} is not placed")
            continue
        if macro["halo"] is None or min(macro["halo"]) < halo - 1e-6:
            failures.append(f"{macro['name']} lacks its {halo} um keep-out")
    # A pair is an MY macro whose pins face east and an R0 macro facing west
    # across one channel, at the same height.
    facing_east = [m for m in srams if m.get("orient") == "FN"]
    facing_west = [m for m in srams if m.get("orient") == "N"]
    others = [m for m in srams if m.get("orient") not in ("FN", "N")]
    for macro in others:
        failures.append(f"{macro['name']} is {macro.get('orient')}, planned MY or R0")
    paired = 0
    for west in facing_east:
        x0, y0, x1, y1 = footprint(west, sizes)
        partner = [m for m in facing_west
                   if m["master"] == west["master"]
                   and abs(m["x"] - (x1 + channel)) < 0.06 and abs(m["y"] - y0) < 0.01]
        if len(partner) != 1:
            failures.append(f"{west['name']} has no mirrored partner across a {channel} um channel")
        else:
            paired += 1
    if len(facing_east) != len(facing_west):
        failures.append(f"{len(facing_east)} SRAMs face east but {len(facing_west)} face west")
    notes.append(f"{len(parts)} partitions, {len(srams)} SRAMs, {paired} mirrored pairs")


def check_pins(design, sizes, level, failures, notes):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    if not signal_pins:
        raise CheckError("DEF has no signal pins")

    def side(pin):
        if pin["x"] is None:
            return None
        if abs(pin["x"] - die_x0) < 0.5:
            return "west"
        if abs(pin["x"] - die_x1) < 0.5:
            return "east"
        if abs(pin["y"] - die_y0) < 0.5:
            return "south"
        if abs(pin["y"] - die_y1) < 0.5:
            return "north"
        return "inside"

    wrong = []
    if level == "bseq_part":
        for name, pin in signal_pins.items():
            planned = "west" if name.startswith("lane_") else "east" if name.startswith("dac_sample") else "south"
            if side(pin) != planned:
                wrong.append(f"{name} on {side(pin)}, planned {planned}")
    else:
        parts = {}
        for component in design["components"]:
            match = re.search(r"u_part(\d)$", component["name"])
            if component["master"] == "bseq_part" and match:
                parts[match.group(1)] = footprint(component, sizes)
        if len(parts) != 4:
            raise CheckError("partitions u_part0..3 not found")
        band = (parts["2"][3], parts["1"][1])
        for name, pin in signal_pins.items():
            lane = re.match(r"lane_(?:clk|rst_n|data)(\d)", name)
            sample = re.match(r"dac_sample(\d)", name)
            if lane:
                planned, low, high = "west", parts[lane.group(1)][1], parts[lane.group(1)][3]
            elif sample:
                planned, low, high = "east", parts[sample.group(1)][1], parts[sample.group(1)][3]
            else:
                planned, low, high = "west", band[0], band[1]
            if side(pin) != planned or not low <= pin["y"] <= high:
                wrong.append(f"{name} at ({pin['x']}, {pin['y']}) on {side(pin)}, "
                             f"planned {planned} between y {low:.2f} and {high:.2f}")
    failures.extend(wrong[:10])
    if len(wrong) > 10:
        failures.append(f"... and {len(wrong) - 10} more misplaced pins")
    notes.append(f"{len(signal_pins)} signal pins checked, {len(wrong)} off their planned side")


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    if not match:
        raise CheckError(f"unknown layer {name}")
    return int(match.group(1))


def check_layers(design, settings, level, failures, notes):
    planned_top = {"bseq_part": "M6", "bseq_top": "M7"}[level]
    signal_layers = setting(settings, "signal_layers")[0]
    top_signal = setting(settings, "top_signal_layer")[0]
    supply_pin = setting(settings, "supply_pin_layer")[0]
    if top_signal != planned_top or not signal_layers.endswith("-" + planned_top):
        failures.append(f"signal layers {signal_layers}, top {top_signal}; planned up to {planned_top}")
    for name, pin in design["pins"].items():
        if pin["use"] == "SIGNAL" and layer_index(pin["layer"]) > layer_index(planned_top):
            failures.append(f"pin {name} on {pin['layer']}, above {planned_top}")
    special = design["special_layers"]
    if level == "bseq_part":
        if supply_pin != "M6":
            failures.append(f"supply pins on {supply_pin}, planned M6")
        above = sorted(layer for layer in special if layer_index(layer) > 6)
        if above:
            failures.append(f"partition supply wires on {', '.join(above)}, above M6")
        if "M6" not in special:
            failures.append("partition has no M6 supply straps")
    else:
        supply = setting(settings, "supply_layers")
        if sorted(supply) != ["M8", "M9"] or supply_pin != "M9":
            failures.append(f"top supply layers {supply} with pins on {supply_pin}, planned M8 and M9")
        for layer in ("M8", "M9"):
            if layer not in special:
                failures.append(f"top has no supply straps on {layer}")
        if "M7" in special:
            failures.append("top supply wires on M7, which is kept for signals")
    notes.append(f"signal layers {signal_layers}, supply wires on {' '.join(sorted(special))}")


def check_scan(design, failures, notes):
    plain = []
    scan = 0
    sync = 0
    for component in design["components"]:
        master = component["master"]
        if master.startswith(SCAN_PREFIX):
            scan += 1
        elif master.startswith(RESET_SYNC_PREFIX):
            sync += 1
        elif master.startswith(("DFF", "SDF", "DHL", "DLL")):
            plain.append(f"{component['name']} ({master})")
    if scan == 0:
        failures.append("no scan flops found")
    if plain:
        failures.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    notes.append(f"{scan} scan flops, {sync} reset synchronizer flops")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=("bseq_part", "bseq_top"))
    parser.add_argument("--def", dest="def_file", help="placed DEF (default: build/LEVEL/place/LEVEL.def)")
    parser.add_argument("--setup", help="settings (default: flow/LEVEL/setup.tcl)")
    parser.add_argument("--plan", default="flow/lib/die_plan.tcl", help="die plan with the utilization targets")
    parser.add_argument("--block-lef", default="build/bseq_part/views/bseq_part.lef")
    args = parser.parse_args()

    level = args.level
    def_file = args.def_file or f"build/{level}/place/{level}.def"
    setup = args.setup or f"flow/{level}/setup.tcl"
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
    lefs += [f"{platform}/lef/{master}.lef" for master in SRAM_MASTERS]
    if level == "bseq_top":
        lefs.append(args.block_lef)

    # An input that cannot be read fails the check as a rule would.
    failures = []
    notes = []
    try:
        settings = read_settings(setup)
        settings.update(read_settings(args.plan))
        sizes = read_lef_sizes(lefs)
        design = read_def(def_file)
        missing = sorted({c["master"] for c in design["components"]} - set(sizes))
        if missing:
            raise CheckError(f"no LEF size for {', '.join(missing[:5])}")
        check_utilization(design, sizes, settings, level, failures, notes)
        if level == "bseq_top":
            check_macros(design, sizes, settings, failures, notes)
        check_pins(design, sizes, level, failures, notes)
        check_layers(design, settings, level, failures, notes)
        check_scan(design, failures, notes)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_floorplan: {level}: cannot check: {error}", file=sys.stderr)
        return 1

    for note in notes:
        print(f"check_floorplan: {level}: {note}")
    for failure in failures:
        print(f"check_floorplan: {level}: FAIL {failure}")
    print(f"check_floorplan: {level}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
