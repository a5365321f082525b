#!/usr/bin/env python3
"""Compares two timing models of the block arc by arc: each table's largest change, and the attributes that differ."""
import argparse
import re
import sys


def read_model(path):
    """Tables by (pin, related pin, timing type, table name), and the cell's plain attributes"""
    tables = {}
    attributes = {}
    stack = []
    pending = None
    for line in open(path):
        text = line.strip()
        opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", text)
        if opened:
            stack.append([opened.group(1), opened.group(2).strip('"'), {}])
            continue
        if text.startswith("}"):
            stack.pop()
            continue
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
        if attribute and stack:
            stack[-1][2][attribute.group(1)] = attribute.group(2)
            if [group[0] for group in stack] == ["library", "cell"]:
                attributes[attribute.group(1)] = attribute.group(2)
            continue
        if text.startswith("values("):
            pending = text
        elif pending is not None:
            pending += text
        if pending is not None and pending.endswith(");"):
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", pending[6:])]
            names = [group[0] for group in stack]
            pin = next((group[1] for group in stack if group[0] in ("pin", "bus")), "")
            timing = next((group for group in stack if group[0] == "timing"), None)
            if timing is not None:
                key = (pin, timing[2].get("related_pin", ""), timing[2].get("timing_type", ""), names[-1])
            else:
                key = (pin, "", "", "/".join(names[2:]))
            index = 1
            while key + (index,) in tables:
                index += 1
            tables[key + (index,)] = numbers
            pending = None
    return tables, attributes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--largest", type=int, default=10)
    arguments = parser.parse_args()

    before, before_attributes = read_model(arguments.before)
    after, after_attributes = read_model(arguments.after)
    if not before or not after:
        sys.exit("FAIL: a model without tables")
    only_before = sorted(set(before) - set(after))
    only_after = sorted(set(after) - set(before))
    changes = []
    for key in sorted(set(before) & set(after)):
        if len(before[key]) != len(after[key]):
            changes.append((float("inf"), key))
            continue
        changes.append((max(abs(first - second) for first, second in zip(before[key], after[key])), key))
    print(f"Tables: {len(before)} before, {len(after)} after, {len(only_before)} only before, "
          f"{len(only_after)} only after")
    for name in sorted(set(before_attributes) | set(after_attributes)):
        if before_attributes.get(name) != after_attributes.get(name):
            print(f"Attribute {name}: {before_attributes.get(name)} -> {after_attributes.get(name)}")
    for kind in sorted({key[3] for _, key in changes}):
        values = [change for change, key in changes if key[3] == kind]
        print(f"{kind:28s} {len(values):6d} tables, {sum(1 for value in values if value > 0):6d} changed, "
              f"largest change {max(values):.3f}")
    print(f"Largest changes:")
    for change, key in sorted(changes, reverse=True)[:arguments.largest]:
        pin, related, timing_type, kind, _ = key
        print(f"  {change:9.3f}  {pin} from {related or '-'} {timing_type or '-'} {kind}")
    for key in only_before[:arguments.largest] + only_after[:arguments.largest]:
        print(f"  table in one model only: {key}")
    return 1 if only_before or only_after else 0


if __name__ == "__main__":
    sys.exit(main())
