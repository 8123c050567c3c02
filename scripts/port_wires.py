#!/usr/bin/env python3
# ============================================================================
# port_wires.py
# Input constraints of a model corrected for port wires
# ============================================================================

import argparse
import gzip
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
EDGES = ("rise", "fall")


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    index = text.index("{", start)
    while True:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


def indices(text):
    return [re.search(rf'index_{number}\s*\("([^"]+)"', text) for number in (1, 2)]


def templates(text):
    """Variables and indices of every table template."""
    found = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", text):
        body = text[match.end():group_end(text, match.end())]
        found[match.group(1)] = (re.findall(r"variable_\d\s*:\s*(\w+)", body), indices(body))
    return found


def table(body, name, variables):
    """Table name of a timing group as (slew axis, load axis, rows by slew)."""
    match = re.search(name + r"\s*\(\s*(\w+)\s*\)", body)
    if not match:
        raise ValueError(f"no {name} table")
    text = body[match.end():group_end(body, match.end())]
    order, defaults = variables[match.group(1)]
    found = [own or default for own, default in zip(indices(text), defaults)]
    if not all(found):
        raise ValueError(f"{name} has no indices")
    axes = [[float(value) for value in NUMBER.findall(index.group(1))] for index in found]
    rows = [[float(value) for value in NUMBER.findall(row)] for row in re.findall(r'"([^"]+)"', text.split("values", 1)[1])]
    if order == ["input_net_transition", "total_output_net_capacitance"]:
        return axes[0], axes[1], rows
    if order == ["total_output_net_capacitance", "input_net_transition"]:
        return axes[1], axes[0], [list(column) for column in zip(*rows)]
    raise ValueError(f"{name} is indexed by {order}")


def span(axis, value):
    """Lower index and fraction on an axis, extrapolating past either end."""
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(entry, slew, load):
    slews, loads, rows = entry
    row, across = span(slews, slew)
    column, down = span(loads, load)
    return (rows[row][column] * (1 - across) * (1 - down) + rows[row + 1][column] * across * (1 - down)
            + rows[row][column + 1] * (1 - across) * down + rows[row + 1][column + 1] * across * down)


def driver_arc(paths, cell, pin):
    """Delay and slew tables of one output pin of a library cell, searched in paths."""
    for path in paths:
        text = read_text(path)
        match = re.search(r"cell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)", text)
        if not match:
            continue
        body = text[match.end():group_end(text, match.end())]
        variables = templates(text)
        head = re.search(r"pin\s*\(\s*\"?" + re.escape(pin) + r"\"?\s*\)", body)
        if not head:
            raise ValueError(f"{cell} has no pin {pin}")
        pin_body = body[head.end():group_end(body, head.end())]
        arcs = [pin_body[timing.end():group_end(pin_body, timing.end())]
                for timing in re.finditer(r"timing\s*\(\s*\)", pin_body)]
        if len(arcs) != 1:
            raise ValueError(f"{cell}/{pin} has {len(arcs)} arcs, and the driving cell names no input")
        arc = arcs[0]
        sense = re.search(r"timing_sense\s*:\s*(\w+)", arc)
        return {
            "negative": bool(sense) and sense.group(1) == "negative_unate",
            "delay": {edge: table(arc, f"cell_{edge}", variables) for edge in EDGES},
            "slew": {edge: table(arc, f"{edge}_transition", variables) for edge in EDGES},
        }
    raise ValueError(f"no library holds {cell}")


def pin_loads(model):
    """Lowest and highest rise and fall capacitance of every input pin of a model."""
    loads = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', model):
        body = model[match.end():group_end(model, match.start())]
        body = body.split("timing()", 1)[0]
        if not re.search(r"direction\s*:\s*input", body):
            continue
        entry = {}
        for edge in EDGES:
            ranged = re.search(edge + r"_capacitance_range\s*\(\s*([^,]+),\s*([^)]+)\)", body)
            single = re.search(edge + r"_capacitance\s*:\s*([^;]+);", body)
            if ranged:
                entry[edge] = (float(ranged.group(1)), float(ranged.group(2)))
            elif single:
                entry[edge] = (float(single.group(1)),) * 2
        if len(entry) == 2:
            loads[match.group(1)] = entry
    return loads


# ----------------------------------------------------------------------------
# Driver delay and slew into the model's pin capacitance
# ----------------------------------------------------------------------------
# A driving cell counts only the delay that its load adds, that is the
# table's delay at the load less that at no load. The chip's timer puts
# this delay and slew at the model's pin, with its capacitance lumped. Hold
# takes the lower end of the pin's capacitance range and the early derate.
def drive(args):
    loads = pin_loads(read_text(args.model))
    arcs = {}
    with open(args.drivers) as handle:
        rows = [line.split("\t") for line in handle.read().splitlines()[1:] if line]
    with open(args.out, "w") as handle:
        handle.write("port\trise_delay\trise_slew\tfall_delay\tfall_slew\n")
        for port, cell, pin, input_rise, input_fall in rows:
            if port not in loads:
                print(f"port_wires: {port} is no input pin of {args.model}")
                return 2
            if (cell, pin) not in arcs:
                arcs[cell, pin] = driver_arc(args.liberty, cell, pin)
            arc = arcs[cell, pin]
            source = {"rise": float(input_rise), "fall": float(input_fall)}
            values = []
            for edge in EDGES:
                slew = source[{"rise": "fall", "fall": "rise"}[edge] if arc["negative"] else edge]
                load = loads[port][edge][0]
                delay = lookup(arc["delay"][edge], slew, load) - lookup(arc["delay"][edge], slew, 0.0)
                values += [args.early * delay, lookup(arc["slew"][edge], slew, load)]
            handle.write(port + "\t" + "\t".join(f"{value:.4f}" for value in values) + "\n")
    print(f"port_wires: drive of {len(rows)} inputs written to {args.out}")
    return 0


# ----------------------------------------------------------------------------
# Hold constraints moved by the difference
# ----------------------------------------------------------------------------
# A shift is the model's arrival less the routed one, so a positive shift
# raises the hold constraint by as much. Setup is left as written, because
# the lumped capacitance only makes it pessimistic.
def shift(args):
    with open(args.shifts) as handle:
        rows = [line.split("\t") for line in handle.read().splitlines()[1:] if line]
    shifts = {row[0]: {"rise": float(row[1]), "fall": float(row[2])} for row in rows}
    text = read_text(args.model)
    unknown = sorted(port for port in shifts if f'pin("{port}")' not in text)
    if unknown:
        print(f"port_wires: {' '.join(unknown[:5])} is no pin of {args.model}")
        return 2

    lines = text.split("\n")
    pin = kind = edge = None
    inside = False
    moved = set()
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r"\s*(rise|fall)_constraint\(", line)
        if match:
            edge = match.group(1)
            continue
        if edge and "values" in line:
            inside = True
        if not inside:
            continue
        inside = not line.rstrip().endswith(";")
        table_edge = edge
        if not inside:
            edge = None
        if pin not in shifts or kind not in ("hold_rising", "hold_falling"):
            continue
        amount = shifts[pin][table_edge]
        head, _, rest = line.partition('"')
        body, _, tail = rest.rpartition('"')
        lines[index] = head + '"' + NUMBER.sub(lambda number: f"{float(number.group()) + amount:.2f}", body) + '"' + tail
        moved.add(pin)

    for index, line in enumerate(lines):
        if line.startswith("library"):
            lines.insert(index + 1, "  /* Hold constraints of the inputs raised by what the lumped pin capacitance "
                                    "gains over the routed port wire at the constraints' driving cells */")
            break
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    largest = max(shifts, key=lambda port: max(shifts[port].values()))
    print(f"port_wires: hold constraints of {len(moved)} inputs moved in {args.out}, {len(shifts) - len(moved)} "
          f"without them, most at {largest} (+{shifts[largest]['rise']:.2f} ps rise, "
          f"+{shifts[largest]['fall']:.2f} ps fall)")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Correct a model's input constraints for its port wires.")
    commands = parser.add_subparsers(dest="command", required=True)
    drive_parser = commands.add_parser("drive", help="driver delay and slew into each lumped pin capacitance")
    drive_parser.add_argument("--model", required=True)
    drive_parser.add_argument("--drivers", required=True, help="port, cell, pin and input slews, a line each")
    drive_parser.add_argument("--liberty", nargs="+", required=True)
    drive_parser.add_argument("--early", type=float, default=1.0)
    drive_parser.add_argument("--out", required=True)
    shift_parser = commands.add_parser("shift", help="raise the hold constraints of each input")
    shift_parser.add_argument("model")
    shift_parser.add_argument("out")
    shift_parser.add_argument("--shifts", required=True)
    args = parser.parse_args()
    try:
        return drive(args) if args.command == "drive" else shift(args)
    except ValueError as error:
        print(f"port_wires: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
