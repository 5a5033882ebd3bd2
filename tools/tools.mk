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

# HOOKS
# The layout's repair on the routed design, with the layout tool's own command.
ROUTED_REPAIR_HOOK = tools/hooks/routed_repair.tcl

include tools/equivalence.mk
include tools/checks.mk
