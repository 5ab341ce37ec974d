# Icarus reads neither the RTL's assignment patterns nor its concurrent assertions, so the
# bench runs on the RTL as Yosys elaborates it, with processes and no optimization.
yosys read_verilog -lib $::env(SRAM_MODEL) $::env(CELL_STUBS)
yosys read_slang {*}$::env(RTL_FILES) --top pastoral_otc
yosys hierarchy -top pastoral_otc
yosys proc
yosys bwmuxmap
yosys opt_clean
yosys write_verilog -noattr $::env(RTL_NETLIST)
