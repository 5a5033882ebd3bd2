# Needs tools/tools.mk for SYNTHESIZE and PLACE_AND_ROUTE. Every recipe is one shell command,
# so that it stops alike with and without .ONESHELL.

BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
SYNTH_DIR ?= $(BUILD)/synth
RTL_FILES ?= $(if $(strip $(RTL)),$(RTL),$(sort $(wildcard rtl/*.v)))
FLOW_SDC ?= constraints/func.sdc
NETLIST ?= $(SYNTH_DIR)/lepus_lap.v
FLOW_THREADS ?= $(or $(THREADS),8)
IMAGE_RUN ?= QT_QPA_PLATFORM=offscreen openroad -no_init -exit

FLOW_COMMON = flow/setup.tcl flow/settings.tcl $(FLOW_SDC) /opt/signoff/sdc.tcl
FLOW_STAGES = 1_floorplan 2_macros 3_pins 4_grid 5_scan_swap 6_global_place 7_scan_chains 8_detail_place 9_cts 10_route 11_repair
GDS_MERGE ?= klayout -zz
GDS_ALLOW_EMPTY ?= ^fake

# CONTENT STAMPS
# A stamp holds the sha256 of its file and is rewritten only when that changes, so a stage that
# depends on stamps is redone when the content of an input changes, not its date.
FLOW_HASH_DIR = $(FLOW_DIR)/hash
stamps = $(foreach file,$(1),$(FLOW_HASH_DIR)/$(file).sha256)

$(FLOW_HASH_DIR)/%.sha256: % flow-force
	@mkdir -p $(dir $@) && { sha256sum $* | cmp -s - $@ 2>/dev/null || sha256sum $* > $@; }

.PHONY: flow-force
flow-force:

# SYNTHESIS
$(NETLIST): $(call stamps,$(SYNTH_SCRIPT) $(RTL_FILES) $(FLOW_SDC))
	@mkdir -p $(SYNTH_DIR) && echo "synthesis of $(words $(RTL_FILES)) RTL files" \
	    && { $(SYNTHESIZE) $(SYNTH_DIR) $(FLOW_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	         || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; } \
	    && head -6 $(SYNTH_DIR)/cell_count.txt

# STAGES
# Each stage reads the database of the stage before it and writes its own, with a DEF.
define run_stage
@mkdir -p $(FLOW_DIR)/logs && echo "stage $(notdir $(basename $@))" \
    && { FLOW_DIR=$(FLOW_DIR) NETLIST=$(NETLIST) SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS) ROUTED_REPAIR_HOOK=$(ROUTED_REPAIR_HOOK) \
         $(PLACE_AND_ROUTE) flow/$(notdir $(basename $@)).tcl > $(FLOW_DIR)/logs/$(notdir $(basename $@)).log 2>&1 \
         || { tail -20 $(FLOW_DIR)/logs/$(notdir $(basename $@)).log; exit 1; }; }
endef

$(FLOW_DIR)/1_floorplan.odb: $(call stamps,flow/1_floorplan.tcl $(FLOW_COMMON) $(NETLIST))
	$(run_stage) && grep '^core:' $(FLOW_DIR)/logs/1_floorplan.log

$(FLOW_DIR)/2_macros.odb: $(call stamps,flow/2_macros.tcl $(FLOW_COMMON) $(FLOW_DIR)/1_floorplan.odb)
	$(run_stage)

$(FLOW_DIR)/3_pins.odb: $(call stamps,flow/3_pins.tcl $(FLOW_COMMON) $(FLOW_DIR)/2_macros.odb)
	$(run_stage)

$(FLOW_DIR)/4_grid.odb: $(call stamps,flow/4_grid.tcl $(FLOW_COMMON) $(FLOW_DIR)/3_pins.odb)
	$(run_stage) && grep 'bumps on' $(FLOW_DIR)/logs/4_grid.log

$(FLOW_DIR)/5_scan_swap.odb: $(call stamps,flow/5_scan_swap.tcl $(FLOW_COMMON) $(FLOW_DIR)/4_grid.odb)
	$(run_stage) && grep -E '^(scan flops|leaf clock gates)' $(FLOW_DIR)/logs/5_scan_swap.log

$(FLOW_DIR)/6_global_place.odb: $(call stamps,flow/6_global_place.tcl $(FLOW_COMMON) $(FLOW_DIR)/5_scan_swap.odb)
	$(run_stage)

$(FLOW_DIR)/7_scan_chains.odb: $(call stamps,flow/7_scan_chains.tcl $(FLOW_COMMON) $(FLOW_DIR)/6_global_place.odb)
	$(run_stage) && grep -E '^(chain|reset)' $(FLOW_DIR)/logs/7_scan_chains.log

$(FLOW_DIR)/8_detail_place.odb: $(call stamps,flow/8_detail_place.tcl $(FLOW_COMMON) $(FLOW_DIR)/7_scan_chains.odb)
	$(run_stage) && grep -E '^(setup|utilization|cells)' $(FLOW_DIR)/logs/8_detail_place.log

$(FLOW_DIR)/9_cts.odb: $(call stamps,flow/9_cts.tcl $(FLOW_COMMON) $(FLOW_DIR)/8_detail_place.odb)
	$(run_stage) && grep -E '^((axi_)?clk registers at|root clock gates|macro clock pins|register and macro|setup|hold)' $(FLOW_DIR)/logs/9_cts.log

$(FLOW_DIR)/10_route.odb: $(call stamps,flow/10_route.tcl $(FLOW_COMMON) $(FLOW_DIR)/9_cts.odb)
	$(run_stage) && grep -E '^(global route overflow|router violations|antenna|setup|hold)' $(FLOW_DIR)/logs/10_route.log

$(FLOW_DIR)/11_repair.odb: $(call stamps,flow/11_repair.tcl $(ROUTED_REPAIR_HOOK) $(FLOW_COMMON) $(FLOW_DIR)/10_route.odb)
	$(run_stage) && grep -E '^(router|antenna|setup|hold)' $(FLOW_DIR)/logs/11_repair.log

$(foreach stage,$(FLOW_STAGES),$(eval $(FLOW_DIR)/$(stage).def: $(FLOW_DIR)/$(stage).odb))

$(FLOW_DIR)/place.def: $(FLOW_DIR)/8_detail_place.odb
	cp $(FLOW_DIR)/8_detail_place.def $@

# FINISH
# The final database and DEF under the names that sign-off reads, their GDS and a picture.
$(FLOW_DIR)/final.odb: $(call stamps,flow/12_finish.tcl $(FLOW_COMMON) $(FLOW_DIR)/11_repair.odb)
	@mkdir -p $(FLOW_DIR)/logs && echo "stage 12_finish" \
	    && { FLOW_DIR=$(FLOW_DIR) NETLIST=$(NETLIST) SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS) ROUTED_REPAIR_HOOK=$(ROUTED_REPAIR_HOOK) \
	         $(PLACE_AND_ROUTE) flow/12_finish.tcl > $(FLOW_DIR)/logs/12_finish.log 2>&1 \
	         || { tail -20 $(FLOW_DIR)/logs/12_finish.log; exit 1; }; } \
	    && grep -E '^(nets without|setup|hold)' $(FLOW_DIR)/logs/12_finish.log

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb

$(FLOW_DIR)/final.gds: $(call stamps,flow/merge_gds.py $(FLOW_DIR)/final.def)
	@$(GDS_MERGE) -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$@ -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	    -r flow/merge_gds.py > $(FLOW_DIR)/logs/merge_gds.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/merge_gds.log; exit 1; }

$(FLOW_DIR)/final.png: $(call stamps,flow/image.tcl $(FLOW_DIR)/final.def)
	@IMAGE_DEF=$(FLOW_DIR)/final.def IMAGE_FILE=$@ IMAGE_WIRES=1 $(IMAGE_RUN) flow/image.tcl > $(FLOW_DIR)/logs/final_image.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/final_image.log; exit 1; }

# REPORTS
# Placed timing in a session of its own at each corner: setup at SS, hold at FF.
$(FLOW_DIR)/reports/timing_%.txt: $(call stamps,flow/report_timing.tcl $(FLOW_COMMON) $(FLOW_DIR)/8_detail_place.odb)
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs \
	    && { FLOW_DIR=$(FLOW_DIR) SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS) FLOW_CORNER=$* REPORT=$@ \
	         $(PLACE_AND_ROUTE) flow/report_timing.tcl > $(FLOW_DIR)/logs/report_timing_$*.log 2>&1 \
	         || { tail -20 $(FLOW_DIR)/logs/report_timing_$*.log; exit 1; }; } \
	    && head -1 $@

$(FLOW_DIR)/placed.png: $(call stamps,flow/image.tcl $(FLOW_DIR)/place.def)
	@IMAGE_DEF=$(FLOW_DIR)/place.def IMAGE_FILE=$@ $(IMAGE_RUN) flow/image.tcl > $(FLOW_DIR)/logs/image.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/image.log; exit 1; }

# Clock insertion, skew and clock-pin slew of the final layout, one corner a session.
$(FLOW_DIR)/reports/clocks_%.txt: $(call stamps,flow/report_clocks.tcl $(FLOW_COMMON) $(FLOW_DIR)/final.odb)
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs \
	    && { FLOW_DIR=$(FLOW_DIR) SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS) FLOW_CORNER=$* REPORT=$@ \
	         $(PLACE_AND_ROUTE) flow/report_clocks.tcl > $(FLOW_DIR)/logs/report_clocks_$*.log 2>&1 \
	         || { tail -20 $(FLOW_DIR)/logs/report_clocks_$*.log; exit 1; }; } \
	    && sed -n 4,7p $@

CLOCK_REPORTS = $(foreach corner,SS TT FF,$(FLOW_DIR)/reports/clocks_$(corner).txt)

.PHONY: place finish
place: $(FLOW_DIR)/place.def $(FLOW_DIR)/reports/timing_SS.txt $(FLOW_DIR)/reports/timing_FF.txt $(FLOW_DIR)/placed.png

finish: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png $(CLOCK_REPORTS)

SIGNOFF_INPUTS += $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds $(CLOCK_REPORTS)

# PICTURE FOR THE README
# A small copy of the placed picture, scaled down after drawing, because the
# viewer leaves out cells that would be smaller than a pixel.
doc/layout.png: $(FLOW_DIR)/placed.png
	convert $< -resize 640x -colors 64 $@

doc/layout_routed.png: $(FLOW_DIR)/final.png
	convert $< -resize 960x -colors 64 $@
