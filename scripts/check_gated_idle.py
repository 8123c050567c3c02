#!/usr/bin/env python3
# ============================================================================
# check_gated_idle.py
# Clock pins of the gated units quiet in the idle window
# ============================================================================

import argparse
import collections
import gzip
import re
import sys

from liberty_models import parse

parser = argparse.ArgumentParser(
    description="Check that no clock pin of the named units toggles in the activity of the idle run. "
                "Exit 1 when a pin toggles or the window is not idle, and 2 when the files cannot be judged.")
parser.add_argument("saif", help="activity of the idle window")
parser.add_argument("--netlist", required=True, help="flat gate netlist that the activity was taken on")
parser.add_argument("--lib", action="append", required=True, help="Liberty file of cells or macros")
parser.add_argument("--scope", required=True, help="instance path of the tile in the activity, as bench/dut")
parser.add_argument("--unit", action="append", required=True, help="instance name of a unit to check")
parser.add_argument("--static", action="append", default=[],
                    help="register whose flops must hold their outputs through the window")
parser.add_argument("--allow", required=True, help="instances allowed to clock while idle, with reasons")
parser.add_argument("--report", help="table of the checked registers with their clock toggles")
parser.add_argument("--top", default="abacot_smt")
args = parser.parse_args()


def unreadable(message):
    print(f"check_gated_idle: {message}", file=sys.stderr)
    print("FAIL")
    sys.exit(2)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name.strip()).lstrip("\\")


# ----------------------------------------------------------------------------
# Clock pins by cell
# ----------------------------------------------------------------------------
# A flop is clocked on the pin of its ff group, a latch on that of its
# enable, a clock gate on its clock_gate_clock_pin and a macro on every pin
# marked as a clock.
Cell = collections.namedtuple("Cell", "kind clocks outputs")


def single_pin(text):
    match = re.fullmatch(r"\s*!?\s*\(?\s*([A-Za-z_]\w*)\s*\)?\s*'?\s*", text)
    return match.group(1) if match else None


cells = {}
for path in args.lib:
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as channel:
            text = channel.read()
    except OSError as error:
        unreadable(f"cannot read {path}: {error}")
    try:
        libraries = parse(text).children("library")
    except SystemExit:
        unreadable(f"cannot parse {path}")
    if not libraries or not libraries[0].children("cell"):
        unreadable(f"{path} holds no cells")
    for cell in libraries[0].children("cell"):
        name = cell.names[0]
        if name in cells:
            continue
        pins = [(pin_name, pin.attributes) for pin in cell.children("pin") for pin_name in pin.names]
        outputs = [pin_name for pin_name, attributes in pins if attributes.get("direction") == "output"]
        marked = [pin_name for pin_name, attributes in pins if attributes.get("clock") == "true"]
        if cell.attributes.get("clock_gating_integrated_cell"):
            kind = "clock gate"
            clocks = [pin_name for pin_name, attributes in pins
                      if attributes.get("clock_gate_clock_pin") == "true"]
        elif cell.children("ff"):
            kind = "flop"
            clocks = [single_pin(group.attributes.get("clocked_on", "")) for group in cell.children("ff")]
        elif cell.children("latch"):
            kind = "latch"
            clocks = [single_pin(group.attributes.get("enable", "")) for group in cell.children("latch")]
        elif marked:
            kind = "macro"
            clocks = marked
        else:
            kind = "logic"
            clocks = []
        if None in clocks or (kind != "logic" and not clocks):
            unreadable(f"{path}: the clock pin of {name} is not a single pin")
        cells[name] = Cell(kind, sorted(set(clocks)), outputs)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Instances are read one statement at a time. A cell that no library
# describes may only be a physical cell without connections.
try:
    with open(args.netlist) as channel:
        text = channel.read()
except OSError as error:
    unreadable(f"cannot read {args.netlist}: {error}")
text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
text = re.sub(r"//[^\n]*", "", text)
modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.MULTILINE)
if modules != [args.top]:
    unreadable(f"{args.netlist} must hold module {args.top} alone, not {', '.join(modules) or 'none'}")
body = re.search(r"^\s*module\s+\S+?\s*[(;].*?;(.*)^\s*endmodule", text, re.MULTILINE | re.DOTALL).group(1)

statement_start = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.DOTALL)
instances = {}
for statement in body.split(";"):
    statement = statement.strip()
    if not statement or statement.split(None, 1)[0] in ("input", "output", "inout", "wire", "assign"):
        continue
    match = statement_start.match(statement)
    if not match:
        unreadable(f"{args.netlist}: cannot read '{statement[:80]}'")
    cell_name, instance, connections = match.group(1), plain(match.group(2)), match.group(3)
    if cell_name not in cells and connections.strip():
        unreadable(f"{args.netlist}: no library describes {cell_name} of {instance}")
    instances[instance] = cell_name

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# Every line is a header entry, an instance, a NET or PORT group, a pin
# entry or a closing parenthesis. Pins are kept for instances directly below
# the scope only, because the netlist is flat.
HEADER = re.compile(r'\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\b.*\)')
DURATION = re.compile(r"\(DURATION\s+(\d+)\)")
TIMESCALE = re.compile(r"\(TIMESCALE\s+(1|10|100)\s*(s|ms|us|ns|ps|fs)\)")
UNIT_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
INSTANCE = re.compile(r"\(INSTANCE\s+(\S+)$")
GROUP = re.compile(r"\((NET|PORT)$")
ENTRY = re.compile(r"\((\S+)((?:\s+\((?:T0|T1|TX|TC|IG|TZ|TB)\s+\d+\))+)\)$")
FIELD = re.compile(r"\((T0|T1|TX|TC|IG|TZ|TB)\s+(\d+)\)")

scope = args.scope.split("/")
stack = []
depth = 0
duration = None
unit_ns = None
activity = {}
try:
    with open(args.saif) as channel:
        for number, line in enumerate(channel, 1):
            line = line.strip()
            if not line:
                continue
            if line == ")":
                depth -= 1
                if stack and stack[-1][1] == depth:
                    stack.pop()
                if depth < 0:
                    unreadable(f"{args.saif}:{number}: unbalanced parenthesis")
                continue
            match = INSTANCE.match(line)
            if match:
                stack.append((plain(match.group(1)), depth))
                depth += 1
                continue
            if GROUP.match(line) or line == "(SAIFILE":
                depth += 1
                continue
            match = DURATION.fullmatch(line)
            if match:
                duration = int(match.group(1))
                continue
            match = TIMESCALE.fullmatch(line)
            if match:
                unit_ns = int(match.group(1)) * UNIT_NS[match.group(2)]
                continue
            if HEADER.fullmatch(line):
                continue
            match = ENTRY.match(line)
            if not match:
                unreadable(f"{args.saif}:{number}: unparsed line '{line[:80]}'")
            path = [name for name, _ in stack]
            if len(path) == len(scope) + 1 and path[:-1] == scope:
                fields = dict((key, int(value)) for key, value in FIELD.findall(match.group(2)))
                activity.setdefault(path[-1], {})[plain(match.group(1))] = fields
except OSError as error:
    unreadable(f"cannot read {args.saif}: {error}")
if depth != 0:
    unreadable(f"{args.saif} ends inside a group")
if not duration or not unit_ns:
    unreadable(f"{args.saif} gives no duration or time scale")
if not activity:
    unreadable(f"{args.saif} holds no instance below {args.scope}")


# Pin states over the window, or the reason they can't be judged
def pin_state(instance, pin):
    fields = activity.get(instance, {}).get(pin)
    if fields is None:
        return "no activity"
    if fields.get("T0", 0) + fields.get("T1", 0) + fields.get("TX", 0) != duration:
        return "times do not add up to the window"
    if fields.get("TX", 0) or fields.get("TZ", 0):
        return "unknown"
    if fields.get("TC", 0) or fields.get("IG", 0):
        return f"{fields.get('TC', 0)} toggles"
    return None


# ----------------------------------------------------------------------------
# Allowed instances
# ----------------------------------------------------------------------------
allowed = {}
try:
    with open(args.allow) as channel:
        for number, line in enumerate(channel, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split(None, 1)
            if len(fields) < 2:
                unreadable(f"{args.allow}:{number}: {fields[0]} has no reason")
            if fields[0] not in instances:
                unreadable(f"{args.allow}:{number}: {fields[0]} is not in {args.netlist}")
            allowed[fields[0]] = fields[1]
except OSError as error:
    unreadable(f"cannot read {args.allow}: {error}")

problems = []
print(f"check_gated_idle: window of {duration * unit_ns:.1f} ns, {len(instances)} instances in {args.netlist}")

# ----------------------------------------------------------------------------
# Idle window
# ----------------------------------------------------------------------------
# The idle run opens its window only once STATUS shows an empty queue and an
# idle tile, so a queue count that holds through the window is zero in all
# of it.
for register in args.static:
    flops = sorted(name for name in instances
                   if name.startswith(register) and name[len(register):len(register) + 1] in ("[", "$", "")
                   and getattr(cells.get(instances[name]), "kind", None) == "flop")
    if not flops:
        problems.append(f"register {register} has no flops")
    moved = [f"{name}/{pin} {state}" for name in flops for pin in cells[instances[name]].outputs
             for state in [pin_state(name, pin)] if state]
    print(f"check_gated_idle: register {register}, {len(flops)} flops, {len(moved)} outputs not held")
    for item in moved:
        problems.append(f"register {register} not held: {item}")

# ----------------------------------------------------------------------------
# Clock pins of the units
# ----------------------------------------------------------------------------
# A register is an instance name without its bit index and cell suffix
def register_of(name):
    return re.sub(r"(\[\d+\])?(\$\S*)?$", "", name)


counts = collections.Counter()
registers = collections.OrderedDict()
for unit in args.unit:
    members = sorted(name for name in instances
                     if name.startswith(unit + ".") and cells.get(instances[name], Cell("logic", [], [])).clocks)
    flops = 0
    for name in members:
        cell = cells[instances[name]]
        counts[cell.kind] += 1
        flops += cell.kind in ("flop", "latch")
        states = [f"{pin} {state}" for pin in cell.clocks for state in [pin_state(name, pin)] if state]
        entry = registers.setdefault(register_of(name), [cell.kind, 0, 0])
        entry[1] += 1
        entry[2] += bool(states)
        if not states:
            continue
        counts["clocked"] += 1
        if name in allowed:
            print(f"check_gated_idle: allowed {name} ({cell.kind}, {', '.join(states)}): {allowed[name]}")
            counts["allowed"] += 1
        else:
            problems.append(f"{name} ({cell.kind} {instances[name]}) {', '.join(states)}")
    print(f"check_gated_idle: {unit}, {flops} flops and latches, {len(members) - flops} other clocked cells")
    if not flops:
        problems.append(f"{unit} has no flops in {args.netlist}")

if args.report:
    with open(args.report, "w") as report:
        report.write(f"{'register':<60} {'kind':<10} {'bits':>5} {'clocked':>7}\n")
        for register, (kind, bits, clocked) in registers.items():
            report.write(f"{register:<60} {kind.replace(' ', '_'):<10} {bits:>5} {clocked:>7}\n")
print(f"check_gated_idle: {len(registers)} registers, {sum(1 for entry in registers.values() if entry[2])} "
      f"of them clocked in the window")
print(f"check_gated_idle: {counts['flop']} flops, {counts['latch']} latches, {counts['clock gate']} clock gates "
      f"and {counts['macro']} macros checked, {counts['clocked']} clocked in the window, "
      f"{counts['allowed']} of them allowed")
for problem in problems:
    print(f"FAIL {problem}")
print("FAIL" if problems else "PASS")
sys.exit(1 if problems else 0)
