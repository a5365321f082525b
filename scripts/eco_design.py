#!/usr/bin/env python3
"""Writes the design description of the ECO's patched copy: the same design, with its RTL, testbench and
reference model taken from the copy."""
import json
import sys

design_file, copy_folder = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(design_file))


def moved(path):
    return f"{copy_folder}/{path}" if path.startswith(("rtl/", "tb/")) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
