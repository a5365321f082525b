#!/usr/bin/env python3
"""Sorts the hold cells of a layout by the endpoint that each serves, from the paths that hold_chains.tcl wrote."""

import argparse
import json
import re
import statistics
import sys
from collections import Counter, defaultdict

CLASSES = [
    ("port", "Port inputs"),
    ("shift", "Scan shift"),
    ("macro", "Macro pins"),
    ("gated", "Gated capture, ungated launch"),
    ("rest", "The rest"),
]
MODES = ("func", "shift")
CORNERS = ("fast", "slow")
MACRO = re.compile(r"^fakeram")
CLOCK_GATE = re.compile(r"^ICG")


def read_cells(path):
    cells = {}
    with open(path) as listing:
        for line in listing:
            words = line.rstrip("\n").split("\t")
            if len(words) < 5:
                sys.exit(f"FAIL: unparsed line in {path}: {line.strip()}")
            cells[words[0]] = (words[1], words[2], words[3], words[4:])
    if not cells:
        sys.exit(f"FAIL: {path} lists no hold cell")
    return cells


def gate_of(clock_path):
    gates = [point["instance"] for point in clock_path if CLOCK_GATE.match(point.get("cell", ""))]
    return gates[-1] if gates else None


def read_paths(path, hold_names):
    try:
        checks = json.load(open(path))["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL: {path}: {error}")
    paths = {}
    for check in checks:
        points = check["source_path"]
        inside, arrival_in = 0.0, {}
        for point in points:
            instance = point.get("instance", "")
            if instance in hold_names:
                if point["pin"].endswith("/A"):
                    arrival_in[instance] = point["arrival"]
                elif instance in arrival_in:
                    inside += point["arrival"] - arrival_in[instance]
        launch = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else None
        capture = check["target_clock_path"][-1]["arrival"] if check.get("target_clock_path") else None
        paths[check["endpoint"]] = {
            "hold_cells": set(arrival_in),
            "slack": check["slack"],
            "without": check["slack"] - inside,
            "start": check["startpoint"],
            "start_cell": points[0].get("cell", ""),
            "end_cell": points[-1].get("cell", ""),
            "launch": launch,
            "capture": capture,
            "launch_gate": gate_of(check.get("source_clock_path", [])),
            "capture_gate": gate_of(check.get("target_clock_path", [])),
        }
    if not paths:
        sys.exit(f"FAIL: {path} holds no path")
    return paths


def classify(endpoint, path):
    if "/" not in path["start"]:
        return "port"
    if endpoint.endswith("/SI"):
        return "shift"
    if MACRO.match(path["end_cell"]) or MACRO.match(path["start_cell"]):
        return "macro"
    if path["capture_gate"] and not path["launch_gate"]:
        return "gated"
    return "rest"


def register_group(endpoint):
    """The register's name without indices and bit numbers, to group the endpoints of one structure."""
    name = endpoint.rsplit("/", 1)[0]
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def picoseconds(values):
    values = [value for value in values if value is not None]
    return f"{statistics.median(values) * 1e12:.1f}" if values else "n/a"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the folder that hold_chains.tcl wrote, with cells.txt and MODE_CORNER.json")
    parser.add_argument("--groups", type=int, default=12, help="list so many register groups by hold cells")
    arguments = parser.parse_args()

    cells = read_cells(f"{arguments.folder}/cells.txt")
    paths = {(mode, corner): read_paths(f"{arguments.folder}/{mode}_{corner}.json", cells)
             for mode in MODES for corner in CORNERS}

    # Endpoints whose worst hold path, in any mode and at either corner, runs through each hold cell
    served_by = defaultdict(set)
    for found in paths.values():
        for endpoint, path in found.items():
            for name in path["hold_cells"]:
                served_by[name].add(endpoint)

    # Each endpoint's tightest mode and corner, by its slack without the hold cells on its worst path
    needed = {}
    for endpoint in set().union(*(set(found) for found in paths.values())):
        choices = [(paths[key][endpoint]["without"], key) for key in paths if endpoint in paths[key]]
        needed[endpoint] = min(choices)

    rows = defaultdict(lambda: {"cells": 0, "endpoints": set(), "needed": Counter(), "launch": [], "capture": []})
    groups = Counter()
    unserved = 0
    for name in cells:
        served = served_by[name]
        if not served:
            unserved += 1
            continue
        endpoint = min(served, key=lambda end: needed[end][0])
        mode, corner = needed[endpoint][1]
        path = paths[("func", "fast")].get(endpoint) or paths[needed[endpoint][1]][endpoint]
        label = classify(endpoint, path)
        row = rows[label]
        row["cells"] += 1
        row["needed"][f"{mode} {corner}"] += 1
        if endpoint not in row["endpoints"]:
            row["endpoints"].add(endpoint)
            row["launch"].append(path["launch"])
            row["capture"].append(path["capture"])
        groups[(label, register_group(endpoint))] += 1

    print("Hold cells by the endpoint that each serves; clock arrivals at FF in functional mode, medians over "
          "endpoints")
    header = f"{'Class':<31}{'Cells':>7}{'Ends':>7}{'Launch ps':>11}{'Capture ps':>12}  Needed by"
    print(header)
    for key, title in CLASSES:
        row = rows[key]
        needed_by = ", ".join(f"{what} {count}" for what, count in row["needed"].most_common())
        print(f"{title:<31}{row['cells']:>7,}{len(row['endpoints']):>7,}{picoseconds(row['launch']):>11}"
              f"{picoseconds(row['capture']):>12}  {needed_by}")
    total = sum(row["cells"] for row in rows.values())
    print(f"{'Total':<31}{total:>7,}")
    if unserved:
        print(f"Hold cells on no hold path: {unserved}")

    print(f"\nRegister groups with the most hold cells: class, group, cells")
    for (label, group), count in groups.most_common(arguments.groups):
        print(f"  {label:<7}{group:<70}{count:>6,}")


if __name__ == "__main__":
    main()
