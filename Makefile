# Lepus-LAP block: RTL to GDS and sign-off

SHELL := /bin/bash
.ONESHELL:
.DELETE_ON_ERROR:

BUILD ?= build
CONFIG := signoff/lepus_lap.toml
THREADS ?= 8

ICG_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk
include flow/flow.mk

.PHONY: all lint bench function early check-floorplan ci signoff clean

all: place

# RTL AND BENCH
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module lepus_lap $(RTL) tb/models/*.v $(ICG_MODEL)

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

# PLACED DESIGN CHECKS
early: $(BUILD)/flow/place.def
	signoff run $(CONFIG) --early $< --out $(BUILD)/signoff/early

check-floorplan: $(BUILD)/flow/place.def
	python3 flow/check_floorplan.py $(BUILD)/flow

# CONTINUOUS INTEGRATION
CI_STEPS ?= function place early check-floorplan equivalence

# The flow in CI stops at placement until the design routes, so the proof
# takes the placed netlist.
ci: export EQUIVALENCE_STAGE = 8_detail_place
ci:
	python3 scripts/run_steps.py $(CI_STEPS)

# SIGN-OFF
signoff: $(SIGNOFF_INPUTS)
	signoff run $(CONFIG) -j $(THREADS)

clean:
	rm -rf $(BUILD)/*
