export DESIGN_NAME = pastoral_otc
export DESIGN_NICKNAME = pastoral_otc
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# SYNTHESIS
include $(FLOW_DIR)/synth.mk

# A trial depth of the miss queue reaches it by a defparam from a second top, so the RTL
# keeps its default.
ifneq ($(MQ_DEPTH),)
export VERILOG_FILES += $(FLOW_DIR)/mq_depth.sv
export VERILOG_DEFINES += -D OTC_MQ_DEPTH=$(MQ_DEPTH)
export SYNTH_SLANG_ARGS += --top otc_mq_depth
endif

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# OUTLINE
# The outline was fixed at RTL freeze from F8's routed area of cells and macros (14,302.8 um2),
# which fills 53% of a core of 4300 sites by 430 rows. The margin is 8 rows all round, and the
# core's vertical centre (60.21 um) is the centre of the VDD_CC bump block.
export CORE_WIDTH = 232.20
export CORE_HEIGHT = 116.10
export CORE_MARGIN = 2.16
export DIE_AREA = 0 0 $(shell echo "$(CORE_WIDTH) + 2 * $(CORE_MARGIN)" | bc) $(shell echo "$(CORE_HEIGHT) + 2 * $(CORE_MARGIN)" | bc)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) $(shell echo "$(CORE_WIDTH) + $(CORE_MARGIN)" | bc) $(shell echo "$(CORE_HEIGHT) + $(CORE_MARGIN)" | bc)
export TARGET_UTILIZATION = 53

# FLOORPLAN
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl

# PLACEMENT
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.62
# One free site each side of every cell leaves room on M1 and M2 for pin access, where F3R's
# first routing pass left most of its violations (eolKeepOut 5,118 and shorts 1,368 on M2).
export OTC_CELL_PAD = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = $(OTC_CELL_PAD)
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = $(OTC_CELL_PAD)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/region_hooks.tcl
# Legalization runs in two steps, PD_CC's cells and then the others (cc_legalize.tcl). Cells
# that global placement leaves between the backs of the middle ownership pair moved up to
# 26 um to the nearest row (run D1), close to the default search of 27 um, so the search
# stays wide.
export DETAIL_PLACEMENT_ARGS = -max_displacement {100 50}
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl
export FLOW_SDC_FILES = $(SDC_FILE)

# CORNERS AFTER PLACEMENT
# The clock tree and routing stages repair setup at SS and hold at all three corners. Hold at
# TT can be the worst, because the clock tree's spread shrinks less from TT to FF than the data
# paths do: F12's worst input hold miss was -5.1 ps at TT and -3.5 ps at FF (SO4). The SRAMs
# have one typical view, which serves every corner under the SDC's derate.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 0
# Hold keeps a small margin only, since the ECO after routing mends what routing takes.
export HOLD_SLACK_MARGIN = 5
export TNS_END_PERCENT = 10

# CLOCK TREE
# Timing repair waits for the SDC to be read again on the built tree.
export OTC_CONSTRAINTS_DIR = $(FLOW_DIR)/../constraints
export OTC_FLOW_SDC = $(OTC_CONSTRAINTS_DIR)/pastoral_otc_flow.sdc
export CTS_BUF_LIST = BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export OTC_CTS_SETUP_MOVES = 400
# Slew margin in percent of the repair after the tree (post_cts.tcl).
export OTC_CTS_SLEW_MARGIN = 20
# Hold delay after global routing's repair (pre_global_route.tcl): target above the hold
# margin, setup slack that a pin keeps above the setup margin, passes and cell.
export OTC_HOLD_DELAY_EXTRA = 8
export OTC_HOLD_DELAY_SETUP_ROOM = 30
export OTC_HOLD_DELAY_PASSES = 8
export OTC_HOLD_DELAY_CELL = BUFx2_ASAP7_75t_R
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/region_hooks.tcl
export PRE_FILLCELL_TCL = $(FLOW_DIR)/region_hooks.tcl
export POST_FILLCELL_TCL = $(FLOW_DIR)/cc_supply.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
export PWR_NETS_VOLTAGES = VDD 0.63 VDD_CC 0.63
export SKIP_REPORT_METRICS = 1
