# Commands of the tools that run each step

SYNTHESIS = gatesyn tools/synthesis.tcl
LAYOUT_HOOKS = tools/layout_hooks.tcl
LAYOUT = LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -exit -no_splash -threads $(THREADS)
SIMULATOR = poppy sim
SIMULATION = tools/simulate.sh
TIMED_SIMULATION = tools/simulate_timed.sh
EQUIVALENCE = tools/equivalence.sh
