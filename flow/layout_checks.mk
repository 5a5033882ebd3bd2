LAYOUT_REPORT ?= $(BUILD)/checks/layout.txt
LAYOUT_CASES = slvt utilization clocks

.PHONY: check-layout layout-cases $(addprefix layout-case-,$(LAYOUT_CASES))

# FINAL LAYOUT
# SLVT share, utilization and clock spread; the whole report goes to the file, the verdicts to the terminal.
check-layout: $(FLOW_DIR)/final.def $(CLOCK_REPORTS)
	@mkdir -p $(dir $(LAYOUT_REPORT)) && set -o pipefail \
	    && python3 scripts/check_layout.py $(FLOW_DIR) --report $(LAYOUT_REPORT) | sed -n '/^VERDICTS$$/,$$p'

# BAD CASES
# Each runs one check on its hand-written input in tests/cases/CHECK_bad and must fail.
layout-cases: $(addprefix layout-case-,$(LAYOUT_CASES))

$(addprefix layout-case-,$(LAYOUT_CASES)): layout-case-%:
	@python3 scripts/check_layout.py tests/cases/$*_bad --only $*
