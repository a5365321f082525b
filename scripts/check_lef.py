#!/usr/bin/env python3
"""Compares the block's LEF abstract with its DEF: outline, pin names, directions, layers, shapes and edges."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

SIGNAL_OBSTRUCTIONS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_USES = {"VDD": "POWER", "VSS": "GROUND"}

# Edges and pin layers of the floorplan, first match wins
PIN_EDGES = [("vq_*", "west", {"M4", "M6"}), ("pl_*", "east", {"M4", "M6"}), ("*", "north", {"M5", "M7"})]


def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no PINS section")
    pins = {}
    for entry in section.group(2).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        pin = pins.setdefault(name.group(1), {"direction": None, "use": None, "shapes": set()})
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        pin["direction"] = direction.group(1) if direction else pin["direction"]
        pin["use"] = use.group(1) if use else pin["use"]
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if not place:
            raise ValueError(f"pin {name.group(1)} of {path} is not placed")
        origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        for layer, *corners in re.findall(
                r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)?"
                r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            x1, y1 = orient(int(corners[0]), int(corners[1]), orientation)
            x2, y2 = orient(int(corners[2]), int(corners[3]), orientation)
            pin["shapes"].add((layer, *(round((origin + value) / units, 3) for origin, value in
                                        ((origin_x, min(x1, x2)), (origin_y, min(y1, y2)),
                                         (origin_x, max(x1, x2)), (origin_y, max(y1, y2))))))
    if len(pins) == 0:
        raise ValueError(f"{path} lists no pins")

    # Straps of the supply nets on the supply layers, with their ends as drawn
    stripes = set()
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for layer, width, *ends in re.findall(
            r"(?:ROUTED|NEW)\s+(M8|M9)\s+(\d+)\s*\+\s*SHAPE\s+STRIPE\s*"
            r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", special.group(1) if special else ""):
        x1, y1 = int(ends[0]), int(ends[1])
        x2 = x1 if ends[2] == "*" else int(ends[2])
        y2 = y1 if ends[3] == "*" else int(ends[3])
        half = int(width) / 2
        box = (min(x1, x2) - (half if x1 == x2 else 0), min(y1, y2) - (half if y1 == y2 else 0),
               max(x1, x2) + (half if x1 == x2 else 0), max(y1, y2) + (half if y1 == y2 else 0))
        stripes.add((layer, *(round(value / units, 3) for value in box)))
    return die, pins, stripes


def read_lef(path, macro):
    lines = open(path).read().splitlines()
    size, origin, pins, obstructions = None, (0.0, 0.0), {}, defaultdict(list)
    inside, pin, pin_name, in_obstruction, layer = False, None, None, False, None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro:
            inside = False
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin_name = words[1]
            pin = pins.setdefault(pin_name, {"direction": None, "use": None, "shapes": set()})
            layer = None
        elif words[0] == "OBS":
            in_obstruction, layer = True, None
        elif words[0] == "END" and len(words) == 1:
            in_obstruction, layer = False, None
        elif words[0] == "END" and words[1] == pin_name:
            pin, pin_name = None, None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obstruction:
                obstructions.setdefault(layer, [])
        elif words[0] == "RECT" and layer is not None:
            values = [float(value) for value in words[1:] if value != "MASK"][-4:]
            shape = (min(values[0], values[2]), min(values[1], values[3]),
                     max(values[0], values[2]), max(values[1], values[3]))
            if in_obstruction:
                obstructions[layer].append(shape)
            elif pin is not None:
                pin["shapes"].add((layer, *(round(value, 3) for value in shape)))
    if size is None:
        raise ValueError(f"{path} has no macro {macro} with a SIZE")
    return size, origin, pins, obstructions


def edges(shape, die):
    _, x1, y1, x2, y2 = shape
    touching = []
    if x1 <= die[0] + 0.001:
        touching.append("west")
    if x2 >= die[2] - 0.001:
        touching.append("east")
    if y1 <= die[1] + 0.001:
        touching.append("south")
    if y2 >= die[3] - 0.001:
        touching.append("north")
    return touching


def pin_edges(pin, die):
    return sorted({edge for shape in pin["shapes"] for edge in edges(shape, die)})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", default="rundu_vst")
    parser.add_argument("--table", help="pin table to write, one line a pin")
    arguments = parser.parse_args()

    try:
        die, def_pins, stripes = read_def(arguments.def_file)
        size, origin, lef_pins, obstructions = read_lef(arguments.lef, arguments.macro)
    except (OSError, ValueError, AttributeError, IndexError) as fault:
        sys.exit(f"FAIL: not run: {fault}")

    faults = []
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001 or origin != (0.0, 0.0):
        faults.append(f"outline: LEF {size[0]} x {size[1]} at {origin}, DEF {width} x {height}")

    # Pins by name
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {name}: in the DEF, not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name}: in the LEF, not in the DEF")

    rows = []
    signal_count = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        def_pin, lef_pin = def_pins[name], lef_pins[name]
        def_layers = sorted({shape[0] for shape in def_pin["shapes"]})
        lef_layers = sorted({shape[0] for shape in lef_pin["shapes"]})
        def_edges, lef_edges = pin_edges(def_pin, die), pin_edges(lef_pin, die)
        rows.append(f"{name} {def_pin['direction']} DEF {','.join(def_layers)} {','.join(def_edges) or '-'}"
                    f" LEF {','.join(lef_layers)} {','.join(lef_edges) or '-'}")
        if def_pin["direction"] != lef_pin["direction"] or def_pin["use"] != lef_pin["use"]:
            faults.append(f"pin {name}: {lef_pin['direction']} {lef_pin['use']} in the LEF, "
                          f"{def_pin['direction']} {def_pin['use']} in the DEF")
        if def_layers != lef_layers:
            faults.append(f"pin {name}: layer {','.join(lef_layers)} in the LEF, {','.join(def_layers)} in the DEF")
        if def_edges != lef_edges:
            faults.append(f"pin {name}: edge {','.join(lef_edges) or 'none'} in the LEF, "
                          f"{','.join(def_edges) or 'none'} in the DEF")

        # Supply pins are the mesh straps; signal pins sit on exactly one edge with the same shapes
        if name in SUPPLY_USES:
            if lef_pin["use"] != SUPPLY_USES[name] or set(lef_layers) != SUPPLY_LAYERS:
                faults.append(f"pin {name}: {lef_pin['use']} on {','.join(lef_layers)}, not "
                              f"{SUPPLY_USES[name]} on {','.join(sorted(SUPPLY_LAYERS))}")
            if len(lef_pin["shapes"]) != len(def_pin["shapes"]):
                faults.append(f"pin {name}: {len(lef_pin['shapes'])} straps in the LEF, "
                              f"{len(def_pin['shapes'])} in the DEF")
            continue
        signal_count += 1
        if len(def_edges) != 1:
            faults.append(f"pin {name}: on edge {','.join(def_edges) or 'none'} in the DEF, not on one edge")
        if def_pin["shapes"] != lef_pin["shapes"]:
            faults.append(f"pin {name}: its shapes differ between the LEF and the DEF")
        edge, layers = next((edge, layers) for pattern, edge, layers in PIN_EDGES if fnmatch.fnmatchcase(name, pattern))
        if lef_edges != [edge] or not set(lef_layers) <= layers:
            faults.append(f"pin {name}: on {','.join(lef_edges) or 'no edge'} {','.join(lef_layers)} in the LEF, "
                          f"the floorplan puts it on the {edge} edge on {' or '.join(sorted(layers))}")

    # Obstructions close M1 to M7 over the whole outline
    for layer in SIGNAL_OBSTRUCTIONS:
        covered = any(x1 <= die[0] + 0.001 and y1 <= die[1] + 0.001 and x2 >= die[2] - 0.001 and y2 >= die[3] - 0.001
                      for x1, y1, x2, y2 in obstructions.get(layer, []))
        if not covered:
            faults.append(f"obstruction: {layer} is not closed over the outline")
    # On M8 and M9 an obstruction is exactly a supply strap that is no pin, and every such strap has one, so that
    # the chip's own straps keep off the block's second straps
    pin_straps = {shape for name in SUPPLY_USES if name in lef_pins for shape in lef_pins[name]["shapes"]}
    second_straps = {stripe for stripe in stripes if stripe not in pin_straps}
    drawn = {(layer, *(round(value, 3) for value in shape)) for layer in SUPPLY_LAYERS
             for shape in obstructions.get(layer, [])}
    for layer, *shape in sorted(drawn - second_straps):
        faults.append(f"obstruction: on {layer} at {tuple(shape)}, which is no second supply strap of the DEF")
    for layer, *shape in sorted(second_straps - drawn):
        faults.append(f"second supply strap on {layer} at {tuple(shape)}: no pin and no obstruction in the LEF")
    for layer in sorted(set(obstructions) - set(SIGNAL_OBSTRUCTIONS) - SUPPLY_LAYERS):
        faults.append(f"obstruction: on {layer}, which only M1 to M9 should carry")

    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write(f"# Pins of {arguments.lef} against {arguments.def_file}: name, direction, "
                        "layers and edges in each\n")
            table.write("\n".join(rows) + "\n")

    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"LEF against DEF: {len(rows)} pins compared ({signal_count} signal), "
          f"obstructions on {','.join(sorted(obstructions)) or 'no layer'}, {len(second_straps)} second supply "
          f"straps, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
