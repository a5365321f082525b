#!/usr/bin/env python3
"""Leakage of a final layout at SS and TT, by class of cell and by threshold flavour."""

import argparse
import gzip
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_count  # noqa: E402

CORNERS = ["SS", "TT"]

# Classes of scripts/cell_count.py, gathered
GROUPS = [
    ("Registers (scan flops)", ["registers"]),
    ("Clock gates", ["clock_gates"]),
    ("Clock tree", ["clock_tree"]),
    ("Hold cells", ["hold"]),
    ("Repair buffers", ["repair_core_reset", "repair_register_reset", "repair_scan_enable", "repair_wide",
                        "repair_data", "repair_ports"]),
    ("Other logic", ["logic", "ties", "flop_inverters", "scan_enable_tree", "port_buffers"]),
    ("Macros (typical view, estimate)", ["macros"]),
]
FLAVOURS = [("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"), ("SLVT", "_ASAP7_75t_SL")]

CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)')
LEAKAGE = re.compile(r"^\s*(cell_leakage_power\s*:|leakage_power\s*\()")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def cells_with_leakage(paths):
    found = set()
    for path in paths:
        if not os.path.isfile(path):
            fail(f"Liberty {path} is missing")
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as library:
            for line in library:
                match = CELL.match(line)
                if match:
                    cell = match.group(1)
                elif cell and LEAKAGE.match(line):
                    found.add(cell)
    return found


def run_timer(corner, netlist, output):
    report = os.path.join(output, f"{corner.lower()}.txt")
    log = os.path.join(output, f"{corner.lower()}.log")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, LEAKAGE_CORNER=corner, LEAKAGE_NETLIST=netlist, LEAKAGE_REPORT=report)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "leakage.tcl")
    with open(log, "w") as log_file:
        try:
            timer = subprocess.Popen(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                     env=environment, stdout=log_file, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"the timer could not start: {error}")
    return timer, report, log


def read_report(corner, report, log):
    if not os.path.isfile(report):
        errors = [line.strip() for line in open(log) if line.startswith("Error")]
        fail(f"the timer wrote no leakage at {corner}: {'; '.join(errors) or 'see ' + log}")
    libraries, instances, complete = [], {}, False
    for number, line in enumerate(open(report), 1):
        words = line.split()
        if words[:1] == ["liberty"] and len(words) == 2:
            libraries.append(words[1])
        elif words[:1] == ["instance"] and len(words) == 4:
            try:
                instances[words[1]] = (words[2], float(words[3]))
            except ValueError:
                fail(f"{report}:{number}: leakage '{words[3]}' is not a number")
        elif words == ["end"]:
            complete = True
        else:
            fail(f"{report}:{number}: line not understood: {line.strip()}")
    if not complete:
        fail(f"{report} stops before its end line, so the timer did not finish at {corner}")
    return libraries, instances


def flavour_of(master):
    for name, suffix in FLAVOURS:
        if master.endswith(suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-dir", required=True, help="folder of the final layout (final.v, final.def)")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    netlist = os.path.join(arguments.flow_dir, "final.v")
    layout = os.path.join(arguments.flow_dir, "final.def")
    for path in (netlist, layout):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(arguments.output, exist_ok=True)

    # Both corners time side by side while the layout's cells are classed
    timers = {corner: run_timer(corner, os.path.abspath(netlist), arguments.output) for corner in CORNERS}
    labels, components = cell_count.classify(layout, arguments.platform)[:2]
    for corner, (timer, _, _) in timers.items():
        timer.wait()

    figures = {}
    for corner, (timer, report, log) in timers.items():
        libraries, instances = read_report(corner, report, log)
        if timer.returncode != 0:
            fail(f"the timer stopped with exit status {timer.returncode} at {corner}, see {log}")
        with_leakage = cells_with_leakage(libraries)
        for instance, (master, _) in instances.items():
            if master not in with_leakage:
                fail(f"{master} ({instance}) has no leakage figure in the {corner} Liberty")
        missing = set(labels) - set(instances)
        if missing:
            fail(f"{len(missing)} cells of {layout} are not in {netlist} at {corner}, such as {sorted(missing)[0]}")
        figures[corner] = instances

    # Sums in microwatts
    group_of = {label: title for title, members in GROUPS for label in members}
    by_group = defaultdict(lambda: defaultdict(float))
    by_flavour = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    flavour_counts = defaultdict(int)
    totals = defaultdict(float)
    for instance, (master, _) in figures["SS"].items():
        if instance not in labels:
            fail(f"{instance} of {netlist} is not a classed cell of {layout}")
        label = labels[instance]
        if label not in group_of:
            fail(f"class {label} of {instance} belongs to no group")
        flavour = "Macros" if label == "macros" else flavour_of(master)
        if flavour is None:
            fail(f"{master} ({instance}) is of no threshold flavour")
        counts[group_of[label]] += 1
        flavour_counts[flavour] += 1
        for corner in CORNERS:
            value = figures[corner][instance][1] * 1e6
            by_group[group_of[label]][corner] += value
            by_flavour[flavour][corner] += value
            totals[corner] += value
    physical = sum(1 for master in components.values() if cell_count.PHYSICAL.match(master))

    lines = [f"Leakage of {netlist}, in uW", ""]
    tables = [("Class", [title for title, _ in GROUPS], counts, by_group),
              ("Flavour", [name for name, _ in FLAVOURS] + ["Macros"], flavour_counts, by_flavour)]
    for title, rows, row_counts, sums in tables:
        lines.append(f"{title:<34}{'Cells':>8}{'SS':>11}{'TT':>11}{'SS/TT':>8}")
        for row in rows:
            ss, tt = sums[row]["SS"], sums[row]["TT"]
            ratio = f"{ss / tt:8.1f}" if tt else f"{'-':>8}"
            lines.append(f"{row:<34}{row_counts[row]:>8,}{ss:>11.1f}{tt:>11.1f}{ratio}")
        lines.append(f"{'Total':<34}{sum(row_counts.values()):>8,}{totals['SS']:>11.1f}{totals['TT']:>11.1f}"
                     f"{totals['SS'] / totals['TT']:>8.1f}")
        lines.append("")
    lines.append(f"Not counted: {physical:,} tap, fill and decap cells of the DEF, which are not in the netlist "
                 "and have no Liberty view.")
    lines.append("The macros' figure is the same at both corners, from their single typical view.")
    lines.append("Leakage that depends on the cell's state is weighted by the timer's default signal probabilities, "
                 "not by a workload.")
    text = "\n".join(lines)
    with open(os.path.join(arguments.output, "leakage.txt"), "w") as result:
        result.write(text + "\n")
    print(text)


if __name__ == "__main__":
    main()
