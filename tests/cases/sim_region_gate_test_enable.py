# expect: chain 5: pattern seen after -1 edges
# target: scan-flush
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# The region clock gate's test enable reads test_mode inverted, as mutant 25 of the sign-off's
# draw does in the RTL (Pastoral-OTC specification, Verification, Mutants): in scan shift the
# region clock then follows the clock-enable register, which shifts in an always-on chain, so
# chains 5 and 6 in PD_CC lose shift edges.
register = "u_cc_clock_gate.u_icg"
text = open(arguments.netlist).read()
instance = re.compile(r"(\s(?:\\)?" + re.escape(register) + r"\s*\()(.*?)(\);)", re.S)
match = instance.search(text)
if match is None:
    sys.exit(f"sim_region_gate_test_enable: {register} is not in the netlist")
enable = re.search(r"\.SE\(([^)]*)\)", match.group(2))
if enable is None:
    sys.exit(f"sim_region_gate_test_enable: {register} has no SE pin")
pins = match.group(2).replace(enable.group(0), ".SE(case_test_enable_n)")
inverter = f"\n  INVx1_ASAP7_75t_R case_test_enable_inv (.A({enable.group(1).strip()} ), .Y(case_test_enable_n));\n"
spoiled = text[:match.start(2)] + pins + text[match.end(2):match.end(3)] + inverter + text[match.end(3):]
module = re.search(r"\bmodule\s+pastoral_otc\s*\(.*?\);", spoiled, re.S)
if module is None:
    sys.exit("sim_region_gate_test_enable: no module pastoral_otc in the netlist")
spoiled = spoiled[:module.end()] + "\n  wire case_test_enable_n;" + spoiled[module.end():]
open(arguments.output, "w").write(spoiled)
print(f"sim_region_gate_test_enable: SE of {register} reads {enable.group(1).strip()} inverted")
