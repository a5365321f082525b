#!/usr/bin/env python3
"""Spread of the clock arrivals at registers and macros, by clock and by gated or ungated branch."""

import argparse
import statistics
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("listing", nargs="+", help="CORNER=FILE, each written by clock_arrivals.tcl")
    arguments = parser.parse_args()

    print(f"{'Corner':<8}{'Clock':<9}{'Branch':<10}{'Pins':>7}{'Min':>8}{'P10':>8}{'Median':>8}{'P90':>8}{'Max':>8}")
    for item in arguments.listing:
        corner, _, path = item.partition("=")
        groups = defaultdict(list)
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            sys.exit(f"FAIL: {error}")
        for line in lines:
            fields = line.split("\t")
            if len(fields) != 5:
                sys.exit(f"FAIL: unparsed line in {path}: {line}")
            _, master, clock, gate, arrival = fields
            branch = "macro" if master.startswith("fakeram") else ("gated" if gate != "-" else "ungated")
            groups[(clock, branch)].append(float(arrival))
        if not groups:
            sys.exit(f"FAIL: {path} lists no clock pin")
        for (clock, branch), values in sorted(groups.items()):
            values.sort()
            share = lambda fraction: values[int(fraction * (len(values) - 1))]
            print(f"{corner:<8}{clock:<9}{branch:<10}{len(values):>7,}{values[0]:>8.1f}{share(0.1):>8.1f}"
                  f"{statistics.median(values):>8.1f}{share(0.9):>8.1f}{values[-1]:>8.1f}")


if __name__ == "__main__":
    main()
