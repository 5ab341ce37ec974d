# expect: always-on registers unknown
# target: x-power
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# The region's reset net follows the core reset alone, so a power-up no longer holds the region
# in reset, as with mutant 99 of the sign-off's draw (Pastoral-OTC specification, Verification,
# Mutants). Synthesis merges the mutant's decode into the sequencer's next-state logic, so the
# case cuts the sequencer's register out of the gate that joins it to the core reset. Unlike the
# mutant, this also drops the region reset of the power-down, which acts behind closed clamps
# just before the supply goes off.
register = "u_power_seq.region_reset_q_reg"
text = open(arguments.netlist).read()

# NETS BEHIND BUFFERS AND INVERTERS
instances = re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S)
through = {}
driver = None
for match in instances:
    cell, name, pins = match.group(1), match.group(2), match.group(3)
    connections = dict(re.findall(r"\.(\w+)\((\\\S+\s|[^)]*)\)", pins))
    connections = {pin: net.strip() for pin, net in connections.items()}
    if connections.get("Y") == "region_reset":
        driver = (cell, name, match)
    if re.match(r"(BUF|HB|INV)", cell) and "A" in connections and "Y" in connections:
        through[connections["Y"]] = connections["A"]
if driver is None:
    sys.exit("sim_region_reset_power_up: no cell drives the net region_reset")

flop = re.search(r"\s\\" + re.escape(register) + r"\s*\((.*?)\);", text, re.S)
if flop is None:
    sys.exit(f"sim_region_reset_power_up: {register} is not in the netlist")
output = re.search(r"\.QN?\(([^)]*)\)", flop.group(1))
if output is None:
    sys.exit(f"sim_region_reset_power_up: {register} has no output pin")
flop_net = output.group(1).strip()

# GATE INPUT FROM THE SEQUENCER
# The input is tied to the value that lets the other input, the core reset, decide alone.
cell, name, match = driver
if re.match(r"N?AND2", cell):
    released = "1'b1"
elif re.match(r"N?OR2", cell):
    released = "1'b0"
else:
    sys.exit(f"sim_region_reset_power_up: region_reset is driven by {cell}, not a two-input AND or OR")

pins = dict(re.findall(r"\.([AB])\((\\\S+\s|[^)]*)\)", match.group(3)))
found = []
for pin, net in pins.items():
    source = net.strip()
    for _ in range(64):
        if source == flop_net or source not in through:
            break
        source = through[source]
    if source == flop_net:
        found.append(pin)
if len(found) != 1:
    sys.exit(f"sim_region_reset_power_up: {len(found)} inputs of {name} come from {register}")

pin = found[0]
spoiled_pins = re.sub(r"\." + pin + r"\((\\\S+\s|[^)]*)\)", "." + pin + "(" + released + ")", match.group(3))
spoiled = text[:match.start(3)] + spoiled_pins + text[match.end(3):]
open(arguments.output, "w").write(spoiled)
print(f"sim_region_reset_power_up: input {pin} of {name} ({cell}) tied to {released}, so region_reset follows the core reset alone")
