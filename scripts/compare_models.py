#!/usr/bin/env python3
"""Compares two timing models of the block arc by arc: each table's largest change, and the attributes that differ.

Where the two tables of an arc stand on different index points, the second is interpolated at those of the first's
points that lie inside its own range, as a timer would read it.
"""
import argparse
import re
import sys


def numbers_of(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text)]


def read_model(path):
    """Tables by (pin, related pin, timing type, table name) as (index lists, values), and the cell's plain
    attributes"""
    tables = {}
    attributes = {}
    templates = {}
    stack = []
    pending = None
    for line in open(path):
        text = line.strip()
        opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", text)
        if opened:
            stack.append([opened.group(1), opened.group(2).strip('"'), {}])
            continue
        index = re.match(r"(index_[12])\s*\(\s*\"([^\"]*)\"\s*\)", text)
        if index and stack:
            stack[-1][2][index.group(1)] = numbers_of(index.group(2))
            if stack[-1][0] == "lu_table_template":
                templates.setdefault(stack[-1][1], {})[index.group(1)] = numbers_of(index.group(2))
            continue
        variable = re.match(r"(variable_[12])\s*:\s*(\w+)\s*;", text)
        if variable and stack and stack[-1][0] == "lu_table_template":
            templates.setdefault(stack[-1][1], {})[variable.group(1)] = variable.group(2)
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
            numbers = numbers_of(pending[6:])
            own = stack[-1][2]
            template = templates.get(stack[-1][1], {})
            axes = [own.get(name, template.get(name)) for name in ("index_1", "index_2")]
            axes = [axis for axis in axes if axis]
            variables = [template.get(name, "") for name in ("variable_1", "variable_2")][:len(axes)]
            names = [group[0] for group in stack]
            pin = next((group[1] for group in stack if group[0] in ("pin", "bus")), "")
            timing = next((group for group in stack if group[0] == "timing"), None)
            if timing is not None:
                key = (pin, timing[2].get("related_pin", ""), timing[2].get("timing_type", ""), names[-1])
            else:
                key = (pin, "", "", "/".join(names[2:]))
            count = 1
            while key + (count,) in tables:
                count += 1
            tables[key + (count,)] = (axes, numbers, variables)
            pending = None
    return tables, attributes


def interpolate(axis, values, point):
    """Linear interpolation along one axis, held at its ends"""
    if len(axis) == 1:
        return values[0]
    point = min(max(point, axis[0]), axis[-1])
    for lower in range(len(axis) - 1):
        if point <= axis[lower + 1]:
            span = axis[lower + 1] - axis[lower]
            share = (point - axis[lower]) / span if span else 0.0
            return values[lower] + share * (values[lower + 1] - values[lower])
    return values[-1]


def read_at(table, points):
    """A table's value at each point of another table's grid"""
    axes, values = table[:2]
    if len(axes) == 1 or not axes:
        axis = axes[0] if axes else [0.0]
        return [interpolate(axis, values, point[0]) for point in points]
    first, second = axes
    rows = [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
    return [interpolate(first, [interpolate(second, row, point[1]) for row in rows], point[0]) for point in points]


def grid(axes, count):
    if not axes:
        return [(0.0,)] * count
    if len(axes) == 1:
        return [(value,) for value in axes[0]]
    return [(first, second) for first in axes[0] for second in axes[1]]


def difference(before, after, max_load=None):
    before_axes, before_values, before_variables = before
    after_axes, after_values, after_variables = after
    if before_variables != after_variables:
        if sorted(before_variables) != sorted(after_variables) or len(after_axes) != 2:
            return float("inf")
        rows, columns = len(after_axes[0]), len(after_axes[1])
        after_values = [after_values[row * columns + column] for column in range(columns) for row in range(rows)]
        after_axes = after_axes[::-1]
        after = (after_axes, after_values, before_variables)
    points = grid(before_axes, len(before_values))
    if len(points) != len(before_values) or len(after_axes) != len(before_axes):
        return float("inf")
    shared = [(point, value) for point, value in zip(points, before_values)
              if all((max_load is not None and variable.endswith("capacitance")) or axis[0] <= coordinate <= axis[-1]
                     for axis, coordinate, variable in zip(after_axes, point, before_variables))
              and (max_load is None or all(coordinate <= max_load for variable, coordinate
                                           in zip(before_variables, point) if variable.endswith("capacitance")))]
    if not shared:
        return float("inf")
    read = read_at(after, [point for point, _ in shared])
    return max(abs(value - other) for (_, value), other in zip(shared, read))


def print_outputs(before, after, max_load):
    """Signed change of the clock-to-output arcs of each output bus, at the first input transition and at the
    first model's loads from 4 fF up to max_load"""
    changes = {}
    for key, table in before.items():
        if key not in after or key[3] not in ("cell_rise", "cell_fall") or len(table[0]) != 2:
            continue
        axes, values, variables = table
        if variables != ["input_net_transition", "total_output_net_capacitance"]:
            continue
        points = [(point, value) for point, value in zip(grid(axes, len(values)), values)
                  if point[0] == axes[0][0] and 4.0 <= point[1] <= max_load]
        if not points or after[key][2] != variables:
            continue
        read = read_at(after[key], [point for point, _ in points])
        changes.setdefault(key[0], []).extend(other - value for (_, value), other in zip(points, read))
    print(f"Clock to output, second less first, at loads of 4 to {max_load:g} fF, in the library's time unit:")
    for name in sorted(changes):
        values = sorted(changes[name])
        print(f"  {name:20s} {len(values):5d} points  min {values[0]:+8.1f}  median {values[len(values) // 2]:+8.1f}"
              f"  max {values[-1]:+8.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--largest", type=int, default=10)
    parser.add_argument("--outputs", action="store_true",
                        help="print each output's clock-to-output change, second model less first, by bus")
    parser.add_argument("--max-load", type=float,
                        help="compare only at output loads up to this, in fF, the second table held at its nearest load")
    arguments = parser.parse_args()

    before, before_attributes = read_model(arguments.before)
    after, after_attributes = read_model(arguments.after)
    if not before or not after:
        sys.exit("FAIL: a model without tables")
    only_before = sorted(set(before) - set(after))
    only_after = sorted(set(after) - set(before))
    changes = []
    for key in sorted(set(before) & set(after)):
        changes.append((difference(before[key], after[key], arguments.max_load), key))
    print(f"Tables: {len(before)} before, {len(after)} after, {len(only_before)} only before, "
          f"{len(only_after)} only after")
    for name in sorted(set(before_attributes) | set(after_attributes)):
        if before_attributes.get(name) != after_attributes.get(name):
            print(f"Attribute {name}: {before_attributes.get(name)} -> {after_attributes.get(name)}")
    for kind in sorted({key[3] for _, key in changes}):
        values = [change for change, key in changes if key[3] == kind]
        print(f"{kind:28s} {len(values):6d} tables, {sum(1 for value in values if value >= 0.001):6d} changed, "
              f"largest change {max(values):.3f}")
    print(f"Largest changes:")
    for change, key in sorted(changes, reverse=True)[:arguments.largest]:
        pin, related, timing_type, kind, _ = key
        print(f"  {change:9.3f}  {pin} from {related or '-'} {timing_type or '-'} {kind}")
    if arguments.outputs:
        print_outputs(before, after, arguments.max_load or 10.0)
    for key in only_before[:arguments.largest] + only_after[:arguments.largest]:
        print(f"  table in one model only: {key}")
    return 1 if only_before or only_after else 0


if __name__ == "__main__":
    sys.exit(main())
