# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# INVOCATIONS
# Synthesis takes the output folder, the constraints and the RTL files (or one .f list).
SYNTH_SCRIPT = tools/synth.tcl
SYNTHESIZE = $(GATESYN) $(SYNTH_SCRIPT)
PLACE_AND_ROUTE = $(LAYPNR) -exit
SIMULATE = $(POPPY) sim
CHECK_EQUIVALENCE = $(EQCHECK) --config

include tools/equivalence.mk
include tools/checks.mk
