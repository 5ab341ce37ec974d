# expect: the clock pin of u_page_tlb.u_way1.u_ram is driven from unconnected
# target: x-reset
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# One page-TLB macro loses its clock, as the macros of an early clock-tree run did.
register = "u_page_tlb.u_way1.u_ram"
text = open(arguments.netlist).read()
instance = re.compile(r"(\s(?:\\)?" + re.escape(register) + r"\s*\()(.*?)(\);)", re.S)
match = instance.search(text)
if match is None:
    sys.exit(f"sim_macro_clock_cut: {register} is not in the netlist")
pins, count = re.subn(r"\.clk\((\\\S+\s|[^)]*)\)", ".clk()", match.group(2))
if count != 1:
    sys.exit(f"sim_macro_clock_cut: {register} has no clk pin")
open(arguments.output, "w").write(text[:match.start(2)] + pins + text[match.end(2):])
print(f"sim_macro_clock_cut: clk of {register} left open")
