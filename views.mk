# LAYOUT CHECKS
# Targets that sign-off does not measure, read from ODB (the final database unless named).
ODB ?= $(RESULTS)/6_final.odb
VIEWS_LOGS ?= $(CHECKS)/views
SLVT_LIMIT_PCT = 28
UTILIZATION_TARGET = 53
ASPECT_TOLERANCE = 0.05
PLANNED_CELLS = 50000
PLANNED_MACROS = 8
MACRO_MASTER = fakeram_256x64
CHECK_SETTINGS = SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) UTILIZATION_TARGET=$(UTILIZATION_TARGET) \
  UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) ASPECT_TOLERANCE=$(ASPECT_TOLERANCE) \
  PLANNED_CELLS=$(PLANNED_CELLS) PLANNED_MACROS=$(PLANNED_MACROS) MACRO_MASTER=$(MACRO_MASTER)

.PHONY: check-slvt check-utilization check-size check-views-cases
check-slvt check-utilization check-size: check-%:
	mkdir -p $(VIEWS_LOGS)
	set -o pipefail; env $(CHECK_SETTINGS) ODB=$(ODB) $(OPENROAD) scripts/checks/$*.tcl 2>&1 \
	  | tee $(VIEWS_LOGS)/check_$*.log

# Each case spoils a copy of the placed database in one way. The check named on its second line
# must fail on it with the message of its first line.
VIEWS_CASES = $(wildcard tests/cases/slvt_*.tcl tests/cases/util_*.tcl tests/cases/views_macro_*.tcl)

check-views-cases: place
	mkdir -p $(VIEWS_LOGS)/cases
	set -e; for case in $(VIEWS_CASES); do \
	  name=$$(basename $$case .tcl); \
	  expected=$$(sed -n '1s/^# expect: //p' $$case); \
	  check=$$(sed -n '2s/^# check: //p' $$case); \
	  PLACED_ODB=$(RESULTS)/3_place.odb SPOILED_ODB=$(VIEWS_LOGS)/cases/$$name.odb \
	    $(OPENROAD) $$case > $(VIEWS_LOGS)/cases/$$name.spoil.log 2>&1; \
	  if env $(CHECK_SETTINGS) ODB=$(VIEWS_LOGS)/cases/$$name.odb \
	    $(OPENROAD) scripts/checks/$$check.tcl > $(VIEWS_LOGS)/cases/$$name.log 2>&1; then \
	    echo "$$name: check-$$check passed a spoiled database"; exit 1; \
	  fi; \
	  grep -q -- "$$expected" $(VIEWS_LOGS)/cases/$$name.log || { echo "$$name: no '$$expected'"; exit 1; }; \
	  rm -f $(VIEWS_LOGS)/cases/$$name.odb; \
	  echo "$$name: check-$$check failed as expected"; \
	done
	test -n "$(VIEWS_CASES)"

# HAND-OFF VIEWS
# Written from ODB and the GDS of the same run.
HANDOFF ?= $(CURDIR)/build/handoff
HANDOFF_WORK ?= $(CURDIR)/build/views
HANDOFF_GDS ?= $(RESULTS)/6_final.gds
HANDOFF_MODES = func_cc_on func_cc_off scan_shift
HANDOFF_CORNERS = ss tt ff
HANDOFF_NETS = VDD VDD_CC VSS
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
corner_libs = $$($(ORFS) print-$(1)_NLDM_LIB_FILES print-ADDITIONAL_LIBS 2>/dev/null \
  | sed -n 's/^[A-Z_]*: //p' | tr '\n' ' ')
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/,pastoral_otc.gds pastoral_otc.upf pastoral_otc.v pastoral_otc_pg.v \
  pastoral_otc.lef $(HANDOFF_CORNERS:%=pastoral_otc_%.spef) pastoral_otc_ss.lib pastoral_otc_ff.lib \
  $(HANDOFF_MODES:%=sdc/pastoral_otc_%.sdc) $(HANDOFF_NETS:%=ir/%.png) ir/drop.txt)

UPF_FILE ?= constraints/pastoral_otc.upf
UPF_RTL ?= $(wildcard rtl/*.sv)
HANDOFF_CHECK = ODB=$(ODB) HANDOFF=$(HANDOFF) GDS=$(HANDOFF_GDS) UPF=$(UPF_FILE) \
  $(OPENROAD) scripts/checks/handoff.tcl

.PHONY: handoff check-handoff check-handoff-cases
handoff: $(HANDOFF_VIEWS)

# check-handoff alone judges a hand-off that is already written.
handoff check-handoff:
	mkdir -p $(VIEWS_LOGS)
	set -o pipefail; $(HANDOFF_CHECK) 2>&1 | tee $(VIEWS_LOGS)/check_handoff.log

$(HANDOFF)/pastoral_otc.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/pastoral_otc.upf: $(UPF_FILE)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/pastoral_otc.v $(HANDOFF)/pastoral_otc_pg.v $(HANDOFF)/pastoral_otc.lef &: $(ODB) scripts/handoff/views.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)/logs
	set -o pipefail; ODB=$(ODB) HANDOFF=$(HANDOFF) LIB_FILES="$(call corner_libs,WC)" PLATFORM_DIR=$(ASAP7_DIR) \
	  $(OPENROAD) scripts/handoff/views.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/views.log \
	  || { rm -f $(HANDOFF)/pastoral_otc.v $(HANDOFF)/pastoral_otc_pg.v $(HANDOFF)/pastoral_otc.lef; exit 1; }

LIB_CORNER_ss = WC
LIB_CORNER_tt = TC
LIB_CORNER_ff = BC

# PARASITICS
# Each corner's SPEF is extracted in a session of its own.
$(HANDOFF)/pastoral_otc_%.spef: $(ODB) scripts/handoff/parasitics.tcl scripts/handoff/routed.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)/logs
	set -o pipefail; ODB=$(ODB) SPEF=$@ CORNER=$* LIB_FILES="$(call corner_libs,$(LIB_CORNER_$*))" RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules PLATFORM_DIR=$(ASAP7_DIR) \
	  $(OPENROAD) scripts/handoff/parasitics.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/spef_$*.log || { rm -f $@; exit 1; }

# TIMING VIEWS
# One corner a session, since a second corner's clock-to-output leaks into the first's view.
# The views are written without the input driver, which the timer would otherwise count into
# every arc from a port.

$(HANDOFF_WORK)/undriven/pastoral_otc_func_cc_on.sdc: $(wildcard constraints/*.sdc)
	mkdir -p $(@D)
	for file in $^; do sed '/^set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done

$(HANDOFF)/pastoral_otc_%.lib: $(HANDOFF)/pastoral_otc_%.spef $(HANDOFF_WORK)/undriven/pastoral_otc_func_cc_on.sdc \
    scripts/handoff/timing.tcl
	mkdir -p $(HANDOFF_WORK)/logs
	set -o pipefail; ODB=$(ODB) SPEF=$< LIB_FILES="$(call corner_libs,$(LIB_CORNER_$*))" \
	  SDC=$(HANDOFF_WORK)/undriven/pastoral_otc_func_cc_on.sdc PLATFORM_DIR=$(ASAP7_DIR) TIMING_MODEL=$@ \
	  $(OPENROAD) scripts/handoff/timing.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/model_$*.log || { rm -f $@; exit 1; }

# Each mode's SDC is written out by the timer on this layout at SS, so that the port budgets
# stand against a fixed register pin and need no script. The committed files come beside them.
$(HANDOFF)/sdc/pastoral_otc_%.sdc: $(HANDOFF)/pastoral_otc_ss.spef constraints/pastoral_otc_%.sdc scripts/handoff/timing.tcl
	mkdir -p $(@D)/source $(HANDOFF_WORK)/logs
	cp constraints/pastoral_otc_$*.sdc constraints/pastoral_otc_clocks.sdc constraints/pastoral_otc_ports.sdc $(@D)/source
	set -o pipefail; ODB=$(ODB) SPEF=$(HANDOFF)/pastoral_otc_ss.spef LIB_FILES="$(call corner_libs,WC)" \
	  SDC=constraints/pastoral_otc_$*.sdc PLATFORM_DIR=$(ASAP7_DIR) RESOLVED_SDC=$@ \
	  $(OPENROAD) scripts/handoff/timing.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/sdc_$*.log || { rm -f $@; exit 1; }

# IR MAPS
# The maps are drawn from the pin voltages of sign-off's ir check when its run has them for
# every rail, at the workload's power. Otherwise the drop estimate of the placement runs again
# on this database, at the typical corner and the activity IR_ACTIVITY.
IR_RESULTS ?= $(CURDIR)/$(SIGNOFF_OUT)/ir
IR_SUPPLY_VOLTS = 0.7
ifeq ($(words $(wildcard $(HANDOFF_NETS:%=$(IR_RESULTS)/%.voltage.csv))),$(words $(HANDOFF_NETS)))
IR_VOLTAGES = $(IR_RESULTS)
IR_SOURCE = sign-off ir check, $(IR_RESULTS)
else
IR_VOLTAGES = $(HANDOFF_WORK)/ir
IR_SOURCE = estimate at activity $(IR_ACTIVITY) (scripts/ir_estimate.tcl)
endif

$(HANDOFF_NETS:%=$(HANDOFF_WORK)/ir/%.voltage.csv) &: $(ODB) scripts/ir_estimate.tcl flow/bumps.tcl
	mkdir -p $(HANDOFF_WORK)/ir $(HANDOFF_WORK)/logs
	set -o pipefail; PLACED_ODB=$(ODB) SDC=constraints/pastoral_otc_func_cc_on.sdc \
	  LIB_FILES="$(call corner_libs,TC)" PLATFORM_DIR=$(ASAP7_DIR) ACTIVITY=$(IR_ACTIVITY) \
	  SUPPLY_VOLTS=$(IR_SUPPLY_VOLTS) IR_REPORT=$(HANDOFF_WORK)/ir/drop.txt \
	  $(OPENROAD) scripts/ir_estimate.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/ir_estimate.log

$(HANDOFF_NETS:%=$(HANDOFF)/ir/%.png) $(HANDOFF)/ir/drop.txt &: $(HANDOFF_NETS:%=$(IR_VOLTAGES)/%.voltage.csv) \
    $(HANDOFF)/pastoral_otc.lef scripts/handoff/ir_maps.py
	mkdir -p $(HANDOFF)/ir
	rm -f $(HANDOFF_NETS:%=$(HANDOFF)/ir/%.png) $(HANDOFF)/ir/drop.txt
	python3 scripts/handoff/ir_maps.py --voltages $(IR_VOLTAGES) --lef $(HANDOFF)/pastoral_otc.lef \
	  --supply $(IR_SUPPLY_VOLTS) --source "$(IR_SOURCE)" --maps $(HANDOFF)/ir $(HANDOFF_NETS) \
	  || { rm -f $(HANDOFF_NETS:%=$(HANDOFF)/ir/%.png) $(HANDOFF)/ir/drop.txt; exit 1; }

# The case spoils a copy of the hand-off, which must be built first.
HANDOFF_CASES = $(wildcard tests/cases/views_handoff_*.tcl)

check-handoff-cases:
	mkdir -p $(VIEWS_LOGS)/cases
	set -e; for case in $(HANDOFF_CASES); do \
	  name=$$(basename $$case .tcl); \
	  expected=$$(sed -n '1s/^# expect: //p' $$case); \
	  rm -rf $(VIEWS_LOGS)/cases/$$name; \
	  HANDOFF=$(HANDOFF) SPOILED_HANDOFF=$(VIEWS_LOGS)/cases/$$name \
	    $(OPENROAD) $$case > $(VIEWS_LOGS)/cases/$$name.spoil.log 2>&1; \
	  if ODB=$(ODB) HANDOFF=$(VIEWS_LOGS)/cases/$$name GDS=$(HANDOFF_GDS) UPF=$(UPF_FILE) \
	    $(OPENROAD) scripts/checks/handoff.tcl > $(VIEWS_LOGS)/cases/$$name.log 2>&1; then \
	    echo "$$name: check-handoff passed a spoiled hand-off"; exit 1; \
	  fi; \
	  grep -q -- "$$expected" $(VIEWS_LOGS)/cases/$$name.log || { echo "$$name: no '$$expected'"; exit 1; }; \
	  rm -rf $(VIEWS_LOGS)/cases/$$name; \
	  echo "$$name: check-handoff failed as expected"; \
	done
	test -n "$(HANDOFF_CASES)"

# UPF CHECK
# The UPF is read against the power-aware netlist of the hand-off and the database that wrote it.
UPF_CHECK = ODB=$(ODB) RTL_FILES="$(UPF_RTL)" $(OPENROAD) scripts/checks/upf.tcl

.PHONY: check-upf check-upf-cases
check-upf: $(HANDOFF)/pastoral_otc_pg.v
	mkdir -p $(VIEWS_LOGS)
	set -o pipefail; UPF=$(UPF_FILE) NETLIST=$< $(UPF_CHECK) 2>&1 | tee $(VIEWS_LOGS)/check_upf.log

# Each case spoils a copy of the UPF or of the netlist, and the check must fail on it with the
# message of its first line.
UPF_CASES = $(wildcard tests/cases/upf_*.tcl)

check-upf-cases: $(HANDOFF)/pastoral_otc_pg.v
	mkdir -p $(VIEWS_LOGS)/cases
	set -e; for case in $(UPF_CASES); do \
	  name=$$(basename $$case .tcl); \
	  expected=$$(sed -n '1s/^# expect: //p' $$case); \
	  spoiled=$(VIEWS_LOGS)/cases/$$name; \
	  rm -rf $$spoiled; mkdir -p $$spoiled; \
	  cp $(UPF_FILE) $< $$spoiled/; \
	  SPOILED=$$spoiled tclsh $$case > $$spoiled.spoil.log 2>&1; \
	  if UPF=$$spoiled/pastoral_otc.upf NETLIST=$$spoiled/$$(basename $<) $(UPF_CHECK) > $$spoiled.log 2>&1; then \
	    echo "$$name: check-upf passed a spoiled input"; exit 1; \
	  fi; \
	  grep -q -- "$$expected" $$spoiled.log || { echo "$$name: no '$$expected'"; exit 1; }; \
	  rm -rf $$spoiled; \
	  echo "$$name: check-upf failed as expected"; \
	done
	test -n "$(UPF_CASES)"
