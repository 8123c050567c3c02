#!/usr/bin/env python3
# ============================================================================
# derate_model.py
# Tile derates applied to a model's output and clock-tree arcs
# ============================================================================

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
EDGES = ("rising_edge", "falling_edge")


def blocks(lines):
    """Timing groups as (start, end, pin, related pin, type)."""
    found = []
    pin = None
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*timing\(\)\s*\{", line):
            depth = 0
            start = index
            related = kind = None
            while True:
                depth += lines[index].count("{") - lines[index].count("}")
                words = re.match(r'\s*(related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;', lines[index])
                if words and words.group(1) == "related_pin":
                    related = words.group(2)
                elif words:
                    kind = words.group(2)
                if depth == 0:
                    break
                index += 1
            found.append((start, index, pin, related, kind))
        index += 1
    return found


def delay_lines(lines, start, end):
    """Line numbers of the cell_rise and cell_fall tables of one group."""
    numbers = []
    inside = False
    for index in range(start, end + 1):
        if re.match(r"\s*cell_(rise|fall)\(", lines[index]):
            inside = True
        elif inside and "values" not in lines[index] and not lines[index].lstrip().startswith('"'):
            inside = False
        if inside and '"' in lines[index]:
            numbers.append(index)
    return numbers


def scale(line, factor):
    head, _, rest = line.partition('"')
    body, _, tail = rest.rpartition('"')
    return head + '"' + NUMBER.sub(lambda match: f"{float(match.group()) * factor:.2f}", body) + '"' + tail


def mean(lines, numbers):
    values = [float(value) for index in numbers
              for value in NUMBER.findall(lines[index].partition('"')[2].rpartition('"')[0])]
    return sum(values) / len(values)


def main():
    parser = argparse.ArgumentParser(description="Derate the clock-to-output and clock-tree arcs of a model.")
    parser.add_argument("model")
    parser.add_argument("out")
    parser.add_argument("--late", type=float, required=True)
    parser.add_argument("--early", type=float, required=True)
    args = parser.parse_args()
    with open(args.model) as handle:
        lines = handle.read().split("\n")

    groups = {}
    counts = {"late": 0, "early": 0}
    for start, end, pin, related, kind in blocks(lines):
        if kind in EDGES:
            groups.setdefault((pin, related, kind), []).append((start, end))
        elif kind in ("max_clock_tree_path", "min_clock_tree_path"):
            side = "late" if kind.startswith("max") else "early"
            for index in delay_lines(lines, start, end):
                lines[index] = scale(lines[index], getattr(args, side))
            counts[side] += 1

    # Each output arc comes as two groups, the early and the late one
    for (pin, related, kind), pair in groups.items():
        if len(pair) != 2:
            print(f"derate_model: {pin} from {related} has {len(pair)} {kind} groups, not an early and a late one")
            return 2
        tables = [delay_lines(lines, start, end) for start, end in pair]
        if not all(tables):
            print(f"derate_model: {pin} from {related} has a {kind} group without delays")
            return 2
        early, late = sorted(tables, key=lambda numbers: mean(lines, numbers))
        for side, numbers in (("early", early), ("late", late)):
            for index in numbers:
                lines[index] = scale(lines[index], getattr(args, side))
            counts[side] += 1

    if not groups:
        print(f"derate_model: no clock-to-output arcs in {args.model}")
        return 2
    for index, line in enumerate(lines):
        if line.startswith("library"):
            lines.insert(index + 1, f"  /* Clock-to-output and clock-tree arcs derated by {args.late:g} late and "
                                    f"{args.early:g} early, as the tile's constraints derate cells and wires */")
            break
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"derate_model: {counts['late']} late and {counts['early']} early groups derated "
          f"by {args.late:g} and {args.early:g} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
