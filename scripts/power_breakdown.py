#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Idle and workload power by unit, class and clock
# ============================================================================

import argparse
import collections
import math
import re
import sys

# Clock rates of the functional constraints
CLOCKS = {"clk_core": 800e6, "clk_cfg": 400e6, "clk_net": 1000e6}
MACROS = ("fakeram", "fakeregfile")
CLOCK_PINS = ("CLK",)
TOP = "top"

# Clock pins see two transitions a cycle, so a pin above this share of its
# clock's rate is taken as clocked every cycle of the window.
CLOCKED_SHARE = 0.5


class Design:
    def __init__(self):
        self.master = {}
        self.power = {}
        self.pins = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)


def read_table(path, design, mode):
    """Cells and pins of one run; connectivity is taken from the first."""
    first = not design.master
    cells = 0
    try:
        with open(path) as table:
            for number, line in enumerate(table, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "C" and len(fields) == 6:
                    name, master = fields[1], fields[2]
                    values = [float(value) for value in fields[3:6]]
                    if any(math.isnan(value) for value in values):
                        sys.exit(f"{path}:{number}: power is not a number")
                    design.master[name] = master
                    design.power.setdefault(name, {})[mode] = values
                    cells += 1
                elif fields[0] == "P" and len(fields) == 7:
                    cell, pin, direction, net, density, duty = fields[1:]
                    if density == "nan":
                        sys.exit(f"{path}:{number}: pin without activity")
                    entry = design.pins[cell].setdefault(pin, {"direction": direction, "net": net})
                    entry[mode] = float(density)
                    if first and net != "-":
                        if direction == "output":
                            design.driver[net] = (cell, pin)
                        else:
                            design.loads[net].append((cell, pin))
                else:
                    sys.exit(f"{path}:{number}: unparsed line")
    except OSError as error:
        sys.exit(f"cannot read {path}: {error.strerror}")
    if cells == 0:
        sys.exit(f"{path}: no cells")
    return cells


def read_result(path):
    values = {}
    try:
        with open(path) as result:
            for line in result:
                fields = line.split()
                if len(fields) == 2:
                    values[fields[0]] = fields[1]
    except OSError as error:
        sys.exit(f"cannot read {path}: {error.strerror}")
    try:
        return {key: float(values[key]) for key in
                ("cell_mw", "cell_internal_mw", "cell_switching_mw", "cell_leakage_mw")}
    except (KeyError, ValueError):
        sys.exit(f"{path}: no cell power figures")


# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------
def is_macro(master):
    return master.startswith(MACROS)


def is_gate(master):
    return master.startswith("ICG")


def is_flop(master):
    return master.startswith(("SDF", "DFF", "ASYNC_DFF"))


def is_latch(master):
    return master.startswith(("DHL", "DLL"))


def is_buffer(master):
    return master.startswith(("BUF", "INV", "HB", "CKINV"))


def unit_of_name(name):
    """Unit of a cell that keeps its RTL path, or None."""
    if "." not in name:
        return None
    unit = name.split(".")[0]
    if unit.startswith("u_rst_") or unit.endswith("_gate"):
        return TOP
    return unit


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
def trace_clocks(design):
    """Clock of every net of the clock trees, with depth and gates above."""
    net_clock = {}
    net_gates = {}
    net_depth = {}
    tree_cells = {}
    for clock in CLOCKS:
        net_clock[clock] = clock
        net_gates[clock] = ()
        net_depth[clock] = 0
        queue = collections.deque([clock])
        while queue:
            net = queue.popleft()
            for cell, pin in design.loads.get(net, ()):
                master = design.master.get(cell, "")
                through = None
                if is_gate(master) and pin == "CLK":
                    through = "GCLK"
                elif is_buffer(master) and pin == "A":
                    through = "Y"
                if through is None or cell in tree_cells:
                    continue
                tree_cells[cell] = clock
                out = design.pins[cell].get(through, {}).get("net")
                if out is None or out == "-":
                    continue
                gates = net_gates[net] + ((cell,) if is_gate(master) else ())
                net_clock[out] = clock
                net_gates[out] = gates
                net_depth[out] = net_depth[net] + (0 if is_gate(master) else 1)
                queue.append(out)
    return net_clock, net_gates, net_depth, tree_cells


def cell_clock_net(design, cell):
    """Net at the clock pin of a flop, latch, gate or macro."""
    for pin in CLOCK_PINS:
        entry = design.pins[cell].get(pin)
        if entry:
            return entry["net"]
    for pin, entry in design.pins[cell].items():
        if pin.lower().startswith("clk") and entry["direction"] == "input":
            return entry["net"]
    return None


# ----------------------------------------------------------------------------
# Unit of every cell
# ----------------------------------------------------------------------------
def attribute_units(design, tree_cells):
    unit = {}
    for cell in design.master:
        named = unit_of_name(cell)
        if named is not None:
            unit[cell] = named

    # Clock tree cells and inferred gates by the sinks below them
    def sink_units(cell):
        found = set()
        stack = [cell]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            out_pin = "GCLK" if is_gate(design.master[current]) else "Y"
            out = design.pins[current].get(out_pin, {}).get("net")
            for load, pin in design.loads.get(out, ()):
                if load in tree_cells and load not in unit:
                    stack.append(load)
                elif load in unit:
                    found.add(unit[load])
                elif is_macro(design.master.get(load, "")):
                    found.add(TOP)
        return found

    for cell in tree_cells:
        if cell not in unit:
            found = sink_units(cell)
            unit[cell] = found.pop() if len(found) == 1 else "shared clock tree"

    # Other cells by the units of their loads, then of their drivers
    pending = [cell for cell in design.master if cell not in unit]
    for rounds in range(60):
        changed = 0
        for cell in pending:
            if cell in unit:
                continue
            votes = collections.Counter()
            for pin, entry in design.pins[cell].items():
                if entry["direction"] != "output":
                    continue
                for load, _ in design.loads.get(entry["net"], ()):
                    if load in unit:
                        votes[unit[load]] += 1
            if votes:
                unit[cell] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    for rounds in range(60):
        changed = 0
        for cell in pending:
            if cell in unit:
                continue
            votes = collections.Counter()
            for pin, entry in design.pins[cell].items():
                if entry["direction"] == "output":
                    continue
                source = design.driver.get(entry["net"])
                if source and source[0] in unit:
                    votes[unit[source[0]]] += 1
            if votes:
                unit[cell] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    for cell in pending:
        unit.setdefault(cell, TOP)
    return unit


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
def classify(design, cell, tree_cells):
    master = design.master[cell]
    if is_macro(master):
        return "macro"
    if is_gate(master):
        if cell.endswith(".u_icg"):
            return "clock gate, instantiated"
        return "clock gate, inferred"
    if is_flop(master):
        return "flop"
    if is_latch(master):
        return "latch"
    if cell in tree_cells:
        if cell.startswith(("clkbuf", "clkinv", "clkload")):
            return "clock tree buffer"
        return "repair buffer on clock net"
    if cell.startswith("hold"):
        return "hold buffer"
    if cell.startswith(("rebuffer", "remap", "load_slew", "split", "wire", "max_length",
                        "input", "output", "port_buffer")):
        return "repair buffer"
    if cell.startswith(("scan_enable", "scan_out", "scan_lockup")):
        return "scan buffer"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie"
    return "logic"


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def mw(value):
    return f"{1000.0 * value:.3f}"


def table(title, header, rows):
    rows = [[str(item) for item in row] for row in rows]
    columns = list(zip(header, *rows))
    widths = [max(len(item) for item in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(item.ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(item.ljust(width) for item, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Idle and workload power by unit, class and clock")
    parser.add_argument("idle_table")
    parser.add_argument("workload_table")
    parser.add_argument("--idle-result", required=True)
    parser.add_argument("--workload-result", required=True)
    parser.add_argument("--top", type=int, default=15)
    parser.add_argument("--free-tree", help="file for the names of the free-running tree buffers")
    args = parser.parse_args()

    design = Design()
    read_table(args.idle_table, design, "idle")
    read_table(args.workload_table, design, "workload")
    results = {"idle": read_result(args.idle_result), "workload": read_result(args.workload_result)}
    for cell, power in design.power.items():
        if len(power) != 2:
            sys.exit(f"{cell} is in one table only")

    net_clock, net_gates, net_depth, tree_cells = trace_clocks(design)
    unit = attribute_units(design, tree_cells)
    kind = {cell: classify(design, cell, tree_cells) for cell in design.master}
    cells = [cell for cell in design.master if kind[cell] != "macro"]

    out = []

    def total(selection, mode, part=None):
        if part is None:
            return sum(sum(design.power[cell][mode]) for cell in selection)
        return sum(design.power[cell][mode][part] for cell in selection)

    # Totals against the flow's figures
    rows = []
    for mode in ("idle", "workload"):
        sums = [total(cells, mode, part) for part in range(3)]
        rows.append([mode, mw(sums[0]), mw(sums[1]), mw(sums[2]), mw(sum(sums)),
                     f"{results[mode]['cell_mw']:.3f}"])
    idle_total = total(cells, "idle")
    work_total = total(cells, "workload")
    ratio = 100.0 * idle_total / work_total
    out.append(table("Standard-cell power in mW, summed over cells against the run's result:",
                     ["Run", "Internal", "Switching", "Leakage", "Total", "Result"], rows))
    out.append(f"Idle ratio from the sums: {ratio:.2f}%; one point of the ratio is "
               f"{work_total * 10.0:.3f} mW of idle power.\n")

    def points(watts):
        return 100.0 * watts / work_total

    # By unit
    groups = collections.defaultdict(list)
    for cell in cells:
        groups[unit[cell]].append(cell)
    rows = []
    for name in sorted(groups, key=lambda key: -total(groups[key], "idle")):
        selection = groups[name]
        named = sum(1 for cell in selection if unit_of_name(cell) is not None)
        rows.append([name, len(selection), named,
                     mw(total(selection, "idle", 0)), mw(total(selection, "idle", 1)),
                     mw(total(selection, "idle", 2)), mw(total(selection, "idle")),
                     f"{points(total(selection, 'idle')):.2f}", mw(total(selection, "workload"))])
    out.append(table("Power by unit in mW; cells without an RTL path are given the unit of their loads:",
                     ["Unit", "Cells", "Named", "Idle int", "Idle sw", "Idle leak", "Idle",
                      "Points", "Workload"], rows))

    # By class
    groups = collections.defaultdict(list)
    for cell in cells:
        groups[kind[cell]].append(cell)
    rows = []
    for name in sorted(groups, key=lambda key: -total(groups[key], "idle")):
        selection = groups[name]
        rows.append([name, len(selection),
                     mw(total(selection, "idle", 0)), mw(total(selection, "idle", 1)),
                     mw(total(selection, "idle", 2)), mw(total(selection, "idle")),
                     mw(total(selection, "workload"))])
    out.append(table("Power by cell class in mW:",
                     ["Class", "Cells", "Idle int", "Idle sw", "Idle leak", "Idle", "Workload"], rows))

    # Clocked in idle
    def clocked(cell, mode):
        pin = "A" if cell in tree_cells and not is_gate(design.master[cell]) else "CLK"
        entry = design.pins[cell].get(pin)
        if entry is None or entry["net"] not in net_clock:
            return None
        return entry[mode] > CLOCKED_SHARE * 2 * CLOCKS[net_clock[entry["net"]]]

    # By clock
    rows = []
    for clock in CLOCKS:
        for label, test in (
                ("tree above every gate", lambda c: c in tree_cells and kind[c] not in ("clock gate, inferred", "clock gate, instantiated") and not net_gates.get(design.pins[c]["A"]["net"])),
                ("tree below a gate", lambda c: c in tree_cells and kind[c] not in ("clock gate, inferred", "clock gate, instantiated") and net_gates.get(design.pins[c]["A"]["net"])),
                ("clock gates", lambda c: kind[c].startswith("clock gate")),
                ("flops", lambda c: kind[c] in ("flop", "latch"))):
            selection = [cell for cell in cells if test(cell)
                         and net_clock.get(cell_clock_net(design, cell) if kind[cell] in ("flop", "latch") or kind[cell].startswith("clock gate")
                                           else design.pins[cell].get("A", {}).get("net")) == clock]
            live = [cell for cell in selection if clocked(cell, "idle")]
            rows.append([clock, label, len(selection), len(live),
                         mw(total(selection, "idle")), mw(total(live, "idle")), mw(total(selection, "workload"))])
    out.append(table("Clock trees, gates and flops by clock in mW; live cells see their clock in idle:",
                     ["Clock", "Cells", "Count", "Live", "Idle", "Idle live", "Workload"], rows))

    # Unit against class in idle
    families = {"clock tree buffer": "tree", "repair buffer on clock net": "tree",
                "clock gate, inferred": "gates", "clock gate, instantiated": "gates",
                "flop": "flops", "latch": "flops"}
    matrix = collections.defaultdict(lambda: collections.defaultdict(float))
    for cell in cells:
        matrix[unit[cell]][families.get(kind[cell], "other")] += sum(design.power[cell]["idle"])
    rows = []
    for name in sorted(matrix, key=lambda key: -sum(matrix[key].values())):
        rows.append([name] + [mw(matrix[name][family]) for family in ("tree", "gates", "flops", "other")]
                    + [mw(sum(matrix[name].values()))])
    out.append(table("Idle power by unit and class in mW:",
                     ["Unit", "Clock tree", "Clock gates", "Flops", "Other", "Idle"], rows))

    # Free-running trees by level
    rows = []
    levels = collections.defaultdict(list)
    for cell in tree_cells:
        if kind[cell] in ("clock tree buffer", "repair buffer on clock net") \
                and not net_gates.get(design.pins[cell]["A"]["net"]):
            levels[(tree_cells[cell], net_depth[design.pins[cell]["Y"]["net"]])].append(cell)
    for clock in CLOCKS:
        for depth in sorted(level for name, level in levels if name == clock):
            selection = levels[(clock, depth)]
            tree_loads = sink_loads = 0
            for cell in selection:
                for load, pin in design.loads.get(design.pins[cell]["Y"]["net"], ()):
                    if load in tree_cells and not is_gate(design.master[load]):
                        tree_loads += 1
                    else:
                        sink_loads += 1
            single = sum(1 for cell in selection if len(design.loads.get(design.pins[cell]["Y"]["net"], ())) == 1)
            rows.append([clock, depth, len(selection), single, tree_loads, sink_loads,
                         mw(total(selection, "idle", 0)), mw(total(selection, "idle", 1)),
                         mw(total(selection, "idle"))])
    out.append(table("Free-running tree buffers by clock and level in mW; sinks are clock pins of gates, "
                     "flops and macros:",
                     ["Clock", "Level", "Buffers", "Fanout 1", "Buffer loads", "Sink loads",
                      "Idle int", "Idle sw", "Idle"], rows))

    # Live flops by register
    registers = collections.defaultdict(lambda: [0, 0.0, set()])
    for cell in cells:
        if kind[cell] in ("flop", "latch") and clocked(cell, "idle"):
            name = re.sub(r"(\[\d+\])+", "", re.sub(r"\$.*", "", cell))
            style = re.search(r"\$_(\w+?)_", cell)
            registers[name][0] += 1
            registers[name][1] += sum(design.power[cell]["idle"])
            registers[name][2].add(style.group(1) if style else design.master[cell])
    rows = [[name, count, " ".join(sorted(styles)), mw(power)] for name, (count, power, styles) in
            sorted(registers.items(), key=lambda item: (-item[1][0], item[0]))[:args.top * 2]]
    out.append(table(f"Flops clocked in idle by register ({len(registers)} registers), with the register "
                     "kind from synthesis (DFFE and SDFFE have a load enable, SDFF a synchronous reset only):",
                     ["Register", "Flops", "Kind", "Idle"], rows))

    # Tree above the gates
    above = [cell for cell in tree_cells if kind[cell] in ("clock tree buffer", "repair buffer on clock net")
             and not net_gates.get(design.pins[cell]["A"]["net"])]
    rows = []
    by_master = collections.defaultdict(list)
    for cell in above:
        by_master[(tree_cells[cell], design.master[cell])].append(cell)
    for key in sorted(by_master, key=lambda key: -total(by_master[key], "idle")):
        selection = by_master[key]
        depth = [net_depth[design.pins[cell]["Y"]["net"]] for cell in selection]
        rows.append([key[0], key[1], len(selection), f"{min(depth)} to {max(depth)}",
                     mw(total(selection, "idle"))])
    out.append(table("Clock buffers above every gate, by clock and master, with their levels from the port:",
                     ["Clock", "Master", "Count", "Levels", "Idle"], rows))

    # Live flops and gates by unit
    rows = []
    live_cells = collections.defaultdict(lambda: collections.defaultdict(list))
    for cell in cells:
        if kind[cell] in ("flop", "latch") or kind[cell].startswith("clock gate"):
            state = clocked(cell, "idle")
            if state:
                net = cell_clock_net(design, cell)
                gated = "behind an open gate" if net_gates.get(net) else "ungated"
                group = "gates" if kind[cell].startswith("clock gate") else "flops"
                live_cells[unit[cell]][f"{group} {gated}"].append(cell)
    headers = ["flops ungated", "flops behind an open gate", "gates ungated", "gates behind an open gate"]
    for name in sorted(live_cells, key=lambda key: -sum(total(v, "idle") for v in live_cells[key].values())):
        row = [name]
        for header in headers:
            row.append(len(live_cells[name][header]))
        row.append(mw(sum(total(v, "idle") for v in live_cells[name].values())))
        rows.append(row)
    out.append(table("Flops and clock gates that see their clock in idle, by unit (idle power in mW):",
                     ["Unit", "Flops ungated", "Flops open gate", "Gates ungated", "Gates open gate", "Idle"], rows))

    # Open gates in idle
    open_gates = [cell for cell in cells if kind[cell].startswith("clock gate")
                  and design.pins[cell]["GCLK"]["idle"] > 0.0]
    rows = []
    for cell in sorted(open_gates, key=lambda c: -design.pins[c]["GCLK"]["idle"])[:args.top]:
        out_net = design.pins[cell]["GCLK"]["net"]
        fanout = len(design.loads.get(out_net, ()))
        rows.append([cell, unit[cell], f"{design.pins[cell]['GCLK']['idle'] / 1e6:.1f}",
                     fanout, mw(total([cell], "idle"))])
    out.append(table(f"Clock gates whose output toggles in idle ({len(open_gates)} in all), by toggle rate:",
                     ["Gate", "Unit", "Mtoggle/s", "Fanout", "Idle"], rows))

    # Data nets toggling in idle
    toggling = []
    for cell in cells:
        if cell in tree_cells:
            continue
        for pin, entry in design.pins[cell].items():
            if entry["direction"] == "output" and entry.get("idle", 0.0) > 0.0:
                toggling.append((cell, pin))
    by_driver = collections.defaultdict(list)
    for cell, pin in toggling:
        by_driver[cell].append(pin)
    drivers = sorted(by_driver, key=lambda cell: -design.power[cell]["idle"][1])
    switching = sum(design.power[cell]["idle"][1] for cell in drivers)
    dynamic = sum(design.power[cell]["idle"][0] + design.power[cell]["idle"][1] for cell in drivers)
    rows = []
    for cell in drivers[:args.top]:
        pin = by_driver[cell][0]
        entry = design.pins[cell][pin]
        rows.append([entry["net"], cell, design.master[cell], unit[cell], f"{entry['idle'] / 1e6:.1f}",
                     f"{1000.0 * 1000.0 * design.power[cell]['idle'][1]:.2f}"])
    out.append(table(f"Data nets that toggle in idle ({len(toggling)} driver pins on {len(drivers)} cells, "
                     f"{mw(switching)} mW switching and {mw(dynamic)} mW internal and switching), "
                     "by the driver's switching power:",
                     ["Net", "Driver", "Master", "Unit", "Mtoggle/s", "Switching uW"], rows))
    by_unit = collections.Counter()
    power_unit = collections.Counter()
    for cell in drivers:
        by_unit[unit[cell]] += 1
        power_unit[unit[cell]] += design.power[cell]["idle"][0] + design.power[cell]["idle"][1]
    rows = [[name, by_unit[name], mw(power_unit[name])] for name in sorted(by_unit, key=lambda n: -power_unit[n])]
    out.append(table("Cells driving toggling data nets in idle, by unit (internal and switching in mW):",
                     ["Unit", "Cells", "Idle dynamic"], rows))

    # Clock-net repair and hold buffers
    clock_repair = [cell for cell in tree_cells if kind[cell] == "repair buffer on clock net"]
    rows = []
    for cell in sorted(clock_repair, key=lambda c: -total([c], "idle"))[:args.top]:
        rows.append([cell, design.master[cell], tree_cells[cell], unit[cell], mw(total([cell], "idle"))])
    out.append(table(f"Buffers on clock nets not placed by the tree builder ({len(clock_repair)} cells, "
                     f"{mw(total(clock_repair, 'idle'))} mW in idle):",
                     ["Cell", "Master", "Clock", "Unit", "Idle"], rows))

    # Free-running sinks and what moving them costs
    free_power = collections.Counter()
    leaf_power = collections.Counter()
    leaf_sinks = collections.Counter()
    sinks = collections.defaultdict(list)
    for cell in above:
        clock = tree_cells[cell]
        free_power[clock] += sum(design.power[cell]["idle"])
        loads = design.loads.get(design.pins[cell]["Y"]["net"], ())
        own = [load for load, pin in loads if not (load in tree_cells and not is_gate(design.master[load]))]
        sinks[clock] += own
        if own and len(own) == len(loads):
            leaf_power[clock] += sum(design.power[cell]["idle"])
            leaf_sinks[clock] += len(own)
    for clock in CLOCKS:
        sinks[clock] += [load for load, pin in design.loads.get(clock, ())
                         if not (load in tree_cells and not is_gate(design.master[load]))]

    def dynamic(selection):
        return sum(design.power[cell]["idle"][0] + design.power[cell]["idle"][1] for cell in selection)

    cost = {}
    rows = []
    for clock in CLOCKS:
        live_gates = [cell for cell in sinks[clock] if is_gate(design.master.get(cell, ""))]
        live_flops = [cell for cell in sinks[clock] if kind.get(cell) in ("flop", "latch")]
        per_sink = free_power[clock] / len(sinks[clock])
        per_leaf = leaf_power[clock] / leaf_sinks[clock] if leaf_sinks[clock] else 0.0
        gate = dynamic(live_gates) / len(live_gates) if live_gates else 0.0
        flop = dynamic(live_flops) / len(live_flops) if live_flops else 0.0
        cost[clock] = (per_sink, per_leaf, gate, flop)
        rows.append([clock, len(sinks[clock]), len(live_gates), len(live_flops), mw(free_power[clock]),
                     f"{1e6 * per_sink:.2f}", f"{1e6 * per_leaf:.2f}", f"{1e6 * gate:.2f}", f"{1e6 * flop:.2f}"])
    out.append(table("Sinks of the free-running trees and their cost in idle; a sink's share of the tree is "
                     "the tree's power over its sinks, and the leaf share counts only buffers that drive "
                     "sinks alone (uW):",
                     ["Clock", "Sinks", "Gates", "Flops", "Tree mW", "Tree/sink", "Leaf/sink",
                      "Gate pin", "Flop pin"], rows))

    def register(cell):
        return re.sub(r"(\[\d+\])+", "", re.sub(r"\$.*", "", cell))

    def synchronizer(cell):
        return bool(re.search(r"\.u_sync_|^u_rst_|\.meta|\.stable", cell))

    estimates = []
    for clock in CLOCKS:
        per_sink, per_leaf, gate, flop = cost[clock]
        by_unit = collections.defaultdict(lambda: collections.defaultdict(list))
        for cell in sinks[clock]:
            if cell not in kind:
                continue
            if is_gate(design.master[cell]):
                if unit[cell] != TOP:
                    by_unit[unit[cell]]["gates"].append(cell)
            elif kind[cell] in ("flop", "latch"):
                if synchronizer(cell):
                    by_unit[unit[cell]]["synchronizers"].append(cell)
                elif re.search(r"\$_S?DFFE_", cell):
                    by_unit[unit[cell]]["enabled"].append(cell)
                else:
                    by_unit[unit[cell]]["plain"].append(cell)
        for name, groups in by_unit.items():
            gates = len(groups["gates"])
            enabled = len(groups["enabled"])
            plain = len(groups["plain"])
            if gates >= 2:
                estimates.append([name, clock, "coarse gate over inner gates", gates,
                                  (gates - 1) * (per_sink + gate), (gates - 1) * (per_leaf + gate)])
                enables = len({design.pins[cell]["ENA"]["net"] for cell in groups["gates"]})
                if enables < gates:
                    estimates.append([name, clock, f"one gate an enable ({enables} enables)", gates,
                                      (gates - enables) * (per_sink + gate),
                                      (gates - enables) * (per_leaf + gate)])
            if enabled:
                registers = len({register(cell) for cell in groups["enabled"]})
                estimates.append([name, clock, f"gates for enabled flops ({registers} registers)", enabled,
                                  enabled * (per_sink + flop) - registers * (per_sink + gate),
                                  enabled * (per_leaf + flop) - registers * (per_leaf + gate)])
            if plain:
                estimates.append([name, clock, "enables for plain flops", plain,
                                  plain * (per_sink + flop), plain * (per_leaf + flop)])
            if groups["synchronizers"]:
                estimates.append([name, clock, "synchronizers and reset stages (kept)",
                                  len(groups["synchronizers"]), 0.0, 0.0])
    rows = []
    idle_w, work_w = idle_total, work_total
    for name, clock, change, count, high, low in sorted(estimates, key=lambda item: -item[4]):
        rows.append([name, clock, change, count, f"{1000.0 * low:.3f} to {1000.0 * high:.3f}",
                     f"{points(low):.2f} to {points(high):.2f}",
                     f"{100.0 * idle_w / work_w - 100.0 * (idle_w - low) / (work_w - low):.2f}"])
    out.append(table("Estimated idle savings of gating the free-running sinks, by unit and clock; mW from "
                     "the leaf and the whole-tree share, points with the workload unchanged, and the last "
                     "column from the lower saving with the workload lowered by the same amount:",
                     ["Unit", "Clock", "Change", "Sinks", "Saving mW", "Points", "Points, both"], rows))

    # Latency padding
    rows = []
    for clock in CLOCKS:
        chain = [cell for cell in above if tree_cells[cell] == clock
                 and len(design.loads.get(design.pins[cell]["Y"]["net"], ())) == 1
                 and all(load in tree_cells and not is_gate(design.master[load])
                         for load, pin in design.loads.get(design.pins[cell]["Y"]["net"], ()))]
        rows.append([clock, len(chain), mw(total(chain, "idle")), f"{points(total(chain, 'idle')):.2f}"])
    out.append(table("Free-running tree buffers that drive exactly one other buffer (delay chains):",
                     ["Clock", "Buffers", "Idle", "Points"], rows))

    # Leakage by threshold
    rows = []
    leak = collections.defaultdict(lambda: [0, 0.0])
    for cell in cells:
        flavour = design.master[cell].rsplit("_", 1)[-1]
        leak[(kind[cell], flavour)][0] += 1
        leak[(kind[cell], flavour)][1] += design.power[cell]["idle"][2]
    for (name, flavour), (count, watts) in sorted(leak.items(), key=lambda item: -item[1][1])[:12]:
        rows.append([name, flavour, count, mw(watts)])
    out.append(table("Leakage by class and threshold (L is LVT, R is RVT, SL is SLVT), in mW:",
                     ["Class", "Vt", "Cells", "Idle leak"], rows))

    if args.free_tree:
        with open(args.free_tree, "w") as listing:
            for cell in sorted(above):
                listing.write(f"{cell} {design.master[cell]}\n")

    print("\n".join(out))


if __name__ == "__main__":
    main()
