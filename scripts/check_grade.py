#!/usr/bin/env python3
"""Threshold-voltage mix, clock trunk layers, utilization and the grade's constraints of a layout."""

import argparse
import glob
import re
import sys
from collections import defaultdict

SLVT_LIMIT_PCT = 25.0
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 1.0
TRUNK_LAYERS = {"M6", "M7"}
# The via stack from M6 down to a buffer's pin leaves short pieces on M2 to M5. Those within this distance of a
# cell or port on the net are pin access, not routing.
PIN_ACCESS_UM = 1.0
CLOCK_PORTS = ("clk", "reg_clk")
CELL_DERATES = {"early": 0.95, "late": 1.13}
NET_DERATES = {"early": 0.95, "late": 1.05}
MACRO_DERATES = {"early": 0.90, "late": 1.18}
DATA_TRANSITION_PS = 100.0
CLOCK_TRANSITION_PS = 60.0

BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

passed = 0
failed = 0


def expect(condition, message):
    global passed, failed
    if condition:
        passed += 1
    else:
        failed += 1
        print(f"FAIL: {message}")


def read_lef_sizes(platform):
    sizes, outlines, blocks, name = {}, {}, set(), None
    lefs = glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_*.lef") + glob.glob(f"{platform}/lef/fakeram*.lef")
    for lef in lefs:
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = float(words[1]) * float(words[3])
                outlines[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(name)
    return sizes, outlines, blocks


# Die, components, net connections, the wire layers and lengths of each routed net, the places of cells and
# ports, and each net's wire pieces
def read_def(path, wiring=True):
    die, units, components = None, 1000, {}
    connections, wires = {}, defaultdict(lambda: defaultdict(float))
    places, segments = {}, defaultdict(list)
    section, statement = None, []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = [number / units for number in numbers[:4]]
        elif words[0] in ("COMPONENTS", "NETS", "PINS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            components[words[1]] = words[2]
            if "(" in words:
                start = words.index("(")
                places[words[1]] = (int(words[start + 1]) / units, int(words[start + 2]) / units)
        elif section == "PINS" and (statement or words[0] == "-"):
            statement += words
            if words[-1] == ";":
                for keyword in ("PLACED", "FIXED"):
                    if keyword in statement:
                        start = statement.index(keyword) + 1
                        places[("PIN", statement[1])] = (int(statement[start + 1]) / units,
                                                                  int(statement[start + 2]) / units)
                statement = []
        elif section == "NETS" and wiring:
            statement += words
            if words[-1] == ";":
                name = statement[1]
                head = " ".join(statement[2:]).split(" + ")[0]
                connections[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                measure_wires(statement, wires[name], units, segments[name])
                statement = []
    return die, components, connections, wires, places, segments


# A wire is a run of two or more points on one layer; a via's single point and the router's patches are not
def measure_wires(words, layers, units, segments):
    layer, points = None, []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer, points = words[index + 1], []
            index += 2
            continue
        if word == "RECT":
            index += 7
            continue
        if word == "VIRTUAL":
            index += 5
            continue
        if word == "(" and layer:
            x, y = words[index + 1], words[index + 2]
            point = (points[-1][0] if x == "*" else int(x), points[-1][1] if y == "*" else int(y)) if points \
                else (int(x), int(y))
            if points:
                layers[layer] += (abs(point[0] - points[-1][0]) + abs(point[1] - points[-1][1])) / units
                segments.append((layer, min(point[0], points[-1][0]) / units, min(point[1], points[-1][1]) / units,
                                 max(point[0], points[-1][0]) / units, max(point[1], points[-1][1]) / units))
            points.append(point)
            index = words.index(")", index) + 1
            continue
        index += 1


def utilization(die, components, sizes, blocks):
    counted = [master for master in components.values() if master in blocks or not PHYSICAL.match(master)]
    unknown = sorted({master for master in counted if master not in sizes})
    expect(not unknown, f"cells without a LEF size: {', '.join(unknown[:5])}")
    used = sum(sizes.get(master, 0.0) for master in counted)
    return 100.0 * used / ((die[2] - die[0]) * (die[3] - die[1]))


def check_threshold_mix(components, blocks):
    cells = [master for master in components.values() if master not in blocks and not PHYSICAL.match(master)]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / max(1, len(cells))
    print(f"SLVT: {slvt} of {len(cells)} standard cells, {share:.1f}%")
    expect(cells and share <= SLVT_LIMIT_PCT, f"SLVT is {share:.1f}% of the standard cells, over {SLVT_LIMIT_PCT:.0f}%")


def check_utilization(floorplan_def, placed_die, placed_components, sizes, blocks):
    placed = utilization(placed_die, placed_components, sizes, blocks)
    try:
        die, components, _, _, _, _ = read_def(floorplan_def, wiring=False)
    except OSError as error:
        expect(False, f"utilization not run: {error}")
        return
    planned = utilization(die, components, sizes, blocks)
    print(f"Utilization of the outline: {planned:.2f}% at the floorplan, {placed:.2f}% as placed")
    expect(abs(planned - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
           f"utilization at the floorplan is {planned:.2f}%, not {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f}%")


# Clock nets from each port through the tree's buffers, down to the nets that reach a register, macro or
# clock gate. Those last nets and everything below the clock gates are the leaf level and are not held.
def check_clock_layers(components, connections, wires, places, segments, outlines):
    output_of = {}
    for net, pins in connections.items():
        for instance, pin in pins:
            if pin == "Y" and BUFFER.match(components.get(instance, "")):
                output_of[instance] = net
    pending = [net for net, pins in connections.items() if any(("PIN", port) in pins for port in CLOCK_PORTS)]
    expect(len(pending) == len(CLOCK_PORTS), f"the clock ports are on {len(pending)} nets, not {len(CLOCK_PORTS)}")
    trunk, leaves = [], 0
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        loads = [(instance, pin) for instance, pin in connections[net] if instance != "PIN" and pin != "Y"]
        buffers = [instance for instance, pin in loads if pin == "A" and BUFFER.match(components.get(instance, ""))]
        if len(buffers) < len(loads):
            leaves += 1
            continue
        trunk.append(net)
        pending += [output_of[instance] for instance in buffers if instance in output_of]
    routed = [net for net in seen if wires.get(net)]
    print(f"Clock nets: {len(trunk)} above the leaf level, {leaves} at it, {len(routed)} with wires")
    if not routed:
        expect(False, "clock layers not run: no clock wiring")
        return
    for net in sorted(trunk):
        boxes = []
        for instance, _ in connections[net]:
            key = ("PIN", _) if instance == "PIN" else instance
            if key in places:
                x, y = places[key]
                width, height = outlines.get(components.get(instance), (0.0, 0.0))
                boxes.append((x - PIN_ACCESS_UM, y - PIN_ACCESS_UM, x + width + PIN_ACCESS_UM,
                              y + height + PIN_ACCESS_UM))
        low = defaultdict(float)
        for layer, x0, y0, x1, y1 in segments.get(net, []):
            if layer in TRUNK_LAYERS:
                continue
            if not any(bx0 <= x0 and by0 <= y0 and x1 <= bx1 and y1 <= by1 for bx0, by0, bx1, by1 in boxes):
                low[layer] += (x1 - x0) + (y1 - y0)
        layers = {layer: length for layer, length in wires.get(net, {}).items() if length > 0}
        text = ", ".join(f"{length:.2f} um on {layer}" for layer, length in sorted(low.items()))
        expect(layers and not text, f"clock net {net} has {text or 'no wires'} beyond its pins' access, "
                                    "not M6 and M7 alone")


# Derates as the timer holds them: later lines win, and a missing option covers every choice
def read_written_sdc(path):
    derates, transitions, scale = {}, {}, None
    for line in open(path):
        words = line.replace("{", " ").replace("}", " ").replace("[", " ").replace("]", " ").split()
        if words[:1] == ["set_timing_derate"]:
            options = [word for word in words[1:] if word.startswith("-")]
            values = [word for word in words[1:] if re.fullmatch(r"[0-9.]+", word)]
            objects = [word for word in words[1:] if "/" in word] or ["design"]
            kinds = [kind for kind in ("cell_delay", "net_delay") if f"-{kind}" in options] or ["cell_delay", "net_delay"]
            ends = [end for end in ("early", "late") if f"-{end}" in options] or ["early", "late"]
            paths = [path for path in ("clock", "data") if f"-{path}" in options] or ["clock", "data"]
            for target in objects:
                for kind in kinds:
                    for end in ends:
                        for path in paths:
                            derates[(target, kind, end, path)] = float(values[0])
        elif words[:1] == ["set_max_transition"]:
            value = float(next(word for word in words[1:] if re.fullmatch(r"[0-9.]+", word)))
            if "-clock_path" in words:
                for clock in words[words.index("get_clocks") + 1:]:
                    transitions[clock] = value
            elif "current_design" in words:
                transitions["design"] = value
        elif words[:2] == ["#", "time_unit_seconds"]:
            scale = float(words[2]) / 1e-12
    return derates, transitions, scale


def check_mode(mode, path, macros):
    try:
        derates, transitions, scale = read_written_sdc(path)
    except OSError as error:
        expect(False, f"mode {mode} not run: {error}")
        return
    expect(scale is not None, f"mode {mode}: the timer's time unit is missing from {path}")
    scale = scale or 1.0
    wanted = [("design", "cell_delay", CELL_DERATES), ("design", "net_delay", NET_DERATES)]
    wanted += [(f"{macro}/{macro}", "cell_delay", MACRO_DERATES) for macro in sorted(macros)]
    for target, kind, factors in wanted:
        for end, factor in factors.items():
            for path_type in ("clock", "data"):
                found = derates.get((target, kind, end, path_type))
                expect(found is not None and abs(found - factor) < 1e-6,
                       f"mode {mode}: {end} {kind} derate of {target} on {path_type} paths is {found}, not {factor}")
    limits = {"design": DATA_TRANSITION_PS}
    limits.update({clock: CLOCK_TRANSITION_PS for clock in CLOCK_PORTS})
    for target, limit in limits.items():
        found = transitions.get(target)
        found = None if found is None else found * scale
        expect(found is not None and found <= limit + 1e-6,
               f"mode {mode}: maximum transition of {target} is {found} ps, not {limit:.0f} ps or less")
    cell = [derates.get(("design", "cell_delay", end, "data")) for end in ("early", "late")]
    net = [derates.get(("design", "net_delay", end, "data")) for end in ("early", "late")]
    print(f"Mode {mode}: cell derates {cell}, net derates {net}, macro derates on {len(macros)} masters, "
          f"maximum transition {transitions.get('design')} and on clocks {transitions.get(CLOCK_PORTS[0])} "
          f"in units of {scale:g} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sdc", nargs="*", default=[], help="MODE=WRITTEN_SDC")
    arguments = parser.parse_args()

    try:
        sizes, outlines, blocks = read_lef_sizes(arguments.platform)
        die, components, connections, wires, places, segments = read_def(arguments.layout)
    except OSError as error:
        sys.exit(f"FAIL: not run: {error}\nGrade and floorplan: 0 passed, 1 failed")
    print(f"Layout {arguments.layout}: {len(components)} instances")
    check_threshold_mix(components, blocks)
    check_utilization(arguments.floorplan_def, die, components, sizes, blocks)
    check_clock_layers(components, connections, wires, places, segments, outlines)
    macros = {master for master in components.values() if master in blocks}
    expect(arguments.sdc, "no mode SDC was given")
    for entry in arguments.sdc:
        mode, path = entry.split("=", 1)
        check_mode(mode, path, macros)

    print(f"Grade and floorplan: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
