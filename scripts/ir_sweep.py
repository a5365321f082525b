#!/usr/bin/env python3
"""Static drop of the supply mesh at several bump pitches: one sign-off configuration a pitch, and their table."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")


# The project's configuration with its [power] sources replaced. An include cannot override the sources, so the
# pitch's configuration is a copy of the project's, which itself includes the locked limits.
def write_config(arguments):
    project = Path(arguments.config).read_text().splitlines()
    sources = [line for line in Path(arguments.sources).read_text().splitlines() if line.startswith("sources.")]
    if sorted(line.split("=")[0].strip() for line in sources) != [f"sources.{rail}" for rail in RAILS]:
        sys.exit(f"{arguments.sources} does not give sources for {', '.join(RAILS)}")

    lines = [f"# Written by scripts/ir_sweep.py from {arguments.config}, with the feed points of a "
             f"{arguments.pitch} um bump checkerboard"]
    section = None
    replaced = 0
    for line in project:
        header = re.match(r"^\s*\[+([^\]]+)\]+\s*$", line)
        if header:
            section = header.group(1).strip()
        if section == "power" and re.match(r"^\s*sources\.", line):
            if not replaced:
                while lines[-1].startswith("#"):
                    lines.pop()
                lines += sources
            replaced += 1
            continue
        lines.append(line)
    if not replaced:
        sys.exit(f"{arguments.config} has no [power] sources to replace")

    text = "\n".join(lines) + "\n"
    parsed = tomllib.loads(text)
    if "include" not in parsed or sorted(parsed.get("power", {}).get("sources", {})) != sorted(RAILS):
        sys.exit("the written configuration lost its include or its sources")
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(text)


# Worst drop per rail from each run's report. A run without a figure for a rail is a failure of the sweep.
def table(arguments):
    rows = []
    failures = 0
    for entry in arguments.run:
        pitch, folder = entry.split(":", 1)
        cells = {}
        verdict = "no report"
        try:
            report = json.loads((Path(folder) / "report.json").read_text())
            check = report["checks"]["ir"]
            verdict = check["status"]
            items = {item["name"]: item for item in check.get("items", [])}
        except (OSError, ValueError, KeyError, TypeError):
            items = {}
        for rail in RAILS:
            item = items.get(f"drop/{rail}")
            found = item and re.match(r"^\s*([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", item.get("text", ""))
            if found:
                percent, limit, millivolts = (float(value) for value in found.groups())
                mark = "" if item["status"] == "pass" else " over"
                cells[rail] = f"{percent:.2f} % {millivolts:.1f} mV{mark}"
            else:
                cells[rail] = "FAIL: no figure"
                failures += 1
        rows.append((pitch, cells, verdict, folder))

    lines = ["Static drop by bump pitch (worst per rail)",
             f"{'Pitch (um)':>10s}  {'VDD':22s}  {'VSS':22s}  {'ir check':9s}  Run folder"]
    for pitch, cells, verdict, folder in rows:
        lines.append(f"{pitch:>10s}  {cells['VDD']:22s}  {cells['VSS']:22s}  {verdict:9s}  {folder}")
    if failures:
        lines.append(f"FAIL: {failures} rail figures missing; see each run's signoff.log")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.output:
        Path(arguments.output).write_text(text)
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    config = commands.add_parser("config", help="write one pitch's sign-off configuration")
    config.add_argument("--config", required=True, help="the project's sign-off configuration")
    config.add_argument("--sources", required=True, help="feed points written by scripts/power_sources.py")
    config.add_argument("--pitch", required=True)
    config.add_argument("--output", required=True)
    config.set_defaults(handler=write_config)

    summary = commands.add_parser("table", help="print the worst drop per rail at each pitch")
    summary.add_argument("--run", action="append", required=True, metavar="PITCH:FOLDER")
    summary.add_argument("--output")
    summary.set_defaults(handler=table)

    arguments = parser.parse_args()
    arguments.handler(arguments)


if __name__ == "__main__":
    main()
