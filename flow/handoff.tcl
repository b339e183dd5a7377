# Abstract and netlists of the routed block for chip integration

source [file join [file dirname [info script]] common.tcl]

set handoff_dir [file dirname $::env(STAGE_OUTPUT)]
file mkdir $handoff_dir
set block [ord::get_db_block]

# Abstract
# Every layer that the block uses is closed over the whole outline, so the chip routes nothing through it.
# TopMetal2 carries no shape of the block and stays open for the chip's grid.
write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUTPUT)

# Physical-only masters: fill, decap, tap, end cap and antenna diode
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP.*)$} [$master getType]]} {
    dict set physical [$master getName] 1
  }
}
puts "physical-only masters: [lsort [dict keys $physical]]"

# Netlists
# The netlist for timing and simulation leaves the physical-only cells out. The one for LVS keeps them, with
# their supply pins, since fill and decap cells connect to nothing else.
write_verilog -remove_cells [dict keys $physical] $handoff_dir/dfe.v
write_verilog -include_pwr_gnd $handoff_dir/dfe_physical.v
