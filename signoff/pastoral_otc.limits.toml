kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.4              # 3% of each rail at 1.25 times the workload's power; static drop scales with current

[power.macro_mw]
fakeram_256x64 = 3.5           # each SRAM's draw for IR, on top of its Liberty

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func_cc_on", "func_cc_off"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["pclk"]
modes = ["func_cc_on", "func_cc_off", "scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PORT BUDGETS
[[timing.port]]
name = ["in_*"]
modes = ["func_cc_on", "func_cc_off"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["out_*"]
modes = ["func_cc_on", "func_cc_off"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["mem_*"]
modes = ["func_cc_on", "func_cc_off"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["apb_*"]
modes = ["func_cc_on", "func_cc_off"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_min_hits_per_kcycle"
min = 1000

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 7

# OUTLINE
# Fixed at RTL freeze: 53% of the routed cell and macro area (14,302.8 um2) gives a core of
# 232.20 x 116.10 um (2:1, long axis west to east), and a die of 236.52 x 120.42 um.
[[goal]]
figure = "die_area_um2"
min = 28300
max = 28700
