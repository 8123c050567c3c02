#!/usr/bin/env python3
# ============================================================================
# gated_idle_free_clock.py
# Netlist copy with one flop on the ungated clock
# ============================================================================

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: gated_idle_free_clock.py NETLIST OUTPUT FLOP GATE")
source, output, flop, gate = sys.argv[1:]

with open(source) as channel:
    text = channel.read()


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
print(f"gated_idle_free_clock: {flop} moved from {gated} to {free}, the clock input of {gate}")
