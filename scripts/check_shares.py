# ============================================================================
# check_shares.py
# SLVT share, gated-flop share and core utilization
# ============================================================================

import argparse
import collections
import gzip
import re
import sys

parser = argparse.ArgumentParser(
    description="Check the SLVT and gated-flop shares of a gate netlist and report "
                "the core utilization of its DEF. Exit 1 when a rule fails and 2 when "
                "the files cannot be judged.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files, one corner of each threshold")
parser.add_argument("--clocks", nargs="+", required=True, help="clock ports")
parser.add_argument("--top", default="abacot_smt")
parser.add_argument("--slvt-max", type=float, default=32.0, help="percent of standard-cell instances")
parser.add_argument("--gated-min", type=float, default=90.0, help="percent of flops")
args = parser.parse_args()


def unreadable(message):
    print(f"check_shares: {message}", file=sys.stderr)
    sys.exit(2)


def plain(name):
    return name.replace("\\", "").replace(" ", "")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# Each cell's threshold is that of the library that holds it. Sequential
# cells are told apart by their groups: ff for flops, latch for latches,
# and the clock_gating_integrated_cell attribute for clock gates.
Cell = collections.namedtuple("Cell", "vt kind inputs outputs function clock")

# Only lines with braces or attributes matter, table values are skipped.
group_line = re.compile(r'\s*(library|cell|pin|ff|latch|statetable)\s*\(\s*"?([^")]*?)"?\s*[,)]')
attribute_line = re.compile(r'\s*(direction|function|clocked_on|clock_gating_integrated_cell|clock_gate_clock_pin)'
                            r'\s*:\s*"?([^";]*?)"?\s*;')

cells = {}
for path in args.liberty:
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as channel:
            lines = channel.read().split("\n")
    except OSError as error:
        unreadable(f"cannot read {path}: {error}")

    vt = None
    depth = 0
    cell = pin = None
    cell_depth = pin_depth = 0
    for line in lines:
        if "{" not in line and "}" not in line and ":" not in line:
            continue
        group = group_line.match(line)
        attribute = None if group else attribute_line.match(line)
        depth += line.count("{")
        if group:
            kind, name = group.groups()
            if kind == "library":
                found = re.search(r"_(SLVT|LVT|RVT)_", name)
                if not found:
                    unreadable(f"{path}: library {name} names no threshold")
                vt = found.group(1)
            elif kind == "cell":
                if vt is None:
                    unreadable(f"{path}: cell {name} before the library name")
                cell = dict(name=name, vt=vt, kind="logic", inputs=[], outputs=[],
                            functions={}, clock=None)
                cell_depth = depth
            elif cell is None:
                pass
            elif kind == "pin":
                pin = name
                pin_depth = depth
            elif kind in ("ff", "latch") and cell["kind"] != "clock_gate":
                cell["kind"] = "flop" if kind == "ff" else "latch"
        elif attribute and cell is not None:
            key, value = attribute.groups()
            if key == "clock_gating_integrated_cell":
                cell["kind"] = "clock_gate"
            elif key == "clocked_on" and cell["kind"] == "flop":
                cell["clock"] = value.strip("!() ")
            elif key == "clock_gate_clock_pin" and pin and value == "true":
                cell["clock"] = pin
            elif key == "direction" and pin:
                if value == "input":
                    cell["inputs"].append(pin)
                elif value == "output":
                    cell["outputs"].append(pin)
            elif key == "function" and pin:
                cell["functions"][pin] = value.replace(" ", "")
        depth -= line.count("}")
        if pin and depth < pin_depth:
            pin = None
        if cell and depth < cell_depth:
            cells.setdefault(cell["name"], cell)
            cell = None
    if vt is None:
        unreadable(f"{path} holds no library")

library = {}
for name, cell in cells.items():
    kind = cell["kind"]
    if kind == "logic" and len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1:
        function = cell["functions"].get(cell["outputs"][0], "").strip("()")
        source = cell["inputs"][0]
        if function == source:
            kind = "buffer"
        elif function in (f"!{source}", f"{source}'"):
            kind = "inverter"
    library[name] = Cell(cell["vt"], kind, cell["inputs"], cell["outputs"],
                         cell["functions"], cell["clock"])
if not library:
    unreadable("the Liberty files hold no cell")

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
# Fill and decap cells are CORE SPACER, taps WELLTAP and end caps ENDCAP.
# None of them count as instances, and fill and decap take no area in the
# utilization.
masters = {}
site_height = None
for path in args.lef:
    try:
        with open(path) as channel:
            text = channel.read()
    except OSError as error:
        unreadable(f"cannot read {path}: {error}")
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.MULTILINE | re.DOTALL):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.MULTILINE)
        kind = re.search(r"^\s*CLASS\s+(\w+)(?:\s+(\w+))?", body, re.MULTILINE)
        if not size or not kind:
            unreadable(f"{path}: macro {name} has no SIZE or CLASS")
        masters[name] = (kind.group(1), kind.group(2) or "", float(size.group(1)) * float(size.group(2)))
    for height in re.findall(r"^SITE\s+\S+.*?^\s*SIZE\s+[\d.]+\s+BY\s+([\d.]+)", text, re.MULTILINE | re.DOTALL):
        site_height = float(height)


def physical(master):
    kind, subclass, area = masters[master]
    return kind == "ENDCAP" or (kind == "CORE" and subclass in ("SPACER", "WELLTAP", "ENDCAP"))


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
try:
    with open(args.netlist) as channel:
        text = channel.read()
except OSError as error:
    unreadable(f"cannot read {args.netlist}: {error}")
text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
text = re.sub(r"//[^\n]*", "", text)
module = re.search(rf"^\s*module\s+{re.escape(args.top)}\b[^;]*;(.*?)^\s*endmodule", text,
                   re.MULTILINE | re.DOTALL)
if not module:
    unreadable(f"{args.netlist} holds no module {args.top}")

inputs = set()
aliases = {}
instances = {}
drivers = {}
connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
for statement in module.group(1).split(";"):
    statement = statement.strip()
    if not statement:
        continue
    words = statement.split(None, 1)
    if words[0] in ("input", "output", "inout", "wire"):
        declared = re.fullmatch(r"\w+\s+(?:\[(\d+):(\d+)\]\s*)?(.+)", statement, re.DOTALL)
        if not declared:
            unreadable(f"{args.netlist}: cannot read '{statement[:80]}'")
        if words[0] == "input":
            high, low, names = declared.groups()
            for name in names.split(","):
                name = plain(name)
                if high is None:
                    inputs.add(name)
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        inputs.add(f"{name}[{bit}]")
        continue
    if words[0] == "assign":
        assigned = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.DOTALL)
        if not assigned:
            unreadable(f"{args.netlist}: cannot read '{statement[:80]}'")
        aliases[plain(assigned.group(1))] = plain(assigned.group(2))
        continue
    instance = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.DOTALL)
    if not instance:
        unreadable(f"{args.netlist}: cannot read '{statement[:80]}'")
    master, name, pins = instance.groups()
    name = plain(name)
    if master not in masters:
        unreadable(f"{args.netlist}: {name} is a {master}, which no LEF file holds")
    nets = {pin: plain(net) for pin, net in connection.findall(pins)}
    instances[name] = (master, nets)
    if master in library:
        for pin in library[master].outputs:
            if nets.get(pin):
                drivers[nets[pin]] = name

if not instances:
    unreadable(f"{args.netlist}: module {args.top} holds no instance")
for clock in args.clocks:
    if clock not in inputs:
        unreadable(f"{clock} is no input of {args.top}")

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
try:
    with open(args.def_file) as channel:
        text = channel.read()
except OSError as error:
    unreadable(f"cannot read {args.def_file}: {error}")
units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
if not units or not components:
    unreadable(f"{args.def_file} has no UNITS or COMPONENTS section")
dbu = int(units.group(1))

placed = {}
for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(2), re.MULTILINE):
    if master not in masters:
        unreadable(f"{args.def_file}: {name} is a {master}, which no LEF file holds")
    placed[plain(name)] = master
if len(placed) != int(components.group(1)):
    unreadable(f"{args.def_file}: {len(placed)} components read of {components.group(1)}")

# The DEF and the netlist must hold the same instances, physical cells aside
netlist_cells = {name for name, (master, nets) in instances.items() if not physical(master)}
def_cells = {name for name, master in placed.items() if not physical(master)}
if netlist_cells != def_cells:
    only_netlist = sorted(netlist_cells - def_cells)
    only_def = sorted(def_cells - netlist_cells)
    unreadable(f"{args.netlist} and {args.def_file} differ: {len(only_netlist)} instances only in "
               f"the netlist ({', '.join(only_netlist[:3])}), {len(only_def)} only in the DEF "
               f"({', '.join(only_def[:3])})")

# The core is the box of the rows
if site_height is None:
    unreadable("no LEF file defines a site")
rows = re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                  text, re.MULTILINE)
if not rows:
    unreadable(f"{args.def_file} has no rows")
height = round(site_height * dbu)
low_x = min(int(x) for x, y, count_x, count_y, step_x, step_y in rows)
low_y = min(int(y) for x, y, count_x, count_y, step_x, step_y in rows)
high_x = max(int(x) + int(count_x) * int(step_x) for x, y, count_x, count_y, step_x, step_y in rows)
high_y = max(int(y) + (int(count_y) - 1) * int(step_y) + height for x, y, count_x, count_y, step_x, step_y in rows)
core_area = (high_x - low_x) * (high_y - low_y) / dbu ** 2

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
failed = 0


def verdict(rule, passed, detail, notes=()):
    global failed
    print(f"{'PASS' if passed else 'FAIL'} {rule}: {detail}")
    for note in notes:
        print(f"     {note}")
    if not passed:
        failed += 1


# SLVT share over standard-cell instances, without macros and physical cells
thresholds = collections.Counter()
for name, (master, nets) in instances.items():
    if masters[master][0] != "CORE" or physical(master):
        continue
    if master not in library:
        unreadable(f"{name} is a {master}, which no Liberty file holds")
    thresholds[library[master].vt] += 1
counted = sum(thresholds.values())
if counted == 0:
    unreadable(f"{args.netlist} holds no standard cell")
slvt = 100.0 * thresholds["SLVT"] / counted
verdict("slvt_share", slvt <= args.slvt_max,
        f"{slvt:.2f} % SLVT of {counted} standard-cell instances, at most {args.slvt_max:g} %",
        [f"RVT {thresholds['RVT']}, LVT {thresholds['LVT']}, SLVT {thresholds['SLVT']}; "
         f"fill, decap, tap and end cap cells and macros are not counted"])


# A flop is gated when its clock pin is reached from a clock port through a
# clock gate, past buffers and inverters. Latches, lockup latches among
# them, are no flops.
traced = {}


def trace(net):
    path = []
    gates = 0
    end = None
    for step in range(256):
        if net in traced:
            end, later = traced[net]
            gates += later
            break
        path.append((net, gates))
        if net in args.clocks:
            end = ("port", net)
            break
        if net in inputs:
            end = ("input", net)
            break
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            end = ("undriven", net)
            break
        driver = drivers[net]
        master, nets = instances[driver]
        cell = library[master]
        if cell.kind == "clock_gate":
            gates += 1
            net = nets.get(cell.clock)
        elif cell.kind in ("buffer", "inverter"):
            net = nets.get(cell.inputs[0])
        else:
            end = ("logic", driver)
            break
        if not net:
            end = ("open", driver)
            break
    else:
        end = ("loop", net)
    for step_net, before in path:
        traced[step_net] = (end, gates - before)
    return end, gates > 0


flops = 0
gated_flops = 0
latches = 0
ungated = collections.Counter()
strays = collections.Counter()
for name, (master, nets) in instances.items():
    cell = library.get(master)
    if cell is None:
        continue
    if cell.kind == "latch":
        latches += 1
        continue
    if cell.kind != "flop":
        continue
    flops += 1
    net = nets.get(cell.clock)
    if not net:
        strays["clock pin open"] += 1
        continue
    (end, where), gated = trace(net)
    if end != "port":
        strays[f"clock from {end} {where}"] += 1
    elif gated:
        gated_flops += 1
    else:
        ungated[name.split(".")[0]] += 1

if flops == 0:
    unreadable(f"{args.netlist} holds no flop")
share = 100.0 * gated_flops / flops
notes = [f"{latches} latches, the lockup latches among them, are not counted as flops"]
if ungated:
    notes.append("ungated by unit: " + ", ".join(f"{unit} {count}" for unit, count in ungated.most_common(8)))
for stray, count in strays.most_common(5):
    notes.append(f"not from a clock port: {count} ({stray})")
verdict("gated_flops", share >= args.gated_min,
        f"{share:.2f} % of {flops} flops behind a clock gate, at least {args.gated_min:g} %", notes)

# Utilization of the core by standard cells, taps and macros
areas = collections.Counter()
for name, master in placed.items():
    kind, subclass, area = masters[master]
    if kind == "CORE" and subclass == "SPACER":
        continue
    if kind == "BLOCK":
        areas["macros"] += area
    elif physical(master):
        areas["taps"] += area
    else:
        areas["cells"] += area
utilization = 100.0 * sum(areas.values()) / core_area
print(f"INFO utilization: {utilization:.2f} % of a {core_area:.1f} um2 core")
print(f"     standard cells {areas['cells']:.1f} um2, taps and end caps {areas['taps']:.1f} um2, "
      f"macros {areas['macros']:.1f} um2; fill and decap cells are not counted")

sys.exit(1 if failed else 0)
