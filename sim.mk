# NETLIST SIMULATIONS
FLOW_HOME ?= /opt/orfs/flow
RESULTS ?= $(CURDIR)/build/flow/results/asap7/pastoral_otc/base
NETLIST ?= $(RESULTS)/6_final.v
NETLIST_ODB ?= $(basename $(NETLIST)).odb
SRAM_MODEL ?= tb/models/fakeram_256x64.v
SIM_BUILD ?= build/sim
SIM_TIMEOUT ?= 1200

SIM_CELLS = $(SIM_BUILD)/cells
SIM_NETLIST = $(SIM_BUILD)/netlist
SIM_RTL = $(SIM_BUILD)/rtl
SIM_BENCH ?= tests/netlist/otc_netlist_tb.sv
SIM_DESIGN ?= design.json
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SIM_DESIGN))

.PHONY: scan-flush x-reset x-power x-power-rtl bist-netlist sim-cases sim-all window-case SIM_FORCE
SIM_FORCE:

# CELL MODELS
$(SIM_CELLS)/asap7_cells.v: scripts/sim/cell_models.py
	mkdir -p $(@D)
	python3 scripts/sim/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
	  --models $@ --stubs $(SIM_CELLS)/asap7_stubs.v

# SOURCES
# The key names the netlist, its database and the macro model, so that pointing NETLIST
# elsewhere builds the bench again.
SIM_KEY = $(abspath $(NETLIST)) $(abspath $(NETLIST_ODB)) $(abspath $(SRAM_MODEL))

$(SIM_NETLIST)/sources.key: SIM_FORCE
	mkdir -p $(@D)
	echo '$(SIM_KEY)' | cmp -s - $@ || echo '$(SIM_KEY)' > $@

# NETLIST BENCH
# PD_CC is every instance that the flow put on VDD_CC.
$(SIM_NETLIST)/bench.vvp: $(SIM_NETLIST)/sources.key $(NETLIST) $(NETLIST_ODB) $(SRAM_MODEL) $(SIM_BENCH) \
    $(SIM_CELLS)/asap7_cells.v scripts/sim/netlist_hooks.py scripts/sim/region_cells.tcl
	set -o pipefail; REGION_ODB=$(NETLIST_ODB) REGION_CELLS=$(@D)/region_cells.txt \
	  openroad -no_init -no_splash -threads 1 -exit scripts/sim/region_cells.tcl 2>&1 | tee $(@D)/region_cells.log
	python3 scripts/sim/netlist_hooks.py --netlist $(NETLIST) --cells $(SIM_CELLS)/asap7_cells.v \
	  --stubs $(SIM_CELLS)/asap7_stubs.v --macro $(SRAM_MODEL) --region-cells $(@D)/region_cells.txt \
	  --hooks $(@D)/netlist_hooks.svh --chains $(@D)/chains.tsv
	iverilog -g2012 -DNETLIST_HOOKS -I $(@D) -s otc_netlist_tb -o $@ \
	  $(SIM_BENCH) $(SIM_CELLS)/asap7_cells.v $(SRAM_MODEL) $(NETLIST)

# The power run compares with a second copy of the netlist whose region is never switched off.
$(SIM_NETLIST)/bench_reference.vvp: $(SIM_NETLIST)/bench.vvp
	iverilog -g2012 -DNETLIST_HOOKS -DREFERENCE_DUT -I $(@D) -s otc_netlist_tb -o $@ \
	  $(SIM_BENCH) $(SIM_CELLS)/asap7_cells.v $(SRAM_MODEL) $(NETLIST)

# RTL BENCH
$(SIM_RTL)/bench.vvp: $(SIM_DESIGN) $(RTL_FILES) $(SRAM_MODEL) $(SIM_BENCH) $(SIM_CELLS)/asap7_cells.v \
    scripts/sim/rtl_elaborate.tcl $(SIM_NETLIST)/sources.key
	mkdir -p $(@D)
	RTL_FILES='$(RTL_FILES)' SRAM_MODEL=$(SRAM_MODEL) CELL_STUBS=$(SIM_CELLS)/asap7_stubs.v \
	  RTL_NETLIST=$(@D)/pastoral_otc.v yosys -q -l $(@D)/yosys.log -c scripts/sim/rtl_elaborate.tcl
	iverilog -g2012 -s otc_netlist_tb -o $@ $(SIM_BENCH) $(SIM_CELLS)/asap7_cells.v $(SRAM_MODEL) $(@D)/pastoral_otc.v

# RUNS
# The figures that the bench checks come from the specification. A run passes only when its
# log holds SIM PASS and no ERROR line, which Icarus also prints for a failed RTL assertion, so
# a crash, a time-out or a missing figure fails.
define run_bench
	set -o pipefail; figures=$$(python3 scripts/sim/spec_figures.py doc/specification.rst); \
	  start=$$(date +%s); \
	  timeout $(SIM_TIMEOUT) stdbuf -oL vvp -n $(1) +test=$(2) $(3) $$figures 2>&1 | tee $(4); \
	  echo "$(2): $$(( $$(date +%s) - start )) s of simulation" | tee -a $(4)
	grep -qx 'SIM PASS' $(4) && ! grep -q '^SIM FAIL\|^ERROR' $(4)
endef

scan-flush: $(SIM_NETLIST)/bench.vvp
	$(call run_bench,$<,scan,,$(SIM_NETLIST)/scan.log)

x-reset: $(SIM_RTL)/bench.vvp $(SIM_NETLIST)/bench.vvp
	$(call run_bench,$(SIM_RTL)/bench.vvp,reset,,$(SIM_RTL)/reset.log)
	$(call run_bench,$(SIM_NETLIST)/bench.vvp,reset,,$(SIM_NETLIST)/reset.log)

# Registers start from random values, as on silicon, so that an unknown in the always-on
# registers can only have come from the region. The phase table is written beside the log.
x-power: $(SIM_NETLIST)/bench_reference.vvp
	rm -f $(SIM_NETLIST)/power_phases.txt
	$(call run_bench,$<,power,+random_start +figure_file=$(SIM_NETLIST)/power_phases.txt,$(SIM_NETLIST)/power.log)
	test -s $(SIM_NETLIST)/power_phases.txt

# The same power run on the RTL as Yosys elaborates it, with every region register held unknown
# while VDD_CC is off, so that an unknown from a region register shows before there is a layout.
$(SIM_RTL)/netlist_hooks.svh: $(SIM_RTL)/bench.vvp scripts/sim/rtl_hooks.py
	python3 scripts/sim/rtl_hooks.py --rtl $(@D)/pastoral_otc.v --hooks $@

$(SIM_RTL)/bench_reference.vvp: $(SIM_RTL)/netlist_hooks.svh
	iverilog -g2012 -DNETLIST_HOOKS -DREFERENCE_DUT -I $(@D) -s otc_netlist_tb -o $@ $(SIM_BENCH) \
	  $(SIM_CELLS)/asap7_cells.v $(SRAM_MODEL) $(@D)/pastoral_otc.v

x-power-rtl: $(SIM_RTL)/bench_reference.vvp
	rm -f $(SIM_RTL)/power_phases.txt
	$(call run_bench,$<,power,+random_start +figure_file=$(SIM_RTL)/power_phases.txt,$(SIM_RTL)/power.log)
	test -s $(SIM_RTL)/power_phases.txt

bist-netlist: $(SIM_NETLIST)/bench.vvp
	rm -f $(SIM_NETLIST)/bist_macros.txt
	$(call run_bench,$<,bist,+figure_file=$(SIM_NETLIST)/bist_macros.txt,$(SIM_NETLIST)/bist.log)
	test -s $(SIM_NETLIST)/bist_macros.txt

sim-all: scan-flush x-reset x-power bist-netlist

# BAD INPUTS
# Each case spoils a copy of the netlist or replaces the macro model, and the target that it
# names must fail with the message on its first line.
SIM_CASES = $(wildcard tests/cases/sim_*)

sim-cases: $(SIM_NETLIST)/bench.vvp
	test -n "$(SIM_CASES)"
	set -e; for case in $(SIM_CASES); do \
	  name=$$(basename $${case%.*}); \
	  expected=$$(sed -n '1s/^\(#\|\/\/\) expect: //p' $$case); \
	  target=$$(sed -n '2s/^\(#\|\/\/\) target: //p' $$case); \
	  directory=$(SIM_BUILD)/cases/$$name; \
	  mkdir -p $$directory; \
	  if [ "$${case##*.}" = py ]; then \
	    python3 $$case --netlist $(NETLIST) --chains $(SIM_NETLIST)/chains.tsv --output $$directory/netlist.v; \
	    arguments="NETLIST=$$directory/netlist.v NETLIST_ODB=$(abspath $(NETLIST_ODB))"; \
	  else \
	    arguments="NETLIST=$(abspath $(NETLIST)) NETLIST_ODB=$(abspath $(NETLIST_ODB)) SRAM_MODEL=$$case"; \
	  fi; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target SIM_BUILD=$$directory $$arguments \
	      > $$directory/run.log 2>&1; then \
	    echo "$$name: $$target passed a bad input"; exit 1; \
	  fi; \
	  grep -q -- "$$expected" $$directory/run.log || { echo "$$name: no '$$expected' in $$directory/run.log"; exit 1; }; \
	  echo "$$name: $$target failed as expected"; \
	done

# SUSTAINED WINDOW
# Power is taken over the window that the workload run prints. Started at the warm-up instead,
# the window carries idle cycles, and the run must fail on it.
WINDOW_BUILD = $(SIM_BUILD)/window
BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(SIM_DESIGN))

$(WINDOW_BUILD)/bench: $(SIM_DESIGN) $(RTL_FILES) $(BENCH_FILES) $(SRAM_MODEL) $(SIM_CELLS)/asap7_cells.v
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
	  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	  --Mdir $(@D)/obj --top-module pastoral_otc_tb -o $(abspath $@) \
	  -Imodel -Itb -Irtl $(SIM_CELLS)/asap7_cells.v $(SRAM_MODEL) $(RTL_FILES) $(BENCH_FILES) > $(@D)/build.log 2>&1

window-case: $(WINDOW_BUILD)/bench
	if $< +test=workload +window_from_warm_up > $(WINDOW_BUILD)/run.log 2>&1 \
	    && grep -qx 'BENCH PASS' $(WINDOW_BUILD)/run.log; then \
	  echo "window-case: the workload passed a window that takes in the warm-up"; exit 1; \
	fi
	grep 'ERROR.*sustained window: [0-9]* requests in the 1000 cycles' $(WINDOW_BUILD)/run.log
	echo "window-case: the window check failed as expected"
