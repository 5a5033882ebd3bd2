# Needs tools/tools.mk, flow/flow.mk and scripts/sim_checks.mk for PLACE_AND_ROUTE, GATE_SIMULATE,
# GDS_MERGE, FLOW_COMMON and the equivalence target. Every recipe is one shell command, as in
# flow/flow.mk.

# The closed database that the ECO starts from, the ECO's own folder and the patched sources.
ECO_LAYOUT_INPUT ?= $(FLOW_DIR)/final.odb
ECO_LAYOUT_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
ECO_LAYOUT_DIR ?= $(BUILD)/eco/flow
ECO_LAYOUT_SRC ?= $(BUILD)/eco/src
ECO_LAYOUT_RTL ?= $(if $(wildcard $(ECO_LAYOUT_SRC)/design.json),$(addprefix $(ECO_LAYOUT_SRC)/,$(shell \
    python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_LAYOUT_SRC)/design.json)))
ECO_LAYOUT_SCRIPTS = flow/eco/1_patch.tcl flow/eco/apt_inputs.tcl
ECO_LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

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

# SURVEY OF THE RULES
# The closed netlist, and the nets of each rule that carry its select, lowering term and hit &
# same_address, found by function (flow/eco/rule_nets.py), for the patch to change.
$(ECO_LAYOUT_DIR)/closed.v: $(call eco_stamps,flow/write_netlist.tcl $(ECO_LAYOUT_INPUT))
	@mkdir -p $(ECO_LAYOUT_DIR)/logs && ln -sfn $(abspath $(ECO_LAYOUT_INPUT)) $(ECO_LAYOUT_DIR)/closed.odb \
	    && { FLOW_DIR=$(ECO_LAYOUT_DIR) NETLIST_STAGE=closed NETLIST_FILE=$@ $(PLACE_AND_ROUTE) flow/write_netlist.tcl \
	         > $(ECO_LAYOUT_DIR)/logs/closed_netlist.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/logs/closed_netlist.log; exit 1; }; }

$(ECO_LAYOUT_DIR)/rule_roots.tcl: $(call eco_stamps,flow/eco/rule_nets.py) $(ECO_LAYOUT_DIR)/closed.v
	@python3 flow/eco/rule_nets.py survey $(ECO_LAYOUT_DIR)/closed.v $(ECO_LIBERTY_DIR) $@ > $(ECO_LAYOUT_DIR)/logs/survey.log 2>&1 \
	    || { tail -5 $(ECO_LAYOUT_DIR)/logs/survey.log; rm -f $@; exit 1; }

$(ECO_LAYOUT_DIR)/1_patch.odb: $(call eco_stamps,$(ECO_LAYOUT_SCRIPTS) $(FLOW_COMMON) $(ECO_LAYOUT_INPUT) $(ECO_LAYOUT_CHAINS)) \
        $(ECO_LAYOUT_DIR)/rule_roots.tcl
	@ln -sfn $(abspath $(ECO_LAYOUT_INPUT)) $(ECO_LAYOUT_DIR)/closed.odb 2>/dev/null || { mkdir -p $(@D) \
	    && ln -sfn $(abspath $(ECO_LAYOUT_INPUT)) $(ECO_LAYOUT_DIR)/closed.odb; } \
	    && $(call eco_stage,1_patch,ECO_RULE_ROOTS=$(ECO_LAYOUT_DIR)/rule_roots.tcl ECO_CLOSED_CHAINS=$(ECO_LAYOUT_CHAINS)) \
	    && grep -E '^(rule inputs: .*INCOMPLETE|cells added|nets routed|router violations|antenna|stage time)' $(ECO_LAYOUT_DIR)/logs/1_patch.log

# REPAIR
$(ECO_LAYOUT_DIR)/2_repair.odb: $(call eco_stamps,flow/eco/2_repair.tcl $(ROUTED_REPAIR_HOOK) $(FLOW_COMMON)) $(ECO_LAYOUT_DIR)/1_patch.odb
	@$(call eco_stage,2_repair,ROUTED_REPAIR_HOOK=$(ROUTED_REPAIR_HOOK)) \
	    && grep -E '^(setup|hold|router violations|antenna|no path)' $(ECO_LAYOUT_DIR)/logs/2_repair.log

# RULE NETS AFTER THE PATCH
# Every net that leaves a rule with a result bit of the old rule carries the new rule's bit in the
# netlist of the patch stage. The check follows each boundary net's readers by pin name, so it
# reads the netlist before the repair, which swaps like pins; the proof covers the repair. The
# second target runs the check on the closed netlist as if it were patched, and passes only if
# the check fails there.
.PHONY: eco-rule-nets eco-rule-nets-unpatched
$(ECO_LAYOUT_DIR)/1_patch.v: $(call eco_stamps,flow/write_netlist.tcl) $(ECO_LAYOUT_DIR)/1_patch.odb
	@{ FLOW_DIR=$(ECO_LAYOUT_DIR) NETLIST_STAGE=1_patch NETLIST_FILE=$@ $(PLACE_AND_ROUTE) flow/write_netlist.tcl \
	    > $(ECO_LAYOUT_DIR)/logs/1_patch_netlist.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/logs/1_patch_netlist.log; exit 1; }; }

eco-rule-nets: $(ECO_LAYOUT_DIR)/closed.v $(ECO_LAYOUT_DIR)/1_patch.v
	@python3 flow/eco/rule_nets.py verify $^ $(ECO_LIBERTY_DIR) > $(ECO_LAYOUT_DIR)/logs/rule_nets.log 2>&1; \
	    status=$$?; grep -E 'FAIL|misses' $(ECO_LAYOUT_DIR)/logs/rule_nets.log | tail -4; exit $$status

eco-rule-nets-unpatched: $(ECO_LAYOUT_DIR)/closed.v
	@! python3 flow/eco/rule_nets.py verify $< $< $(ECO_LIBERTY_DIR) > $(ECO_LAYOUT_DIR)/logs/rule_nets_unpatched.log 2>&1 \
	    && tail -1 $(ECO_LAYOUT_DIR)/logs/rule_nets_unpatched.log && echo "the check fails on the closed netlist, as it must"

# FINAL DATABASE, DEF AND NETLIST
$(ECO_LAYOUT_DIR)/final.odb: $(call eco_stamps,flow/eco/2_finish.tcl $(FLOW_COMMON)) $(ECO_LAYOUT_DIR)/2_repair.odb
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

# The patch stage extracts the closed layout into closed.spef as this report does, so under make -j
# the report waits for the patch stage.
$(ECO_LAYOUT_DIR)/reports/timing_closed.txt: | $(ECO_LAYOUT_DIR)/1_patch.odb

# EQUIVALENCE
# The project's proof of the final netlist against the patched RTL. Its reference and hints come
# from a synthesis of the patched RTL in the ECO's folder, whose netlist layout does not use; the
# hints of the frozen synthesis left the proof without an answer. The proof keeps its stamps in a
# folder of its own, since flow/flow.mk has rules for final.odb in whatever folder FLOW_DIR names.
#
# The threshold copies are folded into the core copy first (flow/eco/fold_copies.py), after a
# check that each loads the core copy's D net on the ungated clock, with its scan enable from
# scan_en: no reset sets them, and a proof from every power-up state finds no relation between
# the registers while they stand (the Tools notes in tools/). The second target checks that the fold
# refuses copies taken for the wrong bit.
.PHONY: eco-layout eco-equivalence eco-fold-swapped-fails
$(ECO_LAYOUT_DIR)/folded.v: $(call eco_stamps,flow/eco/fold_copies.py flow/eco/rule_nets.py) $(ECO_LAYOUT_DIR)/final.v
	@python3 flow/eco/fold_copies.py $(ECO_LAYOUT_DIR)/final.v $@ $(ECO_LIBERTY_DIR) > $(ECO_LAYOUT_DIR)/logs/fold_copies.log 2>&1 \
	    || { grep FAIL $(ECO_LAYOUT_DIR)/logs/fold_copies.log | head -5; rm -f $@; exit 1; }; tail -1 $(ECO_LAYOUT_DIR)/logs/fold_copies.log

eco-fold-swapped-fails: $(ECO_LAYOUT_DIR)/final.v
	@! python3 flow/eco/fold_copies.py $< $(ECO_LAYOUT_DIR)/folded_swapped.v $(ECO_LIBERTY_DIR) --swap \
	    > $(ECO_LAYOUT_DIR)/logs/fold_swapped.log 2>&1 && grep -c FAIL $(ECO_LAYOUT_DIR)/logs/fold_swapped.log \
	    && echo "the fold refuses copies of the wrong bit, as it must"

eco-equivalence: $(ECO_LAYOUT_DIR)/folded.v
	@test -d $(ECO_LAYOUT_SRC)/rtl || { echo "no $(ECO_LAYOUT_SRC)/rtl: the patched sources are made first"; exit 1; }; \
	    $(MAKE) --no-print-directory equivalence FLOW_DIR=$(ECO_LAYOUT_DIR)/proof SYNTH_DIR=$(ECO_LAYOUT_DIR)/synth \
	        ECO_LAYOUT_INPUT=$(ECO_LAYOUT_INPUT) ECO_LAYOUT_CHAINS=$(ECO_LAYOUT_CHAINS) \
	        NETLIST=$(ECO_LAYOUT_DIR)/synth/lepus_lap.v RTL="$(ECO_LAYOUT_RTL)" \
	        EQUIVALENCE_CANDIDATE=$< EQUIVALENCE_DIR=$(ECO_LAYOUT_DIR)/equivalence

eco-layout: $(ECO_LAYOUT_DIR)/final.gds $(ECO_LAYOUT_DIR)/reports/timing_closed.txt $(ECO_LAYOUT_DIR)/reports/timing_final.txt

# SYNTHESIS OF THE PATCHED RTL
# The netlist that sign-off compares the late change's layout with ([files] synth of its
# configuration), in the folder that the proof above takes its hints from.
ECO_SYNTH_DIR = $(ECO_LAYOUT_DIR)/synth
.PHONY: eco-synth eco-views eco-signoff
eco-synth:
	@test -d $(ECO_LAYOUT_SRC)/rtl || $(MAKE) --no-print-directory eco-src; \
	    $(MAKE) --no-print-directory $(ECO_SYNTH_DIR)/lepus_lap.v FLOW_DIR=$(ECO_LAYOUT_DIR)/proof ECO_LAYOUT_INPUT=$(ECO_LAYOUT_INPUT) ECO_LAYOUT_CHAINS=$(ECO_LAYOUT_CHAINS) \
	        SYNTH_DIR=$(ECO_SYNTH_DIR) NETLIST=$(ECO_SYNTH_DIR)/lepus_lap.v RTL='$$(ECO_LAYOUT_RTL)'

# HAND-OFF VIEWS OF THE LATE CHANGE
# Made as the closed layout's are (flow/views.mk), from the same constraints, into build/eco/views;
# update-eco-views copies the committed ones into views/eco once the change's layout is accepted.
.PHONY: update-eco-views check-eco-views
ECO_VIEWS = VIEWS_SOURCE=$(ECO_LAYOUT_DIR) VIEWS_DIR=$(ECO_BUILD)/views
eco-views: $(ECO_LAYOUT_DIR)/final.gds
	@$(MAKE) --no-print-directory layout-views $(ECO_VIEWS)

views: eco-views

check-eco-views: eco-views
	@$(MAKE) --no-print-directory check-views $(ECO_VIEWS)

update-eco-views: eco-views
	@mkdir -p views/eco && cp $(ECO_BUILD)/views/lepus_lap.lef $(ECO_BUILD)/views/lepus_lap_*.lib views/eco/

# LAYOUT CHECKS OF THE LATE CHANGE
# The project's own SLVT share, utilization and clock-tree check (scripts/check_layout.py) on the
# change's final layout, from clock reports of that layout in both modes at each corner, each in a
# session of its own as flow/flow.mk makes the closed layout's.
.PHONY: eco-check-layout
ECO_FUNC_CLOCK_REPORTS = $(foreach corner,SS TT FF,$(ECO_LAYOUT_DIR)/reports/clocks_$(corner).txt)
ECO_SHIFT_CLOCK_REPORTS = $(foreach corner,SS TT FF,$(ECO_LAYOUT_DIR)/reports/clocks_$(corner)_shift.txt)

define eco_report_clocks
@mkdir -p $(ECO_LAYOUT_DIR)/reports $(ECO_LAYOUT_DIR)/logs \
    && { FLOW_DIR=$(ECO_LAYOUT_DIR) SDC=$(1) FLOW_THREADS=$(FLOW_THREADS) FLOW_CORNER=$(2) REPORT=$@ \
         $(PLACE_AND_ROUTE) flow/report_clocks.tcl > $(ECO_LAYOUT_DIR)/logs/report_$(notdir $(basename $@)).log 2>&1 \
         || { tail -20 $(ECO_LAYOUT_DIR)/logs/report_$(notdir $(basename $@)).log; exit 1; }; }
endef

$(ECO_FUNC_CLOCK_REPORTS): $(ECO_LAYOUT_DIR)/reports/clocks_%.txt: $(call eco_stamps,flow/report_clocks.tcl $(FLOW_COMMON)) $(ECO_LAYOUT_DIR)/final.odb
	$(call eco_report_clocks,$(FLOW_SDC),$*)

$(ECO_SHIFT_CLOCK_REPORTS): $(ECO_LAYOUT_DIR)/reports/clocks_%_shift.txt: $(call eco_stamps,flow/report_clocks.tcl $(FLOW_COMMON) $(SHIFT_SDC)) $(ECO_LAYOUT_DIR)/final.odb
	$(call eco_report_clocks,$(SHIFT_SDC),$*)

eco-check-layout: $(ECO_LAYOUT_DIR)/final.def $(ECO_FUNC_CLOCK_REPORTS) $(ECO_SHIFT_CLOCK_REPORTS)
	@mkdir -p $(ECO_BUILD)/checks && set -o pipefail \
	    && python3 scripts/check_layout.py $(ECO_LAYOUT_DIR) --settings $(LAYOUT_SETTINGS) --report $(ECO_BUILD)/checks/layout.txt \
	    | sed -n '/^VERDICTS$$/,$$p'

# SIGN-OFF OF THE LATE CHANGE
eco-signoff: eco-src eco-synth eco-layout eco-views check-eco-frozen-table
	signoff run $(ECO_CONFIG) -j $(ECO_JOBS) $(SIGNOFF_FLAGS)

# FROZEN TABLE
# The patch and repair stages record the cells that they remove, move and add on the clock tree
# (changes_*.txt), and these are the exceptions of the sign-off's frozen check. make
# eco-frozen-table writes them into signoff/, and check-eco-frozen-table fails where the committed
# list differs from the one that the stages recorded.
ECO_FROZEN_TABLE = signoff/lepus_lap_eco.frozen.toml
ECO_CHANGE_RECORDS = $(ECO_LAYOUT_DIR)/changes_1_patch.txt $(ECO_LAYOUT_DIR)/changes_2_repair.txt
.PHONY: eco-frozen-table check-eco-frozen-table eco-frozen-moved-fails

$(ECO_LAYOUT_DIR)/changes_1_patch.txt: $(ECO_LAYOUT_DIR)/1_patch.odb
	@test -f $@ || { echo "the patch stage wrote no $@"; exit 1; }

$(ECO_LAYOUT_DIR)/changes_2_repair.txt: $(ECO_LAYOUT_DIR)/2_repair.odb
	@test -f $@ || { echo "the repair stage wrote no $@"; exit 1; }

$(ECO_LAYOUT_DIR)/frozen_table.toml: $(call eco_stamps,flow/eco/frozen_table.py) $(ECO_CHANGE_RECORDS)
	@python3 flow/eco/frozen_table.py $(ECO_CHANGE_RECORDS) > $@ || { rm -f $@; exit 1; }

eco-frozen-table: $(ECO_LAYOUT_DIR)/frozen_table.toml
	@cp $< $(ECO_FROZEN_TABLE) && grep '^    #' $(ECO_FROZEN_TABLE)

check-eco-frozen-table: $(ECO_LAYOUT_DIR)/frozen_table.toml
	@cmp -s $< $(ECO_FROZEN_TABLE) \
	    && echo "frozen table: $(ECO_FROZEN_TABLE) is the list that the stages recorded" \
	    || { diff $(ECO_FROZEN_TABLE) $< | head -10; \
	         echo "frozen table: $(ECO_FROZEN_TABLE) differs from $<; run make eco-frozen-table"; exit 1; }

# FROZEN CHECK ON A MOVED CELL AND MACRO
# A copy of the change's final DEF with the core copy of the APT threshold's bit 0 and one APT
# macro moved by one unit (tests/cases/frozen_moved). The target passes only if sign-off's frozen
# check fails on the copy and names both.
ECO_FROZEN_MOVED = 'u_control.apt_copy[0]$$_DFF_P_' 'apt[0].u_bank.u_sram.u_macro'
ECO_FROZEN_MOVED_DIR = $(ECO_BUILD)/cases/frozen_moved

eco-frozen-moved-fails: $(ECO_LAYOUT_DIR)/final.def
	@mkdir -p $(ECO_FROZEN_MOVED_DIR) \
	    && python3 tests/cases/frozen_moved/move_cells.py $< $(ECO_FROZEN_MOVED_DIR)/final.def $(ECO_FROZEN_MOVED) \
	    && { ! signoff run $(ECO_CONFIG) --only frozen -D eco_def=$(ECO_FROZEN_MOVED_DIR)/final.def \
	           --out $(ECO_FROZEN_MOVED_DIR)/signoff > $(ECO_FROZEN_MOVED_DIR)/signoff.log 2>&1 \
	         || { tail -3 $(ECO_FROZEN_MOVED_DIR)/signoff.log; echo "sign-off passed a layout with moved cells"; exit 1; }; } \
	    && grep -E '^(FAIL|ERROR) |^ +fail ' $(ECO_FROZEN_MOVED_DIR)/signoff.log \
	    && for name in $(ECO_FROZEN_MOVED); do \
	         grep -E '^ +fail placement: ' $(ECO_FROZEN_MOVED_DIR)/signoff.log | grep -qF "$$name (was " \
	           || { echo "the frozen check did not name $$name"; exit 1; }; \
	       done \
	    && echo "the frozen check fails on a moved cell and a moved macro, as it must"

# THE PROJECT'S OWN CHECKS OF THE LATE CHANGE'S NETLIST
# Scan shift through every chain (the chain list of the patch stage, with the threshold copies in
# it), no unknown control output after reset, and idle against full-load power with the patched
# bench, as scripts/sim_checks.mk runs them on the closed layout.
ECO_CHECKS = CHECKS_FLOW_DIR=$(ECO_LAYOUT_DIR) CHECKS_DIR=$(ECO_BUILD)/checks CHECK_DESIGN=$(ECO_BUILD)/design.json
.PHONY: eco-checks
$(ECO_LAYOUT_DIR)/scan_chains.txt: $(ECO_LAYOUT_DIR)/1_patch.odb
	@test -f $@ || { echo "the patch stage wrote no $@"; exit 1; }

eco-checks: $(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/scan_chains.txt
	@$(MAKE) --no-print-directory scan-shift reset-x idle-power $(ECO_CHECKS)
