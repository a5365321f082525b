#!/usr/bin/env python3
"""Finds the cells that a functional ECO must add to and remove from a routed netlist.

The endpoints (register D pins, macro inputs, clock-gate enables and outputs) whose logic reads a register of the
changed unit are compared between the routed and the resynthesized netlist, cut at the same register outputs,
inputs and macro outputs: first by one cycle of random simulation, then, where that finds no difference, by a
proof in the SMT solver. Each endpoint that differs is driven anew from a copy of its cone in the new netlist,
cut wherever a net of that cone has the same values as a net of the routed one and the solver proves them equal.
Cells of the routed netlist left with no load are removed.
"""
import argparse
import collections
import gzip
import hashlib
import json
import re
import subprocess
import sys

import numpy as np

WORDS = 64
# Share of ones in each group of pattern words, so that wide compares and rare decodes toggle too
DENSITIES = (0.5, 0.5, 0.5, 0.5, 0.1, 0.9, 0.03, 0.97)
BUFFER = re.compile(r"^(BUFx|HB\d)")
INVERTER = "INVx1_ASAP7_75t_R"


# Liberty: pin directions and the functions of combinational outputs
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = None
            pin = None
            bus = None
            depth = 0
            bus_depth = 0
            for line in stream:
                opened = depth
                depth += line.count("{") - line.count("}")
                if bus is not None and depth <= bus_depth:
                    bus = None
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = {"inputs": set(), "outputs": {}, "sequential": False, "gate": False}
                    cells[match.group(1)] = cell
                    pin = bus = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*bus\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    bus = match.group(1)
                    bus_depth = opened
                    pin = bus
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1) if bus is None else bus
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin is not None:
                    if match.group(1) == "input":
                        cell["inputs"].add(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None:
                    cell["outputs"][pin] = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    cell["sequential"] = True
                if re.match(r"\s*clock_gating_integrated_cell", line):
                    cell["gate"] = True
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", expression))
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"ZERO", "ONE"})
    code = compile(expression, text, "eval")
    return names, code


# Netlist: ports, instances with their pin connections (a bus pin as a list, most significant bit first), assigns
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|\d+|\S")


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    position = 0
    ports = {}
    instances = []
    assigns = []
    statement = []
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token != ";":
            statement.append(token)
            continue
        if statement:
            parse_statement(statement, ports, instances, assigns)
        statement = []
    return ports, instances, assigns


def net_name(tokens, index):
    name = tokens[index].lstrip("\\")
    index += 1
    if index < len(tokens) and tokens[index] == "[":
        name += "[" + tokens[index + 1] + "]"
        index += 3
    return name, index


def parse_expression(tokens, index):
    if tokens[index] == "{":
        bits = []
        index += 1
        while tokens[index] != "}":
            if tokens[index] == ",":
                index += 1
                continue
            part, index = parse_expression(tokens, index)
            bits.extend(part)
        return bits, index + 1
    if "'" in tokens[index]:
        width, value = tokens[index].split("'")
        digits = bin(int(value[1:], 16 if value[0] in "hH" else 2 if value[0] in "bB" else 10))[2:]
        digits = digits.zfill(int(width))
        return [f"const{digit}" for digit in digits], index + 1
    name, index = net_name(tokens, index)
    return [name], index


def parse_statement(statement, ports, instances, assigns):
    keyword = statement[0]
    if keyword in ("input", "output", "inout"):
        width = 1
        index = 1
        if statement[1] == "[":
            width = abs(int(statement[2]) - int(statement[4])) + 1
            index = 6
        for name in statement[index:]:
            if name != ",":
                ports[name.lstrip("\\")] = (keyword, width)
        return
    if keyword in ("wire", "module", "endmodule"):
        if keyword == "endmodule" and len(statement) > 1:
            parse_statement(statement[1:], ports, instances, assigns)
        return
    if keyword == "assign":
        left, index = parse_expression(statement, 1)
        right, _ = parse_expression(statement, index + 1)
        assigns.append((left, right))
        return
    master = statement[0]
    name, index = net_name(statement, 1)
    pins = {}
    index += 1
    while index < len(statement) and statement[index] != ")":
        if statement[index] == ".":
            pin = statement[index + 1]
            index += 3
            if statement[index] == ")":
                pins[pin] = []
            else:
                pins[pin], index = parse_expression(statement, index)
            index += 1
        else:
            index += 1
    instances.append((master, name, pins))


class Netlist:
    def __init__(self, path, library):
        self.ports, instances, assigns = parse_netlist(path)
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.alias = {}
        for left, right in assigns:
            for target, source in zip(left, right):
                self.alias[target] = source
        for master, name, pins in instances:
            if master not in library:
                raise SystemExit(f"no Liberty cell for {master} ({name})")
            cell = library[master]
            connections = {}
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    key = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                    connections[key] = net
                    if pin in cell["outputs"]:
                        self.driver[net] = (name, key)
                    elif pin in cell["inputs"]:
                        self.loads[net].append((name, key))
            self.cells[name] = (master, connections)
        for name, (direction, width) in self.ports.items():
            bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads[self.alias.get(bit, bit)].append(("port", bit))


def source_values(key, words=WORDS):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = np.random.default_rng(seed)
    densities = np.repeat(DENSITIES, words // len(DENSITIES))
    bits = generator.random((words, 64)) < densities[:, None]
    return np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(words)


ZERO = np.zeros(WORDS, dtype=np.uint64)
ONE = ~ZERO


def is_source(cell):
    """Registers, clock gates and macros, whose outputs are taken as random"""
    return cell["sequential"] or cell["gate"] or not all(cell["outputs"].values())


def simulate(netlist, library, held):
    values = {"const0": ZERO, "const1": ONE}
    order = []
    waiting = {}
    users = collections.defaultdict(list)
    for net, (name, pin) in netlist.driver.items():
        if name == "port":
            values[net] = ZERO if pin in held else source_values("port:" + pin)
    for name, (master, connections) in netlist.cells.items():
        cell = library[master]
        if not is_source(cell):
            continue
        for pin, net in connections.items():
            base = pin.split("[")[0]
            if base in cell["outputs"]:
                function = cell["outputs"][base]
                if cell["sequential"] and not cell["gate"] and function in ("IQN", "IQ"):
                    state = source_values("register:" + name)
                    values[net] = ~state if function == "IQN" else state
                else:
                    values[net] = source_values(f"output:{name}/{pin}")
    for name, (master, connections) in netlist.cells.items():
        cell = library[master]
        if is_source(cell):
            continue
        inputs = [net for pin, net in connections.items() if pin in cell["inputs"]]
        waiting[name] = sum(1 for net in inputs if net not in values)
        for net in inputs:
            if net not in values:
                users[net].append(name)
        if waiting[name] == 0:
            order.append(name)
    functions = {}
    ready = collections.deque(order)
    done = 0
    while ready:
        name = ready.popleft()
        done += 1
        master, connections = netlist.cells[name]
        cell = library[master]
        for pin, text in cell["outputs"].items():
            if pin not in connections:
                continue
            if text not in functions:
                functions[text] = compile_function(text)
            names, code = functions[text]
            scope = {"ZERO": ZERO, "ONE": ONE}
            scope.update((variable, values[connections[variable]]) for variable in names)
            result = eval(code, {"__builtins__": {}}, scope)
            values[connections[pin]] = result
            for user in users.pop(connections[pin], []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
    stuck = [name for name, count in waiting.items() if count > 0]
    if stuck:
        raise SystemExit(f"{len(stuck)} cells on undriven nets or loops, such as {stuck[:5]}")
    for target, source in netlist.alias.items():
        values[target] = values[source]
    return values


def endpoints(netlist, library):
    """Pins whose values the change may alter: data pins of registers, macro and clock-gate inputs, outputs."""
    found = {}
    for name, (master, connections) in netlist.cells.items():
        cell = library[master]
        for pin, net in connections.items():
            base = pin.split("[")[0]
            if base not in cell["inputs"]:
                continue
            if cell["gate"] and base == "ENA":
                found[f"{name}/{pin}"] = net
            elif cell["sequential"] and not cell["gate"] and base == "D":
                found[f"{name}/{pin}"] = net
            elif master.startswith("fakeram") and base != "clk":
                found[f"{name}/{pin}"] = net
    for name, (direction, width) in netlist.ports.items():
        if direction == "output" and not name.startswith("scan_out"):
            for bit in ([name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]):
                found["port:" + bit] = netlist.alias.get(bit, bit)
    return found


# Liberty functions as SMT terms
def smt_term(text, operand):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = disjunction()
            take()
            return term
        if token in ("0", "1"):
            return "false" if token == "0" else "true"
        return operand(token)

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or peek() not in (None, "+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        term = terms[0]
        for other in terms[1:]:
            term = f"(xor {term} {other})"
        return term

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return disjunction()


class Solver:
    """One solver session: nets are defined on first use, cut at the sources that both netlists share"""

    def __init__(self, netlists, library, held, timeout_ms):
        self.netlists = netlists
        self.library = library
        self.held = held
        self.defined = set()
        self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.send(f"(set-option :timeout {timeout_ms})")
        self.checks = collections.Counter()

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def symbol(self, tag, net):
        if net in ("const0", "const1"):
            return "false" if net == "const0" else "true"
        netlist = self.netlists[tag]
        name, pin = netlist.driver[net]
        if name == "port":
            if pin in self.held:
                return "false"
            return self.declare(f"port:{pin}")
        master, connections = netlist.cells[name]
        cell = self.library[master]
        if is_source(cell):
            function = cell["outputs"][pin.split("[")[0]]
            if cell["sequential"] and not cell["gate"] and function in ("IQN", "IQ"):
                state = self.declare(f"register:{name}")
                return f"(not {state})" if function == "IQN" else state
            return self.declare(f"output:{name}/{pin}")
        key = f"{tag}:{net}"
        if key not in self.defined:
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                current_key = f"{tag}:{current}"
                if current_key in self.defined:
                    continue
                driver_name, driver_pin = netlist.driver[current]
                driver_master, driver_connections = netlist.cells[driver_name]
                inputs = [driver_connections[variable] for variable in
                          re.findall(r"[A-Za-z_]\w*", self.library[driver_master]["outputs"][driver_pin])]
                pending = [input_net for input_net in inputs if self.needs_definition(tag, input_net)]
                if not expanded and pending:
                    stack.append((current, True))
                    stack.extend((input_net, False) for input_net in pending)
                    continue
                term = smt_term(self.library[driver_master]["outputs"][driver_pin],
                                lambda variable: self.symbol(tag, driver_connections[variable]))
                self.send(f"(define-fun |{current_key}| () Bool {term})")
                self.defined.add(current_key)
        return f"|{key}|"

    def needs_definition(self, tag, net):
        if net in ("const0", "const1"):
            return False
        netlist = self.netlists[tag]
        name, _ = netlist.driver[net]
        if name == "port" or is_source(self.library[netlist.cells[name][0]]):
            return False
        return f"{tag}:{net}" not in self.defined

    def declare(self, name):
        if name not in self.defined:
            self.send(f"(declare-const |{name}| Bool)")
            self.defined.add(name)
        return f"|{name}|"

    def equal(self, first, second, complement=False):
        """'unsat' where the two terms are equal (or complements) under every input, else 'sat' or 'unknown'"""
        relation = "=" if complement else "xor"
        self.send(f"(push 1) (assert ({relation} {first} {second})) (check-sat) (pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        self.checks[answer] += 1
        return answer


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--synthesized", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en"])
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--changed", required=True,
                        help="start of the names of the changed unit's registers, such as u_decoder.")
    parser.add_argument("--timeout-ms", type=int, default=20000)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    routed = Netlist(arguments.routed, library)
    synthesized = Netlist(arguments.synthesized, library)
    routed_values = simulate(routed, library, set(arguments.hold))
    new_values = simulate(synthesized, library, set(arguments.hold))

    # Endpoints whose values differ
    routed_ends = endpoints(routed, library)
    new_ends = endpoints(synthesized, library)
    missing = sorted(set(new_ends) - set(routed_ends))
    if missing:
        raise SystemExit(f"{len(missing)} endpoints of the new netlist are not in the routed one, such as {missing[:5]}")
    # Only logic that reads the changed unit's registers can change
    def reader(netlist):
        memo = {}

        def reads(net):
            if net in memo:
                return memo[net]
            memo[net] = False
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "port":
                return False
            master, connections = netlist.cells[driver[0]]
            cell = library[master]
            if is_source(cell):
                memo[net] = driver[0].startswith(arguments.changed)
                return memo[net]
            stack = [net]
            while stack:
                current = stack[-1]
                name, _ = netlist.driver[current]
                master, connections = netlist.cells[name]
                inputs = [input_net for pin, input_net in connections.items() if pin in library[master]["inputs"]]
                unknown = [input_net for input_net in inputs if input_net not in memo]
                if unknown:
                    for input_net in unknown:
                        driver = netlist.driver.get(input_net)
                        if driver is None or driver[0] == "port":
                            memo[input_net] = False
                        elif is_source(library[netlist.cells[driver[0]][0]]):
                            memo[input_net] = driver[0].startswith(arguments.changed)
                        else:
                            memo[input_net] = None
                            stack.append(input_net)
                    continue
                memo[current] = any(memo[input_net] for input_net in inputs)
                stack.pop()
            return memo[net]
        return reads

    routed_reads = reader(routed)
    new_reads = reader(synthesized)
    candidates = sorted(end for end, net in new_ends.items() if new_reads(net) or routed_reads(routed_ends[end]))
    solver = Solver({"routed": routed, "new": synthesized}, library, set(arguments.hold), arguments.timeout_ms)
    changed = []
    proofs = collections.Counter()
    for end in candidates:
        new_net_name = new_ends[end]
        routed_net_name = routed_ends[end]
        if not np.array_equal(new_values[new_net_name], routed_values[routed_net_name]):
            # The solver must agree with the simulation, or its terms are wrong
            answer = solver.equal(solver.symbol("new", new_net_name), solver.symbol("routed", routed_net_name))
            if answer != "sat":
                raise SystemExit(f"the solver answers {answer} for {end}, which differs in simulation")
            changed.append(end)
            proofs["simulation"] += 1
            continue
        answer = solver.equal(solver.symbol("new", new_net_name), solver.symbol("routed", routed_net_name))
        proofs[answer] += 1
        if answer != "unsat":
            changed.append(end)

    # Routed nets by their values, preferring register outputs, then nets that no buffer drives
    def rank(net):
        name, pin = routed.driver.get(net, ("port", net))
        if name == "port":
            return 0
        master = routed.cells[name][0]
        if library[master]["sequential"]:
            return 0
        return 2 if BUFFER.match(master) else 1

    by_value = {}
    for net in sorted(routed_values, key=lambda net: (rank(net), net)):
        if net.startswith("const") or net not in routed.driver:
            continue
        by_value.setdefault(routed_values[net].tobytes(), net)
    constant_nets = {}
    for name, (master, connections) in routed.cells.items():
        if master.startswith("TIE"):
            for pin, net in connections.items():
                constant_nets.setdefault(master[:5], net)

    added_cells = []
    added_nets = []
    resolved = {}
    counter = collections.Counter()

    def new_net():
        counter["net"] += 1
        name = f"{arguments.prefix}net_{counter['net']}"
        added_nets.append(name)
        return name

    def resolve(net):
        if net in resolved:
            return resolved[net]
        value = new_values[net]
        driver = synthesized.driver.get(net)
        constant = np.array_equal(value, ZERO) or np.array_equal(value, ONE)
        if driver is None:
            raise SystemExit(f"net {net} of the new netlist has no driver")
        driver_master = synthesized.cells[driver[0]][0] if driver[0] != "port" else ""
        if net in ("const0", "const1"):
            resolved[net] = constant_nets["TIEHI" if net == "const1" else "TIELO"]
            return resolved[net]
        if not constant or driver_master.startswith("TIE"):
            match = by_value.get(value.tobytes())
            if match is not None and solver.equal(solver.symbol("new", net), solver.symbol("routed", match)) == "unsat":
                resolved[net] = match
                return match
            complement = by_value.get((~value).tobytes())
            if complement is not None and not constant and solver.equal(
                    solver.symbol("new", net), solver.symbol("routed", complement), complement=True) == "unsat":
                output = new_net()
                counter["cell"] += 1
                added_cells.append((f"{arguments.prefix}cell_{counter['cell']}", INVERTER,
                                    {"A": complement, "Y": output}))
                resolved[net] = output
                return output
        if driver[0] == "port":
            raise SystemExit(f"input {net} has no match in the routed netlist")
        master, connections = synthesized.cells[driver[0]]
        cell = library[master]
        if is_source(cell):
            raise SystemExit(f"the change needs register or macro output {driver[0]}/{driver[1]}, which has no match")
        outputs = {pin: new_net() for pin in connections if pin in cell["outputs"]}
        for pin, output in outputs.items():
            resolved[connections[pin]] = output
        counter["cell"] += 1
        name = f"{arguments.prefix}cell_{counter['cell']}"
        pins = dict(outputs)
        for pin, input_net in connections.items():
            if pin in cell["inputs"]:
                pins[pin] = resolve(input_net)
        added_cells.append((name, master, pins))
        return resolved[net]

    # Each changed endpoint is rewired ahead of the buffers that serve it alone, so that its delay cells stay
    rewires = []
    for end in changed:
        target = resolve(new_ends[end])
        if end.startswith("port:"):
            raise SystemExit(f"output {end} changes, which this ECO does not rewire")
        name, pin = end.split("/", 1)
        net = routed.cells[name][1][pin]
        while True:
            driver = routed.driver.get(net)
            if driver is None or driver[0] == "port" or len(routed.loads[net]) != 1:
                break
            master, connections = routed.cells[driver[0]]
            if not BUFFER.match(master):
                break
            name, pin = driver[0], "A"
            net = connections["A"]
        if net != target:
            rewires.append((name, pin, net, target))

    # Cells left without loads, swept back from the nets that lost one
    loads = collections.defaultdict(set, {net: set(users) for net, users in routed.loads.items()})
    for name, master, pins in added_cells:
        for pin, net in pins.items():
            if pin in library[master]["inputs"]:
                loads[net].add((name, pin))
    for name, pin, old, new in rewires:
        loads[old].discard((name, pin))
        loads[new].add((name, pin))
    removed = set()
    pending = [old for _, _, old, _ in rewires]
    while pending:
        net = pending.pop()
        if loads.get(net) or net not in routed.driver:
            continue
        name = routed.driver[net][0]
        if name == "port" or name in removed:
            continue
        master, connections = routed.cells[name]
        cell = library[master]
        if is_source(cell) or master.startswith("TIE"):
            continue
        if any(loads.get(connections[pin]) for pin in connections if pin in cell["outputs"]):
            continue
        removed.add(name)
        for pin, input_net in connections.items():
            if pin in cell["inputs"]:
                loads[input_net].discard((name, pin))
                pending.append(input_net)

    # The patch as Tcl lists, and a report
    with open(arguments.tcl, "w") as stream:
        stream.write("# Written by scripts/eco_cone.py\n")
        stream.write("set eco_new_nets {" + " ".join(added_nets) + "}\n")
        stream.write("set eco_new_cells {\n")
        for name, master, pins in added_cells:
            stream.write(f"  {{{name} {master} {{{' '.join(f'{pin} {{{net}}}' for pin, net in pins.items())}}}}}\n")
        stream.write("}\nset eco_rewires {\n")
        for name, pin, old, new in rewires:
            stream.write(f"  {{{{{name}}} {pin} {{{old}}} {{{new}}}}}\n")
        stream.write("}\nset eco_removed_cells {\n")
        for name in sorted(removed):
            stream.write(f"  {{{name}}}\n")
        stream.write("}\n")
    masters = collections.Counter(master for _, master, _ in added_cells)
    report = {
        "changed_endpoints": changed,
        "cells_added": len(added_cells),
        "cells_removed": len(removed),
        "nets_added": len(added_nets),
        "pins_rewired": len(rewires),
        "added_by_master": dict(sorted(masters.items())),
        "removed_by_master": dict(sorted(collections.Counter(routed.cells[name][0] for name in removed).items())),
        "matched_nets": sum(1 for net in resolved if not resolved[net].startswith(arguments.prefix)),
        "endpoints_read_changed_unit": len(candidates),
        "endpoint_verdicts": dict(proofs),
        "solver_answers": dict(solver.checks),
    }
    json.dump(report, open(arguments.report, "w"), indent=1)
    print(f"ECO cone: {len(candidates)} endpoints read {arguments.changed}*, {proofs['simulation']} differ in "
          f"simulation, {proofs['unsat']} proved equal, {proofs['sat']} proved different, "
          f"{proofs['unknown']} undecided (taken as changed)")
    print(f"ECO cone: {len(changed)} endpoints change, {len(added_cells)} cells added, {len(removed)} removed, "
          f"{len(rewires)} pins rewired, {report['matched_nets']} nets of the new netlist matched")


if __name__ == "__main__":
    sys.exit(main())
