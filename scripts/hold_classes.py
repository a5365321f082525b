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


def path_of(check, hold_names):
    points = check["source_path"]
    arrival_in, delays = {}, {}
    for point in points:
        instance = point.get("instance", "")
        if instance in hold_names:
            if point["pin"].endswith("/A"):
                arrival_in[instance] = point["arrival"]
            elif instance in arrival_in:
                delays[instance] = point["arrival"] - arrival_in[instance]
    launch = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else None
    capture = check["target_clock_path"][-1]["arrival"] if check.get("target_clock_path") else None
    return {
        "endpoint": check["endpoint"],
        "hold_cells": set(arrival_in),
        "delays": delays,
        "slack": check["slack"],
        "without": check["slack"] - sum(delays.values()),
        "start": check["startpoint"],
        "start_cell": points[0].get("cell", ""),
        "end_cell": points[-1].get("cell", ""),
        "launch": launch,
        "capture": capture,
        "launch_gate": gate_of(check.get("source_clock_path", [])),
        "capture_gate": gate_of(check.get("target_clock_path", [])),
    }


def read_paths(path, hold_names):
    try:
        checks = json.load(open(path))["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL: {path}: {error}")
    paths = {}
    for check in checks:
        found = path_of(check, hold_names)
        paths[found["endpoint"]] = found
    if not paths:
        sys.exit(f"FAIL: {path} holds no path")
    return paths


def read_side_paths(path, hold_names):
    """The worst path through each side cell, from one JSON document a cell."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL: {path}: {error}")
    decoder = json.JSONDecoder()
    paths, position = [], 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            return paths
        try:
            document, position = decoder.raw_decode(text, position)
            checks = document["checks"]
        except (ValueError, KeyError) as error:
            sys.exit(f"FAIL: {path}: {error}")
        paths.extend(path_of(check, hold_names) for check in checks)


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
    parser.add_argument("folder", help="the folder that hold_chains.tcl wrote, with cells.txt, MODE_CORNER.json, "
                        "MODE_CORNER_side.json and hold_margin.txt")
    parser.add_argument("--groups", type=int, default=12, help="list so many register groups by hold cells")
    arguments = parser.parse_args()

    folder = arguments.folder
    cells = read_cells(f"{folder}/cells.txt")
    paths = {(mode, corner): read_paths(f"{folder}/{mode}_{corner}.json", cells)
             for mode in MODES for corner in CORNERS}
    try:
        margin = float(open(f"{folder}/hold_margin.txt").read()) * 1e-12
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL: {folder}/hold_margin.txt: {error}")

    # Endpoints whose worst hold path, in any mode and at either corner, runs through each hold cell
    served_by = defaultdict(set)
    for found in paths.values():
        for endpoint, path in found.items():
            for name in path["hold_cells"]:
                served_by[name].add(endpoint)
    on_worst = set(served_by)

    # Each endpoint's tightest mode and corner, by its slack without the hold cells on its worst path
    needed = {}
    for endpoint in set().union(*(set(found) for found in paths.values())):
        choices = [(paths[key][endpoint]["without"], key) for key in paths if endpoint in paths[key]]
        needed[endpoint] = min(choices)

    # A side cell goes with the worst path through itself, in the mode and at the corner where that path's slack
    # without the cell is lowest
    side = {}
    for key in paths:
        for path in read_side_paths(f"{folder}/{key[0]}_{key[1]}_side.json", cells):
            for name in path["hold_cells"] - on_worst:
                own = path["slack"] - path["delays"].get(name, 0.0)
                if name not in side or own < side[name][0]:
                    side[name] = (own, key, path)

    rows = defaultdict(lambda: {"cells": 0, "endpoints": set(), "needed": Counter(), "launch": [], "capture": []})
    side_rows = defaultdict(Counter)
    groups = Counter()
    unserved = 0
    for name in cells:
        served = served_by[name]
        if served:
            endpoint = min(served, key=lambda end: needed[end][0])
            mode, corner = needed[endpoint][1]
            path = paths[("func", "fast")].get(endpoint) or paths[needed[endpoint][1]][endpoint]
        elif name in side:
            own, (mode, corner), path = side[name]
            endpoint = path["endpoint"]
        else:
            unserved += 1
            continue
        label = classify(endpoint, path)
        row = rows[label]
        row["cells"] += 1
        row["needed"][f"{mode} {corner}"] += 1
        if endpoint not in row["endpoints"]:
            arrivals = paths[("func", "fast")].get(endpoint, path)
            row["endpoints"].add(endpoint)
            row["launch"].append(arrivals["launch"])
            row["capture"].append(arrivals["capture"])
        groups[(label, register_group(endpoint))] += 1
        if not served:
            slack_bin = "short" if own < 0 else "margin" if own < margin else "spare"
            side_rows[label]["cells"] += 1
            side_rows[label][slack_bin] += 1
            if slack_bin == "spare" and path["hold_cells"] & on_worst:
                side_rows[label]["shared"] += 1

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
    print(f"Hold cells on no hold path: {unserved}")

    # Side cells pad a branch of an endpoint whose worst path runs through another hold cell
    limit = f"{margin * 1e12:g} ps"
    print("\nSide cells, off their endpoint's worst path, by the slack of the worst path through each without it")
    print(f"{'Class':<31}{'Cells':>7}{'Under 0':>9}{'Under ' + limit:>13}{'Over ' + limit:>12}"
          "  Over, through a worst path's cell")
    for key, title in CLASSES:
        row = side_rows[key]
        print(f"{title:<31}{row['cells']:>7,}{row['short']:>9,}{row['margin']:>13,}{row['spare']:>12,}"
              f"  {row['shared']:,}")
    print(f"{'Total':<31}{len(side):>7,}")

    spare = sorted(((own, name) for name, (own, _, _) in side.items() if own >= margin), reverse=True)
    print("\nSide cells that keep the margin without them, most slack first: cell, slack ps, endpoint, start")
    for own, name in spare[:arguments.groups]:
        path = side[name][2]
        print(f"  {name:<16}{own * 1e12:>7.1f}  {path['endpoint']}  {path['start']}")

    print(f"\nRegister groups with the most hold cells: class, group, cells")
    for (label, group), count in groups.most_common(arguments.groups):
        print(f"  {label:<7}{group:<70}{count:>6,}")


if __name__ == "__main__":
    main()
