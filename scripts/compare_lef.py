#!/usr/bin/env python3
"""Holds a block's LEF abstract to another's outline and pins: size, origin, and each pin's direction, use and shapes."""
import argparse
import re
import sys


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        sys.exit(f"FAIL: no MACRO in {path}")
    body = macro.group(2)
    outline = {key: re.search(rf"^\s*{key} ([^;]*);", body, re.M) for key in ("SIZE", "ORIGIN", "CLASS")}
    outline = {key: " ".join(value.group(1).split()) if value else None for key, value in outline.items()}
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        lines = [" ".join(line.split()) for line in pin.group(2).splitlines() if line.strip()]
        pins[pin.group(1)] = lines
    return macro.group(1), outline, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", required=True)
    arguments = parser.parse_args()
    reference_name, reference_outline, reference_pins = read_abstract(arguments.reference)
    name, outline, pins = read_abstract(arguments.lef)
    faults = []
    if name != reference_name:
        faults.append(f"macro {name}, not {reference_name}")
    for key, value in reference_outline.items():
        if outline[key] != value:
            faults.append(f"{key} {outline[key]}, not {value}")
    for pin in sorted(set(reference_pins) | set(pins)):
        if pin not in pins:
            faults.append(f"pin {pin} is missing")
        elif pin not in reference_pins:
            faults.append(f"pin {pin} is new")
        elif pins[pin] != reference_pins[pin]:
            faults.append(f"pin {pin} differs: {' | '.join(pins[pin])}")
    for fault in faults[:20]:
        print(f"FAIL: {fault}")
    print(f"LEF against release LEF: {len(pins)} pins and the outline compared, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
