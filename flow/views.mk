# Needs tools/tools.mk for PLACE_AND_ROUTE and flow/flow.mk for FLOW_THREADS and flow-force.
# Views of the layout whose final.odb and final.gds stand in VIEWS_SOURCE, with the modes' SDC in
# VIEWS_CONSTRAINTS. Another layout's views come from a second call, such as
#   make layout-views VIEWS_SOURCE=build/eco/flow VIEWS_DIR=build/eco/views

VIEWS_SOURCE ?= $(BUILD)/flow
VIEWS_DIR ?= $(BUILD)/views
VIEWS_CONSTRAINTS ?= constraints
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift
VIEWS_SUPPLY_LAYERS ?= M8 M9
# The layouts that the committed views come from, named in the Liberty tables.
VIEWS_RUN = the run 32 views
VIEWS_ECO_RUN = the ECO attempt 12 views
VIEWS_LAYOUT = $(VIEWS_SOURCE)/final.odb $(VIEWS_DIR)/source
VIEWS_COMMON = flow/setup.tcl flow/settings.tcl /opt/signoff/sdc.tcl

VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lepus_lap_$(corner).spef)
VIEWS_LIB = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lepus_lap_$(corner).lib)
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/lepus_lap_$(mode).sdc)
VIEWS_COMMITTED = $(VIEWS_DIR)/lepus_lap.lef $(VIEWS_LIB)
VIEWS_FILES = $(VIEWS_DIR)/lepus_lap.gds $(VIEWS_DIR)/lepus_lap.v $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_COMMITTED)

# CONTENT STAMPS
VIEWS_HASH_DIR = $(VIEWS_DIR)/hash
views_stamps = $(foreach file,$(1),$(VIEWS_HASH_DIR)/$(file).sha256)

$(VIEWS_HASH_DIR)/%.sha256: % flow-force
	@mkdir -p $(dir $@) && { sha256sum $* | cmp -s - $@ 2>/dev/null || sha256sum $* > $@; }

# The source folder's name, so that views made from another layout in the same folder are redone.
$(VIEWS_DIR)/source: flow-force
	@mkdir -p $(VIEWS_DIR) && { echo $(VIEWS_SOURCE) | cmp -s - $@ 2>/dev/null || echo $(VIEWS_SOURCE) > $@; }

# One layout session: the script, the log's name and the session's own variables.
define run_views
@mkdir -p $(VIEWS_DIR)/logs && SECONDS=0 \
    && { FLOW_DIR=$(VIEWS_SOURCE) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNERS="$(VIEWS_CORNERS)" FLOW_THREADS=$(FLOW_THREADS) $(3) \
         $(PLACE_AND_ROUTE) $(1) > $(VIEWS_DIR)/logs/$(2).log 2>&1 \
         || { tail -20 $(VIEWS_DIR)/logs/$(2).log; exit 1; }; } \
    && echo "views $(2): $$SECONDS s"
endef

# LAYOUT AND NETLIST
$(VIEWS_DIR)/lepus_lap.gds: $(VIEWS_SOURCE)/final.gds $(VIEWS_DIR)/source
	@cp $< $@

$(VIEWS_DIR)/lepus_lap.lef: $(call views_stamps,flow/views/abstract.tcl flow/views/stamp.tcl flow/settings.tcl $(VIEWS_LAYOUT))
	$(call run_views,flow/views/abstract.tcl,abstract)

$(VIEWS_DIR)/lepus_lap.v: $(call views_stamps,flow/views/netlist.tcl flow/settings.tcl $(VIEWS_LAYOUT))
	$(call run_views,flow/views/netlist.tcl,netlist)

# PARASITICS
$(VIEWS_SPEF) &: $(call views_stamps,flow/views/parasitics.tcl flow/settings.tcl $(VIEWS_LAYOUT))
	$(call run_views,flow/views/parasitics.tcl,parasitics)

# TIMING MODELS
# write_timing_model counts the clock port's driving cell into every arc, so the models are
# written from a copy of the functional SDC without its drivers.
$(VIEWS_DIR)/func_model.sdc: $(call views_stamps,$(VIEWS_CONSTRAINTS)/func.sdc)
	@mkdir -p $(VIEWS_DIR) && sed '/^[[:space:]]*set_driving_cell/d' $(VIEWS_CONSTRAINTS)/func.sdc > $@ \
	    && ! grep -n set_driving_cell $@

# One session a corner: with several corners loaded, the fast model takes the slow corner's
# clock-to-output and hides hold misses at the parent.
$(VIEWS_LIB): $(VIEWS_DIR)/lepus_lap_%.lib: $(call views_stamps,flow/views/timing_model.tcl flow/views/stamp.tcl $(VIEWS_COMMON) $(VIEWS_LAYOUT) $(VIEWS_DIR)/func_model.sdc) \
        $(VIEWS_DIR)/lepus_lap_%.spef
	$(call run_views,flow/views/timing_model.tcl,timing_model_$*,FLOW_CORNER=$* SDC=$(VIEWS_DIR)/func_model.sdc)

# MODE CONSTRAINTS
$(VIEWS_SDC): $(VIEWS_DIR)/lepus_lap_%.sdc: $(call views_stamps,flow/views/constraints.tcl $(VIEWS_COMMON) $(VIEWS_LAYOUT) $(VIEWS_CONSTRAINTS)/%.sdc) \
        $(VIEWS_DIR)/lepus_lap_SS.spef
	$(call run_views,flow/views/constraints.tcl,constraints_$*,FLOW_CORNER=SS SDC=$(VIEWS_CONSTRAINTS)/$*.sdc)

# TARGETS
# update-views copies the views that are committed, once a new layout has been accepted.
.PHONY: views layout-views check-views update-views view-figures
# layout-views makes the views of the layout that VIEWS_SOURCE names; views makes the closed
# layout's, and flow/eco/eco_flow.mk adds the late change's to it.
layout-views: $(VIEWS_FILES)

views: layout-views

check-views: $(VIEWS_COMMITTED)
	python3 flow/views/check_views.py $(VIEWS_DIR) --corners $(VIEWS_CORNERS) --supply-layers $(VIEWS_SUPPLY_LAYERS)

update-views: $(VIEWS_COMMITTED)
	cp $^ views/

# The Liberty table of the Lepus-LAP Integration, from the committed models of both layouts.
view-figures:
	python3 flow/views/view_figures.py views --corners $(VIEWS_CORNERS) --run "$(VIEWS_RUN)"
	python3 flow/views/view_figures.py views/eco --corners $(VIEWS_CORNERS) --run "$(VIEWS_ECO_RUN)"

# Sign-off compares the committed views with these.
SIGNOFF_INPUTS += $(VIEWS_COMMITTED)
