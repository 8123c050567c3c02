# ============================================================================
# scan_broken_chain.py
# Netlist copy with one scan chain cut short
# ============================================================================
#
# Usage: python3 tests/cases/scan_broken_chain.py NETLIST CHAINS OUT [CHAIN]
#
# The middle flop of the chain (5 unless given) takes its scan input from
# the flop two places before it, so the flop between them drops out. The
# chain is then one flop short and one inversion short, and the scan shift
# bench must fail on that chain alone.

import re
import sys

if len(sys.argv) not in (4, 5):
    sys.exit("usage: python3 scan_broken_chain.py NETLIST CHAINS OUT [CHAIN]")
netlist_file, chains_file, out_file = sys.argv[1:4]
target = int(sys.argv[4]) if len(sys.argv) == 5 else 5

# Flops of the chain, in order
flops = []
current = None
with open(chains_file) as listing:
    for line in listing:
        words = line.split()
        if words[:1] == ["chain"]:
            current = int(words[1])
        elif words[:1] == ["flop"] and current == target:
            flops.append(words[1].replace("\\", ""))
if len(flops) < 3:
    sys.exit(f"scan_broken_chain: chain {target} of {chains_file} has fewer than 3 flops")

with open(netlist_file) as netlist:
    text = netlist.read()


def statement(name):
    form = f"\\{name} " if re.search(r"[^A-Za-z0-9_]", name) else name
    match = re.search(rf"\s{re.escape(form)}\s*\((.*?)\);", text, re.DOTALL)
    if not match:
        sys.exit(f"scan_broken_chain: no instance {name} in {netlist_file}")
    return match


def pin(match, name):
    found = re.search(rf"\.{name}\(([^()]*)\)", match.group(1))
    if not found:
        sys.exit(f"scan_broken_chain: {name} of {match.group(0)[:60]} is not connected")
    return found


middle = len(flops) // 2
source = statement(flops[middle - 2])
victim = statement(flops[middle])
new_net = pin(source, "QN").group(1).strip()
old_pin = pin(victim, "SI")

start = victim.start(1) + old_pin.start(1)
end = victim.start(1) + old_pin.end(1)
text = text[:start] + new_net + text[end:]

with open(out_file, "w") as output:
    output.write(text)
print(f"scan_broken_chain: chain {target} flop {middle} ({flops[middle]}) takes SI from "
      f"{new_net}, the QN of flop {middle - 2}, instead of {old_pin.group(1).strip()}")
