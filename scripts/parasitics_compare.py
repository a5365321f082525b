#!/usr/bin/env python3
"""Correlates the flow's extracted parasitics with the sign-off's, net by net and path by path."""

import argparse
import math
import re
import sys
from collections import defaultdict

import numpy

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CUT_LAYERS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]

# Nets under this resistance are mostly pin stubs, whose ratios say little about the wire
RESISTANCE_FLOOR = 10.0

# A net counts toward a layer when this share of its length lies on it
LAYER_SHARE = 0.8

SPEF_UNITS = {"C_UNIT": {"PF": 1e3, "FF": 1.0}, "R_UNIT": {"OHM": 1.0, "KOHM": 1e3}}


class ParseError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# SPEF

def read_spef(path):
    scale = {}
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            try:
                if key in ("*C_UNIT", "*R_UNIT"):
                    unit = key[1:]
                    scale[unit] = float(words[1]) * SPEF_UNITS[unit][words[2].upper()]
                elif key == "*NAME_MAP":
                    section = "names"
                elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = "ports"
                elif key == "*D_NET":
                    if net is not None:
                        raise ParseError("a net starts before the last one ended")
                    if len(scale) != 2:
                        raise ParseError("units are missing before the first net")
                    name = plain(names.get(words[1], words[1]))
                    net = {"total": float(words[2]) * scale["C_UNIT"], "ground": 0.0, "coupling": 0.0,
                           "resistance": 0.0}
                    nets[name] = net
                    section = "net"
                elif key in ("*CONN", "*CAP", "*RES") and net is not None:
                    section = key
                elif key == "*END":
                    if net is None:
                        raise ParseError("*END outside a net")
                    net = None
                    section = None
                elif section == "names":
                    if len(words) != 2 or not key.startswith("*"):
                        raise ParseError("bad name map line")
                    names[key] = words[1]
                elif section == "ports":
                    if len(words) < 2 or words[1] not in ("I", "O", "B"):
                        raise ParseError("bad port line")
                elif section == "*CONN":
                    if key not in ("*P", "*I", "*N", "*C", "*L", "*S", "*D"):
                        raise ParseError("bad connection line")
                elif section == "*CAP":
                    if len(words) == 3:
                        net["ground"] += float(words[2]) * scale["C_UNIT"]
                    elif len(words) == 4:
                        net["coupling"] += float(words[3]) * scale["C_UNIT"]
                    else:
                        raise ParseError("bad capacitance line")
                elif section == "*RES":
                    if len(words) != 4:
                        raise ParseError("bad resistance line")
                    net["resistance"] += float(words[3]) * scale["R_UNIT"]
                elif key.startswith("*") and section is None:
                    continue
                else:
                    raise ParseError("line outside any section")
            except (ParseError, ValueError, IndexError, KeyError) as fault:
                raise ParseError(f"{path}:{number}: {fault}: {line.strip()[:120]}") from None
    if net is not None:
        raise ParseError(f"{path}: the file ends inside a net, so it is cut short")
    if not nets:
        raise ParseError(f"{path}: no nets")
    return nets


# DEF wires

def def_statements(path, section):
    inside = False
    text = []
    with open(path) as layout:
        for line in layout:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                if text and "".join(text).strip():
                    raise ParseError(f"{path}: {section} ends inside a statement")
                return
            text.append(line)
            if line.rstrip().endswith(";"):
                yield " ".join(text)
                text = []
    raise ParseError(f"{path}: no complete {section} section")


def via_cuts(path):
    cuts = {}
    for statement in def_statements(path, "VIAS"):
        words = statement.replace("(", " ").replace(")", " ").split()
        layers = [word for word in words if re.fullmatch(r"V\d", word)]
        if not layers:
            raise ParseError(f"{path}: via without a cut layer: {statement[:80]}")
        cuts[words[1]] = layers[0]
    return cuts


def via_layer(name, cuts):
    if name in cuts:
        return cuts[name]
    match = re.fullmatch(r"VIA(\d)(\d)\w*", name, re.IGNORECASE) or re.fullmatch(r"via(\d)_(\d)\w*", name)
    if not match:
        raise ParseError(f"via {name} has no known cut layer")
    return "V" + match.group(1)


def read_def_wires(path):
    cuts = via_cuts(path)
    units = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                break
    if units is None:
        raise ParseError(f"{path}: no UNITS DISTANCE")
    wires = {}
    for statement in def_statements(path, "NETS"):
        words = statement.replace(";", " ").split()
        if words[0] != "-":
            raise ParseError(f"{path}: bad net statement: {statement[:80]}")
        name = plain(words[1])
        lengths = defaultdict(float)
        vias = defaultdict(int)
        clock = "USE CLOCK" in statement
        layer = None
        last = None
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer = words[index + 1]
                if layer not in ROUTING_LAYERS:
                    raise ParseError(f"{path}: net {name} on unknown layer {layer}")
                last = None
                index += 2
                while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                    index += 1 if words[index] == "TAPER" else 2
                continue
            if word == "(" and layer is not None:
                x, y = words[index + 1], words[index + 2]
                close = words.index(")", index)
                x = last[0] if x == "*" else float(x) / units
                y = last[1] if y == "*" else float(y) / units
                if last is not None:
                    lengths[layer] += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
                index = close + 1
                continue
            if word == "RECT":
                index = words.index(")", index) + 1
                continue
            if word == "VIRTUAL":
                index = words.index(")", index) + 1
                last = None
                continue
            if word == "+":
                layer = None
                index += 1
                continue
            if layer is not None and last is not None:
                vias[via_layer(word, cuts)] += 1
                index += 1
                continue
            index += 1
        wires[name] = {"lengths": dict(lengths), "vias": dict(vias), "clock": clock}
    if not wires:
        raise ParseError(f"{path}: no nets")
    return wires


# Statistics

def quantile(values, share):
    ordered = sorted(values)
    if not ordered:
        return math.nan
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = math.ceil(position)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def ratio_row(label, pairs):
    ratios = [flow / reference for flow, reference in pairs if reference > 0]
    if not ratios:
        return f"| {label:<28} | {0:>6} | {'-':>6} | {'-':>6} | {'-':>6} |"
    return (f"| {label:<28} | {len(ratios):>6} | {quantile(ratios, 0.1):6.3f} | {quantile(ratios, 0.5):6.3f} | "
            f"{quantile(ratios, 0.9):6.3f} |")


def compare(flow, reference, wires):
    missing = sorted(set(reference) - set(flow))
    common = sorted(set(reference) & set(flow))
    lines = [f"Nets: {len(reference)} in the reference, {len(flow)} in the flow's, {len(common)} in both, "
             f"{len(missing)} missing from the flow's"]
    lines.append("")
    lines.append("| Nets                         | Count  | P10    | Median | P90    |")
    lines.append("|------------------------------|--------|--------|--------|--------|")
    selections = [("all", common),
                  (f"over {RESISTANCE_FLOOR:g} ohm", [n for n in common if reference[n]["resistance"] > RESISTANCE_FLOOR])]
    if wires is not None:
        for layer in ROUTING_LAYERS[1:8]:
            chosen = []
            for name in selections[1][1]:
                lengths = wires.get(name, {}).get("lengths", {})
                total = sum(lengths.values())
                if total > 0 and lengths.get(layer, 0.0) >= LAYER_SHARE * total:
                    chosen.append(name)
            selections.append((f"over {RESISTANCE_FLOOR:g} ohm, mostly {layer}", chosen))
    for quantity in ("total", "resistance"):
        lines.append(f"| {'capacitance' if quantity == 'total' else 'resistance':<28} |        |        |        |        |")
        for label, names in selections:
            lines.append(ratio_row(label, [(flow[n][quantity], reference[n][quantity]) for n in names]))
    return lines


# Fit of the estimates

def fit(reference, wires):
    names = [n for n in reference if n in wires and sum(wires[n]["lengths"].values()) > 1.0]
    if len(names) < 100:
        raise ParseError(f"only {len(names)} routed nets in both inputs, too few to fit")
    columns = ROUTING_LAYERS + CUT_LAYERS
    matrix = numpy.array([[wires[n]["lengths"].get(c, 0.0) if c.startswith("M") else wires[n]["vias"].get(c, 0.0)
                           for c in columns] for n in names])
    results = {}
    # Resistance counts each via, capacitance only wire, since the estimates have no capacitance per via
    for quantity, kinds in (("resistance", ("M", "V")), ("total", ("M",))):
        used = [i for i, c in enumerate(columns) if matrix[:, i].sum() > 0 and c[0] in kinds]
        target = numpy.array([reference[n][quantity] for n in names])
        solution, *_ = numpy.linalg.lstsq(matrix[:, used], target, rcond=None)
        values = dict(zip([columns[i] for i in used], solution))
        predicted = matrix[:, used] @ solution
        ratios = [p / t for p, t in zip(predicted, target) if t > 0]
        results[quantity] = (values, quantile(ratios, 0.1), quantile(ratios, 0.5), quantile(ratios, 0.9))
    # Placement estimates count no vias, so the wire values of each kind take them in per micron
    mix = {}
    for kind in ("signal", "clock"):
        chosen = [n for n in names if wires[n]["clock"] == (kind == "clock")]
        if len(chosen) < 10:
            continue
        length = numpy.array([[sum(wires[n]["lengths"].values())] for n in chosen])
        mix[kind] = {q: numpy.linalg.lstsq(length, numpy.array([reference[n][q] for n in chosen]), rcond=None)[0][0]
                     for q in ("resistance", "total")}
    return results, mix, len(names)


def layer_ratios(extraction, reference, wires):
    ours, *_ = fit(extraction, wires)
    theirs, *_ = fit(reference, wires)
    lines = ["Per layer, fitted on routed lengths: this extraction over the reference",
             "",
             "| Layer | R ratio | C ratio |",
             "|-------|---------|---------|"]
    for layer in ROUTING_LAYERS[1:8]:
        if layer in theirs["resistance"][0] and layer in theirs["total"][0]:
            lines.append(f"| {layer:<5} | {ours['resistance'][0][layer] / theirs['resistance'][0][layer]:7.3f} | "
                         f"{ours['total'][0][layer] / theirs['total'][0][layer]:7.3f} |")
    for cut in CUT_LAYERS:
        if cut in theirs["resistance"][0] and cut in ours["resistance"][0]:
            lines.append(f"| {cut:<5} | {ours['resistance'][0][cut] / theirs['resistance'][0][cut]:7.3f} |       - |")
    return lines


def read_platform_rc(path):
    values = {}
    with open(path) as script:
        for line in script:
            match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not values:
        raise ParseError(f"{path}: no set_layer_rc lines")
    return values


# Path slacks, as written by parasitics_slacks.tcl

def read_slacks(path):
    slacks = defaultdict(dict)
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split()
            if not words or words[0] == "#":
                continue
            if len(words) != 4 or words[0] not in ("setup", "hold"):
                raise ParseError(f"{path}:{number}: bad slack line: {line.strip()}")
            check, label, endpoint, slack = words
            try:
                slacks[(check, label)][endpoint] = float(slack)
            except ValueError:
                raise ParseError(f"{path}:{number}: bad slack: {line.strip()}") from None
    if not slacks:
        raise ParseError(f"{path}: no slacks")
    return slacks


def slack_gaps(slacks, reference_label):
    lines = ["| Check | Parasitics     | Paths | Min    | P1     | P5     | Median |",
             "|-------|----------------|-------|--------|--------|--------|--------|"]
    for check in ("setup", "hold"):
        reference = slacks.get((check, reference_label))
        if not reference:
            raise ParseError(f"no {check} slacks with the reference parasitics")
        for (kind, label), values in sorted(slacks.items()):
            if kind != check or label == reference_label:
                continue
            if set(values) != set(reference):
                raise ParseError(f"{check} endpoints of {label} differ from the reference's")
            gaps = [reference[e] - values[e] for e in values]
            lines.append(f"| {check:<5} | {label:<14} | {len(gaps):>5} | {min(gaps):6.1f} | {quantile(gaps, 0.01):6.1f} | "
                         f"{quantile(gaps, 0.05):6.1f} | {quantile(gaps, 0.5):6.1f} |")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="sign-off SPEF")
    parser.add_argument("--spef", action="append", default=[], metavar="LABEL=FILE", help="SPEF to correlate")
    parser.add_argument("--def", dest="layout", help="routed DEF, for lengths by layer")
    parser.add_argument("--platform-rc", help="platform script of set_layer_rc lines, to fit the estimates against")
    parser.add_argument("--slacks", help="slack table of parasitics_slacks.tcl")
    parser.add_argument("--slack-reference", default="signoff")
    arguments = parser.parse_args()

    print("Generated by scripts/parasitics_compare.py")
    print()
    try:
        reference = read_spef(arguments.reference)
        wires = read_def_wires(arguments.layout) if arguments.layout else None
        for item in arguments.spef:
            label, _, path = item.partition("=")
            if not path:
                raise ParseError(f"--spef wants LABEL=FILE, not {item}")
            print(f"## {label}: {path} against {arguments.reference}")
            print()
            extraction = read_spef(path)
            print("\n".join(compare(extraction, reference, wires)))
            print()
            if wires is not None:
                print("\n".join(layer_ratios(extraction, reference, wires)))
                print()

        if arguments.platform_rc:
            if wires is None:
                raise ParseError("the fit needs --def")
            platform = read_platform_rc(arguments.platform_rc)
            results, mix, count = fit(reference, wires)
            print(f"## Fit of {count} nets of {arguments.reference} against lengths in {arguments.layout}")
            print()
            for quantity in ("resistance", "total"):
                _, low, middle, high = results[quantity]
                print(f"Fitted {'capacitance' if quantity == 'total' else 'resistance'} over measured: "
                      f"P10 {low:.3f}, median {middle:.3f}, P90 {high:.3f}")
            print()
            print("| Layer | Platform R (kohm/um) | Fitted R (kohm/um) | Platform C (fF/um) | Fitted C (fF/um) |")
            print("|-------|----------------------|--------------------|--------------------|------------------|")
            for layer in ROUTING_LAYERS[1:8]:
                if layer not in results["resistance"][0]:
                    continue
                old = platform.get(layer, (math.nan, math.nan))
                print(f"| {layer:<5} | {old[0]:20.4e} | {results['resistance'][0][layer] / 1e3:18.4e} | "
                      f"{old[1]:18.4e} | {results['total'][0][layer]:16.4e} |")
            for cut in CUT_LAYERS:
                if cut in results["resistance"][0]:
                    print(f"Fitted {cut}: {results['resistance'][0][cut]:.2f} ohm per via")
            print()
            print("# Fitted on the sign-off's extraction; generated by scripts/parasitics_compare.py")
            for layer in ROUTING_LAYERS[1:8]:
                if layer in results["resistance"][0]:
                    print(f"set_layer_rc -layer {layer} -resistance {results['resistance'][0][layer] / 1e3:.5e} "
                          f"-capacitance {results['total'][0][layer]:.5e}")
            for kind in ("signal", "clock"):
                if kind in mix:
                    print(f"set_wire_rc -{kind} -resistance {mix[kind]['resistance'] / 1e3:.5e} "
                          f"-capacitance {mix[kind]['total']:.5e}")
            print()

        if arguments.slacks:
            print(f"## Path slack, {arguments.slack_reference} minus each other extraction (ps), from {arguments.slacks}")
            print()
            print("\n".join(slack_gaps(read_slacks(arguments.slacks), arguments.slack_reference)))
    except (ParseError, OSError) as fault:
        print(f"FAIL: {fault}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
