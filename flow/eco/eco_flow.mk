# Needs tools/tools.mk, flow/flow.mk and scripts/sim_checks.mk for PLACE_AND_ROUTE, GATE_SIMULATE,
# GDS_MERGE, FLOW_COMMON and the equivalence target. Every recipe is one shell command, as in
# flow/flow.mk.

# The closed database that the ECO starts from, the ECO's own folder and the patched sources.
ECO_LAYOUT_INPUT ?= $(FLOW_DIR)/final.odb
ECO_LAYOUT_DIR ?= $(BUILD)/eco/flow
ECO_LAYOUT_SRC ?= $(BUILD)/eco/src
ECO_LAYOUT_RTL ?= $(if $(wildcard $(ECO_LAYOUT_SRC)/design.json),$(addprefix $(ECO_LAYOUT_SRC)/,$(shell \
    python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_LAYOUT_SRC)/design.json)))
ECO_LAYOUT_SCRIPTS = flow/eco/1_patch.tcl flow/eco/apt_inputs.tcl

# CONTENT STAMPS
# As in flow/flow.mk, in the ECO's folder.
ECO_LAYOUT_HASH = $(ECO_LAYOUT_DIR)/hash
eco_stamps = $(foreach file,$(1),$(ECO_LAYOUT_HASH)/$(file).sha256)

$(ECO_LAYOUT_HASH)/%.sha256: % flow-force
	@mkdir -p $(dir $@) && { sha256sum $* | cmp -s - $@ 2>/dev/null || sha256sum $* > $@; }

define eco_stage
mkdir -p $(ECO_LAYOUT_DIR)/logs $(ECO_LAYOUT_DIR)/reports && echo "ECO stage $(1)" \
    && { FLOW_DIR=$(ECO_LAYOUT_DIR) SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS) $(2) \
         $(PLACE_AND_ROUTE) flow/eco/$(1).tcl > $(ECO_LAYOUT_DIR)/logs/$(1).log 2>&1 \
         || { tail -20 $(ECO_LAYOUT_DIR)/logs/$(1).log; exit 1; }; }
endef

# PATCH, PLACEMENT AND ROUTE
# The stages read the closed database under a name of their own, a link that is made anew with
# every run. The link takes the date of the file that it points to, so make follows the file's
# stamp instead.
$(ECO_LAYOUT_DIR)/closed.odb:
	@mkdir -p $(@D) && ln -sfn $(abspath $(ECO_LAYOUT_INPUT)) $@

$(ECO_LAYOUT_DIR)/1_patch.odb: $(call eco_stamps,$(ECO_LAYOUT_SCRIPTS) $(FLOW_COMMON) $(ECO_LAYOUT_INPUT))
	@ln -sfn $(abspath $(ECO_LAYOUT_INPUT)) $(ECO_LAYOUT_DIR)/closed.odb 2>/dev/null || { mkdir -p $(@D) \
	    && ln -sfn $(abspath $(ECO_LAYOUT_INPUT)) $(ECO_LAYOUT_DIR)/closed.odb; } && $(call eco_stage,1_patch) \
	    && grep -E '^(rule inputs: .*INCOMPLETE|cells added|nets routed|router violations|antenna|stage time)' $(ECO_LAYOUT_DIR)/logs/1_patch.log

# FINAL DATABASE, DEF AND NETLIST
$(ECO_LAYOUT_DIR)/final.odb: $(call eco_stamps,flow/eco/2_finish.tcl $(FLOW_COMMON)) $(ECO_LAYOUT_DIR)/1_patch.odb
	@$(call eco_stage,2_finish) && grep -E '^nets without' $(ECO_LAYOUT_DIR)/logs/2_finish.log

$(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.v: $(ECO_LAYOUT_DIR)/final.odb

$(ECO_LAYOUT_DIR)/final.gds: $(call eco_stamps,flow/merge_gds.py) $(ECO_LAYOUT_DIR)/final.def
	@$(GDS_MERGE) -rd def_file=$(ECO_LAYOUT_DIR)/final.def -rd gds_file=$@ -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	    -r flow/merge_gds.py > $(ECO_LAYOUT_DIR)/logs/merge_gds.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT_DIR)/logs/merge_gds.log; exit 1; }

# EXTRACTED TIMING
# Of the closed database and of the ECO's final one, each in a session of its own.
$(ECO_LAYOUT_DIR)/reports/timing_%.txt: $(call eco_stamps,flow/eco/report_timing.tcl $(FLOW_COMMON)) $(ECO_LAYOUT_DIR)/%.odb
	@$(call eco_stage,report_timing,ECO_REPORT_STAGE=$* REPORT=$@) && head -4 $@

# EQUIVALENCE
# The project's proof of the final netlist against the patched RTL. Its reference and hints come
# from a synthesis of the patched RTL in the ECO's folder, whose netlist layout does not use; the
# hints of the frozen synthesis left the proof without an answer. The proof keeps its stamps in a
# folder of its own, since flow/flow.mk has rules for final.odb in whatever folder FLOW_DIR names.
.PHONY: eco-layout eco-equivalence eco-cases eco-case-wrong-address
eco-equivalence: $(ECO_LAYOUT_DIR)/final.v
	@test -d $(ECO_LAYOUT_SRC)/rtl || { echo "no $(ECO_LAYOUT_SRC)/rtl: the patched sources are made first"; exit 1; }; \
	    $(MAKE) --no-print-directory equivalence FLOW_DIR=$(ECO_LAYOUT_DIR)/proof SYNTH_DIR=$(ECO_LAYOUT_DIR)/synth \
	        NETLIST=$(ECO_LAYOUT_DIR)/synth/lepus_lap.v RTL="$(ECO_LAYOUT_RTL)" \
	        EQUIVALENCE_CANDIDATE=$< EQUIVALENCE_DIR=$(ECO_LAYOUT_DIR)/equivalence

# CASE TABLE
# The frozen rule behind the input patch against the settled rule, over every valid bit,
# confidence and threshold, by the simulator's command line of tools/checks.mk. The second target
# runs a wrong patch and must fail.
ECO_CASES_RUN = $(subst {top},patch_cases,$(subst {files},$(CURDIR)/flow/eco/patch_cases.sv $(CURDIR)/rtl/lap_apt_update.v,$(GATE_SIMULATE)))

eco-cases:
	@mkdir -p $(ECO_LAYOUT_DIR)/cases && cd $(ECO_LAYOUT_DIR)/cases && $(subst {plusargs},,$(ECO_CASES_RUN))

eco-case-wrong-address:
	@mkdir -p $(ECO_LAYOUT_DIR)/cases && cd $(ECO_LAYOUT_DIR)/cases && $(subst {plusargs},+wrong_address_bit,$(ECO_CASES_RUN))

eco-layout: $(ECO_LAYOUT_DIR)/final.gds $(ECO_LAYOUT_DIR)/reports/timing_closed.txt $(ECO_LAYOUT_DIR)/reports/timing_final.txt
