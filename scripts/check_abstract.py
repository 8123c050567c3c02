#!/usr/bin/env python3
# ============================================================================
# check_abstract.py
# Abstract LEF held against the routed DEF
# ============================================================================

import argparse
import re
import sys

SIDES = ("west", "east", "south", "north")


class Unreadable(Exception):
    pass


def transform(rect, origin, orient):
    x0, y0, x1, y1 = rect
    ox, oy = origin
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orient not in turns:
        raise Unreadable(f"orientation {orient}")
    ax, ay = turns[orient](x0, y0)
    bx, by = turns[orient](x1, y1)
    return (min(ax, bx) + ox, min(ay, by) + oy, max(ax, bx) + ox, max(ay, by) + oy)


# ----------------------------------------------------------------------------
# DEF pins
# ----------------------------------------------------------------------------
def read_def(path):
    units = None
    die = None
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise Unreadable("DIEAREA is not a rectangle")
                die = tuple(numbers)
            elif words[0] == "PINS":
                break
        else:
            raise Unreadable("no PINS section")
        for line in handle:
            if line.split()[:2] == ["END", "PINS"]:
                break
            lines.append(line)
        else:
            raise Unreadable("PINS section has no end")
    if units is None or die is None:
        raise Unreadable("UNITS or DIEAREA missing")

    pins = {}
    for statement in " ".join(lines).split(";"):
        tokens = statement.replace("(", " ").replace(")", " ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise Unreadable(f"pin statement: {statement.strip()[:60]}")
        name = tokens[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        pending = []
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word == "DIRECTION":
                pin["direction"] = tokens[index + 1]
                index += 2
            elif word == "USE":
                pin["use"] = tokens[index + 1]
                index += 2
            elif word == "LAYER":
                layer = tokens[index + 1]
                index += 2
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                rect = tuple(int(value) for value in tokens[index:index + 4])
                pending.append((layer, rect))
                index += 4
            elif word in ("PLACED", "FIXED", "COVER"):
                origin = (int(tokens[index + 1]), int(tokens[index + 2]))
                orient = tokens[index + 3]
                for layer, rect in pending:
                    pin["shapes"].add((layer, transform(rect, origin, orient)))
                pending = []
                index += 4
            else:
                index += 1
        if pending:
            raise Unreadable(f"pin {name} has shapes without a placement")
        pins[name] = pin
    return units, die, pins


# ----------------------------------------------------------------------------
# LEF macro
# ----------------------------------------------------------------------------
def read_lef(path, units):
    tokens = []
    with open(path) as handle:
        for line in handle:
            tokens += line.split("#", 1)[0].replace(";", " ; ").split()

    def dbu(value):
        return int(round(float(value) * units))

    size = None
    pins = {}
    obstructions = {}
    index = 0
    macros = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "MACRO":
            macros += 1
            index += 2
        elif word == "SIZE":
            size = (dbu(tokens[index + 1]), dbu(tokens[index + 3]))
            index += 4
        elif word == "PIN":
            name = tokens[index + 1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
            index += 2
            layer = None
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                if tokens[index] == "DIRECTION":
                    pin["direction"] = tokens[index + 1]
                elif tokens[index] == "USE":
                    pin["use"] = tokens[index + 1]
                elif tokens[index] == "LAYER":
                    layer = tokens[index + 1]
                elif tokens[index] == "RECT":
                    pin["shapes"].add((layer, tuple(dbu(value) for value in tokens[index + 1:index + 5])))
                    index += 4
                index += 1
            pins[name] = pin
            index += 2
        elif word == "OBS":
            index += 1
            layer = None
            while tokens[index] != "END":
                if tokens[index] == "LAYER":
                    layer = tokens[index + 1]
                    obstructions.setdefault(layer, [])
                elif tokens[index] == "RECT":
                    obstructions[layer].append(tuple(dbu(value) for value in tokens[index + 1:index + 5]))
                    index += 4
                index += 1
            index += 1
        else:
            index += 1
    if macros != 1 or size is None:
        raise Unreadable(f"{macros} macros, size {'missing' if size is None else 'found'}")
    return size, pins, obstructions


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def side(shapes, width, height):
    found = set()
    for _, (x0, y0, x1, y1) in shapes:
        touched = [x0 <= 0, x1 >= width, y0 <= 0, y1 >= height]
        found |= {name for name, hit in zip(SIDES, touched) if hit}
    return " ".join(sorted(found)) or "inside"


def check(lef_path, def_path, obstructed, supplies, supply_layer):
    units, die, def_pins = read_def(def_path)
    size, lef_pins, obstructions = read_lef(lef_path, units)
    width, height = die[2] - die[0], die[3] - die[1]
    results = []

    def rule(name, misses, passed):
        if misses:
            shown = ", ".join(misses[:8]) + (f" and {len(misses) - 8} more" if len(misses) > 8 else "")
            results.append(f"FAIL {name}: {shown}")
        else:
            results.append(f"PASS {name}: {passed}")

    rule("size", [] if size == (width, height) else [f"LEF {size} against DEF die {width} x {height}"],
         f"{width / units:g} x {height / units:g} um")

    signal_def = {name: pin for name, pin in def_pins.items() if name not in supplies}
    signal_lef = {name: pin for name, pin in lef_pins.items() if name not in supplies}
    misses = [f"{name} not in LEF" for name in sorted(set(signal_def) - set(signal_lef))]
    misses += [f"{name} not in DEF" for name in sorted(set(signal_lef) - set(signal_def))]
    both = sorted(set(signal_def) & set(signal_lef))
    misses += [f"{name} is {signal_lef[name]['direction']} in LEF, {signal_def[name]['direction']} in DEF"
               for name in both if signal_lef[name]["direction"] != signal_def[name]["direction"]]
    rule("pins", misses, f"{len(both)} signal pins with their directions")

    def layers(pin):
        return " ".join(sorted({layer for layer, _ in pin["shapes"]}))

    rule("layers", [f"{name} on {layers(signal_lef[name]) or 'nothing'} in LEF, {layers(signal_def[name])} in DEF"
                    for name in both if layers(signal_lef[name]) != layers(signal_def[name])],
         "every pin on its DEF layers")

    sides = {name: side(signal_def[name]["shapes"], width, height) for name in both}
    rule("sides", [f"{name} on {side(signal_lef[name]['shapes'], width, height)} in LEF, {sides[name]} in DEF"
                   for name in both if side(signal_lef[name]["shapes"], width, height) != sides[name]],
         ", ".join(f"{sum(1 for value in sides.values() if value == edge)} {edge}" for edge in SIDES))

    rule("shapes", [name for name in both if signal_lef[name]["shapes"] != signal_def[name]["shapes"]
                    and layers(signal_lef[name]) == layers(signal_def[name])],
         "every pin shape equal to the DEF's")

    full = (0, 0, width, height)
    misses = []
    for layer in obstructed:
        covers = [rect for rect in obstructions.get(layer, [])
                  if rect[0] <= full[0] and rect[1] <= full[1] and rect[2] >= full[2] and rect[3] >= full[3]]
        if not covers:
            misses.append(f"{layer} not obstructed over the whole outline")
    rule("obstruction", misses, f"{' '.join(obstructed)} obstructed over the whole outline "
         f"(LEF obstructs {' '.join(layer for layer in obstructions)})")

    misses = []
    for name, use in supplies.items():
        if name not in lef_pins or name not in def_pins:
            misses.append(f"{name} missing from {'LEF' if name not in lef_pins else 'DEF'}")
            continue
        pin = lef_pins[name]
        if pin["use"] != use:
            misses.append(f"{name} is USE {pin['use']}, not {use}")
        other = sorted({layer for layer, _ in pin["shapes"]} - {supply_layer})
        if other or not pin["shapes"]:
            misses.append(f"{name} on {' '.join(other) or 'no layer'}, not {supply_layer} alone")
        elif pin["shapes"] != def_pins[name]["shapes"]:
            misses.append(f"{name} shapes differ from the DEF's")
    rule("supply", misses, ", ".join(f"{name} ({use}) with {len(lef_pins[name]['shapes'])} straps on {supply_layer}"
                                     for name, use in supplies.items() if name in lef_pins))
    return results


def main():
    parser = argparse.ArgumentParser(description="Compare an abstract LEF with the routed DEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--obstructed", nargs="+", default=[f"M{level}" for level in range(1, 8)])
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--supply-layer", default="M9")
    args = parser.parse_args()
    try:
        results = check(args.lef, args.def_path, args.obstructed,
                        {args.power: "POWER", args.ground: "GROUND"}, args.supply_layer)
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL unreadable: {error}")
        return 2
    print("\n".join(results))
    return 1 if any(line.startswith("FAIL") for line in results) else 0


if __name__ == "__main__":
    sys.exit(main())
