LAYOUT_REPORT ?= $(BUILD)/checks/layout.txt
LAYOUT_SETTINGS ?= flow/settings.tcl
LAYOUT_CASES = slvt utilization clocks clock_spread clock_insertion clock_slew

.PHONY: check-layout layout-cases $(addprefix layout-case-,$(LAYOUT_CASES))

# FINAL LAYOUT
# SLVT share, utilization and the clock tree in both modes; the whole report goes to the file, the
# verdicts to the terminal.
check-layout: $(FLOW_DIR)/final.def $(CLOCK_REPORTS)
	@mkdir -p $(dir $(LAYOUT_REPORT)) && set -o pipefail \
	    && python3 scripts/check_layout.py $(FLOW_DIR) --settings $(LAYOUT_SETTINGS) --report $(LAYOUT_REPORT) | sed -n '/^VERDICTS$$/,$$p'

# BAD CASES
# Each runs one check on its hand-written input in tests/cases/CASE_bad and must fail. The
# clock_* cases run the clock check, each for one of its verdicts.
layout-cases: $(addprefix layout-case-,$(LAYOUT_CASES))

$(addprefix layout-case-,$(LAYOUT_CASES)): layout-case-%:
	@python3 scripts/check_layout.py tests/cases/$*_bad --settings $(LAYOUT_SETTINGS) --only $(if $(filter clock_%,$*),clocks,$*)
