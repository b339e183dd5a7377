# Parasitics of the routed design, one SPEF a timing corner

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] fill_common.tcl]

set spef_dir [file dirname $::env(STAGE_OUTPUT)]
file mkdir $spef_dir

# One nominal extraction, with the capacitance of each corner (extract_rcx.tcl)
extract_corners $spef_dir/final

# The same with the fill grounded
# The sign-off's extraction reads no fill either, so the files above stay level with the sign-off.
ground_fill
extract_corners $spef_dir/final_fill
