#!/usr/bin/env python3
# ============================================================================
# views_against_tile.py
# Wrapper netlist and port slack table, model against tile
# ============================================================================

import argparse
import csv
import re
import sys

INTERFACES = [
    ("memory", re.compile(r"m_axi_")),
    ("configuration", re.compile(r"s_axil_|cfg_irq")),
    ("router link", re.compile(r"net_")),
    ("scan", re.compile(r"scan_")),
    ("reset", re.compile(r"rst_")),
]


def interface(port):
    for name, pattern in INTERFACES:
        if pattern.match(port):
            return name
    return "other"


# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------
def wrapper(netlist, top, out):
    ports = []
    with open(netlist) as handle:
        inside = False
        for line in handle:
            words = line.split()
            if words[:2] == ["module", top] or (words and words[0] == "module" and words[1].startswith(top + "(")):
                inside = True
                continue
            if not inside:
                continue
            if words and words[0] in ("input", "output", "inout"):
                match = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;", line)
                if not match:
                    raise ValueError(f"port line not understood: {line.strip()}")
                ports.append(match.groups())
            elif words and words[0] in ("wire", "endmodule") or (words and not line.startswith(" ") and ports):
                break
    if not ports:
        raise ValueError(f"no ports of module {top} in {netlist}")
    with open(out, "w") as handle:
        handle.write(f"// Written by scripts/views_against_tile.py from {netlist}\n")
        handle.write(f"module {top}_chip ({', '.join(name for _, _, name in ports)});\n")
        for direction, width, name in ports:
            handle.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        handle.write(f"  {top} u_tile (\n")
        handle.write(",\n".join(f"    .{name}({name})" for _, _, name in ports))
        handle.write("\n  );\nendmodule\n")
    print(f"views_against_tile: wrapper of {len(ports)} ports in {out}")


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def read_slacks(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path} holds no ports")
    return {row["port"]: row for row in rows}


def number(text):
    return None if text == "none" else float(text)


def report(folder, runs, limit):
    lines = []
    failures = []
    worst_difference = 0.0
    for run in runs:
        tile = read_slacks(f"{folder}/tile_{run}.tsv")
        model = read_slacks(f"{folder}/model_{run}.tsv")
        missing = sorted(set(tile) ^ set(model))
        if missing:
            raise ValueError(f"{run}: ports on one side only: {' '.join(missing[:5])}")
        lines.append(f"{run}")
        lines.append(f"{'interface':<14} {'check':<13} {'worst port':<22} {'tile ps':>9} {'model ps':>9} "
                     f"{'diff ps':>8}   {'largest diff on the interface':<30}")
        for name, _ in INTERFACES:
            for direction in ("input", "output"):
                for column, check in (("setup_ps", "setup"), ("hold_ps", "hold")):
                    pairs = []
                    for port, row in tile.items():
                        if interface(port) != name or row["direction"] != direction:
                            continue
                        pairs.append((port, number(row[column]), number(model[port][column])))
                    timed = [pair for pair in pairs if pair[1] is not None or pair[2] is not None]
                    if not timed:
                        continue
                    both = [pair for pair in timed if pair[1] is not None and pair[2] is not None]
                    one_side = [pair[0] for pair in timed if pair[1] is None or pair[2] is None]
                    label = f"{direction[:2]} {check}"
                    # The resets are bounded by an exception that the
                    # model leaves out, so they are listed and not judged.
                    if one_side and name != "reset":
                        failures.append(f"{run} {label}: timed on one side only: {' '.join(one_side[:3])}")
                    if not both:
                        lines.append(f"{name:<14} {label:<13} timed on one side only: {' '.join(one_side[:3])}")
                        continue
                    port, tile_slack, model_slack = min(both, key=lambda pair: pair[1])
                    far = max(both, key=lambda pair: abs(pair[2] - pair[1]))
                    difference = far[2] - far[1]
                    if name != "reset":
                        worst_difference = max(worst_difference, abs(difference))
                        if abs(difference) > limit:
                            failures.append(f"{run} {label}: {far[0]} differs by {difference:+.1f} ps")
                    flag = " over" if abs(difference) > limit else ""
                    lines.append(f"{name:<14} {label:<13} {port:<22} {tile_slack:>9.1f} {model_slack:>9.1f} "
                                 f"{model_slack - tile_slack:>8.1f}   {far[0]} {difference:+.1f}{flag}"
                                 + (f" ({len(one_side)} one side)" if one_side else ""))
        lines.append("")
    lines.append(f"largest difference outside the resets: {worst_difference:.1f} ps (limit {limit:g} ps)")
    lines += [f"FAIL {failure}" for failure in failures]
    if not failures:
        lines.append(f"PASS every port outside the resets within {limit:g} ps in {len(runs)} runs")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Compare the timing models with the routed tile.")
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("wrapper")
    make.add_argument("--netlist", required=True)
    make.add_argument("--top", required=True)
    make.add_argument("--out", required=True)
    table = commands.add_parser("report")
    table.add_argument("--dir", required=True)
    table.add_argument("--runs", nargs="+", required=True)
    table.add_argument("--limit", type=float, default=5.0)
    args = parser.parse_args()
    try:
        if args.command == "wrapper":
            wrapper(args.netlist, args.top, args.out)
        else:
            return report(args.dir, args.runs, args.limit)
    except (OSError, ValueError, KeyError) as error:
        print(f"views_against_tile: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
