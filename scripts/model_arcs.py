#!/usr/bin/env python3
# ============================================================================
# model_arcs.py
# Per-interface table of model arcs against a release
# ============================================================================

import argparse
import os
import re
import sys
import textwrap

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compare_models  # noqa: E402
import views_against_tile  # noqa: E402
from compare_models import Unreadable  # noqa: E402

INTERFACES = [
    ("Memory read", ("m_axi_ar", "m_axi_r")),
    ("Memory write", ("m_axi_aw", "m_axi_w", "m_axi_b")),
    ("Configuration", ("s_axil_", "cfg_irq")),
    ("Router link", ("net_",)),
    ("Scan", ("scan_",)),
    ("Resets", ("rst_",)),
]
CLOCKS = ("clk_core", "clk_cfg", "clk_net")
CORNERS = (("slow", "SS"), ("fast", "FF"))
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}

# Column of each arc kind, and the tables that give its value
COLUMNS = {
    "rising_edge": ("output", ("cell_rise", "cell_fall")),
    "falling_edge": ("output", ("cell_rise", "cell_fall")),
    "setup_rising": ("setup", ("rise_constraint", "fall_constraint")),
    "setup_falling": ("setup", ("rise_constraint", "fall_constraint")),
    "hold_rising": ("hold", ("rise_constraint", "fall_constraint")),
    "hold_falling": ("hold", ("rise_constraint", "fall_constraint")),
}


def interface(pin):
    for name, prefixes in INTERFACES:
        if pin.startswith(prefixes):
            return name
    return None


def value(tables, names, slew, load):
    found = [compare_models.lookup(tables[name], compare_models.named_point(tables[name], slew, load))
             for name in names if name in tables]
    if not found:
        raise Unreadable(f"none of the tables {', '.join(names)}")
    return found


# ----------------------------------------------------------------------------
# Changes by interface
# ----------------------------------------------------------------------------
def changes(before, after, slew, load):
    """Arc counts and change ranges by interface and column."""
    rows = {name: {"pins": set(), "arcs": 0, "output": [], "setup": [], "hold": []} for name, _ in INTERFACES}
    for pin, new_arcs in after.items():
        group = interface(pin)
        if group is None and pin not in CLOCKS and new_arcs:
            raise Unreadable(f"pin {pin} has arcs and belongs to no interface")
        if group is None:
            continue
        for key, tables in new_arcs.items():
            related, kind, condition, _ = key
            if kind not in COLUMNS:
                continue
            rows[group]["pins"].add(pin)
            rows[group]["arcs"] += 1

            # Outputs are compared on their late groups alone, which carry
            # no condition in these models.
            column, names = COLUMNS[kind]
            if column == "output" and condition != "-":
                continue
            if key not in before.get(pin, {}):
                continue
            try:
                old = value(before[pin][key], names, slew, load)
                new = value(tables, names, slew, load)
            except Unreadable as error:
                raise Unreadable(f"pin {pin} {kind}: {error}")
            rows[group][column] += [late - early for early, late in zip(old, new)]
    return rows


def clock_tree(model, slew):
    """Shortest and longest insertion delay of a rising edge, by clock."""
    delays = {}
    for clock in CLOCKS:
        arcs = model.get(clock, {})
        found = {}
        for (related, kind, condition, _), tables in arcs.items():
            if kind in ("min_clock_tree_path", "max_clock_tree_path") and "cell_rise" in tables:
                table = tables["cell_rise"]
                found[kind] = compare_models.lookup(table, compare_models.named_point(table, slew, None))
        if len(found) != 2:
            raise Unreadable(f"clock {clock} lacks a clock-tree arc")
        delays[clock] = (found["min_clock_tree_path"], found["max_clock_tree_path"])
    return delays


# ----------------------------------------------------------------------------
# Summaries of the comparisons
# ----------------------------------------------------------------------------
SUMMARY = re.compile(r"compare_models: (func|shift) (slow|typical|fast): (\d+) of (\d+) arcs moved by more than "
                     r"([\d.]+) ps, (\d+) arcs added and (\d+) removed, (\d+) pins added and (\d+) removed")


def moved(report):
    """Sentence on the arcs moved in each model, from the comparison's report."""
    with open(report, encoding="utf-8") as handle:
        found = {(match[1], match[2]): match for match in map(SUMMARY.match, handle) if match}
    models = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "typical", "fast")]
    missing = [f"{mode} {corner}" for mode, corner in models if (mode, corner) not in found]
    if missing:
        raise Unreadable(f"{report} has no summary of {', '.join(missing)}")
    parts = []
    for mode in ("func", "shift"):
        rows = [found[(mode, corner)] for corner in ("slow", "typical", "fast")]
        if len({row[4] for row in rows}) != 1:
            raise Unreadable(f"{report}: the {mode} models hold different arc counts")
        counts = [f"{int(row[3]):,}" for row in rows]
        parts.append(f"of the {int(rows[0][4]):,} arcs that both {mode} models hold, {counts[0]} moved by more "
                     f"than {rows[0][5]} ps at SS, {counts[1]} at TT and {counts[2]} at FF")
    changed = [sum(int(found[model][index]) for model in models) for index in (6, 7, 8, 9)]
    text = f"{parts[0]}, and {parts[1]}. "
    if any(changed):
        text += (f"Over the six models {changed[0]} arcs were added and {changed[1]} removed, and {changed[2]} "
                 f"pins added and {changed[3]} removed.")
    else:
        text += "No pin and no arc was added or removed."
    return text


def against_tile(folder, runs):
    """Largest difference of port slack by interface over the runs, resets aside."""
    largest = {}
    for run in runs:
        tile = views_against_tile.read_slacks(f"{folder}/tile_{run}.tsv")
        model = views_against_tile.read_slacks(f"{folder}/model_{run}.tsv")
        for port, row in tile.items():
            group = interface(port)
            if group in (None, "Resets") or port not in model:
                continue
            for column, check in (("setup_ps", "setup"), ("hold_ps", "hold")):
                old, new = row[column], model[port][column]
                if "none" in (old, new):
                    continue
                difference = float(new) - float(old)
                label = f"{row['direction']} {check}"
                if group not in largest or abs(difference) > abs(largest[group][0]):
                    largest[group] = (difference, port, label, run)
    if not largest:
        raise Unreadable(f"{folder} holds no port slacks of the runs {' '.join(runs)}")
    return largest


# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------
def span(values):
    if not values:
        return ""
    return f"{min(values):+.1f} to {max(values):+.1f}"


def grid(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def read_set(path):
    """Models by name. One file stands for every model, as in the bad case."""
    if os.path.isfile(path):
        model = compare_models.read_model(path)
        return {f"func {corner}": model for corner, _ in CORNERS}
    return compare_models.read_set(path)


def paragraph(text):
    return textwrap.wrap(text, 78) + [""]


def write(before_set, after_set, args):
    lines = [
        "..",
        f"   Generated by scripts/model_arcs.py ({args.command}) from the views",
        f"   of commit {args.commit}, against {args.before_name}. Do not edit by hand.",
        "",
    ]
    pins = len(after_set["func slow"])
    for corner, label in CORNERS:
        before, after = before_set[f"func {corner}"], after_set[f"func {corner}"]
        rows = changes(before, after, args.slew, args.load)
        lines += paragraph(f"The changes of the func model at {label} from {args.before_name} are listed "
                           f"in the following table by interface, in ps, at a slew of {args.slew:g} ps and "
                           f"a load of {args.load:g} fF.")
        table = []
        for name, _ in INTERFACES:
            row = rows[name]
            table.append([name, len(row["pins"]), row["arcs"], span(row["output"]), span(row["setup"]),
                          span(row["hold"])])
        lines += grid(["Interface", "Pins", "Arcs", "Clock to output", "Input setup", "Input hold"], table)
        lines.append("")

    lines += paragraph(f"The insertion delays of the clock-tree arcs, the shortest and the longest "
                       f"branch of a rising edge at a clock slew of {args.slew:g} ps, are listed in the "
                       f"following table in ps, for {args.before_name} and for this build.")
    table = []
    before_delays = {label: clock_tree(before_set[f"func {corner}"], args.slew) for corner, label in CORNERS}
    after_delays = {label: clock_tree(after_set[f"func {corner}"], args.slew) for corner, label in CORNERS}
    for clock in CLOCKS:
        row = [clock]
        for _, label in CORNERS:
            for delays in (before_delays, after_delays):
                shortest, longest = delays[label][clock]
                row.append(f"{shortest:.0f} to {longest:.0f}")
        table.append(row)
    header = ["Clock"] + [f"{label}, {side}" for _, label in CORNERS for side in (args.before_short, "this build")]
    lines += grid(header, table)
    lines.append("")
    lines += paragraph(f"The models hold {pins:,} pins. Output changes are those of the late groups, "
                       f"and a positive change of a setup or hold constraint asks more of the chip.")
    if args.moved:
        lines += paragraph(f"Compared at every characterised point inside both tables, {moved(args.moved)}")
    if args.against_tile:
        largest = against_tile(args.against_tile, args.runs)
        modes = list(dict.fromkeys(run.split("_")[0] for run in args.runs))
        corners = list(dict.fromkeys(CORNER_NAMES[run.split("_")[1]] for run in args.runs))
        lines += paragraph(f"The largest differences of port slack between the models and the routed tile "
                           f"(model minus tile) in {' and '.join(modes)} mode at {', '.join(corners[:-1])} and "
                           f"{corners[-1]} are listed in the following table by interface, the resets aside.")
        table = [[name, f"{largest[name][0]:+.1f}", largest[name][1], largest[name][2],
                  largest[name][3].replace("_", " ")] for name, _ in INTERFACES if name in largest]
        lines += grid(["Interface", "Largest (ps)", "Port", "Check", "Run"], table)
        lines.append("")
    return "\n".join(lines).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the per-interface table of model arc changes "
                                                 "between two sets of tile models as reStructuredText.")
    parser.add_argument("before", help="folder of the earlier models")
    parser.add_argument("after", help="folder of the later models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--commit", required=True, help="commit that the later models were built from")
    parser.add_argument("--command", required=True, help="command that writes the table")
    parser.add_argument("--before-name", default="release 1.1")
    parser.add_argument("--before-short", default="1.1")
    parser.add_argument("--moved", help="report of compare_models.py, for the counts of moved arcs")
    parser.add_argument("--against-tile", help="folder of the port slacks of the models and the tile")
    parser.add_argument("--runs", nargs="+", default=[], help="runs of the port slacks, such as func_slow")
    parser.add_argument("--slew", type=float, default=20.0)
    parser.add_argument("--load", type=float, default=4.0)
    args = parser.parse_args()
    try:
        before = read_set(args.before)
        after = read_set(args.after)
        text = write(before, after, args)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"model_arcs: FAIL {error}", file=sys.stderr)
        return 2
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"model_arcs: {args.out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
