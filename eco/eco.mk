# LATE CHANGE
# The frozen RTL and scripts stay as they are, so that the closed database still rebuilds. The
# change is a set of patches, applied to a copy of the project in $(ECO_SRC). Its sign-off runs
# from this root, where the locked files are compared, with a design description whose paths
# lead into the copy. No patch touches the constraints, so the description names those of the
# root, which the layout stages and the sign-off modes read too.

ECO_BUILD ?= $(BUILD)/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_CONFIG ?= signoff/lepus_lap_eco.toml
ECO_JOBS ?= 4
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/testbench.patch eco/documents.patch

.PHONY: eco-src eco-bench eco-function eco-frozen-fails

# PATCHED COPY
eco-src:
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) \
	    && cp -a rtl tb doc constraints signoff design.json $(ECO_SRC)/ \
	    && for patch in $(ECO_PATCHES); do \
	         patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet \
	             -d $(ECO_SRC) -i $(CURDIR)/$$patch \
	           || { echo "FAIL $$patch does not apply"; exit 1; }; \
	       done \
	    && { diff -rq constraints $(ECO_SRC)/constraints \
	         || { echo "FAIL a patch changes constraints/, which the layout and sign-off read from the root"; exit 1; }; } \
	    && sed -E 's#"((rtl|tb|doc)/)#"$(ECO_SRC)/\1#g' $(ECO_SRC)/design.json > $(ECO_BUILD)/design.json \
	    && echo "patched copy in $(ECO_SRC)"

# BENCH, COVERAGE AND MUTANTS OF THE COPY
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_BUILD)/bench

eco-function: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(ECO_JOBS) --out $(ECO_BUILD)/function

# THE NEW TEST ON THE FROZEN RTL
# The ECO bench and model run against the RTL of the closed database. The target passes only if
# the run fails on the test's own checks.
eco-frozen-fails: eco-src
	@python3 eco/frozen_fails.py --rtl-design design.json --bench-design $(ECO_BUILD)/design.json \
	    --cells $(ICG_MODEL) --out $(ECO_BUILD)/frozen
