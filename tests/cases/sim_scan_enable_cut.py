# expect: chain 2: pattern seen after
# target: scan-flush
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# The register in the middle of chain 2 loses its scan enable, so it takes its functional
# input in every shift cycle while the chain's wiring stays whole.
rows = [line.rstrip("\n").split("\t") for line in open(arguments.chains)][1:]
members = [row[4] for row in rows if row[0] == "2"]
if not members:
    sys.exit("sim_scan_enable_cut: chain 2 is not in the chain report")
register = members[len(members) // 2]

text = open(arguments.netlist).read()
instance = re.compile(r"(\s(?:\\)?" + re.escape(register) + r"\s*\()(.*?)(\);)", re.S)
match = instance.search(text)
if match is None:
    sys.exit(f"sim_scan_enable_cut: {register} is not in the netlist")
pins, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", match.group(2))
if count != 1:
    sys.exit(f"sim_scan_enable_cut: {register} has no SE pin")
open(arguments.output, "w").write(text[:match.start(2)] + pins + text[match.end(2):])
print(f"sim_scan_enable_cut: SE of {register} tied low")
