#!/usr/bin/env python3
"""Each feed point of the IR-drop analysis lies on a wire or pin of its own supply net."""

import argparse
import sys
import tomllib

from power_sources import SUPPLY_NETS, supply_shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--sources", required=True)
    arguments = parser.parse_args()

    passed = failed = 0
    try:
        with open(arguments.sources, "rb") as file:
            sources = tomllib.load(file).get("power", {}).get("sources", {})
        die, shapes = supply_shapes(arguments.layout)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL: not run: {error}\n0 passed, 1 failed")

    for net in SUPPLY_NETS:
        points = sources.get(net, [])
        if not points:
            failed += 1
            print(f"FAIL: {net} has no feed point in {arguments.sources}")
        for layer, x, y in points:
            if any(shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4] for shape in shapes[net]):
                passed += 1
            else:
                failed += 1
                print(f"FAIL: {net} feed point ({x}, {y}) on {layer} is not on a wire or pin of {net}")
        print(f"{net}: {len(points)} feed points")

    print(f"Power sources: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
