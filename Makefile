FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_VARIANT ?= base
DESIGN_CONFIG ?= $(CURDIR)/flow/config.mk
MQ_DEPTH ?=

SHELL = /bin/bash
export TMPDIR = /tmp
export OMP_NUM_THREADS = $(NUM_CORES)

WORK_HOME = $(CURDIR)/build/flow
RESULTS = $(WORK_HOME)/results/asap7/pastoral_otc/$(FLOW_VARIANT)
REPORTS = $(WORK_HOME)/reports/asap7/pastoral_otc/$(FLOW_VARIANT)
STAMPS = $(WORK_HOME)/stamps/$(FLOW_VARIANT)
CHECKS = $(WORK_HOME)/checks/$(FLOW_VARIANT)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
  $(if $(MQ_DEPTH),MQ_DEPTH=$(MQ_DEPTH))
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: all synth floorplan place cts route eco final signoff
all: place

# The stages after placement repair setup at the slow corner and hold at every corner.
FLOW_CORNERS = slow typical fast

# STAGE KEYS
# A stage runs again when the content of its inputs changes, whatever the files' dates. Each
# key holds a digest of the inputs and the key of the stage before, and its file is written
# only when it differs, so make sees a new date exactly then. Paths are named from the
# checkout, so that a stage's key does not depend on where the checkout lies.
digest = $(shell for file in $(sort $(1)); do echo "$$file"; cat "$$file"; done | sha256sum | cut -c1-16)

SYNTH_INPUTS = $(wildcard design.json rtl/*.sv rtl/*.svh constraints/*.sdc flow/synth.mk \
  flow/synth/* flow/config.mk flow/mq_depth.sv) $(patsubst $(CURDIR)/%,%,$(DESIGN_CONFIG))
FLOORPLAN_INPUTS = $(wildcard flow/floorplan.tcl flow/bumps.tcl flow/pdn.tcl flow/post_pdn.tcl \
  flow/cc_supply.tcl flow/post_floorplan.tcl flow/spares.tcl flow/scan/*)
PLACE_INPUTS = $(wildcard flow/post_global_place.tcl flow/cc_fence.tcl flow/region_hooks.tcl flow/cc_legalize.tcl \
  flow/post_detail_place.tcl flow/scan/*)
CTS_INPUTS = $(wildcard flow/region_hooks.tcl flow/cc_legalize.tcl flow/clock_balance.tcl flow/cc_supply.tcl flow/pre_cts.tcl flow/post_cts.tcl)
ROUTE_INPUTS = $(wildcard flow/region_hooks.tcl flow/cc_legalize.tcl flow/cc_supply.tcl flow/pre_global_route.tcl \
  flow/pre_detail_route.tcl)
FINAL_INPUTS = $(wildcard flow/pre_final_report.tcl flow/eco_vt.tcl flow/eco_vt_run.tcl flow/clock_balance.tcl)

# The router stops after pass ROUTE_END_ITERATION when it is given (counted from 0). It is set
# ahead of the keys, which take their values when they are defined.
ROUTE_END_ITERATION ?=

KEY_synth := $(call digest,$(SYNTH_INPUTS)) $(MQ_DEPTH)
KEY_floorplan := $(KEY_synth) $(call digest,$(FLOORPLAN_INPUTS))
KEY_place := $(KEY_floorplan) $(call digest,$(PLACE_INPUTS)) $(DETAIL_PLACEMENT_ARGS)
KEY_cts := $(KEY_place) $(call digest,$(CTS_INPUTS)) $(FLOW_CORNERS)
KEY_route := $(KEY_cts) $(call digest,$(ROUTE_INPUTS)) $(ROUTE_END_ITERATION)
KEY_eco := $(KEY_route)
KEY_final := $(KEY_eco) $(call digest,$(FINAL_INPUTS))

$(STAMPS)/%.key: FORCE
	@mkdir -p $(@D)
	@echo '$(KEY_$*)' | cmp -s - $@ || echo '$(KEY_$*)' > $@

.PHONY: FORCE
FORCE:

# FLOW STAGES
synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done

# A stage whose result has gone runs again too.
rerun_without = $(if $(wildcard $(RESULTS)/$(1)),,FORCE)

$(STAMPS)/synth.done: $(STAMPS)/synth.key $(call rerun_without,1_synth.odb)
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.key $(STAMPS)/synth.done $(call rerun_without,2_floorplan.odb)
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.key $(STAMPS)/floorplan.done $(call rerun_without,3_place.odb)
	$(ORFS) do-place
	touch $@

cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
final: $(STAMPS)/final.done

ORFS_CORNERS = $(ORFS) CORNERS="$(FLOW_CORNERS)"

$(STAMPS)/cts.done: $(STAMPS)/cts.key $(STAMPS)/place.done $(call rerun_without,4_cts.odb)
	$(ORFS_CORNERS) do-cts
	touch $@


# Global routing has a stamp of its own, so that a detailed routing that stops (F14's was
# killed for memory) starts again from it.
$(STAMPS)/grt.done: $(STAMPS)/route.key $(STAMPS)/cts.done $(call rerun_without,5_1_grt.odb)
	$(ORFS_CORNERS) do-5_1_grt
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.key $(STAMPS)/grt.done $(call rerun_without,5_2_route.odb)
	$(ORFS_CORNERS) PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/pre_detail_route.tcl \
	  $(if $(ROUTE_END_ITERATION),DETAILED_ROUTE_END_ITERATION=$(ROUTE_END_ITERATION)) do-5_2_route
	touch $@

$(STAMPS)/eco.done: $(STAMPS)/eco.key $(STAMPS)/route.done $(call rerun_without,5_route.odb)
	$(ORFS_CORNERS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.key $(STAMPS)/eco.done $(call rerun_without,6_final.gds)
	$(ORFS_CORNERS) do-finish
	$(ORFS_CORNERS) do-gds
	touch $@

# ECO
# An ECO changes the final database of FLOW_VARIANT and leaves every stage above untouched. Its
# patch set is the folder ECO_DIR: changes of the RTL, model and tests as patches (*.patch),
# which make applies to a copy of the sources, and scripts on the database (*.tcl), which the
# stage runs after the cones that the patches change. The copy's paths in its design.json are
# named from the checkout. The ECO's name gives its variant, its sign-off configuration
# (signoff/pastoral_otc_NAME.toml) and the prefix of the cells and nets that it adds.
ECO_NAME ?= eco
ECO_DIR ?= eco
ECO_PATCHES = $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_SCRIPTS = $(sort $(wildcard $(ECO_DIR)/*.tcl))
ECO_SET = $(strip $(ECO_PATCHES) $(ECO_SCRIPTS))
ECO_SOURCE ?= build/$(ECO_NAME)/src
ECO_VARIANT = $(FLOW_VARIANT)_$(ECO_NAME)
ECO_RESULTS = $(WORK_HOME)/results/asap7/pastoral_otc/$(ECO_VARIANT)
ECO_COPIED = design.json rtl model tb constraints tests/netlist
ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/eco/config.mk \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES) \
  OTC_ECO_DESIGN=$(CURDIR)/$(ECO_SOURCE)/design.json

# The ECO's keys take their values only when its stamps are made, so that the flow's targets
# and CI never read its inputs.
KEY_eco_source = $(call digest,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f 2>/dev/null))
KEY_eco_synth = $(KEY_eco_source) $(KEY_synth) $(call digest,flow/eco/config.mk)

.PHONY: eco-source eco-synth
eco-source: $(ECO_SOURCE)/design.json
eco-synth: $(STAMPS)/eco_synth.done

# The copy serves every variant, and so does its key, so that the checks of the ECO's variant
# find the copy up to date.
ECO_SOURCE_KEY = $(WORK_HOME)/stamps/$(ECO_NAME)_source.key

$(ECO_SOURCE_KEY): FORCE
	@mkdir -p $(@D)
	@echo '$(KEY_eco_source)' | cmp -s - $@ || echo '$(KEY_eco_source)' > $@

$(ECO_SOURCE)/design.json: $(ECO_SOURCE_KEY)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r --parents $(ECO_COPIED) $(ECO_SOURCE)/
	set -e; for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = lambda f: sys.argv[2] + "/" + f; \
	  d["files"] = [p(f) for f in d["files"]]; d["bench"]["files"] = [p(f) for f in d["bench"]["files"]]; \
	  d["model"] = p(d["model"]); d["flow"]["config"] = "flow/eco/config.mk"; \
	  d["flow"]["sdc"] = [p(f) for f in d["flow"]["sdc"]]; json.dump(d, open(sys.argv[1], "w"), indent=2)' \
	  $(ECO_SOURCE)/design.json $(ECO_SOURCE)

$(STAMPS)/eco_synth.done: $(STAMPS)/eco_synth.key $(ECO_SOURCE)/design.json $(if $(wildcard $(ECO_RESULTS)/1_2_yosys.v),,FORCE)
	$(ORFS_ECO) clean_synth
	$(ORFS_ECO) synth
	touch $@

# ECO LAYOUT
# The change goes into the final database, whose layout stays as it is apart from the new cells
# and the nets that they change. cones.py first looks for rectification nets, where one new gate
# between a net's driver and its loads corrects the changed registers behind it
# (flow/eco/rectify.py), and copies the cones of what is left from the ECO's netlist. Without a
# patch of the sources nothing is synthesized, and the scripts alone change the layout. The
# stock final report and GDS follow.
ECO_WORK = $(WORK_HOME)/eco/$(ECO_VARIANT)
ECO_LOGS = $(WORK_HOME)/logs/asap7/pastoral_otc/$(ECO_VARIANT)
ECO_LIBERTY = $(filter-out %SRAM_TT_nldm_211120.lib.gz,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_*.lib*)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
ECO_SETTINGS = $(shell $(ORFS) print-FILL_CELLS print-TECH_LEF print-OTC_CELL_PAD print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER \
  print-MIN_CLK_ROUTING_LAYER 2>/dev/null \
  | sed -n 's/^\([A-Z_]*\): \(.*\)$$/\1="\2"/p')
KEY_eco_layout = $(KEY_final) $(if $(ECO_PATCHES),$(KEY_eco_synth)) $(ECO_NAME) \
  $(call digest,$(wildcard flow/eco/*.tcl flow/eco/*.py) $(ECO_SCRIPTS))
eco_rerun_without = $(if $(wildcard $(ECO_RESULTS)/$(1)),,FORCE)
ECO_CONES = OTC_ECO_START=$(RESULTS)/6_final.odb OTC_ECO_REGION=$(ECO_WORK)/region.txt \
  $(OPENROAD) flow/eco/region.tcl > $(ECO_WORK)/region.log 2>&1 && \
  python3 flow/eco/cones.py --rectify --prefix $(ECO_NAME)_ --liberty $(ECO_LIBERTY) --eco $(ECO_RESULTS)/1_2_yosys.v \
  --layout $(RESULTS)/6_final.v --domains $(ECO_WORK)/region.txt --hold scan_en=0 test_mode=0 \
  --inserted scan_out --tcl $(ECO_WORK)/patch.tcl --report $(ECO_WORK)/cones.txt 2>&1 | tee $(ECO_LOGS)/5_eco_cones.log

.PHONY: eco-layout eco-final
eco-layout: $(STAMPS)/eco_layout.done
eco-final: $(STAMPS)/eco_final.done

$(STAMPS)/eco_layout.done: $(STAMPS)/eco_layout.key $(STAMPS)/final.done $(ECO_SOURCE)/design.json \
    $(if $(ECO_PATCHES),$(STAMPS)/eco_synth.done) $(call eco_rerun_without,5_route.odb)
	mkdir -p $(ECO_WORK) $(ECO_LOGS) $(ECO_RESULTS)
	set -o pipefail; $(if $(ECO_PATCHES),$(ECO_CONES),: > $(ECO_WORK)/patch.tcl)
	set -o pipefail; OTC_ECO_NAME=$(ECO_NAME) OTC_ECO_START=$(RESULTS)/6_final.odb OTC_ECO_PATCH=$(ECO_WORK)/patch.tcl \
	  OTC_ECO_SCRIPTS="$(abspath $(ECO_SCRIPTS))" OTC_ECO_REPORT=$(ECO_WORK)/eco.txt OTC_ECO_RESULTS=$(ECO_RESULTS) \
	  OTC_ECO_WORK=$(ECO_WORK) OTC_ECO_THREADS=$(NUM_CORES) OTC_FLOW_DIR=$(CURDIR)/flow $(ECO_SETTINGS) \
	  $(OPENROAD) flow/eco/stage.tcl 2>&1 | tee $(ECO_LOGS)/5_eco.log
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	touch $@

$(STAMPS)/eco_final.done: $(STAMPS)/eco_layout.done $(call eco_rerun_without,6_final.gds)
	$(ORFS_ECO) CORNERS="$(FLOW_CORNERS)" do-finish
	$(ORFS_ECO) CORNERS="$(FLOW_CORNERS)" do-gds
	touch $@

# ECO EQUIVALENCE
# Sign-off's equiv reads the ECO's synthesized netlist with its numbered names prefixed, since
# the ECO's synthesis numbers them afresh and the same numbers name unrelated nets of the
# layout (flow/eco/rename.py).
ECO_SYNTH_NETLIST = $(ECO_RESULTS)/1_2_eco.v

$(ECO_SYNTH_NETLIST): $(STAMPS)/eco_synth.done flow/eco/rename.py
	python3 flow/eco/rename.py $(ECO_RESULTS)/1_2_yosys.v $@

# SIGN-OFF
# Sign-off and the project's own checks all run for the release and, while ECO_DIR holds a
# patch set, for the ECO after it, and the target fails when any of them failed. The reports
# are in build/signoff/pastoral_otc and build/signoff/pastoral_otc_ECO_NAME, with the
# variant's name appended.
# The checks of the layout and netlist run beside the sign-off. The hand-off views come after
# it, since their drop maps are drawn from its IR results.
LAYOUT_CHECKS = check-slvt check-utilization check-size scan-flush x-reset x-power bist-netlist sim-cases
HANDOFF_CHECKS = handoff check-handoff check-handoff-cases check-upf check-upf-cases
PROJECT_CHECKS = $(LAYOUT_CHECKS) $(HANDOFF_CHECKS)
SIGNOFF_OUT = build/signoff/pastoral_otc$(if $(filter-out base,$(FLOW_VARIANT)),_$(FLOW_VARIANT))
ECO_SIGNOFF_OUT = build/signoff/pastoral_otc_$(ECO_NAME)$(if $(filter-out base,$(FLOW_VARIANT)),_$(FLOW_VARIANT))
SIGNOFF_JOBS ?= 11

# The ECO's checks read its own netlist, database and patched sources, and write their own folders.
ECO_CHECK_VARIABLES = FLOW_VARIANT=$(ECO_VARIANT) SIM_BUILD=build/sim_$(ECO_VARIANT) \
  HANDOFF=$(CURDIR)/build/handoff_$(ECO_VARIANT) HANDOFF_WORK=$(CURDIR)/build/views_$(ECO_VARIANT) \
  SIM_DESIGN=$(ECO_SOURCE)/design.json SIM_BENCH=$(ECO_SOURCE)/tests/netlist/otc_netlist_tb.sv \
  UPF_FILE=$(ECO_SOURCE)/constraints/pastoral_otc.upf 'UPF_RTL=$$(wildcard $(ECO_SOURCE)/rtl/*.sv)' \
  IR_RESULTS=$(CURDIR)/$(ECO_SIGNOFF_OUT)/ir

# One level: configuration, report folder, sign-off's options and the checks' variables.
signoff_level = signoff run $(1) $(3) --out $(2) -j $(SIGNOFF_JOBS) > $(2).log 2>&1 & signoff_job=$$!; \
  $(MAKE) -k -j 4 $(4) $(LAYOUT_CHECKS) || status=1; \
  wait $$signoff_job || status=1; \
  cat $(2).log; \
  $(MAKE) -k $(4) $(HANDOFF_CHECKS) || status=1

# The release's level runs with the release bars, which hold its figures to those recorded in
# runs/signoff.csv. An ECO's stages run beside it, and the ECO's sign-off records its own
# figures.
.PHONY: signoff-eco
signoff: final
	mkdir -p build/signoff
	status=0; \
	$(if $(ECO_SET),$(MAKE) eco-final > $(ECO_SIGNOFF_OUT).stages.log 2>&1 & eco_job=$$!;) \
	$(call signoff_level,signoff/pastoral_otc.toml,$(SIGNOFF_OUT),-D variant=$(FLOW_VARIANT) --release,); \
	$(if $(ECO_SET),wait $$eco_job || status=1; tail -n 20 $(ECO_SIGNOFF_OUT).stages.log; $(MAKE) signoff-eco || status=1;) \
	exit $$status

# The ECO's level alone, on the ECO's final layout.
signoff-eco: eco-final $(if $(ECO_PATCHES),$(ECO_SYNTH_NETLIST))
	mkdir -p build/signoff
	status=0; \
	$(call signoff_level,signoff/pastoral_otc_$(ECO_NAME).toml,$(ECO_SIGNOFF_OUT),-D variant=$(FLOW_VARIANT) -D eco_variant=$(ECO_VARIANT) --record,$(ECO_CHECK_VARIABLES)); \
	exit $$status

# FLOORPLAN CHECK
# The flow's own settings are read back from ORFS, so the check sees what the flow used.
FLOW_SETTINGS = $(shell $(ORFS) print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-TARGET_UTILIZATION \
  print-MACRO_ROWS_HALO_X print-MACRO_ROWS_HALO_Y print-MIN_CLK_ROUTING_LAYER 2>/dev/null \
  | sed -n 's/^\([A-Z_]*\): \(.*\)$$/\1="\2"/p')
UTILIZATION_TOLERANCE ?= 2

.PHONY: check-floorplan check-floorplan-cases
check-floorplan: place
	mkdir -p $(CHECKS)
	set -o pipefail; env $(FLOW_SETTINGS) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) \
	  FLOORPLAN_AREA=$(REPORTS)/floorplan_area.txt PLACED_ODB=$(RESULTS)/3_place.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS)/check_floorplan.log

# Each case spoils a copy of the placed design in one way, and the check must fail on it with
# the message that the case names on its first line.
FLOORPLAN_CASES = $(wildcard tests/cases/floorplan_*.tcl)

check-floorplan-cases: place
	mkdir -p $(CHECKS)/cases
	set -e; for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case .tcl); \
	  expected=$$(sed -n '1s/^# expect: //p' $$case); \
	  PLACED_ODB=$(RESULTS)/3_place.odb SPOILED_ODB=$(CHECKS)/cases/$$name.odb \
	    $(OPENROAD) $$case > $(CHECKS)/cases/$$name.spoil.log 2>&1; \
	  if env $(FLOW_SETTINGS) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) \
	    FLOORPLAN_AREA=$(REPORTS)/floorplan_area.txt PLACED_ODB=$(CHECKS)/cases/$$name.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(CHECKS)/cases/$$name.log 2>&1; then \
	    echo "$$name: the check passed a spoiled design"; exit 1; \
	  fi; \
	  grep -q -- "$$expected" $(CHECKS)/cases/$$name.log || { echo "$$name: no '$$expected'"; exit 1; }; \
	  echo "$$name: failed as expected"; \
	done
	test -n "$(FLOORPLAN_CASES)"

# PLACEMENT VIEWS
.PHONY: image ir report
image: place
	mkdir -p $(CHECKS)
	QT_QPA_PLATFORM=offscreen PLACED_ODB=$(RESULTS)/3_place.odb IMAGE=$(CHECKS)/placed.png IMAGE_RESOLUTION=0.25 \
	  openroad -no_init -no_splash -gui scripts/layout_image.tcl

# The first drop estimate runs at the typical corner, as sign-off's does.
IR_ACTIVITY ?= 0.15

ir: place
	mkdir -p $(CHECKS)/ir
	set -o pipefail; PLACED_ODB=$(RESULTS)/3_place.odb SDC=$(RESULTS)/3_place.sdc \
	  LIB_FILES="$$($(ORFS) print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS 2>/dev/null | sed -n 's/^[A-Z_]*: //p' | tr '\n' ' ')" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ACTIVITY=$(IR_ACTIVITY) SUPPLY_VOLTS=0.7 \
	  IR_REPORT=$(CHECKS)/ir/ir.txt \
	  $(OPENROAD) scripts/ir_estimate.tcl 2>&1 | tee $(CHECKS)/ir/ir.log

# Paths and congestion at placement, at the slow corner that the flow repairs.
report: place
	mkdir -p $(CHECKS)
	set -o pipefail; env $(FLOW_SETTINGS) PLACED_ODB=$(RESULTS)/3_place.odb SDC=$(RESULTS)/3_place.sdc \
	  LIB_FILES="$$($(ORFS) print-LIB_FILES 2>/dev/null | sed -n 's/^LIB_FILES: //p')" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CONGESTION_REPORT=$(CHECKS)/congestion.rpt \
	  $(OPENROAD) scripts/placement_report.tcl 2>&1 | tee $(CHECKS)/placement_report.log

# MISS-QUEUE DEPTHS
.PHONY: depths
# At 12 entries one cell of PD_CC found no free site within the default 27 um of legalization.
depths:
	$(MAKE) FLOW_VARIANT=mq12 MQ_DEPTH=12 UTILIZATION_TOLERANCE=6 \
	  DETAIL_PLACEMENT_ARGS='-max_displacement {100 50}' place check-floorplan
	$(MAKE) FLOW_VARIANT=mq20 MQ_DEPTH=20 UTILIZATION_TOLERANCE=6 place check-floorplan

# PROTOCOL MODELS
# Outside CI: each Murphi model runs for about two minutes on three threads.
.PHONY: model
model:
	$(MAKE) -C model/murphi

# SIGN-OFF
.PHONY: early test
early: place
	signoff run signoff/pastoral_otc.toml --early $(RESULTS)/3_place.odb --out build/signoff/early

# CI
# The function checks, the power sequence on the RTL and the flow run side by side, each with
# its own sign-off or simulation folder.
.PHONY: test test-function test-flow
test:
	$(MAKE) -j3 test-function x-power-rtl test-flow

test-function:
	signoff run signoff/pastoral_otc.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

test-flow:
	$(MAKE) place check-floorplan check-floorplan-cases check-views-cases early

# PROJECT CHECKS, NETLIST SIMULATIONS AND HAND-OFF VIEWS
include views.mk
include sim.mk
