#!/usr/bin/env python3
# ============================================================================
# gated_idle_free_clock.py
# Netlist copy with one flop on the ungated clock
# ============================================================================

import re
import sys

if len(sys.argv) != 6:
    sys.exit("usage: gated_idle_free_clock.py NETLIST OUTPUT REGISTER GATE FLOP_FILE")
source, output, register, gate, flop_file = sys.argv[1:]

with open(source) as channel:
    text = channel.read()

# The register's flop keeps the register's name with a suffix that names
# the flop's kind ($_DFF_P_, $_SDFF_PP0_ and the like), which changes with
# the logic around it. Exactly one instance must match.
names = sorted(set(re.findall(
    rf"^\s*\w+\s+\\({re.escape(register)}\$_\w+_)\s+\(", text, re.MULTILINE)))
if len(names) != 1:
    sys.exit(f"gated_idle_free_clock: {len(names)} flops of register {register} in {source}, "
             f"one wanted: {' '.join(names) or 'none'}")
flop = names[0]


# Span of the CLK connection of an instance, and its net
def clock_pin(instance):
    start = re.search(rf"^\s*\w+\s+{re.escape(chr(92) + instance)}\s+\(", text, re.MULTILINE)
    if not start:
        sys.exit(f"gated_idle_free_clock: no instance {instance} in {source}")
    end = text.index(";", start.end())
    pin = re.compile(r"\.CLK\(\s*([^()\s]+)\s*\)").search(text, start.end(), end)
    if not pin:
        sys.exit(f"gated_idle_free_clock: {instance} has no CLK connection")
    return pin.span(1), pin.group(1)


(flop_start, flop_end), gated = clock_pin(flop)
free = clock_pin(gate)[1]
if gated == free:
    sys.exit(f"gated_idle_free_clock: {flop} already takes {free}")

with open(output, "w") as channel:
    channel.write(text[:flop_start] + free + text[flop_end:])
with open(flop_file, "w") as channel:
    channel.write(flop + "\n")
print(f"gated_idle_free_clock: {flop} moved from {gated} to {free}, the clock input of {gate}")
