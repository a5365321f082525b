#!/usr/bin/env python3
"""Counts the placed cells of a layout by class, with repair buffers by the kind of net that they serve."""

import argparse
import glob
import re
import sys
from collections import Counter, defaultdict

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
DELAY = re.compile(r"^HB\d")
TIE = re.compile(r"^TIE")
REPAIR_NAME = re.compile(r"^(rebuffer|load_slew|split|max_cap|max_length|fanout|wire)\d+$")
HOLD_NAME = re.compile(r"^hold\d+$")
PORT_BUFFER_NAME = re.compile(r"^(port_buffer|input|output)\d*$")
SCAN_ENABLE_TREE_NAME = re.compile(r"^scan_enable_\d+_\d+_buffer$")
CLOCK_NAME = re.compile(r"^(clk_.*_buffer|clkbuf.*|clkload.*|cts.*)$")
REMAP_NAME = re.compile(r"^remap\d+$")
# The synchronizers' stages, and the units' reset stage at the top
CORE_RESET = re.compile(r"^(reset\$|u_core_reset\.)")
REGISTER_RESET = re.compile(r"^(reg_reset\$|u_register_reset\.)")

# A signal that reaches this many pins through its buffers counts as a wide net (enables and selects, mostly)
WIDE_FANOUT = 32

CLASSES = [
    ("registers", "Registers"),
    ("clock_gates", "Clock gates"),
    ("logic", "Logic"),
    ("ties", "Tie cells"),
    ("flop_inverters", "Flop output inverters"),
    ("repair_core_reset", "Repair, core reset"),
    ("repair_register_reset", "Repair, register reset"),
    ("scan_enable_tree", "Scan enable tree"),
    ("repair_scan_enable", "Repair, scan enable"),
    ("repair_wide", f"Repair, wide nets ({WIDE_FANOUT} pins up)"),
    ("repair_data", "Repair, other data nets"),
    ("repair_ports", "Repair, port nets"),
    ("hold", "Hold cells"),
    ("clock_tree", "Clock tree"),
    ("port_buffers", "Port buffers"),
]


def read_lef_outputs(platform):
    outputs, blocks, masters, name, pin = defaultdict(set), set(), set(), None, None
    lefs = glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_*.lef") + glob.glob(f"{platform}/lef/fakeram*.lef")
    if not lefs:
        sys.exit(f"FAIL: no cell LEF under {platform}/lef")
    for lef in lefs:
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name, pin = words[1], None
                masters.add(name)
            elif name and words[:1] == ["PIN"]:
                pin = words[1]
            elif name and pin and words[:1] == ["DIRECTION"] and words[1] == "OUTPUT":
                outputs[name].add(pin)
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(name)
    return outputs, blocks, masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    components, nets, ports, places = {}, {}, {}, {}
    section, statement, units, declared, read, ended = None, "", 1000.0, {}, Counter(), False
    try:
        layout = open(path)
    except OSError as error:
        sys.exit(f"FAIL: cannot read the layout {path} ({error.strerror})")
    with layout:
        for number, line in enumerate(layout, 1):
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
                continue
            if words[0] in ("COMPONENTS", "NETS", "PINS") and section is None:
                section = words[0]
                declared[section] = int(words[1])
                continue
            if words[:2] == ["END", "DESIGN"] and section is None:
                ended = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    sys.exit(f"FAIL: {path} line {number}: {section} ends inside a statement")
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words, statement = statement.split(), ""
            if words[0] != "-" or len(words) < 3:
                sys.exit(f"FAIL: {path} line {number}: cannot parse the {section} statement '{' '.join(words)[:80]}'")
            read[section] += 1
            if section == "COMPONENTS":
                components[unescape(words[1])] = words[2]
                for status in ("PLACED", "FIXED"):
                    if status in words:
                        at = words.index(status)
                        places[unescape(words[1])] = (float(words[at + 2]) / units, float(words[at + 3]) / units)
            elif section == "PINS":
                direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
                ports[unescape(words[1])] = direction
            else:
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:]).split("+")[0])
                use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                nets[unescape(words[1])] = ([(unescape(inst), pin) for inst, pin in pins], use)

    # A layout cut short or with statements that were skipped cannot be counted
    if section is not None:
        sys.exit(f"FAIL: {path} ends inside its {section} section")
    if not ended:
        sys.exit(f"FAIL: {path} has no END DESIGN line")
    if not components or not nets:
        sys.exit(f"FAIL: {path} holds no components or no nets")
    for name, number in declared.items():
        if read[name] != number:
            sys.exit(f"FAIL: {path} declares {number:,} {name} but holds {read[name]:,}")
    return components, nets, ports, places


def classify(def_path, platform):
    """Class of each placed cell and macro of a layout, by instance name; physical cells have none."""
    outputs, blocks, masters = read_lef_outputs(platform)
    components, nets, ports, places = read_def(def_path)
    unknown = sorted(set(components.values()) - masters)
    if unknown:
        sys.exit(f"FAIL: {def_path} places cells that no LEF defines: {' '.join(unknown[:5])}")

    driver, loads, input_net, output_net, clock_nets = {}, defaultdict(list), {}, {}, set()
    for net, (pins, use) in nets.items():
        if use == "CLOCK":
            clock_nets.add(net)
        for inst, pin in pins:
            if inst == "PIN":
                if ports.get(pin) == "OUTPUT":
                    loads[net].append(("PIN", pin))
                else:
                    driver[net] = ("PIN", pin)
                continue
            master = components.get(inst)
            if master is None:
                sys.exit(f"FAIL: net {net} names {inst}, which is not a component")
            if pin in outputs.get(master, ()):
                driver[net] = (inst, pin)
                output_net[inst] = net
            else:
                loads[net].append((inst, pin))
                if pin == "A":
                    input_net[inst] = net

    def kind(inst):
        return components[inst] if inst != "PIN" else "PIN"

    def is_repair(inst):
        return inst != "PIN" and REPAIR_NAME.match(inst) and (BUFFER.match(kind(inst)) or INVERTER.match(kind(inst)))

    def is_repeater(inst):
        return inst != "PIN" and (BUFFER.match(kind(inst)) or INVERTER.match(kind(inst)))

    # Signal behind a repeater: the net of the first driver up the chain that is no buffer or inverter
    source_of = {}

    def source(inst):
        if inst not in source_of:
            source_of[inst] = None
            net = input_net.get(inst)
            above = driver.get(net, ("PIN", None))[0] if net else "PIN"
            source_of[inst] = source(above) if is_repeater(above) and source(above) else net
        return source_of[inst]

    # Pins that each signal reaches through its repeaters, and whether an output port is among them
    signal_pins = Counter()
    signal_places = defaultdict(list)
    reaches_port = set()
    for net, pins in loads.items():
        above = driver.get(net, ("PIN", None))[0]
        signal = source(above) if is_repeater(above) else net
        if above in places:
            signal_places[signal].append(places[above])
        for load, pin in pins:
            if load in places:
                signal_places[signal].append(places[load])
            if load == "PIN":
                reaches_port.add(signal)
                signal_pins[signal] += 1
            elif not is_repeater(load):
                signal_pins[signal] += 1

    def repair_class(net):
        origin = driver.get(net, ("PIN", None))
        if origin[0] == "PIN":
            return "repair_scan_enable" if origin[1] == "scan_en" else "repair_ports"
        if REGISTER_RESET.match(origin[0]):
            return "repair_register_reset"
        if CORE_RESET.match(origin[0]):
            return "repair_core_reset"
        if net in reaches_port:
            return "repair_ports"
        if signal_pins[net] >= WIDE_FANOUT:
            return "repair_wide"
        return "repair_data"

    # Register output, back through repair buffers that do not invert
    def from_register_output(net):
        while net is not None:
            source, pin = driver.get(net, ("PIN", None))
            if source == "PIN":
                return False
            if REGISTER.match(kind(source)):
                return pin == "QN"
            if is_repair(source) and BUFFER.match(kind(source)):
                net = input_net.get(source)
                continue
            return False
        return False

    labels = {}
    widest = Counter()
    data_buffers = Counter()
    for inst, master in components.items():
        if PHYSICAL.match(master):
            continue
        if master in blocks:
            labels[inst] = "macros"
            continue
        out = output_net.get(inst)
        if REGISTER.match(master):
            label = "registers"
        elif CLOCK_GATE.match(master):
            label = "clock_gates"
        elif TIE.match(master):
            label = "ties"
        elif CLOCK_NAME.match(inst) or ((BUFFER.match(master) or INVERTER.match(master)) and out in clock_nets):
            label = "clock_tree"
        elif SCAN_ENABLE_TREE_NAME.match(inst):
            label = "scan_enable_tree"
        elif PORT_BUFFER_NAME.match(inst):
            label = "port_buffers"
        elif HOLD_NAME.match(inst) or DELAY.match(master):
            label = "hold"
        elif is_repair(inst):
            label = repair_class(source(inst))
            if label in ("repair_wide", "repair_core_reset", "repair_scan_enable"):
                widest[source(inst)] += 1
            elif label == "repair_data":
                data_buffers[source(inst)] += 1
        elif INVERTER.match(master) and not REMAP_NAME.match(inst) and from_register_output(input_net.get(inst)):
            label = "flop_inverters"
        else:
            label = "logic"
        labels[inst] = label

    # Signals with data-net repair: driving cell, pins reached, span (half perimeter of all their pins' cells)
    data_signals = []
    for signal, buffers in data_buffers.items():
        spots = signal_places[signal]
        span = max(x for x, _ in spots) - min(x for x, _ in spots) + max(y for _, y in spots) - min(y for _, y in spots)
        data_signals.append((kind(driver[signal][0]), signal_pins[signal], span, buffers))
    return labels, components, widest, signal_pins, driver, data_signals


def count(def_path, platform):
    labels, _, widest, signal_pins, driver, data_signals = classify(def_path, platform)
    classes = Counter(label for label in labels.values() if label != "macros")
    macros = sum(1 for label in labels.values() if label == "macros")
    return classes, macros, widest, signal_pins, driver, data_signals


def band(value, edges):
    for edge in edges:
        if value < edge:
            return f"under {edge:g}"
    return f"{edges[-1]:g} up"


def print_drivers(name, data_signals):
    print(f"\nData-net repair of {name} by driver: signals, repair cells")
    groups = [
        ("Driving cell", lambda cell, pins, span: cell, 12),
        ("Drive strength", lambda cell, pins, span: (re.search(r"x(\d+)[a-z]*_ASAP7", cell) or ["", "?"])[1], 0),
        ("Pins reached", lambda cell, pins, span: band(pins, [2, 3, 5, 9, 17, 32]), 0),
        ("Span in um", lambda cell, pins, span: band(span, [10, 20, 40, 80, 160]), 0),
    ]
    for title, key, most in groups:
        signals, cells = Counter(), Counter()
        for cell, pins, span, buffers in data_signals:
            signals[key(cell, pins, span)] += 1
            cells[key(cell, pins, span)] += buffers
        order = [label for label, _ in cells.most_common(most or None)]
        if not most:
            order.sort(key=lambda label: float(re.sub(r"[^\d.]", "", label) or 0) + (1e9 if "up" in label else 0))
        print(f"  {title}")
        for label in order:
            print(f"    {label:<28}{signals[label]:>8,}{cells[label]:>9,}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layouts", nargs="+", required=True, metavar="DEF",
                        help="one layout, or several to compare side by side")
    parser.add_argument("--name", nargs="*", default=[], help="column names, one for each DEF")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--wide", type=int, default=0, help="list so many of the widest repaired nets")
    parser.add_argument("--drivers", action="store_true", help="sort the data-net repair by driver, pins and span")
    parser.add_argument("--max-hold", type=int, metavar="N",
                        help="end with a PASS or FAIL line for each layout, failing above N hold cells")
    arguments = parser.parse_args()

    names = arguments.name + [f"layout {i + 1}" for i in range(len(arguments.name), len(arguments.layouts))]
    results = [count(layout, arguments.platform) for layout in arguments.layouts]

    width = max(len(title) for _, title in CLASSES) + 2
    print(f"{'Class':<{width}}" + "".join(f"{name:>14}" for name in names))
    for key, title in CLASSES:
        print(f"{title:<{width}}" + "".join(f"{classes[key]:>14,}" for classes, *_ in results))
    print(f"{'Placed cells':<{width}}" + "".join(f"{sum(classes.values()):>14,}" for classes, *_ in results))
    print(f"{'Macros':<{width}}" + "".join(f"{macros:>14,}" for _, macros, *_ in results))

    for name, (_, _, widest, signal_pins, driver, data_signals) in zip(names, results):
        if arguments.drivers:
            print_drivers(name, data_signals)
        if arguments.wide:
            print(f"\nWidest repaired nets, {name}: net, driver, pins reached, repair cells")
            for net, cells in widest.most_common(arguments.wide):
                print(f"  {net}  {driver.get(net, ('PIN', '?'))[0]}  {signal_pins[net]}  {cells}")

    if arguments.max_hold is None:
        return
    print()
    failed = False
    for layout, (classes, *_) in zip(arguments.layouts, results):
        held = classes["hold"]
        if held > arguments.max_hold:
            failed = True
            print(f"FAIL: {held:,} hold cells in {layout}, above the limit of {arguments.max_hold:,}")
        else:
            print(f"PASS: {held:,} hold cells in {layout}, within the limit of {arguments.max_hold:,}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
