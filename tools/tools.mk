# Commands of the tools that run each step

SYNTHESIS = gatesyn tools/synthesis.tcl
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)
SIMULATOR = poppy sim
EQUIVALENCE = tools/equivalence.sh
