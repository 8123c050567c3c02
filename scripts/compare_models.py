#!/usr/bin/env python3
# ============================================================================
# compare_models.py
# Timing model arcs of two releases, side by side
# ============================================================================

import argparse
import bisect
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_models  # noqa: E402

MODELS = [f"{mode}{corner}" for mode in ("", "shift_") for corner in ("slow", "typical", "fast")]
SLEWS = ("input_net_transition", "related_pin_transition", "constrained_pin_transition")
LOADS = ("total_output_net_capacitance",)
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint",
          "fall_constraint")
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}
LOAD_UNITS = {"ff": 1.0, "pf": 1000.0}


class Unreadable(Exception):
    pass


def model_name(stem):
    return ("shift " if stem.startswith("shift_") else "func ") + stem.removeprefix("shift_")


# ----------------------------------------------------------------------------
# Reading one model
# ----------------------------------------------------------------------------
def numbers(text, where):
    try:
        return [float(item) for item in text.replace("\\", " ").replace("\n", " ").split(",") if item.strip()]
    except ValueError:
        raise Unreadable(f"{where}: a value that is not a number in {text[:40]!r}")


def read_library(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")

    # The reader of liberty_models stops the program on text it cannot
    # read, after printing its own reason.
    try:
        top = liberty_models.parse(text)
    except SystemExit:
        raise Unreadable(f"{path}: the Liberty text cannot be parsed")
    libraries = top.children("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups, not one")
    return libraries[0]


def template_table(library, where):
    templates = {"scalar": ([], [])}
    for group in library.children("lu_table_template"):
        variables = [group.attributes.get(f"variable_{axis}") for axis in (1, 2, 3)]
        variables = [name for name in variables if name]
        indices = [numbers(group.attributes[f"index_{axis}"][0], f"{where} template {group.names[0]}")
                   for axis in range(1, len(variables) + 1) if f"index_{axis}" in group.attributes]
        if len(indices) != len(variables) or len(variables) > 2:
            raise Unreadable(f"{where}: template {group.names[0]} has {len(variables)} variables "
                             f"and {len(indices)} indices")
        templates[group.names[0]] = (variables, indices)
    return templates


def read_table(group, templates, where):
    name = group.names[0] if group.names else "scalar"
    if name not in templates:
        raise Unreadable(f"{where}: table {group.kind} uses the unknown template {name}")
    variables, indices = templates[name]
    indices = [numbers(group.attributes[f"index_{axis + 1}"][0], where)
               if f"index_{axis + 1}" in group.attributes else indices[axis]
               for axis in range(len(variables))]
    if "values" not in group.attributes:
        raise Unreadable(f"{where}: table {group.kind} has no values")
    rows = [numbers(row, where) for row in group.attributes["values"]]
    if len(variables) == 0:
        shape_ok = len(rows) == 1 and len(rows[0]) == 1
    elif len(variables) == 1:
        rows = [[value for row in rows for value in row]]
        shape_ok = len(rows[0]) == len(indices[0])
    else:
        shape_ok = len(rows) == len(indices[0]) and all(len(row) == len(indices[1]) for row in rows)
    if not shape_ok:
        raise Unreadable(f"{where}: table {group.kind} does not match its indices")
    for index in indices:
        if any(later <= earlier for earlier, later in zip(index, index[1:])):
            raise Unreadable(f"{where}: table {group.kind} has indices that do not rise")
    return variables, indices, rows


def bus_bits(library, bus, where):
    types = {group.names[0]: group for group in library.children("type")}
    kind = bus.attributes.get("bus_type")
    if kind not in types:
        raise Unreadable(f"{where}: bus {bus.names[0]} has no type")
    attributes = types[kind].attributes
    try:
        first, last = int(attributes["bit_from"]), int(attributes["bit_to"])
    except (KeyError, ValueError):
        raise Unreadable(f"{where}: type {kind} gives no bit range")
    step = 1 if last >= first else -1
    return [f"{bus.names[0]}[{bit}]" for bit in range(first, last + step, step)]


def read_model(path):
    where = os.path.basename(path)
    library = read_library(path)
    time_unit = library.attributes.get("time_unit")
    if time_unit not in TIME_UNITS:
        raise Unreadable(f"{where}: time unit {time_unit!r} is not known")
    load_unit = library.attributes.get("capacitive_load_unit")
    if not load_unit or len(load_unit) != 2 or load_unit[1].lower() not in LOAD_UNITS:
        raise Unreadable(f"{where}: capacitive load unit {load_unit!r} is not known")
    scale = TIME_UNITS[time_unit]
    load_scale = float(load_unit[0]) * LOAD_UNITS[load_unit[1].lower()]
    templates = template_table(library, where)

    cells = library.children("cell")
    if len(cells) != 1:
        raise Unreadable(f"{where}: {len(cells)} cells, not one")
    cell = cells[0]

    # Pin sections, from the cell and from its buses
    sections = list(cell.children("pin"))
    for bus in cell.children("bus"):
        found = [group.names[0] for group in bus.children("pin")]
        missing = [name for name in bus_bits(library, bus, where) if name not in found]
        if missing:
            raise Unreadable(f"{where}: bus {bus.names[0]} has no pin section for {', '.join(missing)}")
        sections += bus.children("pin")
    if not sections:
        raise Unreadable(f"{where}: cell {cell.names[0]} has no pin section")

    pins = {}
    for section in sections:
        pin = section.names[0]
        if pin in pins:
            raise Unreadable(f"{where}: pin {pin} has two sections")
        if section.attributes.get("direction") not in ("input", "output", "inout"):
            raise Unreadable(f"{where}: pin {pin} has no direction")
        arcs = {}
        for timing in section.children("timing"):
            key = (timing.attributes.get("related_pin", "-"),
                   timing.attributes.get("timing_type", "combinational"),
                   timing.attributes.get("sdf_cond", "-"), 1)
            while key in arcs:
                key = key[:3] + (key[3] + 1,)
            tables = {}
            for group in timing.groups:
                if group.kind in TABLES or "values" in group.attributes:
                    if group.kind in tables:
                        raise Unreadable(f"{where} pin {pin}: two {group.kind} tables in one arc")
                    variables, indices, rows = read_table(group, templates, f"{where} pin {pin}")
                    indices = [[value * (load_scale if variable in LOADS else scale) for value in index]
                               for variable, index in zip(variables, indices)]
                    tables[group.kind] = (variables, indices, [[value * scale for value in row] for row in rows])
            if not tables:
                raise Unreadable(f"{where} pin {pin}: a {key[1]} arc from {key[0]} has no table")
            arcs[key] = tables
        pins[pin] = arcs
    return pins


def read_set(folder):
    if os.path.isfile(folder):
        return {os.path.basename(folder): read_model(folder)}
    models = {}
    for stem in MODELS:
        path = os.path.join(folder, f"abacot_smt_{stem}.lib")
        if not os.path.isfile(path):
            raise Unreadable(f"{path} does not exist")
        models[model_name(stem)] = read_model(path)

    # Every model of one set must describe the same ports.
    names = list(models)
    for name in names[1:]:
        for pin in sorted(set(models[names[0]]) ^ set(models[name])):
            owner = names[0] if pin in models[names[0]] else name
            lacking = name if owner == names[0] else names[0]
            raise Unreadable(f"{folder}: pin {pin} has no pin section in the {lacking} model")
    return models


# ----------------------------------------------------------------------------
# Table lookup
# ----------------------------------------------------------------------------
def segment(index, value):
    if len(index) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
    lower = upper - 1
    return lower, upper, (value - index[lower]) / (index[upper] - index[lower])


def lookup(table, point):
    """Value at a point, with linear extrapolation beyond the indices."""
    variables, indices, rows = table
    if not variables:
        return rows[0][0]
    if len(variables) == 1:
        low, high, weight = segment(indices[0], point[0])
        return rows[0][low] + weight * (rows[0][high] - rows[0][low])
    row_low, row_high, row_weight = segment(indices[0], point[0])
    col_low, col_high, col_weight = segment(indices[1], point[1])

    def along(row):
        return rows[row][col_low] + col_weight * (rows[row][col_high] - rows[row][col_low])

    return along(row_low) + row_weight * (along(row_high) - along(row_low))


def grid(table):
    variables, indices, _ = table
    if not variables:
        return [()]
    if len(variables) == 1:
        return [(value,) for value in indices[0]]
    return [(first, second) for first in indices[0] for second in indices[1]]


def named_point(table, slew, load):
    point = []
    for variable in table[0]:
        if variable in SLEWS:
            point.append(slew)
        elif variable in LOADS:
            point.append(load)
        else:
            raise Unreadable(f"table variable {variable} is neither a slew nor a load")
    return tuple(point)


def inside(table, point):
    return all(index[0] - 1e-9 <= value <= index[-1] + 1e-9 for index, value in zip(table[1], point))


def change(before, after, slew, load):
    """Largest change of one table, with its values and point, or None."""
    if before[0] != after[0]:
        raise Unreadable(f"table variables {before[0]} and {after[0]} differ")
    if slew is not None:
        points = [named_point(before, slew, load)]
    else:
        # A table characterised over a longer range is compared only where
        # both tables have points, because a change found by extrapolation
        # beyond the other table's last point tells only of its drive.
        points = grid(before) + [point for point in grid(after) if point not in grid(before)]
        points = [point for point in points if inside(before, point) and inside(after, point)]
    largest = None
    for point in points:
        old, new = lookup(before, point), lookup(after, point)
        if largest is None or abs(new - old) > abs(largest[0]):
            largest = (new - old, old, new, point)
    return largest


def describe(variables, point):
    if not point:
        return "scalar"
    return ", ".join(f"{'load' if variable in LOADS else 'slew'} {value:g}"
                     for variable, value in zip(variables, point))


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(
        description="List the timing arcs of two sets of tile models that moved by more than a "
                    "limit, and the pins and arcs added or removed. A set is a folder with the "
                    "func and shift models at the slow, typical and fast corners, or one Liberty "
                    "file. Exit 2 when a model cannot be read or lacks a pin section.")
    parser.add_argument("before", help="folder or file of the earlier models")
    parser.add_argument("after", help="folder or file of the later models")
    parser.add_argument("--limit-ps", type=float, default=1.0, help="smallest change listed")
    parser.add_argument("--slew", type=float, help="compare at this slew (ps) alone, with --load")
    parser.add_argument("--load", type=float, help="compare at this load (fF) alone, with --slew")
    parser.add_argument("--report", help="file for every listed change")
    args = parser.parse_args()
    if (args.slew is None) != (args.load is None):
        parser.error("--slew and --load go together")

    try:
        before = read_set(args.before)
        after = read_set(args.after)
        if set(before) != set(after):
            raise Unreadable(f"the sets hold different models: {sorted(before)} and {sorted(after)}")

        lines = []
        summary = []
        for name in before:
            old_pins, new_pins = before[name], after[name]
            added = sorted(set(new_pins) - set(old_pins))
            removed = sorted(set(old_pins) - set(new_pins))
            compared = moved = reindexed = 0
            arcs_changed = {"added": 0, "removed": 0}
            for pin in sorted(set(old_pins) & set(new_pins)):
                old_arcs, new_arcs = old_pins[pin], new_pins[pin]
                for key in sorted(set(old_arcs) | set(new_arcs)):
                    related, kind, condition, count = key
                    condition += f" #{count}" if count > 1 else ""
                    label = f"{name:<14} {pin:<22} {related:<9} {kind:<20} {condition:<5}"
                    if key not in new_arcs or key not in old_arcs:
                        state = "removed" if key in old_arcs else "added"
                        lines.append(f"{label} {state} arc")
                        arcs_changed[state] += 1
                        continue
                    compared += 1
                    arc_moved = False
                    for table in sorted(set(old_arcs[key]) | set(new_arcs[key])):
                        if table not in new_arcs[key] or table not in old_arcs[key]:
                            state = "removed" if table in old_arcs[key] else "added"
                            lines.append(f"{label} {table:<16} {state} table")
                            arc_moved = True
                            continue
                        old_table, new_table = old_arcs[key][table], new_arcs[key][table]
                        try:
                            largest = change(old_table, new_table, args.slew, args.load)
                        except Unreadable as error:
                            raise Unreadable(f"{name} pin {pin} {kind} {table}: {error}")
                        if old_table[1] != new_table[1]:
                            reindexed += 1
                        if largest is None:
                            lines.append(f"{label} {table:<16} no point inside both tables")
                            arc_moved = True
                            continue
                        delta, old, new, point = largest
                        if abs(delta) > args.limit_ps:
                            lines.append(f"{label} {table:<16} {delta:+9.2f} ps  {old:9.2f} to {new:9.2f}"
                                         f"  at {describe(old_arcs[key][table][0], point)}")
                            arc_moved = True
                    moved += arc_moved
            for pin in added:
                lines.append(f"{name:<14} {pin:<22} added pin")
            for pin in removed:
                lines.append(f"{name:<14} {pin:<22} removed pin")
            summary.append(f"compare_models: {name}: {moved} of {compared} arcs moved by more than "
                           f"{args.limit_ps:g} ps, {arcs_changed['added']} arcs added and "
                           f"{arcs_changed['removed']} removed, {len(added)} pins added and "
                           f"{len(removed)} removed, {reindexed} tables with other indices")
    except Unreadable as error:
        print(f"compare_models: FAIL {error}", file=sys.stderr)
        sys.exit(2)

    point = "the characterised points inside both tables" if args.slew is None else f"slew {args.slew:g} ps, load {args.load:g} fF"
    header = [f"compare_models: {args.before} against {args.after}, at {point}"]
    text = "\n".join(header + lines + summary) + "\n"
    if args.report:
        with open(args.report, "w", encoding="utf-8") as handle:
            handle.write(text)
        print("\n".join(header + summary))
        print(f"compare_models: {len(lines)} lines in {args.report}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
