#!/usr/bin/env python3
"""Tells where the final layout's hold cells came from, and why the side cells that hold_classes.py finds stay."""

import argparse
import os
import re
import sys
from collections import Counter

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_classes  # noqa: E402

HOLD_NAME = re.compile(r"^hold[0-9]+$")
DELAY_MASTER = re.compile(r"^HB[0-9]")
CAUSES = [
    ("short", "Needed for hold: slack under 0 without it"),
    ("margin", "Needed for the margin"),
    ("shared", "Padded again on the segment it shares with the worst path"),
    ("series", "In series with another side cell on one branch"),
    ("buffer", "A buffer of setup or electrical repair with a delay master"),
    ("other", "Over the margin otherwise"),
]


def read_stage(path):
    masters = {}
    try:
        with open(path) as listing:
            for line in listing:
                words = line.rstrip("\n").split("\t")
                if len(words) != 2:
                    sys.exit(f"FAIL: unparsed line in {path}: {line.strip()}")
                masters[words[0]] = words[1]
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    if not masters:
        sys.exit(f"FAIL: {path} lists no cell")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the folder of make hold-classes, with history_STAGE.txt beside its files")
    parser.add_argument("stages", nargs="+", help="the stages in flow order, the final layout's last")
    arguments = parser.parse_args()
    folder = arguments.folder

    stages = {stage: read_stage(f"{folder}/history_{stage}.txt") for stage in arguments.stages}
    cells = hold_classes.read_cells(f"{folder}/cells.txt")
    final = stages[arguments.stages[-1]]
    missing = [name for name in cells if name not in final]
    if missing:
        sys.exit(f"FAIL: {len(missing)} hold cells, such as {missing[0]}, are not in the last stage's listing")

    def placed_in(name):
        return next(stage for stage in arguments.stages if name in stages[stage])

    def delay_from(name):
        return next((stage for stage in arguments.stages
                     if DELAY_MASTER.match(stages[stage].get(name, ""))), "never")

    # Every hold cell by the stage that placed it, hold repair's own cells apart from other repairs' buffers
    print("Hold cells of the final layout by the stage that placed them")
    print(f"{'Stage':<10}{'Hold buffers':>14}{'Other buffers':>15}"
          "  Other buffers by the stage that gave a delay master")
    kinds = Counter()
    delays = {stage: Counter() for stage in arguments.stages}
    for name, (master, *_) in cells.items():
        stage = placed_in(name)
        if HOLD_NAME.match(name):
            kinds[(stage, "hold")] += 1
        else:
            kinds[(stage, "other")] += 1
            delays[stage][delay_from(name)] += 1
    for stage in arguments.stages:
        given = ", ".join(f"{where} {count}" for where, count in delays[stage].most_common())
        print(f"{stage:<10}{kinds[(stage, 'hold')]:>14,}{kinds[(stage, 'other')]:>15,}  {given}")

    # Side cells by why they stay
    paths = {(mode, corner): hold_classes.read_paths(f"{folder}/{mode}_{corner}.json", cells)
             for mode in hold_classes.MODES for corner in hold_classes.CORNERS}
    on_worst = set().union(*(path["hold_cells"] for found in paths.values() for path in found.values()))
    side = {}
    for key in paths:
        for path in hold_classes.read_side_paths(f"{folder}/{key[0]}_{key[1]}_side.json", cells):
            for name in path["hold_cells"] - on_worst:
                own = path["slack"] - path["delays"].get(name, 0.0)
                if name not in side or own < side[name][0]:
                    side[name] = (own, path)
    try:
        margin = float(open(f"{folder}/hold_margin.txt").read()) * 1e-12
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL: {folder}/hold_margin.txt: {error}")

    causes = Counter()
    examples = {}
    for name, (own, path) in sorted(side.items()):
        others = path["hold_cells"] - {name}
        if own < 0:
            cause = "short"
        elif own < margin:
            cause = "margin"
        elif not HOLD_NAME.match(name):
            cause = "buffer"
        elif others & on_worst:
            cause = "shared"
        elif others:
            cause = "series"
        else:
            cause = "other"
        causes[(cause, placed_in(name))] += 1
        examples.setdefault(cause, (name, own, path, sorted(others)))

    print("\nSide cells by why they stay, and the stage that placed them")
    print(f"{'Cause':<60}{'Cells':>6}  By stage")
    for cause, title in CAUSES:
        count = sum(value for (what, _), value in causes.items() if what == cause)
        by_stage = ", ".join(f"{stage} {causes[(cause, stage)]}" for stage in arguments.stages
                             if causes[(cause, stage)])
        print(f"{title:<60}{count:>6}  {by_stage}")
    print(f"{'Total':<60}{len(side):>6}")

    print("\nAn example of each: cell, master, slack ps without it, start, endpoint, other hold cells on the path")
    for cause, _ in CAUSES:
        if cause in examples:
            name, own, path, others = examples[cause]
            print(f"  {cause:<8}{name:<16}{final[name]:<22}{own * 1e12:>6.1f}  {path['start']}  {path['endpoint']}  "
                  f"{' '.join(others) or '-'}")


if __name__ == "__main__":
    main()
