# Views of the routed design for sign-off and the GDS merge

source [file join [file dirname [info script]] common.tcl]

set stem [file rootname $::env(STAGE_OUTPUT)]

# The DEF carries the wiring and the fill cells, and the merge adds the kit's cell layouts to it
write_def $::env(STAGE_OUTPUT)
write_verilog $stem.v
write_db $stem.odb
