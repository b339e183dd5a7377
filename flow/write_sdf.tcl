# Slow-corner delays of the routed design for the timed netlist simulation

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_timing_setup

# Extracted wires
read_spef -corner slow $::env(SPEF)
report_parasitic_annotation -report_unannotated

write_sdf -corner slow -divider / -digits 4 -compute_unused_arcs $::env(STAGE_OUTPUT)
puts "SDF written: $::env(STAGE_OUTPUT)"
