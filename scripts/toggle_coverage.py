# ============================================================================
# toggle_coverage.py
# Toggle share of the tile's RTL against its bar
# ============================================================================

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(
    description="Report the toggle, line and branch shares of a Verilator coverage file "
                "under one scope, and check the toggle share against a bar. Exit 1 when "
                "the share is below the bar and 2 when the file cannot be judged.")
parser.add_argument("coverage", help="coverage file, merged over the runs")
parser.add_argument("--scope", required=True, help="hierarchy of the tile, such as abacot_tb.dut")
parser.add_argument("--sources", default="rtl/", help="only points of files in this folder count")
parser.add_argument("--bar-pct", type=float, required=True)
parser.add_argument("--uncovered", help="file for every bit that did not both rise and fall")
parser.add_argument("--groups", type=int, default=20, help="uncovered groups listed")
args = parser.parse_args()


def unreadable(message):
    print(f"toggles: FAIL {args.coverage}: {message}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Points
# ----------------------------------------------------------------------------
POINT = re.compile(r"^C '(.*)' (\d+)$")

try:
    with open(args.coverage, encoding="utf-8") as handle:
        text = handle.read().splitlines()
except OSError as error:
    unreadable(str(error))

if not text or not text[0].startswith("# SystemC::Coverage-"):
    unreadable("no coverage header on the first line")

points = []
for number, line in enumerate(text[1:], start=2):
    if not line.strip() or line.startswith("#"):
        continue
    match = POINT.match(line)
    if not match:
        unreadable(f"line {number} is not a coverage point")
    fields = {}
    for pair in match.group(1).split("\x01"):
        if not pair:
            continue
        key, separator, value = pair.partition("\x02")
        if not separator:
            unreadable(f"line {number} has a key without a value")
        fields[key] = value
    for key in ("t", "h", "f", "page"):
        if key not in fields:
            unreadable(f"line {number} has no '{key}' key")
    fields["count"] = int(match.group(2))
    points.append(fields)


def in_scope(point):
    hierarchy = point["h"]
    source = point["f"].replace("\\", "/")
    inside = (hierarchy == args.scope) or hierarchy.startswith(args.scope + ".")
    return inside and (source.startswith(args.sources) or ("/" + args.sources) in source)


selected = [point for point in points if in_scope(point)]

# ----------------------------------------------------------------------------
# Toggles
# ----------------------------------------------------------------------------
# A bit is covered when both its rising and its falling transition were
# seen. The simulator adds the counts of a module's instances into one
# point, whose hierarchy holds a * where the instance names differ, so a bit
# counts once for each module and parameter set, and not once per instance.
TOGGLE = re.compile(r"^(.*):(0->1|1->0)$")

edges = collections.defaultdict(dict)
modules = {}
for point in selected:
    if point["t"] != "toggle":
        continue
    match = TOGGLE.match(point.get("o", ""))
    if not match:
        unreadable(f"toggle point '{point.get('o', '')}' of {point['h']} names no transition")
    bit = (point["h"], match.group(1))
    edges[bit][match.group(2)] = edges[bit].get(match.group(2), 0) + point["count"]
    modules[bit] = point["page"].partition("/")[2]

if not edges:
    unreadable(f"no toggle points under {args.scope} in {args.sources}")

covered_bits = {bit for bit, seen in edges.items() if seen.get("0->1", 0) > 0 and seen.get("1->0", 0) > 0}
toggle_points = 2 * len(edges)
covered_points = sum(1 for seen in edges.values() for count in seen.values() if count > 0)

# ----------------------------------------------------------------------------
# Lines and branches
# ----------------------------------------------------------------------------
def merged(kind):
    hits = collections.defaultdict(int)
    for point in selected:
        if point["t"] == kind:
            key = (point["page"], point["f"], point.get("l"), point.get("n"), point.get("o"), point.get("S"))
            hits[key] += point["count"]
    return len(hits), sum(1 for count in hits.values() if count > 0)


line_total, line_covered = merged("line")
branch_total, branch_covered = merged("branch")
if line_total == 0:
    unreadable(f"no line points under {args.scope} in {args.sources}")
if branch_total == 0:
    unreadable(f"no branch points under {args.scope} in {args.sources}")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def share(part, whole):
    return 100.0 * part / whole


toggle_pct = share(len(covered_bits), len(edges))
print(f"toggles: scope {args.scope}, sources {args.sources}")
print(f"toggles: bits rising and falling   {len(covered_bits):8d} of {len(edges):8d}  {toggle_pct:6.2f}%")
print(f"toggles: transitions seen          {covered_points:8d} of {toggle_points:8d}  "
      f"{share(covered_points, toggle_points):6.2f}%")
print(f"toggles: line blocks               {line_covered:8d} of {line_total:8d}  "
      f"{share(line_covered, line_total):6.2f}%")
print(f"toggles: branches                  {branch_covered:8d} of {branch_total:8d}  "
      f"{share(branch_covered, branch_total):6.2f}%")

# Uncovered bits by module and by signal of one instance
BIT_INDEX = re.compile(r"\[\d+\]")
by_module = collections.Counter()
module_bits = collections.Counter()
by_signal = collections.Counter()
signal_bits = collections.Counter()
for bit in edges:
    hierarchy, signal = bit
    group = (hierarchy[len(args.scope):].lstrip(".") or "(top)") + "." + BIT_INDEX.sub("", signal)
    module_bits[modules[bit]] += 1
    signal_bits[group] += 1
    if bit not in covered_bits:
        by_module[modules[bit]] += 1
        by_signal[group] += 1

print("toggles: uncovered bits by module")
for module, count in by_module.most_common(args.groups):
    print(f"toggles:   {module:24s} {count:7d} of {module_bits[module]:7d}")
print("toggles: largest uncovered signals")
for group, count in by_signal.most_common(args.groups):
    print(f"toggles:   {group:60s} {count:6d} of {signal_bits[group]:6d}")

if args.uncovered:
    with open(args.uncovered, "w", encoding="utf-8") as handle:
        for bit in sorted(set(edges) - covered_bits):
            seen = edges[bit]
            missing = [name for name, direction in (("rise", "0->1"), ("fall", "1->0"))
                       if seen.get(direction, 0) == 0]
            handle.write(f"{bit[0]}.{bit[1]} {' '.join(missing)}\n")

if toggle_pct < args.bar_pct:
    print(f"toggles: FAIL {toggle_pct:.2f}% of bits rose and fell, below the bar of {args.bar_pct:g}%")
    sys.exit(1)
print(f"toggles: PASS {toggle_pct:.2f}% of bits rose and fell, bar {args.bar_pct:g}%")
