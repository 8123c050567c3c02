#!/usr/bin/env python3
# ============================================================================
# liberty_models.py
# Zero-delay Verilog cell models from Liberty functions
# ============================================================================

import argparse
import gzip
import re
import sys


def fail(message):
    print(f"liberty_models: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\s*\n)|([^\s{}();:,"\\]+))', re.S)


def tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        comment, string, punct, continuation, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield ("string", string[1:-1])
        elif punct is not None:
            yield ("punct", punct)
        elif word is not None:
            yield ("word", word)
    if text[position:].strip():
        fail(f"unread Liberty text at offset {position}: {text[position:position + 40]!r}")


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = list(tokens(text))
    index = 0

    def value_at(position):
        if position >= len(stream):
            fail("Liberty text ends inside a group")
        return stream[position][1]

    def group_body(group, closed):
        nonlocal index
        while index < len(stream):
            kind, value = stream[index]
            if kind == "punct" and value == "}":
                if not closed:
                    fail("unbalanced } in Liberty text")
                index += 1
                return group
            if kind not in ("word", "string"):
                fail(f"unexpected {value!r} in group {group.kind}")
            name = value
            index += 1
            following = value_at(index)
            # A simple attribute holds one value, and its semicolon may be
            # left out at the end of a line.
            if following == ":":
                index += 1
                group.attributes[name] = value_at(index)
                index += 1
                if index < len(stream) and stream[index] == ("punct", ";"):
                    index += 1
            elif following == "(":
                index += 1
                arguments = []
                while value_at(index) != ")":
                    if value_at(index) != ",":
                        arguments.append(value_at(index))
                    index += 1
                index += 1
                if index < len(stream) and stream[index][1] == "{":
                    index += 1
                    group.groups.append(group_body(Group(name, arguments), True))
                else:
                    if index < len(stream) and stream[index][1] == ";":
                        index += 1
                    group.attributes.setdefault(name, arguments)
            else:
                fail(f"unexpected {following!r} after {name}")
        if closed:
            fail(f"group {group.kind} is not closed")
        return group

    return group_body(Group("file", []), False)


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------
# Liberty precedence: negation, then AND (&, * or a space), XOR, OR (|, +).
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()])")


def verilog_function(text, signals):
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            fail(f"cannot read function {text!r}")
        items.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return items[index] if index < len(items) else None

    def take():
        nonlocal index
        if index >= len(items):
            fail(f"function {text!r} ends early")
        index += 1
        return items[index - 1]

    def operand():
        token = take()
        if token == "!":
            result = f"~{operand()}"
        elif token == "(":
            result = f"({either()})"
            if take() != ")":
                fail(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            if token not in signals:
                fail(f"function {text!r} names unknown pin {token}")
            result = token
        else:
            fail(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def product():
        terms = [operand()]
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            terms.append(operand())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def either():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    result = either()
    if index != len(items):
        fail(f"trailing text in function {text!r}")
    return result


def clock_edge(text, signals):
    match = re.fullmatch(r"\s*(!?)\s*\(?\s*([A-Za-z_][A-Za-z0-9_]*)\s*\)?\s*(')?\s*", text)
    if not match or match.group(2) not in signals:
        fail(f"clock {text!r} is not a single pin")
    falling = bool(match.group(1)) != bool(match.group(3))
    return ("negedge " if falling else "posedge ") + match.group(2)


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def cell_model(cell):
    name = cell.names[0]
    inputs, outputs = [], []
    functions = {}
    if cell.children("bus") or cell.children("bundle"):
        fail(f"{name}: buses are not modelled")
    for pin in cell.children("pin"):
        direction = pin.attributes.get("direction", "")
        for pin_name in pin.names:
            if direction == "input":
                inputs.append(pin_name)
            elif direction == "output":
                text = pin.attributes.get("function") or pin.attributes.get("state_function")
                if text is None:
                    fail(f"{name}: output {pin_name} has no function")
                outputs.append(pin_name)
                functions[pin_name] = text
            elif direction != "internal":
                fail(f"{name}: pin {pin_name} has direction {direction!r}")

    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input  {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    signals = set(inputs)

    for group in cell.children("ff") + cell.children("latch"):
        for attribute in ("clear", "preset", "clear_preset_var1", "clear_preset_var2"):
            if attribute in group.attributes:
                fail(f"{name}: {attribute} is not modelled")
        state, inverse = group.names[0], group.names[1]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        if group.kind == "ff":
            edge = clock_edge(group.attributes["clocked_on"], signals)
            data = verilog_function(group.attributes["next_state"], signals)
            lines.append(f"  always @({edge}) {state} <= {data};")
        else:
            enable = verilog_function(group.attributes["enable"], signals)
            data = verilog_function(group.attributes["data_in"], signals)
            lines.append(f"  always_latch if ({enable}) {state} = {data};")
        signals |= {state, inverse}

    # Integrated clock gates come as a state table. It is taken by the
    # cell's gating kind, a latch open while CLK is low, instead of row by row.
    gating = cell.attributes.get("clock_gating_integrated_cell", "")
    tables = cell.children("statetable")
    if tables:
        if gating not in ("latch_posedge", "latch_posedge_precontrol"):
            fail(f"{name}: state table of kind {gating or 'none'!r} is not modelled")
        columns = tables[0].names[0].split()
        enables = [pin for pin in columns if pin in inputs and pin != "CLK"]
        if "CLK" not in columns or len(tables[0].names) < 2 or len(enables) not in (1, 2):
            fail(f"{name}: unexpected state table {tables[0].names}")
        state = tables[0].names[1].strip()
        lines.append(f"  reg {state};")
        lines.append(f"  always_latch if (!CLK) {state} = {' | '.join(enables)};")
        signals.add(state)
    elif gating:
        fail(f"{name}: clock gate without a state table")

    for pin in outputs:
        lines.append(f"  assign {pin} = {verilog_function(functions[pin], signals)};")
    lines.append("endmodule")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Cells of the netlists
# ----------------------------------------------------------------------------
INSTANCE = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((\s*\);)?")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def netlist_cells(paths):
    connected = {}
    for path in paths:
        with open(path) as netlist:
            for line in netlist:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    name = match.group(1)
                    connected[name] = connected.get(name, False) or not match.group(3)
    return connected


def main():
    parser = argparse.ArgumentParser(description="Write zero-delay cell models from Liberty.")
    parser.add_argument("output")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, plain or gzip")
    parser.add_argument("--netlist", action="append", default=[], help="model only the cells it uses")
    parser.add_argument("--skip", action="append", default=[], help="cell or module modelled elsewhere")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.lib:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library_file:
            library = parse(library_file.read())
        libraries = library.children("library")
        if not libraries or not libraries[0].children("cell"):
            fail(f"no cells in {path}")
        for cell in libraries[0].children("cell"):
            cells.setdefault(cell.names[0], cell)

    # Physical cells such as taps have no Liberty view. They get an empty
    # model when no instance has a connection, and any other cell that no
    # library describes is refused.
    wanted = sorted(set(cells) - set(arguments.skip))
    empty = []
    if arguments.netlist:
        used = netlist_cells(arguments.netlist)
        for name in arguments.skip:
            used.pop(name, None)
        wanted = sorted(set(used) & set(cells))
        empty = sorted(name for name in used if name not in cells and not used[name])
        unknown = sorted(name for name in used if name not in cells and used[name])
        if unknown:
            fail(f"no Liberty view of {', '.join(unknown)}")
        if not wanted:
            fail("the netlists use none of the cells")

    with open(arguments.output, "w") as output:
        output.write("// Zero-delay models written from Liberty functions\n\n")
        for name in wanted:
            output.write(cell_model(cells[name]) + "\n\n")
        for name in empty:
            output.write(f"module {name} ();\nendmodule\n\n")
    print(f"liberty_models: {len(wanted)} of {len(cells)} cells and {len(empty)} empty cells "
          f"written to {arguments.output}")


if __name__ == "__main__":
    main()
