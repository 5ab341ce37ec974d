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
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
corner_libs = $$($(ORFS) print-$(1)_NLDM_LIB_FILES print-ADDITIONAL_LIBS 2>/dev/null \
  | sed -n 's/^[A-Z_]*: //p' | tr '\n' ' ')
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/,pastoral_otc.gds pastoral_otc.upf pastoral_otc.v pastoral_otc_pg.v \
  pastoral_otc.lef pastoral_otc.spef pastoral_otc_ss.lib pastoral_otc_ff.lib \
  $(HANDOFF_MODES:%=sdc/pastoral_otc_%.sdc) ir/VDD.png ir/VDD_CC.png)

HANDOFF_CHECK = ODB=$(ODB) HANDOFF=$(HANDOFF) GDS=$(HANDOFF_GDS) UPF=constraints/pastoral_otc.upf \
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

$(HANDOFF)/pastoral_otc.upf: constraints/pastoral_otc.upf
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/pastoral_otc.v $(HANDOFF)/pastoral_otc_pg.v $(HANDOFF)/pastoral_otc.lef $(HANDOFF)/pastoral_otc.spef &: \
    $(ODB) scripts/handoff/views.tcl scripts/handoff/routed.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)/logs
	set -o pipefail; ODB=$(ODB) HANDOFF=$(HANDOFF) LIB_FILES="$(call corner_libs,WC)" \
	  RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules PLATFORM_DIR=$(ASAP7_DIR) \
	  $(OPENROAD) scripts/handoff/views.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/views.log \
	  || { rm -f $(HANDOFF)/pastoral_otc.v $(HANDOFF)/pastoral_otc_pg.v $(HANDOFF)/pastoral_otc.lef \
	    $(HANDOFF)/pastoral_otc.spef; exit 1; }

# TIMING VIEWS
# One corner a session, since a second corner's clock-to-output leaks into the first's view.
# The views are written without the input driver, which the timer would otherwise count into
# every arc from a port.
LIB_CORNER_ss = WC
LIB_CORNER_ff = BC

$(HANDOFF_WORK)/undriven/pastoral_otc_func_cc_on.sdc: $(wildcard constraints/*.sdc)
	mkdir -p $(@D)
	for file in $^; do sed '/^set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done

$(HANDOFF)/pastoral_otc_%.lib: $(HANDOFF)/pastoral_otc.spef $(HANDOFF_WORK)/undriven/pastoral_otc_func_cc_on.sdc \
    scripts/handoff/timing.tcl
	mkdir -p $(HANDOFF_WORK)/logs
	set -o pipefail; ODB=$(ODB) SPEF=$(HANDOFF)/pastoral_otc.spef LIB_FILES="$(call corner_libs,$(LIB_CORNER_$*))" \
	  SDC=$(HANDOFF_WORK)/undriven/pastoral_otc_func_cc_on.sdc PLATFORM_DIR=$(ASAP7_DIR) TIMING_MODEL=$@ \
	  $(OPENROAD) scripts/handoff/timing.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/model_$*.log || { rm -f $@; exit 1; }

# Each mode's SDC is written out by the timer on this layout, so that the port budgets stand
# against a fixed register pin and need no script. The committed files come beside them.
$(HANDOFF)/sdc/pastoral_otc_%.sdc: $(HANDOFF)/pastoral_otc.spef constraints/pastoral_otc_%.sdc scripts/handoff/timing.tcl
	mkdir -p $(@D)/source $(HANDOFF_WORK)/logs
	cp constraints/pastoral_otc_$*.sdc constraints/pastoral_otc_clocks.sdc constraints/pastoral_otc_ports.sdc $(@D)/source
	set -o pipefail; ODB=$(ODB) SPEF=$(HANDOFF)/pastoral_otc.spef LIB_FILES="$(call corner_libs,WC)" \
	  SDC=constraints/pastoral_otc_$*.sdc PLATFORM_DIR=$(ASAP7_DIR) RESOLVED_SDC=$@ \
	  $(OPENROAD) scripts/handoff/timing.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/sdc_$*.log || { rm -f $@; exit 1; }

# IR MAPS
# The drop estimate of the placement runs again on this database, at the typical corner and the
# activity IR_ACTIVITY, and each rail's drop is drawn on M1. The GUI exits with 0 whatever
# happened, so the maps are judged by their files.
$(HANDOFF)/ir/VDD.png $(HANDOFF)/ir/VDD_CC.png &: $(ODB) scripts/handoff/ir_maps.tcl scripts/ir_estimate.tcl flow/bumps.tcl
	mkdir -p $(HANDOFF)/ir $(HANDOFF_WORK)/ir $(HANDOFF_WORK)/logs
	rm -f $(HANDOFF)/ir/VDD.png $(HANDOFF)/ir/VDD_CC.png $(HANDOFF_WORK)/ir/drop.txt
	QT_QPA_PLATFORM=offscreen PLACED_ODB=$(ODB) SDC=constraints/pastoral_otc_func_cc_on.sdc \
	  LIB_FILES="$(call corner_libs,TC)" PLATFORM_DIR=$(ASAP7_DIR) ACTIVITY=$(IR_ACTIVITY) SUPPLY_VOLTS=0.7 \
	  IR_REPORT=$(HANDOFF_WORK)/ir/drop.txt IR_MAPS=$(HANDOFF)/ir MAP_NETS="VDD VDD_CC" IMAGE_RESOLUTION=0.2 \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -gui scripts/handoff/ir_maps.tcl 2>&1 \
	  | tee $(HANDOFF_WORK)/logs/ir_maps.log
	test -s $(HANDOFF)/ir/VDD.png -a -s $(HANDOFF)/ir/VDD_CC.png -a -s $(HANDOFF_WORK)/ir/drop.txt \
	  || { rm -f $(HANDOFF)/ir/VDD.png $(HANDOFF)/ir/VDD_CC.png; echo "no drop maps"; exit 1; }
	cp $(HANDOFF_WORK)/ir/drop.txt $(HANDOFF)/ir/drop.txt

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
	  if ODB=$(ODB) HANDOFF=$(VIEWS_LOGS)/cases/$$name GDS=$(HANDOFF_GDS) UPF=constraints/pastoral_otc.upf \
	    $(OPENROAD) scripts/checks/handoff.tcl > $(VIEWS_LOGS)/cases/$$name.log 2>&1; then \
	    echo "$$name: check-handoff passed a spoiled hand-off"; exit 1; \
	  fi; \
	  grep -q -- "$$expected" $(VIEWS_LOGS)/cases/$$name.log || { echo "$$name: no '$$expected'"; exit 1; }; \
	  rm -rf $(VIEWS_LOGS)/cases/$$name; \
	  echo "$$name: check-handoff failed as expected"; \
	done
	test -n "$(HANDOFF_CASES)"
