#!/usr/bin/env python3
"""Sorts the data-net repair of a layout by the original driver of each repaired signal, its span and its fanout."""

import argparse
import glob
import re
import sys
from collections import Counter, defaultdict

import cell_count

REPAIR_CLASSES = ("repair_data", "repair_wide")
SPAN_EDGES = [20, 50, 100]
FANOUT_EDGES = [2, 3, 5, 9, 17, 32]
DRIVE_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FUNCTION = re.compile(r"^(.*?)x\d+(p\d+)?f?$")


def fail(message):
    sys.exit(f"FAIL: {message}")


def read_lef_geometry(platform):
    """Size of every cell and macro, and the centre of each macro pin's first shape."""
    sizes, macro_pins, name, pin, in_port = {}, {}, None, None, False
    lefs = glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_*.lef") + glob.glob(f"{platform}/lef/fakeram*.lef")
    if not lefs:
        fail(f"no cell LEF under {platform}/lef")
    for lef in lefs:
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name, pin, in_port = words[1], None, False
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["PIN"]:
                pin = words[1]
            elif name and pin and words[:1] == ["PORT"]:
                in_port = True
            elif name and pin and in_port and words[:1] == ["RECT"] and (name, pin) not in macro_pins:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                macro_pins[(name, pin)] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif name and pin and words[:1] == ["END"] and words[1:2] == [pin]:
                pin, in_port = None, False
    return sizes, macro_pins


def read_orientations(path):
    """Orientation of each component and place of each port, which the class count does not keep."""
    orientations, port_places, section, statement, units = {}, {}, None, "", 1000.0
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS") and section is None:
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section:
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                words, statement = statement.split(), ""
                name = cell_count.unescape(words[1])
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
                if place is None:
                    if section == "PINS":
                        continue
                    fail(f"{path} line {number}: component {name} has no place")
                if section == "COMPONENTS":
                    orientations[name] = place.group(4)
                else:
                    port_places[name] = (int(place.group(2)) / units, int(place.group(3)) / units)
    return orientations, port_places


def read_verilog(path):
    """Master of each instance of a flat netlist"""
    masters, statement = {}, ""
    header = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(")
    try:
        netlist = open(path)
    except OSError as error:
        fail(f"cannot read the netlist {path} ({error.strerror})")
    with netlist:
        for number, line in enumerate(netlist, 1):
            if not statement:
                words = line.split()
                if not words or words[0] in ("input", "output", "wire", "assign", "endmodule") or \
                        words[0].startswith("//"):
                    continue
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            found = header.match(statement)
            if statement.lstrip().startswith("module"):
                statement = ""
                continue
            if found is None:
                fail(f"{path} line {number}: cannot parse '{statement.strip()[:80]}'")
            masters[cell_count.unescape(found.group(2))] = found.group(1)
            statement = ""
    if not masters:
        fail(f"{path} holds no instances")
    return masters


def band_labels(edges, unit):
    labels = [f"under {edges[0]}{unit}"]
    for low, high in zip(edges, edges[1:]):
        labels.append(f"{low}{unit}" if high - low == 1 else f"{low}-{high - 1 if not unit else high}{unit}")
    return labels + [f"{edges[-1]}{unit} up"]


def band(value, edges, unit=""):
    labels = band_labels(edges, unit)
    for edge, label in zip(edges, labels):
        if value < edge:
            return label
    return labels[-1]


def measure(def_path, platform, verilog_path):
    labels, components, *_ = cell_count.classify(def_path, platform)
    outputs, blocks, _ = cell_count.read_lef_outputs(platform)
    _, nets, ports, places = cell_count.read_def(def_path)
    sizes, macro_pins = read_lef_geometry(platform)
    orientations, port_places = read_orientations(def_path)

    # The netlist must hold the layout's logical cells, each with the same master
    if verilog_path:
        netlist = read_verilog(verilog_path)
        for inst, label in labels.items():
            if inst not in netlist:
                fail(f"{inst} ({components[inst]}) is in the layout but not in {verilog_path}")
            if netlist[inst] != components[inst]:
                fail(f"{inst} is {components[inst]} in the layout but {netlist[inst]} in {verilog_path}")

    driver, loads, input_net, output_net = {}, defaultdict(list), {}, {}
    for net, (pins, use) in nets.items():
        if use in ("POWER", "GROUND"):
            continue
        for inst, pin in pins:
            if inst == "PIN":
                if ports.get(pin) == "OUTPUT":
                    loads[net].append(("PIN", pin))
                else:
                    driver[net] = ("PIN", pin)
            elif pin in outputs.get(components[inst], ()):
                driver[net] = (inst, pin)
                output_net[inst] = net
            else:
                loads[net].append((inst, pin))
                if pin == "A":
                    input_net[inst] = net

    def is_repair(inst):
        master = components.get(inst, "")
        return inst != "PIN" and cell_count.REPAIR_NAME.match(inst) and \
            (cell_count.BUFFER.match(master) or cell_count.INVERTER.match(master))

    def pin_place(inst, pin):
        if inst == "PIN":
            return port_places.get(pin)
        master = components[inst]
        x, y = places[inst]
        width, height = sizes[master]
        if master not in blocks:
            return x + width / 2, y + height / 2
        if (master, pin) not in macro_pins:
            fail(f"no shape for pin {pin} of {master}")
        pin_x, pin_y = macro_pins[(master, pin)]
        orientation = orientations[inst]
        if orientation not in ("N", "FN", "S", "FS"):
            fail(f"macro {inst} has orientation {orientation}, which this count does not handle")
        if orientation in ("FN", "S"):
            pin_x = width - pin_x
        if orientation in ("S", "FS"):
            pin_y = height - pin_y
        return x + pin_x, y + pin_y

    # Net of the first driver up each repair chain that is no repair cell
    original_net = {}

    def original(inst):
        chain = []
        while inst not in original_net:
            chain.append(inst)
            net = input_net.get(inst)
            if net is None or net not in driver:
                fail(f"repair cell {inst} has no driven input")
            above = driver[net][0]
            if not is_repair(above):
                original_net[inst] = net
                break
            inst = above
        for cell in chain:
            original_net[cell] = original_net[inst]
        return original_net[inst]

    def kind(inst):
        if inst == "PIN":
            return "Input port"
        master = components[inst]
        label = labels.get(inst)
        if cell_count.REGISTER.match(master):
            return "Flop QN, direct"
        if label == "flop_inverters":
            return "Flop output inverter"
        if label == "macros":
            return "Macro output"
        if label == "port_buffers":
            return "Port buffer"
        if label == "hold":
            return "Hold cell"
        if label == "logic":
            return "Logic"
        return f"Other ({label})"

    # Repaired signals, each from its original driver's output net down through repair cells
    repair_cells = defaultdict(Counter)
    for inst, label in labels.items():
        if label in REPAIR_CLASSES:
            repair_cells[original(inst)][label] += 1

    signals = []
    for start, classes in repair_cells.items():
        source = driver[start][0]
        if source == "PIN":
            fail(f"the repair of {start} starts at an input port, which the class count calls a port net")
        sinks, pending = [], [start]
        while pending:
            net = pending.pop()
            for load, pin in loads[net]:
                if load != "PIN" and is_repair(load):
                    pending.append(output_net[load])
                else:
                    sinks.append((load, pin))
        spots = [pin_place(source, driver[start][1])] + [pin_place(load, pin) for load, pin in sinks]
        spots = [spot for spot in spots if spot is not None]
        span = max(x for x, _ in spots) - min(x for x, _ in spots) + max(y for _, y in spots) - min(y for _, y in spots)
        master = components[source]
        cell = DRIVE_SUFFIX.sub("", master)
        function = FUNCTION.sub(r"\1", cell)
        first_inverts = any(load != "PIN" and is_repair(load) and cell_count.INVERTER.match(components[load])
                            for load, _ in loads[start])
        reaches_macro = any(load != "PIN" and labels.get(load) == "macros" for load, _ in sinks)
        signals.append({
            "net": start, "source": source, "kind": kind(source), "cell": cell, "function": function, "master": master,
            "fanout": len(sinks), "span": span, "cells": sum(classes.values()), "classes": classes,
            "to_macro": reaches_macro, "first_inverts": first_inverts,
        })
    return signals, labels


def table(title, rows, columns, key, value, order=None, limit=None, row_order=None):
    counts = defaultdict(Counter)
    for row in rows:
        counts[key(row)][columns(row)] += value(row)
    column_names = sorted({name for per in counts.values() for name in per}, key=lambda name: (order or []).index(name)
                          if order and name in order else len(order or []))
    ranked = sorted(counts, key=lambda name: -sum(counts[name].values()))[:limit]
    if row_order:
        ranked = [name for name in row_order if name in counts]
    width = max([len(title)] + [len(str(name)) for name in ranked]) + 2
    print(f"{title:<{width}}" + "".join(f"{name:>13}" for name in column_names) + f"{'All':>9}")
    for name in ranked:
        print(f"{name:<{width}}" + "".join(f"{counts[name][column]:>13,}" for column in column_names) +
              f"{sum(counts[name].values()):>9,}")
    total = Counter()
    for per in counts.values():
        total.update(per)
    print(f"{'All':<{width}}" + "".join(f"{total[column]:>13,}" for column in column_names) +
          f"{sum(total.values()):>9,}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--verilog", help="the layout's netlist, whose cells must match the layout's")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--types", type=int, default=12, help="list so many logic cell types")
    arguments = parser.parse_args()

    signals, labels = measure(arguments.layout, arguments.platform, arguments.verilog)
    counted = sum(signal["cells"] for signal in signals)
    expected = sum(1 for label in labels.values() if label in REPAIR_CLASSES)
    if counted != expected:
        fail(f"{counted:,} repair cells traced to a driver, but the class count has {expected:,}")

    print(f"Data-net and wide-net repair of {arguments.layout}: {counted:,} cells on {len(signals):,} signals\n")
    print("Repair cells by original driver and class")
    rows = [dict(signal, column=name) for signal in signals for name in signal["classes"]]
    table("Driver", rows, lambda r: {"repair_data": "other data", "repair_wide": "wide"}[r["column"]],
          lambda r: r["kind"], lambda r: r["classes"][r["column"]], order=["other data", "wide"])
    print("Repaired signals by original driver")
    table("Driver", signals, lambda s: "signals", lambda s: s["kind"], lambda s: 1)

    span_order = band_labels(SPAN_EDGES, " um")
    fanout_order = band_labels(FANOUT_EDGES, "")
    print("Repair cells by driver and span (half perimeter of driver and sinks)")
    table("Driver", signals, lambda s: band(s["span"], SPAN_EDGES, " um"), lambda s: s["kind"],
          lambda s: s["cells"], order=span_order)
    print("Repaired signals by driver and span")
    table("Driver", signals, lambda s: band(s["span"], SPAN_EDGES, " um"), lambda s: s["kind"], lambda s: 1,
          order=span_order)
    print("Repair cells by driver and fanout (sinks past the repair)")
    table("Driver", signals, lambda s: band(s["fanout"], FANOUT_EDGES, ""), lambda s: s["kind"], lambda s: s["cells"],
          order=fanout_order)
    print("Repair cells by fanout and span")
    table("Fanout", signals, lambda s: band(s["span"], SPAN_EDGES, " um"), lambda s: band(s["fanout"], FANOUT_EDGES, ""),
          lambda s: s["cells"], order=span_order, row_order=fanout_order)
    print("Repair cells by driver and whether a macro pin is among the sinks")
    table("Driver", signals, lambda s: "to a macro" if s["to_macro"] else "logic only", lambda s: s["kind"],
          lambda s: s["cells"], order=["logic only", "to a macro"])
    print("Repair cells behind the flops, by flop or inverter cell and span")
    flop_rows = [s for s in signals if s["kind"].startswith("Flop")]
    table("Cell", flop_rows, lambda s: band(s["span"], SPAN_EDGES, " um"), lambda s: f"{s['kind']}, {s['cell']}",
          lambda s: s["cells"], order=span_order)
    print("Repair cells behind the flops, by whether a repair inverter takes the driver's output first")
    table("Driver", flop_rows, lambda s: "repair inverter first" if s["first_inverts"] else "buffers only",
          lambda s: s["kind"], lambda s: s["cells"], order=["buffers only", "repair inverter first"])
    print(f"Repair cells behind logic, by cell type ({arguments.types} largest)")
    logic_rows = [s for s in signals if s["kind"] == "Logic"]
    table("Cell", logic_rows, lambda s: band(s["span"], SPAN_EDGES, " um"), lambda s: s["cell"],
          lambda s: s["cells"], order=span_order, limit=arguments.types)
    print("Repair cells behind logic, by function")
    table("Function", logic_rows, lambda s: band(s["span"], SPAN_EDGES, " um"), lambda s: s["function"],
          lambda s: s["cells"], order=span_order, limit=arguments.types)


if __name__ == "__main__":
    main()
