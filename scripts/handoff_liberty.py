#!/usr/bin/env python3
"""Folds the constraints' cell delay derates into the delay arcs of the block's timing model."""

import argparse
import re
import sys

# Arcs whose early and late values the model writer leaves underated; its checks carry the derates already
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "three_state_enable", "three_state_disable"}
TREE_TYPES = {"min_clock_tree_path": "early", "max_clock_tree_path": "late"}
EARLY_MARK = "Early times stand in the groups with an sdf_cond."


def cell_derates(sdc_path):
    early, late = None, None
    for line in open(sdc_path):
        words = line.split()
        if not words or words[0] != "set_timing_derate" or "[" in line or "-net_delay" in words:
            continue
        value = float(words[-1])
        if "-early" in words:
            early = value
        if "-late" in words:
            late = value
    if early is None or late is None:
        raise ValueError(f"{sdc_path} sets no early and late cell delay derate for the whole design")
    return early, late


def scale_numbers(line, factor):
    def scaled(match):
        return ",".join(f"{float(number) * factor:.6g}" for number in match.group(1).split(","))
    return re.sub(r'"([^"]*)"', lambda match: '"' + scaled(match) + '"', line)


def fold(text, early, late):
    if EARLY_MARK not in text:
        raise ValueError("the model does not say where its early times stand")
    lines = text.split("\n")
    timing_type, is_early, table, in_values = None, False, None, False
    counts = {"early": 0, "late": 0}
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("timing()"):
            timing_type, is_early, table = None, False, None
        elif stripped.startswith("timing_type"):
            timing_type = stripped.split(":")[1].strip(" ;")
        elif stripped.startswith("sdf_cond"):
            is_early = True
        elif re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition|\w+_constraint)\s*\(", stripped):
            table = stripped.split("(")[0].strip()
        if stripped.startswith("values("):
            in_values = True
        if in_values and table in ("cell_rise", "cell_fall"):
            side = None
            if timing_type in DELAY_TYPES:
                side = "early" if is_early else "late"
            elif timing_type in TREE_TYPES:
                side = TREE_TYPES[timing_type]
            if side:
                lines[index] = scale_numbers(line, early if side == "early" else late)
                if stripped.startswith("values("):
                    counts[side] += 1
        if in_values and stripped.endswith(");"):
            in_values = False
    return "\n".join(lines), counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--sdc", required=True, help="the constraints that the model was written from")
    parser.add_argument("--corner", required=True, help="corner named in the model's comment")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        early, late = cell_derates(arguments.sdc)
        text, counts = fold(open(arguments.model).read(), early, late)
    except (OSError, ValueError) as fault:
        sys.exit(f"FAIL: {fault}")
    if not counts["early"] or not counts["late"]:
        sys.exit(f"FAIL: no early or no late delay arc found in {arguments.model}")

    comment = (f"{arguments.corner}. Cell delay derates {early} early and {late} late folded into the clock-to-output "
               f"and clock tree arcs; the checks carry the derates of the constraints. Derate this cell no further.")
    text, replaced = re.subn(r'comment : "[^"]*";', f'comment : "{comment}";', text, count=1)
    if not replaced:
        sys.exit(f"FAIL: {arguments.model} has no comment line")
    with open(arguments.output, "w") as output:
        output.write(f"/* Written by scripts/handoff_liberty.py from {arguments.model} */\n" + text)
    print(f"{arguments.output}: {counts['late']} late tables times {late}, {counts['early']} early tables times {early}")


if __name__ == "__main__":
    main()
