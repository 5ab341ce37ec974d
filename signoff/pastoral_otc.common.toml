# POWER
# Each bump feeds two M9 straps of its rail under its 16 um pad. The sites lie on the 48 um
# array, and the VDD_CC sites stand only over the region.
[power]
# Power and drop are taken over the workload's sustained stream, one request a cycle with CC on.
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
sources.VDD = [["M9", 81.50, 36.21], ["M9", 75.50, 36.21], ["M9", 225.50, 36.21], ["M9", 219.50, 36.21], ["M9", 33.50, 84.21], ["M9", 27.50, 84.21]]
sources.VDD_CC = [["M9", 129.50, 36.21], ["M9", 123.50, 36.21], ["M9", 177.50, 36.21], ["M9", 171.50, 36.21], ["M9", 129.50, 84.21], ["M9", 123.50, 84.21], ["M9", 177.50, 84.21], ["M9", 171.50, 84.21]]
sources.VSS = [["M9", 30.50, 36.21], ["M9", 24.50, 36.21], ["M9", 78.50, 84.21], ["M9", 72.50, 84.21], ["M9", 222.50, 84.21], ["M9", 216.50, 84.21]]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# MODES
[[mode]]
name = "func_cc_on"
sdc = ["constraints/pastoral_otc_func_cc_on.sdc"]

[[mode]]
name = "func_cc_off"
sdc = ["constraints/pastoral_otc_func_cc_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pastoral_otc_scan_shift.sdc"]

# PORT BUDGETS IN SCAN SHIFT
# The data ports keep their functional budgets while the chains shift at 10 ns.
[[timing.port]]
name = ["in_*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["out_*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["mem_*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["apb_*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# TEST PORT BUDGETS
# Scan ports are timed in every mode like the data ports, against the clock of their chain.
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["mbist_done", "mbist_fail"]
output_ns = [0.0, 0.470]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the registers after the floorplan and the chains are stitched after global placement, the two region chains through a clamp each; scan_en also opens the clock gates that synthesis infers"

# STRUCTURE
# Inputs that the specification ignores, and an output bit that it never sets.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are byte addresses of 32-bit registers, and bits 1:0 are ignored (Pastoral-OTC interface, Ports)"

[[allow]]
what = "unread_input"
names = [
  "mem_rsp_data[44]", "mem_rsp_data[45]", "mem_rsp_data[46]", "mem_rsp_data[47]",
  "mem_rsp_data[48]", "mem_rsp_data[49]", "mem_rsp_data[50]", "mem_rsp_data[51]",
  "mem_rsp_data[52]", "mem_rsp_data[53]", "mem_rsp_data[54]", "mem_rsp_data[55]",
  "mem_rsp_data[56]", "mem_rsp_data[57]", "mem_rsp_data[58]", "mem_rsp_data[59]",
  "mem_rsp_data[60]", "mem_rsp_data[61]", "mem_rsp_data[62]", "mem_rsp_data[63]",
  "mem_rsp_data[108]", "mem_rsp_data[109]", "mem_rsp_data[110]", "mem_rsp_data[111]",
  "mem_rsp_data[112]", "mem_rsp_data[113]", "mem_rsp_data[114]", "mem_rsp_data[115]",
  "mem_rsp_data[116]", "mem_rsp_data[117]", "mem_rsp_data[118]", "mem_rsp_data[119]",
  "mem_rsp_data[120]", "mem_rsp_data[121]", "mem_rsp_data[122]", "mem_rsp_data[123]",
  "mem_rsp_data[124]", "mem_rsp_data[125]", "mem_rsp_data[126]", "mem_rsp_data[127]",
  "mem_rsp_data[172]", "mem_rsp_data[173]", "mem_rsp_data[174]", "mem_rsp_data[175]",
  "mem_rsp_data[176]", "mem_rsp_data[177]", "mem_rsp_data[178]", "mem_rsp_data[179]",
  "mem_rsp_data[180]", "mem_rsp_data[181]", "mem_rsp_data[182]", "mem_rsp_data[183]",
  "mem_rsp_data[184]", "mem_rsp_data[185]", "mem_rsp_data[186]", "mem_rsp_data[187]",
  "mem_rsp_data[188]", "mem_rsp_data[189]", "mem_rsp_data[190]", "mem_rsp_data[191]",
  "mem_rsp_data[236]", "mem_rsp_data[237]", "mem_rsp_data[238]", "mem_rsp_data[239]",
  "mem_rsp_data[240]", "mem_rsp_data[241]", "mem_rsp_data[242]", "mem_rsp_data[243]",
  "mem_rsp_data[244]", "mem_rsp_data[245]", "mem_rsp_data[246]", "mem_rsp_data[247]",
  "mem_rsp_data[248]", "mem_rsp_data[249]", "mem_rsp_data[250]", "mem_rsp_data[251]",
  "mem_rsp_data[252]", "mem_rsp_data[253]", "mem_rsp_data[254]", "mem_rsp_data[255]"
]
reason = "bits 63:44 of each 64-bit word of a sector are ignored: a page-table entry uses bits 43:0 and an ownership entry bits 17:0 (Pastoral-OTC specification, Page table and Ownership table)"

[[allow]]
what = "constant_output"
names = ["mem_req_id[2]"]
reason = "read IDs are 0 to 3 for the page-table walker and 8 to 11 for the ownership walker, so bit 2 is always 0 (Pastoral-OTC specification, Walkers)"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func_cc_on", "func_cc_off"]
reason = "outside reset pins, each into its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_cc_ack", "mbist_start"]
reason = "outside pins: the power manager's acknowledge and the tester's BIST start"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q_reg"]
reason = "request of the four-phase APB handshake, pclk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regbank.acknowledge_q_reg", "u_regbank.ready_q_reg", "u_regbank.irq_q_reg"]
reason = "acknowledge, ready and interrupt of the APB handshake, clk to pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.write_q_reg", "u_apb.address_q*", "u_apb.write_data_q*"]
reason = "held while the request is up; the register bank captures them one cycle after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regbank.read_data_q*", "u_regbank.error_q_reg"]
reason = "held while the acknowledge is up; the front end captures them when the synchronized acknowledge rises"

# SPARE CELLS
# The spares need no entry. Their outputs drive nothing, so structure finds no constant or
# unread net on them, and equiv and rtl compare the same registers as without them (SD3).
