PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# SOURCES
export DESIGN_NAME = pastoral_otc
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))

# CONSTRAINTS
# The flow SDC leaves scan_en free, so that shift paths get hold repair, and holds test_mode
# at 0 as both functional modes do.
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints
export SDC_FILE = $(CONSTRAINTS_DIR)/pastoral_otc_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# LIBRARIES
# The first threshold voltage named gives the flip-flops, ties and clock buffers.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# MAPPING
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth/synth.tcl
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth/register_names.tcl
export ADDER_MAP_FILE =
export ABC_AREA ?= 0
export SYNTH_ARGS ?= -noabc
export SYNTH_CLOCK_GATE_MIN_FLOPS ?= 4
