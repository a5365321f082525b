#!/usr/bin/env python3
"""Writes the design description with the core clock at another period, for the 900 MHz power run."""
import json
import sys

design_file, period = sys.argv[1], float(sys.argv[2])
design = json.load(open(design_file))
core = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(core) != 1:
    sys.exit(f"FAIL: {design_file} names the core clock {len(core)} times, not once")
core[0]["period_ns"] = period
core[0]["target_ns"] = period
json.dump(design, sys.stdout, indent=2)
print()
