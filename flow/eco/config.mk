include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# The ECO synthesizes the patched copy of the RTL with the release's settings.
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(OTC_ECO_DESIGN)))
