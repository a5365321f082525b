#!/usr/bin/env python3
"""Holds a block's LEF abstract to another's outline and pins: size, origin, and each pin's direction, use and shapes.

The reference is a LEF, or a table of one written by --table.
"""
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


def read_table(path):
    name, outline, pins = None, {"SIZE": None, "ORIGIN": None, "CLASS": None}, {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        if key == "MACRO":
            name = value
        elif key in outline:
            outline[key] = value
        elif key == "PIN" and ": " in value:
            pin, _, lines = value.partition(": ")
            pins[pin] = lines.split(" | ")
        else:
            sys.exit(f"FAIL: {path} line {number} is not a table line: {line[:60]}")
    if name is None or None in outline.values() or not pins:
        sys.exit(f"FAIL: {path} lacks the macro, its outline or its pins")
    return name, outline, pins


def read_reference(path):
    with open(path) as handle:
        first = handle.readline()
    return read_table(path) if first.startswith("# Pins and outline") else read_abstract(path)


def write_table(lef, output, origin):
    name, outline, pins = read_abstract(lef)
    with open(output, "w") as handle:
        handle.write(f"# Pins and outline of {origin}, written by scripts/compare_lef.py --table\n")
        handle.write(f"MACRO {name}\n")
        for key, value in outline.items():
            handle.write(f"{key} {value}\n")
        for pin in sorted(pins):
            handle.write(f"PIN {pin}: {' | '.join(pins[pin])}\n")
    print(f"{output}: {len(pins)} pins of {name}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--table", help="write the LEF's outline and pins to this table, and compare nothing")
    parser.add_argument("--origin", default="a released abstract", help="what the table's LEF is, for its title")
    arguments = parser.parse_args()
    if arguments.table:
        return write_table(arguments.lef, arguments.table, arguments.origin)
    if not arguments.reference:
        parser.error("--reference is needed to compare")
    reference_name, reference_outline, reference_pins = read_reference(arguments.reference)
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
    print(f"LEF against the reference: {len(pins)} pins and the outline compared, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
