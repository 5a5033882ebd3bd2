# Needs tools/tools.mk and tools/checks.mk for PLACE_AND_ROUTE, GATE_SIMULATE and GATE_ACTIVITY.
# Every recipe is one shell command, as in flow/flow.mk.

BUILD ?= build
CHECKS_DIR ?= $(BUILD)/checks
CHECKS_FLOW_DIR ?= $(BUILD)/flow
CHECK_THREADS ?= 4
CHECK_DESIGN ?= design.json

# The specification's limit on idle standard-cell power, in percent of full load, and the target
# of the macros' idle power with their clock gates (release 1.2).
IDLE_LIMIT_PERCENT ?= 15
IDLE_MACRO_LIMIT_MW ?= 5

CELL_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_KIT_FILES = $(wildcard $(CELL_KIT)/asap7sc7p5t_*_RVT_TT_*.v) $(CELL_KIT)/empty.v
MACRO_MODELS = tb/models/fakeram_256x64.v tb/models/fakeregfile_64x64.v
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["bench"]["files"]))')
CELL_MODELS = $(CHECKS_DIR)/cells/list.txt
CHECK_NETLIST = $(CHECKS_DIR)/final.v

.PHONY: scan-shift reset-x idle-power scan-shift-cut reset-x-cut idle-power-swapped

# FINAL NETLIST
$(CHECK_NETLIST): $(CHECKS_FLOW_DIR)/final.odb flow/write_netlist.tcl flow/settings.tcl
	@mkdir -p $(CHECKS_DIR) \
	    && { FLOW_DIR=$(CHECKS_FLOW_DIR) NETLIST_STAGE=final NETLIST_FILE=$@ \
	         $(PLACE_AND_ROUTE) flow/write_netlist.tcl > $(CHECKS_DIR)/final_netlist.log 2>&1 \
	         || { tail -20 $(CHECKS_DIR)/final_netlist.log; exit 1; }; }

# CELL MODELS
# The kit models its cells at one threshold only. The other two are the same logic under their
# own names, so each model file is copied once a threshold with the names changed.
$(CELL_MODELS): $(CELL_KIT_FILES)
	@test -n "$(filter-out %/empty.v,$^)" || { echo "FAIL no cell models in $(CELL_KIT)"; exit 1; }; \
	    rm -rf $(@D) && mkdir -p $(@D) \
	    && for vt in R L SL; do \
	         for model in $^; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$${vt}_$$(basename $$model) || exit 1; done; \
	       done \
	    && ls $(@D) > $@

# SCAN SHIFT
scan-shift: $(CHECK_NETLIST) $(CELL_MODELS) $(CHECKS_FLOW_DIR)/scan_chains.txt
	@python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECKS_FLOW_DIR)/scan_chains.txt \
	    --cells $(CHECKS_DIR)/cells --macros $(MACRO_MODELS) --out $(CHECKS_DIR)/scan_shift

scan-shift-cut: $(CHECK_NETLIST) $(CELL_MODELS) $(CHECKS_FLOW_DIR)/scan_chains.txt
	@mkdir -p $(CHECKS_DIR)/cases/scan_chain_cut \
	    && python3 tests/cases/scan_chain_cut/cut_link.py $(CHECK_NETLIST) $(CHECKS_FLOW_DIR)/scan_chains.txt \
	         $(CHECKS_DIR)/cases/scan_chain_cut/final.v \
	    && python3 scripts/scan_shift.py --netlist $(CHECKS_DIR)/cases/scan_chain_cut/final.v \
	         --chains $(CHECKS_FLOW_DIR)/scan_chains.txt --cells $(CHECKS_DIR)/cells --macros $(MACRO_MODELS) \
	         --out $(CHECKS_DIR)/cases/scan_chain_cut

# UNKNOWN OUTPUTS AFTER RESET
reset-x: $(CHECK_NETLIST) $(CELL_MODELS)
	@python3 scripts/reset_x.py --netlist $(CHECK_NETLIST) --cells $(CHECKS_DIR)/cells --macros $(MACRO_MODELS) \
	    --out $(CHECKS_DIR)/reset_x

reset-x-cut: $(CHECK_NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/cases/reset_x_cut \
	    && python3 tests/cases/reset_x_cut/cut_reset.py $(CHECK_NETLIST) $(CHECKS_DIR)/cases/reset_x_cut/final.v \
	    && python3 scripts/reset_x.py --netlist $(CHECKS_DIR)/cases/reset_x_cut/final.v --cells $(CHECKS_DIR)/cells \
	         --macros $(MACRO_MODELS) --out $(CHECKS_DIR)/cases/reset_x_cut

# IDLE AGAINST FULL-LOAD POWER
ACTIVITY_SCRIPTS = scripts/idle_power.py scripts/gate_sim.py scripts/netlist.py

$(CHECKS_DIR)/power/%.saif: $(CHECK_NETLIST) $(CELL_MODELS) $(BENCH_FILES) $(CHECK_DESIGN) $(ACTIVITY_SCRIPTS)
	@python3 scripts/idle_power.py activity --test $* --design $(CHECK_DESIGN) --netlist $(CHECK_NETLIST) \
	    --cells $(CHECKS_DIR)/cells --out $(CHECKS_DIR)/power $(if $(filter idle,$*),--steady-inputs)

# Each run's activity takes minutes, so make keeps it after the reports are written.
.SECONDARY: $(CHECKS_DIR)/power/idle.saif $(CHECKS_DIR)/power/workload.saif

define report_power
@mkdir -p $(@D) \
    && { FLOW_DIR=$(CHECKS_FLOW_DIR) SDC=constraints/func.sdc FLOW_THREADS=$(CHECK_THREADS) ACTIVITY=$< \
         $(PLACE_AND_ROUTE) scripts/power.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }; } \
    && mv $@.log $@
endef

POWER_INPUTS = $(CHECKS_FLOW_DIR)/final.odb $(CHECKS_FLOW_DIR)/final.spef scripts/power.tcl flow/setup.tcl constraints/func.sdc

$(CHECKS_DIR)/power/%_power.txt: $(CHECKS_DIR)/power/%.saif $(POWER_INPUTS)
	$(report_power)

idle-power: $(CHECKS_DIR)/power/idle_power.txt $(CHECKS_DIR)/power/workload_power.txt
	@python3 scripts/idle_power.py limit --idle $(word 1,$^) --load $(word 2,$^) --limit $(IDLE_LIMIT_PERCENT) \
	    --macro-limit-mw $(IDLE_MACRO_LIMIT_MW) --report $(CHECKS_DIR)/power/report.txt

# The workload's activity stands in for the idle run's.
$(CHECKS_DIR)/cases/idle_power_swapped/idle_power.txt: $(CHECKS_DIR)/power/workload.saif $(POWER_INPUTS)
	$(report_power)

idle-power-swapped: $(CHECKS_DIR)/cases/idle_power_swapped/idle_power.txt $(CHECKS_DIR)/power/workload_power.txt
	@python3 scripts/idle_power.py limit --idle $(word 1,$^) --load $(word 2,$^) --limit $(IDLE_LIMIT_PERCENT) \
	    --macro-limit-mw $(IDLE_MACRO_LIMIT_MW) --report $(CHECKS_DIR)/cases/idle_power_swapped/report.txt
