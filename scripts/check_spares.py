#!/usr/bin/env python3
"""Checks the spare cells of a layout against the mix, the reach from the logic and the tie-offs."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import numpy as np

CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
SPARE_SETTINGS = ("spare_tie_cell", "spare_reach", "spare_cluster_load", "spare_cluster_count")
SOURCES = ("NETLIST", "DIST", "USER", "TIMING")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
# Orientations that turn a cell on its side
TURNED = ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90")
# Cluster cells are named spare_INDEX_FUNCTION by the flow's spare placement
CLUSTER_NAME = re.compile(r"(spare_\d+)_\w+")


def fail(message):
    sys.exit(f"FAIL: {message}")


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    values, mix = {}, None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the settings {path} ({error.strerror})")
    for number, line in enumerate(lines):
        if re.match(r"\s*set\s+spare_cluster_cells\s+\{", line):
            body = line.split("{", 1)[1]
            while "}" not in body and number + 1 < len(lines):
                number += 1
                body += " " + lines[number]
            if "}" not in body:
                fail(f"{path}: spare_cluster_cells has no closing brace")
            words = body.split("}", 1)[0].split()
            if not words or len(words) % 2:
                fail(f"{path}: spare_cluster_cells does not hold function and cell pairs")
            mix = list(zip(words[0::2], words[1::2]))
            continue
        match = re.match(r"\s*set\s+(\w+)\s+([^\s{}\[\]]+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    missing = (["spare_cluster_cells"] if mix is None else []) + [name for name in SPARE_SETTINGS if name not in values]
    if missing:
        fail(f"{path} sets no {', '.join(missing)}")
    try:
        reach, load = float(values["spare_reach"]), int(values["spare_cluster_load"])
        count = int(values["spare_cluster_count"])
    except ValueError:
        fail(f"{path}: spare_reach, spare_cluster_load or spare_cluster_count is not a number")

    # One function for each spare master
    functions = {}
    for function, master in mix:
        if functions.setdefault(master, function) != function:
            fail(f"{path}: {master} serves both {functions[master]} and {function}")
    if values["spare_tie_cell"] in functions:
        fail(f"{path}: the tie cell {values['spare_tie_cell']} is also a spare")
    return mix, functions, values["spare_tie_cell"], reach, load, count


def read_lef(platform):
    sizes, pins = {}, defaultdict(dict)
    macro, pin = None, None
    for name in CELL_LEFS:
        path = os.path.join(platform, "lef", name)
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read the cell LEF {path} ({error.strerror})")
        for line in lines:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro, pin = words[1], None
            elif not macro:
                continue
            elif words == ["END", macro]:
                macro, pin = None, None
            elif words[:1] == ["SIZE"] and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
                pins[macro][pin] = ["INPUT", "SIGNAL"]
            elif pin and words[:1] == ["DIRECTION"]:
                pins[macro][pin][0] = words[1]
            elif pin and words[:1] == ["USE"]:
                pins[macro][pin][1] = words[1]
            elif pin and words == ["END", pin]:
                pin = None
    return sizes, pins


def parse_component(words, where):
    """Master, source, origin in database units and orientation of one COMPONENTS statement."""
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        fail(f"{where}: cannot parse the component '{' '.join(words)[:80]}'")
    source, place, orientation = "NETLIST", None, None
    groups = " ".join(words[3:-1]).split("+")
    if groups[0].strip():
        fail(f"{where}: cannot parse the component '{' '.join(words)[:80]}'")
    for group in groups[1:]:
        items = group.split()
        if not items:
            fail(f"{where}: empty attribute in component {words[1]}")
        keyword = items[0]
        if keyword == "SOURCE" and len(items) == 2 and items[1] in SOURCES:
            source = items[1]
        elif keyword in PLACEMENTS and len(items) == 6 and items[1] == "(" and items[4] == ")":
            place, orientation = (int(items[2]), int(items[3])), items[5]
        elif keyword == "UNPLACED" and len(items) == 1:
            pass
        elif keyword in ("WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT") and len(items) == 2:
            pass
        elif keyword in ("HALO", "ROUTEHALO", "PROPERTY"):
            pass
        else:
            fail(f"{where}: cannot parse '+ {group.strip()}' of component {words[1]}")
    return words[2], source, place, orientation


def read_def(path):
    """Components and the connections of every net, with each section checked against its declared count."""
    units, components, nets = None, {}, {}
    declared, section, statement, start = {}, None, [], 0
    net, connecting = None, False
    try:
        layout = open(path)
    except OSError as error:
        fail(f"cannot read the layout {path} ({error.strerror})")
    with layout:
        for number, line in enumerate(layout, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3 and words[2] == ";":
                    if words[0] in declared:
                        fail(f"{path} line {number}: a second {words[0]} section")
                    section, declared[words[0]] = words[0], int(words[1])
                continue
            if words == ["END", section]:
                if statement or net:
                    fail(f"{path} line {number}: {section} ends inside a statement")
                section = None
                continue

            if section == "COMPONENTS":
                if not statement:
                    start = number
                statement += words
                if statement[-1] != ";":
                    continue
                name = statement[1] if len(statement) > 1 else ""
                if name in components:
                    fail(f"{path} line {start}: component {name} is declared twice")
                components[name] = parse_component(statement, f"{path} line {start}")
                statement = []
                continue

            # Nets: the connections come before the first attribute, the wiring after it is skipped
            if net is None:
                if words[0] != "-" or len(words) < 2:
                    fail(f"{path} line {number}: cannot parse the net statement '{line.strip()[:80]}'")
                net, connecting, words = words[1], True, words[2:]
                if net in nets:
                    fail(f"{path} line {number}: net {net} is declared twice")
                nets[net] = []
            at = 0
            while connecting and at < len(words):
                word = words[at]
                if word == "(":
                    close = words.index(")", at) if ")" in words[at:] else -1
                    if close < at + 3:
                        fail(f"{path} line {number}: cannot parse a connection of net {net}")
                    nets[net].append((words[at + 1], words[at + 2]))
                    at = close + 1
                elif word in ("+", ";"):
                    connecting = False
                else:
                    fail(f"{path} line {number}: cannot parse '{word}' among the connections of net {net}")
            if words and words[-1] == ";":
                net = None

    # A layout cut short, or with a section missing, cannot be checked
    if section is not None:
        fail(f"{path} ends inside its {section} section")
    if units is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS line")
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            fail(f"{path} has no {name} section")
    if len(components) != declared["COMPONENTS"] or len(nets) != declared["NETS"]:
        fail(f"{path} declares {declared['COMPONENTS']:,} components and {declared['NETS']:,} nets, "
             f"but holds {len(components):,} and {len(nets):,}")
    return units, components, nets


class Layout:
    """Spares, their tie cells and the logic of one layout, with centres in um."""

    def __init__(self, def_path, platform, settings):
        self.mix, self.functions, self.tie_cell, self.reach, self.load, self.count = read_settings(settings)
        self.sizes, self.pins = read_lef(platform)
        self.units, self.components, self.nets = read_def(def_path)

        unknown = sorted({master for master, *_ in self.components.values()
                          if master not in self.sizes and not master.startswith("fakeram")})
        if unknown:
            fail(f"{def_path} places cells that no cell LEF defines: {' '.join(unknown[:5])}")
        for name, (master, source, place, orientation) in self.components.items():
            if place is None and source != "DIST" and not master.startswith("fakeram"):
                fail(f"{def_path}: cell {unescape(name)} is not placed")

        self.spares = [name for name, (master, source, *_) in self.components.items()
                       if source == "USER" and master != self.tie_cell]
        self.ties = [name for name, (master, source, *_) in self.components.items()
                     if source == "USER" and master == self.tie_cell]
        self.logic = [name for name, (master, source, *_) in self.components.items()
                      if source not in ("DIST", "USER") and not master.startswith("fakeram")]
        strangers = sorted({self.components[name][0] for name in self.spares} - set(self.functions))
        if strangers:
            fail(f"{def_path}: cells of source USER that are neither spares of the mix nor its tie cell: "
                 f"{' '.join(strangers)}")

        self.net_of = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                if instance not in self.components:
                    fail(f"{def_path}: net {unescape(net)} names {unescape(instance)}, which is not a component")
                self.net_of[(instance, pin)] = net

        # Clusters by name, each with one tie cell
        self.cluster_of, self.cluster_tie = {}, {}
        for name in self.spares + self.ties:
            match = CLUSTER_NAME.fullmatch(name)
            if not match:
                fail(f"{def_path}: spare cell {unescape(name)} is not named spare_INDEX_FUNCTION")
            self.cluster_of[name] = match.group(1)
        for tie in self.ties:
            if self.cluster_tie.setdefault(self.cluster_of[tie], tie) != tie:
                fail(f"{def_path}: cluster {self.cluster_of[tie]} has two tie cells")
        lonely = sorted({self.cluster_of[name] for name in self.spares} - set(self.cluster_tie))
        if lonely:
            fail(f"{def_path}: spare clusters without a tie cell: {' '.join(lonely[:5])}")

    def function(self, name):
        return "tie" if name in self.ties else self.functions[self.components[name][0]]

    def origin(self, name):
        _, _, (x, y), orientation = self.components[name]
        return x / self.units, y / self.units, orientation

    def centres(self, names):
        points = np.zeros((len(names), 2))
        for row, name in enumerate(names):
            master, _, (x, y), orientation = self.components[name]
            width, height = self.sizes[master]
            if orientation in TURNED:
                width, height = height, width
            points[row] = (x / self.units + width / 2, y / self.units + height / 2)
        return points

    def signal_pins(self, name, direction):
        master = self.components[name][0]
        return [pin for pin, (way, use) in self.pins[master].items()
                if way == direction and use not in ("POWER", "GROUND")]

    def is_flop(self, name):
        pins = self.pins[self.components[name][0]]
        return (any(use == "CLOCK" and way == "INPUT" for way, use in pins.values())
                and any(pin in ("Q", "QN") for pin in pins))

    def tie_nets(self):
        """Nets driven by a tie cell of source USER"""
        return {self.net_of[(tie, pin)]: tie for tie in self.ties for pin in self.signal_pins(tie, "OUTPUT")
                if (tie, pin) in self.net_of}

    def clock_pin(self, name):
        if not self.is_flop(name):
            return None
        return next(pin for pin, (way, use) in self.pins[self.components[name][0]].items()
                    if use == "CLOCK" and way == "INPUT")

    def own_tie_net(self, name):
        tie = self.cluster_tie[self.cluster_of[name]]
        return next((self.net_of[(tie, pin)] for pin in self.signal_pins(tie, "OUTPUT") if (tie, pin) in self.net_of),
                    None)

    def data_inputs(self, name):
        clock = self.clock_pin(name)
        return [pin for pin in self.signal_pins(name, "INPUT") if pin != clock]

    def is_used(self, name):
        """Output on a net, or an input on a net other than the cluster's tie net. An input on no net alone is
        a floating input of a free spare, not a use."""
        if any((name, pin) in self.net_of for pin in self.signal_pins(name, "OUTPUT")):
            return True
        tie_net = self.own_tie_net(name)
        return any(self.net_of.get((name, pin)) not in (None, tie_net) for pin in self.data_inputs(name))

    def driven(self, net):
        """A port, a macro or a cell output on the net"""
        for instance, pin in self.nets[net]:
            if instance == "PIN":
                return True
            master = self.components[instance][0]
            if master not in self.pins or self.pins[master].get(pin, ["INPUT"])[0] != "INPUT":
                return True
        return False


def nearest(logic, spares):
    """Distance from each logic cell to its nearest spare, along x plus along y"""
    distances = np.empty(len(logic))
    for start in range(0, len(logic), 4096):
        block = logic[start:start + 4096]
        spread = np.abs(block[:, None, 0] - spares[None, :, 0]) + np.abs(block[:, None, 1] - spares[None, :, 1])
        distances[start:start + 4096] = spread.min(axis=1)
    return distances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--placed", help="the placed layout, whose spares must stand unchanged in this one")
    parser.add_argument("--eco", action="store_true",
                        help="the layout may use spares: used spares count as logic, and the free spares' reach "
                             "is stated, not held to the reach")
    arguments = parser.parse_args()

    layout = Layout(arguments.layout, arguments.platform, arguments.settings)
    if not layout.spares:
        fail(f"{arguments.layout} holds no spare cells (no component of source USER)")
    if not layout.logic:
        fail(f"{arguments.layout} holds no logic cells")
    failures = []

    # On an ECO'd layout a used spare is logic, and only the free ones are spares
    used = [name for name in layout.spares if layout.is_used(name)]
    used_set = set(used)
    if arguments.eco:
        logic = layout.logic + used
        free = [name for name in layout.spares if name not in used_set]
    else:
        logic, free = layout.logic, layout.spares
    free_set = set(free)

    # Counts against the mix, clusters counted by their tie cells
    clusters = len(layout.ties)
    share = Counter(function for function, _ in layout.mix)
    found = Counter(layout.function(name) for name in layout.spares)
    found_used = Counter(layout.function(name) for name in used)
    needed = -(-len(logic) // layout.load)
    if clusters < needed:
        failures.append(f"{clusters} clusters serve {len(logic):,} logic cells, which at {layout.load:,} a "
                        f"cluster take {needed}")
    if clusters != layout.count:
        failures.append(f"{clusters} clusters, where the plan places {layout.count}")

    # Reach of each function from the logic, held in the base and stated on an ECO'd layout
    logic_centres = layout.centres(logic)
    rows = []
    for function in share:
        members = [name for name in free if layout.function(name) == function]
        asked = clusters * share[function]
        if found[function] != asked:
            failures.append(f"{found[function]} {function} spares, where {clusters} clusters ask for {asked}")
        if not members:
            if not arguments.eco:
                failures.append(f"no {function} spare at all")
            rows.append((function, found[function], asked, None, len(logic), None, None))
            continue
        distances = nearest(logic_centres, layout.centres(members))
        worst = int(np.argmax(distances))
        beyond = int(np.count_nonzero(distances > layout.reach))
        cell, place = unescape(logic[worst]), tuple(logic_centres[worst])
        rows.append((function, found[function], asked, distances[worst], beyond, cell, place))
        if beyond and not arguments.eco:
            failures.append(f"{beyond:,} logic cells have no {function} spare within the reach of {layout.reach:g} um, "
                            f"the farthest {cell} at ({place[0]:.2f}, {place[1]:.2f}) is {distances[worst]:.2f} um "
                            f"from one")

    # Spares stay out of every functional path. A clock net is one that reaches the clock pins of other flops,
    # spares among them, since the tree builder can give a few spares a leaf of their own.
    tie_nets = layout.tie_nets()
    outputs, open_outputs, inputs, tied_inputs, clocks, clocked = 0, 0, 0, 0, 0, 0
    problems = defaultdict(list)
    flop_clocks = Counter()
    for name in layout.logic + layout.spares:
        pin = layout.clock_pin(name)
        if pin and (name, pin) in layout.net_of:
            flop_clocks[layout.net_of[(name, pin)]] += 1
    for name in layout.spares:
        clock = layout.clock_pin(name)
        if clock:
            net = layout.net_of.get((name, clock))
            clocks += 1
            if net is not None and net not in tie_nets and flop_clocks[net] > 1:
                clocked += 1
            else:
                problems["spare flop clocks off the clock"].append(f"{name}/{clock} on {unescape(net or 'no net')}")
        if name not in free_set:
            continue
        for pin in layout.signal_pins(name, "OUTPUT"):
            outputs += 1
            if (name, pin) in layout.net_of:
                problems["spare outputs on a net"].append(f"{name}/{pin} on {unescape(layout.net_of[(name, pin)])}")
            else:
                open_outputs += 1
        own = layout.own_tie_net(name)
        for pin in layout.data_inputs(name):
            net = layout.net_of.get((name, pin))
            inputs += 1
            if net in tie_nets and (net == own or not arguments.eco):
                tied_inputs += 1
            elif arguments.eco:
                problems["inputs of free spares off their cluster's tie net"].append(
                    f"{name}/{pin} on {unescape(net or 'no net')}")
            else:
                problems["spare inputs not tied by a spare tie cell"].append(
                    f"{name}/{pin} on {unescape(net or 'no net')}")

    # A used spare drives a load and has no floating input
    if arguments.eco:
        for name in used:
            for pin in layout.signal_pins(name, "OUTPUT"):
                net = layout.net_of.get((name, pin))
                if net is None or len(layout.nets[net]) < 2:
                    problems["outputs of used spares that drive nothing"].append(
                        f"{name}/{pin} on {unescape(net or 'no net')}")
            for pin in layout.data_inputs(name):
                net = layout.net_of.get((name, pin))
                if net is None or not layout.driven(net):
                    problems["inputs of used spares that nothing drives"].append(
                        f"{name}/{pin} on {unescape(net or 'no net')}")
    for kind, pins in problems.items():
        failures.append(f"{len(pins)} {kind}, such as {', '.join(pins[:3])}")

    # Every repair and legalization after placement leaves the spares as they were placed
    kept = None
    if arguments.placed:
        _, placed, _ = read_def(arguments.placed)
        before = {name: (master, place, orientation) for name, (master, source, place, orientation) in placed.items()
                  if source == "USER"}
        after = {name: (master, place, orientation) for name, (master, source, place, orientation)
                 in layout.components.items() if source == "USER"}
        if not before:
            failures.append(f"{arguments.placed} holds no spare cells")
        changed = sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))
        kept = len(before) - len([name for name in changed if name in before])
        if changed:
            failures.append(f"{len(changed)} spare or tie cells differ in master, place or orientation from "
                            f"{arguments.placed}, such as {', '.join(unescape(name) for name in changed[:3])}")

    # Table
    if arguments.eco:
        print(f"Spares of {arguments.layout}: {len(layout.spares):,} in {clusters} clusters (tie cells), "
              f"{len(used)} used, {len(logic):,} logic cells with the used spares, reach among the free spares "
              f"stated, not held to {layout.reach:g} um")
        print()
        print(f"{'Function':<16}{'Spares':>8}{'Used':>6}{'Mix asks':>10}{'Farthest um':>13}{'Beyond':>8}  "
              f"Farthest logic cell from a free spare (centre, um)")
    else:
        print(f"Spares of {arguments.layout}: {len(layout.spares):,} in {clusters} clusters (tie cells), "
              f"{len(logic):,} logic cells, reach {layout.reach:g} um")
        print()
        print(f"{'Function':<16}{'Spares':>8}{'Mix asks':>10}{'Farthest um':>13}{'Beyond':>8}  "
              f"Farthest logic cell (centre, um)")
    for function, count, asked, distance, beyond, cell, place in rows:
        farthest = f"{distance:13.2f}" if distance is not None else f"{'-':>13}"
        where = f"{cell} ({place[0]:.2f}, {place[1]:.2f})" if cell else "-"
        spent = f"{found_used[function]:>6,}" if arguments.eco else ""
        print(f"{function:<16}{count:>8,}{spent}{asked:>10,}{farthest}{beyond:>8,}  {where}")
    print()
    if arguments.eco:
        print(f"Free outputs on no net:         {open_outputs:>6,} of {outputs:,}")
        print(f"Free inputs on their tie net:   {tied_inputs:>6,} of {inputs:,}")
    else:
        print(f"Outputs on no net:              {open_outputs:>6,} of {outputs:,}")
        print(f"Inputs tied by a spare tie:     {tied_inputs:>6,} of {inputs:,}")
    print(f"Flop clocks on a clock net:     {clocked:>6,} of {clocks:,}")
    print(f"Clusters needed at {layout.load:,} cells: {needed:>6,}, planned {layout.count}, found {clusters}")
    if kept is not None:
        print(f"Kept as placed:                 {kept:>6,} of {len(before):,} spare and tie cells")
    print()

    # Used spares with the nets on their pins
    if used:
        print(f"Used spares: {len(used)}")
        print(f"{'Instance':<28}{'Function':<16}{'Cluster':<12}Pins")
        for name in used:
            own = layout.own_tie_net(name)
            pins = []
            for pin in layout.signal_pins(name, "INPUT") + layout.signal_pins(name, "OUTPUT"):
                net = layout.net_of.get((name, pin))
                pins.append(f"{pin}={'tie' if net is not None and net == own else unescape(net or 'open')}")
            print(f"{unescape(name):<28}{layout.function(name):<16}{layout.cluster_of[name]:<12}{' '.join(pins)}")
        print()
    elif arguments.eco:
        print("Used spares: none")
        print()

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"FAIL: {len(failures)} of the spare checks failed on {arguments.layout}")
        sys.exit(1)
    if arguments.eco:
        print(f"PASS: {len(layout.spares):,} spares in {clusters} clusters match the mix, {len(used)} used spares "
              f"drive a load from driven inputs, and the {len(free):,} free ones are tied with their outputs open")
    else:
        print(f"PASS: {len(layout.spares):,} spares in {clusters} clusters match the mix, every logic cell has one "
              f"of each function within {layout.reach:g} um, and none is in a functional path")


if __name__ == "__main__":
    main()
