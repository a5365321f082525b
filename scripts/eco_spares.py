#!/usr/bin/env python3
"""Maps a functional change onto the spare cells of a routed layout, for a change on metal and vias alone.

For the endpoints that the cone finder reports as changed, a patch net of the routed netlist is chosen whose
loads, once driven by a new function, give every endpoint behind it its new logic. The new function is found
over a few nets of the routed netlist, the old patch net among them, and built by exact synthesis from the
functions that the spares offer. Each gate then takes the free spare of its function nearest to its fan-in and
fan-out. The solver proves the patched netlist equal to the resynthesized one at every endpoint behind the
patch nets before anything is written.
"""
import argparse
import collections
import itertools
import json
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cone  # noqa: E402

# Spare functions by the cell function's name in the layout's cluster, with their input pins and SMT forms
FUNCTIONS = {
    "inverter": (["A"], lambda a: f"(not {a[0]})"),
    "buffer": (["A"], lambda a: a[0]),
    "nand": (["A", "B"], lambda a: f"(not (and {a[0]} {a[1]}))"),
    "nor": (["A", "B"], lambda a: f"(not (or {a[0]} {a[1]}))"),
    "and_or_invert": (["A1", "A2", "B"], lambda a: f"(not (or (and {a[0]} {a[1]}) {a[2]}))"),
    "or_and_invert": (["A1", "A2", "B"], lambda a: f"(not (and (or {a[0]} {a[1]}) {a[2]}))"),
    "xor": (["A", "B"], lambda a: f"(xor {a[0]} {a[1]})"),
    "and_or": (["A1", "A2", "B1", "B2"], lambda a: f"(or (and {a[0]} {a[1]}) (and {a[2]} {a[3]}))"),
}
# The buffer adds nothing to a function, so exact synthesis leaves it out
SYNTHESIS_FUNCTIONS = [name for name in FUNCTIONS if name != "buffer"]
OUTPUT_PIN = "Y"
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z_]+?)(?:_(\d+))?$")
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]


def fail(message):
    sys.exit(f"FAIL: {message}")


# Placement: component origins and master sizes
def read_sizes(platform):
    sizes = {}
    folders = [os.path.join(platform, "lef")]
    for folder in folders:
        for name in CELL_LEFS:
            path = os.path.join(folder, name)
            if not os.path.exists(path):
                fail(f"no cell LEF {path}")
            macro = None
            for line in open(path):
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    units = int(units.group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    cells = {}
    for statement in section.group(1).split(";"):
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            continue
        name = tokens[1].replace("\\", "")
        master = tokens[2]
        source = None
        place = None
        for position, token in enumerate(tokens):
            if token == "SOURCE":
                source = tokens[position + 1]
            if token in ("PLACED", "FIXED", "FIRM", "COVER") and tokens[position + 1] == "(":
                place = (int(tokens[position + 2]) / units, int(tokens[position + 3]) / units)
        if place is None:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        cells[name] = {"master": master, "source": source, "centre": (place[0] + width / 2, place[1] + height / 2)}
    return cells


class Terms:
    """SMT terms of both netlists in one solver session, with copies of the sources and substitutions"""

    def __init__(self, netlists, library, held, timeout_ms):
        self.netlists = netlists
        self.library = library
        self.held = held
        self.defined = set()
        self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.send(f"(set-option :timeout {timeout_ms})")
        self.answers = collections.Counter()

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def declare(self, name):
        if name not in self.defined:
            self.send(f"(declare-const |{name}| Bool)")
            self.defined.add(name)
        return f"|{name}|"

    def source(self, tag, net, copy):
        """The source symbol of a net driven by a port, register, clock gate or macro, else None"""
        if net in ("const0", "const1"):
            return "false" if net == "const0" else "true"
        netlist = self.netlists[tag]
        name, pin = netlist.driver[net]
        if name == "port":
            return "false" if pin in self.held else self.declare(f"port:{pin}{copy}")
        master, _ = netlist.cells[name]
        cell = self.library[master]
        if eco_cone.is_source(cell):
            function = cell["outputs"][pin.split("[")[0]]
            if cell["sequential"] and not cell["gate"] and function in ("IQN", "IQ"):
                state = self.declare(f"register:{name}{copy}")
                return f"(not {state})" if function == "IQN" else state
            return self.declare(f"output:{name}/{pin}{copy}")
        return None

    def term(self, tag, net, copy="", substitution=None, label="", affected=frozenset()):
        """A net's term; nets in 'affected' are defined again under the substitution, named by 'label'"""
        substitution = substitution or {}
        stack = [net]
        result = {}

        def key(current):
            special = current in affected
            return f"{tag}{copy}{label if special else ''}:{current}"

        def leaf(current):
            if current in substitution:
                return substitution[current]
            return self.source(tag, current, copy)

        while stack:
            current = stack[-1]
            if leaf(current) is not None or key(current) in self.defined:
                stack.pop()
                continue
            netlist = self.netlists[tag]
            driver_name, driver_pin = netlist.driver[current]
            master, connections = netlist.cells[driver_name]
            text = self.library[master]["outputs"][driver_pin]
            inputs = [connections[variable] for variable in re.findall(r"[A-Za-z_]\w*", text)]
            pending = [item for item in inputs if leaf(item) is None and key(item) not in self.defined]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()

            def operand(variable, connections=connections):
                item = connections[variable]
                found = leaf(item)
                return found if found is not None else f"|{key(item)}|"

            self.send(f"(define-fun |{key(current)}| () Bool {eco_cone.smt_term(text, operand)})")
            self.defined.add(key(current))
        found = leaf(net)
        return found if found is not None else f"|{key(net)}|"

    def check(self, assertion):
        self.send(f"(push 1) (assert {assertion}) (check-sat) (pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        self.answers[answer] += 1
        if answer not in ("sat", "unsat"):
            fail(f"the solver answers {answer}, so the patch cannot be decided")
        return answer == "sat"


def combinational(library, netlist, name):
    return name != "port" and not eco_cone.is_source(library[netlist.cells[name][0]])


def fanout(netlist, library, net, ends_by_pin, limit):
    """Nets and endpoints that a net reaches through combinational cells; None beyond the limit"""
    nets = {net}
    ends = set()
    stack = [net]
    while stack:
        current = stack.pop()
        for name, pin in netlist.loads.get(current, []):
            if name == "port":
                ends.add("port:" + pin)
                continue
            if f"{name}/{pin}" in ends_by_pin:
                ends.add(f"{name}/{pin}")
            if not combinational(library, netlist, name):
                continue
            master, connections = netlist.cells[name]
            for output in library[master]["outputs"]:
                target = connections.get(output)
                if target and target not in nets:
                    nets.add(target)
                    stack.append(target)
        if len(ends) > limit or len(nets) > 50 * limit:
            return None, None
    return nets, ends


def fanin(netlist, library, net, depth):
    """Nets of the combinational fan-in within a number of cell levels, nearest first"""
    found = [net]
    seen = {net}
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            driver = netlist.driver.get(current)
            if driver is None or not combinational(library, netlist, driver[0]):
                continue
            master, connections = netlist.cells[driver[0]]
            for pin, item in connections.items():
                if pin in library[master]["inputs"] and item not in seen and item not in ("const0", "const1"):
                    seen.add(item)
                    found.append(item)
                    following.append(item)
        frontier = following
    return found


def sources_of(netlist, library, net):
    """Source nets (register, port and macro outputs) of a net's combinational cone"""
    found = set()
    stack = [net]
    seen = {net}
    while stack:
        current = stack.pop()
        driver = netlist.driver.get(current)
        if driver is None:
            continue
        if not combinational(library, netlist, driver[0]):
            found.add(current)
            continue
        master, connections = netlist.cells[driver[0]]
        for pin, item in connections.items():
            if pin in library[master]["inputs"] and item not in seen and item not in ("const0", "const1"):
                seen.add(item)
                stack.append(item)
    return found


def exact_synthesis(leaf_count, table, care, most_gates):
    """Fewest spare gates over the leaves (and a tied-low input) that give the table on the cared minterms"""
    minterms = [index for index in range(len(table)) if care[index]]
    for gates in range(1, most_gates + 1):
        lines = ["(set-option :timeout 120000)"]
        signals = leaf_count + 1
        for gate in range(gates):
            lines.append(f"(declare-const t{gate} Int)")
            lines.append(f"(assert (and (>= t{gate} 0) (< t{gate} {len(SYNTHESIS_FUNCTIONS)})))")
            for slot in range(4):
                lines.append(f"(declare-const s{gate}_{slot} Int)")
                lines.append(f"(assert (and (>= s{gate}_{slot} 0) (< s{gate}_{slot} {signals + gate})))")
            # The first two inputs of every function are alike, so they come in order
            lines.append(f"(assert (<= s{gate}_0 s{gate}_1))")
            for minterm in minterms:
                values = []
                for leaf in range(leaf_count):
                    values.append("true" if (minterm >> leaf) & 1 else "false")
                values.append("false")
                values.extend(f"v{other}_{minterm}" for other in range(gate))

                def select(slot):
                    term = values[-1] if values else "false"
                    for index in range(len(values) - 2, -1, -1):
                        term = f"(ite (= s{gate}_{slot} {index}) {values[index]} {term})"
                    return term

                operands = [select(slot) for slot in range(4)]
                choice = "false"
                for index in range(len(SYNTHESIS_FUNCTIONS) - 1, -1, -1):
                    pins, form = FUNCTIONS[SYNTHESIS_FUNCTIONS[index]]
                    choice = f"(ite (= t{gate} {index}) {form(operands[:len(pins)])} {choice})"
                lines.append(f"(declare-const v{gate}_{minterm} Bool)")
                lines.append(f"(assert (= v{gate}_{minterm} {choice}))")
        for minterm in minterms:
            value = "true" if table[minterm] else "false"
            lines.append(f"(assert (= v{gates - 1}_{minterm} {value}))")
        lines.append("(check-sat)")
        selectors = [f"t{gate}" for gate in range(gates)] + \
            [f"s{gate}_{slot}" for gate in range(gates) for slot in range(4)]
        lines.append(f"(get-value ({' '.join(selectors)}))")
        run = subprocess.run(["z3", "-in"], input="\n".join(lines), capture_output=True, text=True)
        answer = run.stdout.split("\n", 1)[0].strip()
        if answer == "unsat":
            continue
        if answer != "sat":
            fail(f"exact synthesis with {gates} gates: the solver answers {answer or run.stderr.strip()}")
        values = dict(re.findall(r"\((\w+) (\d+)\)", run.stdout))
        network = []
        for gate in range(gates):
            function = SYNTHESIS_FUNCTIONS[int(values[f"t{gate}"])]
            pins = FUNCTIONS[function][0]
            network.append((function, [int(values[f"s{gate}_{slot}"]) for slot in range(len(pins))]))
        return network
    fail(f"no network of up to {most_gates} spare gates gives the patch function")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--synthesized", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cone", required=True, help="the cone finder's report, with the changed endpoints")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en"])
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--depth", type=int, default=4, help="cell levels searched for patch nets and leaves")
    parser.add_argument("--most-leaves", type=int, default=6)
    parser.add_argument("--most-gates", type=int, default=7)
    parser.add_argument("--timeout-ms", type=int, default=60000)
    parser.add_argument("--buffer-distance", type=float, default=25.0,
                        help="um from a leaf's driver beyond which a spare buffer drives the new branch")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = eco_cone.read_liberty(arguments.liberty)
    routed = eco_cone.Netlist(arguments.routed, library)
    synthesized = eco_cone.Netlist(arguments.synthesized, library)
    changed = json.load(open(arguments.cone))["changed_endpoints"]
    if not changed:
        fail("the cone finder reports no changed endpoint")
    routed_ends = eco_cone.endpoints(routed, library)
    new_ends = eco_cone.endpoints(synthesized, library)
    ends_by_pin = {end for end in routed_ends if not end.startswith("port:")}
    terms = Terms({"routed": routed, "new": synthesized}, library, set(arguments.hold), arguments.timeout_ms)

    # Patch nets: each must take a new function such that every endpoint behind it gets its new logic
    def endpoint_net(end):
        return routed_ends[end]

    candidates = []
    for end in changed:
        for distance, net in enumerate(fanin(routed, library, endpoint_net(end), arguments.depth)):
            candidates.append((net, distance))
    tried = {}
    valid = []
    for net, distance in candidates:
        if net in tried:
            continue
        nets, ends = fanout(routed, library, net, ends_by_pin, 16)
        tried[net] = ends
        if ends is None or not ends & set(changed):
            continue
        missing = [end for end in ends if end not in new_ends]
        if missing:
            continue
        label = f"@{len(tried)}"
        affected = frozenset(nets)
        low = {end: terms.term("routed", endpoint_net(end), "", {net: "false"}, label + "0", affected) for end in ends}
        high = {end: terms.term("routed", endpoint_net(end), "", {net: "true"}, label + "1", affected) for end in ends}
        new = {end: terms.term("new", new_ends[end]) for end in ends}
        unreachable = " ".join(f"(and (xor {new[end]} {low[end]}) (xor {new[end]} {high[end]}))" for end in ends)
        if terms.check(f"(or false {unreachable})"):
            continue
        # Endpoints that see the patch net must agree on its value
        cares = {end: f"(xor {low[end]} {high[end]})" for end in ends}
        wants = {end: f"(= {new[end]} {high[end]})" for end in ends}
        conflict = " ".join(f"(and {cares[first]} {cares[second]} (xor {wants[first]} {wants[second]}))"
                            for first, second in itertools.combinations(sorted(ends), 2))
        if terms.check(f"(or false {conflict})"):
            continue
        valid.append({"net": net, "ends": sorted(ends), "distance": distance, "loads": len(routed.loads[net]),
                      "care": f"(or false {' '.join(cares.values())})",
                      "value": f"(or false {' '.join(f'(and {cares[end]} {wants[end]})' for end in ends)})",
                      "affected": affected, "label": label})
    if not valid:
        fail("no net of the routed netlist can carry the change alone")

    # Fewest patch nets: most changed endpoints first, then the fewest endpoints and loads
    patches = []
    uncovered = set(changed)
    while uncovered:
        options = [patch for patch in valid if set(patch["ends"]) & uncovered
                   and not any(set(patch["ends"]) & set(chosen["ends"]) for chosen in patches)]
        if not options:
            fail(f"no patch net covers {sorted(uncovered)[:4]} alone")
        best = min(options, key=lambda patch: (-len(set(patch["ends"]) & uncovered), len(patch["ends"]),
                                               patch["loads"], patch["distance"], patch["net"]))
        patches.append(best)
        uncovered -= set(best["ends"])

    # Leaves: the old patch net, the nets near it, and the sources that only the new logic reads
    for patch in patches:
        net = patch["net"]
        old_sources = set()
        for end in patch["ends"]:
            old_sources |= sources_of(routed, library, endpoint_net(end))
        new_register_nets = []
        for end in patch["ends"]:
            for source in sources_of(synthesized, library, new_ends[end]):
                name, pin = synthesized.driver[source]
                if name == "port" or name not in routed.cells:
                    continue
                routed_net = routed.cells[name][1].get(pin)
                if routed_net and routed_net not in old_sources and routed_net not in new_register_nets:
                    new_register_nets.append(routed_net)
        near = fanin(routed, library, net, arguments.depth)[1:]
        pool = [net] + sorted(new_register_nets) + near
        leaves = list(dict.fromkeys(pool))

        # The care and value terms in a second copy of every source
        care_one = patch["care"]
        value_one = patch["value"]
        copy_terms = {}
        for end in patch["ends"]:
            low = terms.term("routed", endpoint_net(end), "#2", {net: "false"}, patch["label"] + "0",
                             patch["affected"])
            high = terms.term("routed", endpoint_net(end), "#2", {net: "true"}, patch["label"] + "1",
                              patch["affected"])
            new = terms.term("new", new_ends[end], "#2")
            copy_terms[end] = (f"(xor {low} {high})", f"(= {new} {high})")
        care_two = f"(or false {' '.join(care for care, _ in copy_terms.values())})"
        value_two = f"(or false {' '.join(f'(and {care} {want})' for care, want in copy_terms.values())})"

        def determined(leaf_set):
            equalities = " ".join(f"(= {terms.term('routed', leaf)} {terms.term('routed', leaf, '#2')})"
                                  for leaf in leaf_set)
            return not terms.check(f"(and {care_one} {care_two} (xor {value_one} {value_two}) {equalities})")

        if not determined(leaves):
            fail(f"the new value of {net} is not a function of the {len(leaves)} nets near it")
        # Fewest leaves: drop the farthest first, and keep the old patch net
        for leaf in reversed(leaves[1:]):
            trial = [item for item in leaves if item != leaf]
            if determined(trial):
                leaves = trial
        if len(leaves) > arguments.most_leaves:
            fail(f"the new value of {net} needs {len(leaves)} leaves, more than {arguments.most_leaves}")

        # Its table on the reachable minterms
        leaf_terms = [terms.term("routed", leaf) for leaf in leaves]
        table = []
        care = []
        for minterm in range(1 << len(leaves)):
            pattern = " ".join(term if (minterm >> index) & 1 else f"(not {term})"
                               for index, term in enumerate(leaf_terms))
            one = terms.check(f"(and {care_one} {value_one} {pattern})")
            zero = terms.check(f"(and {care_one} (not {value_one}) {pattern})")
            if one and zero:
                fail(f"the new value of {net} is not determined by its leaves")
            table.append(one)
            care.append(one or zero)
        patch["leaves"] = leaves
        patch["table"] = table
        patch["care_minterms"] = sum(care)
        patch["network"] = exact_synthesis(len(leaves), table, care, arguments.most_gates)

    # The patched logic proved against the new netlist behind every patch net
    new_nets = []
    gates = []
    for index, patch in enumerate(patches):
        signals = [terms.term("routed", leaf) for leaf in patch["leaves"]] + ["false"]
        names = list(patch["leaves"]) + ["const0"]
        for function, inputs in patch["network"]:
            pins, form = FUNCTIONS[function]
            signals.append(form([signals[item] for item in inputs]))
            output = f"{arguments.prefix}net_{len(new_nets) + 1}"
            new_nets.append(output)
            gates.append({"function": function, "inputs": {pin: names[item] for pin, item in zip(pins, inputs)},
                          "output": output, "patch": patch["net"]})
            names.append(output)
        patch["output"] = names[-1]
        label = f"#patched{index}"
        for end in patch["ends"]:
            patched = terms.term("routed", endpoint_net(end), "", {patch["net"]: signals[-1]}, label,
                                 patch["affected"])
            if terms.check(f"(xor {patched} {terms.term('new', new_ends[end])})"):
                fail(f"the patched logic differs from the resynthesized netlist at {end}")

    # Free spares by function, and places
    sizes = read_sizes(arguments.platform)
    cells = read_def(arguments.def_path, sizes)
    spares = collections.defaultdict(list)
    for name, cell in cells.items():
        match = SPARE_NAME.match(name)
        if cell["source"] == "USER" and match:
            spares[match.group(2)].append(name)
    for function in {gate["function"] for gate in gates}:
        if not spares.get(function):
            fail(f"the layout has no free spare of the function {function}")

    def place_of_net(net, as_driver):
        """Centres of a net's driver, or of its loads"""
        if as_driver:
            driver = routed.driver.get(net)
            if driver is None or driver[0] == "port" or driver[0] not in cells:
                return []
            return [cells[driver[0]]["centre"]]
        return [cells[name]["centre"] for name, _ in routed.loads.get(net, []) if name in cells]

    def mean(points):
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    by_output = {gate["output"]: index for index, gate in enumerate(gates)}
    outputs = {patch["output"]: patch for patch in patches}
    assigned = {}
    for _ in range(6):
        taken = set()
        following = {}
        order = sorted(range(len(gates)), key=lambda index: -len(gates[index]["inputs"]))
        for index in order:
            gate = gates[index]
            points = []
            for net in gate["inputs"].values():
                if net in by_output and by_output[net] in assigned:
                    points.append(cells[assigned[by_output[net]]]["centre"])
                elif net != "const0" and net not in by_output:
                    points.extend(place_of_net(net, True))
            if gate["output"] in outputs:
                points.extend(place_of_net(outputs[gate["output"]]["net"], False))
            for other, user in enumerate(gates):
                if gate["output"] in user["inputs"].values() and other in assigned:
                    points.append(cells[assigned[other]]["centre"])
            target = mean(points) if points else (0.0, 0.0)
            choice = min((name for name in spares[gate["function"]] if name not in taken),
                         key=lambda name: (distance(cells[name]["centre"], target), name), default=None)
            if choice is None:
                fail(f"too few free spares of the function {gate['function']}")
            taken.add(choice)
            following[index] = choice
        if following == assigned:
            break
        assigned = following

    # Each leaf input is taken from the nearest copy of its net that buffers of the routed netlist make, and a
    # leaf whose nearest copy is still far away gets a spare buffer beside its driver, so that a register
    # output never drives a long new branch
    def copies(net):
        found = [net]
        for current in found:
            for name, pin in routed.loads.get(current, []):
                if name == "port":
                    continue
                master, connections = routed.cells[name]
                outputs = library[master]["outputs"]
                if len(outputs) == 1 and list(outputs.values())[0] == "A" and connections.get("Y"):
                    found.append(connections["Y"])
        return found

    taken = set(assigned.values())
    buffered = {}
    for index, gate in enumerate(gates):
        spare_centre = cells[assigned[index]]["centre"]
        for pin, net in list(gate["inputs"].items()):
            if net == "const0" or net in by_output:
                continue
            options = [(distance(place_of_net(item, True)[0], spare_centre), item) for item in copies(net)
                       if place_of_net(item, True)]
            if not options:
                continue
            nearest, item = min(options)
            if nearest > arguments.buffer_distance:
                if item not in buffered:
                    driver = place_of_net(item, True)[0]
                    choice = min((name for name in spares["buffer"] if name not in taken),
                                 key=lambda name: (distance(cells[name]["centre"], driver), name), default=None)
                    if choice is None:
                        fail("too few free spare buffers for the far leaves")
                    taken.add(choice)
                    output = f"{arguments.prefix}net_{len(new_nets) + 1}"
                    new_nets.append(output)
                    gates.append({"function": "buffer", "inputs": {"A": item}, "output": output,
                                  "patch": gate["patch"]})
                    assigned[len(gates) - 1] = choice
                    by_output[output] = len(gates) - 1
                    buffered[item] = output
                item = buffered[item]
            gate["inputs"][pin] = item

    # The final gates, buffers and copies included, proved against the new netlist behind every patch net, each
    # with the Liberty function of the master that its spare really has
    gate_terms = {}

    def gate_term(output):
        if output not in gate_terms:
            index = by_output[output]
            gate = gates[index]
            master = cells[assigned[index]]["master"]
            text = library.get(master, {}).get("outputs", {}).get(OUTPUT_PIN)
            if not text:
                fail(f"spare {assigned[index]} ({master}) has no function on {OUTPUT_PIN} in the Liberty")

            def operand(pin):
                net = gate["inputs"].get(pin)
                if net is None:
                    fail(f"spare {assigned[index]} ({master}) has a pin {pin} that the mapped {gate['function']} lacks")
                if net == "const0":
                    return "false"
                return gate_term(net) if net in by_output else terms.term("routed", net)

            gate_terms[output] = eco_cone.smt_term(text, operand)
        return gate_terms[output]

    for index, patch in enumerate(patches):
        for end in patch["ends"]:
            patched = terms.term("routed", endpoint_net(end), "", {patch["net"]: gate_term(patch["output"])},
                                 f"#final{index}", patch["affected"])
            if terms.check(f"(xor {patched} {terms.term('new', new_ends[end])})"):
                fail(f"the mapped spares differ from the resynthesized netlist at {end}")

    # The patch for the layout stage, and the mapping
    mapping = []
    for index, gate in enumerate(gates):
        spare = assigned[index]
        match = SPARE_NAME.match(spare)
        pins = dict(gate["inputs"])
        pins[OUTPUT_PIN] = gate["output"]
        loads = []
        if gate["output"] in outputs:
            loads = place_of_net(outputs[gate["output"]]["net"], False)
        loads += [cells[assigned[other]]["centre"] for other, user in enumerate(gates)
                  if gate["output"] in user["inputs"].values()]
        mapping.append({"spare": spare, "master": cells[spare]["master"], "function": gate["function"],
                        "cluster": int(match.group(1)), "pins": pins, "patch_net": gate["patch"],
                        "load_distance_um": round(max((distance(cells[spare]["centre"], point) for point in loads),
                                                      default=0.0), 2)})
    rewires = []
    for patch in patches:
        for name, pin in routed.loads[patch["net"]]:
            if name == "port":
                fail(f"patch net {patch['net']} drives output {pin}, which the layout stage does not rewire")
            rewires.append((name, pin, patch["net"], patch["output"]))

    with open(arguments.tcl, "w") as stream:
        stream.write("# Written by scripts/eco_spares.py\n")
        stream.write("set eco_new_nets {" + " ".join(new_nets) + "}\n")
        stream.write("set eco_spare_uses {\n")
        for entry in mapping:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in entry["pins"].items())
            stream.write(f"  {{{entry['spare']} {{{pins}}}}}\n")
        stream.write("}\nset eco_rewires {\n")
        for name, pin, old, new in rewires:
            stream.write(f"  {{{{{name}}} {pin} {{{old}}} {{{new}}}}}\n")
        stream.write("}\n")
    report = {
        "changed_endpoints": changed,
        "patch_nets": [{"net": patch["net"], "endpoints": patch["ends"], "leaves": patch["leaves"],
                        "table": "".join("1" if value else "0" for value in patch["table"]),
                        "care_minterms": patch["care_minterms"],
                        "gates": [[function, inputs] for function, inputs in patch["network"]]} for patch in patches],
        "spares_used": mapping,
        "spares_by_function": dict(sorted(collections.Counter(entry["function"] for entry in mapping).items())),
        "pins_rewired": len(rewires),
        "nets_added": len(new_nets),
        "solver_answers": dict(terms.answers),
    }
    json.dump(report, open(arguments.report, "w"), indent=1)
    for patch in patches:
        print(f"ECO spares: patch net {patch['net']} serves {len(patch['ends'])} endpoints, "
              f"{len(patch['network'])} gates over {len(patch['leaves'])} leaves ({', '.join(patch['leaves'])})")
    for entry in mapping:
        inputs = ", ".join(f"{pin}={net}" for pin, net in entry["pins"].items())
        print(f"ECO spares: {entry['spare']} ({entry['function']}, cluster {entry['cluster']}) {inputs}, "
              f"{entry['load_distance_um']:.2f} um to its farthest load")
    print(f"ECO spares: {len(mapping)} spares used, {len(rewires)} pins rewired, {len(new_nets)} nets added")


if __name__ == "__main__":
    sys.exit(main())
