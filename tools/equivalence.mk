# Included from tools/tools.mk, before flow/flow.mk: prerequisites that name the flow's variables
# are written with $$ and read on the second expansion, once both files are in.
.SECONDEXPANSION:

EQUIVALENCE_DIR ?= $(BUILD)/equivalence
EQUIVALENCE_STAGE ?= $(lastword $(FLOW_STAGES))
EQUIVALENCE_NETLIST = $(EQUIVALENCE_DIR)/$(EQUIVALENCE_STAGE).v
EQUIVALENCE_CANDIDATE ?= $(EQUIVALENCE_NETLIST)
EQUIVALENCE_RUN = $(EQUIVALENCE_DIR)/run
EQUIVALENCE_JOB = tools/equivalence.yaml
EQUIVALENCE_THREADS = 8
SCAN_OUTPUTS = scan_out

EQUIVALENCE_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBS = $(foreach vt,RVT LVT SLVT, \
    $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(foreach group,AO OA SIMPLE,$(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
    $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz) \
    $(EQUIVALENCE_LIB_DIR)/fakeram_256x64.lib $(EQUIVALENCE_LIB_DIR)/fakeregfile_64x64.lib
# The RTL instantiates clock gates (SEQ) and the macro gates' clock buffers (INVBUF).
REFERENCE_LIBS = $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $(EQUIVALENCE_LIB_DIR)/fakeram_256x64.lib $(EQUIVALENCE_LIB_DIR)/fakeregfile_64x64.lib

# NETLIST OF A LAYOUT STAGE
$(EQUIVALENCE_DIR)/%.v: $$(FLOW_DIR)/%.odb flow/write_netlist.tcl
	@mkdir -p $(EQUIVALENCE_DIR) && echo "netlist of $(notdir $<)" \
	    && { FLOW_DIR=$(FLOW_DIR) NETLIST_STAGE=$* NETLIST_FILE=$@ \
	         $(PLACE_AND_ROUTE) flow/write_netlist.tcl > $(EQUIVALENCE_DIR)/write_netlist_$*.log 2>&1 \
	         || { tail -20 $(EQUIVALENCE_DIR)/write_netlist_$*.log; rm -f $@; exit 1; }; }

# PROOF
# Every run starts from an empty folder. eqcheck runs in its real path, since it refuses a path
# through a symbolic link (build is one), and reads its inputs from the folder below.
# The hints come from the synthesis run whose netlist layout took. The reference stands only
# if the RTL still holds what that run read (the flow's stamps), as the two are read apart.
.PHONY: equivalence
equivalence: $$(EQUIVALENCE_CANDIDATE) $$(NETLIST) $$(RTL_FILES) $(EQUIVALENCE_JOB) tools/remove_outputs.py
	@rm -rf $(EQUIVALENCE_RUN) && mkdir -p $(EQUIVALENCE_RUN)/inputs/lib \
	    && echo "equivalence of $(EQUIVALENCE_CANDIDATE) with the RTL" \
	    && { $(GATESYN) ref --top lepus_lap $(addprefix --lib ,$(REFERENCE_LIBS)) \
	         --blackbox fakeram_256x64 --blackbox fakeregfile_64x64 $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	         --threads $(EQUIVALENCE_THREADS) -o $(EQUIVALENCE_RUN)/inputs/reference.v \
	         --findings $(EQUIVALENCE_RUN)/reference_findings.txt $(RTL_FILES) > $(EQUIVALENCE_RUN)/reference.log 2>&1 \
	         || { tail -20 $(EQUIVALENCE_RUN)/reference.log; exit 1; }; } \
	    && { cat $(call stamps,$(RTL_FILES)) | sha256sum --check --quiet \
	         || { echo "RTL changed after synthesis: run again"; exit 1; }; } \
	    && python3 tools/remove_outputs.py $(EQUIVALENCE_CANDIDATE) $(EQUIVALENCE_RUN)/inputs/netlist.v \
	         --top lepus_lap $(addprefix --port ,$(SCAN_OUTPUTS)) \
	    && cp -r $(SYNTH_DIR)/hints $(EQUIVALENCE_RUN)/inputs/hints \
	    && cp $(EQUIVALENCE_LIBS) $(EQUIVALENCE_RUN)/inputs/lib \
	    && cp $(EQUIVALENCE_JOB) $(EQUIVALENCE_RUN)/job.yaml \
	    && { ( cd "$$(realpath $(EQUIVALENCE_RUN))" && $(CHECK_EQUIVALENCE) job.yaml > eqcheck.out 2>&1 ); status=$$?; \
	         grep -h 'Verdict:' $(EQUIVALENCE_RUN)/eqcheck.out || tail -20 $(EQUIVALENCE_RUN)/eqcheck.out; \
	         echo "eqcheck exit $$status"; exit $$status; }
