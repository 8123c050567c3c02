# ============================================================================
# scan_bench.py
# Scan shift bench setup from the chain file
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Write the chain package and the tile wrapper of the scan shift bench.")
parser.add_argument("chains", help="chain file written by the scan stitch stage")
parser.add_argument("netlist", help="gate netlist whose ports the wrapper connects")
parser.add_argument("output", help="SystemVerilog file to write")
parser.add_argument("--top", default="abacot_smt")
parser.add_argument("--count", type=int, required=True, help="number of chains expected")
parser.add_argument("--clocks", nargs="+", required=True, help="ports driven by the shift clock")
parser.add_argument("--high", nargs="*", default=[], help="inputs held at 1, such as resets")
parser.add_argument("--enable", required=True, help="scan enable port, held at 1")
args = parser.parse_args()


def fail(message):
    sys.exit(f"scan_bench: {message}")


# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------
# A chain line gives the ports, the flop count, the lockup latches and
# whether an inverter ends the chain. Each member follows on a line of its
# own.
chains = {}
current = None
with open(args.chains) as listing:
    for number, line in enumerate(listing, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 7:
            index, port_in, port_out, flops, lockups, inverter = words[1:]
            if not (index.isdigit() and flops.isdigit() and lockups.isdigit() and inverter in ("0", "1")):
                fail(f"{args.chains}:{number}: cannot read '{line.strip()}'")
            current = int(index)
            if current in chains:
                fail(f"{args.chains}:{number}: chain {current} listed twice")
            chains[current] = dict(port_in=port_in, port_out=port_out, flops=int(flops),
                                   lockups=int(lockups), inverter=int(inverter),
                                   members={"flop": 0, "lockup": 0, "inverter": 0})
        elif words[0] in ("flop", "lockup", "inverter") and current is not None:
            chains[current]["members"][words[0]] += 1
        else:
            fail(f"{args.chains}:{number}: cannot read '{line.strip()}'")

if sorted(chains) != list(range(args.count)):
    fail(f"{args.chains} lists chains {sorted(chains)}, not 0 to {args.count - 1}")

# The counts on each chain line must agree with the members listed under it
for index, chain in sorted(chains.items()):
    members = chain["members"]
    if (members["flop"], members["lockup"], members["inverter"]) != \
            (chain["flops"], chain["lockups"], chain["inverter"]):
        fail(f"chain {index} lists {members['flop']} flops, {members['lockup']} lockups and "
             f"{members['inverter']} inverters against {chain['flops']}, {chain['lockups']} "
             f"and {chain['inverter']} on its chain line")

# ----------------------------------------------------------------------------
# Ports of the tile
# ----------------------------------------------------------------------------
with open(args.netlist) as netlist:
    text = netlist.read()
module = re.search(rf"^\s*module\s+{re.escape(args.top)}\b(.*?)^\s*endmodule", text,
                   re.MULTILINE | re.DOTALL)
if not module:
    fail(f"{args.netlist} holds no module {args.top}")

ports = {}
declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                         re.MULTILINE)
for direction, high, low, names in declaration.findall(module.group(1)):
    width = abs(int(high) - int(low)) + 1 if high else 1
    for name in names.split(","):
        ports[name.strip()] = (direction, width, int(low) if low else 0)
if not ports:
    fail(f"{args.netlist}: module {args.top} declares no ports")


def bit_of(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    if not match or match.group(1) not in ports:
        fail(f"{args.chains} names {port}, which is no bit of a port of {args.top}")
    return match.group(1), int(match.group(2))


# Chain ends by port bit
ends = {}
for index, chain in chains.items():
    for side, key in (("in", "port_in"), ("out", "port_out")):
        name, bit = bit_of(chain[key])
        if (name, bit) in ends:
            fail(f"{chain[key]} ends two chains")
        ends[(name, bit)] = (side, index)

for name in args.clocks + args.high + [args.enable]:
    if name not in ports or ports[name][0] != "input":
        fail(f"{name} is no input of {args.top}")

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# Scan bits go to the bench's chain vectors, clocks to its clock, the
# enable and the listed inputs to 1, other inputs to 0, and other outputs
# stay open.
connections = []
for name, (direction, width, low) in ports.items():
    if name in args.clocks:
        value = "clock"
    elif name == args.enable or name in args.high:
        value = "1'b1"
    elif any(end[0] == name for end in ends):
        bits = []
        for bit in range(low + width - 1, low - 1, -1):
            if (name, bit) not in ends:
                bits.append("1'b0" if direction == "input" else "")
                continue
            side, index = ends[(name, bit)]
            if (side == "in") != (direction == "input"):
                fail(f"{name}[{bit}] is an {direction} but ends chain {index} on its {side} side")
            bits.append(f"chain_{side}[{index}]")
        if "" in bits:
            fail(f"{name} has bits that no chain uses")
        value = "{" + ", ".join(bits) + "}"
    elif direction == "input":
        value = f"{width}'d0"
    else:
        value = ""
    connections.append(f"    .{name}({value})")

# ----------------------------------------------------------------------------
# Package and wrapper
# ----------------------------------------------------------------------------
count = args.count
lengths = [chains[index]["flops"] for index in range(count)]

# Each scan flop drives QN only, so every flop inverts, and so does an end
# inverter. Lockup latches pass their bit unchanged.
inverted = [(chains[index]["flops"] + chains[index]["inverter"]) % 2 for index in range(count)]

names_in = ", ".join(f'"{chains[index]["port_in"]}"' for index in range(count))
names_out = ", ".join(f'"{chains[index]["port_out"]}"' for index in range(count))
port_list = ",\n".join(connections)

with open(args.output, "w") as output:
    output.write(f"""// Written by scripts/scan_bench.py from {args.chains}

package scan_chains_pkg;

  localparam int    CHAINS = {count};
  localparam int    LENGTH [CHAINS] = '{{{", ".join(map(str, lengths))}}};
  localparam bit    INVERTED [CHAINS] = '{{{", ".join(map(str, inverted))}}};
  localparam int    LONGEST = {max(lengths)};
  localparam string PORT_IN [CHAINS] = '{{{names_in}}};
  localparam string PORT_OUT [CHAINS] = '{{{names_out}}};

endpackage

module scan_tile (
  input  logic              clock,
  input  logic [{count - 1}:0] chain_in,
  output wire  [{count - 1}:0] chain_out
);

  {args.top} dut (
{port_list}
  );

endmodule
""")

lockups = sum(chain["lockups"] for chain in chains.values())
print(f"scan_bench: {count} chains of {min(lengths)} to {max(lengths)} flops, "
      f"{lockups} lockup latches, {sum(inverted)} inverting, in {args.output}")
