# Commands of the tools that run each step

SYNTHESIS = gatesyn tools/synthesis.tcl
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)
SIMULATOR = poppy sim
SIMULATION = tools/simulate.sh
TIMED_SIMULATION = tools/simulate_timed.sh
EQUIVALENCE = tools/equivalence.sh
