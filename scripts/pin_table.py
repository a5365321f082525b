#!/usr/bin/env python3
"""Signal pins of a routed DEF by edge and interface, as a reStructuredText table for the integration notes."""

import argparse
import re
import sys
from collections import defaultdict

# Interfaces as the interface document names them, with a row for each clock and reset
GROUPS = [
    ("``vq_req``", r"vq_req_"),
    ("``vq_cpl``", r"vq_cpl_"),
    ("``pl_cmd``", r"pl_cmd_"),
    ("``pl_rsp``", r"pl_rsp_"),
    ("``pl_seg_req``", r"pl_seg_req_"),
    ("``pl_seg_rsp``", r"pl_seg_rsp_"),
    ("Register port", r"reg_(req|write|addr|wdata|ack|rdata)\b"),
    ("``clk``", r"clk$"),
    ("``rst_n``", r"rst_n$"),
    ("``reg_clk``", r"reg_clk$"),
    ("``reg_rst_n``", r"reg_rst_n$"),
    ("``scan_en``", r"scan_en$"),
    ("``scan_in``", r"scan_in\b"),
    ("``scan_out``", r"scan_out\b"),
]

# West and east run from south to north, north and south from west to east
EDGE_ORDER = ("West", "East", "North", "South")


def read_pins(path):
    pins = []
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                     text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"no PINS section in {path}")
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or "SPECIAL" in words:
            continue
        name = words[1]
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if len(set(layers)) != 1 or not place:
            sys.exit(f"pin {name}: expected one layer and a placement, found {layers} and {place}")
        pins.append((name, layers[0], int(place.group(1)) / units, int(place.group(2)) / units))
    return die, pins


def edge_of(die, x, y):
    x0, y0, x1, y1 = die
    distances = {"West": x - x0, "East": x1 - x, "South": y - y0, "North": y1 - y}
    edge = min(distances, key=distances.get)
    if distances[edge] > 1.0:
        sys.exit(f"pin at ({x}, {y}) lies {distances[edge]:.3f} um inside the die")
    return edge


def group_of(name):
    for label, pattern in GROUPS:
        if re.match(pattern, name):
            return label
    sys.exit(f"pin {name} belongs to no interface")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    arguments = parser.parse_args()

    die, pins = read_pins(arguments.layout)
    rows = defaultdict(list)
    for name, layer, x, y in pins:
        edge = edge_of(die, x, y)
        position = y if edge in ("West", "East") else x
        rows[(edge, group_of(name))].append((position, layer))

    table = []
    for (edge, group), members in rows.items():
        layers = defaultdict(int)
        for _, layer in members:
            layers[layer] += 1
        positions = [position for position, _ in members]
        layer_text = ", ".join(f"{layer} {count}" if len(layers) > 1 else layer for layer, count in sorted(layers.items()))
        table.append((EDGE_ORDER.index(edge), min(positions), edge, group, len(members), layer_text, max(positions)))
    table.sort()

    header = ("Edge", "Interface", "Pins", "Layers", "From (um)", "To (um)")
    lines = [(edge, group, str(count), layer_text, f"{low:.3f}", f"{high:.3f}")
             for _, low, edge, group, count, layer_text, high in table]
    widths = [max(len(row[column]) for row in [header] + lines) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print(" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)
    print(f"{len(pins)} signal pins", file=sys.stderr)


if __name__ == "__main__":
    main()
