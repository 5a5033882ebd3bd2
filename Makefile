# Lepus-LAP block: RTL to GDS and sign-off

SHELL := /bin/bash
.ONESHELL:
.DELETE_ON_ERROR:

BUILD ?= build
CONFIG := signoff/lepus_lap.toml
THREADS ?= 8

ICG_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BUF_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include flow/layout_checks.mk
include scripts/sim_checks.mk
include eco/eco.mk
include flow/eco/eco_flow.mk

.PHONY: all lint bench function early check-floorplan check-route ci signoff clean

all: place

# RTL AND BENCH
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module lepus_lap $(RTL) tb/models/*.v $(ICG_MODEL) $(BUF_MODEL)

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# PLACED DESIGN CHECKS
early: $(BUILD)/flow/place.def
	signoff run $(CONFIG) --early $< --out $(BUILD)/signoff/early

check-floorplan: $(BUILD)/flow/place.def
	python3 flow/check_floorplan.py $(BUILD)/flow
	$(MAKE) --no-print-directory check-bumps

# ROUTED DESIGN CHECKS
check-route: $(BUILD)/flow/final.def
	python3 flow/check_route.py $(BUILD)/flow/logs

# CONTINUOUS INTEGRATION
# The late change's layout follows: its patch, repair and route on the closed database, the
# checks of its rule nets and frozen table (each with the run that must fail), and its proof.
CI_STEPS ?= function place early check-floorplan finish check-route equivalence \
    eco-src eco-layout eco-rule-nets eco-rule-nets-unpatched eco-fold-swapped-fails \
    check-eco-frozen-table eco-frozen-moved-fails eco-equivalence view-figures

ci: export EQUIVALENCE_STAGE = final
ci:
	python3 scripts/run_steps.py $(CI_STEPS)

# SIGN-OFF
# The closed database, its own checks, and then the late change's database (Late change: APT
# replacement rule, in eco/).
# Four jobs at most, since a whole run at this size needs most of the memory of a 48 GB machine.
# A release passes SIGNOFF_FLAGS=--release, which both sign-off runs take.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS ?= check-route check-layout check-views scan-shift reset-x idle-power
ECO_SIGNOFF_CHECKS ?= eco-check-layout eco-checks

signoff: $(SIGNOFF_INPUTS)
	@status=0
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1
	for check in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done
	$(MAKE) --no-print-directory eco-signoff || status=1
	for check in $(ECO_SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done
	exit $$status

clean:
	rm -rf $(BUILD)/*
