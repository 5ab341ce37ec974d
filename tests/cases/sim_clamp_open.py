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

# The clamp of the region's parity error count is held open. The count is added into
# PARITY_COUNT in every cycle, whatever the mode. The clamp's enable input is the net that every
# clamp shares, so it is the input with the larger fan-out.
register = r"u_clamp_parity.mixed.bit_clamp[0].to_zero.u_and"
text = open(arguments.netlist).read()
instance = re.compile(r"(\s(?:\\)?" + re.escape(register) + r"\s*\()(.*?)(\);)", re.S)
match = instance.search(text)
if match is None:
    sys.exit(f"sim_clamp_open: {register} is not in the netlist")
inputs = re.findall(r"\.([AB])\((\\\S+\s|[^)]*)\)", match.group(2))
if len(inputs) != 2:
    sys.exit(f"sim_clamp_open: {register} is not a two-input gate")
enable_pin = max(inputs, key=lambda pin: text.count(pin[1].strip()))[0]
pins = re.sub(r"\." + enable_pin + r"\((\\\S+\s|[^)]*)\)", "." + enable_pin + "(1'b1)", match.group(2))
open(arguments.output, "w").write(text[:match.start(2)] + pins + text[match.end(2):])
print(f"sim_clamp_open: input {enable_pin} of {register} tied high")
