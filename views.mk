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
