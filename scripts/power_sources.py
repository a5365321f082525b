#!/usr/bin/env python3
"""Feed points of the supply mesh for the static IR-drop analysis, as the chip's bumps would place them."""

import argparse
import math
import re
import sys

SUPPLY_NETS = ("VDD", "VSS")
BUMP_LAYER = "M9"
STRAP_LAYER = "M8"

# Bumps stand on an 85 um checkerboard of VDD and VSS centred on the block, the sparsest pitch at which both rails
# kept within the drop limit in the sweep of run 16 (make ir-sweep). M9 is the kit's top metal, so each bump lands on its net's M9 strap at the crossing with an M8 strap
# nearest to it, where the via stack takes its current into the mesh.
BUMP_PITCH_UM = 85.0


def numbers(words):
    return [int(word) for word in words if re.fullmatch(r"-?\d+", word)]


# Supply pin shapes and special wires as rectangles in um: {net: [(layer, x0, y0, x1, y1)]}
def supply_shapes(path, wires=True):
    shapes = {net: [] for net in SUPPLY_NETS}
    units, die, section, statement = 1000, None, None, []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            die = [value / units for value in numbers(words)[:4]]
        elif words[0] in ("PINS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and words[1:2] == [section]:
            section = None
        elif section and (statement or words[0] == "-"):
            statement += words
            if words[-1] == ";":
                name = statement[1]
                if section == "PINS" and "NET" in statement:
                    name = statement[statement.index("NET") + 1]
                if name in shapes and section == "PINS":
                    shapes[name] += pin_rectangles(statement, units)
                elif name in shapes and wires:
                    shapes[name] += wire_rectangles(statement, units)
                statement = []
    return die, shapes


# Each PORT's shapes lie relative to its own placement; the mesh pins are placed N
def pin_rectangles(words, units):
    rectangles, pending = [], []
    for index, word in enumerate(words):
        if word == "LAYER":
            pending.append((words[index + 1], numbers(words[index + 2:index + 10])[:4]))
        elif word in ("FIXED", "PLACED", "COVER"):
            x, y = numbers(words[index + 1:index + 5])[:2]
            if words[index + 5] != "N":
                raise ValueError(f"supply pin placed {words[index + 5]}, only N is read")
            for layer, (x0, y0, x1, y1) in pending:
                rectangles.append((layer, (x + min(x0, x1)) / units, (y + min(y0, y1)) / units,
                                   (x + max(x0, x1)) / units, (y + max(y0, y1)) / units))
            pending = []
    return rectangles


# Paths of special wires have square ends flush with their points
def wire_rectangles(words, units):
    rectangles, layer, width, points = [], None, 0, []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 2 < len(words):
            layer, width, points = words[index + 1], int(words[index + 2]), []
            index += 3
            continue
        if word == "RECT" and words[index + 1] != "(":
            x0, y0, x1, y1 = numbers(words[index + 2:index + 10])[:4]
            rectangles.append((words[index + 1], min(x0, x1) / units, min(y0, y1) / units,
                               max(x0, x1) / units, max(y0, y1) / units))
            index += 10
            continue
        if word == "(" and layer:
            end = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            last = points[-1] if points else (0, 0)
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if points:
                half = width / 2
                rectangles.append((layer, (min(last[0], point[0]) - (half if last[0] == point[0] else 0)) / units,
                                   (min(last[1], point[1]) - (half if last[1] == point[1] else 0)) / units,
                                   (max(last[0], point[0]) + (half if last[0] == point[0] else 0)) / units,
                                   (max(last[1], point[1]) + (half if last[1] == point[1] else 0)) / units))
            points.append(point)
            index = end + 1
            continue
        index += 1
    return rectangles


def bump_sites(die, pitch):
    x0, y0, x1, y1 = die
    columns = int((x1 - x0) // pitch) + 1
    rows = int((y1 - y0) // pitch) + 1
    for column in range(columns):
        for row in range(rows):
            x = (x0 + x1) / 2 + (column - (columns - 1) / 2) * pitch
            y = (y0 + y1) / 2 + (row - (rows - 1) / 2) * pitch
            yield SUPPLY_NETS[(column + row) % 2], x, y


def crossings(rectangles):
    upper = [shape for shape in rectangles if shape[0] == BUMP_LAYER]
    lower = [shape for shape in rectangles if shape[0] == STRAP_LAYER]
    found = set()
    for _, ax0, ay0, ax1, ay1 in upper:
        for _, bx0, by0, bx1, by1 in lower:
            x0, y0, x1, y1 = max(ax0, bx0), max(ay0, by0), min(ax1, bx1), min(ay1, by1)
            if x0 < x1 and y0 < y1:
                found.add((round((x0 + x1) / 2, 3), round((y0 + y1) / 2, 3)))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pitch", type=float, default=BUMP_PITCH_UM, help="bump pitch in um")
    arguments = parser.parse_args()
    if arguments.pitch <= 0:
        parser.error("--pitch must be positive")

    die, shapes = supply_shapes(arguments.layout, wires=False)
    sources = {net: [] for net in SUPPLY_NETS}
    for net, x, y in bump_sites(die, arguments.pitch):
        candidates = crossings(shapes[net])
        if not candidates:
            sys.exit(f"no crossing of {BUMP_LAYER} and {STRAP_LAYER} pins of {net} in {arguments.layout}")
        point = min(candidates, key=lambda crossing: math.hypot(crossing[0] - x, crossing[1] - y))
        if point not in sources[net]:
            sources[net].append(point)

    with open(arguments.output, "w") as output:
        output.write(f"# Written by scripts/power_sources.py from {arguments.layout}: bumps on a "
                     f"{arguments.pitch:g} um checkerboard, each at its net's nearest {BUMP_LAYER}/{STRAP_LAYER} crossing\n")
        output.write("[power]\n")
        for net in SUPPLY_NETS:
            points = ", ".join(f'["{BUMP_LAYER}", {x:g}, {y:g}]' for x, y in sorted(sources[net]))
            output.write(f"sources.{net} = [{points}]\n")
    for net in SUPPLY_NETS:
        print(f"{net}: {len(sources[net])} feed points on {BUMP_LAYER}")


if __name__ == "__main__":
    main()
