#!/usr/bin/env python3
"""Compares the port slack of the block's timing model with flat timing of the same layout."""

import argparse
import sys

# A model slack may exceed the flat one by this much (ps) before it counts as optimistic, and fall short of it
# by this much before it counts as too pessimistic
OPTIMISM_LIMIT = 1.0
PESSIMISM_LIMIT = 15.0
UNTIMED = 1e20


def read_table(path):
    ports = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, direction, setup, hold = line.split()
        ports[name] = (direction, float(setup), float(hold))
    if not ports:
        raise ValueError(f"{path} holds no port")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--bounded", default="",
                        help="comma-separated ports that the constraints bound by set_max_delay, which the model "
                             "times as plain setup checks")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    bounded = set(filter(None, arguments.bounded.split(",")))

    try:
        flat = read_table(arguments.flat)
        model = read_table(arguments.model)
    except (OSError, ValueError) as fault:
        sys.exit(f"FAIL: not run: {fault}")

    faults = []
    rows = []
    groups = {}
    for name in sorted(set(flat) | set(model)):
        if name not in flat or name not in model:
            faults.append(f"port {name}: only in the {'flat' if name in flat else 'model'} timing")
            continue
        direction = flat[name][0]
        cells = []
        for index, check in ((1, "setup"), (2, "hold")):
            flat_slack, model_slack = flat[name][index], model[name][index]
            flat_timed, model_timed = abs(flat_slack) < UNTIMED, abs(model_slack) < UNTIMED
            if not flat_timed and not model_timed:
                cells.append("untimed untimed -")
                continue
            if flat_timed != model_timed:
                faults.append(f"port {name}: {check} timed only in the {'flat' if flat_timed else 'model'} timing")
                cells.append(f"{flat_slack:.2f} {model_slack:.2f} -")
                continue
            difference = model_slack - flat_slack
            cells.append(f"{flat_slack:.2f} {model_slack:.2f} {difference:+.2f}")
            if name in bounded and check == "setup":
                groups.setdefault(f"{direction} {check}, bounded by set_max_delay", []).append((difference, name))
                continue
            groups.setdefault(f"{direction} {check}", []).append((difference, name))
            if difference > OPTIMISM_LIMIT:
                faults.append(f"port {name}: {check} slack {difference:+.2f} ps in the model, optimistic")
            elif difference < -PESSIMISM_LIMIT:
                faults.append(f"port {name}: {check} slack {difference:+.2f} ps in the model, too pessimistic")
        rows.append(f"{name:24s} {direction:6s} " + "   ".join(cells))

    summary = [f"Timing model against flat timing, {arguments.corner} corner (model slack minus flat slack, ps)",
               f"{'Ports and check':46s} {'count':>5s} {'least':>8s} {'mean':>8s} {'most':>8s}  most at"]
    for group in sorted(groups):
        values = sorted(groups[group])
        mean = sum(value for value, _ in values) / len(values)
        summary.append(f"{group:46s} {len(values):5d} {values[0][0]:+8.2f} {mean:+8.2f} {values[-1][0]:+8.2f}"
                       f"  {values[-1][1]}")
    summary += [f"FAIL: {fault}" for fault in faults]
    summary.append(f"Ports compared: {len(rows)}, {len(faults)} faults")

    with open(arguments.output, "w") as output:
        output.write("\n".join(summary) + "\n\n")
        output.write("# port direction, then for setup and hold: flat slack, model slack, difference (ps)\n")
        output.write("\n".join(rows) + "\n")
    print("\n".join(summary))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
