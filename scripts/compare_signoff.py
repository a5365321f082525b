#!/usr/bin/env python3
"""Compares the worst slacks of fresh timing sessions on the hand-off views with the sign-off report's."""

import argparse
import hashlib
import json
import re
import sys

# The hand-off sessions read the netlist with the kit's Liberty, and the sign-off reads the database with its own
# corrected copy, so the slacks may differ by this much (ps)
TOLERANCE = 5.0
KIT_CORNERS = {"slow": "SS", "fast": "FF"}
WORST = re.compile(r"^Worst (setup|hold) slack: (-?[0-9.]+) ps, (.*)$")
UNCLOCKED = re.compile(r"^Unclocked registers: ([0-9]+)$")


def signoff_slack(report, check, mode, corner):
    items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}
    values = []
    for name in (f"{check}/{mode}/{corner}", f"output_{check}/{mode}/{corner}"):
        if name in items:
            values.append(float(items[name].split()[0]) * 1000.0)
    if not values:
        raise ValueError(f"the sign-off report has no item {check}/{mode}/{corner}")
    return min(values)


def session_slacks(path):
    found = {}
    for line in open(path):
        match = WORST.match(line.strip())
        if match:
            found[match.group(1)] = (float(match.group(2)), match.group(3))
        match = UNCLOCKED.match(line.strip())
        if match:
            found["unclocked"] = int(match.group(1))
    for check in ("setup", "hold"):
        if check not in found:
            raise ValueError(f"{path} gives no worst {check} slack")
    if "unclocked" not in found:
        raise ValueError(f"{path} gives no count of unclocked registers")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--def", dest="def_file", required=True, help="the hand-off DEF")
    parser.add_argument("--layout", help="the layout's DEF as the sign-off named it, where it read more than one")
    parser.add_argument("--session", action="append", required=True, metavar="MODE:CORNER:LOG")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        report = json.load(open(arguments.report))
        digest = hashlib.sha256(open(arguments.def_file, "rb").read()).hexdigest()
    except (OSError, ValueError) as fault:
        sys.exit(f"FAIL: not run: {fault}")

    faults = []
    signed = [value for name, value in report.get("inputs", {}).items()
              if (name == arguments.layout if arguments.layout else name.endswith("flow/final.def"))]
    if signed != [digest]:
        faults.append(f"the sign-off report judged another layout than {arguments.def_file}")

    lines = [f"Fresh sessions on the hand-off views against the sign-off report {arguments.report}",
             f"(verdict {report.get('verdict')}), worst slack in ps, tolerance {TOLERANCE} ps",
             "",
             f"{'Mode':6s} {'Corner':6s} {'Check':6s} {'Sign-off':>9s} {'Hand-off':>9s} {'Diff':>7s} {'Unclocked':>9s}  "
             "Worst path in the hand-off session"]
    for entry in arguments.session:
        mode, corner, log = entry.split(":", 2)
        try:
            found = session_slacks(log)
        except (OSError, ValueError) as fault:
            faults.append(f"{mode} {corner}: {fault}")
            continue
        for check in ("setup", "hold"):
            slack, path = found[check]
            try:
                reference = signoff_slack(report, check, mode, KIT_CORNERS[corner])
            except (KeyError, ValueError) as fault:
                faults.append(f"{mode} {corner} {check}: {fault}")
                continue
            difference = slack - reference
            lines.append(f"{mode:6s} {KIT_CORNERS[corner]:6s} {check:6s} {reference:+9.2f} {slack:+9.2f} "
                         f"{difference:+7.2f} {found['unclocked']:9d}  {path}")
            if abs(difference) > TOLERANCE:
                faults.append(f"{mode} {KIT_CORNERS[corner]} {check}: {slack:+.2f} ps against the sign-off's "
                              f"{reference:+.2f} ps")
        if found["unclocked"]:
            faults.append(f"{mode} {KIT_CORNERS[corner]}: {found['unclocked']} registers unclocked")
    lines += [f"FAIL: {fault}" for fault in faults]
    lines.append(f"Slack comparison: {len(faults)} faults")

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
