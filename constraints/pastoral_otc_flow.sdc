set core_period 943
source $::env(CONSTRAINTS_DIR)/pastoral_otc_clocks.sdc
source $::env(CONSTRAINTS_DIR)/pastoral_otc_ports.sdc

# TEST MODE
# Every mode holds test_mode by case analysis, at 0 in both functional modes. Left free here,
# it timed paths into the region clock gate's test enable and into the load enable of the
# sequencer's scan-excluded registers, which no mode times, and the flow repaired them. In scan shift it stands at 1,
# where those registers hold and the region gate passes the clock, so no timed path of that
# mode depends on it.
set_case_analysis 0 [get_ports test_mode]

# SCAN ENABLE
# The flow leaves scan_en free, so that shift paths get hold repair. Its delay on each clock
# times the registers of that clock; the pairings across the two clocks are no path.
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]

# scan_en changes only between shift and capture, which run on the 10 ns test clock, so its
# paths take ten core periods here. The modes hold it by case analysis.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
