# GATE-LEVEL SIMULATION
# Four states, without the cells' specify blocks. The check scripts fill in {top}, {files} and
# {plusargs}, and scripts/sim_checks.mk gives CHECK_THREADS.
GATE_SIMULATE = $(SIMULATE) -nospecify --threads $(CHECK_THREADS) --top {top} {files} {plusargs}

# ACTIVITY FOR POWER
# The power runs start the netlist from a random state in two states, so that no net stays
# unknown and hides its toggles, and write the activity of its nets from the bench's window on.
# The power script fills in {module}, {file}, {scope} and {start} (in ps).
# Two states run at plain pace: the workload's window took 100 s, against 10 s for the whole
# run in four states. The activity file lists nets only, not the pins of cells, so the power
# script gives each pin its net's entry. The simulator's time limit ends a run with status 1, as
# an error does, so the window runs end by $finish instead.
GATE_ACTIVITY = --two-state=random:1 --two-state-module {module} --activity {file} --activity-scope {scope} --activity-from {start}

export GATE_SIMULATE GATE_ACTIVITY
