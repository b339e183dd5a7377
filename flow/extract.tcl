# Parasitics of the routed design, one SPEF a timing corner

source [file join [file dirname [info script]] common.tcl]

set spef_dir [file dirname $::env(STAGE_OUTPUT)]
file mkdir $spef_dir

# The database is not written here, because extraction may leave changes in it.
# The platform's rules hold one model only, so both corners take the same wires.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

foreach corner {slow fast} {
  write_spef $spef_dir/final_$corner.spef
}
